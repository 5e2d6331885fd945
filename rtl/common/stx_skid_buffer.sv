// Skid buffer

module stx_skid_buffer #(
    parameter int WIDTH = 65
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic             main_valid;
    logic [WIDTH-1:0] main_data;
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             spare_valid_next;
    logic             ready;
    logic             take;
    logic             advance;
    logic             main_load;
    logic             spare_load;

    assign take = in_valid & ready;
    assign advance = out_ready | ~main_valid;

    // Park a word in the spare register while the output is stalled
    assign spare_valid_next = advance ? 1'b0 : (spare_valid | take);

    assign main_load = advance & (spare_valid | take);
    assign spare_load = take & ~advance;

    // Output register, fed from the spare register first to keep the order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
        end else if (advance) begin
            main_valid <= spare_valid | take;
        end
    end

    // Clock the data registers only on the cycles that load them
    stx_gated_register #(
        .WIDTH (WIDTH)
    ) u_main_data (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .write_enable (main_load),
        .write_data   (spare_valid ? spare_data : in_data),
        .value        (main_data)
    );

    // Spare register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= spare_valid_next;
        end
    end

    stx_gated_register #(
        .WIDTH (WIDTH)
    ) u_spare_data (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .write_enable (spare_load),
        .write_data   (in_data),
        .value        (spare_data)
    );

    // Keep ready in its own flip-flop, low during reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= ~spare_valid_next;
        end
    end

    assign in_ready = ready;
    assign out_valid = main_valid;
    assign out_data = main_data;

endmodule
