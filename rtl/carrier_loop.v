// The carrier loop turns both channels' prompt dumps into the carrier NCO
// word. Each channel's dump gives a cross product that is kept until its next
// dump, and each lead dump weighs the lead's product against the other
// channel's latest one. The word is written exactly eight edges after the
// edge that loaded the lead dump.
module carrier_loop (
    input             clk,
    input             rst_n,
    input      [31:0] carrier_nominal,
    input      [31:0] bin_step,
    input       [4:0] carrier_kp_shift,
    input       [4:0] carrier_ki_shift,
    input       [4:0] disc_shift,
    input       [7:0] power_ratio,
    input             lead_q,
    input             dump_i,
    input      [23:0] dump_real_i,
    input      [23:0] dump_imag_i,
    input             tracking_i,
    input             dump_q,
    input      [23:0] dump_real_q,
    input      [23:0] dump_imag_q,
    input             tracking_q,
    input             search_start,
    input             handoff_lead,
    input       [1:0] handoff_bin,
    output reg [31:0] carrier_word,
    output reg  [3:0] loop_latency
);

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

    // The loop holds from a search start, and from a reset, until the lead
    // hand-off.
    reg hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hold <= 1'b1;
        else if (search_start)
            hold <= 1'b1;
        else if (handoff_lead)
            hold <= 1'b0;
    end

    wire lead_dump = lead_q ? dump_q : dump_i;
    wire lead_tracking = lead_q ? tracking_q : tracking_i;
    wire other_tracking = lead_q ? tracking_i : tracking_q;
    wire accept = lead_dump && lead_tracking && !hold && !search_start;

    // Cross product of each channel
    wire  [1:0] channel_dump = {dump_q, dump_i};
    wire [47:0] channel_real = {dump_real_q, dump_real_i};
    wire [47:0] channel_imag = {dump_imag_q, dump_imag_i};
    reg  [23:0] cross_product [0:1];

    genvar channel;
    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : g_channel
            reg               scaled_valid;
            reg signed [11:0] scaled_real;
            reg signed [11:0] scaled_imag;
            reg               partial_valid;
            reg signed [18:0] partial_low;
            reg signed [17:0] partial_high;

            wire [11:0] real_value = shift_saturate12(channel_real[24 * channel +: 24], disc_shift);
            wire [11:0] imag_value = shift_saturate12(channel_imag[24 * channel +: 24], disc_shift);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    scaled_valid <= 1'b0;
                    scaled_real <= 12'd0;
                    scaled_imag <= 12'd0;
                end else begin
                    scaled_valid <= channel_dump[channel];
                    if (channel_dump[channel]) begin
                        scaled_real <= real_value;
                        scaled_imag <= imag_value;
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    partial_valid <= 1'b0;
                    partial_low <= 19'd0;
                    partial_high <= 18'd0;
                end else begin
                    partial_valid <= scaled_valid;
                    if (scaled_valid) begin
                        partial_low <= scaled_real * $signed({1'b0, scaled_imag[5:0]});
                        partial_high <= scaled_real * $signed(scaled_imag[11:6]);
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    cross_product[channel] <= 24'd0;
                else if (partial_valid)
                    cross_product[channel] <= $signed({partial_high, 6'd0}) + {{5{partial_low[18]}}, partial_low};
            end
        end
    endgenerate

    // Lead pipeline valid bits, dropped at a search start
    reg [6:0] stage_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 7'd0;
        else if (search_start)
            stage_valid <= 7'd0;
        else
            stage_valid <= {stage_valid[5:0], accept};
    end

    // Weight of the other channel
    wire [23:0] cross_lead = lead_q ? cross_product[1] : cross_product[0];
    wire [23:0] cross_other = lead_q ? cross_product[0] : cross_product[1];
    wire  [7:0] weight = other_tracking ? power_ratio : 8'd0;

    reg signed [23:0] lead_term;
    reg signed [27:0] weight_low;
    reg signed [27:0] weight_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_term <= 24'd0;
            weight_low <= 28'd0;
            weight_high <= 28'd0;
        end else if (stage_valid[2]) begin
            lead_term <= cross_lead;
            weight_low <= $signed(cross_other) * $signed({1'b0, weight[3:0]});
            weight_high <= $signed(cross_other) * $signed({1'b0, weight[7:4]});
        end
    end

    // Q terms count negative
    reg signed [23:0] lead_signed;
    reg signed [31:0] weighted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_signed <= 24'd0;
            weighted <= 32'd0;
        end else if (stage_valid[3]) begin
            lead_signed <= lead_q ? 24'd0 - lead_term : lead_term;
            weighted <= $signed({weight_high, 4'd0}) + {{4{weight_low[27]}}, weight_low};
        end
    end

    reg signed [23:0] carrier_error;
    wire signed [31:0] weighted_signed = lead_q ? weighted : 32'd0 - weighted;
    wire signed [31:0] error_sum = $signed({lead_signed, 8'd0}) + weighted_signed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            carrier_error <= 24'd0;
        else if (stage_valid[4])
            carrier_error <= error_sum[31:8];
    end

    // Loop filter
    wire [31:0] loop_integral;
    wire [31:0] loop_proportional;
    reg  [31:0] offset;

    always @(*) begin
        case (handoff_bin)
            2'd0: offset = 32'd0 - bin_step;
            2'd1: offset = 32'd0;
            2'd2: offset = bin_step;
            default: offset = {bin_step[30:0], 1'b0};
        endcase
    end

    wire [31:0] handoff_word = carrier_nominal + offset;
    wire [31:0] load_word = search_start ? carrier_nominal : handoff_word;

    loop_filter #(
        .ERROR_WIDTH (24)
    ) u_loop (
        .clk                (clk),
        .rst_n              (rst_n),
        .update             (stage_valid[5]),
        .error              (carrier_error),
        .integral_shift     (carrier_ki_shift),
        .proportional_shift (carrier_kp_shift),
        .load               (search_start || handoff_lead),
        .load_value         (load_word),
        .integral           (loop_integral),
        .proportional       (loop_proportional)
    );

    wire word_update = stage_valid[6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            carrier_word <= 32'd0;
        else if (search_start || handoff_lead)
            carrier_word <= load_word;
        else if (word_update)
            carrier_word <= loop_integral + loop_proportional;
    end

    // Latency measurement. A measurement starts only at a lead dump that finds
    // no earlier update in the pipeline, so that the next update is its own.
    reg       measuring;
    reg [3:0] edge_count;

    wire measure_start = accept && (stage_valid[5:0] == 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measuring <= 1'b0;
            edge_count <= 4'd0;
            loop_latency <= 4'd0;
        end else begin
            if (measuring && word_update)
                loop_latency <= edge_count + 4'd1;

            if (search_start) begin
                measuring <= 1'b0;
            end else if (measure_start) begin
                measuring <= 1'b1;
                edge_count <= 4'd1;
            end else if (word_update) begin
                measuring <= 1'b0;
            end else if (measuring && edge_count != 4'd15) begin
                edge_count <= edge_count + 4'd1;
            end
        end
    end

    // Update latency, where a search start or a reset in between drops the
    // update. disable iff covers only the cycles in which the reset is low,
    // so the look-back needs the reset high in each of its cycles as well.
    property update_after_dump;
        @(posedge clk) disable iff (!rst_n)
        $past(accept, 7) && !$past(search_start, 1) && !$past(search_start, 2) && !$past(search_start, 3)
            && !$past(search_start, 4) && !$past(search_start, 5) && !$past(search_start, 6)
            && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
            && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7)
            |-> word_update;
    endproperty

    property dump_before_update;
        @(posedge clk) disable iff (!rst_n)
        word_update |-> $past(accept, 7);
    endproperty

    update_after_dump_check: assert property (update_after_dump);
    dump_before_update_check: assert property (dump_before_update);

endmodule
