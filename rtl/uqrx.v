// uqrx top: one receiver of the demodulator chip. Samples enter in clk_smp,
// are derotated and fed to the searcher and both tracking channels; soft
// symbols cross into clk_sys and leave with status on the host link, which
// also carries the configuration back across to clk_smp.
module uqrx #(
    parameter HYPOTHESES = 31
) (
    input         clk_smp,
    input         rst_smp_n,
    input   [9:0] smp_i,
    input   [9:0] smp_q,

    input         clk_sys,
    input         rst_sys_n,
    input  [31:0] host_rx_data,
    input         host_rx_valid,
    output        host_rx_ready,
    output [31:0] host_tx_data,
    output        host_tx_valid,
    input         host_tx_ready,

    input         scan_clk,
    input         scan_mode,
    input         scan_en,
    input  [15:0] scan_in,
    output [15:0] scan_out
);

    // Clocks and resets
    wire smp_clk;
    wire sys_clk;
    wire both_rst_n;
    wire smp_rst_n;
    wire sys_rst_n;

    // Both domains reset together only while both pins are low.
    assign both_rst_n = rst_smp_n | rst_sys_n;

    occ u_occ_smp (
        .fast_clk(clk_smp),
        .fast_rst_n(rst_smp_n),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .clk_out(smp_clk)
    );

    occ u_occ_sys (
        .fast_clk(clk_sys),
        .fast_rst_n(rst_sys_n),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .clk_out(sys_clk)
    );

    rst_sync u_rst_smp (
        .clk(smp_clk),
        .both_rst_n(both_rst_n),
        .pin_rst_n(rst_smp_n),
        .scan_mode(scan_mode),
        .rst_n(smp_rst_n)
    );

    rst_sync u_rst_sys (
        .clk(sys_clk),
        .both_rst_n(both_rst_n),
        .pin_rst_n(rst_sys_n),
        .scan_mode(scan_mode),
        .rst_n(sys_rst_n)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // Applied configuration
    wire [21*32-1:0] applied;
    wire      [15:0] start_count;
    wire             config_loaded;
    wire [31:0] carrier_nominal;
    wire [31:0] bin_step;
    wire [2:0] dwell_code;
    wire [3:0] energy_shift;
    wire [7:0] dwells_m1;
    wire [7:0] passes;
    wire lead_q;
    wire [31:0] threshold;
    wire [4:0] carrier_kp_shift;
    wire [4:0] carrier_ki_shift;
    wire [4:0] disc_shift;
    wire [7:0] power_ratio;
    wire [17:0] taps_a_i;
    wire [17:0] taps_b_i;
    wire gold_i;
    wire [17:0] seed_a_i;
    wire [17:0] seed_b_i;
    wire [17:0] code_length_i;
    wire [31:0] rate_i;
    wire [15:0] chips_per_symbol_i;
    wire [4:0] symbol_shift_i;
    wire [4:0] code_kp_shift_i;
    wire [4:0] code_ki_shift_i;
    wire [4:0] dll_shift_i;
    wire [7:0] lock_threshold_i;
    wire [17:0] taps_a_q;
    wire [17:0] taps_b_q;
    wire gold_q;
    wire [17:0] seed_a_q;
    wire [17:0] seed_b_q;
    wire [17:0] code_length_q;
    wire [31:0] rate_q;
    wire [15:0] chips_per_symbol_q;
    wire [4:0] symbol_shift_q;
    wire [4:0] code_kp_shift_q;
    wire [4:0] code_ki_shift_q;
    wire [4:0] dll_shift_q;
    wire [7:0] lock_threshold_q;

    assign carrier_nominal = applied[31:0];
    assign bin_step = applied[63:32];
    assign dwell_code = applied[66:64];
    assign energy_shift = applied[71:68];
    assign dwells_m1 = applied[79:72];
    assign passes = applied[87:80];
    assign lead_q = applied[88];
    assign threshold = applied[127:96];
    assign carrier_kp_shift = applied[132:128];
    assign carrier_ki_shift = applied[140:136];
    assign disc_shift = applied[148:144];
    assign power_ratio = applied[159:152];
    assign taps_a_i = applied[177:160];
    assign taps_b_i = applied[209:192];
    assign gold_i = applied[223];
    assign seed_a_i = applied[241:224];
    assign seed_b_i = applied[273:256];
    assign code_length_i = applied[305:288];
    assign rate_i = applied[351:320];
    assign chips_per_symbol_i = applied[367:352];
    assign symbol_shift_i = applied[372:368];
    assign code_kp_shift_i = applied[388:384];
    assign code_ki_shift_i = applied[396:392];
    assign dll_shift_i = applied[404:400];
    assign lock_threshold_i = applied[415:408];
    assign taps_a_q = applied[433:416];
    assign taps_b_q = applied[465:448];
    assign gold_q = applied[479];
    assign seed_a_q = applied[497:480];
    assign seed_b_q = applied[529:512];
    assign code_length_q = applied[561:544];
    assign rate_q = applied[607:576];
    assign chips_per_symbol_q = applied[623:608];
    assign symbol_shift_q = applied[628:624];
    assign code_kp_shift_q = applied[644:640];
    assign code_ki_shift_q = applied[652:648];
    assign dll_shift_q = applied[660:656];
    assign lock_threshold_q = applied[671:664];

    // Sample path
    wire [31:0] carrier_word;
    wire  [7:0] carrier_phase;
    wire  [9:0] y_i;
    wire  [9:0] y_q;

    carrier_nco u_carrier_nco (
        .clk(smp_clk),
        .rst_n(smp_rst_n),
        .clear(1'b0),
        .word(carrier_word),
        .phase_index(carrier_phase)
    );

    derotator u_derotator (
        .clk(smp_clk),
        .rst_n(smp_rst_n),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .phase_index(carrier_phase),
        .y_i(y_i),
        .y_q(y_q)
    );

    // Searcher and bins
    wire            search_start;
    wire            handoff_i;
    wire            handoff_q;
    wire            handoff_lead;
    wire      [1:0] handoff_bin;
    wire     [17:0] ho_state_a;
    wire     [17:0] ho_state_b;
    wire     [17:0] ho_index;
    wire            ho_half;
    wire     [15:0] ho_symbol;
    wire     [15:0] ho_size;
    wire            ho_prompt;
    wire            ho_late;
    wire     [15:0] ho_low;
    wire     [15:0] ho_high;
    wire            ho_carry;
    wire            ho_strobe;
    wire      [9:0] ho_slew;
    wire      [2:0] acq_state;
    wire            peak_found;
    wire            peak_search;
    wire      [1:0] peak_bin;
    wire      [7:0] peak_phase;
    wire     [31:0] peak_energy;

    wire    [127:0] bin_words;
    wire            bin_clear;
    wire [HYPOTHESES-1:0] bin_taps;
    wire            bin_restart;
    wire            bin_dump;
    wire            bin_first;
    wire      [7:0] bin_base;
    wire      [2:0] bin_dwell_shift;
    wire      [3:0] bin_energy_shift;
    wire            scan_read;
    wire      [7:0] scan_address;
    wire    [127:0] scan_energy;

    searcher #(
        .HYPOTHESES(HYPOTHESES)
    ) u_searcher (
        .clk(smp_clk),
        .rst_n(smp_rst_n),
        .both_rst_n(both_rst_n),
        .bin_step(bin_step),
        .dwell_code(dwell_code),
        .energy_shift(energy_shift),
        .dwells_m1(dwells_m1),
        .passes(passes),
        .lead_q(lead_q),
        .threshold(threshold),
        .taps_a_i(taps_a_i),
        .taps_b_i(taps_b_i),
        .gold_i(gold_i),
        .seed_a_i(seed_a_i),
        .seed_b_i(seed_b_i),
        .code_length_i(code_length_i),
        .rate_i(rate_i),
        .chips_per_symbol_i(chips_per_symbol_i),
        .taps_a_q(taps_a_q),
        .taps_b_q(taps_b_q),
        .gold_q(gold_q),
        .seed_a_q(seed_a_q),
        .seed_b_q(seed_b_q),
        .code_length_q(code_length_q),
        .rate_q(rate_q),
        .chips_per_symbol_q(chips_per_symbol_q),
        .start_count(start_count),
        .config_loaded(config_loaded),
        .bin_words(bin_words),
        .bin_clear(bin_clear),
        .bin_taps(bin_taps),
        .bin_restart(bin_restart),
        .bin_dump(bin_dump),
        .bin_first(bin_first),
        .bin_base(bin_base),
        .bin_dwell_shift(bin_dwell_shift),
        .bin_energy_shift(bin_energy_shift),
        .scan_read(scan_read),
        .scan_address(scan_address),
        .scan_energy(scan_energy),
        .search_start(search_start),
        .handoff_i(handoff_i),
        .handoff_q(handoff_q),
        .handoff_lead(handoff_lead),
        .handoff_bin(handoff_bin),
        .ho_state_a(ho_state_a),
        .ho_state_b(ho_state_b),
        .ho_index(ho_index),
        .ho_half(ho_half),
        .ho_symbol(ho_symbol),
        .ho_size(ho_size),
        .ho_prompt(ho_prompt),
        .ho_late(ho_late),
        .ho_low(ho_low),
        .ho_high(ho_high),
        .ho_carry(ho_carry),
        .ho_strobe(ho_strobe),
        .ho_slew(ho_slew),
        .acq_state(acq_state),
        .peak_found(peak_found),
        .peak_search(peak_search),
        .peak_bin(peak_bin),
        .peak_phase(peak_phase),
        .peak_energy(peak_energy)
    );

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : u_bin
            wire        ram_write;
            wire  [7:0] ram_write_address;
            wire [31:0] ram_write_data;
            wire        ram_read;
            wire  [7:0] ram_read_address;
            wire [31:0] ram_read_data;

            search_bin #(
                .HYPOTHESES(HYPOTHESES),
                .BIN(b)
            ) u_logic (
                .clk(smp_clk),
                .rst_n(smp_rst_n),
                .y_i(y_i),
                .y_q(y_q),
                .bin_words(bin_words),
                .bin_clear(bin_clear),
                .taps(bin_taps),
                .restart(bin_restart),
                .dump(bin_dump),
                .first(bin_first),
                .base(bin_base),
                .dwell_shift(bin_dwell_shift),
                .energy_shift(bin_energy_shift),
                .scan_read(scan_read),
                .scan_address(scan_address),
                .scan_energy(scan_energy[32*b +: 32]),
                .ram_write(ram_write),
                .ram_write_address(ram_write_address),
                .ram_write_data(ram_write_data),
                .ram_read(ram_read),
                .ram_read_address(ram_read_address),
                .ram_read_data(ram_read_data)
            );

            sram_256x32 u_energy_ram (
                .clk(smp_clk),
                .write(ram_write),
                .write_address(ram_write_address),
                .write_data(ram_write_data),
                .read(ram_read),
                .read_address(ram_read_address),
                .read_data(ram_read_data)
            );
        end
    endgenerate

    // Tracking channels
    wire        tracking_i;
    wire        tracking_q;
    wire        locked_i;
    wire        locked_q;
    wire [31:0] rate_used_i;
    wire [31:0] rate_used_q;
    wire        dump_i;
    wire        dump_q;
    wire [23:0] dump_real_i;
    wire [23:0] dump_imag_i;
    wire [23:0] dump_real_q;
    wire [23:0] dump_imag_q;
    wire        word_valid_i;
    wire        word_valid_q;
    wire [31:0] word_i;
    wire [31:0] word_q;
    wire        word_restart_i;
    wire        word_restart_q;
    wire        word_full_i;
    wire        word_full_q;
    wire        word_dropped_i;
    wire        word_dropped_q;

    track_channel #(
        .CHANNEL(0)
    ) u_track_i (
        .clk(smp_clk),
        .rst_n(smp_rst_n),
        .y_i(y_i),
        .y_q(y_q),
        .taps_a(taps_a_i),
        .taps_b(taps_b_i),
        .gold(gold_i),
        .seed_a(seed_a_i),
        .seed_b(seed_b_i),
        .code_length(code_length_i),
        .rate(rate_i),
        .chips_per_symbol(chips_per_symbol_i),
        .symbol_shift(symbol_shift_i),
        .code_kp_shift(code_kp_shift_i),
        .code_ki_shift(code_ki_shift_i),
        .dll_shift(dll_shift_i),
        .lock_threshold(lock_threshold_i),
        .stop(search_start),
        .handoff(handoff_i),
        .ho_state_a(ho_state_a),
        .ho_state_b(ho_state_b),
        .ho_index(ho_index),
        .ho_half(ho_half),
        .ho_symbol(ho_symbol),
        .ho_size(ho_size),
        .ho_prompt(ho_prompt),
        .ho_late(ho_late),
        .ho_low(ho_low),
        .ho_high(ho_high),
        .ho_carry(ho_carry),
        .ho_strobe(ho_strobe),
        .ho_slew(ho_slew),
        .tracking(tracking_i),
        .locked(locked_i),
        .rate_used(rate_used_i),
        .dump(dump_i),
        .dump_real(dump_real_i),
        .dump_imag(dump_imag_i),
        .word_valid(word_valid_i),
        .word(word_i),
        .word_restart(word_restart_i),
        .word_full(word_full_i),
        .word_dropped(word_dropped_i)
    );

    track_channel #(
        .CHANNEL(1)
    ) u_track_q (
        .clk(smp_clk),
        .rst_n(smp_rst_n),
        .y_i(y_i),
        .y_q(y_q),
        .taps_a(taps_a_q),
        .taps_b(taps_b_q),
        .gold(gold_q),
        .seed_a(seed_a_q),
        .seed_b(seed_b_q),
        .code_length(code_length_q),
        .rate(rate_q),
        .chips_per_symbol(chips_per_symbol_q),
        .symbol_shift(symbol_shift_q),
        .code_kp_shift(code_kp_shift_q),
        .code_ki_shift(code_ki_shift_q),
        .dll_shift(dll_shift_q),
        .lock_threshold(lock_threshold_q),
        .stop(search_start),
        .handoff(handoff_q),
        .ho_state_a(ho_state_a),
        .ho_state_b(ho_state_b),
        .ho_index(ho_index),
        .ho_half(ho_half),
        .ho_symbol(ho_symbol),
        .ho_size(ho_size),
        .ho_prompt(ho_prompt),
        .ho_late(ho_late),
        .ho_low(ho_low),
        .ho_high(ho_high),
        .ho_carry(ho_carry),
        .ho_strobe(ho_strobe),
        .ho_slew(ho_slew),
        .tracking(tracking_q),
        .locked(locked_q),
        .rate_used(rate_used_q),
        .dump(dump_q),
        .dump_real(dump_real_q),
        .dump_imag(dump_imag_q),
        .word_valid(word_valid_q),
        .word(word_q),
        .word_restart(word_restart_q),
        .word_full(word_full_q),
        .word_dropped(word_dropped_q)
    );

    // Carrier loop
    wire [3:0] loop_latency;

    carrier_loop u_carrier_loop (
        .clk(smp_clk),
        .rst_n(smp_rst_n),
        .carrier_nominal(carrier_nominal),
        .bin_step(bin_step),
        .carrier_kp_shift(carrier_kp_shift),
        .carrier_ki_shift(carrier_ki_shift),
        .disc_shift(disc_shift),
        .power_ratio(power_ratio),
        .lead_q(lead_q),
        .dump_i(dump_i),
        .dump_real_i(dump_real_i),
        .dump_imag_i(dump_imag_i),
        .tracking_i(tracking_i),
        .dump_q(dump_q),
        .dump_real_q(dump_real_q),
        .dump_imag_q(dump_imag_q),
        .tracking_q(tracking_q),
        .search_start(search_start),
        .handoff_lead(handoff_lead),
        .handoff_bin(handoff_bin),
        .carrier_word(carrier_word),
        .loop_latency(loop_latency)
    );

    // Symbol crossings and buffers
    wire        cdc_valid_i;
    wire        cdc_valid_q;
    wire [32:0] cdc_data_i;
    wire [32:0] cdc_data_q;
    wire [15:0] fifo_drops;

    event_counter u_fifo_drops (
        .clk(smp_clk),
        .rst_n(smp_rst_n),
        .event_a(word_dropped_i),
        .event_b(word_dropped_q),
        .count(fifo_drops)
    );

    symbol_cdc u_sym_cdc_i (
        .wr_clk(smp_clk),
        .wr_rst_n(smp_rst_n),
        .rd_clk(sys_clk),
        .both_rst_n(both_rst_n),
        .wr_valid(word_valid_i),
        .wr_data({word_restart_i, word_i}),
        .wr_full(word_full_i),
        .rd_valid(cdc_valid_i),
        .rd_data(cdc_data_i),
        .rd_take(cdc_valid_i)
    );

    symbol_cdc u_sym_cdc_q (
        .wr_clk(smp_clk),
        .wr_rst_n(smp_rst_n),
        .rd_clk(sys_clk),
        .both_rst_n(both_rst_n),
        .wr_valid(word_valid_q),
        .wr_data({word_restart_q, word_q}),
        .wr_full(word_full_q),
        .rd_valid(cdc_valid_q),
        .rd_data(cdc_data_q),
        .rd_take(cdc_valid_q)
    );

    wire  [4:0] packet_words_i;
    wire  [4:0] packet_words_q;
    wire        packet_restart_i;
    wire        packet_restart_q;
    wire        buffer_valid_i;
    wire        buffer_valid_q;
    wire [31:0] buffer_data_i;
    wire [31:0] buffer_data_q;
    wire        buffer_take_i;
    wire        buffer_take_q;
    wire        commit_i;
    wire        commit_q;
    wire [15:0] drops_i;
    wire [15:0] drops_q;

    symbol_buffer #(
        .BANKS(2)
    ) u_buffer_i (
        .clk(sys_clk),
        .rst_n(sys_rst_n),
        .both_rst_n(both_rst_n),
        .in_valid(cdc_valid_i),
        .in_data(cdc_data_i),
        .packet_words(packet_words_i),
        .packet_restart(packet_restart_i),
        .word_valid(buffer_valid_i),
        .word_data(buffer_data_i),
        .word_take(buffer_take_i),
        .commit(commit_i),
        .drops(drops_i)
    );

    symbol_buffer #(
        .BANKS(4)
    ) u_buffer_q (
        .clk(sys_clk),
        .rst_n(sys_rst_n),
        .both_rst_n(both_rst_n),
        .in_valid(cdc_valid_q),
        .in_data(cdc_data_q),
        .packet_words(packet_words_q),
        .packet_restart(packet_restart_q),
        .word_valid(buffer_valid_q),
        .word_data(buffer_data_q),
        .word_take(buffer_take_q),
        .commit(commit_q),
        .drops(drops_q)
    );

    // Configuration bundle
    wire        shadow_write;
    wire  [4:0] shadow_index;
    wire [31:0] shadow_data;
    wire        start_increment;
    wire        config_send;
    wire        config_busy;
    wire        smp_alive;
    wire        status_request;
    wire [15:0] rx_errors;

    cfg_bundle u_cfg_bundle (
        .sys_clk(sys_clk),
        .sys_rst_n(sys_rst_n),
        .smp_clk(smp_clk),
        .smp_rst_n(smp_rst_n),
        .both_rst_n(both_rst_n),
        .shadow_write(shadow_write),
        .shadow_index(shadow_index),
        .shadow_data(shadow_data),
        .start_increment(start_increment),
        .send(config_send),
        .busy(config_busy),
        .smp_alive(smp_alive),
        .applied(applied),
        .start_count(start_count),
        .config_loaded(config_loaded)
    );

    packet_rx u_packet_rx (
        .clk(sys_clk),
        .rst_n(sys_rst_n),
        .host_rx_data(host_rx_data),
        .host_rx_valid(host_rx_valid),
        .host_rx_ready(host_rx_ready),
        .smp_alive(smp_alive),
        .config_busy(config_busy),
        .shadow_write(shadow_write),
        .shadow_index(shadow_index),
        .shadow_data(shadow_data),
        .start_increment(start_increment),
        .config_send(config_send),
        .status_request(status_request),
        .rx_errors(rx_errors)
    );

    // Status bundle
    localparam STATUS_WIDTH = 183;

    wire [STATUS_WIDTH-1:0] smp_status;
    wire [STATUS_WIDTH-1:0] sys_status;
    wire                    snapshot_request;
    wire                    snapshot_busy;
    wire                    snapshot_done;

    assign smp_status = {
        acq_state,
        peak_found,
        peak_search,
        peak_bin,
        peak_phase,
        tracking_i,
        tracking_q,
        locked_i,
        locked_q,
        loop_latency,
        peak_energy,
        carrier_word,
        rate_used_i,
        rate_used_q,
        fifo_drops,
        start_count
    };

    status_bundle #(
        .WIDTH(STATUS_WIDTH)
    ) u_status_bundle (
        .sys_clk(sys_clk),
        .sys_rst_n(sys_rst_n),
        .smp_clk(smp_clk),
        .both_rst_n(both_rst_n),
        .request(snapshot_request),
        .busy(snapshot_busy),
        .done(snapshot_done),
        .smp_status(smp_status),
        .sys_status(sys_status)
    );

    // Packet unit, transmit side
    packet_tx #(
        .HYPOTHESES(HYPOTHESES)
    ) u_packet_tx (
        .clk(sys_clk),
        .rst_n(sys_rst_n),
        .host_tx_data(host_tx_data),
        .host_tx_valid(host_tx_valid),
        .host_tx_ready(host_tx_ready),
        .packet_words_i(packet_words_i),
        .packet_restart_i(packet_restart_i),
        .word_valid_i(buffer_valid_i),
        .word_data_i(buffer_data_i),
        .word_take_i(buffer_take_i),
        .commit_i(commit_i),
        .packet_words_q(packet_words_q),
        .packet_restart_q(packet_restart_q),
        .word_valid_q(buffer_valid_q),
        .word_data_q(buffer_data_q),
        .word_take_q(buffer_take_q),
        .commit_q(commit_q),
        .status_request(status_request),
        .snapshot_request(snapshot_request),
        .snapshot_busy(snapshot_busy),
        .snapshot_done(snapshot_done),
        .acq_state(sys_status[182:180]),
        .peak_found(sys_status[179]),
        .peak_search(sys_status[178]),
        .peak_bin(sys_status[177:176]),
        .peak_phase(sys_status[175:168]),
        .tracking_i(sys_status[167]),
        .tracking_q(sys_status[166]),
        .locked_i(sys_status[165]),
        .locked_q(sys_status[164]),
        .loop_latency(sys_status[163:160]),
        .peak_energy(sys_status[159:128]),
        .carrier_word(sys_status[127:96]),
        .rate_i(sys_status[95:64]),
        .rate_q(sys_status[63:32]),
        .fifo_drops(sys_status[31:16]),
        .start_count(sys_status[15:0]),
        .rx_errors(rx_errors),
        .drops_i(drops_i),
        .drops_q(drops_q)
    );

endmodule
