// Clock controller of one fast domain: a latch-based gate on the fast clock,
// then a mux to scan_clk. In functional mode the gate stays open. In test
// mode scan_en is synchronized on the free-running fast clock, and each fall
// of it opens the gate for exactly two fast cycles; shift selects scan_clk.
module occ (
    input  fast_clk,
    input  fast_rst_n,
    input  scan_clk,
    input  scan_mode,
    input  scan_en,
    output clk_out
);

    wire       scan_en_sync;
    reg        scan_en_last;
    reg  [1:0] pulses_left;
    wire       scan_en_fall;
    wire       gate_enable;
    wire       gated_clk;
    wire       scan_select;

    bit_sync #(
        .WIDTH(1)
    ) u_scan_en_sync (
        .clk(fast_clk),
        .rst_n(fast_rst_n),
        .data_in(scan_en),
        .data_out(scan_en_sync)
    );

    // Capture pulse counter
    assign scan_en_fall = scan_en_last & ~scan_en_sync;

    always @(posedge fast_clk or negedge fast_rst_n) begin
        if (!fast_rst_n) begin
            scan_en_last <= 1'b0;
            pulses_left <= 2'd0;
        end else begin
            scan_en_last <= scan_en_sync;
            if (scan_en_fall) begin
                pulses_left <= 2'd2;
            end else if (pulses_left != 2'd0) begin
                pulses_left <= pulses_left - 2'd1;
            end
        end
    end

    // The counter changes just after a rising edge, while the gate's latch is
    // closed, so a passing glitch of the decode never reaches the clock.
    assign gate_enable = ~scan_mode | (pulses_left != 2'd0);

    clock_gate u_gate (
        .clk(fast_clk),
        .enable(gate_enable),
        .gated_clk(gated_clk)
    );

    // Clock select
    assign scan_select = scan_mode & scan_en;

    clock_mux u_mux (
        .clk_0(gated_clk),
        .clk_1(scan_clk),
        .select(scan_select),
        .clk_out(clk_out)
    );

endmodule
