// Complex rotation of a sample by a table angle, three register stages
module complex_rotator (
    input            clk,
    input            rst_n,
    input      [9:0] in_i,
    input      [9:0] in_q,
    input      [7:0] phase_index,
    output reg [9:0] out_i,
    output reg [9:0] out_q
);

    function [9:0] saturate;
        input [11:0] value;
        begin
            if (value[11] == value[10] && value[11] == value[9])
                saturate = value[9:0];
            else if (value[11])
                saturate = 10'h200;
            else
                saturate = 10'h1ff;
        end
    endfunction

    wire [7:0] sin_value;
    wire [7:0] cos_value;

    sine_table u_table (
        .index     (phase_index),
        .sin_value (sin_value),
        .cos_value (cos_value)
    );

    // Table lookup
    reg signed [9:0] sample_i;
    reg signed [9:0] sample_q;
    reg signed [7:0] sine;
    reg signed [7:0] cosine;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_i <= 10'd0;
            sample_q <= 10'd0;
            sine <= 8'd0;
            cosine <= 8'd0;
        end else begin
            sample_i <= in_i;
            sample_q <= in_q;
            sine <= sin_value;
            cosine <= cos_value;
        end
    end

    // Products
    reg signed [17:0] product_ic;
    reg signed [17:0] product_qs;
    reg signed [17:0] product_qc;
    reg signed [17:0] product_is;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ic <= 18'd0;
            product_qs <= 18'd0;
            product_qc <= 18'd0;
            product_is <= 18'd0;
        end else begin
            product_ic <= sample_i * cosine;
            product_qs <= sample_q * sine;
            product_qc <= sample_q * cosine;
            product_is <= sample_i * sine;
        end
    end

    // Sums, shift and saturation
    wire signed [18:0] sum_i = product_ic + product_qs;
    wire signed [18:0] sum_q = product_qc - product_is;
    wire         [9:0] rotated_i = saturate(sum_i[18:7]);
    wire         [9:0] rotated_q = saturate(sum_q[18:7]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= 10'd0;
            out_q <= 10'd0;
        end else begin
            out_i <= rotated_i;
            out_q <= rotated_q;
        end
    end

endmodule
