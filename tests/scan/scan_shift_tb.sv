// Shift mode of a netlist with stitched chains
`timescale 1ns / 1ps

module scan_shift_tb;

    reg         clk_smp = 1'b0;
    reg         clk_sys = 1'b0;
    reg         scan_clk = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    wire        host_rx_ready;
    wire [31:0] host_tx_data;
    wire        host_tx_valid;

    uqrx dut (
        .clk_smp(clk_smp),
        .rst_smp_n(1'b1),
        .smp_i(10'd0),
        .smp_q(10'd0),
        .clk_sys(clk_sys),
        .rst_sys_n(1'b1),
        .host_rx_data(32'd0),
        .host_rx_valid(1'b0),
        .host_rx_ready(host_rx_ready),
        .host_tx_data(host_tx_data),
        .host_tx_valid(host_tx_valid),
        .host_tx_ready(1'b0),
        .scan_clk(scan_clk),
        .scan_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Free-running fast clocks
    always #4.464 clk_smp = ~clk_smp;
    always #5.0 clk_sys = ~clk_sys;

    reg [15:0] pattern [0:65535];
    integer    shifts;
    integer    snapshots;
    integer    record;
    integer    shift;
    reg [1023:0] pattern_path;
    reg [1023:0] record_path;

    // Flop values by chain and position, from the generated listing
    `include "scan_snapshot.svh"

    // Shift at 40 ns
    // scan_in changes in the middle of the low phase, and scan_out is read
    // 15 ns after the rising edge, once every flop has settled.
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("record=%s", record_path)
            || !$value$plusargs("shifts=%d", shifts) || !$value$plusargs("snapshots=%d", snapshots)) begin
            $fatal(1, "scan: plusargs pattern, record, shifts and snapshots are needed");
        end
        $readmemh(pattern_path, pattern, 0, shifts - 1);
        record = $fopen(record_path, "w");
        if (record == 0) begin
            $fatal(1, "scan: cannot write %0s", record_path);
        end

        for (shift = 0; shift < shifts; shift = shift + 1) begin
            #10 scan_in = pattern[shift];
            #10 scan_clk = 1'b1;
            #15 $fdisplay(record, "out %0d %b", shift, scan_out);
            if (shift >= shifts - snapshots) begin
                snapshot(shift);
            end
            #5 scan_clk = 1'b0;
        end

        $fdisplay(record, "end %0d", shifts);
        $fclose(record);
        $finish;
    end

endmodule
