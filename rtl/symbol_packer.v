// Packs soft symbols four to a word for the symbol crossing
module symbol_packer (
    input             clk,
    input             rst_n,
    input             symbol_valid,
    input       [7:0] symbol,
    input             word_full,
    output reg        word_valid,
    output reg [31:0] word,
    output reg        word_restart,
    output reg        word_dropped
);

    reg  [1:0] count;
    reg [23:0] partial;
    reg        restart_pending;

    wire word_complete = symbol_valid && (count == 2'd3);

    // Word full is sampled one cycle ahead of the write. This packer is the
    // only writer and its words are at least four symbols apart, so the
    // crossing can only have drained in between.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            partial <= 24'd0;
            restart_pending <= 1'b1;
            word_valid <= 1'b0;
            word <= 32'd0;
            word_restart <= 1'b0;
            word_dropped <= 1'b0;
        end else begin
            word_valid <= word_complete && !word_full;
            word_dropped <= word_complete && word_full;

            if (symbol_valid)
                count <= count + 2'd1;

            if (symbol_valid && count == 2'd0)
                partial[7:0] <= symbol;
            if (symbol_valid && count == 2'd1)
                partial[15:8] <= symbol;
            if (symbol_valid && count == 2'd2)
                partial[23:16] <= symbol;

            if (word_complete)
                word <= {symbol, partial};

            if (word_complete && !word_full) begin
                word_restart <= restart_pending;
                restart_pending <= 1'b0;
            end
        end
    end

endmodule
