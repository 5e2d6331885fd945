// Register bank, core side

module stx_regbank #(
    parameter int TABLE_DEPTH = 16
) (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             scan_en,

    input  logic             request,
    input  logic             hold_we,
    input  logic [11:0]      hold_addr,
    input  logic [31:0]      hold_wdata,
    output logic             core_ready,
    output logic             acknowledge,
    output logic             return_error,
    output logic [31:0]      return_rdata,

    output logic [3:0]       site_access,
    output logic             access_we,
    output logic [7:0]       access_offset,
    output logic [31:0]      access_wdata,
    input  logic [3:0][31:0] site_read_data,
    input  logic [3:0]       site_refused,

    input  logic [3:0]       site_busy,
    input  logic [3:0]       site_done,
    input  logic [3:0]       site_draining,
    input  logic [3:0]       site_error
);

    localparam logic [31:0] ID_VALUE = 32'h53545801;
    localparam logic [7:0]  ID       = 8'h00;
    localparam logic [7:0]  CAPS     = 8'h01;
    localparam logic [7:0]  SCRATCH  = 8'h02;
    localparam logic [7:0]  STATUS   = 8'h03;

    logic                    request_seen;
    logic                    capture;
    logic                    decode_valid;
    logic                    copy_valid;
    logic                    read_valid;
    logic                    respond_valid;
    logic                    in_flight;
    logic [3:0]              access_page;
    logic                    global_access;
    logic                    global_refuse;
    logic [31:0]             global_word;
    logic                    scratch_write;
    logic [31:0]             scratch;
    logic [31:0]             global_read_data;
    logic                    global_refused;
    logic [3:0][31:0]        site_answer_data;
    logic [3:0]              site_answer_refused;
    logic [31:0]             response_word;
    logic                    response_error;

    // Show the register side that the core has left reset.
    // The sites leave reset at most one cycle apart from this register, and the first
    // access can reach them only after two synchronizers on each side, so no access
    // ever meets a site register block still in reset.
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= 1'b1;
        end
    end

    // Synchronize the request
    stx_sync2 u_request_sync (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .async_in (request),
        .sync_out (request_seen)
    );

    // Take a request only after the previous handshake has closed
    assign in_flight = decode_valid | copy_valid | read_valid | respond_valid | acknowledge;
    assign capture = request_seen & ~in_flight;

    // Handshake stages. A site access is copied beside its site, read there, registered
    // again on its way back and answered, one cycle each.
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            decode_valid <= 1'b0;
            copy_valid <= 1'b0;
            read_valid <= 1'b0;
            respond_valid <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            decode_valid <= capture;
            copy_valid <= decode_valid;
            read_valid <= copy_valid;
            respond_valid <= read_valid;
            if (respond_valid) begin
                acknowledge <= 1'b1;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Copy the held request, stable while the request is high
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            access_we <= 1'b0;
            access_page <= '0;
            access_offset <= '0;
            access_wdata <= '0;
        end else if (capture) begin
            access_we <= hold_we;
            access_page <= hold_addr[11:8];
            access_offset <= hold_addr[7:0];
            access_wdata <= hold_wdata;
        end
    end

    // Decode the page
    assign global_access = decode_valid & (access_page == 4'd0);

    for (genvar k = 0; k < 4; k++) begin : gen_site_access
        assign site_access[k] = decode_valid & (access_page == 4'(k + 1));
    end

    // Global registers
    always_comb begin
        global_refuse = 1'b0;
        global_word = '0;
        case (access_offset)
            ID: begin
                global_word = ID_VALUE;
                global_refuse = access_we;
            end
            CAPS: begin
                global_word = {22'd0, 2'd3, 2'd0, 6'(TABLE_DEPTH)};
                global_refuse = access_we;
            end
            SCRATCH: begin
                global_word = scratch;
            end
            STATUS: begin
                global_word = {16'd0, site_error, site_draining, site_done, site_busy};
                global_refuse = access_we;
            end
            default: begin
                global_refuse = 1'b1;
            end
        endcase
    end

    // Register the scratch write select, so that its clock gate sees a flip-flop
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            scratch_write <= 1'b0;
        end else begin
            scratch_write <= global_access & access_we & (access_offset == SCRATCH);
        end
    end

    stx_gated_register #(
        .WIDTH (32)
    ) u_scratch (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .write_enable (scratch_write),
        .write_data   (access_wdata),
        .value        (scratch)
    );

    // Register the global answer until the response stage
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            global_read_data <= '0;
            global_refused <= 1'b0;
        end else if (decode_valid) begin
            global_read_data <= global_word;
            global_refused <= global_refuse;
        end
    end

    // Register each site's answer on its way back, ahead of the page mux
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            site_answer_data <= '0;
            site_answer_refused <= '0;
        end else begin
            site_answer_data <= site_read_data;
            site_answer_refused <= site_refused;
        end
    end

    // Choose the answer of the addressed page
    always_comb begin
        case (access_page)
            4'd0: begin
                response_word = global_read_data;
                response_error = global_refused;
            end
            4'd1: begin
                response_word = site_answer_data[0];
                response_error = site_answer_refused[0];
            end
            4'd2: begin
                response_word = site_answer_data[1];
                response_error = site_answer_refused[1];
            end
            4'd3: begin
                response_word = site_answer_data[2];
                response_error = site_answer_refused[2];
            end
            4'd4: begin
                response_word = site_answer_data[3];
                response_error = site_answer_refused[3];
            end
            default: begin
                response_word = '0;
                response_error = 1'b1;
            end
        endcase
    end

    // Load the return registers before the acknowledge rises and hold them to the next request.
    // They have no reset, so an acknowledge seen across a core reset still finds its data.
    always_ff @(posedge core_clk) begin
        if (respond_valid) begin
            return_error <= response_error;
            return_rdata <= (response_error || access_we) ? 32'd0 : response_word;
        end
    end

endmodule
