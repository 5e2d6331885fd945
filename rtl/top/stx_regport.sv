// Register port, register side

module stx_regport (
    input  logic        regport_clk,
    input  logic        regport_reset_n,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic        reg_err,
    output logic [31:0] reg_rdata,

    output logic        request,
    output logic        hold_we,
    output logic [11:0] hold_addr,
    output logic [31:0] hold_wdata,
    input  logic        acknowledge,
    input  logic        return_error,
    input  logic [31:0] return_rdata,
    input  logic        core_ready
);

    logic        pending;
    logic        started;
    logic [1:0]  early_request;
    logic        accept;
    logic        acknowledge_seen;
    logic        core_running;
    logic        answer_core;
    logic        answer_local;
    logic        answer;
    logic        raise;
    logic        take_early;
    logic        early_we;
    logic [11:0] early_addr;
    logic [31:0] early_wdata;

    // Synchronize the acknowledge and the core's reset state.
    // These stages have no reset, so they show the true state as soon as regport_rst_n ends.
    stx_sync2 u_acknowledge_sync (
        .clk      (regport_clk),
        .rst_n    (1'b1),
        .async_in (acknowledge),
        .sync_out (acknowledge_seen)
    );

    stx_sync2 u_core_ready_sync (
        .clk      (regport_clk),
        .rst_n    (1'b1),
        .async_in (core_ready),
        .sync_out (core_running)
    );

    // Keep the last two samples of reg_req without reset. The reset synchronizer holds the
    // state machine for two edges after regport_rst_n ends, and a request sampled at those
    // edges is accepted at the first edge out of reset.
    always_ff @(posedge regport_clk) begin
        early_request <= {early_request[0], reg_req};
    end

    // Accept a request when none is pending
    assign accept = ~pending & (reg_req | (~started & (|early_request)));

    // Keep the fields of the last request sampled, reset or not, for a request that the state
    // machine accepts from early_request at its first edge out of reset
    always_ff @(posedge regport_clk) begin
        if (reg_req) begin
            early_we <= reg_we;
            early_addr <= reg_addr;
            early_wdata <= reg_wdata;
        end
    end

    // Hold the request for the core side. They load only for a request that the state machine
    // accepts, never while regport_rst_n holds it. The core side can still capture them for up
    // to three core_clk edges after a reset has withdrawn the request, and regport_rst_n leaves
    // them alone, so an access cut by that reset takes effect once or not at all.
    assign take_early = ~started & (|early_request);

    always_ff @(posedge regport_clk) begin
        if (accept && regport_reset_n) begin
            hold_we <= take_early ? early_we : reg_we;
            hold_addr <= take_early ? early_addr : reg_addr;
            hold_wdata <= take_early ? early_wdata : reg_wdata;
        end
    end

    // Answer from the core, or locally with an error while the core is in reset
    assign answer_core = pending & request & acknowledge_seen;
    assign answer_local = pending & ~core_running & ~answer_core;
    assign answer = answer_core | answer_local;

    // Raise the request only once the previous acknowledge has fallen
    assign raise = pending & ~request & ~acknowledge_seen & core_running;

    always_ff @(posedge regport_clk or negedge regport_reset_n) begin
        if (!regport_reset_n) begin
            started <= 1'b0;
            pending <= 1'b0;
            request <= 1'b0;
        end else begin
            started <= 1'b1;
            if (accept) begin
                pending <= 1'b1;
            end else if (answer) begin
                pending <= 1'b0;
            end
            if (answer) begin
                request <= 1'b0;
            end else if (raise) begin
                request <= 1'b1;
            end
        end
    end

    // Answer registers
    always_ff @(posedge regport_clk or negedge regport_reset_n) begin
        if (!regport_reset_n) begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ack <= answer;
            reg_err <= answer_local | (answer_core & return_error);
            reg_rdata <= answer_core ? return_rdata : 32'd0;
        end
    end

endmodule
