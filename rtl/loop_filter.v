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
    wire signed [31:0] integral_step = error_wide >>> integral_shift;
    wire signed [31:0] proportional_step = error_wide >>> proportional_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral <= 32'd0;
            proportional <= 32'd0;
        end else if (load) begin
            integral <= load_value;
            proportional <= 32'd0;
        end else if (update) begin
            integral <= integral + integral_step;
            proportional <= proportional_step;
        end
    end

endmodule
