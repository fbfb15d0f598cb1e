module rst_sync (
    input  clk,
    input  both_rst_n,
    input  pin_rst_n,
    input  scan_mode,
    output rst_n
);

    reg first_stage;
    reg second_stage;

    // A lone reset pin is only data here, so that the domain reset asserts
    // and releases on clock edges. Only both pins low reset it at once.
    always @(posedge clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= pin_rst_n;
            second_stage <= first_stage;
        end
    end

    // Tester drives the domain reset in test mode
    assign rst_n = scan_mode ? pin_rst_n : second_stage;

endmodule
