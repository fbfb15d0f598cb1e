// Unbalanced-QPSK test signal with its own code generators, data and noise
`timescale 1ns / 1ps

module signal_source #(
  parameter int LOG_SIZE = 1 << 16
) (
  input  logic              clk,
  output logic signed [9:0] smp_i,
  output logic signed [9:0] smp_q
);

  localparam real TWO_PI = 6.283185307179586;

  // Channel settings, I then Q
  logic [17:0] taps_a [2] = '{0, 0};
  logic [17:0] taps_b [2] = '{0, 0};
  logic [17:0] seed_a [2] = '{0, 0};
  logic [17:0] seed_b [2] = '{0, 0};
  logic        gold [2] = '{0, 0};
  int unsigned code_length [2] = '{1, 1};
  logic [31:0] rate [2] = '{0, 0};
  int unsigned chips_per_symbol [2] = '{0, 0};
  int          amplitude [2] = '{0, 0};
  bit          data_random [2] = '{0, 0};

  // Channel state
  logic [17:0] register_a [2] = '{0, 0};
  logic [17:0] register_b [2] = '{0, 0};
  int unsigned chip_index [2] = '{0, 0};
  bit          half [2] = '{0, 0};
  logic [31:0] code_phase [2] = '{0, 0};
  logic [31:0] data_state [2] = '{32'h1234_5678, 32'h1234_5679};
  bit          data_bit [2] = '{0, 0};

  // Transmitted symbols
  int          symbol_count [2] = '{0, 0};
  bit          tx_data [2][LOG_SIZE];
  bit          tx_valid [2][LOG_SIZE];
  longint      tx_cycle [2][LOG_SIZE];

  // Carrier, noise and sample count
  logic [31:0] carrier_word = 0;
  logic [31:0] carrier_phase = 0;
  real         carrier_offset = 0.0;
  int          noise_gain = 0;
  logic [31:0] noise_state = 32'h2545_F491;
  longint      cycle = 0;

  initial begin
    smp_i = 0;
    smp_q = 0;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int noise_value();
    int total;
    noise_state = xorshift(noise_state);
    total = noise_state[7:0] + noise_state[15:8] + noise_state[23:16] + noise_state[31:24];
    return ((total - 510) * noise_gain) >>> 6;
  endfunction

  function automatic int round_real(input real x);
    return x >= 0.0 ? $rtoi(x + 0.5) : -$rtoi(0.5 - x);
  endfunction

  function automatic int clamp10(input int x);
    return x > 511 ? 511 : (x < -512 ? -512 : x);
  endfunction

  function automatic bit symbol_start(input int ch, input int unsigned index);
    return index == 0 || (chips_per_symbol[ch] != 0 && index % chips_per_symbol[ch] == 0);
  endfunction

  // Generator step
  function automatic void step_generator(input int ch);
    if (chip_index[ch] == code_length[ch] - 1) begin
      register_a[ch] = seed_a[ch];
      register_b[ch] = seed_b[ch];
      chip_index[ch] = 0;
    end else begin
      register_a[ch] = {^(register_a[ch] & taps_a[ch]), register_a[ch][17:1]};
      register_b[ch] = {^(register_b[ch] & taps_b[ch]), register_b[ch][17:1]};
      chip_index[ch] = chip_index[ch] + 1;
    end
  endfunction

  function automatic void new_symbol(input int ch);
    int slot;
    if (data_random[ch]) begin
      data_state[ch] = xorshift(data_state[ch]);
      data_bit[ch] = data_state[ch][0];
    end else begin
      data_bit[ch] = 0;
    end
    slot = symbol_count[ch] % LOG_SIZE;
    tx_data[ch][slot] = data_bit[ch];
    tx_valid[ch][slot] = amplitude[ch] != 0;
    tx_cycle[ch][slot] = cycle;
    symbol_count[ch] = symbol_count[ch] + 1;
  endfunction

  // Channel set-up
  function automatic void set_code(input int ch, input logic [31:0] words [5]);
    taps_a[ch] = words[0][17:0];
    taps_b[ch] = words[1][17:0];
    gold[ch] = words[1][31];
    seed_a[ch] = words[2][17:0];
    seed_b[ch] = words[3][17:0];
    code_length[ch] = words[4][17:0] == 0 ? 1 : words[4][17:0];
  endfunction

  function automatic void set_channel(input int ch, input logic [31:0] chip_rate, input int unsigned chips,
                                      input int level);
    rate[ch] = chip_rate;
    chips_per_symbol[ch] = chips;
    set_amplitude(ch, level);
  endfunction

  // A symbol that the amplitude changes in is left out of the data check
  function automatic void set_amplitude(input int ch, input int level);
    if (level != amplitude[ch] && symbol_count[ch] > 0)
      tx_valid[ch][(symbol_count[ch] - 1) % LOG_SIZE] = 0;
    amplitude[ch] = level;
  endfunction

  function automatic void set_carrier(input logic [31:0] word, input real offset);
    carrier_word = word;
    carrier_offset = offset;
  endfunction

  // Position in half-chips
  function automatic longint position(input int ch);
    return 2 * longint'(chip_index[ch]) + half[ch];
  endfunction

  function automatic void seek(input int ch, input longint half_chips);
    longint period = 2 * longint'(code_length[ch]);
    longint target = ((half_chips % period) + period) % period;
    register_a[ch] = seed_a[ch];
    register_b[ch] = seed_b[ch];
    chip_index[ch] = 0;
    for (longint k = 0; k < target / 2; k++)
      step_generator(ch);
    half[ch] = target[0];
    code_phase[ch] = 0;
    new_symbol(ch);
  endfunction

  // Put the code lead half-chips behind a replica started from the seeds at sample start_cycle
  function automatic void place(input int ch, input longint lead, input longint start_cycle);
    longint ahead = start_cycle - cycle;
    longint advance = (ahead * longint'(rate[ch])) >>> 32;
    seek(ch, -lead - advance);
  endfunction

  // Samples change on the falling edge, half a cycle clear of the receiver's capture
  always @(negedge clk) begin
    real level_i, level_q, angle, real_part, imag_part;
    int noise_i, noise_q;
    logic [32:0] sum;

    level_i = amplitude[0] * ((register_a[0][0] ^ (gold[0] & register_b[0][0]) ^ data_bit[0]) ? -1.0 : 1.0);
    level_q = amplitude[1] * ((register_a[1][0] ^ (gold[1] & register_b[1][0]) ^ data_bit[1]) ? -1.0 : 1.0);
    angle = TWO_PI * (real'(carrier_phase) / 4294967296.0) + carrier_offset;
    real_part = level_i * $cos(angle) - level_q * $sin(angle);
    imag_part = level_i * $sin(angle) + level_q * $cos(angle);
    noise_i = noise_value();
    noise_q = noise_value();
    smp_i <= 10'(clamp10(round_real(real_part) + noise_i));
    smp_q <= 10'(clamp10(round_real(imag_part) + noise_q));
    cycle = cycle + 1;

    carrier_phase = carrier_phase + carrier_word;
    for (int ch = 0; ch < 2; ch++) begin
      sum = {1'b0, code_phase[ch]} + {1'b0, rate[ch]};
      code_phase[ch] = sum[31:0];
      if (sum[32]) begin
        if (half[ch]) begin
          half[ch] = 0;
          step_generator(ch);
          if (symbol_start(ch, chip_index[ch]))
            new_symbol(ch);
        end else begin
          half[ch] = 1;
        end
      end
    end
  end

endmodule
