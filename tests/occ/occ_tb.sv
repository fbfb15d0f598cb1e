// Both clock controllers from shift to capture and back
`timescale 1ns / 1ps

module occ_tb;

    reg         clk_smp = 1'b0;
    reg         clk_sys = 1'b0;
    reg         scan_clk = 1'b0;
    reg         scan_en = 1'b1;
    reg         rst_n = 1'b0;
    wire [15:0] scan_out;
    wire        host_rx_ready;
    wire [31:0] host_tx_data;
    wire        host_tx_valid;

    uqrx dut (
        .clk_smp(clk_smp),
        .rst_smp_n(rst_n),
        .smp_i(10'd0),
        .smp_q(10'd0),
        .clk_sys(clk_sys),
        .rst_sys_n(rst_n),
        .host_rx_data(32'd0),
        .host_rx_valid(1'b0),
        .host_rx_ready(host_rx_ready),
        .host_tx_data(host_tx_data),
        .host_tx_valid(host_tx_valid),
        .host_tx_ready(1'b0),
        .scan_clk(scan_clk),
        .scan_mode(1'b1),
        .scan_en(scan_en),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    // Controller outputs, from the generated probe file
    wire smp_clk_out;
    wire sys_clk_out;
    `include "occ_probes.svh"

    always #4.464 clk_smp = ~clk_smp;
    always #5.0 clk_sys = ~clk_sys;

    // Every change, in order, including those of zero width
    integer record = 0;
    always @(scan_en or scan_clk or clk_smp or smp_clk_out or clk_sys or sys_clk_out) begin
        if (record != 0) begin
            $fdisplay(record, "%0.3f %b %b %b %b %b %b", $realtime, scan_en, scan_clk, clk_smp,
                      smp_clk_out, clk_sys, sys_clk_out);
        end
    end

    task shift_cycles(input integer count);
        repeat (count) begin
            #20 scan_clk = 1'b1;
            #20 scan_clk = 1'b0;
        end
    endtask

    // scan_en falls and rises while scan_clk is low, as the tester does,
    // at a different phase against the fast clocks in each capture.
    task capture(input real offset_ns);
        begin
            #(offset_ns) scan_en = 1'b0;
            #400 scan_en = 1'b1;
            #(20 - offset_ns);
        end
    endtask

    reg [1023:0] record_path;

    initial begin
        if (!$value$plusargs("record=%s", record_path)) begin
            $fatal(1, "occ: plusarg record is needed");
        end
        record = $fopen(record_path, "w");
        if (record == 0) begin
            $fatal(1, "occ: cannot write %0s", record_path);
        end

        #100 rst_n = 1'b1;
        shift_cycles(5);
        capture(7.0);
        shift_cycles(5);
        capture(13.3);
        shift_cycles(3);
        // The last edge of scan_clk needs time to pass the cells of a
        // netlist with delays.
        #25;
        $fclose(record);
        $finish;
    end

endmodule
