// Response matcher

module stx_matcher (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           phase,
    input  logic           restart,
    input  logic           flush,
    input  logic           draining,

    // Response port
    input  logic           rsp_valid,
    input  logic [7:0]     rsp_tag,
    input  logic [127:0]   rsp_data,

    // Issue of a read
    input  logic           issue_set,
    input  logic [7:0]     issue_tag,

    // Retire requests
    input  logic [7:0]     retire_tag,
    input  logic           retire_clear,
    input  logic           lost_clear,

    // Per-tag flags
    output logic [255:0]   outstanding,
    output logic           head_outstanding,
    output logic           head_difference,
    output logic           head_unchecked,
    output logic           retire_tag_held,
    output logic           check_valid,
    output logic [7:0]     check_tag,
    output logic           proto_error,

    // Expected-data read
    output logic           expected_read_enable,
    output logic [7:0]     expected_read_address,
    input  logic [127:0]   expected_read_data,

    // Reorder-buffer write
    output logic           reorder_write_enable,
    output logic [7:0]     reorder_write_address,
    output logic [127:0]   reorder_write_data
);

    // Register the response port
    logic           port_valid;
    logic [7:0]     port_tag;
    logic [127:0]   port_data;
    logic           phase_south;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_tag   <= 8'd0;
            port_data  <= 128'd0;
        end else begin
            port_valid <= rsp_valid;
            port_tag   <= rsp_tag;
            port_data  <= rsp_data;
        end
    end

    // Keep a registered copy of the phase in the south band, so the queue control needs no long wire.
    // The copy loads the inverse, which equals the phase in the next cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_south <= 1'b0;
        end else begin
            phase_south <= ~phase;
        end
    end

    // Queue responses for a compare slot.
    // Decide the queue controls a cycle ahead from rsp_valid and hold them in flip-flops, since each one drives some 130 loads across the lanes.
    logic [1:0]     queue_valid;
    logic [1:0]     queue_valid_next;
    logic [7:0]     queue_tag [2];
    logic [127:0]   queue_data [2];
    logic           queue_pop;
    logic           queue_push;
    logic           queue_head_load;
    logic           queue_tail_load;
    logic           queue_head_shift;
    logic           pop_next;
    logic           push_next;

    assign queue_valid_next = queue_pop ? {queue_push & queue_valid[1], queue_valid[1] | queue_push}
                                        : {queue_valid[1] | (queue_push & queue_valid[0]), queue_valid[0] | queue_push};
    assign pop_next         = ~phase_south & queue_valid_next[0];
    assign push_next        = rsp_valid & (~queue_valid_next[1] | pop_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid      <= 2'b00;
            queue_pop        <= 1'b0;
            queue_push       <= 1'b0;
            queue_head_load  <= 1'b0;
            queue_tail_load  <= 1'b0;
            queue_head_shift <= 1'b0;
        end else begin
            queue_valid      <= queue_valid_next;
            queue_pop        <= pop_next;
            queue_push       <= push_next;
            queue_head_load  <= pop_next ? (queue_valid_next[1] | push_next) : (push_next & ~queue_valid_next[0]);
            queue_tail_load  <= push_next & (pop_next ? queue_valid_next[1] : queue_valid_next[0]);
            queue_head_shift <= pop_next & queue_valid_next[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_tag[0]  <= 8'd0;
            queue_data[0] <= 128'd0;
        end else if (queue_head_load) begin
            queue_tag[0]  <= queue_head_shift ? queue_tag[1] : port_tag;
            queue_data[0] <= queue_head_shift ? queue_data[1] : port_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_tag[1]  <= 8'd0;
            queue_data[1] <= 128'd0;
        end else if (queue_tail_load) begin
            queue_tag[1]  <= port_tag;
            queue_data[1] <= port_data;
        end
    end

    // Read expected data for the queue head
    assign expected_read_enable  = queue_pop;
    assign expected_read_address = queue_tag[0];

    // Carry the tag to the north band, also as one-hot nibbles for the flag select and update
    logic           transfer_valid;
    logic [7:0]     transfer_tag;
    logic [15:0]    transfer_low;
    logic [15:0]    transfer_high;
    logic           transfer_queued;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_valid  <= 1'b0;
            transfer_tag    <= 8'd0;
            transfer_low    <= 16'd0;
            transfer_high   <= 16'd0;
            transfer_queued <= 1'b0;
        end else begin
            transfer_valid  <= port_valid;
            transfer_tag    <= port_tag;
            transfer_low    <= 16'd1 << port_tag[3:0];
            transfer_high   <= 16'd1 << port_tag[7:4];
            transfer_queued <= queue_push;
        end
    end

    // Check and clear the outstanding bit
    logic           check_hit;
    logic [15:0]    group_hit;
    logic [255:0]   check_select;
    logic [255:0]   issue_select;
    logic [255:0]   retire_select;

    for (genvar g = 0; g < 16; g++) begin : g_check
        assign group_hit[g]               = |(outstanding[16 * g +: 16] & transfer_low);
        assign check_select[16 * g +: 16] = transfer_low & {16{transfer_high[g]}};
    end

    assign check_hit     = transfer_valid & (|(group_hit & transfer_high));
    assign check_valid   = transfer_valid;
    assign check_tag     = transfer_tag;
    assign issue_select  = 256'd1 << issue_tag;
    assign retire_select = 256'd1 << retire_tag;

    // Report a response for a tag that is not outstanding a cycle late, to keep the tag check off the counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proto_error <= 1'b0;
        end else begin
            proto_error <= transfer_valid & ~check_hit & ~draining;
        end
    end

    // Mirror the queue in the north band, one cycle behind the south copy.
    // The mirror records whether each queued response matched, which the south band cannot know.
    logic [1:0]     mirror_valid;
    logic [1:0]     mirror_hit;
    logic [7:0]     mirror_tag [2];
    logic           mirror_pop;
    logic           mirror_push;
    logic           mirror_head_load;
    logic           mirror_tail_load;

    assign mirror_pop       = ~phase & mirror_valid[0];
    assign mirror_push      = transfer_valid & transfer_queued;
    assign mirror_head_load = mirror_pop ? (mirror_valid[1] | mirror_push) : (mirror_push & ~mirror_valid[0]);
    assign mirror_tail_load = mirror_push & (mirror_pop ? mirror_valid[1] : mirror_valid[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mirror_valid <= 2'b00;
        end else if (mirror_pop) begin
            mirror_valid <= {mirror_push & mirror_valid[1], mirror_valid[1] | mirror_push};
        end else begin
            mirror_valid <= {mirror_valid[1] | (mirror_push & mirror_valid[0]), mirror_valid[0] | mirror_push};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mirror_tag[0] <= 8'd0;
            mirror_hit[0] <= 1'b0;
        end else if (mirror_head_load) begin
            mirror_tag[0] <= (mirror_pop && mirror_valid[1]) ? mirror_tag[1] : transfer_tag;
            mirror_hit[0] <= ((mirror_pop && mirror_valid[1]) ? mirror_hit[1] : check_hit) & ~flush;
        end else if (flush) begin
            mirror_hit[0] <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mirror_tag[1] <= 8'd0;
            mirror_hit[1] <= 1'b0;
        end else if (mirror_tail_load) begin
            mirror_tag[1] <= transfer_tag;
            mirror_hit[1] <= check_hit & ~flush;
        end else if (flush) begin
            mirror_hit[1] <= 1'b0;
        end
    end

    // Follow the tag through compare and write
    logic           compare_hit;
    logic [7:0]     compare_tag;
    logic           write_hit;
    logic [7:0]     write_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_hit <= 1'b0;
            compare_tag <= 8'd0;
            write_hit   <= 1'b0;
            write_tag   <= 8'd0;
        end else begin
            compare_hit <= mirror_pop & mirror_hit[0] & ~flush;
            compare_tag <= mirror_tag[0];
            write_hit   <= compare_hit & ~flush;
            write_tag   <= compare_tag;
        end
    end

    // Hold the response data beside the expected data
    logic [127:0]   compare_data;
    logic [127:0]   expected_q;
    logic [127:0]   difference_word;
    logic [127:0]   difference_q;
    logic           any_low;
    logic           any_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_data <= 128'd0;
        end else if (queue_pop) begin
            compare_data <= queue_data[0];
        end
    end

    // Register the SRAM outputs with no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_q <= 128'd0;
        end else begin
            expected_q <= expected_read_data;
        end
    end

    assign difference_word = expected_q ^ compare_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_q <= 128'd0;
            any_low      <= 1'b0;
            any_high     <= 1'b0;
        end else begin
            difference_q <= difference_word;
            any_low      <= |difference_word[63:0];
            any_high     <= |difference_word[127:64];
        end
    end

    // Write the raw difference at the matched tag
    assign reorder_write_enable  = write_hit;
    assign reorder_write_address = write_tag;
    assign reorder_write_data    = difference_q;

    // Clear the flags of a retired tag a cycle late to keep the retire decision off the 512 flag inputs.
    // No stage can set a flag of that tag before it is issued again.
    logic           retired;
    logic [7:0]     retired_tag;
    logic [255:0]   retired_select;
    logic [255:0]   write_select;
    logic [255:0]   difference;
    logic [255:0]   unchecked;
    logic           write_differs;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retired     <= 1'b0;
            retired_tag <= 8'd0;
        end else begin
            retired     <= retire_clear;
            retired_tag <= retire_tag;
        end
    end

    assign retired_select = 256'd1 << retired_tag;
    assign write_select   = 256'd1 << write_tag;
    assign write_differs  = write_hit & (any_low | any_high);

    // Update the per-tag flags.
    // Each flag uses its own outstanding bit and not the selected one, so that the 256-way select stays off the flag inputs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 256'd0;
            difference  <= 256'd0;
            unchecked   <= 256'd0;
        end else if (flush) begin
            outstanding <= 256'd0;
            difference  <= 256'd0;
            unchecked   <= 256'd0;
        end else begin
            outstanding <= (outstanding
                            & ~(check_select & {256{transfer_valid}})
                            & ~(retire_select & {256{lost_clear}}))
                           | (issue_select & {256{issue_set}});
            difference  <= (difference & ~(retired_select & {256{retired}}))
                           | (write_select & {256{write_differs}});
            unchecked   <= (unchecked & ~(retired_select & {256{retired}}))
                           | (check_select & outstanding & {256{transfer_valid & ~transfer_queued}});
        end
    end

    // Apply the cycle's flag updates to the flags {unchecked, difference, outstanding} of one tag
    function automatic logic [2:0] flags_after(
        input logic [2:0] flags,
        input logic       check_here,
        input logic       lost_here,
        input logic       issue_here,
        input logic       retired_here,
        input logic       write_here
    );
        flags_after[0] = (flags[0] & ~check_here & ~lost_here) | issue_here;
        flags_after[1] = (flags[1] & ~retired_here) | write_here;
        flags_after[2] = (flags[2] & ~retired_here) | (check_here & ~transfer_queued & flags[0]);
    endfunction

    // Keep a one-hot copy of the retire pointer plus one, split into its low and high nibbles.
    // The copy resets to 0 and is loaded at every start and abort, which is enough because no read retires before the first start.
    logic [15:0]    ahead_low;
    logic [15:0]    ahead_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_low  <= 16'd0;
            ahead_high <= 16'd0;
        end else if (flush || restart) begin
            ahead_low  <= 16'd2;
            ahead_high <= 16'd1;
        end else if (retire_clear) begin
            ahead_low <= {ahead_low[14:0], ahead_low[15]};
            if (ahead_low[15]) begin
                ahead_high <= {ahead_high[14:0], ahead_high[15]};
            end
        end
    end

    // Select the flags of the next head, sixteen tags at a time
    logic [15:0]    group_outstanding;
    logic [15:0]    group_difference;
    logic [15:0]    group_unchecked;
    logic [2:0]     ahead_flags;

    for (genvar g = 0; g < 16; g++) begin : g_ahead
        assign group_outstanding[g] = |(outstanding[16 * g +: 16] & ahead_low);
        assign group_difference[g]  = |(difference[16 * g +: 16] & ahead_low);
        assign group_unchecked[g]   = |(unchecked[16 * g +: 16] & ahead_low);
    end

    assign ahead_flags = {|(group_unchecked & ahead_high), |(group_difference & ahead_high), |(group_outstanding & ahead_high)};

    // Find the updates of this cycle at the next head
    logic           check_ahead;
    logic           issue_ahead;
    logic           retired_ahead;
    logic           write_ahead;

    assign check_ahead   = transfer_valid & (|(transfer_low & ahead_low)) & (|(transfer_high & ahead_high));
    assign issue_ahead   = issue_set & ahead_low[issue_tag[3:0]] & ahead_high[issue_tag[7:4]];
    assign retired_ahead = retired & ahead_low[retired_tag[3:0]] & ahead_high[retired_tag[7:4]];
    assign write_ahead   = write_differs & ahead_low[write_tag[3:0]] & ahead_high[write_tag[7:4]];

    // Register the head's flags, so that the retire decision reads flip-flops.
    // Tag 0 after a start, the next head after a retire, otherwise the same head, each with this cycle's updates.
    logic [2:0]     head_flags;
    logic [2:0]     first_after;
    logic [2:0]     ahead_after;
    logic [2:0]     head_after;

    assign first_after = flags_after({unchecked[0], difference[0], outstanding[0]},
                                     transfer_valid & (transfer_tag == 8'd0),
                                     lost_clear & (retire_tag == 8'd0),
                                     issue_set & (issue_tag == 8'd0),
                                     retired & (retired_tag == 8'd0),
                                     write_differs & (write_tag == 8'd0));
    assign ahead_after = flags_after(ahead_flags, check_ahead, 1'b0, issue_ahead, retired_ahead, write_ahead);
    assign head_after  = flags_after(head_flags,
                                     transfer_valid & (transfer_tag == retire_tag),
                                     lost_clear,
                                     issue_set & (issue_tag == retire_tag),
                                     retired & (retired_tag == retire_tag),
                                     write_differs & (write_tag == retire_tag));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_flags <= 3'd0;
        end else if (flush) begin
            head_flags <= 3'd0;
        end else if (restart) begin
            head_flags <= first_after;
        end else if (retire_clear) begin
            head_flags <= ahead_after;
        end else begin
            head_flags <= head_after;
        end
    end

    assign head_outstanding = head_flags[0];
    assign head_difference  = head_flags[1];
    assign head_unchecked   = head_flags[2];

    // Report the head tag still in a stage
    assign retire_tag_held = (mirror_valid[0] & mirror_hit[0] & (mirror_tag[0] == retire_tag))
                           | (mirror_valid[1] & mirror_hit[1] & (mirror_tag[1] == retire_tag))
                           | (compare_hit & (compare_tag == retire_tag))
                           | (write_hit & (write_tag == retire_tag));

    // Check the port-to-bit latency
    clear_latency : assert property (@(posedge clk) disable iff (!rst_n)
        !$past(rsp_valid && outstanding[rsp_tag], 6) || !outstanding[$past(rsp_tag, 6)])
        else $error("outstanding bit still set 6 cycles after its response");

    // Check the queue controls decided a cycle ahead
    queue_control_match : assert property (@(posedge clk) disable iff (!rst_n)
        queue_pop == (phase_south & queue_valid[0])
        && queue_push == (port_valid & (~queue_valid[1] | queue_pop))
        && queue_head_load == (queue_pop ? (queue_valid[1] | queue_push) : (queue_push & ~queue_valid[0]))
        && queue_tail_load == (queue_push & (queue_pop ? queue_valid[1] : queue_valid[0]))
        && queue_head_shift == (queue_pop & queue_valid[1]))
        else $error("registered queue controls differ from the queue state");

    // Check the registered head flags
    head_flags_match : assert property (@(posedge clk) disable iff (!rst_n)
        head_flags == {unchecked[retire_tag], difference[retire_tag], outstanding[retire_tag]})
        else $error("registered head flags differ from the flags of the retire tag");

    head_pointer_match : assert property (@(posedge clk) disable iff (!rst_n)
        !retire_clear || ({ahead_high, ahead_low} == {16'd1 << (retire_tag[7:4] + {3'd0, &retire_tag[3:0]}), 16'd1 << (retire_tag[3:0] + 4'd1)}))
        else $error("one-hot pointer differs from the retire tag plus one");

    // Check the write phase
    reorder_write_phase : assert property (@(posedge clk) disable iff (!rst_n)
        !write_hit || !phase)
        else $error("reorder-buffer write outside an issue cycle");

endmodule
