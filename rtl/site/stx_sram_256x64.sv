// Single-port SRAM, 256 words of 64 bits

module stx_sram_256x64 (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [63:0] read_data
);

    logic [7:0] address;

    // Select on the read enable, which comes from flip-flops, and not on the later write enable
    assign address = read_enable ? read_address : write_address;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (write_enable | read_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
