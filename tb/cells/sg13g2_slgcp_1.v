// Clock gate cell model for own simulations

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable_latched;

    // Latch the enable while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
