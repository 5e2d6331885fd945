// Address generator

module stx_addr_gen (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         gen_start,

    input  logic [119:0] cfg_scramble_map,
    input  logic [23:0]  cfg_scramble_key,
    input  logic [15:0]  cfg_row_last,
    input  logic [7:0]   cfg_col_last,
    input  logic [3:0]   cfg_bank_last,
    input  logic [4:0]   cfg_table_last,

    output logic [4:0]   tbl_index,
    // Bits 15:11 of an entry are reserved and ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  tbl_entry,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         access_valid,
    input  logic         access_take,
    output logic         access_read,
    output logic         access_auto,
    output logic [3:0]   access_bank,
    output logic [23:0]  access_address,
    output logic [15:0]  access_mask,
    output logic [15:0]  access_row,
    output logic [7:0]   access_column,
    output logic         access_polarity,
    output logic [2:0]   access_kind,

    output logic         activate_valid,
    input  logic         activate_take,
    output logic [3:0]   activate_bank,
    output logic [15:0]  activate_select,
    output logic [15:0]  activate_row,

    output logic         program_done
);

    // Operation codes of a table entry
    localparam logic [1:0] ENTRY_READ  = 2'd1;
    localparam logic [1:0] ENTRY_WRITE = 2'd2;

    function automatic logic has_operation(input logic [1:0] operation);
        return (operation == ENTRY_READ) || (operation == ENTRY_WRITE);
    endfunction

    // Keep an entry without its reserved bits, with the mask at [26:11]
    logic [26:0] table_fields;

    assign table_fields = {tbl_entry[31:16], tbl_entry[10:0]};

    logic generating;

    // Mark a run in progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            generating <= 1'b0;
        end else if (gen_start) begin
            generating <= 1'b1;
        end
    end

    // Register the geometry at the port, since it arrives late from the top's register bank
    logic [15:0] row_last_port;
    logic [7:0]  column_last_port;
    logic [3:0]  bank_last_port;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_last_port    <= 16'd0;
            column_last_port <= 8'd0;
            bank_last_port   <= 4'd0;
        end else begin
            row_last_port    <= cfg_row_last;
            column_last_port <= cfg_col_last;
            bank_last_port   <= cfg_bank_last;
        end
    end

    // Hold the values before the last ones, to find the end of a count without an adder in front of the compare
    logic [15:0] row_before_last;
    logic [7:0]  column_before_last;
    logic [3:0]  bank_before_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_before_last    <= 16'd0;
            column_before_last <= 8'd0;
            bank_before_last   <= 4'd0;
        end else begin
            row_before_last    <= row_last_port - 16'd1;
            column_before_last <= column_last_port - 8'd1;
            bank_before_last   <= bank_last_port - 4'd1;
        end
    end

    // Table prefetch

    logic [26:0] fetched_entry;
    logic        fetched_valid;
    logic        fetch_active;
    logic [1:0]  fetch_wait;
    logic        fetch_capture;
    logic        lead_load;

    // Sample tbl_entry on the third edge after tbl_index moves, one edge later than the top's register delivers it
    assign fetch_capture = fetch_active && (fetch_wait == 2'd2) && !fetched_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tbl_index     <= 5'd0;
            fetch_active  <= 1'b0;
            fetch_wait    <= 2'd0;
            fetched_entry <= 27'd0;
            fetched_valid <= 1'b0;
        end else if (gen_start) begin
            tbl_index     <= 5'd0;
            fetch_active  <= 1'b1;
            fetch_wait    <= 2'd0;
            fetched_valid <= 1'b0;
        end else begin
            if (fetch_wait != 2'd2) begin
                fetch_wait <= fetch_wait + 2'd1;
            end

            // Keep entries that issue something, and move on to the next index at once
            if (fetch_capture) begin
                if (has_operation(table_fields[1:0]) || has_operation(table_fields[4:3])) begin
                    fetched_entry <= table_fields;
                    fetched_valid <= 1'b1;
                end
                if (tbl_index == cfg_table_last) begin
                    fetch_active <= 1'b0;
                end else begin
                    tbl_index  <= tbl_index + 5'd1;
                    fetch_wait <= 2'd0;
                end
            end

            if (lead_load) begin
                fetched_valid <= 1'b0;
            end
        end
    end

    // Activate look-ahead

    logic [26:0] lead_entry;
    logic        lead_entry_valid;
    logic        lead_ahead;
    logic        lead_done;
    logic [15:0] lead_row;
    logic [3:0]  lead_bank;
    logic        lead_down;
    logic        lead_order;
    logic        lead_row_at_end;
    logic        lead_bank_at_end;
    logic        lead_step;
    logic [15:0] lead_physical;
    logic        access_load;

    logic        lead_row_next_at_end;
    logic        lead_bank_next_at_end;
    logic [15:0] lead_row_next;
    logic [3:0]  lead_bank_next;

    assign lead_down             = lead_entry[6];
    assign lead_order            = lead_entry[7];
    assign lead_row_next_at_end  = lead_row == (lead_down ? 16'd1 : row_before_last);
    assign lead_bank_next_at_end = lead_bank == (lead_down ? 4'd1 : bank_before_last);
    assign lead_row_next  = lead_down ? lead_row - 16'd1 : lead_row + 16'd1;
    assign lead_bank_next = lead_down ? lead_bank - 4'd1 : lead_bank + 4'd1;

    // Take the next entry once the access counters hold the current one
    assign lead_load = generating && !lead_entry_valid && fetched_valid && !lead_ahead;

    // Refill the activate stage in the cycle after it empties
    assign lead_step = lead_entry_valid && !activate_valid;

    // Scramble the row with the column of the first access of the visit
    stx_scrambler #(
        .WIDTH (16)
    ) u_lead_scrambler (
        .logical_address  ({lead_row, lead_down ? cfg_col_last : 8'd0}),
        .scramble_map     (cfg_scramble_map[119:40]),
        .scramble_key     (cfg_scramble_key[23:8]),
        .physical_address (lead_physical)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_entry       <= 27'd0;
            lead_entry_valid <= 1'b0;
            lead_ahead       <= 1'b0;
            lead_done        <= 1'b0;
            lead_row         <= 16'd0;
            lead_bank        <= 4'd0;
            lead_row_at_end  <= 1'b0;
            lead_bank_at_end <= 1'b0;
            activate_valid   <= 1'b0;
            activate_bank    <= 4'd0;
            activate_select  <= 16'd0;
            activate_row     <= 16'd0;
        end else if (gen_start) begin
            lead_entry_valid <= 1'b0;
            lead_ahead       <= 1'b0;
            lead_done        <= 1'b0;
            activate_valid   <= 1'b0;
        end else begin
            if (lead_load) begin
                lead_entry       <= fetched_entry;
                lead_entry_valid <= 1'b1;
                lead_ahead       <= 1'b1;
                lead_row         <= fetched_entry[6] ? cfg_row_last : 16'd0;
                lead_bank        <= fetched_entry[6] ? cfg_bank_last : 4'd0;
                lead_row_at_end  <= cfg_row_last == 16'd0;
                lead_bank_at_end <= cfg_bank_last == 4'd0;
            end else if (access_load) begin
                lead_ahead <= 1'b0;
            end

            // Detect the end of the program
            if (generating && !lead_entry_valid && !fetched_valid && !fetch_active) begin
                lead_done <= 1'b1;
            end

            // Step the visit, bank fastest in order 0 and row fastest in order 1
            if (lead_step) begin
                activate_valid  <= 1'b1;
                activate_bank   <= lead_bank;
                activate_select <= 16'd1 << lead_bank;
                activate_row    <= lead_physical;
                if (lead_row_at_end && lead_bank_at_end) begin
                    lead_entry_valid <= 1'b0;
                end else if (!lead_order) begin
                    if (lead_bank_at_end) begin
                        lead_bank        <= lead_down ? cfg_bank_last : 4'd0;
                        lead_bank_at_end <= cfg_bank_last == 4'd0;
                        lead_row         <= lead_row_next;
                        lead_row_at_end  <= lead_row_next_at_end;
                    end else begin
                        lead_bank        <= lead_bank_next;
                        lead_bank_at_end <= lead_bank_next_at_end;
                    end
                end else begin
                    if (lead_row_at_end) begin
                        lead_row         <= lead_down ? cfg_row_last : 16'd0;
                        lead_row_at_end  <= cfg_row_last == 16'd0;
                        lead_bank        <= lead_bank_next;
                        lead_bank_at_end <= lead_bank_next_at_end;
                    end else begin
                        lead_row        <= lead_row_next;
                        lead_row_at_end <= lead_row_next_at_end;
                    end
                end
            end else if (activate_take) begin
                activate_valid <= 1'b0;
            end
        end
    end

    // Access counters

    logic [26:0] access_entry;
    logic        access_entry_valid;
    logic [15:0] row;
    logic [7:0]  column;
    logic [3:0]  bank;
    logic        second_operation;
    logic        access_down;
    logic        access_order;
    logic        has_second;
    logic        last_operation;
    logic [1:0]  operation;
    logic        row_at_end;
    logic        column_at_end;
    logic        bank_at_end;
    logic        access_step;
    logic        row_next_at_end;
    logic        column_next_at_end;
    logic        bank_next_at_end;
    logic [15:0] row_start;
    logic [7:0]  column_start;
    logic [3:0]  bank_start;
    logic [15:0] row_next;
    logic [7:0]  column_next;
    logic [3:0]  bank_next;
    logic [23:0] access_physical;

    assign access_down      = access_entry[6];
    assign access_order     = access_entry[7];
    assign has_second       = has_operation(access_entry[4:3]);
    assign last_operation   = second_operation || !has_second;
    assign operation        = second_operation ? access_entry[4:3] : access_entry[1:0];
    assign row_next_at_end    = row == (access_down ? 16'd1 : row_before_last);
    assign column_next_at_end = column == (access_down ? 8'd1 : column_before_last);
    assign bank_next_at_end   = bank == (access_down ? 4'd1 : bank_before_last);
    assign row_start        = access_down ? cfg_row_last : 16'd0;
    assign column_start     = access_down ? cfg_col_last : 8'd0;
    assign bank_start       = access_down ? cfg_bank_last : 4'd0;
    assign row_next         = access_down ? row - 16'd1 : row + 16'd1;
    assign column_next      = access_down ? column - 8'd1 : column + 8'd1;
    assign bank_next        = access_down ? bank - 4'd1 : bank + 4'd1;

    // Take the look-ahead's entry when the counters have finished theirs
    assign access_load = !access_entry_valid && lead_ahead;

    // Load the next access stage when it empties or is taken
    assign access_step = access_entry_valid && (!access_valid || access_take);

    stx_scrambler u_access_scrambler (
        .logical_address  ({row, column}),
        .scramble_map     (cfg_scramble_map),
        .scramble_key     (cfg_scramble_key),
        .physical_address (access_physical)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_entry       <= 27'd0;
            access_entry_valid <= 1'b0;
            row                <= 16'd0;
            column             <= 8'd0;
            bank               <= 4'd0;
            second_operation   <= 1'b0;
            row_at_end         <= 1'b0;
            column_at_end      <= 1'b0;
            bank_at_end        <= 1'b0;
            access_valid       <= 1'b0;
            access_read        <= 1'b0;
            access_auto        <= 1'b0;
            access_bank        <= 4'd0;
            access_address     <= 24'd0;
            access_mask        <= 16'd0;
            access_row         <= 16'd0;
            access_column      <= 8'd0;
            access_polarity    <= 1'b0;
            access_kind        <= 3'd0;
        end else if (gen_start) begin
            access_entry_valid <= 1'b0;
            access_valid       <= 1'b0;
        end else begin
            if (access_load) begin
                access_entry       <= lead_entry;
                access_entry_valid <= 1'b1;
                row                <= lead_entry[6] ? cfg_row_last : 16'd0;
                column             <= lead_entry[6] ? cfg_col_last : 8'd0;
                bank               <= lead_entry[6] ? cfg_bank_last : 4'd0;
                second_operation   <= !has_operation(lead_entry[1:0]);
                row_at_end         <= cfg_row_last == 16'd0;
                column_at_end      <= cfg_col_last == 8'd0;
                bank_at_end        <= cfg_bank_last == 4'd0;
            end

            // Register the access and its physical address
            if (access_step) begin
                access_valid    <= 1'b1;
                access_read     <= operation == ENTRY_READ;
                access_auto     <= last_operation && column_at_end;
                access_bank     <= bank;
                access_address  <= access_physical;
                access_mask     <= access_entry[26:11];
                access_row      <= row;
                access_column   <= column;
                access_polarity <= second_operation ? access_entry[5] : access_entry[2];
                access_kind     <= access_entry[10:8];
            end else if (access_take) begin
                access_valid <= 1'b0;
            end

            // Step operation, then bank, column and row in the entry's order
            if (access_step) begin
                if (!last_operation) begin
                    second_operation <= 1'b1;
                end else begin
                    second_operation <= !has_operation(access_entry[1:0]);
                    if (row_at_end && column_at_end && bank_at_end) begin
                        access_entry_valid <= 1'b0;
                    end else if (!access_order) begin
                        if (!bank_at_end) begin
                            bank        <= bank_next;
                            bank_at_end <= bank_next_at_end;
                        end else begin
                            bank        <= bank_start;
                            bank_at_end <= cfg_bank_last == 4'd0;
                            if (!column_at_end) begin
                                column        <= column_next;
                                column_at_end <= column_next_at_end;
                            end else begin
                                column        <= column_start;
                                column_at_end <= cfg_col_last == 8'd0;
                                row           <= row_next;
                                row_at_end    <= row_next_at_end;
                            end
                        end
                    end else begin
                        if (!column_at_end) begin
                            column        <= column_next;
                            column_at_end <= column_next_at_end;
                        end else begin
                            column        <= column_start;
                            column_at_end <= cfg_col_last == 8'd0;
                            if (!row_at_end) begin
                                row        <= row_next;
                                row_at_end <= row_next_at_end;
                            end else begin
                                row        <= row_start;
                                row_at_end <= cfg_row_last == 16'd0;
                                bank        <= bank_next;
                                bank_at_end <= bank_next_at_end;
                            end
                        end
                    end
                end
            end
        end
    end

    assign program_done = lead_done && !lead_ahead && !access_entry_valid && !access_valid;

endmodule
