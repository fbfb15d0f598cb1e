// Configuration bundle from clk_sys to clk_smp. The packet unit writes the
// shadow registers in clk_sys, and a send flips a request toggle. clk_smp
// loads the whole shadow into the applied configuration when the synchronized
// toggle changes, and its copy of the toggle returns as the acknowledge. The
// bundle also tells clk_sys whether the clk_smp domain is out of reset.
module cfg_bundle (
    input                  sys_clk,
    input                  sys_rst_n,
    input                  smp_clk,
    input                  smp_rst_n,
    input                  both_rst_n,
    input                  shadow_write,
    input      [4:0]       shadow_index,
    input      [31:0]      shadow_data,
    input                  start_increment,
    input                  send,
    output                 busy,
    output                 smp_alive,
    output reg [21*32-1:0] applied,
    output reg [15:0]      start_count,
    output reg             config_loaded
);

    reg  [21*32-1:0] shadow;
    reg  [15:0]      shadow_start_count;
    reg              request_toggle;
    wire             acknowledge_sync;
    wire             request_sync;
    reg              request_seen;
    wire             load;
    reg              smp_out_of_reset;
    integer          r;

    // Shadow and request
    always @(posedge sys_clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            shadow <= {21*32{1'b0}};
            shadow_start_count <= 16'd0;
            request_toggle <= 1'b0;
        end else begin
            for (r = 0; r < 21; r = r + 1) begin
                if (shadow_write & (shadow_index == r[4:0])) begin
                    shadow[32*r +: 32] <= shadow_data;
                end
            end
            if (start_increment) begin
                shadow_start_count <= shadow_start_count + 16'd1;
            end
            if (send) begin
                request_toggle <= ~request_toggle;
            end
        end
    end

    bit_sync #(
        .WIDTH(1)
    ) u_acknowledge_sync (
        .clk(sys_clk),
        .rst_n(both_rst_n),
        .data_in(request_seen),
        .data_out(acknowledge_sync)
    );

    assign busy = request_toggle ^ acknowledge_sync;

    // Applied configuration
    bit_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(smp_clk),
        .rst_n(both_rst_n),
        .data_in(request_toggle),
        .data_out(request_sync)
    );

    assign load = request_sync ^ request_seen;

    always @(posedge smp_clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            applied <= {21*32{1'b0}};
            start_count <= 16'd0;
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
            if (load) begin
                applied <= shadow;
                start_count <= shadow_start_count;
            end
        end
    end

    always @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            config_loaded <= 1'b0;
        end else begin
            config_loaded <= load;
        end
    end

    // clk_smp out of reset
    always @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            smp_out_of_reset <= 1'b0;
        end else begin
            smp_out_of_reset <= 1'b1;
        end
    end

    bit_sync #(
        .WIDTH(1)
    ) u_alive_sync (
        .clk(sys_clk),
        .rst_n(sys_rst_n),
        .data_in(smp_out_of_reset),
        .data_out(smp_alive)
    );

endmodule
