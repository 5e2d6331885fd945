// Tag allocation

module stx_tag_alloc (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       restart,
    input  logic       issue,
    input  logic       retire,
    input  logic [7:0] retire_tag,
    output logic [7:0] next_tag,
    output logic       tag_free,
    output logic       head_valid
);

    logic issue_lap;
    logic retire_lap;

    // Take tags in order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_tag  <= 8'd0;
            issue_lap <= 1'b0;
        end else if (restart) begin
            next_tag  <= 8'd0;
            issue_lap <= 1'b0;
        end else if (issue) begin
            next_tag  <= next_tag + 8'd1;
            issue_lap <= issue_lap ^ (&next_tag);
        end
    end

    // Track the laps of the retire pointer, so that no count sits behind the retire decision
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_lap <= 1'b0;
        end else if (restart) begin
            retire_lap <= 1'b0;
        end else if (retire) begin
            retire_lap <= retire_lap ^ (&retire_tag);
        end
    end

    assign head_valid = {issue_lap, next_tag} != {retire_lap, retire_tag};
    assign tag_free   = {~issue_lap, next_tag} != {retire_lap, retire_tag};

    // Check the tag supply
    issue_with_free_tag : assert property (@(posedge clk) disable iff (!rst_n)
        !issue || tag_free)
        else $error("read issued with every tag in use");

endmodule
