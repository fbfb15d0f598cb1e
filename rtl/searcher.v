// Acquisition searcher.
// A search loads the channel's code into the replica (unless it repeats a
// missed one), lets the tap delay line fill and runs passes of dwells
// against the four bins, holding the replica for HYPOTHESES strobes after
// each pass. The peak scan then reads every written energy, and a peak at
// or above threshold hands the replica's state to the channel.
module searcher #(
    parameter HYPOTHESES = 48
) (
    input                       clk,
    input                       rst_n,
    input                       both_rst_n,

    // Configuration
    input                [31:0] bin_step,
    input                 [2:0] dwell_code,
    input                 [3:0] energy_shift,
    input                 [7:0] dwells_m1,
    input                 [7:0] passes,
    input                       lead_q,
    input                [31:0] threshold,
    input                [17:0] taps_a_i,
    input                [17:0] taps_b_i,
    input                       gold_i,
    input                [17:0] seed_a_i,
    input                [17:0] seed_b_i,
    input                [17:0] code_length_i,
    input                [31:0] rate_i,
    input                [15:0] chips_per_symbol_i,
    input                [17:0] taps_a_q,
    input                [17:0] taps_b_q,
    input                       gold_q,
    input                [17:0] seed_a_q,
    input                [17:0] seed_b_q,
    input                [17:0] code_length_q,
    input                [31:0] rate_q,
    input                [15:0] chips_per_symbol_q,
    input                [15:0] start_count,
    input                       config_loaded,

    // Bins
    output reg          [127:0] bin_words,
    output reg                  bin_clear,
    output     [HYPOTHESES-1:0] bin_taps,
    output reg                  bin_restart,
    output reg                  bin_dump,
    output reg                  bin_first,
    output reg            [7:0] bin_base,
    output reg            [2:0] bin_dwell_shift,
    output reg            [3:0] bin_energy_shift,
    output reg                  scan_read,
    output reg            [7:0] scan_address,
    input               [127:0] scan_energy,

    // Hand-off
    output                      search_start,
    output                      handoff_i,
    output                      handoff_q,
    output                      handoff_lead,
    output reg            [1:0] handoff_bin,
    output               [17:0] ho_state_a,
    output               [17:0] ho_state_b,
    output               [17:0] ho_index,
    output                      ho_half,
    output               [15:0] ho_symbol,
    output               [15:0] ho_size,
    output                      ho_prompt,
    output                      ho_late,
    output               [15:0] ho_low,
    output               [15:0] ho_high,
    output                      ho_carry,
    output                      ho_strobe,
    output reg            [9:0] ho_slew,

    // Status
    output reg            [2:0] acq_state,
    output reg                  peak_found,
    output reg                  peak_search,
    output reg            [1:0] peak_bin,
    output reg            [7:0] peak_phase,
    output reg           [31:0] peak_energy
);

    localparam integer PASS_COUNT = 256 / HYPOTHESES;
    localparam [4:0] MAX_PASSES = PASS_COUNT[4:0];
    localparam [8:0] PASS_SPAN = HYPOTHESES;

    // The last write of a drain enters the RAM HYPOTHESES + 7 edges after
    // the dump, and the scan's first read follows four edges later.
    localparam DRAIN_CYCLES = HYPOTHESES + 8;

    localparam [3:0] IDLE    = 4'd0;
    localparam [3:0] LOAD    = 4'd1;
    localparam [3:0] START   = 4'd2;
    localparam [3:0] FILL    = 4'd3;
    localparam [3:0] DWELL   = 4'd4;
    localparam [3:0] HOLD    = 4'd5;
    localparam [3:0] DRAIN   = 4'd6;
    localparam [3:0] SCAN    = 4'd7;
    localparam [3:0] FLUSH   = 4'd8;
    localparam [3:0] DECIDE  = 4'd9;
    localparam [3:0] HANDOFF = 4'd10;

    localparam [2:0] ACQ_IDLE      = 3'd0;
    localparam [2:0] FIRST_SEARCH  = 3'd1;
    localparam [2:0] SECOND_SEARCH = 3'd2;
    localparam [2:0] TRACKING      = 3'd3;
    localparam [2:0] FIRST_MISSED  = 3'd4;
    localparam [2:0] SECOND_MISSED = 3'd5;

    reg  [3:0] phase;
    reg        fresh;
    reg        searched_q;
    reg        retain;
    reg        transfer_seen;
    reg        searched_transfer;
    reg        start_parity;
    reg        start_pending;

    reg  [5:0] strobe_count;
    reg [11:0] sample_count;
    reg  [7:0] dwell_index;
    reg  [3:0] pass_index;
    reg  [6:0] drain_wait;

    reg [11:0] dwell_limit;
    reg  [7:0] dwell_last;
    reg  [3:0] pass_last;
    reg  [8:0] entries;
    reg [31:0] threshold_used;

    reg  [3:0] scan_valid;
    reg        pair_valid;
    reg        candidate_valid;
    reg [31:0] best_energy;
    reg  [1:0] best_bin;
    reg  [7:0] best_address;

    reg [17:0] replica_taps_a;
    reg [17:0] replica_taps_b;
    reg        replica_gold;
    reg [17:0] replica_seed_a;
    reg [17:0] replica_seed_b;
    reg [17:0] replica_length;
    reg [31:0] replica_rate;

    wire strobe;
    wire chip;

    wire start_loaded = (start_count[0] != start_parity);
    wire start_new = start_pending || start_loaded;
    wire rate_zero = (replica_rate == 32'd0);
    wire strobe_last = (strobe_count == HYPOTHESES - 1);
    wire dwell_end = (sample_count == dwell_limit);
    wire found = (best_energy >= threshold_used) && !rate_zero;
    wire scan_busy = scan_read || (scan_valid != 4'd0) || pair_valid || candidate_valid;

    // Replica control
    wire replica_restart = (phase == START) && fresh;
    wire replica_step = strobe && (phase != HOLD) && !replica_restart;

    // Configuration transfers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            transfer_seen <= 1'b0;
        else
            transfer_seen <= config_loaded;
    end

    // Waiting start
    // A start transfer raises the start count by exactly one, so a change of
    // its lowest bit marks one. The flag is crossing state and survives a
    // lone clk_smp reset. It clears only in the LOAD that follows IDLE, so a
    // start that a lone reset cuts off in between begins after the reset.
    wire second_load = (acq_state == SECOND_SEARCH) && fresh;
    wire start_begun = (phase == LOAD) && !second_load;

    always @(posedge clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            start_parity <= 1'b0;
            start_pending <= 1'b0;
        end else begin
            start_parity <= start_count[0];
            start_pending <= start_loaded || (start_pending && !start_begun);
        end
    end

    // Retention of a missed search
    // Any configuration transfer from a search's LOAD to the next start ends
    // the retention. A start's own transfer is seen in the LOAD that it
    // begins, after the replica has taken the applied configuration, so
    // only a transfer seen outside LOAD counts.
    wire search_transfer = searched_transfer || (transfer_seen && phase != LOAD);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            searched_transfer <= 1'b0;
        else if (phase == LOAD)
            searched_transfer <= 1'b0;
        else if (transfer_seen)
            searched_transfer <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            retain <= 1'b0;
        else if (phase == DECIDE && !found)
            retain <= !start_new && !search_transfer;
        else if (transfer_seen || (phase == IDLE && start_new))
            retain <= 1'b0;
    end

    // Sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            acq_state <= ACQ_IDLE;
            fresh <= 1'b0;
            searched_q <= 1'b0;
            strobe_count <= 6'd0;
            sample_count <= 12'd0;
            dwell_index <= 8'd0;
            pass_index <= 4'd0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start_new) begin
                        phase <= LOAD;

                        if (retain) begin
                            fresh <= 1'b0;
                            acq_state <= (acq_state == FIRST_MISSED) ? FIRST_SEARCH : SECOND_SEARCH;
                        end else begin
                            fresh <= 1'b1;
                            searched_q <= lead_q;
                            acq_state <= FIRST_SEARCH;
                        end
                    end
                end

                LOAD: begin
                    phase <= START;
                end

                // A search at rate 0 would wait for strobes forever, so it
                // ends at once as missed.
                START: begin
                    strobe_count <= 6'd0;
                    sample_count <= 12'd0;
                    dwell_index <= 8'd0;
                    pass_index <= 4'd0;
                    phase <= rate_zero ? DECIDE : FILL;
                end

                // A repeated search fills too: the replica runs freely here,
                // and the bins' samples are all rotated after the NCO clear.
                FILL: begin
                    if (strobe) begin
                        if (strobe_last) begin
                            strobe_count <= 6'd0;
                            phase <= DWELL;
                        end else begin
                            strobe_count <= strobe_count + 6'd1;
                        end
                    end
                end

                DWELL: begin
                    if (dwell_end) begin
                        sample_count <= 12'd0;

                        if (dwell_index == dwell_last) begin
                            dwell_index <= 8'd0;
                            phase <= HOLD;
                        end else begin
                            dwell_index <= dwell_index + 8'd1;
                        end
                    end else begin
                        sample_count <= sample_count + 12'd1;
                    end
                end

                HOLD: begin
                    if (strobe) begin
                        if (strobe_last) begin
                            strobe_count <= 6'd0;

                            if (pass_index == pass_last) begin
                                phase <= DRAIN;
                            end else begin
                                pass_index <= pass_index + 4'd1;
                                phase <= DWELL;
                            end
                        end else begin
                            strobe_count <= strobe_count + 6'd1;
                        end
                    end
                end

                DRAIN: begin
                    if (drain_wait == 7'd0)
                        phase <= SCAN;
                end

                SCAN: begin
                    if (scan_address == entries[7:0] - 8'd1)
                        phase <= FLUSH;
                end

                FLUSH: begin
                    if (!scan_busy)
                        phase <= DECIDE;
                end

                DECIDE: begin
                    if (found) begin
                        phase <= HANDOFF;
                    end else begin
                        phase <= IDLE;
                        acq_state <= (acq_state == FIRST_SEARCH) ? FIRST_MISSED : SECOND_MISSED;
                    end
                end

                HANDOFF: begin
                    if (acq_state == FIRST_SEARCH) begin
                        acq_state <= SECOND_SEARCH;
                        searched_q <= !searched_q;
                        fresh <= 1'b1;
                        phase <= LOAD;
                    end else begin
                        acq_state <= TRACKING;
                        phase <= IDLE;
                    end
                end

                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // Search settings, taken at each search start
    wire       dwell_code_high = (dwell_code > 3'd5);
    wire [2:0] dwell_shift = dwell_code_high ? 3'd5 : dwell_code;
    wire       passes_high = (passes == 8'd0) || (passes > {3'd0, MAX_PASSES});
    wire [4:0] passes_used = passes_high ? MAX_PASSES : passes[4:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_dwell_shift <= 3'd0;
            bin_energy_shift <= 4'd0;
            dwell_limit <= 12'd0;
            dwell_last <= 8'd0;
            pass_last <= 4'd0;
            entries <= 9'd0;
            threshold_used <= 32'd0;
            bin_words <= 128'd0;
        end else if (phase == LOAD) begin
            bin_dwell_shift <= dwell_shift;
            bin_energy_shift <= energy_shift;
            dwell_limit <= (12'd128 << dwell_shift) - 12'd1;
            dwell_last <= dwells_m1;
            pass_last <= passes_used[3:0] - 4'd1;
            entries <= {4'd0, passes_used} * PASS_SPAN;
            threshold_used <= threshold;
            bin_words <= {bin_step[30:0], 1'b0, bin_step, 32'd0, 32'd0 - bin_step};
        end
    end

    // Replica code, taken only when a search loads the replica afresh. The
    // symbol size follows the channel's live value, as in the channel.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replica_taps_a <= 18'd0;
            replica_taps_b <= 18'd0;
            replica_gold <= 1'b0;
            replica_seed_a <= 18'd0;
            replica_seed_b <= 18'd0;
            replica_length <= 18'd0;
            replica_rate <= 32'd0;
        end else if (phase == LOAD && fresh) begin
            replica_taps_a <= searched_q ? taps_a_q : taps_a_i;
            replica_taps_b <= searched_q ? taps_b_q : taps_b_i;
            replica_gold <= searched_q ? gold_q : gold_i;
            replica_seed_a <= searched_q ? seed_a_q : seed_a_i;
            replica_seed_b <= searched_q ? seed_b_q : seed_b_i;
            replica_length <= searched_q ? code_length_q : code_length_i;
            replica_rate <= searched_q ? rate_q : rate_i;
        end
    end

    // Replica
    code_nco u_replica_nco (
        .clk         (clk),
        .rst_n       (rst_n),
        .run         (1'b1),
        .twice       (1'b0),
        .word        (replica_rate),
        .clear       (replica_restart),
        .load        (1'b0),
        .load_low    (16'd0),
        .load_high   (16'd0),
        .load_carry  (1'b0),
        .load_strobe (1'b0),
        .low         (ho_low),
        .high        (ho_high),
        .carry       (ho_carry),
        .strobe      (strobe)
    );

    code_gen u_replica_code (
        .clk              (clk),
        .rst_n            (rst_n),
        .step             (replica_step),
        .restart          (replica_restart),
        .taps_a           (replica_taps_a),
        .taps_b           (replica_taps_b),
        .gold             (replica_gold),
        .seed_a           (replica_seed_a),
        .seed_b           (replica_seed_b),
        .code_length      (replica_length),
        .chips_per_symbol (searched_q ? chips_per_symbol_q : chips_per_symbol_i),
        .load             (1'b0),
        .load_a           (18'd0),
        .load_b           (18'd0),
        .load_index       (18'd0),
        .load_half        (1'b0),
        .load_symbol      (16'd0),
        .load_size        (16'd0),
        .state_a          (ho_state_a),
        .state_b          (ho_state_b),
        .index            (ho_index),
        .half             (ho_half),
        .symbol_count     (ho_symbol),
        .symbol_size      (ho_size),
        .symbol_first     (),
        .chip             (chip)
    );

    assign ho_strobe = strobe;

    // Tap delay line
    reg [HYPOTHESES-1:1] line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            line <= {(HYPOTHESES - 1){1'b0}};
        else if (replica_step)
            line <= {line[HYPOTHESES-2:1], chip};
    end

    assign bin_taps = {line, chip};
    assign ho_prompt = line[1];
    assign ho_late = line[2];

    // Dwell controls, in step with the taps
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_clear <= 1'b0;
            bin_restart <= 1'b0;
            bin_dump <= 1'b0;
            bin_first <= 1'b0;
            bin_base <= 8'd0;
            drain_wait <= 7'd0;
        end else begin
            bin_clear <= (phase == LOAD);
            bin_restart <= ((phase == FILL) && strobe && strobe_last)
                        || ((phase == DWELL) && dwell_end && (dwell_index != dwell_last))
                        || ((phase == HOLD) && strobe && strobe_last && (pass_index != pass_last));
            bin_dump <= (phase == DWELL) && dwell_end;

            if ((phase == DWELL) && dwell_end)
                bin_first <= (dwell_index == 8'd0);

            if (phase == START)
                bin_base <= 8'd0;
            else if ((phase == HOLD) && strobe && strobe_last)
                bin_base <= bin_base + PASS_SPAN[7:0];

            if ((phase == DWELL) && dwell_end)
                drain_wait <= DRAIN_CYCLES;
            else if (drain_wait != 7'd0)
                drain_wait <= drain_wait - 7'd1;
        end
    end

    // Peak scan reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_read <= 1'b0;
            scan_address <= 8'd0;
            scan_valid <= 4'd0;
        end else begin
            if ((phase == DRAIN) && (drain_wait == 7'd0)) begin
                scan_read <= 1'b1;
                scan_address <= 8'd0;
            end else if (phase == SCAN) begin
                scan_read <= (scan_address != entries[7:0] - 8'd1);
                scan_address <= scan_address + 8'd1;
            end

            scan_valid <= {scan_valid[2:0], scan_read};
        end
    end

    // Read data of the four bins, registered once more before the pair
    // compare. The bins' capture registers stand at their SRAMs, up to 2.3 mm
    // from the searcher, so the wire gets a cycle of its own.
    reg [127:0] scan_energy_q;

    always @(posedge clk)
        scan_energy_q <= scan_energy;

    // Bin pairs, lower bin on equal energies
    wire [31:0] energy_0 = scan_energy_q[31:0];
    wire [31:0] energy_1 = scan_energy_q[63:32];
    wire [31:0] energy_2 = scan_energy_q[95:64];
    wire [31:0] energy_3 = scan_energy_q[127:96];
    wire        pair_upper_0 = (energy_1 > energy_0);
    wire        pair_upper_1 = (energy_3 > energy_2);

    reg [31:0] pair_energy_0;
    reg [31:0] pair_energy_1;
    reg        pair_bin_0;
    reg        pair_bin_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pair_valid <= 1'b0;
        else
            pair_valid <= scan_valid[3];
    end

    always @(posedge clk) begin
        pair_energy_0 <= pair_upper_0 ? energy_1 : energy_0;
        pair_energy_1 <= pair_upper_1 ? energy_3 : energy_2;
        pair_bin_0 <= pair_upper_0;
        pair_bin_1 <= pair_upper_1;
    end

    // Best of the four bins at one address
    wire       candidate_upper = (pair_energy_1 > pair_energy_0);

    reg [31:0] candidate_energy;
    reg  [1:0] candidate_bin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            candidate_valid <= 1'b0;
        else
            candidate_valid <= pair_valid;
    end

    always @(posedge clk) begin
        candidate_energy <= candidate_upper ? pair_energy_1 : pair_energy_0;
        candidate_bin <= candidate_upper ? {1'b1, pair_bin_1} : {1'b0, pair_bin_0};
    end

    // Running peak: a larger energy wins, and on equal energies the lower
    // bin. Addresses come in rising order, so the lower address stays.
    reg  [7:0] scan_item;

    wire candidate_wins = (candidate_energy > best_energy)
                       || ((candidate_energy == best_energy) && (candidate_bin < best_bin));
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_energy <= 32'd0;
            best_bin <= 2'd0;
            best_address <= 8'd0;
            scan_item <= 8'd0;
        end else if (phase == START || phase == DRAIN) begin
            best_energy <= 32'd0;
            best_bin <= 2'd0;
            best_address <= 8'd0;
            scan_item <= 8'd0;
        end else if (candidate_valid) begin
            scan_item <= scan_item + 8'd1;

            if (candidate_wins) begin
                best_energy <= candidate_energy;
                best_bin <= candidate_bin;
                best_address <= scan_item;
            end
        end
    end

    // Result of a search
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_found <= 1'b0;
            peak_search <= 1'b0;
            peak_bin <= 2'd0;
            peak_phase <= 8'd0;
            peak_energy <= 32'd0;
            handoff_bin <= 2'd0;
            ho_slew <= 10'd0;
        end else if (phase == DECIDE) begin
            peak_found <= found;
            peak_search <= (acq_state == SECOND_SEARCH);
            peak_bin <= best_bin;
            peak_phase <= best_address;
            peak_energy <= best_energy;
            handoff_bin <= best_bin;
            ho_slew <= {1'b0, entries} - {2'd0, best_address} + 10'd1;
        end
    end

    // Pulses to the channels and the carrier loop
    assign search_start = (phase == START) && (acq_state == FIRST_SEARCH);
    assign handoff_i = (phase == HANDOFF) && !searched_q;
    assign handoff_q = (phase == HANDOFF) && searched_q;
    assign handoff_lead = (phase == HANDOFF) && (acq_state == FIRST_SEARCH);

endmodule
