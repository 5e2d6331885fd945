// Alanya-STX top testbench

`timescale 1ns/1ps

module alanya_stx_tb;

    import stx_site_model_pkg::*;

    localparam real         REGPORT_PERIOD_NS = 20.0;
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CAPS = 12'h001;
    localparam logic [11:0] ADDR_SCRATCH = 12'h002;
    localparam logic [11:0] ADDR_STATUS = 12'h003;
    localparam logic [31:0] ID_VALUE = 32'h53545801;
    localparam int          CORE_RESET_DRAIN = 4111;

    // Modes of fail_ready
    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW = 2;
    localparam int READY_STRETCH = 3;
    localparam int READY_MANUAL = 4;

    real                period_ns;
    real                regport_offset_ns;
    real                minimum_reset_ns;
    string              test_name;
    longint             core_cycle;
    longint             regport_cycle;
    int                 table_depth;
    logic [31:0]        scratch_value;
    longint             drain_end_min[4];
    longint             drain_end_max[4];
    int                 drain_length[4];
    int                 drain_offsets[$];
    longint             core_release_cycle;
    longint             synchronized_offset[4];

    // Ports of the design
    logic               core_clk;
    logic               regport_clk;
    logic               core_rst_n;
    logic               regport_rst_n;
    logic               scan_en;
    logic               test_mode;
    logic [9:0]         scan_in;
    logic [9:0]         scan_out;
    logic [3:0]         cmd_valid;
    logic [3:0][2:0]    cmd_op;
    logic [3:0][3:0]    cmd_bank;
    logic [3:0][23:0]   cmd_addr;
    logic [3:0][127:0]  cmd_data;
    logic [3:0][15:0]   cmd_mask;
    logic [3:0][7:0]    cmd_tag;
    logic [3:0]         rsp_valid;
    logic [3:0][7:0]    rsp_tag;
    logic [3:0][127:0]  rsp_data;
    logic               fail_valid;
    logic [63:0]        fail_data;
    logic               fail_last;
    logic               fail_ready;
    logic               reg_req;
    logic               reg_we;
    logic [11:0]        reg_addr;
    logic [31:0]        reg_wdata;
    logic               reg_ack;
    logic               reg_err;
    logic [31:0]        reg_rdata;

    alanya_stx dut (
        .core_clk        (core_clk),
        .regport_clk     (regport_clk),
        .core_rst_n      (core_rst_n),
        .regport_rst_n   (regport_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .site0_cmd_valid (cmd_valid[0]),
        .site0_cmd_op    (cmd_op[0]),
        .site0_cmd_bank  (cmd_bank[0]),
        .site0_cmd_addr  (cmd_addr[0]),
        .site0_cmd_data  (cmd_data[0]),
        .site0_cmd_mask  (cmd_mask[0]),
        .site0_cmd_tag   (cmd_tag[0]),
        .site0_rsp_valid (rsp_valid[0]),
        .site0_rsp_tag   (rsp_tag[0]),
        .site0_rsp_data  (rsp_data[0]),
        .site1_cmd_valid (cmd_valid[1]),
        .site1_cmd_op    (cmd_op[1]),
        .site1_cmd_bank  (cmd_bank[1]),
        .site1_cmd_addr  (cmd_addr[1]),
        .site1_cmd_data  (cmd_data[1]),
        .site1_cmd_mask  (cmd_mask[1]),
        .site1_cmd_tag   (cmd_tag[1]),
        .site1_rsp_valid (rsp_valid[1]),
        .site1_rsp_tag   (rsp_tag[1]),
        .site1_rsp_data  (rsp_data[1]),
        .site2_cmd_valid (cmd_valid[2]),
        .site2_cmd_op    (cmd_op[2]),
        .site2_cmd_bank  (cmd_bank[2]),
        .site2_cmd_addr  (cmd_addr[2]),
        .site2_cmd_data  (cmd_data[2]),
        .site2_cmd_mask  (cmd_mask[2]),
        .site2_cmd_tag   (cmd_tag[2]),
        .site2_rsp_valid (rsp_valid[2]),
        .site2_rsp_tag   (rsp_tag[2]),
        .site2_rsp_data  (rsp_data[2]),
        .site3_cmd_valid (cmd_valid[3]),
        .site3_cmd_op    (cmd_op[3]),
        .site3_cmd_bank  (cmd_bank[3]),
        .site3_cmd_addr  (cmd_addr[3]),
        .site3_cmd_data  (cmd_data[3]),
        .site3_cmd_mask  (cmd_mask[3]),
        .site3_cmd_tag   (cmd_tag[3]),
        .site3_rsp_valid (rsp_valid[3]),
        .site3_rsp_tag   (rsp_tag[3]),
        .site3_rsp_data  (rsp_data[3]),
        .fail_valid      (fail_valid),
        .fail_data       (fail_data),
        .fail_last       (fail_last),
        .fail_ready      (fail_ready),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_err         (reg_err),
        .reg_rdata       (reg_rdata)
    );

    // Formatter and device of each site
    for (genvar k = 0; k < 4; k++) begin : g_site
        stx_formatter_model #(
            .SITE (k)
        ) u_formatter (
            .core_clk   (core_clk),
            .core_rst_n (core_rst_n),
            .cmd_valid  (cmd_valid[k]),
            .cmd_op     (cmd_op[k]),
            .cmd_bank   (cmd_bank[k]),
            .cmd_addr   (cmd_addr[k]),
            .cmd_data   (cmd_data[k]),
            .cmd_mask   (cmd_mask[k]),
            .cmd_tag    (cmd_tag[k]),
            .rsp_valid  (rsp_valid[k]),
            .rsp_tag    (rsp_tag[k]),
            .rsp_data   (rsp_data[k])
        );
    end

    stx_merger_model u_merger (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .fail_valid (fail_valid),
        .fail_data  (fail_data),
        .fail_last  (fail_last),
        .fail_ready (fail_ready)
    );

    // Cycle counts
    initial begin
        core_cycle = 0;
        forever begin
            @(posedge core_clk);
            core_cycle++;
        end
    end

    function automatic logic [11:0] site_address(int site, int offset);
        return 12'(32'h100 * (site + 1) + offset);
    endfunction

    // Register port monitor
    bit          regport_armed;
    int          regport_reset_edges;
    bit          previous_ack;
    bit          host_pending;
    bit          host_answered;
    bit          host_cancelled;
    bit          host_answer_err;
    logic [31:0] host_answer_data;
    longint      host_request_cycle;
    longint      host_request_core_cycle;
    longint      host_answer_core_cycle;
    int          register_accesses;
    int          reg_ack_count;

    initial begin
        regport_cycle = 0;
        regport_armed = 0;
        regport_reset_edges = 0;
        previous_ack = 0;
        host_pending = 0;
        host_answered = 0;
        host_cancelled = 0;
        host_answer_err = 0;
        host_answer_data = 0;
        register_accesses = 0;
        reg_ack_count = 0;
        forever begin
            @(posedge regport_clk);
            regport_cycle++;
            if (!regport_rst_n && regport_reset_edges < 2) regport_reset_edges++;
            if (regport_reset_edges >= 2) regport_armed = 1;
            if (regport_armed) begin
                if (!reg_ack && (reg_err || reg_rdata != 0)) begin
                    report_failure($sformatf("reg_err %0d or reg_rdata %08h not 0 while reg_ack is low", reg_err,
                                             reg_rdata));
                end
                if (reg_ack && previous_ack) report_failure("reg_ack high for two cycles");
                if (reg_ack) begin
                    reg_ack_count++;
                    if (!host_pending) report_failure("reg_ack with no access pending");
                    host_pending = 0;
                    host_answered = 1;
                    host_answer_err = reg_err;
                    host_answer_data = reg_rdata;
                    host_answer_core_cycle = core_cycle;
                end
            end
            previous_ack = reg_ack;
        end
    end

    function automatic void scramble_request();
        reg_we = 1'($urandom);
        reg_addr = 12'($urandom);
        reg_wdata = $urandom;
    endfunction

    function automatic string access_name(bit write);
        string name;
        name = write ? "a write" : "a read";
        return name;
    endfunction

    // Perform one access on the register port
    task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input bit immediate, output bit answered, output bit refused,
                                   output logic [31:0] read_data);
        if (!immediate) @(negedge regport_clk);
        reg_req = 1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        host_cancelled = 0;
        host_answered = 0;
        host_answer_err = 0;
        host_answer_data = 0;
        host_pending = 1;
        host_request_cycle = regport_cycle + 1;
        host_request_core_cycle = core_cycle;
        register_accesses++;
        if (immediate) @(posedge regport_clk);
        @(negedge regport_clk);
        reg_req = 0;
        scramble_request();
        while (!host_answered && !host_cancelled) begin
            if (regport_cycle - host_request_cycle > 20) begin
                report_failure($sformatf("no reg_ack within 20 cycles for %s of %03h", access_name(write),
                                         address));
                host_pending = 0;
                break;
            end
            @(negedge regport_clk);
        end
        answered = host_answered;
        refused = host_answer_err;
        read_data = host_answer_data;
        if (answered && (write || refused) && read_data != 0) begin
            report_failure($sformatf("reg_rdata %08h on %s of %03h", read_data,
                                     refused ? "a refused access" : "a write", address));
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_refused = 0);
        bit answered;
        bit refused;
        logic [31:0] read_data;
        register_access(1, address, data, 0, answered, refused, read_data);
        if (answered && refused != expect_refused) begin
            report_failure($sformatf("write of %08h to %03h was %s, expected %s", data, address,
                                     refused ? "refused" : "accepted", expect_refused ? "refused" : "accepted"));
        end
        if (!refused && address == ADDR_SCRATCH) scratch_value = data;
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        bit answered;
        bit refused;
        register_access(0, address, 0, 0, answered, refused, data);
        if (answered && refused) report_failure($sformatf("read of %03h was refused", address));
    endtask

    task automatic reg_read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data != expected) begin
            report_failure($sformatf("%s (%03h) reads %08h, expected %08h", what, address, data, expected));
        end
    endtask

    task automatic reg_refused(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
        bit answered;
        bit refused;
        logic [31:0] read_data;
        register_access(write, address, data, 0, answered, refused, read_data);
        if (answered && !refused) begin
            report_failure($sformatf("%s of %03h (%s) was accepted, expected reg_err", access_name(write),
                                     address, what));
        end
    endtask

    // Write a site register and follow an accepted write in the model
    task automatic site_write(input int site, input int offset, input logic [31:0] data, input bit expect_refused = 0);
        reg_write(site_address(site, offset), data, expect_refused);
        if (!expect_refused && site_offset_writable_idle(offset, table_depth)) begin
            site_model[site].cfg = config_register_write(site_model[site].cfg, offset, data);
        end
    endtask

    // Drive fail_ready
    int ready_mode;
    int ready_percent;
    int stretch_low_min;
    int stretch_low_max;
    int stretch_high_min;
    int stretch_high_max;
    bit stretch_low;
    int stretch_left;
    int fail_beat;

    initial begin
        fail_ready = 1;
        ready_mode = READY_HIGH;
        ready_percent = 100;
        stretch_low = 0;
        stretch_left = 0;
        stretch_low_min = 1;
        stretch_low_max = 1;
        stretch_high_min = 1;
        stretch_high_max = 1;
        forever begin
            @(negedge core_clk);
            case (ready_mode)
                READY_HIGH: fail_ready = 1;
                READY_LOW: fail_ready = 0;
                READY_RANDOM: fail_ready = $urandom_range(99, 0) < ready_percent;
                READY_STRETCH: begin
                    if (stretch_left <= 0) begin
                        stretch_low = !stretch_low;
                        if (stretch_low) stretch_left = $urandom_range(stretch_low_max, stretch_low_min);
                        else stretch_left = $urandom_range(stretch_high_max, stretch_high_min);
                    end
                    stretch_left--;
                    fail_ready = !stretch_low && $urandom_range(99, 0) < ready_percent;
                end
                default: ;
            endcase
        end
    end

    initial begin
        fail_beat = 0;
        forever begin
            @(posedge core_clk);
            if (!core_rst_n) fail_beat = 0;
            else if (fail_valid && fail_ready) fail_beat = (fail_beat + 1) % 3;
        end
    end

    task automatic set_stretch(int low_min, int low_max, int high_min, int high_max, int percent);
        stretch_low_min = low_min;
        stretch_low_max = low_max;
        stretch_high_min = high_min;
        stretch_high_max = high_max;
        ready_percent = percent;
        stretch_left = 0;
        stretch_low = 1;
        ready_mode = READY_STRETCH;
    endtask

    // Wait until every record has left the fail stream
    task automatic drain_fail_stream();
        int quiet;
        ready_mode = READY_HIGH;
        quiet = 0;
        while (quiet < 64) begin
            @(negedge core_clk);
            quiet = fail_valid ? 0 : quiet + 1;
        end
    endtask

    function automatic real time_to_edge(real at_ns, real first_edge_ns, real period);
        real phase;
        phase = at_ns - first_edge_ns;
        phase = phase - period * $floor(phase / period);
        return (phase < period - phase) ? phase : period - phase;
    endfunction

    // Keep a reset edge away from the rising edges of both clocks
    function automatic real clear_of_edges(real at_ns);
        real result;
        result = at_ns;
        for (int attempt = 0; attempt < 8; attempt++) begin
            if (time_to_edge(result, period_ns / 2.0, period_ns) > 0.4
                && time_to_edge(result, regport_offset_ns, REGPORT_PERIOD_NS) > 0.4) break;
            result += 0.5;
        end
        return result;
    endfunction

    function automatic longint first_core_edge_after(real at_ns);
        return longint'($floor((at_ns - period_ns / 2.0) / period_ns)) + 2;
    endfunction

    // Bookkeeping when the core reset is asserted and when it ends
    function automatic void core_reset_asserted();
        for (int k = 0; k < 4; k++) begin
            site_model[k].core_reset();
            site_model[k].bogus.delete();
        end
        scratch_value = 0;
    endfunction

    function automatic void core_reset_released(real at_ns);
        longint release_cycle;
        release_cycle = first_core_edge_after(at_ns) - 1;
        core_release_cycle = release_cycle;
        for (int k = 0; k < 4; k++) begin
            site_model[k].expect_prea = 1;
            site_model[k].prea_earliest = release_cycle + 256;
            site_model[k].prea_latest = release_cycle + 256 + 16;
            drain_end_min[k] = release_cycle + CORE_RESET_DRAIN;
            drain_end_max[k] = release_cycle + CORE_RESET_DRAIN + 16;
            drain_length[k] = CORE_RESET_DRAIN;
        end
    endfunction

    // Pulse the resets at the current time
    task automatic pulse_resets(bit core, bit regport, real length_ns, bit force_response);
        real release_ns;
        #(clear_of_edges($realtime) - $realtime);
        release_ns = clear_of_edges($realtime + length_ns);
        if (regport) begin
            regport_rst_n = 0;
            if (host_pending) begin
                host_cancelled = 1;
                host_pending = 0;
            end
        end
        if (core) begin
            core_rst_n = 0;
            core_reset_asserted();
            if (force_response) begin
                for (int k = 0; k < 4; k++) begin
                    site_model[k].force_response_cycle = first_core_edge_after(release_ns);
                end
            end
        end

        // Wake once more 1 ps after each reset edge. Verilator otherwise leaves the gate netlist's
        // test-mode reset bypass at its old value until the next clock edge.
        #0.001;
        #(release_ns - $realtime);
        if (regport) regport_rst_n = 1;
        if (core) begin
            core_rst_n = 1;
            core_reset_released(release_ns);
        end
        #0.001;
    endtask

    // Check an access made in the first cycle after a reset ends
    task automatic first_cycle_read(input bit core_was_reset, input logic [31:0] expected, input string what);
        bit answered;
        bit refused;
        logic [31:0] data;
        register_access(0, ADDR_SCRATCH, 0, 1, answered, refused, data);
        if (!answered) return;
        if (refused && !core_was_reset) report_failure($sformatf("first access after %s was refused", what));
        if (!refused && data != expected) begin
            report_failure($sformatf("first access after %s read SCRATCH %08h, expected %08h", what, data, expected));
        end
        if (refused) $display("bench: first access after %s refused while the core leaves reset", what);
        else $display("bench: first access after %s performed", what);
    endtask

    // Write every configuration register that differs from the model
    task automatic configure_site(int site, site_config_t value);
        site_config_t now;
        now = site_model[site].cfg;
        for (int offset = REG_PATTERN; offset <= REG_SEQ_BASE; offset++) begin
            if (config_register_value(now, offset) != config_register_value(value, offset)) begin
                site_write(site, offset, config_register_value(value, offset));
            end
        end
        for (int i = 0; i <= int'(value.table_last); i++) begin
            if (now.table_entry[i] != value.table_entry[i]) site_write(site, REG_TABLE + i, value.table_entry[i]);
        end
    endtask

    // Write CONTROL.start for a run already installed in the model
    task automatic launch_run(int site);
        reg_write(site_address(site, REG_CONTROL), 32'h1);
    endtask

    task automatic start_site(int site);
        void'(site_model[site].begin_run(core_cycle));
        launch_run(site);
    endtask

    // Abort a running site and expect its drain
    task automatic abort_site(int site, int trailing);
        int length;
        length = int'(site_model[site].cfg.max_latency) + 16;
        if (length < 512) length = 512;
        reg_write(site_address(site, REG_CONTROL), 32'h2);
        site_model[site].abort_run(trailing);
        site_model[site].expect_prea = 1;
        site_model[site].prea_earliest = host_request_core_cycle + 256;
        site_model[site].prea_latest = host_answer_core_cycle + 256 + 16;
        drain_end_min[site] = host_request_core_cycle + length;
        drain_end_max[site] = host_answer_core_cycle + length + 16;
        drain_length[site] = length;
        $display("bench: site %0d aborted at cycle %0d, drain of %0d cycles", site, host_answer_core_cycle, length);
    endtask

    function automatic string site_summary(int site);
        stx_run run;
        int answered;
        run = site_model[site].current;
        if (run == null) return $sformatf("site %0d has no run", site);
        answered = 0;
        foreach (run.reads[i]) begin
            if (run.reads[i].state != READ_PENDING) answered++;
        end
        return $sformatf("site %0d: %0d of %0d commands, %0d of %0d reads issued, %0d answered or held, %0d records, next read to retire %0d",
                         site, run.command_position, run.commands.size(), run.reads.size(), run.read_total, answered,
                         run.records_seen, run.next_read);
    endfunction

    // Wait for the given sites to become idle
    task automatic wait_idle(logic [3:0] sites, longint limit, string what);
        logic [31:0] status;
        longint start;
        start = core_cycle;
        forever begin
            reg_read(ADDR_STATUS, status);
            if ((status[3:0] & sites) == 0) break;
            if (core_cycle - start > limit) begin
                for (int k = 0; k < 4; k++) begin
                    if (status[k] && sites[k]) $display("bench: %s", site_summary(k));
                end
                report_failure($sformatf("%s: sites %04b still busy after %0d cycles (STATUS %08h)", what,
                                         status[3:0] & sites, limit, status));
                break;
            end
        end
    endtask

    // Follow a drain, checking its length, its status bits and its PREA
    task automatic wait_drain(logic [3:0] sites, string what);
        logic [31:0] status;
        logic [3:0] waiting;
        waiting = sites;
        while (waiting != 0) begin
            reg_read(ADDR_STATUS, status);
            for (int k = 0; k < 4; k++) begin
                if (!waiting[k]) continue;
                if (status[k]) begin
                    if (!status[8 + k]) report_failure($sformatf("%s: site %0d busy but not draining", what, k));
                    if (host_request_core_cycle > drain_end_max[k]) begin
                        report_failure($sformatf("%s: site %0d still draining at cycle %0d, drain should end by %0d",
                                                 what, k, host_request_core_cycle, drain_end_max[k]));
                        waiting[k] = 0;
                    end
                end else begin
                    if (host_answer_core_cycle < drain_end_min[k]) begin
                        report_failure($sformatf("%s: site %0d idle at cycle %0d, drain should last until %0d",
                                                 what, k, host_answer_core_cycle, drain_end_min[k]));
                    end
                    if (status[8 + k] || status[4 + k]) begin
                        report_failure($sformatf("%s: site %0d idle after its drain with STATUS %08h", what, k,
                                                 status));
                    end
                    if (site_model[k].expect_prea) report_failure($sformatf("%s: site %0d drained without PREA", what, k));
                    site_model[k].previous = null;
                    site_model[k].trailing_allowed = 0;
                    waiting[k] = 0;
                end
            end
        end
        $display("bench: %s: drain of sites %04b ended at cycle %0d", what, sites, core_cycle);
    endtask

    // Start a site as soon as its drain allows
    task automatic start_at_drain_end(int site, int percent, string what);
        bit answered;
        bit refused;
        logic [31:0] data;
        flip_random_reads(site_model[site].begin_run(core_cycle), percent);
        forever begin
            register_access(1, site_address(site, REG_CONTROL), 32'h1, 0, answered, refused, data);
            if (!answered) break;
            if (!refused) begin
                if (host_answer_core_cycle < drain_end_min[site]) begin
                    report_failure($sformatf("%s: start of site %0d accepted at cycle %0d during its drain", what,
                                             site, host_answer_core_cycle));
                end
                break;
            end
            if (host_request_core_cycle > drain_end_max[site]) begin
                report_failure($sformatf("%s: start of site %0d refused at cycle %0d after its drain", what, site,
                                         host_request_core_cycle));
                break;
            end
        end
        if (site_model[site].expect_prea) report_failure($sformatf("%s: site %0d drained without PREA", what, site));
        site_model[site].previous = null;
        site_model[site].trailing_allowed = 0;
        $display("bench: %s: site %0d restarted at cycle %0d", what, site, host_answer_core_cycle);
    endtask

    // Find the end of a drain with a stray response in every cycle around it.
    // Responses are dropped without a count until the drain ends, so PROTO_ERRORS counts those from its end on.
    // The PREA fixes the start of the drain to within one cycle, so the end must keep one offset from the PREA.
    localparam int PROBE_HALF = 12;
    localparam int OFFSET_LIMIT = 6;

    task automatic place_drain_probe(logic [3:0] sites, string what);
        longint start;
        start = core_cycle;

        // Wait for the PREA of each drain
        for (int k = 0; k < 4; k++) begin
            while (sites[k] && site_model[k].expect_prea && core_cycle - start < 5000) @(negedge core_clk);
        end
        for (int k = 0; k < 4; k++) begin
            longint expected_end;
            if (!sites[k]) continue;
            if (site_model[k].expect_prea) begin
                report_failure($sformatf("%s: no PREA from site %0d to place its drain probe", what, k));
                continue;
            end
            expected_end = site_model[k].prea_cycle - 256 + drain_length[k];
            site_model[k].probe_first = expected_end - PROBE_HALF;
            site_model[k].probe_last = expected_end + PROBE_HALF;
            if (site_model[k].probe_first <= core_cycle + 1) begin
                report_failure($sformatf("%s: drain probe of site %0d placed too late", what, k));
            end
        end
    endtask

    task automatic read_drain_probe(logic [3:0] sites, string what);
        logic [31:0] count;
        longint last_probe;
        last_probe = 0;
        for (int k = 0; k < 4; k++) begin
            if (sites[k] && site_model[k].probe_last > last_probe) last_probe = site_model[k].probe_last;
        end
        while (core_cycle < last_probe + 8) @(negedge core_clk);

        // Count the probe responses taken after each drain
        for (int k = 0; k < 4; k++) begin
            longint first_counted;
            int offset;
            int lowest;
            int highest;
            if (!sites[k]) continue;
            reg_read(site_address(k, REG_PROTO_ERRORS), count);
            count -= site_model[k].proto_errors_expected;
            if (count == 0 || count >= 2 * PROBE_HALF + 1) begin
                report_failure($sformatf("%s: site %0d counted %0d of %0d probe responses, its drain did not end within %0d cycles of cycle %0d",
                                         what, k, count, 2 * PROBE_HALF + 1, PROBE_HALF,
                                         site_model[k].probe_first + PROBE_HALF));
                continue;
            end
            first_counted = site_model[k].probe_last - longint'(count) + 1;
            offset = int'(first_counted - site_model[k].prea_cycle) - (drain_length[k] - 256);
            drain_offsets.push_back(offset);
            site_model[k].proto_errors_expected += int'(count);
            lowest = offset;
            highest = offset;
            foreach (drain_offsets[i]) begin
                if (drain_offsets[i] < lowest) lowest = drain_offsets[i];
                if (drain_offsets[i] > highest) highest = drain_offsets[i];
            end
            $display("bench: %s: site %0d drain of %0d cycles, first counted response %0d cycles after its PREA, offset %0d",
                     what, k, drain_length[k], first_counted - site_model[k].prea_cycle, offset);
            if (offset < -OFFSET_LIMIT || offset > OFFSET_LIMIT || highest - lowest > 1) begin
                report_failure($sformatf("%s: site %0d drain of %0d cycles ended at offset %0d from its PREA, offsets so far %0d to %0d",
                                         what, k, drain_length[k], offset, lowest, highest));
            end
        end
    endtask

    // Check a site after its run has ended normally
    task automatic check_run(int site, int proto_errors, string what);
        stx_run run;
        string missing;
        logic [31:0] value;
        run = site_model[site].current;
        if (run == null) begin
            report_failure($sformatf("%s: site %0d has no run to check", what, site));
            return;
        end
        if (run.command_position != run.commands.size()) begin
            report_failure($sformatf("%s: site %0d ended after %0d of %0d commands", what, site, run.command_position,
                                     run.commands.size()));
        end
        missing = run.missing_record();
        if (missing != "") report_failure($sformatf("%s: site %0d never sent the %s", what, site, missing));
        reg_read_check(site_address(site, REG_SITE_STATUS), {28'h0, proto_errors != 0, 3'b010},
                       $sformatf("site %0d SITE_STATUS", site));
        reg_read_check(site_address(site, REG_READS), run.reads.size(), $sformatf("site %0d READS", site));
        reg_read_check(site_address(site, REG_RECORDS), run.records_seen, $sformatf("site %0d RECORDS", site));
        reg_read_check(site_address(site, REG_PROTO_ERRORS), proto_errors, $sformatf("site %0d PROTO_ERRORS", site));
        reg_read_check(site_address(site, REG_UNCHECKED), run.unchecked_seen, $sformatf("site %0d UNCHECKED", site));
        reg_read_check(site_address(site, REG_LOST), run.lost_seen, $sformatf("site %0d LOST", site));
        if (site_model[site].open_banks != 0) begin
            report_failure($sformatf("%s: site %0d left %0d banks open", what, site, site_model[site].open_banks));
        end
        $display("bench: %s: site %0d checked, %0d commands, %0d reads, %0d records (%0d unchecked, %0d lost)",
                 what, site, run.commands.size(), run.reads.size(), run.records_seen, run.unchecked_seen,
                 run.lost_seen);
    endtask

    // Run the installed programs of some sites to their end and check them
    task automatic finish_runs(logic [3:0] sites, longint limit, string what);
        wait_idle(sites, limit, what);
        drain_fail_stream();
        for (int k = 0; k < 4; k++) begin
            if (sites[k]) check_run(k, site_model[k].proto_errors_expected, what);
        end
    endtask

    // Random values
    function automatic logic [127:0] random_flip(int bits);
        logic [127:0] value;
        value = '0;
        for (int i = 0; i < bits; i++) begin
            value[$urandom_range(127, 0)] = 1'b1;
        end
        return value;
    endfunction

    function automatic void random_permutation(ref int values[$]);
        for (int i = values.size() - 1; i > 0; i--) begin
            int j;
            int swap;
            j = $urandom_range(i, 0);
            swap = values[i];
            values[i] = values[j];
            values[j] = swap;
        end
    endfunction

    // Map that keeps row bits on row bits and column bits on column bits
    function automatic site_config_t random_scrambler(site_config_t value, bit constant_high_bits);
        site_config_t result;
        int columns[$];
        int rows[$];
        result = value;
        for (int i = 0; i < 8; i++) columns.push_back(i);
        for (int i = 8; i < 24; i++) rows.push_back(i);
        random_permutation(columns);
        random_permutation(rows);
        for (int i = 0; i < 8; i++) result.scramble_map[i] = 5'(columns[i]);
        for (int i = 8; i < 24; i++) result.scramble_map[i] = 5'(rows[i - 8]);
        // Move the sources of row bits 8 to 15 onto the constants 24 to 31, one each.
        // Those row bits are 0 in every geometry that uses this map, so the addresses keep their values.
        if (constant_high_bits) begin
            for (int i = 8; i < 24; i++) begin
                if (result.scramble_map[i] >= 16) result.scramble_map[i] = result.scramble_map[i] + 5'd8;
            end
        end
        result.scramble_key = 24'($urandom);
        return result;
    endfunction

    // Map with every address bit on a constant source
    function automatic site_config_t constant_scrambler(site_config_t value, int offset);
        site_config_t result;
        result = value;
        for (int i = 0; i < 24; i++) result.scramble_map[i] = 5'(24 + (i + offset) % 8);
        result.scramble_key = 24'($urandom);
        return result;
    endfunction

    function automatic site_config_t base_config(int site);
        site_config_t value;
        value = reset_config();
        value.pattern = $urandom;
        value.seq_base = {4'(site), 28'($urandom)};
        value.t_rcd = 8'($urandom_range(8, 2));
        value.t_rp = 8'($urandom_range(10, 1));
        value.t_rdpre = 8'($urandom_range(20, 3));
        value.t_wrpre = 8'($urandom_range(24, 3));
        value.max_latency = 12'($urandom_range(64, 24));
        return value;
    endfunction

    // Formatter behaviour of a site for the next run
    function automatic void set_latency(int site, int minimum, int maximum, bit extreme);
        site_model[site].latency_min = minimum;
        site_model[site].latency_max = maximum;
        site_model[site].latency_fixed = 0;
        site_model[site].latency_extreme = extreme;
        site_model[site].grid_parity = $urandom_range(1, 0);
        site_model[site].script_mode = 0;
    endfunction

    function automatic void flip_random_reads(stx_run run, int percent);
        for (int i = 0; i < run.read_total; i++) begin
            if ($urandom_range(99, 0) < percent) run.flip[i] = random_flip($urandom_range(3, 1));
        end
    endfunction

    // Power-on reset and identification
    task automatic bench_start();
        logic [31:0] caps;
        core_rst_n = 0;
        regport_rst_n = 0;
        scan_en = 0;
        test_mode = 0;
        scan_in = '0;
        reg_req = 0;
        scramble_request();
        core_reset_asserted();
        repeat (30) @(posedge core_clk);
        #(clear_of_edges($realtime + real'($urandom_range(9000, 500)) / 1000.0) - $realtime);
        regport_rst_n = 1;
        #(clear_of_edges($realtime + real'($urandom_range(19000, 500)) / 1000.0) - $realtime);
        core_rst_n = 1;
        core_reset_released($realtime);
        repeat (6) @(negedge regport_clk);
        reg_read_check(ADDR_ID, ID_VALUE, "ID");
        reg_read(ADDR_CAPS, caps);
        table_depth = int'(caps[5:0]);
        if (caps[9:8] != 2'd3 || caps[31:10] != 0 || caps[7:6] != 0 || table_depth < 8 || table_depth > 32) begin
            report_failure($sformatf("CAPS reads %08h", caps));
        end
        $display("bench: TABLE_DEPTH %0d, core_clk period %0.3f ns, regport_clk period %0.1f ns", table_depth,
                 period_ns, REGPORT_PERIOD_NS);
    endtask

    // Write with retries while the register side still sees the core in reset
    task automatic write_after_core_reset(input logic [11:0] address, input logic [31:0] data);
        bit answered;
        bit refused;
        logic [31:0] read_data;
        for (int attempt = 0; attempt < 8; attempt++) begin
            register_access(1, address, data, 0, answered, refused, read_data);
            if (answered && !refused) begin
                if (address == ADDR_SCRATCH) scratch_value = data;
                return;
            end
        end
        report_failure($sformatf("write to %03h still refused after a core reset", address));
    endtask

    function automatic site_config_t geometry(site_config_t value, int banks, int cols, int rows);
        site_config_t result;
        result = value;
        result.bank_last = 4'(banks - 1);
        result.col_last = 8'(cols - 1);
        result.row_last = 16'(rows - 1);
        return result;
    endfunction

    // Background traffic of write, read and write, read entries
    function automatic site_config_t traffic_config(int site, int latency);
        site_config_t value;
        int kind;
        bit order;
        value = geometry(base_config(site), 4, 8, 8);
        kind = $urandom_range(4, 0);
        order = $urandom_range(1, 0);
        value.max_latency = 12'(latency);
        value.table_entry[0] = table_entry_word(OPERATION_WRITE, 0, OPERATION_NONE, 0, 0, order, kind, 16'hFFFF);
        value.table_entry[1] = table_entry_word(OPERATION_READ, 0, OPERATION_WRITE, 1, 0, order, kind, 16'hFFFF);
        value.table_entry[2] = table_entry_word(OPERATION_READ, 1, OPERATION_NONE, 0, 1, order, kind, 16'hFFFF);
        value.table_last = 2;
        return value;
    endfunction

    // Short read program that checks a site after a disturbance
    task automatic check_sites_after(string what);
        for (int k = 0; k < 4; k++) begin
            site_config_t value;
            value = geometry(base_config(k), 2, 4, 2);
            value.table_entry[0] = table_entry_word(OPERATION_WRITE, k[0], OPERATION_NONE, 0, 0, 0, k, 16'hFFFF);
            value.table_entry[1] = table_entry_word(OPERATION_READ, k[0], OPERATION_NONE, 0, 1, 1, k, 16'hFFFF);
            value.table_last = 1;
            configure_site(k, value);
            set_latency(k, 4, int'(value.max_latency), 0);
            site_model[k].fill_expected = 0;
        end
        for (int k = 0; k < 4; k++) begin
            stx_run run;
            run = site_model[k].begin_run(core_cycle);
            flip_random_reads(run, 20);
            launch_run(k);
        end
        finish_runs(4'hF, 20000, what);
    endtask

    // Sustained reads on all sites with failing rows on site 1
    task automatic test_workload();
        localparam int WINDOW_CYCLES = 8192;
        localparam int WINDOW_FIRST_READ = 1024;
        site_config_t value;
        stx_run runs[4];
        int kinds[4];
        longint started;
        real lowest;
        kinds = '{0, 5, 6, 7};
        wait_drain(4'hF, "power-on reset");
        for (int k = 0; k < 4; k++) begin
            value = geometry(reset_config(), 16, 32, 12);
            value.pattern = $urandom;
            value.seq_base = {4'(k), 28'($urandom)};
            value.t_rcd = 6;
            value.t_rp = 10;
            value.t_rdpre = 14;
            value.t_wrpre = 18;
            value.max_latency = 48;
            value.table_entry[0] = table_entry_word(OPERATION_READ, k == 2, OPERATION_NONE, 0, 0, 0, kinds[k], 16'hFFFF);
            value.table_last = 0;
            configure_site(k, value);
            set_latency(k, 4, 48, k == 3);
            site_model[k].fill_expected = 1;
        end
        ready_mode = READY_HIGH;
        started = core_cycle;
        for (int k = 0; k < 4; k++) begin
            runs[k] = site_model[k].begin_run(core_cycle);
            if (k == 1) begin
                runs[k].fail_row_period = 1;
                runs[k].fail_row_phase = 0;
                runs[k].fail_columns = 8;
            end
            launch_run(k);
        end
        $display("bench: workload started, %0d reads a site, site 1 fails columns 0 to 7 of every row",
                 runs[0].read_total);
        finish_runs(4'hF, 60000, "workload");
        $display("FIGURE cycles %0d", core_cycle - started);

        // Measure each site over its window
        $display("bench: workload window of %0d core_clk cycles from read %0d of each site, period %0.3f ns",
                 WINDOW_CYCLES, WINDOW_FIRST_READ, period_ns);
        lowest = 1.0e9;
        for (int k = 0; k < 4; k++) begin
            longint first;
            int count;
            real rate;
            first = runs[k].reads[WINDOW_FIRST_READ].issue_cycle;
            count = 0;
            foreach (runs[k].reads[i]) begin
                if (runs[k].reads[i].issue_cycle >= first && runs[k].reads[i].issue_cycle < first + WINDOW_CYCLES) begin
                    count++;
                end
            end
            rate = real'(count) * 128.0 * 1000.0 / (real'(WINDOW_CYCLES) * period_ns);
            $display("bench: site %0d: %0d reads in the window from cycle %0d, %0.1f Mb/s", k, count, first, rate);
            if (rate < lowest) lowest = rate;
        end
        $display("FIGURE read_mbps %0d", int'($floor(lowest)));
        if (lowest < 8500.0) report_failure($sformatf("lowest site read rate %0.1f Mb/s is below 8500", lowest));
    endtask

    // March C- on every site with its own geometry, order, data and scrambler
    task automatic test_march();
        site_config_t value;
        site_config_t sweep[4];
        int kinds[4];
        kinds = '{4, 1, 2, 3};
        wait_drain(4'hF, "power-on reset");
        for (int k = 0; k < 4; k++) begin
            bit order;
            logic [15:0] masks[6];
            value = base_config(k);
            case (k)
                0: value = geometry(value, 4, 4, 4);
                1: value = geometry(value, 2, 8, 4);
                2: value = geometry(value, 4, 2, 8);
                default: value = geometry(value, 1, 8, 8);
            endcase
            if (k == 3) value.scramble_key = 24'($urandom);
            else value = random_scrambler(value, k == 1);
            order = k[0];
            masks = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
            if (k == 0) masks[5] = 16'h5A5A;
            if (k == 1) masks[1] = 16'hFF0F;
            if (k == 2) masks[3] = 16'h3CF0;
            value.table_entry[0] = table_entry_word(OPERATION_WRITE, 0, OPERATION_NONE, 0, 0, order, kinds[k], masks[0]);
            value.table_entry[1] = table_entry_word(OPERATION_READ, 0, OPERATION_WRITE, 1, 0, order, kinds[k], masks[1]);
            value.table_entry[2] = table_entry_word(OPERATION_READ, 1, OPERATION_WRITE, 0, 0, order, kinds[k], masks[2]);
            value.table_entry[3] = table_entry_word(OPERATION_READ, 0, OPERATION_WRITE, 1, 1, order, kinds[k], masks[3]);
            value.table_entry[4] = table_entry_word(OPERATION_READ, 1, OPERATION_WRITE, 0, 1, order, kinds[k], masks[4]);
            value.table_entry[5] = table_entry_word(OPERATION_READ, 0, OPERATION_NONE, 0, k[0], order, kinds[k], masks[5]);
            value.table_last = 5;
            configure_site(k, value);
            set_latency(k, 4, int'(value.max_latency), k == 2);
            site_model[k].fill_expected = 0;
        end
        set_stretch(40, 300, 100, 500, 85);
        for (int k = 0; k < 4; k++) begin
            stx_run run;
            run = site_model[k].begin_run(core_cycle);
            flip_random_reads(run, 12);
            if (k == 0) begin
                run.flip[run.read_of_element(5, 0)] = 128'hFF;
                run.flip[run.read_of_element(5, 1)] = 128'h1_FF00 | 128'h81;
                run.flip[run.read_of_element(5, 2)] = 128'h0;
            end
            launch_run(k);
            $display("bench: march on site %0d, %0d commands, %0d reads, %0d injected fails", k,
                     run.commands.size(), run.read_total, run.flip.num());
        end
        finish_runs(4'hF, 40000, "march");
        $display("bench: march: %0d records, %0d round-robin decisions checked, %0d with several sites waiting",
                 u_merger.records_total, u_merger.round_robin_checks, u_merger.contested_decisions);

        // One address in each bank, written and read back
        // Keep a single bank on site 0, so that its last command is a read issued with no other read outstanding.
        for (int k = 0; k < 4; k++) begin
            sweep[k] = geometry(base_config(k), k + 1, 1, 1);
            sweep[k].table_entry[0] = table_entry_word(OPERATION_WRITE, 0, OPERATION_NONE, 0, 0, k[0], kinds[k],
                                                       16'hFFFF);
            sweep[k].table_entry[1] = table_entry_word(OPERATION_READ, 0, OPERATION_NONE, 0, 1, k[0], kinds[k],
                                                       16'hFFFF);
            sweep[k].table_last = 1;
        end

        // Sweep the constant sources over every address bit
        // Each site steps its offset through all eight values, so that every source from 24 to 31 reaches every
        // physical address bit, in the ACT's row as well as in the read and write addresses.
        for (int lap = 0; lap < 8; lap++) begin
            for (int k = 0; k < 4; k++) begin
                configure_site(k, constant_scrambler(sweep[k], lap + k));
                set_latency(k, 4, int'(sweep[k].max_latency), 0);
            end
            for (int k = 0; k < 4; k++) begin
                stx_run run;
                run = site_model[k].begin_run(core_cycle);
                flip_random_reads(run, 25);
                launch_run(k);
            end
            finish_runs(4'hF, 5000, $sformatf("march constant sources, lap %0d", lap));
        end
        $display("bench: march: constant sources 24 to 31 on every address bit of every site, %0d records in all",
                 u_merger.records_total);
    endtask

    // Reads issued while fail_ready is low must stop once the tags are used up
    task automatic hold_fail_ready(int cycles, string what);
        longint finish;
        logic [31:0] status;
        ready_mode = READY_LOW;
        repeat (cycles) @(negedge core_clk);
        finish = core_cycle;

        // Register accesses still work while the fail stream stalls
        reg_read(ADDR_STATUS, status);
        if (status[3:0] != 4'hF) report_failure($sformatf("%s: STATUS %08h during a fail_ready stall", what, status));
        for (int k = 0; k < 4; k++) begin
            stx_run run;
            int index;
            int owed;
            run = site_model[k].current;
            if (run.reads.size() == run.read_total) begin
                $display("bench: %s: site %0d issued all its reads", what, k);
                continue;
            end
            if (run.reads.size() > 0 && finish - run.reads[run.reads.size() - 1].issue_cycle < 400) begin
                report_failure($sformatf("%s: site %0d still issues reads %0d cycles into a fail_ready stall", what,
                                         k, cycles));
            end
            owed = 0;
            for (index = run.next_read; index < run.reads.size(); index++) begin
                if (run.owes_record(index)) owed++;
                if (owed == 7) break;
            end
            if (owed == 7 && run.reads.size() > index + 257) begin
                report_failure($sformatf("%s: site %0d issued %0d reads although read %0d has not retired", what, k,
                                         run.reads.size(), index));
            end
            $display("bench: %s: site %0d stopped after %0d reads with %0d records out", what, k, run.reads.size(),
                     run.records_seen);
        end
    endtask

    task automatic test_backpressure();
        localparam int MIN_CONTESTED = 60;
        site_config_t value;
        wait_drain(4'hF, "power-on reset");
        for (int k = 0; k < 4; k++) begin
            int kind;
            value = geometry(base_config(k), 4, 8, 8);
            kind = (k + 1) % 5;
            value.max_latency = 40;
            value.table_entry[0] = table_entry_word(OPERATION_WRITE, k[0], OPERATION_NONE, 0, 0, 0, kind, 16'hFFFF);
            value.table_entry[1] = table_entry_word(OPERATION_READ, k[0], OPERATION_NONE, 0, 0, 0, kind, 16'hFFFF);
            value.table_entry[2] = table_entry_word(OPERATION_READ, k[0], OPERATION_NONE, 0, 1, 0, kind, 16'hFFFF);
            value.table_last = 2;
            configure_site(k, value);
            set_latency(k, 4, 40, k == 0);
            site_model[k].fill_expected = 0;
        end
        ready_mode = READY_LOW;
        for (int k = 0; k < 4; k++) begin
            stx_run run;
            run = site_model[k].begin_run(core_cycle);
            flip_random_reads(run, 25);
            launch_run(k);
        end
        $display("bench: backpressure started, fail_ready low");
        hold_fail_ready(2000, "first stall");

        // Stall fail_ready briefly and often, so that several sites have records waiting
        set_stretch(32, 48, 6, 9, 100);
        repeat (4000) @(negedge core_clk);
        $display("bench: backpressure: %0d records after short stalls, %0d round-robin decisions with several sites waiting",
                 u_merger.records_total, u_merger.contested_decisions);
        ready_percent = 40;
        ready_mode = READY_RANDOM;
        repeat (1000) @(negedge core_clk);
        $display("bench: backpressure: %0d records after random fail_ready", u_merger.records_total);
        hold_fail_ready(1200, "second stall");
        set_stretch(100, 400, 50, 200, 50);
        repeat (2000) @(negedge core_clk);
        finish_runs(4'hF, 40000, "backpressure");
        $display("bench: backpressure: %0d records, %0d round-robin decisions checked, %0d with several sites waiting",
                 u_merger.records_total, u_merger.round_robin_checks, u_merger.contested_decisions);
        if (u_merger.contested_decisions < MIN_CONTESTED) begin
            report_failure($sformatf("backpressure: only %0d round-robin decisions with several sites waiting, %0d needed",
                                     u_merger.contested_decisions, MIN_CONTESTED));
        end
    endtask

    // Every register, its reset value and every refused access
    task automatic test_registers();
        site_config_t reset_value;
        logic [31:0] data;
        logic [31:0] written;
        logic [11:0] unmapped[$];
        stx_run run;
        longint reads_before;
        reset_value = reset_config();

        // Reset values, read during the power-on drain
        $display("bench: registers: reset values during the drain");
        reg_read_check(ADDR_SCRATCH, 0, "SCRATCH");
        reg_read_check(ADDR_STATUS, 32'h0000_0F0F, "STATUS during the drain");
        for (int k = 0; k < 4; k++) begin
            for (int offset = REG_PATTERN; offset <= REG_SEQ_BASE; offset++) begin
                reg_read_check(site_address(k, offset), config_register_value(reset_value, offset),
                               $sformatf("site %0d register %02h after reset", k, offset));
            end
            reg_read_check(site_address(k, REG_CONTROL), 0, $sformatf("site %0d CONTROL", k));
            reg_read_check(site_address(k, REG_SITE_STATUS), 32'h5, $sformatf("site %0d SITE_STATUS during the drain", k));
            for (int offset = REG_READS; offset <= REG_LOST; offset++) begin
                reg_read_check(site_address(k, offset), 0, $sformatf("site %0d counter %02h after reset", k, offset));
            end
            for (int i = 0; i < table_depth; i += (k == 0) ? 1 : 5) begin
                reg_read_check(site_address(k, REG_TABLE + i), 0, $sformatf("site %0d TABLE[%0d] after reset", k, i));
            end
        end

        // Writes refused while draining
        reg_refused(1, site_address(0, REG_PATTERN), 32'h1234_5678, "PATTERN while draining");
        reg_refused(1, site_address(1, REG_TABLE), 32'h0000_0001, "TABLE[0] while draining");
        reg_refused(1, site_address(2, REG_CONTROL), 32'h1, "start while draining");
        reg_read_check(site_address(0, REG_PATTERN), 0, "PATTERN after a refused write");

        // Global registers
        for (int i = 0; i < 2; i++) begin
            written = $urandom;
            reg_write(ADDR_SCRATCH, written);
            reg_read_check(ADDR_SCRATCH, written, "SCRATCH");
        end
        reg_refused(1, ADDR_ID, 32'hFFFF_FFFF, "ID");
        reg_refused(1, ADDR_CAPS, 32'hFFFF_FFFF, "CAPS");
        reg_refused(1, ADDR_STATUS, 32'hFFFF_FFFF, "STATUS");
        reg_read_check(ADDR_ID, ID_VALUE, "ID after a refused write");

        // Unmapped addresses
        unmapped = '{12'h004, 12'h005, 12'h080, 12'h0FF, 12'h500, 12'h7FF, 12'h800, 12'hFFF};
        for (int k = 0; k < 4; k++) begin
            unmapped.push_back(site_address(k, 'h0C));
            unmapped.push_back(site_address(k, 'h0F));
            unmapped.push_back(site_address(k, 'h16));
            unmapped.push_back(site_address(k, 'h3F));
            unmapped.push_back(site_address(k, REG_TABLE + table_depth));
            unmapped.push_back(site_address(k, 'hFF));
        end
        foreach (unmapped[i]) begin
            reg_refused(0, unmapped[i], 0, "unmapped");
            reg_refused(1, unmapped[i], $urandom, "unmapped");
        end
        reg_read_check(ADDR_SCRATCH, scratch_value, "SCRATCH after unmapped writes");
        wait_drain(4'hF, "power-on reset");
        reg_read_check(ADDR_STATUS, 0, "STATUS after the drain");

        // Read-only site registers
        for (int offset = REG_SITE_STATUS; offset <= REG_LOST; offset++) begin
            reg_refused(1, site_address(3, offset), 32'hFFFF_FFFF, $sformatf("read-only site register %02h", offset));
        end

        // Idle configuration of every site, fields beyond their width read 0
        $display("bench: registers: configuration and table of every site");
        for (int k = 0; k < 4; k++) begin
            for (int offset = REG_PATTERN; offset <= REG_SEQ_BASE; offset++) begin
                if (offset == REG_TABLE_LAST) continue;
                site_write(k, offset, 32'hFFFF_FFFF);
                reg_read_check(site_address(k, offset), config_register_value(site_model[k].cfg, offset),
                               $sformatf("site %0d register %02h after writing ones", k, offset));
                site_write(k, offset, $urandom);
                reg_read_check(site_address(k, offset), config_register_value(site_model[k].cfg, offset),
                               $sformatf("site %0d register %02h", k, offset));
            end
            for (int i = 0; i < table_depth; i += (k == 0) ? 1 : 3) begin
                written = $urandom & 32'hFFFF_07FF;
                site_write(k, REG_TABLE + i, written);
                reg_read_check(site_address(k, REG_TABLE + i), written, $sformatf("site %0d TABLE[%0d]", k, i));
            end
            site_write(k, REG_TABLE_LAST, table_depth - 1);
            if (table_depth < 32) begin
                site_write(k, REG_TABLE_LAST, table_depth, 1);
                site_write(k, REG_TABLE_LAST, 31, 1);
            end
            reg_read_check(site_address(k, REG_TABLE_LAST), table_depth - 1, $sformatf("site %0d TABLE_LAST", k));
            reg_read_check(site_address(k, REG_CONTROL), 0, $sformatf("site %0d CONTROL", k));
        end

        // A busy site refuses its configuration, table and start
        $display("bench: registers: busy site");
        begin
            site_config_t value;
            value = geometry(base_config(0), 16, 32, 4);
            value.max_latency = 100;
            value.table_entry[0] = table_entry_word(OPERATION_READ, 0, OPERATION_NONE, 0, 0, 0, 4, 16'hFFFF);
            value.table_last = 0;
            configure_site(0, value);
            set_latency(0, 4, 100, 0);
            site_model[0].fill_expected = 1;
        end
        run = site_model[0].begin_run(core_cycle);
        launch_run(0);
        reg_read_check(site_address(0, REG_SITE_STATUS), 32'h1, "SITE_STATUS of a running site");
        reg_read(ADDR_STATUS, data);
        if (data[3:0] != 4'b0001 || data[7:4] != 0 || data[11:8] != 0) report_failure($sformatf("STATUS %08h with site 0 running", data));
        reg_refused(1, site_address(0, REG_PATTERN), ~site_model[0].cfg.pattern, "PATTERN of a busy site");
        reg_refused(1, site_address(0, REG_GEOMETRY), 32'h0, "GEOMETRY of a busy site");
        reg_refused(1, site_address(0, REG_TABLE), 32'h0, "TABLE[0] of a busy site");
        reg_refused(1, site_address(0, REG_TABLE + table_depth - 1), 32'h0, "last TABLE entry of a busy site");
        reg_refused(1, site_address(0, REG_TABLE_LAST), 32'h0, "TABLE_LAST of a busy site");
        reg_refused(1, site_address(0, REG_CONTROL), 32'h1, "start of a busy site");
        reg_read_check(site_address(0, REG_PATTERN), site_model[0].cfg.pattern, "PATTERN after refused writes");
        site_write(1, REG_PATTERN, 32'hC0FF_EE00);
        reads_before = run.reads.size();
        reg_read(site_address(0, REG_READS), data);
        if (data < reads_before || data > run.reads.size()) begin
            report_failure($sformatf("READS %0d of a running site, formatter saw %0d to %0d", data, reads_before,
                                     run.reads.size()));
        end
        abort_site(0, 0);
        reg_read_check(site_address(0, REG_SITE_STATUS), 32'h5, "SITE_STATUS after an abort");
        reg_refused(1, site_address(0, REG_PATTERN), 32'h0, "PATTERN while draining after an abort");
        reg_refused(1, site_address(0, REG_CONTROL), 32'h1, "start while draining after an abort");
        wait_drain(4'b0001, "abort of site 0");
        reg_read_check(site_address(0, REG_READS), run.reads.size(), "READS after an abort");
        reg_read_check(site_address(0, REG_SITE_STATUS), 0, "SITE_STATUS after the drain of an abort");

        // Start and abort together, and abort of an idle site
        reg_write(site_address(1, REG_CONTROL), 32'h3);
        reg_write(site_address(2, REG_CONTROL), 32'h2);
        repeat (200) @(negedge core_clk);
        reg_read_check(site_address(1, REG_SITE_STATUS), 0, "SITE_STATUS after start and abort in one write");
        reg_read_check(site_address(2, REG_SITE_STATUS), 0, "SITE_STATUS after an abort of an idle site");

        // Counters and done of a complete run, with a lost read
        $display("bench: registers: counters");
        begin
            site_config_t value;
            value = geometry(base_config(3), 2, 8, 2);
            value.max_latency = 32;
            value.table_entry[0] = table_entry_word(OPERATION_WRITE, 0, OPERATION_NONE, 0, 0, 0, 1, 16'hFFFF);
            value.table_entry[1] = table_entry_word(OPERATION_READ, 0, OPERATION_NONE, 0, 0, 0, 1, 16'hFFFF);
            value.table_last = 1;
            configure_site(3, value);
            set_latency(3, 4, 32, 0);
            site_model[3].fill_expected = 0;
        end
        run = site_model[3].begin_run(core_cycle);
        flip_random_reads(run, 30);
        run.hold[5] = 1;
        launch_run(3);
        finish_runs(4'b1000, 20000, "counters");
        reg_read_check(ADDR_STATUS, 32'h0000_0080, "STATUS after a run of site 3");

        // A start clears the counters and done
        site_write(3, REG_TABLE, table_entry_word(OPERATION_WRITE, 1, OPERATION_NONE, 0, 0, 0, 0, 16'hFFFF));
        site_write(3, REG_TABLE_LAST, 0);
        site_write(3, REG_GEOMETRY, {4'h0, 4'd15, 8'd15, 16'd1});
        run = site_model[3].begin_run(core_cycle);
        launch_run(3);
        reg_read_check(site_address(3, REG_SITE_STATUS), 32'h1, "SITE_STATUS after a new start");
        for (int offset = REG_READS; offset <= REG_LOST; offset++) begin
            reg_read_check(site_address(3, offset), 0, $sformatf("site 3 counter %02h after a new start", offset));
        end
        finish_runs(4'b1000, 20000, "write-only run");

        // A response for no outstanding tag raises error
        site_model[2].bogus.push_back(8'h3C);
        repeat (20) @(negedge core_clk);
        reg_read_check(site_address(2, REG_PROTO_ERRORS), 1, "PROTO_ERRORS after a stray response");
        reg_read_check(site_address(2, REG_SITE_STATUS), 32'h8, "SITE_STATUS after a stray response");
        reg_read(ADDR_STATUS, data);
        if (data[15:12] != 4'b0100) report_failure($sformatf("STATUS %08h after a stray response to site 2", data));
        check_sites_after("registers");

        // A request while one is pending is ignored
        $display("bench: registers: request while pending");
        begin
            logic [31:0] first;
            first = $urandom;
            @(negedge regport_clk);
            reg_req = 1;
            reg_we = 1;
            reg_addr = ADDR_SCRATCH;
            reg_wdata = first;
            host_pending = 1;
            host_answered = 0;
            @(negedge regport_clk);
            reg_req = 0;
            @(negedge regport_clk);
            reg_req = 1;
            reg_we = 1;
            reg_addr = ADDR_SCRATCH;
            reg_wdata = ~first;
            @(negedge regport_clk);
            reg_req = 0;
            scramble_request();
            repeat (30) @(negedge regport_clk);
            if (!host_answered) report_failure("no answer to the first of two requests");
            scratch_value = first;
            reg_read_check(ADDR_SCRATCH, first, "SCRATCH after a request while pending");
        end
        $display("bench: registers: %0d register accesses", register_accesses);
    endtask

    // Scripted responses
    task automatic script_answer(int site, stx_run run, int index, longint at_cycle);
        response_step step;
        step = new;
        step.at_cycle = at_cycle;
        step.bogus = 0;
        step.run = run;
        step.index = index;
        site_model[site].script.push_back(step);
    endtask

    task automatic script_bogus(int site, logic [7:0] tag, logic [127:0] data, longint at_cycle);
        response_step step;
        step = new;
        step.at_cycle = at_cycle;
        step.bogus = 1;
        step.tag = tag;
        step.data = data;
        site_model[site].script.push_back(step);
    endtask

    task automatic wait_reads(stx_run run, int count, longint limit, string what);
        longint start;
        start = core_cycle;
        while (run.reads.size() < count) begin
            @(negedge core_clk);
            if (core_cycle - start > limit) begin
                report_failure($sformatf("%s: site %0d issued %0d of %0d reads in %0d cycles", what, run.site,
                                         run.reads.size(), count, limit));
                break;
            end
        end
    endtask

    // Answer two laps of 256 reads in consecutive cycles, then a third within the formatter's rule.
    // After its first three responses a burst leaves every second read unchecked, and the second lap starts at the
    // other phase, so tags 3 to 255 each retire unchecked once and the third lap finds every flag clear again.
    task automatic test_unchecked_laps();
        localparam int LAP = 256;
        site_config_t value;
        stx_run runs[4];
        longint start;
        $display("bench: protocol: two laps of 256 responses in consecutive cycles, then a lap within the rule");
        for (int k = 0; k < 4; k++) begin
            value = geometry(base_config(k), 4, 8, 24);
            value.max_latency = 4000;
            value.table_entry[0] = table_entry_word(OPERATION_READ, k[0], OPERATION_NONE, 0, k[1], 0, 4, 16'hFFFF);
            value.table_last = 0;
            configure_site(k, value);
            set_latency(k, 4, 4000, 0);
            site_model[k].script_mode = 1;
            site_model[k].fill_expected = 1;
        end
        for (int k = 0; k < 4; k++) begin
            runs[k] = site_model[k].begin_run(core_cycle);
            flip_random_reads(runs[k], 10);
            launch_run(k);
        end

        // Script each lap once all its reads have issued
        for (int lap = 0; lap < 3; lap++) begin
            for (int k = 0; k < 4; k++) begin
                int first;
                int issue_phase;
                first = LAP * lap;
                wait_reads(runs[k], first + LAP, 10000, "unchecked laps");
                start = core_cycle + 6;
                if (lap < 2) begin
                    issue_phase = int'(runs[k].access_cycles[0] % 2);
                    if ((int'(start % 2) == issue_phase) != (lap == 0)) start++;
                    for (int i = 0; i < LAP; i++) script_answer(k, runs[k], first + i, start + i);
                end else begin
                    for (int i = 0; i < LAP; i++) script_answer(k, runs[k], first + i, start + 2 * i);
                end
                $display("bench: protocol: site %0d lap %0d answered from cycle %0d", k, lap, start);
            end
        end
        finish_runs(4'hF, 20000, "unchecked laps");

        // Count how often each tag retired unchecked
        for (int k = 0; k < 4; k++) begin
            int lap_count[2];
            int wrong;
            lap_count = '{0, 0};
            wrong = 0;
            for (int tag = 0; tag < LAP; tag++) begin
                int times;
                times = 0;
                for (int lap = 0; lap < 2; lap++) begin
                    if (runs[k].unchecked_state(LAP * lap + tag) == UNCHECKED) begin
                        lap_count[lap]++;
                        times++;
                    end
                end
                if (times != ((tag >= 3) ? 1 : 0)) wrong++;
            end
            $display("bench: protocol: site %0d retired %0d and %0d reads unchecked in the two burst laps", k,
                     lap_count[0], lap_count[1]);
            if (wrong != 0) begin
                report_failure($sformatf("protocol: site %0d has %0d tags not left unchecked exactly once by the burst laps",
                                         k, wrong));
            end
        end
    endtask

    // Responses that break the formatter rules
    task automatic test_protocol();
        site_config_t value;
        stx_run runs[4];
        longint start;
        wait_drain(4'hF, "power-on reset");
        for (int k = 0; k < 4; k++) begin
            value = geometry(base_config(k), 2, 5, 1);
            value.max_latency = 64;
            value.table_entry[0] = table_entry_word(OPERATION_WRITE, 0, OPERATION_NONE, 0, 0, 0, k, 16'hFFFF);
            value.table_entry[1] = table_entry_word(OPERATION_READ, 0, OPERATION_NONE, 0, 0, 0, k,
                                                    (k == 0) ? 16'hFFF0 : 16'hFFFF);
            value.table_last = 1;
            configure_site(k, value);
            set_latency(k, 4, 64, 0);
            site_model[k].script_mode = 1;
            site_model[k].fill_expected = 0;
        end
        for (int k = 0; k < 4; k++) begin
            runs[k] = site_model[k].begin_run(core_cycle);
            case (k)
                0: begin
                    runs[k].flip[2] = random_flip(2) | 128'h1_0000;
                    runs[k].flip[3] = random_flip(2) | 128'h1_0000;
                    runs[k].flip[6] = random_flip(1) | 128'h1_0000;
                    runs[k].flip[7] = 128'h0000_FF00;
                end
                1: for (int i = 0; i < 10; i++) runs[k].flip[i] = random_flip(2);
                2: begin
                    runs[k].flip[4] = random_flip(3);
                    runs[k].flip[8] = random_flip(1);
                end
                default: begin
                    runs[k].hold[3] = 1;
                    runs[k].flip[1] = random_flip(1);
                    runs[k].flip[6] = random_flip(2);
                end
            endcase
            launch_run(k);
        end
        $display("bench: protocol: pair on site 0, burst of 8 on site 1, stray and repeated responses on site 2, lost read on site 3");

        // Site 0 answers reads 2 and 3 in consecutive cycles
        wait_reads(runs[0], 10, 600, "protocol");
        start = core_cycle + 6;
        for (int i = 0; i < 10; i++) begin
            script_answer(0, runs[0], i, (i < 3) ? start + 2 * i : (i == 3) ? start + 5 : start + 2 * i);
        end

        // Site 1 answers eight reads in consecutive cycles
        wait_reads(runs[1], 10, 600, "protocol");
        start = core_cycle + 6;
        for (int i = 0; i < 8; i++) script_answer(1, runs[1], i, start + i);
        script_answer(1, runs[1], 8, start + 16);
        script_answer(1, runs[1], 9, start + 18);

        // Site 2 gets a response for a tag never issued and one response twice
        wait_reads(runs[2], 10, 600, "protocol");
        start = core_cycle + 6;
        for (int i = 0; i < 10; i++) script_answer(2, runs[2], i, start + 2 * i);
        script_bogus(2, 8'd200, {4{$urandom}}, start + 21);
        script_bogus(2, 8'd1, runs[2].reads[1].response, start + 24);
        site_model[2].proto_errors_expected = 2;

        // Site 3 never answers read 3
        wait_reads(runs[3], 10, 600, "protocol");
        start = core_cycle + 6;
        for (int i = 0; i < 10; i++) begin
            if (i != 3) script_answer(3, runs[3], i, start + 2 * i);
        end
        finish_runs(4'hF, 8000, "protocol");
        if (runs[1].unchecked_seen == 0) report_failure("protocol: a burst of 8 responses left no read unchecked");

        // A response for the lost read after its record
        script_bogus(3, 8'd3, runs[3].reads[3].response, core_cycle + 4);
        repeat (30) @(negedge core_clk);
        reg_read_check(site_address(3, REG_PROTO_ERRORS), 1, "site 3 PROTO_ERRORS after a late response");
        reg_read_check(site_address(3, REG_SITE_STATUS), 32'hA, "site 3 SITE_STATUS after a late response");

        // Retire unchecked and lost reads on every site among failing and clean reads
        $display("bench: protocol: bursts of nine at both phases and a lost read on every site");
        for (int k = 0; k < 4; k++) begin
            value = geometry(base_config(k), 2, 8, 2);
            value.max_latency = 200;
            value.table_entry[0] = table_entry_word(OPERATION_WRITE, k[1], OPERATION_NONE, 0, 0, 0, k, 16'hFFFF);
            value.table_entry[1] = table_entry_word(OPERATION_READ, k[1], OPERATION_NONE, 0, 0, 0, k, 16'hFFFF);
            value.table_last = 1;
            configure_site(k, value);
            set_latency(k, 4, 200, 0);
            site_model[k].script_mode = 1;
        end
        for (int k = 0; k < 4; k++) begin
            int failing[$];
            runs[k] = site_model[k].begin_run(core_cycle);
            failing = '{1, 3, 4, 6, 9, 10, 13, 15, 16, 18, 22, 24, 26, 28, 30};
            foreach (failing[i]) runs[k].flip[failing[i]] = random_flip(2);
            runs[k].hold[25] = 1;
            launch_run(k);
        end
        for (int k = 0; k < 4; k++) begin
            int issue_phase;
            wait_reads(runs[k], 32, 1000, "protocol bursts");
            start = core_cycle + 6;

            // Start the first burst in an issue cycle on sites 0 and 2, and between issue cycles on 1 and 3
            issue_phase = int'(runs[k].access_cycles[0] % 2);
            if ((int'(start % 2) == issue_phase) != (k % 2 == 0)) start++;
            for (int i = 0; i < 9; i++) script_answer(k, runs[k], i, start + i);
            for (int i = 9; i < 12; i++) script_answer(k, runs[k], i, start + 10 + 2 * (i - 9));
            for (int i = 12; i < 21; i++) script_answer(k, runs[k], i, start + 19 + (i - 12));
            for (int i = 21; i < 25; i++) script_answer(k, runs[k], i, start + 29 + 2 * (i - 21));
            for (int i = 26; i < 32; i++) script_answer(k, runs[k], i, start + 37 + 2 * (i - 26));
        end
        finish_runs(4'hF, 8000, "bursts and lost reads");
        for (int k = 0; k < 4; k++) begin
            if (runs[k].unchecked_seen != 6 || runs[k].lost_seen != 1) begin
                report_failure($sformatf("protocol: site %0d retired %0d unchecked and %0d lost reads, expected 6 and 1", k,
                                         runs[k].unchecked_seen, runs[k].lost_seen));
            end
            script_bogus(k, 8'd25, runs[k].reads[25].response, core_cycle + 4);
        end
        repeat (30) @(negedge core_clk);
        for (int k = 0; k < 4; k++) begin
            reg_read_check(site_address(k, REG_PROTO_ERRORS), 1, $sformatf("site %0d PROTO_ERRORS after a late response", k));
        end
        test_unchecked_laps();
        for (int k = 0; k < 4; k++) site_model[k].script_mode = 0;

        // Responses at exactly 4 cycles and exactly MAX_LATENCY
        $display("bench: protocol: fixed latencies of 64 on sites 0 and 1 and 4 on sites 2 and 3");
        for (int k = 0; k < 4; k++) begin
            value = geometry(base_config(k), 4, 8, 2);
            value.max_latency = 64;
            value.table_entry[0] = table_entry_word(OPERATION_WRITE, 1, OPERATION_NONE, 0, 0, 0, 4, 16'hFFFF);
            value.table_entry[1] = table_entry_word(OPERATION_READ, 1, OPERATION_NONE, 0, 0, 1, 4, 16'hFFFF);
            value.table_last = 1;
            configure_site(k, value);
            set_latency(k, 4, 64, 0);
            site_model[k].latency_fixed = (k < 2) ? 64 : 4;
        end
        for (int k = 0; k < 4; k++) begin
            stx_run run;
            run = site_model[k].begin_run(core_cycle);
            flip_random_reads(run, 10);
            launch_run(k);
        end
        finish_runs(4'hF, 10000, "fixed latency");
    endtask

    // The flip-flops leave a bypassed reset two edges before a synchronized one, so the drain and its PREA come two
    // cycles earlier after the same release.
    task automatic check_bypassed_release(string what);
        longint start;
        start = core_cycle;
        for (int k = 0; k < 4; k++) begin
            while (site_model[k].expect_prea && core_cycle - start < 600) @(negedge core_clk);
        end
        for (int k = 0; k < 4; k++) begin
            longint offset;
            if (site_model[k].expect_prea) begin
                report_failure($sformatf("%s: no PREA from site %0d", what, k));
                continue;
            end
            offset = site_model[k].prea_cycle - core_release_cycle;
            $display("bench: %s: site %0d PREA %0d cycles after the release, %0d after a synchronized release", what,
                     k, offset, synchronized_offset[k]);
            if (offset != synchronized_offset[k] - 2) begin
                report_failure($sformatf("%s: site %0d PREA %0d cycles after the release, expected %0d", what, k,
                                         offset, synchronized_offset[k] - 2));
            end
        end
    endtask

    // Resets alone and together in mid-traffic, aborts with late responses
    task automatic test_resets();
        site_config_t value;
        stx_run old_run;
        logic [31:0] old_scratch;
        logic [31:0] new_scratch;
        logic [31:0] data;
        bit answered;
        bit refused;
        int records_before;
        longint start;
        wait_drain(4'hF, "power-on reset");

        // Traffic with long latencies on site 2
        for (int k = 0; k < 4; k++) begin
            value = traffic_config(k, (k == 2) ? 600 : 200);
            configure_site(k, value);
            set_latency(k, (k == 2) ? 450 : 100, int'(value.max_latency), k == 2);
            site_model[k].fill_expected = 0;
        end
        ready_percent = 70;
        ready_mode = READY_RANDOM;
        for (int k = 0; k < 4; k++) begin
            stx_run run;
            run = site_model[k].begin_run(core_cycle);
            flip_random_reads(run, (k == 2) ? 30 : 5);
            launch_run(k);
        end
        reg_write(ADDR_SCRATCH, $urandom);
        repeat (300) @(negedge core_clk);

        // Register-port reset during a write
        $display("bench: resets: register-port reset during a write");
        old_scratch = scratch_value;
        new_scratch = ~old_scratch;
        fork
            register_access(1, ADDR_SCRATCH, new_scratch, 0, answered, refused, data);
            begin
                bit first_answered;
                bit first_refused;
                logic [31:0] first_data;
                wait (host_pending);
                wait (regport_cycle >= host_request_cycle + 2);
                #(3.0);
                pulse_resets(0, 1, 200.0, 0);
                register_access(0, ADDR_SCRATCH, 0, 1, first_answered, first_refused, first_data);
                if (!first_answered || first_refused || (first_data != old_scratch && first_data != new_scratch)) begin
                    report_failure($sformatf("first read after a register-port reset: answered %0d refused %0d SCRATCH %08h",
                                             first_answered, first_refused, first_data));
                end
                scratch_value = first_data;
            end
        join
        reg_read_check(ADDR_SCRATCH, scratch_value, "SCRATCH after a register-port reset");

        // Abort in the middle of a record of site 2
        $display("bench: resets: abort of site 2 during one of its records");
        ready_mode = READY_MANUAL;
        fail_ready = 1;
        start = core_cycle;
        forever begin
            @(negedge core_clk);
            if (fail_valid && fail_beat == 0 && fail_data[3:2] == 2'd2) break;
            if (core_cycle - start > 6000) begin
                report_failure("resets: no record of site 2 to abort");
                break;
            end
        end
        @(negedge core_clk);
        fail_ready = 0;
        old_run = site_model[2].current;
        records_before = old_run.records_seen;
        abort_site(2, 2);
        repeat (40) @(negedge core_clk);
        ready_mode = READY_RANDOM;
        start = core_cycle;
        while (old_run.records_seen == records_before && core_cycle - start < 2000) @(negedge core_clk);
        if (old_run.records_seen == records_before) report_failure("resets: the record cut by the abort never completed");
        reg_read_check(site_address(2, REG_READS), old_run.reads.size(), "site 2 READS after its abort");
        start_at_drain_end(2, 20, "abort of site 2");
        site_model[2].bogus.push_back(8'd250);
        site_model[2].proto_errors_expected = 1;
        finish_runs(4'hF, 40000, "abort and register-port reset");

        // Abort the other sites with reads in flight
        $display("bench: resets: aborts of sites 0, 1 and 3 with reads in flight");
        begin
            stx_run aborted[4];
            int latency[4];
            int order[3];
            longint abort_cycle[4];
            latency = '{100, 700, 0, 520};
            order = '{0, 3, 1};
            for (int k = 0; k < 4; k++) begin
                if (k == 2) continue;
                value = geometry(base_config(k), 4, 8, 8);
                value.max_latency = 12'(latency[k]);
                value.table_entry[0] = table_entry_word(OPERATION_READ, k[0], OPERATION_NONE, 0, 0, 0, k, 16'hFFFF);
                value.table_last = 0;
                configure_site(k, value);
                set_latency(k, latency[k] / 4, latency[k] / 2, k == 3);
                site_model[k].fill_expected = 1;
            end
            for (int k = 0; k < 4; k++) begin
                if (k == 2) continue;
                aborted[k] = site_model[k].begin_run(core_cycle);
                flip_random_reads(aborted[k], 20);
                launch_run(k);
            end
            repeat (300) @(negedge core_clk);
            for (int k = 0; k < 4; k++) begin
                if (k == 2) continue;
                abort_site(k, 2);
                abort_cycle[k] = host_answer_core_cycle;
                reg_read_check(site_address(k, REG_SITE_STATUS), 32'h5, $sformatf("site %0d SITE_STATUS after an abort", k));
            end
            reg_read(ADDR_STATUS, data);
            if (data[3:0] != 4'b1011 || data[11:8] != 4'b1011) begin
                report_failure($sformatf("resets: STATUS %08h while sites 0, 1 and 3 drain", data));
            end

            // Check that late responses are not counted and that no read issued after the abort
            foreach (order[i]) begin
                int k;
                int late;
                k = order[i];
                while (core_cycle < abort_cycle[k] + latency[k] / 2 + 20) @(negedge core_clk);
                late = 0;
                foreach (aborted[k].reads[j]) begin
                    if (aborted[k].reads[j].answer_cycle > abort_cycle[k]) late++;
                end
                $display("bench: resets: site %0d aborted after %0d reads, %0d responses came after the abort", k,
                         aborted[k].reads.size(), late);
                if (late == 0) report_failure($sformatf("resets: no read of site %0d was outstanding at its abort", k));
                reg_read_check(site_address(k, REG_PROTO_ERRORS), 0, $sformatf("site %0d PROTO_ERRORS after late responses", k));
                reg_read_check(site_address(k, REG_READS), aborted[k].reads.size(), $sformatf("site %0d READS after its abort", k));
            end
            place_drain_probe(4'b1011, "aborts");
            reg_refused(1, site_address(1, REG_CONTROL), 32'h1, "start of site 1 while draining after an abort");
            reg_refused(1, site_address(3, REG_TIMING), 32'h0, "TIMING of site 3 while draining after an abort");
            read_drain_probe(4'b1011, "aborts");
            for (int k = 0; k < 4; k++) begin
                if (k == 2) continue;
                reg_read_check(site_address(k, REG_SITE_STATUS), 32'h8, $sformatf("site %0d SITE_STATUS after its drain", k));
                start_at_drain_end(k, 10, "abort of the other sites");
            end
            finish_runs(4'b1011, 20000, "restart after the aborts");
        end

        // Core reset with reads in flight at long latency
        $display("bench: resets: core reset with MAX_LATENCY 3000 and reads in flight");
        for (int k = 0; k < 4; k++) begin
            value = geometry(base_config(k), 4, 8, 4);
            value.max_latency = 3000;
            value.table_entry[0] = table_entry_word(OPERATION_READ, 0, OPERATION_NONE, 0, 0, 0, k, 16'hFFFF);
            value.table_last = 0;
            configure_site(k, value);
            set_latency(k, 2000, 3000, 0);
            site_model[k].fill_expected = 1;
        end
        ready_mode = READY_HIGH;
        for (int k = 0; k < 4; k++) begin
            stx_run run;
            run = site_model[k].begin_run(core_cycle);
            flip_random_reads(run, 10);
            launch_run(k);
        end
        repeat (800) @(negedge core_clk);
        reg_write(ADDR_SCRATCH, $urandom | 1);
        pulse_resets(1, 0, 300.0, 1);
        first_cycle_read(1, 0, "core reset");
        reg_read_check(ADDR_STATUS, 32'h0000_0F0F, "STATUS after a core reset");
        reg_read_check(site_address(1, REG_MAX_LATENCY), 32'hFFF, "MAX_LATENCY after a core reset");
        reg_read_check(site_address(2, REG_PATTERN), 0, "PATTERN after a core reset");
        place_drain_probe(4'b1110, "core reset");
        start_at_drain_end(0, 0, "core reset");
        for (int k = 0; k < 4; k++) synchronized_offset[k] = site_model[k].prea_cycle - core_release_cycle;
        read_drain_probe(4'b1110, "core reset");
        wait_drain(4'b1110, "core reset");
        finish_runs(4'b0001, 2000, "start at the end of a drain");
        check_sites_after("core reset");

        // Core reset in mid-traffic with test_mode at 1
        $display("bench: resets: core reset in test mode");
        for (int k = 0; k < 4; k++) begin
            value = traffic_config(k, 100);
            configure_site(k, value);
            set_latency(k, 4, 100, k == 0);
            site_model[k].fill_expected = 0;
        end
        ready_mode = READY_HIGH;
        for (int k = 0; k < 4; k++) begin
            stx_run run;
            run = site_model[k].begin_run(core_cycle);
            flip_random_reads(run, 10);
            launch_run(k);
        end
        repeat (400) @(negedge core_clk);
        test_mode = 1;
        pulse_resets(1, 0, 300.0, 1);
        first_cycle_read(1, 0, "a core reset in test mode");
        check_bypassed_release("core reset in test mode");
        test_mode = 0;
        wait_drain(4'hF, "core reset in test mode");
        check_sites_after("core reset in test mode");

        // Both resets together in mid-traffic
        $display("bench: resets: both resets together");
        for (int k = 0; k < 4; k++) begin
            value = traffic_config(k, 64);
            configure_site(k, value);
            set_latency(k, 4, 64, k == 1);
            site_model[k].fill_expected = 0;
        end
        set_stretch(20, 200, 50, 300, 80);
        for (int k = 0; k < 4; k++) begin
            stx_run run;
            run = site_model[k].begin_run(core_cycle);
            flip_random_reads(run, 10);
            launch_run(k);
        end
        repeat (600) @(negedge core_clk);
        pulse_resets(1, 1, 300.0, 1);
        first_cycle_read(1, 0, "both resets");
        wait_drain(4'hF, "both resets");
        check_sites_after("both resets");
    endtask

    // Resets at their minimum length from random traffic
    task automatic test_reset_min();
        site_config_t value;
        bit answered;
        bit refused;
        logic [31:0] data;
        int took_effect;
        int had_none;
        int true_answers;
        int refusals;
        wait_drain(4'hF, "power-on reset");
        for (int k = 0; k < 4; k++) begin
            value = traffic_config(k, 64);
            configure_site(k, value);
            set_latency(k, 4, 64, k == 1);
            site_model[k].fill_expected = 0;
        end
        set_stretch(20, 200, 50, 300, 80);
        for (int k = 0; k < 3; k++) begin
            stx_run run;
            run = site_model[k].begin_run(core_cycle);
            flip_random_reads(run, 10);
            launch_run(k);
        end
        $display("bench: reset_min: minimum reset length %0.3f ns", minimum_reset_ns);

        // Register-port reset in each cycle of a write
        took_effect = 0;
        had_none = 0;
        for (int j = 0; j < 12; j++) begin
            bit on_scratch;
            logic [11:0] target;
            logic [11:0] other;
            logic [31:0] old_value;
            logic [31:0] new_value;
            logic [31:0] other_value;
            bit first_answered;
            bit first_refused;
            logic [31:0] readback;
            on_scratch = (j % 2) == 0;
            target = on_scratch ? ADDR_SCRATCH : site_address(3, REG_PATTERN);
            other = on_scratch ? site_address(3, REG_PATTERN) : ADDR_SCRATCH;
            old_value = on_scratch ? scratch_value : site_model[3].cfg.pattern;
            other_value = on_scratch ? site_model[3].cfg.pattern : scratch_value;
            new_value = old_value ^ ($urandom | 32'h1);
            fork
                register_access(1, target, new_value, 0, answered, refused, data);
                begin
                    wait (host_pending);
                    wait (regport_cycle >= host_request_cycle + j);
                    #(real'($urandom_range(19000, 500)) / 1000.0);
                    pulse_resets(0, 1, minimum_reset_ns, 0);
                    register_access(0, target, 0, 1, first_answered, first_refused, readback);
                end
            join
            if (!first_answered || first_refused) begin
                report_failure($sformatf("reset_min: first read after a register-port reset in cycle %0d: answered %0d refused %0d",
                                         j, first_answered, first_refused));
            end else if (readback != old_value && readback != new_value) begin
                report_failure($sformatf("reset_min: write cut in cycle %0d left %08h, neither %08h nor %08h", j,
                                         readback, old_value, new_value));
            end else if (answered && readback != new_value) begin
                report_failure($sformatf("reset_min: write answered before the reset in cycle %0d is not in effect", j));
            end
            if (readback == new_value) took_effect++;
            else had_none++;
            if (on_scratch) scratch_value = readback;
            else site_model[3].cfg.pattern = readback;
            reg_read_check(other, other_value, "register beside a cut write");
            reg_read_check(site_address(3, REG_SEQ_BASE), site_model[3].cfg.seq_base, "SEQ_BASE beside a cut write");
        end
        $display("bench: reset_min: register-port reset in each cycle of a write, %0d took effect, %0d had none",
                 took_effect, had_none);

        // Register-port reset alone
        #(real'($urandom_range(40000, 0)) / 1000.0);
        pulse_resets(0, 1, minimum_reset_ns, 0);
        first_cycle_read(0, scratch_value, "a minimum register-port reset");

        // Core reset alone
        #(real'($urandom_range(40000, 0)) / 1000.0);
        pulse_resets(1, 0, minimum_reset_ns, 1);
        first_cycle_read(1, 0, "a minimum core reset");

        // Core reset in each cycle of a read
        true_answers = 0;
        refusals = 0;
        for (int j = 0; j < 12; j++) begin
            logic [31:0] written;
            written = $urandom | 32'h1;
            write_after_core_reset(ADDR_SCRATCH, written);
            fork
                register_access(0, ADDR_SCRATCH, 0, 0, answered, refused, data);
                begin
                    wait (host_pending);
                    wait (regport_cycle >= host_request_cycle + j);
                    #(real'($urandom_range(19000, 500)) / 1000.0);
                    pulse_resets(1, 0, minimum_reset_ns, 0);
                end
            join
            if (!answered) begin
                report_failure($sformatf("reset_min: read cut by a core reset in cycle %0d got no answer", j));
            end else if (refused ? data != 0 : data != written) begin
                report_failure($sformatf("reset_min: read cut by a core reset in cycle %0d answered refused %0d with %08h, written %08h",
                                         j, refused, data, written));
            end
            if (refused) refusals++;
            else true_answers++;
        end
        $display("bench: reset_min: core reset in each cycle of a read, %0d true answers, %0d refused", true_answers,
                 refusals);

        // Both resets together
        #(real'($urandom_range(40000, 0)) / 1000.0);
        pulse_resets(1, 1, minimum_reset_ns, 1);
        first_cycle_read(1, 0, "minimum resets together");
        wait_drain(4'hF, "minimum resets");
        check_sites_after("minimum resets");
    endtask

    // Time from a point to the next rising edge of core_clk
    function automatic real core_edge_delay(real at_ns);
        real into_period;
        into_period = at_ns - period_ns / 2.0;
        into_period = into_period - period_ns * $floor(into_period / period_ns);
        return period_ns - into_period;
    endfunction

    // Cut a write to SCRATCH with a register-port reset just after a core edge, and write again inside the reset
    task automatic cut_write(input int cut_edge, input int phase_bin, input int target_kind, input int site,
                             output real phase_ns, output bit took_effect);
        logic [31:0] old_value;
        logic [31:0] write_a;
        logic [31:0] write_b;
        logic [11:0] address_b;
        logic [31:0] value_b;
        logic [31:0] readback;
        string       target_b;
        string       cut;
        string       outcome;
        int          offset_b;
        int          acks_before;
        bit          answered;
        bit          refused;
        logic [31:0] data;

        // Pick the values and the target of write B
        old_value = $urandom;
        write_a = $urandom;
        while (write_a == old_value) write_a = $urandom;
        case (target_kind)
            0: offset_b = -1;
            1: offset_b = REG_PATTERN;
            default: offset_b = REG_TABLE + ($urandom % table_depth);
        endcase
        address_b = (offset_b < 0) ? ADDR_SCRATCH : site_address(site, offset_b);
        value_b = (offset_b < 0) ? old_value : config_register_value(site_model[site].cfg, offset_b);
        write_b = value_b;
        while (write_b == value_b || write_b == old_value || write_b == write_a) begin
            write_b = $urandom;
            if (offset_b >= REG_TABLE) write_b &= 32'hFFFF_07FF;
        end
        target_b = (offset_b < 0) ? "SCRATCH"
                 : (offset_b == REG_PATTERN) ? $sformatf("site %0d PATTERN", site)
                 : $sformatf("site %0d TABLE[%0d]", site, offset_b - REG_TABLE);

        // Write the old value
        reg_write(ADDR_SCRATCH, old_value);

        // Wait for a regport_clk edge whose next core edge falls in the chosen third of the period
        for (int wait_cycles = 0; wait_cycles < 12; wait_cycles++) begin
            real delay;
            delay = core_edge_delay($realtime + REGPORT_PERIOD_NS / 2.0 + REGPORT_PERIOD_NS * cut_edge);
            if (int'($floor(delay * 3.0 / period_ns)) == phase_bin) break;
            @(negedge regport_clk);
        end

        // Write A, cut by the reset
        took_effect = 0;
        fork
            register_access(1, ADDR_SCRATCH, write_a, 1, answered, refused, data);
            begin
                real edge_ns;
                wait (host_pending);
                wait (regport_cycle >= host_request_cycle + cut_edge);
                edge_ns = $realtime;
                @(posedge core_clk);
                phase_ns = $realtime - edge_ns;
                #(0.9);
                acks_before = reg_ack_count;
                fork
                    pulse_resets(0, 1, minimum_reset_ns, 0);
                    begin
                        // Raise write B 1 ps after the falling edge. The host ends write A at that edge
                        // when the reset follows R0, and would otherwise race with it.
                        @(negedge regport_clk);
                        #0.001;
                        reg_req = 1;
                        reg_we = 1;
                        reg_addr = address_b;
                        reg_wdata = write_b;
                        @(negedge regport_clk);
                        reg_req = 0;
                        scramble_request();
                    end
                join
            end
        join

        // Check that neither write was answered
        cut = $sformatf("after edge R%0d with the core edge %0.3f ns later", cut_edge, phase_ns);
        repeat (2) @(posedge regport_clk);
        if (reg_ack_count != acks_before) begin
            report_failure($sformatf("regport_reset: %0d reg_ack for the write cut %s and the write in reset",
                                     reg_ack_count - acks_before, cut));
        end

        // Read SCRATCH two cycles after the release
        register_access(0, ADDR_SCRATCH, 0, 0, answered, refused, readback);
        if (!answered || refused) begin
            report_failure($sformatf("regport_reset: read of SCRATCH after a reset %s answered %0d refused %0d",
                                     cut, answered, refused));
        end else if (readback == write_b) begin
            report_failure($sformatf("regport_reset: write of %08h to %s in a reset %s took effect, SCRATCH reads %08h, expected %08h (write A) or %08h (old)",
                                     write_b, target_b, cut, readback, write_a, old_value));
        end else if (readback != write_a && readback != old_value) begin
            report_failure($sformatf("regport_reset: write cut %s left SCRATCH %08h, neither %08h (write A) nor %08h (old)",
                                     cut, readback, write_a, old_value));
        end
        if (answered && reg_ack_count != acks_before + 1) begin
            report_failure($sformatf("regport_reset: %0d reg_ack from a reset %s to the answer of the read after it",
                                     reg_ack_count - acks_before, cut));
        end
        took_effect = readback == write_a;
        scratch_value = readback;

        // Check the other register of write B
        if (offset_b >= 0) begin
            reg_read_check(address_b, value_b, $sformatf("%s after a write to it in a reset %s", target_b, cut));
        end
        if (took_effect) outcome = "write A";
        else outcome = "old value";
        $display("bench: regport_reset: reset after edge R%0d, core edge %0.3f ns after it, write to %s in reset, SCRATCH %08h (%s)",
                 cut_edge, phase_ns, target_b, readback, outcome);
    endtask

    // Register-port reset after each of the first edges of a write, at every phase of core_clk
    task automatic test_regport_reset(input bit after_power_on);
        localparam int  EDGES = 5;
        localparam int  ROUNDS = 3;
        localparam real WINDOW_NS = 5.0;
        int  in_window[EDGES];
        int  window_total;
        int  cuts;
        int  took_effect_total;
        real lowest_in_window;
        real highest_in_window;
        string by_edge;
        if (after_power_on) wait_drain(4'hF, "power-on reset");
        $display("bench: regport_reset: minimum reset length %0.3f ns", minimum_reset_ns);

        // Cut writes over edges, phases and targets
        cuts = 0;
        window_total = 0;
        took_effect_total = 0;
        lowest_in_window = period_ns;
        highest_in_window = 0.0;
        foreach (in_window[i]) in_window[i] = 0;
        for (int round = 0; round < ROUNDS; round++) begin
            for (int phase_bin = 0; phase_bin < 3; phase_bin++) begin
                for (int cut_edge = 0; cut_edge < EDGES; cut_edge++) begin
                    real phase_ns;
                    bit took_effect;
                    cut_write(cut_edge, phase_bin, (cut_edge + phase_bin + round) % 3, cuts % 4, phase_ns,
                              took_effect);
                    cuts++;
                    if (took_effect) took_effect_total++;
                    if (phase_ns >= WINDOW_NS) begin
                        window_total++;
                        in_window[cut_edge]++;
                        if (phase_ns < lowest_in_window) lowest_in_window = phase_ns;
                        if (phase_ns > highest_in_window) highest_in_window = phase_ns;
                    end
                end
            end
        end

        // Report the phases reached
        by_edge = "";
        foreach (in_window[i]) by_edge = {by_edge, $sformatf(" R%0d %0d", i, in_window[i])};
        $display("bench: regport_reset: %0d cut writes, %0d with the core edge %0.1f ns or more after the regport edge (%0.3f to %0.3f ns), by edge%s",
                 cuts, window_total, WINDOW_NS, lowest_in_window, highest_in_window, by_edge);
        $display("bench: regport_reset: write A took effect %0d times and had none %0d times", took_effect_total,
                 cuts - took_effect_total);
        foreach (in_window[i]) begin
            if (in_window[i] == 0) begin
                report_failure($sformatf("regport_reset: no reset after edge R%0d followed a core edge %0.1f ns or more after it",
                                         i, WINDOW_NS));
            end
        end
    endtask

    // Programs that use every table entry, with the sequence number wrapping
    task automatic test_table_depth();
        site_config_t value;
        stx_run runs[4];
        wait_drain(4'hF, "power-on reset");
        for (int k = 0; k < 4; k++) begin
            stx_run probe;
            value = geometry(base_config(k), 2, 2, 2);
            value.max_latency = 40;
            value.table_last = 5'(table_depth - 1);
            for (int e = 0; e < table_depth; e++) begin
                int kind;
                bit polarity;
                logic [31:0] entry;
                kind = (e / 2) % 5;
                polarity = (e / 2) % 2;
                case (k)
                    1: begin
                        kind = (e / 4) % 5;
                        polarity = (e / 4) % 2;
                        case (e % 4)
                            0: entry = table_entry_word(3, 0, OPERATION_NONE, 0, 0, 0, 0, 16'hFFFF);
                            1: entry = table_entry_word(OPERATION_WRITE, polarity, OPERATION_NONE, 0, e[4], 0, kind, 16'hFFFF);
                            2: entry = table_entry_word(OPERATION_READ, polarity, OPERATION_NONE, 0, 0, e[3], kind, 16'hFFFF);
                            default: entry = table_entry_word(OPERATION_NONE, 0, OPERATION_READ, polarity, 1, 1, kind, 16'hFFFF);
                        endcase
                    end
                    3: begin
                        if (e % 2 == 0) entry = table_entry_word(OPERATION_WRITE, polarity, OPERATION_READ, polarity, e[2], e[1], 4, 16'hFFFF);
                        else entry = table_entry_word(OPERATION_READ, polarity, OPERATION_WRITE, !polarity, e[2], e[3], 4, 16'hFFFF);
                    end
                    default: begin
                        if (e % 2 == 0) entry = table_entry_word(OPERATION_WRITE, polarity, OPERATION_NONE, 0, e[2], e[1], kind, 16'hFFFF);
                        else entry = table_entry_word(OPERATION_READ, polarity, OPERATION_NONE, 0, e[3], e[2], kind, 16'hFFFF);
                    end
                endcase
                entry[15:11] = 5'($urandom);
                value.table_entry[e] = entry;
            end
            probe = new(k, value, 0);
            case (k)
                0: value.seq_base = 32'hFFFF_FFFF - 32'(probe.read_total / 2) + 1;
                1: value.seq_base = 32'h0;
                2: value.seq_base = 32'hFFFF_FFFF;
                default: value.seq_base = 32'hFFFF_FFF0;
            endcase
            configure_site(k, value);
            set_latency(k, 4, 40, k == 3);
            site_model[k].fill_expected = 0;
        end
        if (table_depth < 32) site_write(0, REG_TABLE_LAST, table_depth, 1);
        reg_refused(1, site_address(1, REG_TABLE + table_depth), 32'h1, "table entry at TABLE_DEPTH");
        reg_refused(0, site_address(1, REG_TABLE + table_depth), 32'h0, "table entry at TABLE_DEPTH");
        set_stretch(20, 100, 50, 200, 90);
        for (int k = 0; k < 4; k++) begin
            runs[k] = site_model[k].begin_run(core_cycle);
            case (k)
                0: begin
                    longint wrap;
                    int high;
                    wrap = 64'h1_0000_0000 - longint'(runs[k].cfg.seq_base);
                    runs[k].flip[int'(wrap) - 1] = random_flip(2);
                    runs[k].flip[int'(wrap)] = random_flip(1);
                    runs[k].flip[int'(wrap) + 1] = random_flip(3);
                    high = runs[k].read_of_element(table_depth - 1, 1);
                    runs[k].flip[high] = random_flip(1);
                    if (table_depth > 20) runs[k].flip[runs[k].read_of_element(21, 0)] = random_flip(2);
                    $display("bench: table_depth: site 0 fails read %0d of element %0d, sequence number %08h", high,
                             table_depth - 1, runs[k].sequence_number(high));
                end
                1: runs[k].flip[runs[k].read_of_element(table_depth - 1, 0)] = random_flip(1);
                2: begin
                    runs[k].flip[0] = random_flip(1);
                    runs[k].flip[1] = random_flip(1);
                end
                default: flip_random_reads(runs[k], 10);
            endcase
            launch_run(k);
            $display("bench: table_depth: site %0d runs %0d entries, %0d reads, SEQ_BASE %08h", k,
                     int'(runs[k].cfg.table_last) + 1, runs[k].read_total, runs[k].cfg.seq_base);
        end
        finish_runs(4'hF, 20000, "table_depth");
        for (int k = 0; k < 4; k++) begin
            if (runs[k].marker_index >= 0) $display("bench: table_depth: site %0d sent its wrap marker before read %0d", k, runs[k].marker_index);
        end
    endtask

    function automatic string op_text(logic [2:0] op);
        case (op)
            OP_RD:   return "RD";
            OP_RDA:  return "RDA";
            OP_WR:   return "WR";
            OP_WRA:  return "WRA";
            default: return $sformatf("code %0d", op);
        endcase
    endfunction

    // First cycle of a phase at or after a cycle
    function automatic longint phase_at_or_after(longint at, int parity);
        return (int'(at % 2) == parity) ? at : at + 1;
    endfunction

    // First ACT to a bank after a cycle
    function automatic longint activate_after(stx_run run, int bank, longint after);
        foreach (run.activate_cycles[i]) begin
            if (run.activate_banks[i] == bank && run.activate_cycles[i] > after) return run.activate_cycles[i];
        end
        return -1;
    endfunction

    // Hold every command of a one-bank-at-a-time entry to the earliest cycle that the timers and phases allow.
    // Only the first ACT of each bank is free, since the site may place it ahead.
    task automatic check_bank_order(stx_run run, int element, string what);
        int issue_parity;
        int first_index;
        int row_changes;
        int banks_seen;
        longint taken;
        longint model;
        first_index = -1;
        foreach (run.commands[i]) begin
            if (int'(run.commands[i].element) == element) begin
                first_index = i;
                break;
            end
        end
        if (first_index < 0 || first_index >= run.access_cycles.size()) begin
            report_failure($sformatf("bank_rows: %s has no commands to check", what));
            return;
        end
        issue_parity = int'(run.access_cycles[first_index] % 2);
        row_changes = 0;
        banks_seen = 0;
        taken = 0;
        model = 0;
        for (int bank = 0; bank < 16; bank++) begin
            longint first;
            longint expected;
            longint previous;
            logic [2:0] previous_op;
            bit failed;
            first = -1;
            previous = -1;
            previous_op = OP_RDA;
            failed = 0;
            foreach (run.commands[i]) begin
                command_t command;
                longint at;
                command = run.commands[i];
                if (int'(command.element) != element || int'(command.bank) != bank) continue;
                at = run.access_cycles[i];
                if (first < 0) begin
                    first = at;
                    expected = at;
                end else if (previous_op == OP_RDA || previous_op == OP_WRA) begin
                    longint activate;
                    longint activate_expected;
                    int rule;
                    rule = (previous_op == OP_RDA) ? int'(run.cfg.t_rdpre) : int'(run.cfg.t_wrpre);
                    activate_expected = phase_at_or_after(previous + rule, 1 - issue_parity);
                    activate = activate_after(run, bank, previous);
                    expected = phase_at_or_after(activate_expected + int'(run.cfg.t_rcd), issue_parity);
                    row_changes++;
                    if (!failed && activate != activate_expected) begin
                        report_failure($sformatf("bank_rows: %s bank %0d: ACT at cycle %0d after the auto-precharge at %0d, earliest %0d",
                                                 what, bank, activate, previous, activate_expected));
                        failed = 1;
                    end
                end else begin
                    expected = previous + 2;
                end
                if (!failed && at != expected) begin
                    report_failure($sformatf("bank_rows: %s bank %0d: %s at cycle %0d, earliest %0d", what, bank,
                                             op_text(command.op), at, expected));
                    failed = 1;
                end
                if (failed) expected = at;
                previous = at;
                previous_op = command.op;
            end
            if (first < 0) continue;
            banks_seen++;
            taken += previous - first;
            model += expected - first;
        end
        $display("bench: bank_rows: %s took %0d cycles in %0d banks from each first access, model %0d, %0d row changes",
                 what, taken, banks_seen, model, row_changes);
    endtask
    // A bank-interleaved entry keeps a read or write in every issue cycle
    task automatic check_interleaved(stx_run run, int element, string what);
        longint previous;
        int gaps;
        previous = -1;
        gaps = 0;
        foreach (run.commands[i]) begin
            if (int'(run.commands[i].element) != element) continue;
            if (previous >= 0 && run.access_cycles[i] != previous + 2) gaps++;
            previous = run.access_cycles[i];
        end
        $display("bench: bank_rows: %s has %0d empty issue slots", what, gaps);
        if (gaps != 0) report_failure($sformatf("bank_rows: %s left %0d issue slots empty across row changes", what, gaps));
    endtask

    task automatic test_bank_rows();
        site_config_t value;
        stx_run runs[4];
        stx_run first_runs[4];
        logic [31:0] timing[4];
        logic [7:0] long_rdpre[4];
        longint last_precharge[4];
        wait_drain(4'hF, "power-on reset");

        // Run one bank at a time over all banks, then bank-interleaved
        timing = '{{8'd22, 8'd13, 8'd5, 8'd1}, {8'd9, 8'd6, 8'd12, 8'd2}, {8'd3, 8'd4, 8'd2, 8'd7},
                   {8'd15, 8'd11, 8'd8, 8'd5}};
        for (int k = 0; k < 4; k++) begin
            value = geometry(base_config(k), 16, 2, 2);
            value.max_latency = 48;
            value.table_entry[0] = table_entry_word(OPERATION_WRITE, 0, OPERATION_NONE, 0, 0, 1, k, 16'hFFFF);
            value.table_entry[1] = table_entry_word(OPERATION_READ, 0, OPERATION_NONE, 0, k[0], 1, k, 16'hFFFF);
            value.table_entry[2] = table_entry_word(OPERATION_READ, 0, OPERATION_WRITE, 1, k == 2, 1, k, 16'hFFFF);
            value.table_entry[3] = table_entry_word(OPERATION_READ, 1, OPERATION_NONE, 0, k[0], 0, k, 16'hFFFF);
            value.table_last = 3;
            {value.t_wrpre, value.t_rdpre, value.t_rp, value.t_rcd} = timing[k];
            configure_site(k, value);
            set_latency(k, 4, 48, 0);
            site_model[k].fill_expected = 0;
        end
        for (int k = 0; k < 4; k++) begin
            runs[k] = site_model[k].begin_run(core_cycle);
            flip_random_reads(runs[k], 10);
            launch_run(k);
            $display("bench: bank_rows: site %0d T_RCD %0d T_RDPRE %0d T_WRPRE %0d", k, runs[k].cfg.t_rcd,
                     runs[k].cfg.t_rdpre, runs[k].cfg.t_wrpre);
        end
        finish_runs(4'hF, 20000, "bank_rows");
        for (int k = 0; k < 4; k++) begin
            check_bank_order(runs[k], 0, $sformatf("site %0d one-bank write entry", k));
            check_bank_order(runs[k], 1, $sformatf("site %0d one-bank read entry", k));
            check_bank_order(runs[k], 2, $sformatf("site %0d one-bank read and write entry", k));
            check_interleaved(runs[k], 3, $sformatf("site %0d interleaved read entry", k));
        end

        // Start a second run inside the T_RDPRE of the first
        long_rdpre = '{8'd181, 8'd196, 8'd213, 8'd250};
        for (int k = 0; k < 4; k++) begin
            value = geometry(site_model[k].cfg, 1, 4, 2);
            value.table_entry[0] = table_entry_word(OPERATION_WRITE, 1, OPERATION_NONE, 0, 0, 1, 4, 16'hFFFF);
            value.table_entry[1] = table_entry_word(OPERATION_READ, 1, OPERATION_NONE, 0, 0, 1, 4, 16'hFFFF);
            value.table_last = 1;
            {value.t_wrpre, value.t_rdpre, value.t_rp, value.t_rcd} = {8'd9, long_rdpre[k], 8'd3, 8'd3};
            configure_site(k, value);
            set_latency(k, 4, 8, 0);
        end
        for (int k = 0; k < 4; k++) begin
            string missing;
            first_runs[k] = site_model[k].begin_run(core_cycle);
            launch_run(k);
            wait_idle(4'(1 << k), 5000, "bank_rows first run");
            missing = first_runs[k].missing_record();
            if (missing != "") report_failure($sformatf("bank_rows: site %0d never sent the %s", k, missing));
            if (first_runs[k].command_position != first_runs[k].commands.size()) begin
                report_failure($sformatf("bank_rows: site %0d ended its first run after %0d commands", k,
                                         first_runs[k].command_position));
            end
            last_precharge[k] = first_runs[k].access_cycles[first_runs[k].access_cycles.size() - 1];
            runs[k] = site_model[k].begin_run(core_cycle);
            flip_random_reads(runs[k], 20);
            launch_run(k);
            if (host_answer_core_cycle + 40 > last_precharge[k] + long_rdpre[k]) begin
                report_failure($sformatf("bank_rows: site %0d restarted at cycle %0d, too late to test T_RDPRE %0d from cycle %0d",
                                         k, host_answer_core_cycle, long_rdpre[k], last_precharge[k]));
            end
        end
        finish_runs(4'hF, 20000, "bank_rows second runs");
        for (int k = 0; k < 4; k++) begin
            longint expected;
            expected = phase_at_or_after(last_precharge[k] + long_rdpre[k],
                                         1 - int'(last_precharge[k] % 2));
            $display("bench: bank_rows: site %0d first ACT of the second run at cycle %0d, %0d after the last RDA of the first, earliest %0d",
                     k, runs[k].activate_cycles[0], runs[k].activate_cycles[0] - last_precharge[k],
                     expected - last_precharge[k]);
            if (runs[k].activate_cycles[0] != expected) begin
                report_failure($sformatf("bank_rows: site %0d first ACT of the second run at cycle %0d, earliest %0d",
                                         k, runs[k].activate_cycles[0], expected));
            end
            check_bank_order(runs[k], 1, $sformatf("site %0d second run, read entry", k));
        end
    endtask

    // Stop a run that hangs
    initial begin
        #(3.0e6);
        report_failure($sformatf("watchdog: test %s still running after 3 ms", test_name));
        $finish;
    end

    // Clocks and test selection
    initial begin
        int seed;
        seed = 0;
        error_count = 0;
        scratch_value = 0;
        table_depth = 16;
        period_ns = 7.518;
        void'($value$plusargs("period_ns=%f", period_ns));
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        minimum_reset_ns = 27.0 * period_ns;
        if (minimum_reset_ns < 10.0 * REGPORT_PERIOD_NS) minimum_reset_ns = 10.0 * REGPORT_PERIOD_NS;
        regport_offset_ns = real'($urandom_range(19000, 1000)) / 1000.0;
        for (int k = 0; k < 4; k++) site_model[k] = new(k);
        core_clk = 0;
        regport_clk = 0;
        fork
            forever #(period_ns / 2.0) core_clk = ~core_clk;
            begin
                #(regport_offset_ns);
                forever begin
                    regport_clk = 1;
                    #(REGPORT_PERIOD_NS / 2.0);
                    regport_clk = 0;
                    #(REGPORT_PERIOD_NS / 2.0);
                end
            end
        join_none
        $display("bench: test %s, seed %0d, regport_clk edge offset %0.3f ns", test_name, seed, regport_offset_ns);
        bench_start();
        case (test_name)
            "workload":      test_workload();
            "march":         test_march();
            "backpressure":  test_backpressure();
            "registers":     test_registers();
            "protocol":      test_protocol();
            "resets":        test_resets();
            // Follow the minimum resets with the register-port reset cuts, since sign-off takes at most twelve runs
            "reset_min": begin
                test_reset_min();
                test_regport_reset(0);
            end
            "regport_reset": test_regport_reset(1);
            "table_depth":   test_table_depth();
            "bank_rows":     test_bank_rows();
            default:         report_failure($sformatf("unknown test %s", test_name));
        endcase
        drain_fail_stream();
        $display("bench: %0d core cycles, %0d register accesses, %0d fail records", core_cycle, register_accesses,
                 u_merger.records_total);
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL with %0d errors", error_count);
        $finish;
    end

endmodule
