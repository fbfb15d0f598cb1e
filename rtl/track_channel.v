// A tracking channel correlates the derotated sample with early, prompt and
// late replicas of its code, closes the code loop, keeps the lock indicator
// and packs soft symbols. A hand-off copies the searcher's replica, advances
// the copy by the searcher delay with a doubled NCO word and by the slew in
// extra half-chip steps, and then starts tracking. Symbols run from the first
// symbol start after that.
module track_channel #(
    parameter CHANNEL = 0
) (
    input             clk,
    input             rst_n,
    input       [9:0] y_i,
    input       [9:0] y_q,

    input      [17:0] taps_a,
    input      [17:0] taps_b,
    input             gold,
    input      [17:0] seed_a,
    input      [17:0] seed_b,
    input      [17:0] code_length,
    input      [31:0] rate,
    input      [15:0] chips_per_symbol,
    input       [4:0] symbol_shift,
    input       [4:0] code_kp_shift,
    input       [4:0] code_ki_shift,
    input       [4:0] dll_shift,
    input       [7:0] lock_threshold,

    input             stop,
    input             handoff,
    input      [17:0] ho_state_a,
    input      [17:0] ho_state_b,
    input      [17:0] ho_index,
    input             ho_half,
    input      [15:0] ho_symbol,
    input      [15:0] ho_size,
    input             ho_prompt,
    input             ho_late,
    input      [15:0] ho_low,
    input      [15:0] ho_high,
    input             ho_carry,
    input             ho_strobe,
    input       [9:0] ho_slew,

    output reg        tracking,
    output reg        locked,
    output     [31:0] rate_used,
    output reg        dump,
    output     [23:0] dump_real,
    output     [23:0] dump_imag,
    output            word_valid,
    output     [31:0] word,
    output            word_restart,
    input             word_full,
    output            word_dropped
);

    // One doubled cycle makes up the copy, which is one update behind the
    // replica, and six more advance the code by the searcher delay.
    localparam ADVANCE_CYCLES = 3'd7;

    function [11:0] shift_saturate12;
        input [23:0] value;
        input  [4:0] shift;
        reg   [23:0] shifted;
        begin
            shifted = $signed(value) >>> shift;
            if (&shifted[23:11] || ~|shifted[23:11])
                shift_saturate12 = shifted[11:0];
            else if (shifted[23])
                shift_saturate12 = 12'h800;
            else
                shift_saturate12 = 12'h7ff;
        end
    endfunction

    function [7:0] shift_saturate8;
        input [23:0] value;
        input  [4:0] shift;
        reg   [23:0] shifted;
        begin
            shifted = $signed(value) >>> shift;
            if (&shifted[23:7] || ~|shifted[23:7])
                shift_saturate8 = shifted[7:0];
            else if (shifted[23])
                shift_saturate8 = 8'h80;
            else
                shift_saturate8 = 8'h7f;
        end
    endfunction

    // Taps, seeds and length are taken only at a hand-off, so that a change
    // while tracking waits for the next acquisition.
    reg [17:0] code_taps_a;
    reg [17:0] code_taps_b;
    reg        code_gold;
    reg [17:0] code_seed_a;
    reg [17:0] code_seed_b;
    reg [17:0] code_length_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_taps_a <= 18'd0;
            code_taps_b <= 18'd0;
            code_gold <= 1'b0;
            code_seed_a <= 18'd0;
            code_seed_b <= 18'd0;
            code_length_held <= 18'd0;
        end else if (handoff) begin
            code_taps_a <= taps_a;
            code_taps_b <= taps_b;
            code_gold <= gold;
            code_seed_a <= seed_a;
            code_seed_b <= seed_b;
            code_length_held <= code_length;
        end
    end

    // Hand-off sequence
    reg       handing_off;
    reg [2:0] advance_count;
    reg [9:0] slew_count;
    wire      strobe;

    wire advancing = handing_off && (advance_count != 3'd0);
    wire slewing = handing_off && (advance_count == 3'd0) && (slew_count != 10'd0);
    wire extra_step = slewing && !strobe;
    wire handoff_done = handing_off && (advance_count == 3'd0) && (slew_count == 10'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            handing_off <= 1'b0;
            advance_count <= 3'd0;
            slew_count <= 10'd0;
            tracking <= 1'b0;
        end else if (stop) begin
            handing_off <= 1'b0;
            advance_count <= 3'd0;
            slew_count <= 10'd0;
            tracking <= 1'b0;
        end else if (handoff) begin
            handing_off <= 1'b1;
            advance_count <= ADVANCE_CYCLES;
            slew_count <= ho_slew;
            tracking <= 1'b0;
        end else begin
            if (advancing)
                advance_count <= advance_count - 3'd1;
            if (extra_step)
                slew_count <= slew_count - 10'd1;
            if (handoff_done) begin
                handing_off <= 1'b0;
                tracking <= 1'b1;
            end
        end
    end

    // Code NCO
    reg  [31:0] nco_word;

    code_nco u_nco (
        .clk         (clk),
        .rst_n       (rst_n),
        .run         (1'b1),
        .twice       (advancing),
        .word        (nco_word),
        .clear       (1'b0),
        .load        (handoff),
        .load_low    (ho_low),
        .load_high   (ho_high),
        .load_carry  (ho_carry),
        .load_strobe (ho_strobe),
        .low         (),
        .high        (),
        .carry       (),
        .strobe      (strobe)
    );

    // Code generator and early, prompt and late chips
    wire        step = strobe || extra_step;
    wire        half;
    wire        symbol_first;
    wire        early;
    reg         prompt;
    reg         late;

    code_gen u_code (
        .clk              (clk),
        .rst_n            (rst_n),
        .step             (step),
        .restart          (1'b0),
        .taps_a           (code_taps_a),
        .taps_b           (code_taps_b),
        .gold             (code_gold),
        .seed_a           (code_seed_a),
        .seed_b           (code_seed_b),
        .code_length      (code_length_held),
        .chips_per_symbol (chips_per_symbol),
        .load             (handoff),
        .load_a           (ho_state_a),
        .load_b           (ho_state_b),
        .load_index       (ho_index),
        .load_half        (ho_half),
        .load_symbol      (ho_symbol),
        .load_size        (ho_size),
        .state_a          (),
        .state_b          (),
        .index            (),
        .half             (half),
        .symbol_count     (),
        .symbol_size      (),
        .symbol_first     (symbol_first),
        .chip             (early)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prompt <= 1'b0;
            late <= 1'b0;
        end else if (handoff) begin
            prompt <= ho_prompt;
            late <= ho_late;
        end else if (step) begin
            prompt <= early;
            late <= prompt;
        end
    end

    // The prompt chip enters a new symbol at the step that leaves the first
    // half of the early chip at a symbol start.
    wire boundary = step && symbol_first && !half;

    // Symbol start after tracking begins
    reg started;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            started <= 1'b0;
        else if (stop || handoff)
            started <= 1'b0;
        else if (boundary && tracking)
            started <= 1'b1;
    end

    // A stop takes effect in its own cycle. Dumps loaded before it still
    // give their symbols and code loop updates.
    wire dump_now = boundary && tracking && started && !stop;

    // Correlators
    // The early and late correlators take the data axis alone, which is all
    // the code discriminator reads.
    reg [23:0] early_data;
    reg [23:0] prompt_real;
    reg [23:0] prompt_imag;
    reg [23:0] late_data;

    wire [23:0] sample_real = {{14{y_i[9]}}, y_i};
    wire [23:0] sample_imag = {{14{y_q[9]}}, y_q};
    wire [23:0] sample_data = (CHANNEL == 0) ? sample_real : sample_imag;

    // Chip 1 subtracts the sample as its inverse plus one
    wire [23:0] early_data_sum = early_data + (sample_data ^ {24{early}}) + {23'd0, early};
    wire [23:0] prompt_real_sum = prompt_real + (sample_real ^ {24{prompt}}) + {23'd0, prompt};
    wire [23:0] prompt_imag_sum = prompt_imag + (sample_imag ^ {24{prompt}}) + {23'd0, prompt};
    wire [23:0] late_data_sum = late_data + (sample_data ^ {24{late}}) + {23'd0, late};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_data <= 24'd0;
            prompt_real <= 24'd0;
            prompt_imag <= 24'd0;
            late_data <= 24'd0;
        end else begin
            early_data <= boundary ? 24'd0 : early_data_sum;
            prompt_real <= boundary ? 24'd0 : prompt_real_sum;
            prompt_imag <= boundary ? 24'd0 : prompt_imag_sum;
            late_data <= boundary ? 24'd0 : late_data_sum;
        end
    end

    // Prompt dump
    reg [23:0] dump_early;
    reg [23:0] dump_prompt_real;
    reg [23:0] dump_prompt_imag;
    reg [23:0] dump_late;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump <= 1'b0;
            dump_early <= 24'd0;
            dump_prompt_real <= 24'd0;
            dump_prompt_imag <= 24'd0;
            dump_late <= 24'd0;
        end else begin
            dump <= dump_now;
            if (dump_now) begin
                dump_early <= early_data_sum;
                dump_prompt_real <= prompt_real_sum;
                dump_prompt_imag <= prompt_imag_sum;
                dump_late <= late_data_sum;
            end
        end
    end

    assign dump_real = dump_prompt_real;
    assign dump_imag = dump_prompt_imag;

    // Soft symbol
    wire [23:0] data_axis = (CHANNEL == 0) ? dump_prompt_real : dump_prompt_imag;
    wire  [7:0] symbol_value = shift_saturate8(data_axis, symbol_shift);
    reg         symbol_valid;
    reg   [7:0] symbol;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_valid <= 1'b0;
            symbol <= 8'd0;
        end else begin
            symbol_valid <= dump;
            if (dump)
                symbol <= symbol_value;
        end
    end

    // Lock indicator
    // Symbols that finish after a stop leave the cleared lock state alone.
    reg  [3:0] lock_count;
    wire [7:0] magnitude = symbol[7] ? 8'd0 - symbol : symbol;
    wire       above_threshold = (magnitude >= lock_threshold);
    wire [3:0] lock_next = above_threshold ? lock_count + {3'd0, (lock_count != 4'd15)} : lock_count - {3'd0, (lock_count != 4'd0)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_count <= 4'd0;
            locked <= 1'b0;
        end else if (stop || handoff) begin
            lock_count <= 4'd0;
            locked <= 1'b0;
        end else if (symbol_valid && tracking) begin
            lock_count <= lock_next;
            if (lock_next == 4'd15)
                locked <= 1'b1;
            if (lock_next == 4'd0)
                locked <= 1'b0;
        end
    end

    symbol_packer u_packer (
        .clk          (clk),
        .rst_n        (rst_n),
        .symbol_valid (symbol_valid),
        .symbol       (symbol),
        .word_full    (word_full),
        .word_valid   (word_valid),
        .word         (word),
        .word_restart (word_restart),
        .word_dropped (word_dropped)
    );

    // Code discriminator inputs
    reg        scaled_valid;
    reg [11:0] scaled_early;
    reg [11:0] scaled_prompt;
    reg [11:0] scaled_late;

    wire [11:0] early_value = shift_saturate12(dump_early, dll_shift);
    wire [11:0] prompt_value = shift_saturate12(data_axis, dll_shift);
    wire [11:0] late_value = shift_saturate12(dump_late, dll_shift);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
            scaled_early <= 12'd0;
            scaled_prompt <= 12'd0;
            scaled_late <= 12'd0;
        end else begin
            scaled_valid <= dump;
            if (dump) begin
                scaled_early <= early_value;
                scaled_prompt <= prompt_value;
                scaled_late <= late_value;
            end
        end
    end

    // Early minus late
    reg               difference_valid;
    reg signed [12:0] difference;
    reg signed [11:0] factor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
            difference <= 13'd0;
            factor <= 12'd0;
        end else begin
            difference_valid <= scaled_valid;
            if (scaled_valid) begin
                difference <= $signed({scaled_early[11], scaled_early}) - $signed({scaled_late[11], scaled_late});
                factor <= scaled_prompt;
            end
        end
    end

    // Partial products over the low and high six bits of the prompt
    reg               partial_valid;
    reg signed [19:0] partial_low;
    reg signed [18:0] partial_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_low <= 20'd0;
            partial_high <= 19'd0;
        end else begin
            partial_valid <= difference_valid;
            if (difference_valid) begin
                partial_low <= difference * $signed({1'b0, factor[5:0]});
                partial_high <= difference * $signed(factor[11:6]);
            end
        end
    end

    // Product
    reg               product_valid;
    reg signed [24:0] product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product <= 25'd0;
        end else begin
            product_valid <= partial_valid;
            if (partial_valid)
                product <= $signed({partial_high, 6'd0}) + {{5{partial_low[19]}}, partial_low};
        end
    end

    // Code error
    // The error waits here one cycle, so that the code word follows the dump
    // by eight edges, as the carrier word does.
    reg               error_valid;
    reg signed [24:0] code_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            code_error <= 25'd0;
        end else begin
            error_valid <= product_valid;
            if (product_valid)
                code_error <= product;
        end
    end

    // Code loop filter and NCO word
    wire [31:0] loop_integral;
    wire [31:0] loop_proportional;
    reg  [31:0] loop_sum;

    loop_filter #(
        .ERROR_WIDTH (25)
    ) u_loop (
        .clk                (clk),
        .rst_n              (rst_n),
        .update             (error_valid),
        .error              (code_error),
        .integral_shift     (code_ki_shift),
        .proportional_shift (code_kp_shift),
        .load               (handoff),
        .load_value         (32'd0),
        .integral           (loop_integral),
        .proportional       (loop_proportional)
    );

    // The word takes the rate at once at a hand-off, so that the copy runs
    // with the replica's word from its first cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_sum <= 32'd0;
            nco_word <= 32'd0;
        end else if (handoff) begin
            loop_sum <= 32'd0;
            nco_word <= rate;
        end else begin
            loop_sum <= loop_integral + loop_proportional;
            nco_word <= rate + loop_sum;
        end
    end

    assign rate_used = nco_word;

endmodule
