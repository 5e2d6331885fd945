// Fail record merger

module stx_fail_merger (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic [3:0]       site_reset_n,
    input  logic             scan_en,

    input  logic [3:0]       site_valid,
    input  logic [3:0][63:0] site_data,
    input  logic [3:0]       site_last,
    output logic [3:0]       site_ready,

    output logic             fail_valid,
    output logic [63:0]      fail_data,
    output logic             fail_last,
    input  logic             fail_ready
);

    // Sites 0 and 3 lie about 1.5 mm from the centre, so their lanes get a relay stage
    localparam logic [3:0] RELAY_SITES = 4'b1001;

    logic [3:0]       waiting_valid;
    logic [3:0][64:0] waiting_beat;
    logic [3:0]       waiting_ready;
    logic [1:0]       owner;
    logic             in_record;
    logic [1:0]       next_site;
    logic [1:0]       select;
    logic [64:0]      forward_beat;
    logic             forward_valid;
    logic             merged_ready;
    logic             move;
    logic             output_valid;
    logic [64:0]      output_beat;
    logic             spare_valid;
    logic [64:0]      spare_beat;
    logic             spare_valid_next;
    logic             spare_load;
    logic             advance;

    // Lanes from the sites to the arbiter. Every stage keeps its ready in a flip-flop, so
    // each hop between stages is one wire from register to register in each direction.
    for (genvar k = 0; k < 4; k++) begin : gen_lane
        logic        near_valid;
        logic [64:0] near_beat;
        logic        near_ready;
        logic        link_valid;
        logic [64:0] link_beat;
        logic        link_ready;

        // Skid register beside the site, on the site's reset
        stx_skid_buffer #(
            .WIDTH (65)
        ) u_site_skid (
            .clk         (core_clk),
            .rst_n       (site_reset_n[k]),
            .test_enable (scan_en),
            .in_valid    (site_valid[k]),
            .in_data     ({site_last[k], site_data[k]}),
            .in_ready    (site_ready[k]),
            .out_valid   (near_valid),
            .out_data    (near_beat),
            .out_ready   (near_ready)
        );

        if (RELAY_SITES[k]) begin : gen_relay
            stx_skid_buffer #(
                .WIDTH (65)
            ) u_relay_skid (
                .clk         (core_clk),
                .rst_n       (site_reset_n[k]),
                .test_enable (scan_en),
                .in_valid    (near_valid),
                .in_data     (near_beat),
                .in_ready    (near_ready),
                .out_valid   (link_valid),
                .out_data    (link_beat),
                .out_ready   (link_ready)
            );
        end else begin : gen_direct
            assign link_valid = near_valid;
            assign link_beat = near_beat;
            assign near_ready = link_ready;
        end

        // Skid register beside the arbiter
        stx_skid_buffer #(
            .WIDTH (65)
        ) u_merge_skid (
            .clk         (core_clk),
            .rst_n       (core_reset_n),
            .test_enable (scan_en),
            .in_valid    (link_valid),
            .in_data     (link_beat),
            .in_ready    (link_ready),
            .out_valid   (waiting_valid[k]),
            .out_data    (waiting_beat[k]),
            .out_ready   (waiting_ready[k])
        );
    end

    // Find the first waiting site after the last owner
    always_comb begin
        next_site = owner;
        for (int step = 3; step >= 0; step--) begin
            if (waiting_valid[owner + 2'(step) + 2'd1]) begin
                next_site = owner + 2'(step) + 2'd1;
            end
        end
    end

    // Stay with the owner until the last beat of its record has moved
    assign select = in_record ? owner : next_site;
    assign forward_valid = waiting_valid[select];
    assign move = forward_valid & merged_ready;

    // Stamp the site number into the header
    always_comb begin
        forward_beat = waiting_beat[select];
        if (!in_record) begin
            forward_beat[3:2] = select;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : gen_pop
        assign waiting_ready[k] = merged_ready & (select == 2'(k));
    end

    // Record ownership
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            owner <= 2'd3;
            in_record <= 1'b0;
        end else if (move) begin
            owner <= select;
            in_record <= ~forward_beat[64];
        end
    end

    // Output register and skid register. fail_ready reaches only the output register enables
    // and the two flags, since the skid register loads whenever it is empty.
    assign advance = fail_ready | ~output_valid;
    assign spare_valid_next = advance ? 1'b0 : (spare_valid | move);

    // Output register, fed from the skid register first to keep the order
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            output_valid <= 1'b0;
            output_beat <= '0;
        end else if (advance) begin
            output_valid <= spare_valid | move;
            output_beat <= spare_valid ? spare_beat : forward_beat;
        end
    end

    // Skid register. Its word is read only while it is valid, so it loads only on the cycle that
    // parks a beat, not on every empty cycle.
    assign spare_load = ~spare_valid & move & ~advance;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= spare_valid_next;
        end
    end

    stx_gated_register #(
        .WIDTH (65)
    ) u_spare_beat (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .write_enable (spare_load),
        .write_data   (forward_beat),
        .value        (spare_beat)
    );

    // Keep the arbiter's ready in its own flip-flop, low during reset
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            merged_ready <= 1'b0;
        end else begin
            merged_ready <= ~spare_valid_next;
        end
    end

    assign fail_valid = output_valid;
    assign fail_data = output_beat[63:0];
    assign fail_last = output_beat[64];

endmodule
