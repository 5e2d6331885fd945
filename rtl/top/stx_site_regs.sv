// Site register set

module stx_site_regs #(
    parameter int TABLE_DEPTH = 16
) (
    input  logic          core_clk,
    input  logic          core_reset_n,
    input  logic          scan_en,

    input  logic          access_valid,
    input  logic          access_we,
    input  logic [7:0]    access_offset,
    input  logic [31:0]   access_wdata,
    output logic [31:0]   read_data,
    output logic          refused,

    output logic [31:0]   cfg_pattern,
    output logic [23:0]   cfg_scramble_key,
    output logic [119:0]  cfg_scramble_map,
    output logic [15:0]   cfg_row_last,
    output logic [7:0]    cfg_col_last,
    output logic [3:0]    cfg_bank_last,
    output logic [7:0]    cfg_t_rcd,
    output logic [7:0]    cfg_t_rp,
    output logic [7:0]    cfg_t_rdpre,
    output logic [7:0]    cfg_t_wrpre,
    output logic [11:0]   cfg_max_latency,
    output logic [4:0]    cfg_table_last,
    output logic [31:0]   cfg_seq_base,

    input  logic [4:0]    tbl_index,
    output logic [31:0]   tbl_entry,

    output logic          ctl_start,
    output logic          ctl_abort,

    input  logic          sts_busy,
    input  logic          sts_done,
    input  logic          sts_draining,
    input  logic          sts_error,
    input  logic [31:0]   sts_reads,
    input  logic [31:0]   sts_records,
    input  logic [15:0]   sts_proto_errors,
    input  logic [15:0]   sts_unchecked,
    input  logic [15:0]   sts_lost
);

    localparam logic [7:0] PATTERN      = 8'h00;
    localparam logic [7:0] SCRAMBLE_KEY = 8'h01;
    localparam logic [7:0] GEOMETRY     = 8'h06;
    localparam logic [7:0] TIMING       = 8'h07;
    localparam logic [7:0] MAX_LATENCY  = 8'h08;
    localparam logic [7:0] TABLE_LAST   = 8'h09;
    localparam logic [7:0] SEQ_BASE     = 8'h0A;
    localparam logic [7:0] CONTROL      = 8'h0B;
    localparam logic [7:0] SITE_STATUS  = 8'h10;
    localparam logic [7:0] READS        = 8'h11;
    localparam logic [7:0] RECORDS      = 8'h12;
    localparam logic [7:0] PROTO_ERRORS = 8'h13;
    localparam logic [7:0] UNCHECKED    = 8'h14;
    localparam logic [7:0] LOST         = 8'h15;

    localparam logic [119:0] IDENTITY_MAP = {30'h2F6AD272, 30'h2307B9AC, 30'h16A4A0E6, 30'h0A418820};

    logic [31:0]            pattern;
    logic [23:0]            scramble_key;
    logic [3:0][29:0]       scramble_map;
    logic [27:0]            geometry;
    logic [31:0]            timing;
    logic [11:0]            max_latency;
    logic [4:0]             table_last;
    logic [31:0]            seq_base;
    logic [31:0][31:0]      table_word;

    logic                   local_valid;
    logic                   local_we;
    logic [7:0]             local_offset;
    logic [31:0]            local_wdata;
    logic                   config_offset;
    logic                   control_offset;
    logic                   status_offset;
    logic                   table_offset;
    logic                   mapped;
    logic                   table_last_legal;
    logic                   start_request;
    logic                   abort_request;
    logic                   start_pending;
    logic                   site_engaged;
    logic                   refuse;
    logic                   write;
    logic [10:0]            config_select;
    logic [TABLE_DEPTH-1:0] entry_select;
    logic [31:0]            read_word;
    logic [4:0]             table_index;

    // Copy the access beside the site, one cycle after the bank decodes it.
    // The bank holds its access registers until the next request, so the copy is stable
    // through the write below without an enable. The four sites' copies are identical, so
    // keep them apart, or synthesis merges them back into one net across the die.
    (* keep *)
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            local_valid <= 1'b0;
            local_we <= 1'b0;
            local_offset <= '0;
            local_wdata <= '0;
        end else begin
            local_valid <= access_valid;
            local_we <= access_we;
            local_offset <= access_offset;
            local_wdata <= access_wdata;
        end
    end

    // Classify the offset
    assign config_offset = local_offset <= SEQ_BASE;
    assign control_offset = local_offset == CONTROL;
    assign status_offset = (local_offset >= SITE_STATUS) && (local_offset <= LOST);
    assign table_offset = (local_offset[7:5] == 3'b010) && ({1'b0, local_offset[4:0]} < 6'(TABLE_DEPTH));
    assign mapped = config_offset | control_offset | status_offset | table_offset;

    // Treat the site as busy from the start pulse until it shows busy itself, so that no
    // write slips in while the start is still on its way into the site
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            start_pending <= 1'b0;
        end else if (ctl_start) begin
            start_pending <= 1'b1;
        end else if (sts_busy) begin
            start_pending <= 1'b0;
        end
    end

    assign site_engaged = sts_busy | start_pending;

    // Refuse accesses that must have no effect
    assign table_last_legal = {1'b0, local_wdata[4:0]} < 6'(TABLE_DEPTH);
    assign start_request = local_wdata[0] & ~local_wdata[1];
    assign abort_request = local_wdata[1];

    always_comb begin
        refuse = ~mapped;
        if (local_we) begin
            if (status_offset) begin
                refuse = 1'b1;
            end
            if ((config_offset || table_offset) && site_engaged) begin
                refuse = 1'b1;
            end
            if ((local_offset == TABLE_LAST) && !table_last_legal) begin
                refuse = 1'b1;
            end
            if (control_offset && start_request && site_engaged) begin
                refuse = 1'b1;
            end
        end
    end

    assign write = local_valid & local_we & ~refuse;

    // Register the write selects, so that each clock gate sees a flip-flop
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            config_select <= '0;
            entry_select <= '0;
        end else begin
            for (int j = 0; j <= 10; j++) begin
                config_select[j] <= write & (local_offset == 8'(j));
            end
            for (int i = 0; i < TABLE_DEPTH; i++) begin
                entry_select[i] <= write & table_offset & (local_offset[4:0] == 5'(i));
            end
        end
    end

    // Configuration words
    stx_gated_register #(
        .WIDTH (32)
    ) u_pattern (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .write_enable (config_select[PATTERN[3:0]]),
        .write_data   (local_wdata),
        .value        (pattern)
    );

    stx_gated_register #(
        .WIDTH (24)
    ) u_scramble_key (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .write_enable (config_select[SCRAMBLE_KEY[3:0]]),
        .write_data   (local_wdata[23:0]),
        .value        (scramble_key)
    );

    for (genvar j = 0; j < 4; j++) begin : gen_scramble_map
        stx_gated_register #(
            .WIDTH       (30),
            .RESET_VALUE (IDENTITY_MAP[30*j +: 30])
        ) u_word (
            .clk          (core_clk),
            .rst_n        (core_reset_n),
            .test_enable  (scan_en),
            .write_enable (config_select[j + 2]),
            .write_data   (local_wdata[29:0]),
            .value        (scramble_map[j])
        );
    end

    stx_gated_register #(
        .WIDTH (28)
    ) u_geometry (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .write_enable (config_select[GEOMETRY[3:0]]),
        .write_data   (local_wdata[27:0]),
        .value        (geometry)
    );

    stx_gated_register #(
        .WIDTH (32)
    ) u_timing (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .write_enable (config_select[TIMING[3:0]]),
        .write_data   (local_wdata),
        .value        (timing)
    );

    stx_gated_register #(
        .WIDTH       (12),
        .RESET_VALUE (12'hFFF)
    ) u_max_latency (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .write_enable (config_select[MAX_LATENCY[3:0]]),
        .write_data   (local_wdata[11:0]),
        .value        (max_latency)
    );

    stx_gated_register #(
        .WIDTH (5)
    ) u_table_last (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .write_enable (config_select[TABLE_LAST[3:0]]),
        .write_data   (local_wdata[4:0]),
        .value        (table_last)
    );

    stx_gated_register #(
        .WIDTH (32)
    ) u_seq_base (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .write_enable (config_select[SEQ_BASE[3:0]]),
        .write_data   (local_wdata),
        .value        (seq_base)
    );

    // Sequence table, without the reserved bits 15:11
    for (genvar i = 0; i < 32; i++) begin : gen_table
        if (i < TABLE_DEPTH) begin : gen_entry
            logic [10:0] low_fields;
            logic [15:0] mask_field;

            stx_gated_register #(
                .WIDTH (27)
            ) u_entry (
                .clk          (core_clk),
                .rst_n        (core_reset_n),
                .test_enable  (scan_en),
                .write_enable (entry_select[i]),
                .write_data   ({local_wdata[31:16], local_wdata[10:0]}),
                .value        ({mask_field, low_fields})
            );

            assign table_word[i] = {mask_field, 5'd0, low_fields};
        end else begin : gen_absent
            assign table_word[i] = '0;
        end
    end

    // Select the read word
    always_comb begin
        read_word = '0;
        if (table_offset) begin
            read_word = table_word[local_offset[4:0]];
        end else begin
            case (local_offset)
                PATTERN:      read_word = pattern;
                SCRAMBLE_KEY: read_word = {8'd0, scramble_key};
                8'h02:        read_word = {2'd0, scramble_map[0]};
                8'h03:        read_word = {2'd0, scramble_map[1]};
                8'h04:        read_word = {2'd0, scramble_map[2]};
                8'h05:        read_word = {2'd0, scramble_map[3]};
                GEOMETRY:     read_word = {4'd0, geometry};
                TIMING:       read_word = timing;
                MAX_LATENCY:  read_word = {20'd0, max_latency};
                TABLE_LAST:   read_word = {27'd0, table_last};
                SEQ_BASE:     read_word = seq_base;
                SITE_STATUS:  read_word = {28'd0, sts_error, sts_draining, sts_done, sts_busy};
                READS:        read_word = sts_reads;
                RECORDS:      read_word = sts_records;
                PROTO_ERRORS: read_word = {16'd0, sts_proto_errors};
                UNCHECKED:    read_word = {16'd0, sts_unchecked};
                LOST:         read_word = {16'd0, sts_lost};
                default:      read_word = '0;
            endcase
        end
    end

    // Register the answer for the way back
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_data <= '0;
            refused <= 1'b0;
        end else if (local_valid) begin
            read_data <= read_word;
            refused <= refuse;
        end
    end

    // Run control pulses; an abort reaches only a busy site, so aborting an idle site has no effect
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            ctl_start <= 1'b0;
            ctl_abort <= 1'b0;
        end else begin
            ctl_start <= write & control_offset & start_request;
            ctl_abort <= write & control_offset & abort_request & site_engaged;
        end
    end

    // Table read port, two registers deep
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            table_index <= '0;
            tbl_entry <= '0;
        end else begin
            table_index <= tbl_index;
            tbl_entry <= table_word[table_index];
        end
    end

    // Static configuration wires
    assign cfg_pattern = pattern;
    assign cfg_scramble_key = scramble_key;
    assign cfg_scramble_map = scramble_map;
    assign cfg_row_last = geometry[15:0];
    assign cfg_col_last = geometry[23:16];
    assign cfg_bank_last = geometry[27:24];
    assign cfg_t_rcd = timing[7:0];
    assign cfg_t_rp = timing[15:8];
    assign cfg_t_rdpre = timing[23:16];
    assign cfg_t_wrpre = timing[31:24];
    assign cfg_max_latency = max_latency;
    assign cfg_table_last = table_last;
    assign cfg_seq_base = seq_base;

endmodule
