// Both clock controllers from shift to capture and back
`timescale 1ns / 1ps

module occ_tb;

    localparam real SCAN_START_NS = 100.0;
    localparam real SCAN_HALF_NS = 20.0;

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

    // Controller outputs and mux inputs, from the generated probe file
    wire smp_clk_out;
    wire sys_clk_out;
    wire smp_select;
    wire sys_select;
    wire smp_scan_clk;
    wire sys_scan_clk;
    `include "occ_probes.svh"

    always #4.464 clk_smp = ~clk_smp;
    always #5.0 clk_sys = ~clk_sys;

    // scan_clk runs from the end of reset to the end of the run, through
    // every capture, so that a select change in its high phase shows.
    initial begin
        #(SCAN_START_NS);
        forever begin
            #(SCAN_HALF_NS) scan_clk = 1'b1;
            #(SCAN_HALF_NS) scan_clk = 1'b0;
        end
    end

    // Every change, in order, including those of zero width
    integer record = 0;
    always @(scan_en or scan_clk or clk_smp or smp_clk_out or clk_sys or sys_clk_out or smp_select or sys_select
             or smp_scan_clk or sys_scan_clk) begin
        if (record != 0) begin
            $fdisplay(record, "%0.3f %b %b %b %b %b %b %b %b %b %b", $realtime, scan_en, scan_clk, clk_smp,
                      smp_clk_out, clk_sys, sys_clk_out, smp_select, sys_select, smp_scan_clk, sys_scan_clk);
        end
    end

    // Scan enable and clock pin of each listed scan flop, from the generated
    // probe file, which records their changes in a record of its own
    integer flop_record = 0;
    `include "occ_flop_probes.svh"

    // Each line of the schedule moves scan_en to a value at an offset in ns
    // from a numbered fall of scan_clk (the first is 1). A negative offset
    // lands in the high phase before that fall.
    reg [1023:0] record_path;
    reg [1023:0] flop_record_path;
    reg [1023:0] schedule_path;
    integer      schedule;
    integer      fall;
    real         offset_ns;
    integer      value;
    real         change_ns;
    integer      changes = 0;

    initial begin
        if (!$value$plusargs("record=%s", record_path)) begin
            $fatal(1, "occ: plusarg record is needed");
        end
        if (!$value$plusargs("schedule=%s", schedule_path)) begin
            $fatal(1, "occ: plusarg schedule is needed");
        end
        record = $fopen(record_path, "w");
        if (record == 0) begin
            $fatal(1, "occ: cannot write %0s", record_path);
        end
        schedule = $fopen(schedule_path, "r");
        if (schedule == 0) begin
            $fatal(1, "occ: cannot read %0s", schedule_path);
        end
        if ($value$plusargs("flop_record=%s", flop_record_path)) begin
            flop_record = $fopen(flop_record_path, "w");
            if (flop_record == 0) begin
                $fatal(1, "occ: cannot write %0s", flop_record_path);
            end
        end

        #(SCAN_START_NS) rst_n = 1'b1;
        while ($fscanf(schedule, "%d %f %d\n", fall, offset_ns, value) == 3) begin
            change_ns = SCAN_START_NS + (2 * fall) * SCAN_HALF_NS + offset_ns;
            if (change_ns < $realtime) begin
                $fatal(1, "occ: scan_en change at %0.3f ns is out of order", change_ns);
            end
            #(change_ns - $realtime) scan_en = value[0];
            changes = changes + 1;
        end
        if (changes == 0) begin
            $fatal(1, "occ: no scan_en change in %0s", schedule_path);
        end

        // The last edges of scan_clk need time to pass the cells of a
        // netlist with delays.
        repeat (3) @(negedge scan_clk);
        #25;
        $fclose(record);
        if (flop_record != 0) begin
            $fclose(flop_record);
        end
        $finish;
    end

endmodule
