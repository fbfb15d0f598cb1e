// Code NCO with a carry-split phase accumulator and half-chip strobe
module code_nco (
    input            clk,
    input            rst_n,
    input            run,
    input            twice,
    input     [31:0] word,
    input            clear,
    input            load,
    input     [15:0] load_low,
    input     [15:0] load_high,
    input            load_carry,
    input            load_strobe,
    output reg [15:0] low,
    output reg [15:0] high,
    output reg       carry,
    output reg       strobe
);

    // Doubled word for the hand-off advance
    wire [31:0] step_word = twice ? {word[30:0], 1'b0} : word;

    wire [16:0] low_sum = {1'b0, low} + {1'b0, step_word[15:0]};
    wire [16:0] high_sum = {1'b0, high} + {1'b0, step_word[31:16]} + {16'd0, carry};

    // Doubling a word with bit 31 set overflows through bit 32 as well. Both
    // overflows in one update would need a word above 2^31, beyond the
    // largest rate, so the strobe is their OR.
    wire overflow = high_sum[16] | (twice & word[31]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low <= 16'd0;
            high <= 16'd0;
            carry <= 1'b0;
            strobe <= 1'b0;
        end else if (clear) begin
            low <= 16'd0;
            high <= 16'd0;
            carry <= 1'b0;
            strobe <= 1'b0;
        end else if (load) begin
            low <= load_low;
            high <= load_high;
            carry <= load_carry;
            strobe <= load_strobe;
        end else if (run) begin
            low <= low_sum[15:0];
            high <= high_sum[15:0];
            carry <= low_sum[16];
            strobe <= overflow;
        end
    end

endmodule
