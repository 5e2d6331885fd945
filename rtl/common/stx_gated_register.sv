// Register with its own clock gate

module stx_gated_register #(
    parameter int               WIDTH       = 32,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] value
);

    logic gated_clk;
    logic clock_enable;

    // Open the gate during reset as well. A simulation that starts with the reset already
    // asserted then still loads the reset value, since the flip-flops see clock edges.
    assign clock_enable = write_enable | ~rst_n;

    stx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= RESET_VALUE;
        end else begin
            value <= write_data;
        end
    end

endmodule
