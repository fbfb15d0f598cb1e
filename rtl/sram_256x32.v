// Energy RAM: port 0 writes, port 1 reads, both on one clock
module sram_256x32 (
    input             clk,
    input             write,
    input       [7:0] write_address,
    input      [31:0] write_data,
    input             read,
    input       [7:0] read_address,
    output reg [31:0] read_data
);

    wire [31:0] read_word;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (!write),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (!read),
        .addr1  (read_address),
        .dout1  (read_word)
    );

    // The macro drives dout1 only after the falling edge, so we take the
    // word at the next rising edge, with nothing in front of the register.
    always @(posedge clk)
        read_data <= read_word;

endmodule
