// Integral and proportional terms of a loop filter
module loop_filter #(
    parameter ERROR_WIDTH = 26
) (
    input                    clk,
    input                    rst_n,
    input                    update,
    input  [ERROR_WIDTH-1:0] error,
    input              [4:0] integral_shift,
    input              [4:0] proportional_shift,
    input                    load,
    input             [31:0] load_value,
    output reg        [31:0] integral,
    output reg        [31:0] proportional
);

    wire signed [31:0] error_wide = {{(32 - ERROR_WIDTH){error[ERROR_WIDTH-1]}}, error};
    wire signed [31:0] integral_floor = error_wide >>> integral_shift;
    wire signed [31:0] proportional_floor = error_wide >>> proportional_shift;

    // Shifts round towards zero
    // A negative error that loses set bits in the shift rounds to one above
    // the floor that the shift gives. We add that one as a carry into the
    // sum, so that it is worked out beside the shifter.
    wire [31:0] integral_dropped = error_wide & ~(32'hffffffff << integral_shift);
    wire [31:0] proportional_dropped = error_wide & ~(32'hffffffff << proportional_shift);
    wire        integral_round = error_wide[31] && (integral_dropped != 32'd0);
    wire        proportional_round = error_wide[31] && (proportional_dropped != 32'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral <= 32'd0;
            proportional <= 32'd0;
        end else if (load) begin
            integral <= load_value;
            proportional <= 32'd0;
        end else if (update) begin
            integral <= integral + integral_floor + {31'd0, integral_round};
            proportional <= proportional_floor + {31'd0, proportional_round};
        end
    end

endmodule
