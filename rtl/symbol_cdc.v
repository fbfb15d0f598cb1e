// Symbol words from clk_smp to clk_sys through a 16-word register FIFO. Each
// side keeps a binary and a Gray pointer and sees the other's Gray pointer
// through a two-stage synchronizer. The read side moves the oldest word under
// the synchronized write pointer into an output register in clk_sys.
module symbol_cdc (
    input             wr_clk,
    input             wr_rst_n,
    input             rd_clk,
    input             both_rst_n,
    input             wr_valid,
    input      [32:0] wr_data,
    output reg        wr_full,
    output reg        rd_valid,
    output reg [32:0] rd_data,
    input             rd_take
);

    reg  [32:0] words [0:15];

    reg  [4:0]  wr_binary;
    reg  [4:0]  wr_gray;
    wire [4:0]  rd_gray_sync;
    wire        push;
    wire [4:0]  wr_binary_next;
    wire [4:0]  wr_gray_next;

    reg  [4:0]  rd_binary;
    reg  [4:0]  rd_gray;
    wire [4:0]  wr_gray_sync;
    wire        empty;
    wire        load;
    wire [4:0]  rd_binary_next;

    // Write side
    assign push = wr_valid & ~wr_full;
    assign wr_binary_next = wr_binary + {4'd0, push};
    assign wr_gray_next = wr_binary_next ^ {1'b0, wr_binary_next[4:1]};

    always @(posedge wr_clk) begin
        if (push) begin
            words[wr_binary[3:0]] <= wr_data;
        end
    end

    always @(posedge wr_clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            wr_binary <= 5'd0;
            wr_gray <= 5'd0;
        end else begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_gray_next;
        end
    end

    // Full stays set while the write domain is in reset, so that no word can
    // enter before the flag has been computed from the pointers.
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_full <= 1'b1;
        end else begin
            wr_full <= (wr_gray_next == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});
        end
    end

    bit_sync #(
        .WIDTH(5)
    ) u_rd_gray_sync (
        .clk(wr_clk),
        .rst_n(both_rst_n),
        .data_in(rd_gray),
        .data_out(rd_gray_sync)
    );

    // Read side
    bit_sync #(
        .WIDTH(5)
    ) u_wr_gray_sync (
        .clk(rd_clk),
        .rst_n(both_rst_n),
        .data_in(wr_gray),
        .data_out(wr_gray_sync)
    );

    assign empty = (rd_gray == wr_gray_sync);
    assign load = ~empty & (~rd_valid | rd_take);
    assign rd_binary_next = rd_binary + 5'd1;

    always @(posedge rd_clk) begin
        if (load) begin
            rd_data <= words[rd_binary[3:0]];
        end
    end

    always @(posedge rd_clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            rd_binary <= 5'd0;
            rd_gray <= 5'd0;
            rd_valid <= 1'b0;
        end else begin
            if (load) begin
                rd_binary <= rd_binary_next;
                rd_gray <= rd_binary_next ^ {1'b0, rd_binary_next[4:1]};
            end
            rd_valid <= load | (rd_valid & ~rd_take);
        end
    end

endmodule
