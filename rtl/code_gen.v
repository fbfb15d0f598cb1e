// Spreading code generator with chip index, half bit and symbol count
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
    output reg [17:0] state_a,
    output reg [17:0] state_b,
    output reg [17:0] index,
    output reg        half,
    output reg [15:0] symbol_count,
    output            chip
);

    wire feedback_a = ^(state_a & taps_a);
    wire feedback_b = ^(state_b & taps_b);

    // Last chip of the period
    wire [18:0] index_next = {1'b0, index} + 19'd1;
    wire        length_zero = (code_length == 18'd0);
    wire        index_zero = (index == 18'd0);
    wire        period_end = length_zero ? index_zero : (index_next == {1'b0, code_length});

    // Symbol count at the chip step
    wire [16:0] symbol_next = {1'b0, symbol_count} + 17'd1;
    wire        symbol_size_zero = (chips_per_symbol == 16'd0);
    wire        symbol_end = !symbol_size_zero && (symbol_next >= {1'b0, chips_per_symbol});

    // With one symbol per period the count stops at its largest value, so
    // that zero still marks the first chip of a symbol in periods longer
    // than 65536 chips.
    wire        symbol_stop = symbol_size_zero && (symbol_count == 16'hffff);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_a <= 18'd0;
            state_b <= 18'd0;
            index <= 18'd0;
            half <= 1'b0;
            symbol_count <= 16'd0;
        end else if (restart) begin
            state_a <= seed_a;
            state_b <= seed_b;
            index <= 18'd0;
            half <= 1'b0;
            symbol_count <= 16'd0;
        end else if (load) begin
            state_a <= load_a;
            state_b <= load_b;
            index <= load_index;
            half <= load_half;
            symbol_count <= load_symbol;
        end else if (step) begin
            half <= !half;

            if (half) begin
                if (period_end) begin
                    state_a <= seed_a;
                    state_b <= seed_b;
                    index <= 18'd0;
                end else begin
                    state_a <= {feedback_a, state_a[17:1]};
                    state_b <= {feedback_b, state_b[17:1]};
                    index <= index_next[17:0];
                end

                if (period_end || symbol_end)
                    symbol_count <= 16'd0;
                else if (!symbol_stop)
                    symbol_count <= symbol_next[15:0];
            end
        end
    end

    assign chip = state_a[0] ^ (gold & state_b[0]);

endmodule
