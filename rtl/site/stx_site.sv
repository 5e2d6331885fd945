// Site partition

module stx_site (
    input  logic         core_clk,
    input  logic         core_rst_n,

    // Scan chains are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]   scan_out,

    // Command port
    output logic         cmd_valid,
    output logic [2:0]   cmd_op,
    output logic [3:0]   cmd_bank,
    output logic [23:0]  cmd_addr,
    output logic [127:0] cmd_data,
    output logic [15:0]  cmd_mask,
    output logic [7:0]   cmd_tag,

    // Response port
    input  logic         rsp_valid,
    input  logic [7:0]   rsp_tag,
    input  logic [127:0] rsp_data,

    // Fail stream
    output logic         fail_valid,
    output logic [63:0]  fail_data,
    output logic         fail_last,
    input  logic         fail_ready,

    // Configuration
    input  logic [31:0]  cfg_pattern,
    input  logic [23:0]  cfg_scramble_key,
    input  logic [119:0] cfg_scramble_map,
    input  logic [15:0]  cfg_row_last,
    input  logic [7:0]   cfg_col_last,
    input  logic [3:0]   cfg_bank_last,
    input  logic [7:0]   cfg_t_rcd,
    input  logic [7:0]   cfg_t_rp,
    input  logic [7:0]   cfg_t_rdpre,
    input  logic [7:0]   cfg_t_wrpre,
    input  logic [11:0]  cfg_max_latency,
    input  logic [4:0]   cfg_table_last,
    input  logic [31:0]  cfg_seq_base,

    // Table port
    output logic [4:0]   tbl_index,
    input  logic [31:0]  tbl_entry,

    // Control and status
    input  logic         ctl_start,
    input  logic         ctl_abort,
    output logic         sts_busy,
    output logic         sts_done,
    output logic         sts_draining,
    output logic         sts_error,
    output logic [31:0]  sts_reads,
    output logic [31:0]  sts_records,
    output logic [15:0]  sts_proto_errors,
    output logic [15:0]  sts_unchecked,
    output logic [15:0]  sts_lost
);

    assign scan_out = 2'b00;

    // Control the run
    logic         phase;
    logic         gen_start;
    logic         gen_enable;
    logic         gen_done;
    logic         prea_request;
    logic         run;
    logic         flush;
    logic         draining;
    logic         proto_error;
    logic         record_sent;
    logic         retired_unchecked;
    logic         retired_lost;
    logic         retire_idle;
    logic         record_busy;
    logic         head_valid;
    logic         issue_fire;
    logic         issue_read;

    stx_site_control u_control (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .ctl_start         (ctl_start),
        .ctl_abort         (ctl_abort),
        .cfg_max_latency   (cfg_max_latency),
        .gen_done          (gen_done),
        .issue_fire        (issue_fire),
        .issue_read        (issue_read),
        .phase             (phase),
        .gen_start         (gen_start),
        .gen_enable        (gen_enable),
        .prea_request      (prea_request),
        .proto_error       (proto_error),
        .record_sent       (record_sent),
        .retired_unchecked (retired_unchecked),
        .retired_lost      (retired_lost),
        .site_idle         (retire_idle & ~head_valid),
        .record_busy       (record_busy),
        .run               (run),
        .flush             (flush),
        .draining          (draining),
        .sts_busy          (sts_busy),
        .sts_done          (sts_done),
        .sts_draining      (sts_draining),
        .sts_error         (sts_error),
        .sts_reads         (sts_reads),
        .sts_records       (sts_records),
        .sts_proto_errors  (sts_proto_errors),
        .sts_unchecked     (sts_unchecked),
        .sts_lost          (sts_lost)
    );

    // Generate addresses
    logic         access_valid;
    logic         access_take;
    logic         access_read;
    logic         access_auto;
    logic [3:0]   access_bank;
    logic [23:0]  access_address;
    logic [15:0]  access_mask;
    logic [15:0]  access_row;
    logic [7:0]   access_column;
    logic         access_polarity;
    logic [2:0]   access_kind;
    logic         activate_valid;
    logic         activate_take;
    logic [3:0]   activate_bank;
    logic [15:0]  activate_select;
    logic [15:0]  activate_row;
    logic         program_done;

    stx_addr_gen u_addr_gen (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .gen_start        (gen_start),
        .cfg_scramble_map (cfg_scramble_map),
        .cfg_scramble_key (cfg_scramble_key),
        .cfg_row_last     (cfg_row_last),
        .cfg_col_last     (cfg_col_last),
        .cfg_bank_last    (cfg_bank_last),
        .cfg_table_last   (cfg_table_last),
        .tbl_index        (tbl_index),
        .tbl_entry        (tbl_entry),
        .access_valid     (access_valid),
        .access_take      (access_take),
        .access_read      (access_read),
        .access_auto      (access_auto),
        .access_bank      (access_bank),
        .access_address   (access_address),
        .access_mask      (access_mask),
        .access_row       (access_row),
        .access_column    (access_column),
        .access_polarity  (access_polarity),
        .access_kind      (access_kind),
        .activate_valid   (activate_valid),
        .activate_take    (activate_take),
        .activate_bank    (activate_bank),
        .activate_select  (activate_select),
        .activate_row     (activate_row),
        .program_done     (program_done)
    );

    // Sequence commands
    logic [7:0]   next_tag;
    logic         tag_free;
    logic [23:0]  issue_addr;
    logic [3:0]   issue_bank;
    logic [15:0]  issue_mask;
    logic [127:0] issue_expected;

    stx_sequencer u_sequencer (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .phase           (phase),
        .gen_start       (gen_start),
        .gen_enable      (gen_enable),
        .prea_request    (prea_request),
        .tag_free        (tag_free),
        .next_tag        (next_tag),
        .cfg_pattern     (cfg_pattern),
        .cfg_t_rcd       (cfg_t_rcd),
        .cfg_t_rp        (cfg_t_rp),
        .cfg_t_rdpre     (cfg_t_rdpre),
        .cfg_t_wrpre     (cfg_t_wrpre),
        .access_valid    (access_valid),
        .access_take     (access_take),
        .access_read     (access_read),
        .access_auto     (access_auto),
        .access_bank     (access_bank),
        .access_address  (access_address),
        .access_mask     (access_mask),
        .access_row      (access_row),
        .access_column   (access_column),
        .access_polarity (access_polarity),
        .access_kind     (access_kind),
        .activate_valid  (activate_valid),
        .activate_take   (activate_take),
        .activate_bank   (activate_bank),
        .activate_select (activate_select),
        .activate_row    (activate_row),
        .program_done    (program_done),
        .issue_fire      (issue_fire),
        .issue_read      (issue_read),
        .issue_addr      (issue_addr),
        .issue_bank      (issue_bank),
        .issue_mask      (issue_mask),
        .issue_expected  (issue_expected),
        .gen_done        (gen_done),
        .cmd_valid       (cmd_valid),
        .cmd_op          (cmd_op),
        .cmd_bank        (cmd_bank),
        .cmd_addr        (cmd_addr),
        .cmd_data        (cmd_data),
        .cmd_mask        (cmd_mask),
        .cmd_tag         (cmd_tag)
    );

    // Allocate tags
    logic         issue_set;
    logic         retire_advance;
    logic [7:0]   retire_tag;

    assign issue_set = issue_fire & issue_read;

    stx_tag_alloc u_tag_alloc (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .restart    (gen_start | flush),
        .issue      (issue_set),
        .retire     (retire_advance),
        .retire_tag (retire_tag),
        .next_tag   (next_tag),
        .tag_free   (tag_free),
        .head_valid (head_valid)
    );

    // Match responses
    logic [255:0] outstanding;
    logic         head_outstanding;
    logic         head_difference;
    logic         head_unchecked;
    logic         retire_tag_held;
    logic         lost_clear;
    logic         check_valid;
    logic [7:0]   check_tag;
    logic         expected_read_enable;
    logic [7:0]   expected_read_address;
    logic [127:0] expected_read_data;
    logic         reorder_write_enable;
    logic [7:0]   reorder_write_address;
    logic [127:0] reorder_write_data;

    stx_matcher u_matcher (
        .clk                   (core_clk),
        .rst_n                 (core_rst_n),
        .phase                 (phase),
        .restart               (gen_start),
        .flush                 (flush),
        .draining              (draining),
        .rsp_valid             (rsp_valid),
        .rsp_tag               (rsp_tag),
        .rsp_data              (rsp_data),
        .issue_set             (issue_set),
        .issue_tag             (next_tag),
        .retire_tag            (retire_tag),
        .retire_clear          (retire_advance),
        .lost_clear            (lost_clear),
        .outstanding           (outstanding),
        .head_outstanding      (head_outstanding),
        .head_difference       (head_difference),
        .head_unchecked        (head_unchecked),
        .retire_tag_held       (retire_tag_held),
        .check_valid           (check_valid),
        .check_tag             (check_tag),
        .proto_error           (proto_error),
        .expected_read_enable  (expected_read_enable),
        .expected_read_address (expected_read_address),
        .expected_read_data    (expected_read_data),
        .reorder_write_enable  (reorder_write_enable),
        .reorder_write_address (reorder_write_address),
        .reorder_write_data    (reorder_write_data)
    );

    // Retire reads
    logic         record_read_enable;
    logic [127:0] reorder_read_data;
    logic [47:0]  address_read_data;

    stx_retire u_retire (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .phase              (phase),
        .run                (run),
        .restart            (gen_start),
        .flush              (flush),
        .cfg_seq_base       (cfg_seq_base),
        .cfg_max_latency    (cfg_max_latency),
        .head_valid         (head_valid),
        .head_outstanding   (head_outstanding),
        .head_difference    (head_difference),
        .head_unchecked     (head_unchecked),
        .retire_tag_held    (retire_tag_held),
        .check_valid        (check_valid),
        .check_tag          (check_tag),
        .retire_tag         (retire_tag),
        .retire_advance     (retire_advance),
        .lost_clear         (lost_clear),
        .record_read_enable (record_read_enable),
        .reorder_read_data  (reorder_read_data),
        .address_read_data  (address_read_data),
        .fail_valid         (fail_valid),
        .fail_data          (fail_data),
        .fail_last          (fail_last),
        .fail_ready         (fail_ready),
        .record_sent        (record_sent),
        .retired_unchecked  (retired_unchecked),
        .retired_lost       (retired_lost),
        .retire_idle        (retire_idle),
        .record_busy        (record_busy)
    );

    // Store expected data
    stx_sram_256x64 u_exp_lo (
        .clk           (core_clk),
        .write_enable  (issue_set),
        .write_address (next_tag),
        .write_data    (issue_expected[63:0]),
        .read_enable   (expected_read_enable),
        .read_address  (expected_read_address),
        .read_data     (expected_read_data[63:0])
    );

    stx_sram_256x64 u_exp_hi (
        .clk           (core_clk),
        .write_enable  (issue_set),
        .write_address (next_tag),
        .write_data    (issue_expected[127:64]),
        .read_enable   (expected_read_enable),
        .read_address  (expected_read_address),
        .read_data     (expected_read_data[127:64])
    );

    // Store differences
    stx_sram_256x64 u_rob_lo (
        .clk           (core_clk),
        .write_enable  (reorder_write_enable),
        .write_address (reorder_write_address),
        .write_data    (reorder_write_data[63:0]),
        .read_enable   (record_read_enable),
        .read_address  (retire_tag),
        .read_data     (reorder_read_data[63:0])
    );

    stx_sram_256x64 u_rob_hi (
        .clk           (core_clk),
        .write_enable  (reorder_write_enable),
        .write_address (reorder_write_address),
        .write_data    (reorder_write_data[127:64]),
        .read_enable   (record_read_enable),
        .read_address  (retire_tag),
        .read_data     (reorder_read_data[127:64])
    );

    // Store address, mask and bank
    stx_sram_256x48 u_addr_mask (
        .clk           (core_clk),
        .write_enable  (issue_set),
        .write_address (next_tag),
        .write_data    ({4'b0000, issue_bank, issue_mask, issue_addr}),
        .read_enable   (record_read_enable),
        .read_address  (retire_tag),
        .read_data     (address_read_data)
    );

    // Check the SRAM phases
    /* verilator lint_off SYNCASYNCNET */
    sram_write_phase : assert property (@(posedge core_clk) disable iff (!core_rst_n)
        !(issue_set || reorder_write_enable) || !phase)
        else $error("SRAM write outside an issue cycle");

    sram_read_phase : assert property (@(posedge core_clk) disable iff (!core_rst_n)
        !(expected_read_enable || record_read_enable) || phase)
        else $error("SRAM read outside a response cycle");

    // Check single access to each SRAM here, where the reset is known
    expected_single_access : assert property (@(posedge core_clk) disable iff (!core_rst_n)
        !(issue_set && expected_read_enable))
        else $error("expected-data SRAM written and read in one cycle");

    reorder_single_access : assert property (@(posedge core_clk) disable iff (!core_rst_n)
        !(reorder_write_enable && record_read_enable))
        else $error("reorder-buffer SRAM written and read in one cycle");

    address_single_access : assert property (@(posedge core_clk) disable iff (!core_rst_n)
        !(issue_set && record_read_enable))
        else $error("address-and-mask SRAM written and read in one cycle");

    // Check the issue tag
    issue_tag_free : assert property (@(posedge core_clk) disable iff (!core_rst_n)
        !issue_set || !outstanding[next_tag])
        else $error("read issued into an outstanding tag");

    // Check the retire tag
    retire_tag_finished : assert property (@(posedge core_clk) disable iff (!core_rst_n)
        !retire_advance || !(outstanding[retire_tag] || retire_tag_held))
        else $error("tag retired while the matcher still holds it");
    /* verilator lint_on SYNCASYNCNET */

endmodule
