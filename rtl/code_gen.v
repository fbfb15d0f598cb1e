// Spreading code generator with chip index, half bit and symbol position.
// The count is the chip index modulo the symbol size in force. When the
// chips_per_symbol input differs from the target size, a serial unit divides
// a snapshot of the index by the new size one bit a cycle, counts the chip
// steps taken meanwhile, and then switches size and count together. Until
// the switch the old size and count go on.
module code_gen (
    input             clk,
    input             rst_n,
    input             step,
    input             restart,
    input      [17:0] taps_a,
    input      [17:0] taps_b,
    input             gold,
    input      [17:0] seed_a,
    input      [17:0] seed_b,
    input      [17:0] code_length,
    input      [15:0] chips_per_symbol,
    input             load,
    input      [17:0] load_a,
    input      [17:0] load_b,
    input      [17:0] load_index,
    input             load_half,
    input      [15:0] load_symbol,
    input      [15:0] load_size,
    output reg [17:0] state_a,
    output reg [17:0] state_b,
    output reg [17:0] index,
    output reg        half,
    output reg [15:0] symbol_count,
    output reg [15:0] symbol_size,
    output            symbol_first,
    output            chip
);

    // Division steps, two merge cycles and the switch
    localparam [4:0] DIVIDE_LAST = 5'd18;
    localparam [4:0] ADD = 5'd19;
    localparam [4:0] REDUCE = 5'd20;
    localparam [4:0] SWITCH = 5'd21;

    function [15:0] next_position;
        input [15:0] position;
        input [15:0] size;
        reg   [15:0] incremented;
        begin
            incremented = position + 16'd1;
            next_position = (incremented == size) ? 16'd0 : incremented;
        end
    endfunction

    wire feedback_a = ^(state_a & taps_a);
    wire feedback_b = ^(state_b & taps_b);

    // Last chip of the period
    wire [18:0] index_next = {1'b0, index} + 19'd1;
    wire        length_zero = (code_length == 18'd0);
    wire        index_zero = (index == 18'd0);
    wire        period_end = length_zero ? index_zero : (index_next == {1'b0, code_length});

    wire        chip_step = step && half;
    wire        wrap_step = chip_step && period_end;
    wire        plain_step = chip_step && !period_end;

    // Size change unit
    // The steps taken since the snapshot are counted modulo the new size. A
    // period end clears the snapshot and the count, since index 0 starts a
    // symbol under any size. The merge adds the snapshot's remainder to the
    // count, and the count then runs on into the switch.
    reg  [15:0] target;
    reg   [4:0] unit_step;
    reg  [17:0] dividend;
    reg  [15:0] remainder;
    reg  [15:0] steps_taken;
    reg         carried;

    wire        size_change = (chips_per_symbol != target);
    wire        dividing = (unit_step != 5'd0) && (unit_step <= DIVIDE_LAST);
    wire        adding = (unit_step == ADD);
    wire        reducing = (unit_step == REDUCE);
    wire        switching = (unit_step == SWITCH) && !size_change;

    // Chip steps never come in two cycles in a row, so a step carried from
    // the cycle before is counted alone.
    wire        count_step = plain_step || carried;
    wire [15:0] steps_next = count_step ? next_position(steps_taken, target) : steps_taken;

    // One subtractor serves the division steps and the merge
    wire [16:0] shifted = {remainder, dividend[17]};
    wire [16:0] merged = {1'b0, remainder} + {1'b0, steps_taken} + {16'd0, plain_step};
    wire [16:0] reduce_in = reducing ? dividend[16:0] : shifted;
    wire [17:0] reduce_diff = {1'b0, reduce_in} - {2'd0, target};
    wire [15:0] reduced = reduce_diff[17] ? reduce_in[15:0] : reduce_diff[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= 16'd0;
            unit_step <= 5'd0;
            dividend <= 18'd0;
            remainder <= 16'd0;
            steps_taken <= 16'd0;
            carried <= 1'b0;
        end else if (restart) begin
            target <= chips_per_symbol;
            unit_step <= 5'd0;
        end else if (load) begin
            target <= load_size;
            unit_step <= 5'd0;
        end else if (size_change) begin
            target <= chips_per_symbol;
            unit_step <= 5'd1;
            dividend <= wrap_step ? 18'd0 : index;
            remainder <= 16'd0;
            steps_taken <= 16'd0;
            carried <= plain_step;
        end else if (unit_step != 5'd0) begin
            unit_step <= switching ? 5'd0 : unit_step + 5'd1;
            carried <= reducing && plain_step;

            if (wrap_step) begin
                dividend <= 18'd0;
                remainder <= 16'd0;
                steps_taken <= 16'd0;
            end else if (dividing) begin
                dividend <= {dividend[16:0], 1'b0};
                remainder <= reduced;
                steps_taken <= steps_next;
            end else if (adding) begin
                dividend <= {1'b0, merged};
            end else if (reducing) begin
                steps_taken <= reduced;
            end
        end
    end

    // Generator, position and the size in force
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_a <= 18'd0;
            state_b <= 18'd0;
            index <= 18'd0;
            half <= 1'b0;
            symbol_count <= 16'd0;
            symbol_size <= 16'd0;
        end else if (restart) begin
            state_a <= seed_a;
            state_b <= seed_b;
            index <= 18'd0;
            half <= 1'b0;
            symbol_count <= 16'd0;
            symbol_size <= chips_per_symbol;
        end else if (load) begin
            state_a <= load_a;
            state_b <= load_b;
            index <= load_index;
            half <= load_half;
            symbol_count <= load_symbol;
            symbol_size <= load_size;
        end else begin
            if (step)
                half <= !half;

            if (chip_step) begin
                if (period_end) begin
                    state_a <= seed_a;
                    state_b <= seed_b;
                    index <= 18'd0;
                end else begin
                    state_a <= {feedback_a, state_a[17:1]};
                    state_b <= {feedback_b, state_b[17:1]};
                    index <= index_next[17:0];
                end
            end

            if (switching) begin
                symbol_size <= target;
                symbol_count <= wrap_step ? 16'd0 : steps_next;
            end else if (chip_step) begin
                symbol_count <= period_end ? 16'd0 : next_position(symbol_count, symbol_size);
            end
        end
    end

    // With a size of 0 the only symbol start is chip 0
    assign symbol_first = (symbol_size == 16'd0) ? index_zero : (symbol_count == 16'd0);

    assign chip = state_a[0] ^ (gold & state_b[0]);

endmodule
