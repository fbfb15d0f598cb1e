// Energy of one dumped hypothesis, added into the bin's energy RAM.
// Each sum is scaled by the dwell shift and taken as a magnitude, squared
// as three partial products, summed, scaled by energy_shift and clamped to
// 32 bits. The last stage adds the RAM word read for the same address, or
// nothing in the first dwell of a pass, and writes the clamped total back.
module energy_unit (
    input             clk,
    input             rst_n,
    input             valid,
    input       [7:0] address,
    input             first,
    input      [21:0] sum_i,
    input      [21:0] sum_q,
    input       [2:0] dwell_shift,
    input       [3:0] energy_shift,
    output            read_request,
    output      [7:0] read_address,
    input      [31:0] read_data,
    output reg        write,
    output reg  [7:0] write_address,
    output reg [31:0] write_data
);

    // Control pipeline
    reg       valid_magnitude;
    reg       valid_product;
    reg       valid_power;
    reg       valid_energy;
    reg       first_magnitude;
    reg       first_product;
    reg       first_power;
    reg       first_energy;
    reg [7:0] address_magnitude;
    reg [7:0] address_product;
    reg [7:0] address_power;
    reg [7:0] address_energy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_magnitude <= 1'b0;
            valid_product <= 1'b0;
            valid_power <= 1'b0;
            valid_energy <= 1'b0;
            write <= 1'b0;
        end else begin
            valid_magnitude <= valid;
            valid_product <= valid_magnitude;
            valid_power <= valid_product;
            valid_energy <= valid_power;
            write <= valid_energy;
        end
    end

    always @(posedge clk) begin
        first_magnitude <= first;
        first_product <= first_magnitude;
        first_power <= first_product;
        first_energy <= first_power;
        address_magnitude <= address;
        address_product <= address_magnitude;
        address_power <= address_product;
        address_energy <= address_power;
        write_address <= address_energy;
    end

    // The RAM word reaches read_data two cycles after its address leaves
    // the bin's read register, which is when the energy stage holds E.
    assign read_request = valid_magnitude & !first_magnitude;
    assign read_address = address_magnitude;

    // Scale and magnitude
    wire signed [21:0] scaled_i = $signed(sum_i) >>> dwell_shift;
    wire signed [21:0] scaled_q = $signed(sum_q) >>> dwell_shift;

    reg [16:0] magnitude_i;
    reg [16:0] magnitude_q;

    always @(posedge clk) begin
        magnitude_i <= scaled_i[21] ? 17'd0 - scaled_i[16:0] : scaled_i[16:0];
        magnitude_q <= scaled_q[21] ? 17'd0 - scaled_q[16:0] : scaled_q[16:0];
    end

    // Partial products of the squares
    reg [17:0] high_square_i;
    reg [16:0] cross_i;
    reg [15:0] low_square_i;
    reg [17:0] high_square_q;
    reg [16:0] cross_q;
    reg [15:0] low_square_q;

    always @(posedge clk) begin
        high_square_i <= magnitude_i[16:8] * magnitude_i[16:8];
        cross_i <= magnitude_i[16:8] * magnitude_i[7:0];
        low_square_i <= magnitude_i[7:0] * magnitude_i[7:0];
        high_square_q <= magnitude_q[16:8] * magnitude_q[16:8];
        cross_q <= magnitude_q[16:8] * magnitude_q[7:0];
        low_square_q <= magnitude_q[7:0] * magnitude_q[7:0];
    end

    // Sum of the squares
    reg [33:0] power;

    always @(posedge clk) begin
        power <= {high_square_i, 16'd0} + {8'd0, cross_i, 9'd0} + {18'd0, low_square_i}
               + {high_square_q, 16'd0} + {8'd0, cross_q, 9'd0} + {18'd0, low_square_q};
    end

    // Energy shift and clamp
    wire [33:0] power_shifted = power >> energy_shift;

    reg [31:0] energy;

    always @(posedge clk)
        energy <= (power_shifted[33:32] != 2'd0) ? 32'hffffffff : power_shifted[31:0];

    // Accumulate with saturation
    wire [31:0] previous = first_energy ? 32'd0 : read_data;
    wire [32:0] total = {1'b0, energy} + {1'b0, previous};

    always @(posedge clk)
        write_data <= total[32] ? 32'hffffffff : total[31:0];

endmodule
