// Transmit side of the host link. At each packet boundary it picks a status
// packet if one is due, else a symbol packet, the other channel first, and
// sends its header and payload through one output register. A symbol packet
// is committed to its buffer when the host takes its last word.
module packet_tx #(
    parameter HYPOTHESES = 48
) (
    input             clk,
    input             rst_n,
    output reg [31:0] host_tx_data,
    output reg        host_tx_valid,
    input             host_tx_ready,
    input      [4:0]  packet_words_i,
    input             packet_restart_i,
    input             word_valid_i,
    input      [31:0] word_data_i,
    output            word_take_i,
    output            commit_i,
    input      [4:0]  packet_words_q,
    input             packet_restart_q,
    input             word_valid_q,
    input      [31:0] word_data_q,
    output            word_take_q,
    output            commit_q,
    input             status_request,
    output reg        snapshot_request,
    input             snapshot_busy,
    input             snapshot_done,
    input      [2:0]  acq_state,
    input             peak_found,
    input             peak_search,
    input      [1:0]  peak_bin,
    input      [7:0]  peak_phase,
    input             tracking_i,
    input             tracking_q,
    input             locked_i,
    input             locked_q,
    input      [3:0]  loop_latency,
    input      [31:0] peak_energy,
    input      [31:0] carrier_word,
    input      [31:0] rate_i,
    input      [31:0] rate_q,
    input      [15:0] fifo_drops,
    input      [15:0] start_count,
    input      [15:0] rx_errors,
    input      [15:0] drops_i,
    input      [15:0] drops_q
);

    localparam STATE_IDLE = 3'd0;
    localparam STATE_SYMBOL = 3'd1;
    localparam STATE_STATUS = 3'd2;
    localparam STATE_LAST = 3'd3;
    localparam STATE_GAP = 3'd4;

    localparam [7:0] HYPOTHESES_FIELD = HYPOTHESES;

    reg  [2:0]  state;
    reg         channel;
    reg         last_channel;
    reg         status_packet;
    reg  [4:0]  remaining;
    reg  [2:0]  status_index;
    reg         link_restart_i;
    reg         link_restart_q;
    reg         status_wanted;
    reg         status_asked;
    reg         status_arrived;
    reg  [15:0] sent_rx_errors;
    reg  [15:0] sent_drops_i;
    reg  [15:0] sent_drops_q;

    wire        load;
    wire        transfer;
    wire        status_due;
    wire        other_ready;
    wire        same_ready;
    wire        next_channel;
    wire [4:0]  next_words;
    wire        next_restart;
    wire        next_link_restart;
    wire [3:0]  symbol_type;
    wire [31:0] symbol_header;
    wire [31:0] status_header;
    wire        word_valid;
    wire [31:0] word_data;
    wire        take;
    wire        sending_status;
    reg  [31:0] status_word;

    assign transfer = host_tx_valid & host_tx_ready;
    assign load = ~host_tx_valid | host_tx_ready;

    // Packet choice
    assign status_due = status_wanted & status_arrived;
    assign other_ready = last_channel ? (packet_words_i != 5'd0) : (packet_words_q != 5'd0);
    assign same_ready = last_channel ? (packet_words_q != 5'd0) : (packet_words_i != 5'd0);
    assign next_channel = other_ready ? ~last_channel : last_channel;
    assign next_words = next_channel ? packet_words_q : packet_words_i;
    assign next_restart = next_channel ? packet_restart_q : packet_restart_i;
    assign next_link_restart = next_channel ? link_restart_q : link_restart_i;

    // Headers
    assign symbol_type = next_channel ? 4'd2 : 4'd1;
    assign symbol_header = {4'hA, symbol_type, 3'd0, next_words, next_restart, next_link_restart, 14'd0};
    assign status_header = {4'hA, 4'd3, 8'd8, 16'd0};

    // Payload sources
    assign word_valid = channel ? word_valid_q : word_valid_i;
    assign word_data = channel ? word_data_q : word_data_i;
    assign take = (state == STATE_SYMBOL) & load & word_valid;
    assign word_take_i = take & ~channel;
    assign word_take_q = take & channel;
    assign commit_i = (state == STATE_LAST) & ~status_packet & ~channel & transfer;
    assign commit_q = (state == STATE_LAST) & ~status_packet & channel & transfer;

    always @(*) begin
        case (status_index)
            3'd0: status_word = {HYPOTHESES_FIELD, loop_latency, locked_q, locked_i, tracking_q, tracking_i, peak_phase, peak_bin, 1'b0, peak_search, peak_found, acq_state};
            3'd1: status_word = peak_energy;
            3'd2: status_word = carrier_word;
            3'd3: status_word = rate_i;
            3'd4: status_word = rate_q;
            3'd5: status_word = {start_count, fifo_drops};
            3'd6: status_word = {16'd0, sent_rx_errors};
            default: status_word = {sent_drops_q, sent_drops_i};
        endcase
    end

    // Packet sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            channel <= 1'b0;
            last_channel <= 1'b1;
            status_packet <= 1'b0;
            remaining <= 5'd0;
            status_index <= 3'd0;
            link_restart_i <= 1'b1;
            link_restart_q <= 1'b1;
            host_tx_valid <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (status_due) begin
                        host_tx_valid <= 1'b1;
                        status_packet <= 1'b1;
                        status_index <= 3'd0;
                        state <= STATE_STATUS;
                    end else if (other_ready | same_ready) begin
                        host_tx_valid <= 1'b1;
                        status_packet <= 1'b0;
                        channel <= next_channel;
                        last_channel <= next_channel;
                        remaining <= next_words;
                        if (next_channel) begin
                            link_restart_q <= 1'b0;
                        end else begin
                            link_restart_i <= 1'b0;
                        end
                        state <= STATE_SYMBOL;
                    end
                end
                STATE_SYMBOL: begin
                    if (load) begin
                        host_tx_valid <= word_valid;
                    end
                    if (take) begin
                        remaining <= remaining - 5'd1;
                        if (remaining == 5'd1) begin
                            state <= STATE_LAST;
                        end
                    end
                end
                STATE_STATUS: begin
                    if (load) begin
                        status_index <= status_index + 3'd1;
                        if (status_index == 3'd7) begin
                            state <= STATE_LAST;
                        end
                    end
                end
                // One idle cycle after each packet lets the buffers' registered
                // packet figures catch up with the commit.
                STATE_LAST: begin
                    if (transfer) begin
                        host_tx_valid <= 1'b0;
                        state <= STATE_GAP;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Output word
    always @(posedge clk) begin
        if (state == STATE_IDLE) begin
            host_tx_data <= status_due ? status_header : symbol_header;
        end else if (state == STATE_STATUS) begin
            if (load) begin
                host_tx_data <= status_word;
            end
        end else if (take) begin
            host_tx_data <= word_data;
        end
    end

    // Status requests
    // A request while one is pending is merged with it. The snapshot is asked
    // for only while no status packet is being sent, so that its copy holds
    // still under the payload.
    assign sending_status = status_packet & ((state == STATE_STATUS) | (state == STATE_LAST));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_wanted <= 1'b0;
            status_asked <= 1'b0;
            status_arrived <= 1'b0;
            snapshot_request <= 1'b0;
        end else begin
            snapshot_request <= 1'b0;
            if ((state == STATE_IDLE) & status_due) begin
                status_wanted <= 1'b0;
                status_asked <= 1'b0;
                status_arrived <= 1'b0;
            end else begin
                if (status_wanted & ~status_asked & ~snapshot_busy & ~sending_status) begin
                    status_asked <= 1'b1;
                    snapshot_request <= 1'b1;
                end
                if (status_asked & snapshot_done) begin
                    status_arrived <= 1'b1;
                end
            end
            if (status_request) begin
                status_wanted <= 1'b1;
            end
        end
    end

    // Status fields of clk_sys, as read with the header
    always @(posedge clk) begin
        if ((state == STATE_IDLE) & status_due) begin
            sent_rx_errors <= rx_errors;
            sent_drops_i <= drops_i;
            sent_drops_q <= drops_q;
        end
    end

endmodule
