// Data generator

module stx_data_gen (
    input  logic [31:0] pattern,
    input  logic [2:0]  kind,
    input  logic        polarity,
    input  logic [15:0] row,
    input  logic [7:0]  column,
    input  logic [3:0]  bank,
    output logic [31:0] word
);

    logic [31:0] modifier;

    // Select the address-dependent part
    always_comb begin
        case (kind)
            3'd1:    modifier = {32{row[0] ^ column[0]}};
            3'd2:    modifier = {32{row[0]}};
            3'd3:    modifier = {32{column[0]}};
            3'd4:    modifier = {4'h0, bank, row, column};
            default: modifier = 32'h0;
        endcase
    end

    // Every 32-bit lane of the 128-bit word is the same, so one lane is built here
    assign word = pattern ^ modifier ^ {32{polarity}};

endmodule
