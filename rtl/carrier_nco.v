// Carrier and bin NCO with a carry-split phase accumulator
module carrier_nco (
    input            clk,
    input            rst_n,
    input            clear,
    input     [31:0] word,
    output     [7:0] phase_index
);

    reg [15:0] low;
    reg [15:0] high;
    reg        carry;

    wire [16:0] low_sum = {1'b0, low} + {1'b0, word[15:0]};
    wire [15:0] high_sum = high + word[31:16] + {15'd0, carry};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low <= 16'd0;
            high <= 16'd0;
            carry <= 1'b0;
        end else if (clear) begin
            low <= 16'd0;
            high <= 16'd0;
            carry <= 1'b0;
        end else begin
            low <= low_sum[15:0];
            high <= high_sum;
            carry <= low_sum[16];
        end
    end

    assign phase_index = high[15:8];

endmodule
