module clock_gate (
    input  clk,
    input  enable,
    output gated_clk
);

    sky130_fd_sc_hd__dlclkp_4 u_cell (
        .GATE(enable),
        .CLK(clk),
        .GCLK(gated_clk)
    );

endmodule
