// Alanya-STX top level

module alanya_stx #(
    parameter int TABLE_DEPTH = 8
) (
    input  logic           core_clk,
    input  logic           regport_clk,
    input  logic           core_rst_n,
    input  logic           regport_rst_n,
    input  logic           scan_en,
    input  logic           test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]     scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]     scan_out,

    output logic           site0_cmd_valid,
    output logic [2:0]     site0_cmd_op,
    output logic [3:0]     site0_cmd_bank,
    output logic [23:0]    site0_cmd_addr,
    output logic [127:0]   site0_cmd_data,
    output logic [15:0]    site0_cmd_mask,
    output logic [7:0]     site0_cmd_tag,
    input  logic           site0_rsp_valid,
    input  logic [7:0]     site0_rsp_tag,
    input  logic [127:0]   site0_rsp_data,

    output logic           site1_cmd_valid,
    output logic [2:0]     site1_cmd_op,
    output logic [3:0]     site1_cmd_bank,
    output logic [23:0]    site1_cmd_addr,
    output logic [127:0]   site1_cmd_data,
    output logic [15:0]    site1_cmd_mask,
    output logic [7:0]     site1_cmd_tag,
    input  logic           site1_rsp_valid,
    input  logic [7:0]     site1_rsp_tag,
    input  logic [127:0]   site1_rsp_data,

    output logic           site2_cmd_valid,
    output logic [2:0]     site2_cmd_op,
    output logic [3:0]     site2_cmd_bank,
    output logic [23:0]    site2_cmd_addr,
    output logic [127:0]   site2_cmd_data,
    output logic [15:0]    site2_cmd_mask,
    output logic [7:0]     site2_cmd_tag,
    input  logic           site2_rsp_valid,
    input  logic [7:0]     site2_rsp_tag,
    input  logic [127:0]   site2_rsp_data,

    output logic           site3_cmd_valid,
    output logic [2:0]     site3_cmd_op,
    output logic [3:0]     site3_cmd_bank,
    output logic [23:0]    site3_cmd_addr,
    output logic [127:0]   site3_cmd_data,
    output logic [15:0]    site3_cmd_mask,
    output logic [7:0]     site3_cmd_tag,
    input  logic           site3_rsp_valid,
    input  logic [7:0]     site3_rsp_tag,
    input  logic [127:0]   site3_rsp_data,

    output logic           fail_valid,
    output logic [63:0]    fail_data,
    output logic           fail_last,
    input  logic           fail_ready,

    input  logic           reg_req,
    input  logic           reg_we,
    input  logic [11:0]    reg_addr,
    input  logic [31:0]    reg_wdata,
    output logic           reg_ack,
    output logic           reg_err,
    output logic [31:0]    reg_rdata
);

    logic                    core_reset_n;
    logic [3:0]              site_reset_n;
    logic                    regport_reset_n;
    logic                    request;
    logic                    core_ready;
    logic                    hold_we;
    logic [11:0]             hold_addr;
    logic [31:0]             hold_wdata;
    logic                    acknowledge;
    logic                    return_error;
    logic [31:0]             return_rdata;
    logic [3:0]              site_access;
    logic                    access_we;
    logic [7:0]              access_offset;
    logic [31:0]             access_wdata;
    logic [3:0][31:0]        site_read_data;
    logic [3:0]              site_refused;

    logic [3:0][31:0]        cfg_pattern;
    logic [3:0][23:0]        cfg_scramble_key;
    logic [3:0][119:0]       cfg_scramble_map;
    logic [3:0][15:0]        cfg_row_last;
    logic [3:0][7:0]         cfg_col_last;
    logic [3:0][3:0]         cfg_bank_last;
    logic [3:0][7:0]         cfg_t_rcd;
    logic [3:0][7:0]         cfg_t_rp;
    logic [3:0][7:0]         cfg_t_rdpre;
    logic [3:0][7:0]         cfg_t_wrpre;
    logic [3:0][11:0]        cfg_max_latency;
    logic [3:0][4:0]         cfg_table_last;
    logic [3:0][31:0]        cfg_seq_base;
    logic [3:0][4:0]         tbl_index;
    logic [3:0][31:0]        tbl_entry;
    logic [3:0]              ctl_start;
    logic [3:0]              ctl_abort;
    logic [3:0]              sts_busy;
    logic [3:0]              sts_done;
    logic [3:0]              sts_draining;
    logic [3:0]              sts_error;
    logic [3:0][31:0]        sts_reads;
    logic [3:0][31:0]        sts_records;
    logic [3:0][15:0]        sts_proto_errors;
    logic [3:0][15:0]        sts_unchecked;
    logic [3:0][15:0]        sts_lost;
    logic [3:0]              site_fail_valid;
    logic [3:0][63:0]        site_fail_data;
    logic [3:0]              site_fail_last;
    logic [3:0]              site_fail_ready;

    // Reset synchronizers, one for the top's own core logic and one beside each site.
    // Each site, its register block and its fail skid share one, and the handshakes
    // between the domains tolerate a release one cycle apart.
    stx_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    stx_reset_sync u_site_reset0 (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (site_reset_n[0])
    );

    stx_reset_sync u_site_reset1 (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (site_reset_n[1])
    );

    stx_reset_sync u_site_reset2 (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (site_reset_n[2])
    );

    stx_reset_sync u_site_reset3 (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (site_reset_n[3])
    );

    stx_reset_sync u_regport_reset (
        .clk       (regport_clk),
        .rst_in_n  (regport_rst_n),
        .test_mode (test_mode),
        .rst_out_n (regport_reset_n)
    );

    // Register port
    stx_regport u_regport (
        .regport_clk     (regport_clk),
        .regport_reset_n (regport_reset_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_err         (reg_err),
        .reg_rdata       (reg_rdata),
        .request         (request),
        .hold_we         (hold_we),
        .hold_addr       (hold_addr),
        .hold_wdata      (hold_wdata),
        .acknowledge     (acknowledge),
        .return_error    (return_error),
        .return_rdata    (return_rdata),
        .core_ready      (core_ready)
    );

    // Register bank
    stx_regbank #(
        .TABLE_DEPTH (TABLE_DEPTH)
    ) u_regbank (
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .request        (request),
        .core_ready     (core_ready),
        .hold_we        (hold_we),
        .hold_addr      (hold_addr),
        .hold_wdata     (hold_wdata),
        .acknowledge    (acknowledge),
        .return_error   (return_error),
        .return_rdata   (return_rdata),
        .site_access    (site_access),
        .access_we      (access_we),
        .access_offset  (access_offset),
        .access_wdata   (access_wdata),
        .site_read_data (site_read_data),
        .site_refused   (site_refused),
        .site_busy      (sts_busy),
        .site_done      (sts_done),
        .site_draining  (sts_draining),
        .site_error     (sts_error)
    );

    // Site 0 registers
    stx_site_regs #(
        .TABLE_DEPTH (TABLE_DEPTH)
    ) u_site_regs0 (
        .core_clk         (core_clk),
        .core_reset_n     (site_reset_n[0]),
        .scan_en          (scan_en),
        .access_valid     (site_access[0]),
        .access_we        (access_we),
        .access_offset    (access_offset),
        .access_wdata     (access_wdata),
        .read_data        (site_read_data[0]),
        .refused          (site_refused[0]),
        .cfg_pattern      (cfg_pattern[0]),
        .cfg_scramble_key (cfg_scramble_key[0]),
        .cfg_scramble_map (cfg_scramble_map[0]),
        .cfg_row_last     (cfg_row_last[0]),
        .cfg_col_last     (cfg_col_last[0]),
        .cfg_bank_last    (cfg_bank_last[0]),
        .cfg_t_rcd        (cfg_t_rcd[0]),
        .cfg_t_rp         (cfg_t_rp[0]),
        .cfg_t_rdpre      (cfg_t_rdpre[0]),
        .cfg_t_wrpre      (cfg_t_wrpre[0]),
        .cfg_max_latency  (cfg_max_latency[0]),
        .cfg_table_last   (cfg_table_last[0]),
        .cfg_seq_base     (cfg_seq_base[0]),
        .tbl_index        (tbl_index[0]),
        .tbl_entry        (tbl_entry[0]),
        .ctl_start        (ctl_start[0]),
        .ctl_abort        (ctl_abort[0]),
        .sts_busy         (sts_busy[0]),
        .sts_done         (sts_done[0]),
        .sts_draining     (sts_draining[0]),
        .sts_error        (sts_error[0]),
        .sts_reads        (sts_reads[0]),
        .sts_records      (sts_records[0]),
        .sts_proto_errors (sts_proto_errors[0]),
        .sts_unchecked    (sts_unchecked[0]),
        .sts_lost         (sts_lost[0])
    );

    // Site 1 registers
    stx_site_regs #(
        .TABLE_DEPTH (TABLE_DEPTH)
    ) u_site_regs1 (
        .core_clk         (core_clk),
        .core_reset_n     (site_reset_n[1]),
        .scan_en          (scan_en),
        .access_valid     (site_access[1]),
        .access_we        (access_we),
        .access_offset    (access_offset),
        .access_wdata     (access_wdata),
        .read_data        (site_read_data[1]),
        .refused          (site_refused[1]),
        .cfg_pattern      (cfg_pattern[1]),
        .cfg_scramble_key (cfg_scramble_key[1]),
        .cfg_scramble_map (cfg_scramble_map[1]),
        .cfg_row_last     (cfg_row_last[1]),
        .cfg_col_last     (cfg_col_last[1]),
        .cfg_bank_last    (cfg_bank_last[1]),
        .cfg_t_rcd        (cfg_t_rcd[1]),
        .cfg_t_rp         (cfg_t_rp[1]),
        .cfg_t_rdpre      (cfg_t_rdpre[1]),
        .cfg_t_wrpre      (cfg_t_wrpre[1]),
        .cfg_max_latency  (cfg_max_latency[1]),
        .cfg_table_last   (cfg_table_last[1]),
        .cfg_seq_base     (cfg_seq_base[1]),
        .tbl_index        (tbl_index[1]),
        .tbl_entry        (tbl_entry[1]),
        .ctl_start        (ctl_start[1]),
        .ctl_abort        (ctl_abort[1]),
        .sts_busy         (sts_busy[1]),
        .sts_done         (sts_done[1]),
        .sts_draining     (sts_draining[1]),
        .sts_error        (sts_error[1]),
        .sts_reads        (sts_reads[1]),
        .sts_records      (sts_records[1]),
        .sts_proto_errors (sts_proto_errors[1]),
        .sts_unchecked    (sts_unchecked[1]),
        .sts_lost         (sts_lost[1])
    );

    // Site 2 registers
    stx_site_regs #(
        .TABLE_DEPTH (TABLE_DEPTH)
    ) u_site_regs2 (
        .core_clk         (core_clk),
        .core_reset_n     (site_reset_n[2]),
        .scan_en          (scan_en),
        .access_valid     (site_access[2]),
        .access_we        (access_we),
        .access_offset    (access_offset),
        .access_wdata     (access_wdata),
        .read_data        (site_read_data[2]),
        .refused          (site_refused[2]),
        .cfg_pattern      (cfg_pattern[2]),
        .cfg_scramble_key (cfg_scramble_key[2]),
        .cfg_scramble_map (cfg_scramble_map[2]),
        .cfg_row_last     (cfg_row_last[2]),
        .cfg_col_last     (cfg_col_last[2]),
        .cfg_bank_last    (cfg_bank_last[2]),
        .cfg_t_rcd        (cfg_t_rcd[2]),
        .cfg_t_rp         (cfg_t_rp[2]),
        .cfg_t_rdpre      (cfg_t_rdpre[2]),
        .cfg_t_wrpre      (cfg_t_wrpre[2]),
        .cfg_max_latency  (cfg_max_latency[2]),
        .cfg_table_last   (cfg_table_last[2]),
        .cfg_seq_base     (cfg_seq_base[2]),
        .tbl_index        (tbl_index[2]),
        .tbl_entry        (tbl_entry[2]),
        .ctl_start        (ctl_start[2]),
        .ctl_abort        (ctl_abort[2]),
        .sts_busy         (sts_busy[2]),
        .sts_done         (sts_done[2]),
        .sts_draining     (sts_draining[2]),
        .sts_error        (sts_error[2]),
        .sts_reads        (sts_reads[2]),
        .sts_records      (sts_records[2]),
        .sts_proto_errors (sts_proto_errors[2]),
        .sts_unchecked    (sts_unchecked[2]),
        .sts_lost         (sts_lost[2])
    );

    // Site 3 registers
    stx_site_regs #(
        .TABLE_DEPTH (TABLE_DEPTH)
    ) u_site_regs3 (
        .core_clk         (core_clk),
        .core_reset_n     (site_reset_n[3]),
        .scan_en          (scan_en),
        .access_valid     (site_access[3]),
        .access_we        (access_we),
        .access_offset    (access_offset),
        .access_wdata     (access_wdata),
        .read_data        (site_read_data[3]),
        .refused          (site_refused[3]),
        .cfg_pattern      (cfg_pattern[3]),
        .cfg_scramble_key (cfg_scramble_key[3]),
        .cfg_scramble_map (cfg_scramble_map[3]),
        .cfg_row_last     (cfg_row_last[3]),
        .cfg_col_last     (cfg_col_last[3]),
        .cfg_bank_last    (cfg_bank_last[3]),
        .cfg_t_rcd        (cfg_t_rcd[3]),
        .cfg_t_rp         (cfg_t_rp[3]),
        .cfg_t_rdpre      (cfg_t_rdpre[3]),
        .cfg_t_wrpre      (cfg_t_wrpre[3]),
        .cfg_max_latency  (cfg_max_latency[3]),
        .cfg_table_last   (cfg_table_last[3]),
        .cfg_seq_base     (cfg_seq_base[3]),
        .tbl_index        (tbl_index[3]),
        .tbl_entry        (tbl_entry[3]),
        .ctl_start        (ctl_start[3]),
        .ctl_abort        (ctl_abort[3]),
        .sts_busy         (sts_busy[3]),
        .sts_done         (sts_done[3]),
        .sts_draining     (sts_draining[3]),
        .sts_error        (sts_error[3]),
        .sts_reads        (sts_reads[3]),
        .sts_records      (sts_records[3]),
        .sts_proto_errors (sts_proto_errors[3]),
        .sts_unchecked    (sts_unchecked[3]),
        .sts_lost         (sts_lost[3])
    );

    // Fail stream
    stx_fail_merger u_fail_merger (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .site_reset_n (site_reset_n),
        .scan_en      (scan_en),
        .site_valid   (site_fail_valid),
        .site_data    (site_fail_data),
        .site_last    (site_fail_last),
        .site_ready   (site_fail_ready),
        .fail_valid   (fail_valid),
        .fail_data    (fail_data),
        .fail_last    (fail_last),
        .fail_ready   (fail_ready)
    );

    // Site 0
    stx_site u_site0 (
        .cmd_valid        (site0_cmd_valid),
        .cmd_op           (site0_cmd_op),
        .cmd_bank         (site0_cmd_bank),
        .cmd_addr         (site0_cmd_addr),
        .cmd_data         (site0_cmd_data),
        .cmd_mask         (site0_cmd_mask),
        .cmd_tag          (site0_cmd_tag),
        .rsp_valid        (site0_rsp_valid),
        .rsp_tag          (site0_rsp_tag),
        .rsp_data         (site0_rsp_data),
        .core_clk         (core_clk),
        .core_rst_n       (site_reset_n[0]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[1:0]),
        .scan_out         (scan_out[1:0]),
        .fail_valid       (site_fail_valid[0]),
        .fail_data        (site_fail_data[0]),
        .fail_last        (site_fail_last[0]),
        .fail_ready       (site_fail_ready[0]),
        .cfg_pattern      (cfg_pattern[0]),
        .cfg_scramble_key (cfg_scramble_key[0]),
        .cfg_scramble_map (cfg_scramble_map[0]),
        .cfg_row_last     (cfg_row_last[0]),
        .cfg_col_last     (cfg_col_last[0]),
        .cfg_bank_last    (cfg_bank_last[0]),
        .cfg_t_rcd        (cfg_t_rcd[0]),
        .cfg_t_rp         (cfg_t_rp[0]),
        .cfg_t_rdpre      (cfg_t_rdpre[0]),
        .cfg_t_wrpre      (cfg_t_wrpre[0]),
        .cfg_max_latency  (cfg_max_latency[0]),
        .cfg_table_last   (cfg_table_last[0]),
        .cfg_seq_base     (cfg_seq_base[0]),
        .tbl_index        (tbl_index[0]),
        .tbl_entry        (tbl_entry[0]),
        .ctl_start        (ctl_start[0]),
        .ctl_abort        (ctl_abort[0]),
        .sts_busy         (sts_busy[0]),
        .sts_done         (sts_done[0]),
        .sts_draining     (sts_draining[0]),
        .sts_error        (sts_error[0]),
        .sts_reads        (sts_reads[0]),
        .sts_records      (sts_records[0]),
        .sts_proto_errors (sts_proto_errors[0]),
        .sts_unchecked    (sts_unchecked[0]),
        .sts_lost         (sts_lost[0])
    );

    // Site 1
    stx_site u_site1 (
        .cmd_valid        (site1_cmd_valid),
        .cmd_op           (site1_cmd_op),
        .cmd_bank         (site1_cmd_bank),
        .cmd_addr         (site1_cmd_addr),
        .cmd_data         (site1_cmd_data),
        .cmd_mask         (site1_cmd_mask),
        .cmd_tag          (site1_cmd_tag),
        .rsp_valid        (site1_rsp_valid),
        .rsp_tag          (site1_rsp_tag),
        .rsp_data         (site1_rsp_data),
        .core_clk         (core_clk),
        .core_rst_n       (site_reset_n[1]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:2]),
        .scan_out         (scan_out[3:2]),
        .fail_valid       (site_fail_valid[1]),
        .fail_data        (site_fail_data[1]),
        .fail_last        (site_fail_last[1]),
        .fail_ready       (site_fail_ready[1]),
        .cfg_pattern      (cfg_pattern[1]),
        .cfg_scramble_key (cfg_scramble_key[1]),
        .cfg_scramble_map (cfg_scramble_map[1]),
        .cfg_row_last     (cfg_row_last[1]),
        .cfg_col_last     (cfg_col_last[1]),
        .cfg_bank_last    (cfg_bank_last[1]),
        .cfg_t_rcd        (cfg_t_rcd[1]),
        .cfg_t_rp         (cfg_t_rp[1]),
        .cfg_t_rdpre      (cfg_t_rdpre[1]),
        .cfg_t_wrpre      (cfg_t_wrpre[1]),
        .cfg_max_latency  (cfg_max_latency[1]),
        .cfg_table_last   (cfg_table_last[1]),
        .cfg_seq_base     (cfg_seq_base[1]),
        .tbl_index        (tbl_index[1]),
        .tbl_entry        (tbl_entry[1]),
        .ctl_start        (ctl_start[1]),
        .ctl_abort        (ctl_abort[1]),
        .sts_busy         (sts_busy[1]),
        .sts_done         (sts_done[1]),
        .sts_draining     (sts_draining[1]),
        .sts_error        (sts_error[1]),
        .sts_reads        (sts_reads[1]),
        .sts_records      (sts_records[1]),
        .sts_proto_errors (sts_proto_errors[1]),
        .sts_unchecked    (sts_unchecked[1]),
        .sts_lost         (sts_lost[1])
    );

    // Site 2
    stx_site u_site2 (
        .cmd_valid        (site2_cmd_valid),
        .cmd_op           (site2_cmd_op),
        .cmd_bank         (site2_cmd_bank),
        .cmd_addr         (site2_cmd_addr),
        .cmd_data         (site2_cmd_data),
        .cmd_mask         (site2_cmd_mask),
        .cmd_tag          (site2_cmd_tag),
        .rsp_valid        (site2_rsp_valid),
        .rsp_tag          (site2_rsp_tag),
        .rsp_data         (site2_rsp_data),
        .core_clk         (core_clk),
        .core_rst_n       (site_reset_n[2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[5:4]),
        .scan_out         (scan_out[5:4]),
        .fail_valid       (site_fail_valid[2]),
        .fail_data        (site_fail_data[2]),
        .fail_last        (site_fail_last[2]),
        .fail_ready       (site_fail_ready[2]),
        .cfg_pattern      (cfg_pattern[2]),
        .cfg_scramble_key (cfg_scramble_key[2]),
        .cfg_scramble_map (cfg_scramble_map[2]),
        .cfg_row_last     (cfg_row_last[2]),
        .cfg_col_last     (cfg_col_last[2]),
        .cfg_bank_last    (cfg_bank_last[2]),
        .cfg_t_rcd        (cfg_t_rcd[2]),
        .cfg_t_rp         (cfg_t_rp[2]),
        .cfg_t_rdpre      (cfg_t_rdpre[2]),
        .cfg_t_wrpre      (cfg_t_wrpre[2]),
        .cfg_max_latency  (cfg_max_latency[2]),
        .cfg_table_last   (cfg_table_last[2]),
        .cfg_seq_base     (cfg_seq_base[2]),
        .tbl_index        (tbl_index[2]),
        .tbl_entry        (tbl_entry[2]),
        .ctl_start        (ctl_start[2]),
        .ctl_abort        (ctl_abort[2]),
        .sts_busy         (sts_busy[2]),
        .sts_done         (sts_done[2]),
        .sts_draining     (sts_draining[2]),
        .sts_error        (sts_error[2]),
        .sts_reads        (sts_reads[2]),
        .sts_records      (sts_records[2]),
        .sts_proto_errors (sts_proto_errors[2]),
        .sts_unchecked    (sts_unchecked[2]),
        .sts_lost         (sts_lost[2])
    );

    // Site 3
    stx_site u_site3 (
        .cmd_valid        (site3_cmd_valid),
        .cmd_op           (site3_cmd_op),
        .cmd_bank         (site3_cmd_bank),
        .cmd_addr         (site3_cmd_addr),
        .cmd_data         (site3_cmd_data),
        .cmd_mask         (site3_cmd_mask),
        .cmd_tag          (site3_cmd_tag),
        .rsp_valid        (site3_rsp_valid),
        .rsp_tag          (site3_rsp_tag),
        .rsp_data         (site3_rsp_data),
        .core_clk         (core_clk),
        .core_rst_n       (site_reset_n[3]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:6]),
        .scan_out         (scan_out[7:6]),
        .fail_valid       (site_fail_valid[3]),
        .fail_data        (site_fail_data[3]),
        .fail_last        (site_fail_last[3]),
        .fail_ready       (site_fail_ready[3]),
        .cfg_pattern      (cfg_pattern[3]),
        .cfg_scramble_key (cfg_scramble_key[3]),
        .cfg_scramble_map (cfg_scramble_map[3]),
        .cfg_row_last     (cfg_row_last[3]),
        .cfg_col_last     (cfg_col_last[3]),
        .cfg_bank_last    (cfg_bank_last[3]),
        .cfg_t_rcd        (cfg_t_rcd[3]),
        .cfg_t_rp         (cfg_t_rp[3]),
        .cfg_t_rdpre      (cfg_t_rdpre[3]),
        .cfg_t_wrpre      (cfg_t_wrpre[3]),
        .cfg_max_latency  (cfg_max_latency[3]),
        .cfg_table_last   (cfg_table_last[3]),
        .cfg_seq_base     (cfg_seq_base[3]),
        .tbl_index        (tbl_index[3]),
        .tbl_entry        (tbl_entry[3]),
        .ctl_start        (ctl_start[3]),
        .ctl_abort        (ctl_abort[3]),
        .sts_busy         (sts_busy[3]),
        .sts_done         (sts_done[3]),
        .sts_draining     (sts_draining[3]),
        .sts_error        (sts_error[3]),
        .sts_reads        (sts_reads[3]),
        .sts_records      (sts_records[3]),
        .sts_proto_errors (sts_proto_errors[3]),
        .sts_unchecked    (sts_unchecked[3]),
        .sts_lost         (sts_lost[3])
    );

    // Leave the top's own chains, bits 9:8, to scan insertion
    assign scan_out[9:8] = 2'b00;

endmodule
