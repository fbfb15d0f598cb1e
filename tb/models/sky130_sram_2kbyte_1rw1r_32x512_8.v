// Simulation model of the kit's 2 KB dual-port SRAM macro
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    inout         vccd1,
    inout         vssd1,
`endif
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

    reg [31:0] memory [0:511];
    reg [31:0] port0_data;
    reg [31:0] port1_data;
    reg        port0_read;
    reg        port1_read;
    reg [8:0]  port0_address;
    reg [8:0]  port1_address;
    reg [63:0] fill;
    integer    i;
    integer    lane;

    // Start contents
    // +sram_fill=ones or +sram_fill=random presets every word; without it the
    // contents start at zero.
    initial begin
        if (!$value$plusargs("sram_fill=%s", fill)) begin
            fill = 64'd0;
        end
        for (i = 0; i < 512; i = i + 1) begin
            if (fill == "ones") begin
                memory[i] = 32'hffffffff;
            end else if (fill == "random") begin
                memory[i] = $urandom;
            end else begin
                memory[i] = 32'd0;
            end
        end
    end

    // Port 0 registers its inputs and writes at the rising edge
    always @(posedge clk0) begin
        port0_read <= ~csb0 & web0;
        port0_address <= addr0;
        if (~csb0 & ~web0) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (wmask0[lane]) begin
                    memory[addr0][8*lane +: 8] <= din0[8*lane +: 8];
                end
            end
        end
    end

    // Port 1 registers its inputs at the rising edge
    always @(posedge clk1) begin
        port1_read <= ~csb1;
        port1_address <= addr1;
    end

    // Read data after the falling edge
    always @(negedge clk0) begin
        if (port0_read) begin
            port0_data <= memory[port0_address];
        end
    end

    always @(negedge clk1) begin
        if (port1_read) begin
            port1_data <= memory[port1_address];
        end
    end

    assign dout0 = port0_data;
    assign dout1 = port1_data;

endmodule
