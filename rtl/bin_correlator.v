// Complex correlator of one hypothesis and its dump register in the drain chain
module bin_correlator (
    input             clk,
    input             restart,
    input             dump,
    input             tap,
    input       [9:0] sample_i,
    input       [9:0] sample_q,
    input      [21:0] next_i,
    input      [21:0] next_q,
    output reg [21:0] dump_i,
    output reg [21:0] dump_q
);

    reg [21:0] sum_i;
    reg [21:0] sum_q;

    // Chip 1 subtracts, as the inverted sample plus a carry of one
    wire [21:0] term_i = {{12{sample_i[9] ^ tap}}, sample_i ^ {10{tap}}};
    wire [21:0] term_q = {{12{sample_q[9] ^ tap}}, sample_q ^ {10{tap}}};

    wire [21:0] start_i = restart ? 22'd0 : sum_i;
    wire [21:0] start_q = restart ? 22'd0 : sum_q;

    always @(posedge clk) begin
        sum_i <= start_i + term_i + {21'd0, tap};
        sum_q <= start_q + term_q + {21'd0, tap};
    end

    // Dump and drain
    always @(posedge clk) begin
        dump_i <= dump ? sum_i : next_i;
        dump_q <= dump ? sum_q : next_q;
    end

endmodule
