// One Doppler bin of the searcher.
// The bin rotates the derotated sample by its own NCO and correlates it
// with every replica tap. At the end of a dwell all sums load the drain
// chain at once, which hands one hypothesis a cycle to the energy unit for
// the read-modify-write of the bin's energy RAM. The peak scan reads the
// same RAM through the read port between searches.
module search_bin #(
    parameter HYPOTHESES = 48,
    parameter BIN = 0
) (
    input                   clk,
    input                   rst_n,
    input             [9:0] y_i,
    input             [9:0] y_q,
    input           [127:0] bin_words,
    input                   bin_clear,
    input  [HYPOTHESES-1:0] taps,
    input                   restart,
    input                   dump,
    input                   first,
    input             [7:0] base,
    input             [2:0] dwell_shift,
    input             [3:0] energy_shift,
    input                   scan_read,
    input             [7:0] scan_address,
    output           [31:0] scan_energy,
    output                  ram_write,
    output            [7:0] ram_write_address,
    output           [31:0] ram_write_data,
    output reg              ram_read,
    output reg        [7:0] ram_read_address,
    input            [31:0] ram_read_data
);

    localparam GROUP_SIZE = 12;
    localparam GROUPS = (HYPOTHESES + GROUP_SIZE - 1) / GROUP_SIZE;

    // The sample reaches the correlators through seven register stages (two
    // input stages, three in the rotator, the trunk and the group register)
    // and the taps through one, so a correlator adds y of cycle t - 6 to
    // the taps of cycle t.

    // Sample input
    reg [9:0] sample_i;
    reg [9:0] sample_q;
    reg [9:0] delayed_i;
    reg [9:0] delayed_q;

    always @(posedge clk) begin
        sample_i <= y_i;
        sample_q <= y_q;
        delayed_i <= sample_i;
        delayed_q <= sample_q;
    end

    // Bin NCO and rotator
    reg        clear;
    wire [7:0] phase_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clear <= 1'b0;
        else
            clear <= bin_clear;
    end

    carrier_nco u_nco (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .word        (bin_words[32 * BIN +: 32]),
        .phase_index (phase_index)
    );

    wire [9:0] rotated_i;
    wire [9:0] rotated_q;

    complex_rotator u_rotator (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_i        (delayed_i),
        .in_q        (delayed_q),
        .phase_index (phase_index),
        .out_i       (rotated_i),
        .out_q       (rotated_q)
    );

    // Trunk of the sample tree
    reg [9:0] trunk_i;
    reg [9:0] trunk_q;

    always @(posedge clk) begin
        trunk_i <= rotated_i;
        trunk_q <= rotated_q;
    end

    // Replica taps
    reg [HYPOTHESES-1:0] tap;

    always @(posedge clk)
        tap <= taps;

    // Drain chain, ending in zeros
    wire [21:0] chain_i [0:HYPOTHESES];
    wire [21:0] chain_q [0:HYPOTHESES];

    assign chain_i[HYPOTHESES] = 22'd0;
    assign chain_q[HYPOTHESES] = 22'd0;

    // Correlator groups, each with its own copy of the sample and controls.
    // The copies are equal by design and must stay apart in synthesis, to
    // keep the fan-out of each copy to one group.
    genvar g;
    genvar j;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            (* keep *) reg [9:0] group_i;
            (* keep *) reg [9:0] group_q;
            (* keep *) reg       group_restart;
            (* keep *) reg       group_dump;

            always @(posedge clk) begin
                group_i <= trunk_i;
                group_q <= trunk_q;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    group_restart <= 1'b0;
                    group_dump <= 1'b0;
                end else begin
                    group_restart <= restart;
                    group_dump <= dump;
                end
            end

            for (j = 0; j < GROUP_SIZE && g * GROUP_SIZE + j < HYPOTHESES; j = j + 1) begin : hypothesis
                bin_correlator u_correlator (
                    .clk      (clk),
                    .restart  (group_restart),
                    .dump     (group_dump),
                    .tap      (tap[g * GROUP_SIZE + j]),
                    .sample_i (group_i),
                    .sample_q (group_q),
                    .next_i   (chain_i[g * GROUP_SIZE + j + 1]),
                    .next_q   (chain_q[g * GROUP_SIZE + j + 1]),
                    .dump_i   (chain_i[g * GROUP_SIZE + j]),
                    .dump_q   (chain_q[g * GROUP_SIZE + j])
                );
            end
        end
    endgenerate

    // Drain control
    reg       drain_start;
    reg       drain_first;
    reg [7:0] drain_base;
    reg       drain_valid;
    reg [5:0] drain_left;
    reg [7:0] drain_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drain_start <= 1'b0;
        else
            drain_start <= dump;
    end

    always @(posedge clk) begin
        if (dump) begin
            drain_first <= first;
            drain_base <= base;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_valid <= 1'b0;
            drain_left <= 6'd0;
        end else if (drain_start) begin
            drain_valid <= 1'b1;
            drain_left <= HYPOTHESES - 1;
        end else if (drain_valid) begin
            drain_valid <= (drain_left != 6'd0);
            drain_left <= drain_left - 6'd1;
        end
    end

    always @(posedge clk) begin
        if (drain_start)
            drain_address <= drain_base;
        else if (drain_valid)
            drain_address <= drain_address + 8'd1;
    end

    // Energy and read-modify-write
    wire       energy_read;
    wire [7:0] energy_read_address;

    energy_unit u_energy (
        .clk           (clk),
        .rst_n         (rst_n),
        .valid         (drain_valid),
        .address       (drain_address),
        .first         (drain_first),
        .sum_i         (chain_i[0]),
        .sum_q         (chain_q[0]),
        .dwell_shift   (dwell_shift),
        .energy_shift  (energy_shift),
        .read_request  (energy_read),
        .read_address  (energy_read_address),
        .read_data     (ram_read_data),
        .write         (ram_write),
        .write_address (ram_write_address),
        .write_data    (ram_write_data)
    );

    // Read port, shared with the peak scan
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ram_read <= 1'b0;
        else
            ram_read <= scan_read | energy_read;
    end

    always @(posedge clk)
        ram_read_address <= scan_read ? scan_address : energy_read_address;

    assign scan_energy = ram_read_data;

endmodule
