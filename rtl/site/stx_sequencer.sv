// Command sequencer

module stx_sequencer (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         phase,
    input  logic         gen_start,
    input  logic         gen_enable,
    input  logic         prea_request,
    input  logic         tag_free,
    input  logic [7:0]   next_tag,

    input  logic [31:0]  cfg_pattern,
    input  logic [7:0]   cfg_t_rcd,
    input  logic [7:0]   cfg_t_rp,
    input  logic [7:0]   cfg_t_rdpre,
    input  logic [7:0]   cfg_t_wrpre,

    input  logic         access_valid,
    output logic         access_take,
    input  logic         access_read,
    input  logic         access_auto,
    input  logic [3:0]   access_bank,
    input  logic [23:0]  access_address,
    input  logic [15:0]  access_mask,
    input  logic [15:0]  access_row,
    input  logic [7:0]   access_column,
    input  logic         access_polarity,
    input  logic [2:0]   access_kind,

    input  logic         activate_valid,
    output logic         activate_take,
    input  logic [3:0]   activate_bank,
    input  logic [15:0]  activate_select,
    input  logic [15:0]  activate_row,

    input  logic         program_done,

    output logic         issue_fire,
    output logic         issue_read,
    output logic [23:0]  issue_addr,
    output logic [3:0]   issue_bank,
    output logic [15:0]  issue_mask,
    output logic [127:0] issue_expected,
    output logic         gen_done,

    output logic         cmd_valid,
    output logic [2:0]   cmd_op,
    output logic [3:0]   cmd_bank,
    output logic [23:0]  cmd_addr,
    output logic [127:0] cmd_data,
    output logic [15:0]  cmd_mask,
    output logic [7:0]   cmd_tag
);

    // Command codes
    localparam logic [2:0] OP_ACT  = 3'd1;
    localparam logic [2:0] OP_RD   = 3'd2;
    localparam logic [2:0] OP_RDA  = 3'd3;
    localparam logic [2:0] OP_WR   = 3'd4;
    localparam logic [2:0] OP_WRA  = 3'd5;
    localparam logic [2:0] OP_PREA = 3'd7;

    function automatic logic [7:0] less_one(input logic [7:0] value);
        return (value == 8'd0) ? 8'd0 : value - 8'd1;
    endfunction

    // Head access

    logic        head_valid;
    logic        head_auto;
    logic [15:0] head_bank_select;
    logic [15:0] head_precharge_select;
    logic [31:0] head_word;
    logic [31:0] access_word;

    stx_data_gen u_data_gen (
        .pattern  (cfg_pattern),
        .kind     (access_kind),
        .polarity (access_polarity),
        .row      (access_row),
        .column   (access_column),
        .bank     (access_bank),
        .word     (access_word)
    );

    // Refill the head in the cycle after it issues, which is always a response cycle in a stream
    assign access_take = access_valid && !head_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid            <= 1'b0;
            issue_read            <= 1'b0;
            head_auto             <= 1'b0;
            issue_bank            <= 4'd0;
            head_bank_select      <= 16'd0;
            head_precharge_select <= 16'd0;
            issue_addr            <= 24'd0;
            issue_mask            <= 16'd0;
            head_word             <= 32'd0;
        end else if (gen_start) begin
            head_valid            <= 1'b0;
        end else if (access_take) begin
            head_valid            <= 1'b1;
            issue_read            <= access_read;
            head_auto             <= access_auto;
            issue_bank            <= access_bank;
            head_bank_select      <= 16'd1 << access_bank;
            head_precharge_select <= access_auto ? 16'd1 << access_bank : 16'd0;
            issue_addr            <= access_address;
            issue_mask            <= access_mask;
            head_word             <= access_word;
        end else if (issue_fire) begin
            head_valid            <= 1'b0;
        end
    end

    assign issue_expected = {4{head_word}};

    // Command selection

    logic [15:0] bank_open;
    logic [15:0] access_ready;
    logic [15:0] activate_ready;
    logic        prea_pending;
    logic        prea_now;
    logic        prea_fire;
    logic        activate_fire;

    assign issue_fire = !phase
                     && gen_enable
                     && head_valid
                     && |(head_bank_select & access_ready)
                     && (tag_free || !issue_read);

    assign prea_now  = prea_pending || prea_request;
    assign prea_fire = phase && prea_now;

    assign activate_fire = phase
                        && gen_enable
                        && activate_valid
                        && |(activate_select & activate_ready)
                        && !prea_now;

    assign activate_take = activate_fire;

    // Hold a precharge request that arrives in an issue cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prea_pending <= 1'b0;
        end else begin
            prea_pending <= (prea_pending || prea_request) && !prea_fire;
        end
    end

    // Report the program issued
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_done <= 1'b0;
        end else if (gen_start) begin
            gen_done <= 1'b0;
        end else if (program_done && !head_valid) begin
            gen_done <= 1'b1;
        end
    end

    // Bank timers

    logic [7:0]  bank_timer [16];
    logic [15:0] bank_load;
    logic [15:0] bank_open_next;
    logic [15:0] bank_expired_next;
    logic [7:0]  load_value;
    logic        load_short;

    // Choose one load value for all banks by phase, so that each fire signal drives only the bank enables
    always_comb begin
        if (!phase) begin
            load_value = issue_read ? less_one(cfg_t_rdpre) : less_one(cfg_t_wrpre);
            load_short = issue_read ? (cfg_t_rdpre <= 8'd1) : (cfg_t_wrpre <= 8'd1);
        end else if (prea_now) begin
            load_value = less_one(cfg_t_rp);
            load_short = cfg_t_rp <= 8'd1;
        end else begin
            load_value = less_one(cfg_t_rcd);
            load_short = cfg_t_rcd <= 8'd1;
        end
    end

    // Load a timer with its rule minus one at a command, so that zero means the next command may go
    always_comb begin
        for (int b = 0; b < 16; b++) begin
            bank_load[b]         = prea_fire
                                || (activate_fire && activate_select[b])
                                || (issue_fire && head_precharge_select[b]);
            bank_open_next[b]    = (activate_fire && activate_select[b])
                                || (bank_open[b] && !prea_fire && !(issue_fire && head_precharge_select[b]));
            bank_expired_next[b] = bank_load[b] ? load_short : (bank_timer[b] <= 8'd1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_open      <= 16'd0;
            access_ready   <= 16'd0;
            activate_ready <= 16'd0;
            for (int b = 0; b < 16; b++) begin
                bank_timer[b] <= 8'd0;
            end
        end else begin
            bank_open      <= bank_open_next;
            access_ready   <= bank_open_next & bank_expired_next;
            activate_ready <= ~bank_open_next & bank_expired_next;
            for (int b = 0; b < 16; b++) begin
                bank_timer[b] <= bank_load[b] ? load_value : less_one(bank_timer[b]);
            end
        end
    end

    // Command stage

    logic        command_access;
    logic        command_activate;
    logic        command_precharge;
    logic        command_write;
    logic        command_auto;
    logic [3:0]  command_bank;
    logic [23:0] command_addr;
    logic [31:0] command_word;
    logic [15:0] command_mask;
    logic [7:0]  command_tag;
    logic [2:0]  command_op;

    // Capture the fields of the phase every cycle and only which command fired, to keep issue_fire off the wide registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_access    <= 1'b0;
            command_activate  <= 1'b0;
            command_precharge <= 1'b0;
            command_write     <= 1'b0;
            command_auto      <= 1'b0;
            command_bank      <= 4'd0;
            command_addr      <= 24'd0;
            command_word      <= 32'd0;
            command_mask      <= 16'd0;
            command_tag       <= 8'd0;
        end else begin
            command_access    <= issue_fire;
            command_activate  <= activate_fire;
            command_precharge <= prea_fire;
            command_write     <= !issue_read;
            command_auto      <= head_auto;
            command_bank      <= phase ? activate_bank : issue_bank;
            command_addr      <= phase ? {activate_row, 8'd0} : issue_addr;
            command_word      <= head_word;
            command_mask      <= issue_mask;
            command_tag       <= next_tag;
        end
    end

    // Select the command code
    always_comb begin
        command_op = 3'd0;
        if (command_access) begin
            if (command_write) begin
                command_op = command_auto ? OP_WRA : OP_WR;
            end else begin
                command_op = command_auto ? OP_RDA : OP_RD;
            end
        end else if (command_activate) begin
            command_op = OP_ACT;
        end else if (command_precharge) begin
            command_op = OP_PREA;
        end
    end

    // Register the port at the south edge with every unused field at 0, one cycle after the north band stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            cmd_op    <= 3'd0;
            cmd_bank  <= 4'd0;
            cmd_addr  <= 24'd0;
            cmd_data  <= 128'd0;
            cmd_mask  <= 16'd0;
            cmd_tag   <= 8'd0;
        end else begin
            cmd_valid <= command_access || command_activate || command_precharge;
            cmd_op    <= command_op;
            cmd_bank  <= (command_access || command_activate) ? command_bank : 4'd0;
            cmd_addr  <= (command_access || command_activate) ? command_addr : 24'd0;
            cmd_data  <= (command_access && command_write) ? {4{command_word}} : 128'd0;
            cmd_mask  <= command_access ? command_mask : 16'd0;
            cmd_tag   <= (command_access && !command_write) ? command_tag : 8'd0;
        end
    end

    // Device rules

    // Disable the checks during reset. A gate-level run starts from random flip-flop values with the
    // reset already low, so the first clock edge still sees that state.
    a_access_phase : assert property (@(posedge clk) disable iff (!rst_n) !issue_fire || !phase)
        else $error("read or write outside an issue cycle");

    a_access_open : assert property (@(posedge clk) disable iff (!rst_n) !issue_fire || bank_open[issue_bank])
        else $error("read or write to a closed bank");

    a_activate_closed : assert property (@(posedge clk) disable iff (!rst_n) !activate_fire || !bank_open[activate_bank])
        else $error("activate of an open bank");

endmodule
