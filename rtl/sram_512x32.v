module sram_512x32 (
    input             clk,
    input             write_enable,
    input      [8:0]  write_address,
    input      [31:0] write_data,
    input             read_enable,
    input      [8:0]  read_address,
    output reg [31:0] read_data
);

    wire [31:0] macro_read_data;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0(clk),
        .csb0(~write_enable),
        .web0(1'b0),
        .wmask0(4'b1111),
        .addr0(write_address),
        .din0(write_data),
        .dout0(),
        .clk1(clk),
        .csb1(~read_enable),
        .addr1(read_address),
        .dout1(macro_read_data)
    );

    // The macro drives dout after the falling edge, and its pins take only
    // 27.6 fF, so the word goes straight into a flop at the next rising edge.
    always @(posedge clk) begin
        read_data <= macro_read_data;
    end

endmodule
