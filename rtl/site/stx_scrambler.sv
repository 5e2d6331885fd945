// Address scrambler

module stx_scrambler #(
    parameter int WIDTH = 24
) (
    input  logic [23:0]        logical_address,
    input  logic [5*WIDTH-1:0] scramble_map,
    input  logic [WIDTH-1:0]   scramble_key,
    output logic [WIDTH-1:0]   physical_address
);

    logic [31:0] source_bits;

    // Pad the sources so that select values of 24 and above read 0
    assign source_bits = {8'h00, logical_address};

    // Permute, then apply the key
    always_comb begin
        for (int i = 0; i < WIDTH; i++) begin
            physical_address[i] = source_bits[scramble_map[5*i +: 5]] ^ scramble_key[i];
        end
    end

endmodule
