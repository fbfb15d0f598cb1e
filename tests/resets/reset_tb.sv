// Four-state outputs of the RTL through both resets and each reset alone
`timescale 1ns / 1ps

module reset_tb;

    reg         clk_smp = 1'b0;
    reg         clk_sys = 1'b0;
    reg         scan_clk = 1'b0;
    reg         rst_smp_n = 1'b0;
    reg         rst_sys_n = 1'b0;
    reg   [9:0] smp_i = 10'd0;
    reg   [9:0] smp_q = 10'd0;
    reg  [31:0] host_rx_data = 32'd0;
    reg         host_rx_valid = 1'b0;
    wire        host_rx_ready;
    wire [31:0] host_tx_data;
    wire        host_tx_valid;
    reg         host_tx_ready = 1'b0;
    wire [15:0] scan_out;

    uqrx dut (
        .clk_smp(clk_smp),
        .rst_smp_n(rst_smp_n),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .clk_sys(clk_sys),
        .rst_sys_n(rst_sys_n),
        .host_rx_data(host_rx_data),
        .host_rx_valid(host_rx_valid),
        .host_rx_ready(host_rx_ready),
        .host_tx_data(host_tx_data),
        .host_tx_valid(host_tx_valid),
        .host_tx_ready(host_tx_ready),
        .scan_clk(scan_clk),
        .scan_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    always #4.464 clk_smp = ~clk_smp;
    always #5.0 clk_sys = ~clk_sys;
    always #20.0 scan_clk = ~scan_clk;

    // Known samples and host readiness
    reg [31:0] noise = 32'h2545f491;

    always @(posedge clk_smp) begin
        noise = noise ^ (noise << 13);
        noise = noise ^ (noise >> 17);
        noise = noise ^ (noise << 5);
        smp_i <= #1 noise[9:0];
        smp_q <= #1 noise[19:10];
    end

    always @(posedge clk_sys) begin
        host_tx_ready <= #1 noise[31] | noise[30];
    end

    // Output checks
    // Checks start once both resets have been low for three clk_sys edges,
    // and go on through every later reset.
    reg          checking = 1'b0;
    reg [8*8-1:0] phase = "both";
    integer      cycles = 0;
    integer      unknowns = 0;
    integer      words = 0;
    integer      status_packets = 0;
    integer      remaining = 0;

    task check(input [8*16-1:0] name, input unknown);
        if (unknown) begin
            unknowns = unknowns + 1;
            if (unknowns <= 10) begin
                $display("reset: unknown %0s at %0.3f ns in phase %0s", name, $realtime, phase);
            end
        end
    endtask

    always @(negedge clk_sys or negedge clk_smp) begin
        if (checking) begin
            check("host_rx_ready", $isunknown(host_rx_ready));
            check("host_tx_valid", $isunknown(host_tx_valid));
            check("host_tx_data", host_tx_valid === 1'b1 && $isunknown(host_tx_data));
            check("scan_out", $isunknown(scan_out));
        end
    end

    always @(posedge clk_sys) begin
        if (checking) begin
            cycles = cycles + 1;
        end
        if (!rst_sys_n) begin
            remaining = 0;
        end else if (host_tx_valid === 1'b1 && host_tx_ready) begin
            words = words + 1;
            if (remaining == 0) begin
                remaining = host_tx_data[23:16];
                if (host_tx_data[31:24] === 8'ha3) begin
                    status_packets = status_packets + 1;
                end
            end else begin
                remaining = remaining - 1;
            end
        end
    end

    // One word to uqrx, once it is ready
    task send(input [31:0] word);
        integer waited;
        begin
            waited = 0;
            @(negedge clk_sys);
            host_rx_data = word;
            host_rx_valid = 1'b1;
            @(posedge clk_sys);
            while (host_rx_ready !== 1'b1 && waited < 400) begin
                waited = waited + 1;
                @(posedge clk_sys);
            end
            #1 host_rx_valid = 1'b0;
            if (waited == 400) begin
                $display("reset: host_rx_ready stayed low in phase %0s", phase);
            end
        end
    endtask

    task report;
        begin
            $display("reset: phase %0s cycles %0d words %0d status %0d unknown %0d", phase, cycles, words,
                     status_packets, unknowns);
            cycles = 0;
            words = 0;
            status_packets = 0;
            unknowns = 0;
        end
    endtask

    // Phases
    // Each phase asks for a status packet after its reset, writes one
    // configuration register and asks again once the first packet is out,
    // so that host_tx_data carries words.
    task exercise;
        begin
            send(32'ha3000000);
            repeat (100) @(posedge clk_sys);
            send(32'ha1010002);
            send(32'h00000102);
            send(32'ha3000000);
            repeat (150) @(posedge clk_sys);
        end
    endtask

    initial begin
        repeat (3) @(posedge clk_sys);
        checking = 1'b1;
        repeat (7) @(posedge clk_sys);
        #2.3 rst_smp_n = 1'b1;
        rst_sys_n = 1'b1;
        exercise();
        report();

        phase = "smp";
        @(posedge clk_smp);
        #3.1 rst_smp_n = 1'b0;
        repeat (10) @(posedge clk_smp);
        #3.1 rst_smp_n = 1'b1;
        exercise();
        report();

        phase = "sys";
        @(posedge clk_sys);
        #2.7 rst_sys_n = 1'b0;
        repeat (10) @(posedge clk_sys);
        #2.7 rst_sys_n = 1'b1;
        exercise();
        report();

        $display("reset: end");
        $finish;
    end

endmodule
