module clock_mux (
    input  clk_0,
    input  clk_1,
    input  select,
    output clk_out
);

    sky130_fd_sc_hd__mux2_4 u_cell (
        .A0(clk_0),
        .A1(clk_1),
        .S(select),
        .X(clk_out)
    );

endmodule
