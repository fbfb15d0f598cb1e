// Status bundle from clk_smp to clk_sys. A request flips a toggle in clk_sys.
// When the synchronized toggle changes, clk_smp copies its status inputs into
// the snapshot in one cycle, and its copy of the toggle returns as the
// acknowledge, on whose change clk_sys loads the snapshot.
module status_bundle #(
    // clk_smp fields of the status packet, without its constant and unused bits
    parameter WIDTH = 183
) (
    input                  sys_clk,
    input                  sys_rst_n,
    input                  smp_clk,
    input                  both_rst_n,
    input                  request,
    output                 busy,
    output reg             done,
    input      [WIDTH-1:0] smp_status,
    output reg [WIDTH-1:0] sys_status
);

    reg              request_toggle;
    wire             request_sync;
    reg              request_seen;
    reg  [WIDTH-1:0] snapshot;
    wire             acknowledge_sync;
    reg              acknowledge_seen;
    wire             arrived;

    // Request
    always @(posedge sys_clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            request_toggle <= 1'b0;
        end else if (request) begin
            request_toggle <= ~request_toggle;
        end
    end

    // Snapshot
    bit_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(smp_clk),
        .rst_n(both_rst_n),
        .data_in(request_toggle),
        .data_out(request_sync)
    );

    always @(posedge smp_clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
        end
    end

    always @(posedge smp_clk) begin
        if (request_sync ^ request_seen) begin
            snapshot <= smp_status;
        end
    end

    // Copy in clk_sys
    bit_sync #(
        .WIDTH(1)
    ) u_acknowledge_sync (
        .clk(sys_clk),
        .rst_n(both_rst_n),
        .data_in(request_seen),
        .data_out(acknowledge_sync)
    );

    assign arrived = acknowledge_sync ^ acknowledge_seen;
    assign busy = request_toggle ^ acknowledge_seen;

    always @(posedge sys_clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            acknowledge_seen <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge_sync;
        end
    end

    always @(posedge sys_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            sys_status <= {WIDTH{1'b0}};
            done <= 1'b0;
        end else begin
            if (arrived) begin
                sys_status <= snapshot;
            end
            done <= arrived;
        end
    end

endmodule
