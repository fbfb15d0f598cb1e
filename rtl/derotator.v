// Sample pin registers and carrier derotation
module derotator (
    input        clk,
    input        rst_n,
    input  [9:0] smp_i,
    input  [9:0] smp_q,
    input  [7:0] phase_index,
    output [9:0] y_i,
    output [9:0] y_q
);

    reg [9:0] pin_i;
    reg [9:0] pin_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_i <= 10'd0;
            pin_q <= 10'd0;
        end else begin
            pin_i <= smp_i;
            pin_q <= smp_q;
        end
    end

    complex_rotator u_rotator (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_i        (pin_i),
        .in_q        (pin_q),
        .phase_index (phase_index),
        .out_i       (y_i),
        .out_q       (y_q)
    );

endmodule
