// Receive side of the host link. Each header is checked as it arrives. A
// configuration write goes word by word into the shadow and a start raises
// the start count, and both then send the shadow to clk_smp. Status requests
// go to the transmit side, and malformed and unknown packets are dropped and
// counted in rx_errors.
module packet_rx (
    input             clk,
    input             rst_n,
    input      [31:0] host_rx_data,
    input             host_rx_valid,
    output            host_rx_ready,
    input             smp_alive,
    input             config_busy,
    output reg        shadow_write,
    output reg [4:0]  shadow_index,
    output reg [31:0] shadow_data,
    output reg        start_increment,
    output reg        config_send,
    output reg        status_request,
    output reg [15:0] rx_errors
);

    localparam STATE_HEADER = 2'd0;
    localparam STATE_WRITE = 2'd1;
    localparam STATE_DISCARD = 2'd2;

    localparam TYPE_WRITE = 4'd1;
    localparam TYPE_START = 4'd2;
    localparam TYPE_STATUS = 4'd3;

    reg  [1:0] state;
    reg  [7:0] remaining;
    reg  [4:0] write_index;
    reg        enabled;
    wire       accept;
    wire       header;
    wire       sync_ok;
    wire [3:0] packet_type;
    wire [7:0] length;
    wire [7:0] first_index;
    wire [8:0] write_end;
    wire       write_ok;
    wire       command_ok;
    wire       good_write;
    wire       good_start;
    wire       good_status;
    wire       error;
    wire       last_word;

    // Header fields
    assign sync_ok = (host_rx_data[31:28] == 4'hA);
    assign packet_type = host_rx_data[27:24];
    assign length = host_rx_data[23:16];
    assign first_index = host_rx_data[7:0];
    assign write_end = {1'b0, first_index} + {1'b0, length};
    assign write_ok = (length != 8'd0) & (write_end <= 9'd21);
    assign command_ok = (length == 8'd0);

    assign accept = host_rx_valid & host_rx_ready;
    assign header = accept & (state == STATE_HEADER);
    assign good_write = header & sync_ok & (packet_type == TYPE_WRITE) & write_ok;
    assign good_start = header & sync_ok & (packet_type == TYPE_START) & command_ok;
    assign good_status = header & sync_ok & (packet_type == TYPE_STATUS) & command_ok;
    assign error = header & ~good_write & ~good_start & ~good_status;
    assign last_word = (remaining == 8'd1);

    // Packet state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_HEADER;
            remaining <= 8'd0;
            write_index <= 5'd0;
        end else if (accept) begin
            case (state)
                STATE_HEADER: begin
                    remaining <= length;
                    write_index <= first_index[4:0];
                    if (good_write) begin
                        state <= STATE_WRITE;
                    end else if (sync_ok & (length != 8'd0)) begin
                        state <= STATE_DISCARD;
                    end
                end
                default: begin
                    remaining <= remaining - 8'd1;
                    write_index <= write_index + 5'd1;
                    if (last_word) begin
                        state <= STATE_HEADER;
                    end
                end
            endcase
        end
    end

    // Shadow writes and commands
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_write <= 1'b0;
            start_increment <= 1'b0;
            config_send <= 1'b0;
            status_request <= 1'b0;
        end else begin
            shadow_write <= accept & (state == STATE_WRITE);
            start_increment <= good_start;
            config_send <= good_start | (accept & (state == STATE_WRITE) & last_word);
            status_request <= good_status;
        end
    end

    always @(posedge clk) begin
        shadow_index <= write_index;
        shadow_data <= host_rx_data;
    end

    // Error counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_errors <= 16'd0;
        end else if (error & (rx_errors != 16'hffff)) begin
            rx_errors <= rx_errors + 16'd1;
        end
    end

    // Flow control
    // config_send covers the cycle after the last word, before the bundle's
    // toggle has flipped and busy has risen.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
        end else begin
            enabled <= 1'b1;
        end
    end

    assign host_rx_ready = enabled & smp_alive & ~config_busy & ~config_send;

endmodule
