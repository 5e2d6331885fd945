// Fail merger checker

module stx_merger_model
    import stx_site_model_pkg::*;
(
    input logic        core_clk,
    input logic        core_rst_n,
    input logic        fail_valid,
    input logic [63:0] fail_data,
    input logic        fail_last,
    input logic        fail_ready
);

    longint      cycle;
    bit          armed;
    int          reset_edges;
    bit          holding;
    logic [63:0] held_data;
    logic        held_last;
    int          beat;
    bit          offered;
    logic [63:0] header;
    logic [63:0] bitmap_low;
    int          previous_site;
    longint      previous_header_cycle;
    int          records_total;
    int          site_records[4];
    int          round_robin_checks;
    int          contested_decisions;

    // Check the rotation when a new record is first offered
    function automatic void check_rotation(int site);
        bit contested;
        if (previous_site >= 0) begin
            contested = 0;
            for (int step = 1; step < 4; step++) begin
                int other;
                other = (previous_site + step) % 4;
                if (other == site) break;
                if (site_model[other].current != null
                    && site_model[other].current.record_waiting_at(previous_header_cycle)) begin
                    report_failure($sformatf(
                        "merger cycle %0d: after a record of site %0d the merger chose site %0d, while site %0d had a record waiting since cycle %0d",
                        cycle, previous_site, site, other, previous_header_cycle));
                end
            end

            // Count decisions in which another site was surely waiting too
            for (int other = 0; other < 4; other++) begin
                if (other != site && site_model[other].current != null
                    && site_model[other].current.record_waiting_at(previous_header_cycle)) contested = 1;
            end
            round_robin_checks++;
            if (contested) contested_decisions++;
        end
        previous_site = site;
        previous_header_cycle = cycle;
    endfunction

    function automatic void complete_record();
        record_t got;
        int      site;
        string   message;
        site = int'(header[3:2]);
        got.sequence_number = header[63:32];
        got.addr = header[31:8];
        got.bank = header[7:4];
        got.unchecked = header[1];
        got.lost = header[0];
        got.bitmap = {fail_data, bitmap_low};
        message = site_model[site].take_record(got, cycle);
        if (message != "") report_failure($sformatf("merger cycle %0d site %0d: %s", cycle, site, message));
        records_total++;
        site_records[site]++;
    endfunction

    function automatic void monitor();
        if (!core_rst_n) begin
            if (reset_edges < 2) reset_edges++;
            armed = reset_edges >= 2;
            holding = 0;
            beat = 0;
            offered = 0;
            previous_site = -1;
            return;
        end
        if (!armed) return;

        // Hold rule while not ready
        if (holding && (!fail_valid || fail_data != held_data || fail_last != held_last)) begin
            report_failure($sformatf("merger cycle %0d: fail beat changed before it moved (valid %0d data %016h last %0d, held %016h last %0d)",
                                     cycle, fail_valid, fail_data, fail_last, held_data, held_last));
        end
        holding = fail_valid && !fail_ready;
        held_data = fail_data;
        held_last = fail_last;

        if (fail_valid && !offered) begin
            offered = 1;
            if (beat == 0) check_rotation(int'(fail_data[3:2]));
        end

        // Assemble records
        if (fail_valid && fail_ready) begin
            offered = 0;
            case (beat)
                0: header = fail_data;
                1: bitmap_low = fail_data;
                default: complete_record();
            endcase
            if (fail_last != (beat == 2)) begin
                report_failure($sformatf("merger cycle %0d: fail_last is %0d on beat %0d of a record", cycle,
                                         fail_last, beat));
            end
            beat = (beat + 1) % 3;
        end
    endfunction

    initial begin
        cycle = 0;
        armed = 0;
        reset_edges = 0;
        holding = 0;
        beat = 0;
        offered = 0;
        previous_site = -1;
        previous_header_cycle = 0;
        records_total = 0;
        round_robin_checks = 0;
        contested_decisions = 0;
        for (int k = 0; k < 4; k++) site_records[k] = 0;
        forever begin
            @(posedge core_clk);
            cycle++;
            monitor();
        end
    end

endmodule
