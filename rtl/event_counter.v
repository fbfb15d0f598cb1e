// Saturating count of events from two sources
module event_counter (
    input             clk,
    input             rst_n,
    input             event_a,
    input             event_b,
    output reg [15:0] count
);

    wire [16:0] sum;

    assign sum = {1'b0, count} + {16'd0, event_a} + {16'd0, event_b};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
        end else if (sum[16]) begin
            count <= 16'hffff;
        end else begin
            count <= sum[15:0];
        end
    end

endmodule
