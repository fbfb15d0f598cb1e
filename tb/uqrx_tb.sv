`timescale 1ns / 1ps

module uqrx_tb;

  localparam int LOG_SIZE = 1 << 16;
  localparam int REGISTERS = 21;
  localparam int SEARCH_DELAY = 6;
  localparam int LOOP_LATENCY = 8;
  localparam real CLEAN_TOLERANCE = 300.0;

  // The cycles from taking a start header to the first search's start are not seen
  // at the ports. We place codes for this estimate and allow for its error.
  localparam int START_LATENCY = 10;
  localparam int START_SLACK = 40;

  localparam logic [31:0] START = 32'hA200_0000;
  localparam logic [31:0] STATUS_REQUEST = 32'hA300_0000;
  localparam logic [31:0] STATUS_HEADER = 32'hA308_0000;
  localparam logic [31:0] NO_SYNC = 32'h1234_5678;

  // Clocks and resets
  real  smp_period = 8.928;
  real  sys_period = 10.0;
  logic clk_smp = 0;
  logic clk_sys = 0;
  logic rst_smp_n = 0;
  logic rst_sys_n = 0;

  // Ports
  logic signed [9:0] smp_i;
  logic signed [9:0] smp_q;
  logic [31:0] host_rx_data = 0;
  logic        host_rx_valid = 0;
  logic        host_rx_ready;
  logic [31:0] host_tx_data;
  logic        host_tx_valid;
  logic        host_tx_ready = 0;
  logic        scan_clk = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  signal_source #(.LOG_SIZE(LOG_SIZE)) source (
    .clk   (clk_smp),
    .smp_i (smp_i),
    .smp_q (smp_q)
  );

  uqrx dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sys_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", smp_period));
    forever #(smp_period / 2.0) clk_smp = ~clk_smp;
  end

  // clk_sys starts at an offset so that its edges drift across those of clk_smp. It stays low while
  // sys_clock_held is set.
  bit sys_clock_held = 0;

  initial begin
    #3.71;
    forever begin
      #(sys_period / 2.0);
      if (clk_sys || !sys_clock_held)
        clk_sys = ~clk_sys;
    end
  end

  // Run state and failures
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  logic [31:0] random_state;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (at %0t, sample %0d)", message, $time, source.cycle);
    $error("%s", message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic logic [31:0] random_word();
    random_state = source.xorshift(random_state);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return random_word() % 100 < percent;
  endfunction

  task automatic wait_smp(input longint count);
    repeat (count) @(posedge clk_smp);
  endtask

  task automatic wait_sys(input longint count);
    repeat (count) @(posedge clk_sys);
  endtask

  // Host to uqrx link

  logic [31:0] rx_queue [$];
  logic [31:0] rx_header;
  int          rx_packet_left = 0;
  longint      rx_taken_cycle = 0;
  int          rx_taken = 0;
  bit          transfer_pending = 0;
  bit          no_sync_valid = 0;

  // A configuration transfer holds host_rx_ready low, so one may be in flight
  // from a taken configuration write or start until ready is seen high again.
  always @(posedge clk_sys) begin
    if (host_rx_ready)
      transfer_pending = 0;
    if (host_rx_valid && host_rx_ready && rst_sys_n && !scan_mode) begin
      if (rx_packet_left > 0) begin
        rx_packet_left--;
        if (rx_packet_left == 0 && rx_header[27:24] == 1 && rx_header[7:0] + rx_header[23:16] <= REGISTERS)
          transfer_pending = 1;
      end else if (rx_queue[0][31:28] == 4'hA) begin
        rx_header = rx_queue[0];
        rx_packet_left = rx_queue[0][23:16];
        if (rx_header[27:24] == 2 && rx_header[23:16] == 0)
          transfer_pending = 1;
      end
      void'(rx_queue.pop_front());
      rx_taken_cycle = source.cycle;
      rx_taken++;
    end
  end

  always @(negedge clk_sys) begin
    host_rx_valid <= rst_sys_n && (rx_queue.size() > 0 || no_sync_valid);
    host_rx_data <= rx_queue.size() > 0 ? rx_queue[0] : (no_sync_valid ? NO_SYNC : 32'h0);
  end

  // The host's link logic shares rst_sys_n and drops the rest of a cut packet
  always @(negedge rst_sys_n) begin
    repeat (rx_packet_left)
      if (rx_queue.size() > 0)
        void'(rx_queue.pop_front());
    rx_packet_left = 0;
  end

  task automatic send(input logic [31:0] word);
    rx_queue.push_back(word);
  endtask

  task automatic flush(input int limit = 20000);
    int waited = 0;
    while (rx_queue.size() > 0 && waited < limit) begin
      @(posedge clk_sys);
      waited++;
    end
    check(rx_queue.size() == 0, "host words not taken by uqrx");
  endtask

  // uqrx to host link

  int          ready_percent = 100;
  bit          ready_hold = 0;
  int          packet_kind = 0;
  int          packet_left = 0;
  logic [31:0] packet_words [$];
  bit          packet_smp_restart;
  bit          packet_link_restart;
  logic [31:0] status_words [8];
  int          status_count = 0;
  longint      status_request_cycle = 0;
  int          symbol_packets [2] = '{0, 0};
  bit          expect_link_restart [2] = '{1, 1};
  bit          expect_smp_restart [2] = '{1, 1};
  bit          require_smp_restart [2] = '{1, 1};
  bit          tx_waiting = 0;
  logic [31:0] tx_held;
  bit          sys_was_reset = 1;
  int          sys_reset_edges = 0;

  always @(negedge clk_sys)
    host_tx_ready <= rst_sys_n && !scan_mode && !ready_hold && (ready_percent >= 100 || chance(ready_percent));

  always @(posedge clk_sys) begin
    if (!rst_sys_n) begin
      packet_left = 0;
      packet_words.delete();
      sys_reset_edges++;
      if (sys_reset_edges >= 4) begin
        check(!host_rx_ready, "host_rx_ready high during a clk_sys reset");
        check(!host_tx_valid, "host_tx_valid high during a clk_sys reset");
      end
    end else begin
      sys_reset_edges = 0;
      if (tx_waiting && !sys_was_reset)
        check(host_tx_valid && host_tx_data == tx_held, "host_tx_valid or host_tx_data changed before the word was taken");
      if (host_tx_valid && host_tx_ready)
        take_word(host_tx_data);
    end
    tx_waiting = rst_sys_n && !(scan_mode && scan_en) && host_tx_valid && !host_tx_ready;
    tx_held = host_tx_data;
    sys_was_reset = !rst_sys_n;
  end

  // Link outputs move only just after a rising clk_sys edge. Both resets low
  // clear them without a clock, and test mode is left out.
  realtime sys_fall_time = 0;

  always @(negedge clk_sys)
    sys_fall_time = $realtime;

  always @(host_rx_ready or host_tx_valid or host_tx_data)
    if ((rst_smp_n || rst_sys_n) && !scan_mode)
      check(clk_sys && $realtime - sys_fall_time > sys_period / 2.0 - 0.01,
            "host link output changed away from a rising clk_sys edge");

  // clk_smp reset seen from the host link

  int      smp_low_edges = 0;
  int      smp_high_edges = 0;
  bit      smp_domain_reset = 0;
  bit      smp_reset_ended = 0;
  bit      smp_reset_lone = 0;
  realtime smp_entry_time;
  realtime smp_exit_time;
  int      sys_edges_in_reset = 0;
  int      sys_edges_out_of_reset = 0;

  // The domain enters and leaves reset two clk_smp edges after rst_smp_n falls or rises
  always @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      smp_high_edges = 0;
      smp_low_edges++;
      if (smp_low_edges == 1)
        smp_reset_lone = rst_sys_n;
      if (smp_low_edges == 2) begin
        smp_domain_reset = 1;
        smp_reset_ended = 0;
        smp_entry_time = $realtime;
        sys_edges_in_reset = 0;
      end
    end else begin
      smp_low_edges = 0;
      smp_high_edges++;
      if (smp_high_edges == 2 && smp_domain_reset) begin
        smp_domain_reset = 0;
        smp_reset_ended = 1;
        smp_exit_time = $realtime;
        sys_edges_out_of_reset = 0;
      end
    end
  end

  // Each count holds the clk_sys edges strictly after the event and before this
  // one, because ready sampled here is the value that the last of them set.
  always @(posedge clk_sys) begin
    if (!rst_sys_n)
      smp_reset_lone = 0;
    if (smp_domain_reset && sys_edges_in_reset >= 3)
      check(!host_rx_ready, "host_rx_ready high during a clk_smp reset");
    if (smp_reset_ended && sys_edges_in_reset >= 3 && sys_edges_out_of_reset < 2)
      check(!host_rx_ready, "host_rx_ready high one clk_sys edge after the clk_smp domain left reset");
    if (smp_reset_ended && sys_edges_out_of_reset == 3 && smp_reset_lone && !transfer_pending)
      check(host_rx_ready, "host_rx_ready low three clk_sys edges after the clk_smp domain left reset");
    if ((smp_domain_reset || smp_reset_ended) && $realtime > smp_entry_time)
      sys_edges_in_reset++;
    if (smp_reset_ended && $realtime > smp_exit_time)
      sys_edges_out_of_reset++;
  end

  function automatic void take_word(input logic [31:0] word);
    int kind;
    int length;
    if (packet_left > 0) begin
      packet_words.push_back(word);
      packet_left--;
      if (packet_left == 0)
        finish_packet();
      return;
    end
    kind = word[27:24];
    length = word[23:16];
    if (word[31:28] != 4'hA || word[13:0] != 0 || kind < 1 || kind > 3
        || (kind == 3 && (length != 8 || word[15:14] != 0))
        || (kind != 3 && (length < 1 || length > 16))) begin
      fail($sformatf("malformed packet header %08h from uqrx", word));
      return;
    end
    packet_kind = kind;
    packet_left = length;
    packet_smp_restart = word[15];
    packet_link_restart = word[14];
  endfunction

  function automatic void finish_packet();
    int ch;
    if (packet_kind == 3) begin
      foreach (status_words[i])
        status_words[i] = packet_words[i];
      status_count++;
    end else begin
      ch = packet_kind - 1;
      symbol_packets[ch]++;
      check(packet_link_restart == expect_link_restart[ch],
            $sformatf("link_restart is %0d on a %s symbol packet where %0d was due", packet_link_restart,
                      ch ? "Q" : "I", expect_link_restart[ch]));
      expect_link_restart[ch] = 0;
      if (packet_smp_restart) begin
        check(expect_smp_restart[ch], $sformatf("smp_restart on a %s symbol packet without a clk_smp reset", ch ? "Q" : "I"));
        expect_smp_restart[ch] = 0;
        new_run(ch);
      end else begin
        check(!require_smp_restart[ch], $sformatf("first %s symbol packet after power-on without smp_restart", ch ? "Q" : "I"));
      end
      require_smp_restart[ch] = 0;
      foreach (packet_words[i])
        for (int k = 0; k < 4; k++)
          take_symbol(ch, $signed(packet_words[i][8 * k +: 8]));
    end
    packet_words.delete();
  endfunction

  // Symbol check

  bit     armed [2] = '{0, 0};
  int     break_symbol [2];
  int     trimmed [2];
  bit     realigning [2] = '{0, 0};
  longint gap_symbols [2] = '{0, 0};
  bit     aligned [2] = '{0, 0};
  int     unmatched [2] = '{0, 0};
  bit     realign_allowed [2] = '{0, 0};
  int     next_symbol [2];
  int     polarity [2] = '{1, 1};
  int     pending_i [$];
  int     pending_q [$];
  int     checked [2] = '{0, 0};
  int     received [2] = '{0, 0};
  int     run_first [2][8];
  int     run_length [2] = '{0, 0};
  int     runs_started [2] = '{0, 0};
  int     recent_magnitude [2][16];
  longint magnitude_total [2] = '{0, 0};
  longint window_start = -1;
  longint window_end = -1;
  longint covered [2] = '{0, 0};

  function automatic void new_run(input int ch);
    runs_started[ch]++;
    armed[ch] = 0;
    aligned[ch] = 0;
    run_length[ch] = 0;
    if (ch == 0)
      pending_i.delete();
    else
      pending_q.delete();
  endfunction

  // Rule that a data mismatch breaks, named in its message
  string follow_rule = "";

  // Last full-size symbol of each channel and the run of full-size symbols before it
  bit     cut_watch = 0;
  int     cut_level = 0;
  int     cut_last [2] = '{-10, -10};
  int     cut_run [2] = '{0, 0};

  // A symbol that straddles two transmitted symbols loses size where their data differ, so every
  // followed symbol must reach 70% of what its own samples give
  bit size_watch [2] = '{0, 0};

  function automatic void check_size(input int ch, input int n, input int value);
    longint samples = source.tx_cycle[ch][(n + 1) % LOG_SIZE] - source.tx_cycle[ch][n % LOG_SIZE];
    real full = source.amplitude[ch] * 127.0 / 128.0 * samples / real'(64'h1 << cfg[11 + 8 * ch][20:16]);
    if (full > 127.0)
      full = 127.0;
    check((value < 0 ? -value : value) >= 0.7 * full,
          $sformatf("%s symbol %0d is %0d, below 70%% of the %.1f that its %0d samples give%s", ch ? "Q" : "I", n, value,
                    full, samples, follow_rule));
  endfunction

  function automatic void take_symbol(input int ch, input int value);
    int n;
    int wanted;
    recent_magnitude[ch][received[ch] % 16] = value < 0 ? -value : value;
    magnitude_total[ch] += value < 0 ? -value : value;
    received[ch]++;
    if (run_length[ch] < 8)
      run_first[ch][run_length[ch]] = value;
    run_length[ch]++;
    if (!armed[ch])
      return;
    if (aligned[ch]) begin
      n = next_symbol[ch];
      if (n >= source.symbol_count[ch]) begin
        fail($sformatf("%s symbol delivered before it was sent", ch ? "Q" : "I"));
        return;
      end
      if (source.tx_valid[ch][n % LOG_SIZE]) begin
        wanted = source.tx_data[ch][n % LOG_SIZE] ? -polarity[ch] : polarity[ch];
        if (value == 0 || (value > 0) != (wanted > 0)) begin
          if (realign_allowed[ch] || cut_watch) begin
            aligned[ch] = 0;
            unmatched[ch] = 0;
            realigning[ch] = 1;
            break_symbol[ch] = n;
            trimmed[ch] = 0;
            pend(ch, value);
            return;
          end
          fail($sformatf("%s symbol %0d is %0d, transmitted data %0d%s", ch ? "Q" : "I", n, value, wanted, follow_rule));
        end
      end
      if (size_watch[ch] && source.tx_valid[ch][n % LOG_SIZE])
        check_size(ch, n, value);
      if (cut_watch && (value >= cut_level || value <= -cut_level)) begin
        cut_run[ch] = n == cut_last[ch] + 1 ? cut_run[ch] + 1 : 1;
        cut_last[ch] = n;
      end
      count_window(ch, n);
      next_symbol[ch]++;
      checked[ch]++;
    end else begin
      pend(ch, value);
    end
  endfunction

  function automatic void pend(input int ch, input int value);
    int size;
    if (ch == 0) begin
      pending_i.push_back(value);
      if (pending_i.size() > 96) begin
        void'(pending_i.pop_front());
        trimmed[ch]++;
      end
      size = pending_i.size();
    end else begin
      pending_q.push_back(value);
      if (pending_q.size() > 96) begin
        void'(pending_q.pop_front());
        trimmed[ch]++;
      end
      size = pending_q.size();
    end
    unmatched[ch]++;
    if (size >= 48 && received[ch] % 16 == 0)
      align(ch);
  endfunction

  // Symbols from before the carrier settled match nowhere, so we drop them in turn until
  // one place and polarity fits. A place counts only where at least 40 of its symbols were
  // sent at full amplitude, since a fade leaves any run a match.
  function automatic void align(input int ch);
    int values [$];
    int size;
    int last;
    int found = 0;
    int found_first = 0;
    int found_polarity = 1;
    if (ch == 0)
      values = pending_i;
    else
      values = pending_q;
    size = values.size();
    last = source.symbol_count[ch];
    for (int first = (last - size > 4096) ? last - size - 4096 : 0; first <= last - size; first++)
      for (int sign = -1; sign <= 1; sign += 2) begin
        bit good = 1;
        int compared = 0;
        for (int j = 0; j < size && good; j++) begin
          int n = (first + j) % LOG_SIZE;
          if (source.tx_valid[ch][n]) begin
            int wanted = source.tx_data[ch][n] ? -sign : sign;
            good = values[j] != 0 && (values[j] > 0) == (wanted > 0);
            compared++;
          end
        end
        if (good && compared >= 40) begin
          found++;
          found_first = first;
          found_polarity = sign;
        end
      end
    if (found == 1) begin
      if (realigning[ch])
        gap_symbols[ch] = found_first - trimmed[ch] - break_symbol[ch];
      realigning[ch] = 0;
      aligned[ch] = 1;
      realign_allowed[ch] = 0;
      next_symbol[ch] = found_first + size;
      polarity[ch] = found_polarity;
      $display("note: %s symbols follow the transmitted data from symbol %0d, polarity %0d", ch ? "Q" : "I",
               found_first, found_polarity);
      new_run_queue(ch);
    end else if (found == 0 && unmatched[ch] > 600 && !cut_watch) begin
      fail($sformatf("%s symbols match no run of the transmitted data", ch ? "Q" : "I"));
      armed[ch] = 0;
    end else if (found == 0) begin
      trimmed[ch] += 16;
      repeat (16)
        if (ch == 0)
          void'(pending_i.pop_front());
        else
          void'(pending_q.pop_front());
    end
  endfunction

  function automatic void new_run_queue(input int ch);
    if (ch == 0)
      pending_i.delete();
    else
      pending_q.delete();
  endfunction

  function automatic void count_window(input int ch, input int n);
    longint first;
    longint last;
    if (window_start < 0)
      return;
    first = source.tx_cycle[ch][n % LOG_SIZE];
    last = source.tx_cycle[ch][(n + 1) % LOG_SIZE];
    if (first < window_start)
      first = window_start;
    if (last > window_end)
      last = window_end;
    if (last > first)
      covered[ch] += last - first;
  endfunction

  function automatic int mean_magnitude(input int ch);
    int total = 0;
    for (int k = 0; k < 16; k++)
      total += recent_magnitude[ch][k];
    return total / 16;
  endfunction

  // Status

  // Status fields
  function automatic longint acq_state();
    return status_words[0][2:0];
  endfunction

  function automatic longint peak_found();
    return status_words[0][3];
  endfunction

  function automatic longint peak_search();
    return status_words[0][4];
  endfunction

  function automatic longint peak_bin();
    return status_words[0][7:6];
  endfunction

  function automatic longint peak_phase();
    return status_words[0][15:8];
  endfunction

  function automatic longint tracking_i();
    return status_words[0][16];
  endfunction

  function automatic longint tracking_q();
    return status_words[0][17];
  endfunction

  function automatic longint locked_i();
    return status_words[0][18];
  endfunction

  function automatic longint locked_q();
    return status_words[0][19];
  endfunction

  function automatic longint loop_latency();
    return status_words[0][23:20];
  endfunction

  function automatic longint status_hypotheses();
    return status_words[0][31:24];
  endfunction

  function automatic longint peak_energy();
    return status_words[1];
  endfunction

  function automatic longint carrier_word();
    return status_words[2];
  endfunction

  function automatic longint rate_i();
    return status_words[3];
  endfunction

  function automatic longint rate_q();
    return status_words[4];
  endfunction

  function automatic longint fifo_drops();
    return status_words[5][15:0];
  endfunction

  function automatic longint start_count();
    return status_words[5][31:16];
  endfunction

  function automatic longint rx_errors();
    return status_words[6][15:0];
  endfunction

  function automatic longint drops_i();
    return status_words[7][15:0];
  endfunction

  function automatic longint drops_q();
    return status_words[7][31:16];
  endfunction

  task automatic read_status();
    int earlier = status_count;
    int waited = 0;
    status_request_cycle = source.cycle;
    send(STATUS_REQUEST);
    while (status_count == earlier && waited < 40000) begin
      @(posedge clk_sys);
      waited++;
    end
    check(status_count != earlier, "no status packet after a status request");
  endtask

  // Configuration

  logic [31:0] cfg [REGISTERS];
  logic [31:0] code_words [45];
  int          handoff_values [16];
  int          hypotheses = 48;

  // Configuration fields
  typedef struct packed {
    logic [7:0] index;
    logic [7:0] lsb;
    logic [7:0] width;
  } field_t;

  localparam field_t CARRIER_NOMINAL  = '{8'd0, 8'd0, 8'd32};
  localparam field_t BIN_STEP         = '{8'd1, 8'd0, 8'd32};
  localparam field_t DWELL_CODE       = '{8'd2, 8'd0, 8'd3};
  localparam field_t ENERGY_SHIFT     = '{8'd2, 8'd4, 8'd4};
  localparam field_t DWELLS_M1        = '{8'd2, 8'd8, 8'd8};
  localparam field_t PASSES           = '{8'd2, 8'd16, 8'd8};
  localparam field_t LEAD_Q           = '{8'd2, 8'd24, 8'd1};
  localparam field_t THRESHOLD        = '{8'd3, 8'd0, 8'd32};
  localparam field_t CARRIER_KP_SHIFT = '{8'd4, 8'd0, 8'd5};
  localparam field_t CARRIER_KI_SHIFT = '{8'd4, 8'd8, 8'd5};
  localparam field_t DISC_SHIFT       = '{8'd4, 8'd16, 8'd5};
  localparam field_t POWER_RATIO      = '{8'd4, 8'd24, 8'd8};
  localparam field_t RATE             = '{8'd10, 8'd0, 8'd32};
  localparam field_t CHIPS_PER_SYMBOL = '{8'd11, 8'd0, 8'd16};
  localparam field_t SYMBOL_SHIFT     = '{8'd11, 8'd16, 8'd5};
  localparam field_t CODE_KP_SHIFT    = '{8'd12, 8'd0, 8'd5};
  localparam field_t CODE_KI_SHIFT    = '{8'd12, 8'd8, 8'd5};
  localparam field_t DLL_SHIFT        = '{8'd12, 8'd16, 8'd5};
  localparam field_t LOCK_THRESHOLD   = '{8'd12, 8'd24, 8'd8};

  function automatic void set_field(input field_t place, input int ch, input longint value);
    int index = place.index >= 5 ? place.index + 8 * ch : place.index;
    logic [31:0] mask = place.width == 32 ? 32'hFFFF_FFFF : (32'h1 << place.width) - 1;
    cfg[index] = (cfg[index] & ~(mask << place.lsb)) | ((32'(value) & mask) << place.lsb);
  endfunction

  function automatic longint get_field(input field_t place);
    return (cfg[place.index] >> place.lsb) & ((64'h1 << place.width) - 1);
  endfunction

  function automatic int handoff_value(input int index);
    return handoff_values[index];
  endfunction

  function automatic void set_code(input int ch, input int code);
    logic [31:0] words [5];
    for (int k = 0; k < 5; k++) begin
      words[k] = code_words[5 * code + k];
      cfg[5 + 8 * ch + k] = words[k];
    end
    source.set_code(ch, words);
    source.seek(ch, 0);
  endfunction

  // A code for the signal alone, where it differs from the configuration
  function automatic void set_source_code(input int ch, input int code);
    logic [31:0] words [5];
    for (int k = 0; k < 5; k++)
      words[k] = code_words[5 * code + k];
    source.set_code(ch, words);
    source.seek(ch, 0);
  endfunction

  task automatic reset_smp();
    @(negedge clk_smp);
    rst_smp_n = 0;
    expect_smp_restart = '{1, 1};
    wait_smp(10);
    @(negedge clk_smp);
    rst_smp_n = 1;
  endtask

  task automatic write_registers(input int first, input int count);
    send(32'hA100_0000 | (count << 16) | first);
    for (int k = 0; k < count; k++)
      send(cfg[first + k]);
    flush();
  endtask

  function automatic logic [31:0] frequency_word(input real hertz);
    return 32'(longint'($floor(hertz / 112.0e6 * 4294967296.0 + 0.5)));
  endfunction

  function automatic real word_hertz(input logic [31:0] word);
    return real'($signed(word)) * 112.0e6 / 4294967296.0;
  endfunction

  // Search plan

  int     lead;
  int     passes;
  longint dwell;
  real    expected_phase [2];
  real    phase_slack [2];
  longint start_taken;
  longint planned_take;
  longint second_planned;
  real    other_target_phase;
  int     starts_sent = 0;

  function automatic real half_chips_per_sample(input int ch);
    return real'(cfg[10 + 8 * ch]) / 4294967296.0;
  endfunction

  // Symbols start at every multiple of chips_per_symbol and at chip 0, so a code
  // period that chips_per_symbol does not divide ends in a shorter symbol.
  function automatic real symbols_per_sample(input int ch);
    longint length = cfg[9 + 8 * ch][17:0] == 0 ? 1 : cfg[9 + 8 * ch][17:0];
    longint chips = cfg[11 + 8 * ch][15:0];
    longint symbols = chips == 0 ? 1 : (length + chips - 1) / chips;
    return symbols * half_chips_per_sample(ch) / (2.0 * length);
  endfunction

  function automatic void plan_search();
    int passes_field = get_field(PASSES);
    int top = 256 / hypotheses;
    lead = get_field(LEAD_Q);
    passes = passes_field == 0 || passes_field > top ? top : passes_field;
    dwell = 128 << (get_field(DWELL_CODE) > 5 ? 5 : get_field(DWELL_CODE));
  endfunction

  function automatic longint search_cycles(input int ch);
    longint hold = (longint'(hypotheses) << 32) / cfg[10 + 8 * ch] + 1;
    return passes * ((get_field(DWELLS_M1) + 1) * dwell + hold) + passes * hypotheses + 16;
  endfunction

  // From a search's start to its end: the fill and a hold after each pass, of HYPOTHESES strobes
  // each, the dwells, and the peak scan of every written entry
  function automatic longint search_length(input int ch);
    longint hold = (longint'(hypotheses) << 32) / cfg[10 + 8 * ch] + 1;
    return (passes + 1) * hold + passes * (get_field(DWELLS_M1) + 1) * dwell + passes * hypotheses + 11;
  endfunction

  function automatic longint handoff_cycles(input int ch, input real phase);
    real steps = passes * hypotheses - phase + 1;
    return SEARCH_DELAY + longint'(steps / (1.0 - half_chips_per_sample(ch))) + 16;
  endfunction

  function automatic int threshold_for(input int level, input int dwells);
    longint sum = longint'(0.5 * level * 0.99 * dwell) >>> (get_field(DWELL_CODE) > 5 ? 5 : get_field(DWELL_CODE));
    longint total = (dwells * sum * sum) >> get_field(ENERGY_SHIFT);
    return total > 32'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(total);
  endfunction

  // Start and acquisition
  task automatic wait_link_idle();
    while (!(rx_queue.size() == 0 && host_rx_ready))
      @(posedge clk_sys);
  endtask

  task automatic send_start();
    wait_link_idle();
    send(START);
    flush();
    starts_sent++;
    start_taken = rx_taken_cycle;
  endtask

  task automatic place_codes(input bit place_lead, input real lead_target, input bit place_other,
                             input real other_target, input longint take);
    longint first_start = take + START_LATENCY;
    longint second_start = first_start + search_cycles(lead) + handoff_cycles(lead, lead_target);
    int other = 1 - lead;
    real rate_lead = half_chips_per_sample(lead);
    real rate_other = half_chips_per_sample(other);
    if (place_lead) begin
      source.place(lead, longint'(lead_target), first_start);
      expected_phase[lead] = lead_target + SEARCH_DELAY * rate_lead;
      phase_slack[lead] = START_SLACK * rate_lead + 2.0;
    end
    if (place_other) begin
      source.place(other, longint'(other_target), second_start);
      second_planned = second_start;
      other_target_phase = other_target;
    end
  endtask

  // Acquisition results
  int     first_state;
  int     first_bin;
  int     first_phase;
  longint first_energy;
  int     second_bin;
  int     second_phase;
  longint second_energy;
  int     final_state;

  task automatic acquire(input bit place_lead, input real lead_target, input bit place_other,
                         input real other_target, input int delay = 0);
    plan_search();
    wait_link_idle();
    planned_take = source.cycle + 1;
    place_codes(place_lead, lead_target, place_other, other_target, planned_take);
    wait_smp(delay);
    send_start();
    shift_expectation(place_lead);
    wait_acquisition();
  endtask

  // The expected lead phase moves with the time at which the start was actually taken
  function automatic void shift_expectation(input bit place_lead);
    real late = start_taken - planned_take;
    if (place_lead)
      expected_phase[lead] -= late * half_chips_per_sample(lead);
  endfunction

  // The second search starts between the last poll that saw the first search running
  // and the hand-off after the poll that saw it end
  function automatic void expect_second(input longint earliest);
    int other = 1 - lead;
    real rate_other = half_chips_per_sample(other);
    longint latest = source.cycle + handoff_cycles(lead, first_phase);
    real middle = (earliest + latest) / 2.0;
    expected_phase[other] = other_target_phase + SEARCH_DELAY * rate_other - (middle - second_planned) * rate_other;
    phase_slack[other] = (latest - earliest) / 2.0 * rate_other + 2.0;
  endfunction

  int begun_state;

  // Rule that an acquisition begun at a repeated second search breaks, named in its message
  string step_one_rule = "";

  // A symbol size written during the second search, which must hold from its hand-off
  int second_symbol_chips = 0;
  int second_symbol_shift = 0;

  task automatic change_second_symbol_size();
    int other = 1 - lead;
    set_field(CHIPS_PER_SYMBOL, other, second_symbol_chips);
    set_field(SYMBOL_SHIFT, other, second_symbol_shift);
    write_registers(11 + 8 * other, 1);
    source.chips_per_symbol[other] = second_symbol_chips;
    $display("note: %s chips_per_symbol %0d written during the second search", other ? "Q" : "I",
             second_symbol_chips);
    second_symbol_chips = 0;
  endtask

  // Writes the signal's rate word of channel ch so that the last word is taken LATE_TRANSFER samples
  // before the estimated end of the search that began at sample begun, in its peak scan. The status
  // that follows must still show that search.
  localparam int LATE_TRANSFER = 60;

  bit late_write = 0;

  task automatic write_late(input int ch, input longint begun, input int state);
    longint finish = begun + search_length(ch);
    longint due = finish - LATE_TRANSFER - longint'((REGISTERS + 1) * sys_period / smp_period);
    while (source.cycle < due)
      @(posedge clk_smp);
    set_field(RATE, ch, source.rate[ch]);
    write_registers(0, REGISTERS);
    $display("note: %s rate word written, last word taken %0d samples before the search's estimated end",
             ch ? "Q" : "I", finish - rx_taken_cycle);
    read_status();
    check(acq_state() == state && start_count() == starts_sent,
          $sformatf("the rate word meant for the end of a search was taken after it (acq_state %0d), so the round tests nothing",
                    acq_state()));
    late_write = 0;
  endtask

  // Waits for an acquisition state under the last start sent
  task automatic wait_state(input int state, input longint cycles, input string message);
    longint limit = source.cycle + cycles;
    do
      read_status();
    while (!(start_count() == starts_sent % 65536 && acq_state() == state) && source.cycle < limit);
    check(start_count() == starts_sent % 65536 && acq_state() == state,
          $sformatf("%s (acq_state %0d, start_count %0d)", message, acq_state(), start_count()));
  endtask

  task automatic wait_acquisition(input bit second_only = 0);
    longint limit = source.cycle + 3 * (search_cycles(0) + search_cycles(1)) + 40000;
    do
      read_status();
    while (!(start_count() == starts_sent && acq_state() inside {1, 2}) && source.cycle < limit);
    begun_state = acq_state();
    check(acq_state() inside {1, 2}, "acquisition not seen to begin");
    check(step_one_rule == "" || begun_state == 1, step_one_rule);
    step_one_rule = "";
    check(start_count() == starts_sent, $sformatf("start_count %0d after %0d starts", start_count(), starts_sent));
    if (second_only) begin
      check(acq_state() == 2, "a repeated second search began as a first search");
      wait_second(limit);
    end else begin
      wait_first(limit);
    end
  endtask

  task automatic wait_first(input longint limit);
    longint running_request = status_request_cycle;
    while (acq_state() == 1 && source.cycle < limit) begin
      running_request = status_request_cycle;
      read_status();
    end
    first_state = acq_state();
    check(first_state == 2 || first_state == 4, $sformatf("acq_state %0d where the first search's end was due", first_state));
    check(peak_search() == 0, "peak_search set after the first search");
    first_bin = peak_bin();
    first_phase = peak_phase();
    first_energy = peak_energy();
    $display("note: first search acq_state %0d bin %0d phase %0d energy %0d", first_state, first_bin, first_phase,
             first_energy);
    final_state = first_state;
    if (first_state == 2) begin
      if (second_symbol_chips > 0)
        change_second_symbol_size();
      expect_second(running_request);
      if (late_write)
        write_late(1 - lead, start_taken + START_LATENCY + search_length(lead) + 3, 2);
      check(peak_found() == 1, "peak_found clear after a first search that went on");
      wait_second(limit);
    end else begin
      check(peak_found() == 0, "peak_found set after a missed first search");
    end
  endtask

  task automatic wait_second(input longint limit);
    bit lead_tracking = 0;
    while (acq_state() == 2 && source.cycle < limit) begin
      lead_tracking = lead ? tracking_q() && !tracking_i() : tracking_i() && !tracking_q();
      read_status();
    end
    check(lead_tracking, "the lead channel alone not tracking late in the second search");
    final_state = acq_state();
    check(final_state == 3 || final_state == 5, $sformatf("acq_state %0d where the second search's end was due", final_state));
    check(peak_search() == 1, "peak_search clear after the second search");
    check(peak_found() == (final_state == 3), "peak_found differs from the second search's outcome");
    second_bin = peak_bin();
    second_phase = peak_phase();
    second_energy = peak_energy();
    $display("note: second search acq_state %0d bin %0d phase %0d energy %0d", final_state, second_bin,
             second_phase, second_energy);
  endtask

  // A code shorter than the window may show at any of its periods, so we check none of them
  function automatic void check_phase(input int ch, input int phase);
    real period = 2.0 * source.code_length[ch];
    real error = phase - expected_phase[ch];
    if (period <= passes * hypotheses)
      return;
    check(error <= phase_slack[ch] && error >= -phase_slack[ch],
          $sformatf("%s peak at phase %0d, expected %.1f within %.1f", ch ? "Q" : "I", phase, expected_phase[ch],
                    phase_slack[ch]));
  endfunction

  task automatic wait_lock(input longint cycles);
    longint limit = source.cycle + cycles;
    do
      read_status();
    while (!(locked_i() && locked_q()) && source.cycle < limit);
    check(locked_i() && locked_q(), "both channels not locked");
    check(tracking_i() && tracking_q(), "both channels not tracking");
  endtask

  // A place found while the data was constant can be false, for instance where a
  // re-acquisition at the other polarity meets the last random symbols sent, so
  // we look for the place again in random data.
  task automatic start_data();
    for (int ch = 0; ch < 2; ch++) begin
      source.data_random[ch] = 1;
      armed[ch] = 1;
      aligned[ch] = 0;
      unmatched[ch] = 0;
      realigning[ch] = 0;
      new_run_queue(ch);
    end
  endtask

  task automatic wait_checked(input int count, input longint cycles);
    longint limit = source.cycle + cycles;
    int first [2] = '{checked[0], checked[1]};
    while ((checked[0] < first[0] + count || checked[1] < first[1] + count) && source.cycle < limit)
      @(posedge clk_sys);
    check(checked[0] >= first[0] + count, $sformatf("only %0d I symbols checked", checked[0] - first[0]));
    check(checked[1] >= first[1] + count, $sformatf("only %0d Q symbols checked", checked[1] - first[1]));
  endtask

  // The code loop centres the prompt on the signal's chips, so the mean soft symbol must come close to
  // a whole symbol's correlation, the derotated amplitude times the samples of a symbol.
  task automatic check_symbol_size(input int count, input real least);
    longint total [2] = '{magnitude_total[0], magnitude_total[1]};
    int     first [2] = '{received[0], received[1]};
    wait_checked(count, 150000);
    for (int ch = 0; ch < 2; ch++) begin
      real samples = cfg[11 + 8 * ch][15:0] * 2.0 / half_chips_per_sample(ch);
      real full = source.amplitude[ch] * 127.0 / 128.0 * samples / real'(64'h1 << cfg[11 + 8 * ch][20:16]);
      real mean = real'(magnitude_total[ch] - total[ch]) / real'(received[ch] - first[ch]);
      if (full > 127.0)
        full = 127.0;
      $display("note: mean %s soft symbol %.1f, %.0f%% of a centred prompt's %.1f", ch ? "Q" : "I", mean,
               100.0 * mean / full, full);
      check(mean >= least * full, $sformatf("mean %s soft symbol %.1f, below %.0f%% of a centred prompt's %.1f",
                                            ch ? "Q" : "I", mean, 100.0 * least, full));
    end
  endtask

  task automatic check_loop_latency(input bit figure);
    read_status();
    if (figure)
      $display("FIGURE carrier_loop_latency %0d", loop_latency());
    check(loop_latency() == LOOP_LATENCY, $sformatf("loop_latency %0d", loop_latency()));
  endtask

  task automatic check_counters_clear();
    read_status();
    check(fifo_drops() == 0, $sformatf("fifo_drops %0d", fifo_drops()));
    check(drops_i() == 0 && drops_q() == 0,
          $sformatf("buffer drops I %0d Q %0d", drops_i(), drops_q()));
  endtask

  function automatic void check_polarity();
    check(!aligned[0] || !aligned[1] || polarity[0] == polarity[1], "I and Q symbols have opposite polarity");
  endfunction

  task automatic check_carrier(input logic [31:0] word, input real tolerance);
    real sum = 0;
    for (int k = 0; k < 8; k++) begin
      read_status();
      sum += word_hertz(carrier_word() - word);
      wait_smp(500);
    end
    $display("note: carrier word %.1f Hz from the signal", sum / 8);
    check(sum / 8 <= tolerance && sum / 8 >= -tolerance,
          $sformatf("carrier word %.0f Hz away from the signal", sum / 8));
  endtask

  // Capture mode

  // scan_clk stays low, so the domains see only the gated pulses after each fall of scan_en
  task automatic capture();
    scan_en = 1;
    wait_sys(4);
    scan_en = 0;
    wait_sys(8);
  endtask

  // Power-on in capture mode gives no clock edge to the domains, so only the reset
  // pins clear them. Each capture must then clock clk_sys exactly twice, which the
  // count of words taken without a sync code shows.
  task automatic run_capture();
    scan_mode = 1;
    #100;
    @(negedge clk_sys);
    rst_smp_n = 1;
    rst_sys_n = 1;
    wait_sys(10);
    check(!host_rx_ready && !host_tx_valid, "host link outputs moved in capture mode before a capture");
    repeat (3)
      capture();
    check(host_rx_ready, "host_rx_ready low after three captures, so the clk_smp domain was not clocked");
    no_sync_valid = 1;
    repeat (3)
      capture();
    no_sync_valid = 0;
    wait_sys(4);
    scan_mode = 0;
    read_status();
    check(rx_errors() == 6, $sformatf("rx_errors %0d after three captures with a word waiting, expected 6", rx_errors()));
    check(acq_state() == 0 && start_count() == 0, "status not idle after the captures");
    check(symbol_packets[0] == 0 && symbol_packets[1] == 0, "symbol packet after a power-on in capture mode");
  endtask

  // Shift mode

  localparam int SHIFT_CYCLES = 4096;
  localparam int LONGEST_CHAIN = 2047;
  localparam real SCAN_PERIOD = 40.0;

  // Without stitched chains, as in the RTL, every register runs its own logic on scan_clk in shift.
  // host_rx_ready then rises at the third scan_clk edge after the resets: the clk_smp flag is set at
  // the first and crosses two clk_sys stages. A netlist with chains shows itself at scan_out, and
  // there each chain must deliver scan_in after a fixed number of shifts instead.
  task automatic run_shift();
    logic [15:0] sent [SHIFT_CYCLES];
    logic [15:0] seen [SHIFT_CYCLES];
    bit          ready [SHIFT_CYCLES];
    bit          tx_valid_seen = 0;
    bit          stitched = 0;
    bit          matched;
    int          length;
    scan_mode = 1;
    scan_en = 1;
    #100;
    @(negedge clk_sys);
    rst_smp_n = 1;
    rst_sys_n = 1;
    wait_sys(20);
    check(!host_rx_ready && !host_tx_valid, "host link outputs moved in shift mode before a scan_clk edge");

    // scan_in changes and scan_out is read while scan_clk is low
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      scan_in = random_word() >> 8;
      sent[n] = scan_in;
      #(SCAN_PERIOD / 2.0);
      seen[n] = scan_out;
      stitched |= scan_out != 0;
      scan_clk = 1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 0;
      ready[n] = host_rx_ready;
      tx_valid_seen |= host_tx_valid;
    end

    if (!stitched) begin
      check(!ready[1] && ready[2],
            $sformatf("host_rx_ready %0d after two scan_clk edges and %0d after three, expected 0 and 1",
                      ready[1], ready[2]));
      check(ready[SHIFT_CYCLES - 1] && !tx_valid_seen, "host link outputs after the shift are not those of an idle link");
    end else begin
      for (int chain = 0; chain < 16; chain++) begin
        length = 0;
        for (int trial = 1; trial <= LONGEST_CHAIN && length == 0; trial++) begin
          matched = 1;
          for (int n = LONGEST_CHAIN; n < SHIFT_CYCLES && matched; n++)
            matched = seen[n][chain] == sent[n - trial][chain];
          if (matched)
            length = trial;
        end
        check(length != 0, $sformatf("scan_out[%0d] does not deliver scan_in[%0d] within %0d shifts", chain, chain,
                                     LONGEST_CHAIN));
        $display("note: chain %0d delivers after %0d shifts", chain, length);
      end
    end

    // Out of test mode under both resets
    rst_smp_n = 0;
    rst_sys_n = 0;
    wait_sys(4);
    scan_en = 0;
    wait_sys(8);
    scan_mode = 0;
  endtask

  // Both resets while clk_sys stands still must clear the clk_sys synchronizer without a clock. The
  // domain then leaves reset at the second clk_sys edge, and the clk_smp flag, long set, needs two more
  // through its own synchronizer, so host_rx_ready stays low through the third edge.
  task automatic joint_reset_sys_held();
    int packets_before [2] = '{symbol_packets[0], symbol_packets[1]};
    wait_link_idle();
    @(negedge clk_sys);
    sys_clock_held = 1;
    wait_smp(4);
    @(negedge clk_smp);
    rst_smp_n = 0;
    rst_sys_n = 0;

    // The host's link logic shares the resets, and no clk_sys edge shows them to it
    packet_left = 0;
    packet_words.delete();
    tx_waiting = 0;
    sys_was_reset = 1;
    expect_link_restart = '{1, 1};
    expect_smp_restart = '{1, 1};
    armed = '{0, 0};
    wait_smp(10);
    @(negedge clk_smp);
    rst_smp_n = 1;
    rst_sys_n = 1;
    wait_smp(20);
    sys_clock_held = 0;
    for (int edges = 1; edges <= 12; edges++) begin
      @(negedge clk_sys);
      if (edges <= 3)
        check(!host_rx_ready, $sformatf("host_rx_ready high %0d clk_sys edges after both resets with clk_sys held",
                                        edges));
    end
    check(host_rx_ready, "host_rx_ready low 12 clk_sys edges after both resets with clk_sys held");
    read_status();
    check(acq_state() == 0 && start_count() == 0 && rx_errors() == 0 && status_words[0][19:16] == 0,
          "status not idle after both resets with clk_sys held");
    wait_sys(2000);
    check(symbol_packets[0] == packets_before[0] && symbol_packets[1] == packets_before[1] && !host_tx_valid,
          "symbol packet after both resets with clk_sys held");
  endtask

  // Power-on and shared settings

  task automatic power_on();
    rst_smp_n = 0;
    rst_sys_n = 0;
    #100;
    @(negedge clk_sys);
    rst_smp_n = 1;
    rst_sys_n = 1;
    read_status();
    hypotheses = status_hypotheses();
    $display("note: HYPOTHESES %0d", hypotheses);
    check(hypotheses >= 16 && hypotheses <= 56, "hypotheses outside 16 to 56");
    check(acq_state() == 0 && start_count() == 0 && rx_errors() == 0,
          "status not idle after power-on");
    check(status_words[0][19:16] == 0 && carrier_word() == 0 && rate_i() == 0 && rate_q() == 0,
          "status not cleared after power-on");
    if (hypotheses < 16 || hypotheses > 56)
      hypotheses = 48;
  endtask

  task automatic base_settings(input real offset);
    foreach (cfg[i])
      cfg[i] = 0;
    set_field(CARRIER_NOMINAL, 0, frequency_word(1.5e6));
    set_field(BIN_STEP, 0, frequency_word(25.0e3));
    set_field(DWELL_CODE, 0, 4);
    set_field(CARRIER_KP_SHIFT, 0, 3);
    set_field(CARRIER_KI_SHIFT, 0, 8);
    set_field(DISC_SHIFT, 0, 4);
    set_field(POWER_RATIO, 0, 128);
    for (int ch = 0; ch < 2; ch++) begin
      set_field(RATE, ch, 64'h8000_0000);
      set_field(CODE_KP_SHIFT, ch, 1);
      set_field(CODE_KI_SHIFT, ch, 6);
      set_field(DLL_SHIFT, ch, 4);
      set_field(LOCK_THRESHOLD, ch, 30);
    end
    set_code(0, 0);
    set_code(1, 2);
    set_field(CHIPS_PER_SYMBOL, 0, 32);
    set_field(SYMBOL_SHIFT, 0, 9);
    set_field(CHIPS_PER_SYMBOL, 1, 21);
    set_field(SYMBOL_SHIFT, 1, 7);
    source.set_channel(0, cfg[10], 32, 200);
    source.set_channel(1, cfg[18], 21, 100);
    source.set_carrier(cfg[0] + frequency_word(offset), real'(random_word() % 1000) / 159.0);
    source.noise_gain = 9;
    plan_search();
    set_field(THRESHOLD, 0, threshold_for(100, 1));
  endtask

  // Acquisition to lock
  task automatic acquire_and_lock(input int expected_bin);
    write_registers(0, REGISTERS);
    plan_search();
    acquire(1, passes * hypotheses / 2, 1, passes * hypotheses / 2);
    check(final_state == 3, $sformatf("acquisition ended in acq_state %0d", final_state));
    check(first_bin == expected_bin, $sformatf("first peak in bin %0d, expected %0d", first_bin, expected_bin));
    check_phase(lead, first_phase);
    check_phase(1 - lead, second_phase);
    wait_lock(60000);
    start_data();
  endtask

  // Symbol size change while tracking

  // The write goes out at the start of a chip k such that neither size starts a symbol in the next
  // three chips, so it lands with the same next symbol start for any latency up to 32 cycles. A
  // symbol ended by a count of chips from its start would miss the new boundary by more than half
  // a symbol, which the data check sees.
  function automatic bit size_change_fits(input int k, input int old, input int chips, input int length);
    int counted = k - k % old + chips;
    int next = (k / chips + 1) * chips;
    if (k + 4 >= length)
      return 0;
    for (int j = 1; j <= 3; j++)
      if ((k + j) % old == 0 || (k + j) % chips == 0)
        return 0;
    return counted > k + 3 && (counted - next > chips / 2 || next - counted > chips / 2);
  endfunction

  task automatic change_symbol_size(input int ch, input int chips, input int shift);
    int old = cfg[11 + 8 * ch][15:0];
    longint limit = source.cycle + 300000;
    int k = 0;
    bit found = 0;
    wait_link_idle();
    while (!found && source.cycle < limit) begin
      @(posedge clk_smp);
      k = source.chip_index[ch];
      found = !source.half[ch] && source.code_phase[ch] < source.rate[ch]
              && size_change_fits(k, old, chips, source.code_length[ch]);
    end
    check(found, "no chip found for the symbol size change");
    set_field(CHIPS_PER_SYMBOL, ch, chips);
    set_field(SYMBOL_SHIFT, ch, shift);
    write_registers(11 + 8 * ch, 1);
    source.chips_per_symbol[ch] = chips;
    $display("note: %s chips_per_symbol %0d to %0d written at chip %0d, taken at chip %0d", ch ? "Q" : "I", old,
             chips, k, source.chip_index[ch]);
    check(source.chip_index[ch] <= k + 1, "symbol size change not taken within a chip");
  endtask

  // One cut at a search start

  task automatic wait_followed(input int count, input longint cycles, output bit followed);
    longint limit = source.cycle + cycles;
    int first [2] = '{checked[0], checked[1]};
    while ((checked[0] < first[0] + count || checked[1] < first[1] + count) && source.cycle < limit)
      @(posedge clk_sys);
    followed = checked[0] >= first[0] + count && checked[1] >= first[1] + count;
  endtask

  // Both channels run one chip a symbol at 28 Mchip/s, with the Q chips one sample ahead of the
  // I chips, so their symbols end one cycle apart. After the start the signal drops to a quarter,
  // so the last full-size symbol of each channel is the last one made before the stop. A round
  // counts only where the last 16 symbols of both channels were full-size, because a prompt one
  // sample off halves about every other symbol and moves its ends by a cycle.
  localparam int CUT_AMPLITUDE = 120;
  localparam int CUT_ROUNDS = 20;

  task automatic run_cut();
    int order [2] = '{0, 0};
    int rounds = 0;
    bit followed;
    int counted = 0;
    longint last_end [2];
    longint next_end [2];
    longint cut_first;
    longint cut_after;
    set_code(0, 6);
    set_code(1, 2);
    source.code_phase[1] = 32'h8000_0000;
    for (int ch = 0; ch < 2; ch++) begin
      set_field(RATE, ch, 64'h8000_0000);
      set_field(CHIPS_PER_SYMBOL, ch, 1);
      set_field(SYMBOL_SHIFT, ch, 2);
      set_field(LOCK_THRESHOLD, ch, 20);
      source.set_channel(ch, cfg[10 + 8 * ch], 1, CUT_AMPLITUDE / 4);
      source.data_random[ch] = 0;
    end
    set_field(DWELL_CODE, 0, 1);
    set_field(DWELLS_M1, 0, 0);
    set_field(PASSES, 0, 0);
    set_field(BIN_STEP, 0, 0);
    source.set_carrier(cfg[0], source.carrier_offset);
    source.noise_gain = 1;
    plan_search();
    set_field(THRESHOLD, 0, threshold_for(CUT_AMPLITUDE / 4, 1));
    armed = '{0, 0};
    write_registers(0, REGISTERS);
    send_start();
    wait_acquisition();
    check(final_state == 3, $sformatf("acquisition for the cut rounds ended in acq_state %0d", final_state));
    cut_level = CUT_AMPLITUDE * 127 / 128 * 3 / 4;

    while (rounds < CUT_ROUNDS && !(rounds >= 6 && order[0] > 0 && order[1] > 0)) begin
      for (int ch = 0; ch < 2; ch++)
        source.set_amplitude(ch, CUT_AMPLITUDE);
      wait_smp(2000);
      start_data();
      cut_watch = 1;
      wait_followed(48, 40000, followed);
      cut_last = '{-10, -10};
      cut_run = '{0, 0};
      if (followed)
        wait_followed(24, 20000, followed);
      realign_allowed = '{1, 1};
      wait_smp(random_word() % 8);
      send_start();
      // The drop lands after the stop, about 7 samples after the start is
      // taken, and before the first dwell, about 70 after it. A later drop
      // let the full-size random data into pass 0, whose false peaks handed
      // I off at a wrong code phase in most rounds.
      wait_smp(32);
      for (int ch = 0; ch < 2; ch++) begin
        source.data_random[ch] = 0;
        source.set_amplitude(ch, CUT_AMPLITUDE / 4);
      end
      wait_acquisition();
      check(final_state == 3, $sformatf("cut round %0d: acquisition ended in acq_state %0d", rounds, final_state));
      wait_smp(1000);
      cut_watch = 0;
      armed = '{0, 0};
      rounds++;
      if (!followed || cut_run[0] < 16 || cut_run[1] < 16) begin
        $display("note: cut round %0d left out, symbols followed %0d, last full-size runs I %0d and Q %0d", rounds,
                 followed, cut_run[0], cut_run[1]);
        continue;
      end
      for (int ch = 0; ch < 2; ch++) begin
        last_end[ch] = source.tx_cycle[ch][(cut_last[ch] + 1) % LOG_SIZE] - 1;
        next_end[ch] = source.tx_cycle[ch][(cut_last[ch] + 2) % LOG_SIZE] - 1;
      end
      cut_first = last_end[0] > last_end[1] ? last_end[0] : last_end[1];
      cut_after = next_end[0] < next_end[1] ? next_end[0] : next_end[1];
      $display("note: cut round %0d, start taken at sample %0d, last symbols end at I %0d and Q %0d, next at I %0d and Q %0d",
               rounds, start_taken, last_end[0], last_end[1], next_end[0], next_end[1]);
      check(cut_first < cut_after,
            $sformatf("Acquisition, step 1: no single cut at the search start, I symbols delivered up to sample %0d and Q up to %0d, but the next I symbol ends at %0d and the next Q at %0d",
                      last_end[0], last_end[1], next_end[0], next_end[1]));
      check(cut_first >= start_taken - 8 && cut_first <= start_taken + 100,
            $sformatf("last symbol before the search start ends at sample %0d, start taken at %0d", cut_first,
                      start_taken));
      counted++;
      order[last_end[0] > last_end[1] ? 0 : 1]++;
    end
    $display("note: %0d cut rounds, %0d counted, last delivered symbol I in %0d and Q in %0d", rounds, counted,
             order[0], order[1]);
    check(order[0] > 0 && order[1] > 0,
          $sformatf("cut at the search start seen after an I symbol %0d times and after a Q symbol %0d times in %0d rounds",
                    order[0], order[1], rounds));
  endtask

  // Runs

  task automatic run_workload();
    longint length;
    real figure [2];
    base_settings(9.0e3);
    acquire_and_lock(1);
    check_loop_latency(1);
    ready_percent = 50;
    wait_checked(64, 80000);
    check_polarity();

    // Host stall and drain
    ready_hold = 1;
    wait_sys(40000);
    ready_hold = 0;
    ready_percent = 30;
    wait_sys(20000);

    // Measured window
    ready_percent = 50;
    length = 60000;
    window_start = source.cycle;
    window_end = window_start + length;
    wait_smp(length);
    while ((source.tx_cycle[0][next_symbol[0] % LOG_SIZE] < window_end
            || source.tx_cycle[1][next_symbol[1] % LOG_SIZE] < window_end)
           && source.cycle < window_end + 40000)
      @(posedge clk_sys);
    for (int ch = 0; ch < 2; ch++)
      figure[ch] = real'(covered[ch]) / real'(window_end - window_start);
    $display("FIGURE samples_per_cycle %.3f", figure[0] < figure[1] ? figure[0] : figure[1]);
    check(covered[0] == window_end - window_start && covered[1] == window_end - window_start,
          $sformatf("window of %0d samples, %0d demodulated on I and %0d on Q", window_end - window_start,
                    covered[0], covered[1]));
    check_counters_clear();
    check(locked_i() && locked_q(), "lock lost during the workload");
  endtask

  task automatic run_codes();
    base_settings(-7.0e3);
    set_field(LEAD_Q, 0, 1);
    set_field(DISC_SHIFT, 0, 5);
    set_code(0, 1);
    set_code(1, 0);
    set_field(RATE, 0, frequency_word(6.0e6));
    set_field(CHIPS_PER_SYMBOL, 0, 8);
    set_field(SYMBOL_SHIFT, 0, 8);
    set_field(CHIPS_PER_SYMBOL, 1, 64);
    set_field(SYMBOL_SHIFT, 1, 9);
    source.set_channel(0, cfg[10], 8, 100);
    source.set_channel(1, cfg[18], 64, 200);
    second_symbol_chips = 11;
    second_symbol_shift = 9;
    size_watch[0] = 1;
    follow_rule = ", where the I symbols start at multiples of the chips_per_symbol in force at the hand-off (Code position and correlators)";
    acquire_and_lock(1);
    check_loop_latency(0);
    ready_percent = 70;
    wait_checked(80, 150000);
    check_polarity();
    check_symbol_size(64, 0.9);
    check_counters_clear();

    // Symbol size change while tracking
    follow_rule = ", where the I symbols start at multiples of the chips_per_symbol written while tracking (Code position and correlators)";
    change_symbol_size(0, 16, 9);
    wait_checked(40, 100000);
    check_counters_clear();
  endtask

  task automatic run_handoff();
    logic [31:0] handoff_word;
    logic [31:0] saturation [7];
    real         phase_error = 0;
    foreach (cfg[i])
      cfg[i] = 0;
    set_field(BIN_STEP, 0, 64'h0400_0000);
    set_field(DWELL_CODE, 0, 4);
    for (int ch = 0; ch < 2; ch++) begin
      set_field(RATE, ch, 64'h8000_0000);
      set_field(CODE_KP_SHIFT, ch, 31);
      set_field(CODE_KI_SHIFT, ch, 31);
      set_field(DLL_SHIFT, ch, 4);
      set_field(LOCK_THRESHOLD, ch, 30);
    end
    set_field(CARRIER_KP_SHIFT, 0, 31);
    set_field(CARRIER_KI_SHIFT, 0, 31);
    set_field(DISC_SHIFT, 0, 4);
    set_code(0, 0);
    set_code(1, 2);
    set_field(CHIPS_PER_SYMBOL, 0, handoff_value(1));
    set_field(SYMBOL_SHIFT, 0, handoff_value(2));
    set_field(CHIPS_PER_SYMBOL, 1, handoff_value(6));
    set_field(SYMBOL_SHIFT, 1, handoff_value(7));
    source.set_channel(0, cfg[10], handoff_value(1), handoff_value(0));
    source.set_channel(1, cfg[18], handoff_value(6), handoff_value(0));
    source.noise_gain = 0;
    plan_search();
    set_field(THRESHOLD, 0, threshold_for(handoff_value(0), 1));
    write_registers(0, REGISTERS);

    // Hand-offs a sample apart
    for (int round = 0; round < 4; round++) begin
      int runs [2] = '{runs_started[0], runs_started[1]};
      if (round > 0) begin
        @(negedge clk_smp);
        rst_smp_n = 0;
        expect_smp_restart = '{1, 1};
        wait_smp(10);
        @(negedge clk_smp);
        rst_smp_n = 1;
      end
      acquire(1, passes * hypotheses / 2 + (seed % 7) + 5 * round, 1, 37 * round, round % 2);
      check(final_state == 3, $sformatf("acquisition ended in acq_state %0d", final_state));
      check(first_bin == 1 && second_bin == 1, "peak outside bin 1 at zero offset");
      check_phase(0, first_phase);
      phase_error = first_phase - expected_phase[0];
      while ((runs_started[0] == runs[0] || runs_started[1] == runs[1] || run_length[0] < 4 || run_length[1] < 4)
             && source.cycle < start_taken + 200000)
        @(posedge clk_sys);

      // First symbols after each hand-off
      for (int ch = 0; ch < 2; ch++) begin
        int bound = handoff_value(5 * ch + 4);
        $display("note: first %s symbols %0d %0d %0d %0d, full %0d, quarter-chip bound %0d, half-chip value %0d",
                 ch ? "Q" : "I", run_first[ch][0], run_first[ch][1], run_first[ch][2], run_first[ch][3],
                 handoff_value(5 * ch + 3), bound, handoff_value(5 * ch + 5));
        check(runs_started[ch] > runs[ch] && run_length[ch] >= 4,
              $sformatf("fewer than four %s symbols after the hand-off", ch ? "Q" : "I"));
        for (int k = 0; k < 4; k++)
          check(run_first[ch][k] >= bound, $sformatf("%s symbol %0d after the hand-off is %0d, below %0d for a quarter chip",
                                                     ch ? "Q" : "I", k, run_first[ch][k], bound));
      end

      // A gain shift of 31 rounds every loop error to zero
      read_status();
      handoff_word = cfg[0] + (first_bin - 1) * cfg[1];
      $display("note: carrier word %08h, rate_i %08h, rate_q %08h after the hand-offs", carrier_word(), rate_i(),
               rate_q());
      check(carrier_word() == handoff_word && rate_i() == cfg[10] && rate_q() == cfg[18],
            $sformatf("carrier word %08h, rate_i %08h, rate_q %08h with loop gains of a shift of 31, expected %08h, %08h, %08h",
                      carrier_word(), rate_i(), rate_q(), handoff_word, cfg[10], cfg[18]));
    end

    handoff_size_change(phase_error);

    // Saturated carrier discriminator
    $readmemh("tests/cases/carrier.hex", saturation);
    source.set_carrier(0, real'($signed(saturation[0])) * 3.141592653589793 / 180.0);
    set_field(CARRIER_KP_SHIFT, 0, saturation[1]);
    set_field(DISC_SHIFT, 0, saturation[2]);
    write_registers(4, 1);
    reset_smp();
    acquire(1, passes * hypotheses / 2 + (seed % 7), 1, 37);
    check(final_state == 3 && first_bin == 1, $sformatf("acquisition at %0d degrees ended in acq_state %0d, bin %0d",
                                                        $signed(saturation[0]), final_state, first_bin));
    read_status();
    handoff_word = cfg[0] + (first_bin - 1) * cfg[1] + saturation[3];
    $display("note: carrier word %08h with the I prompt saturated, hand-off word %08h", carrier_word(),
             cfg[0] + (first_bin - 1) * cfg[1]);
    check(carrier_word() == handoff_word,
          $sformatf("carrier word %08h with the I prompt saturated on both axes, expected %08h", carrier_word(),
                    handoff_word));

    // Q prompt saturated too and weighted in
    set_field(POWER_RATIO, 0, saturation[4]);
    set_field(DISC_SHIFT, 0, saturation[5]);
    write_registers(4, 1);
    wait_smp(4000);
    read_status();
    handoff_word = cfg[0] + (first_bin - 1) * cfg[1] + saturation[6];
    check(carrier_word() == handoff_word,
          $sformatf("carrier word %08h with both prompts saturated and power_ratio %0d, expected %08h", carrier_word(),
                    saturation[4], handoff_word));

    // Code loop errors of one LSB
    // A dll_shift of 31 leaves each sum its sign, -1 or 0, so every code error is -1, 0 or 1 and a gain
    // shift of 1 rounds it to zero. Noise alone gives every sign pattern, and the rate words must hold.
    for (int ch = 0; ch < 2; ch++) begin
      set_field(CODE_KP_SHIFT, ch, 1);
      set_field(CODE_KI_SHIFT, ch, 1);
      set_field(DLL_SHIFT, ch, 31);
      source.set_amplitude(ch, 0);
    end
    source.noise_gain = 9;
    write_registers(12, 9);
    wait_smp(30000);
    read_status();
    check(tracking_i() && tracking_q(), "tracking stopped without a start");
    check(rate_i() == cfg[10] && rate_q() == cfg[18],
          $sformatf("rate_i %08h, rate_q %08h with code errors of one LSB and gain shifts of 1, expected %08h, %08h",
                    rate_i(), rate_q(), cfg[10], cfg[18]));
  endtask

  // Symbol size written during the lead search

  // Had the replica not taken a size written during the search, the old size would hold the channel
  // for 22 edges after the hand-off. The lead peak is therefore planned at the last address, from the
  // phase error of the rounds before, so that the hand-off advance of 2 or 3 half-chips ends within
  // them. The search starts with one chip a
  // symbol, which shows in any symbol made under it. The size written during the search has bit 14
  // set and exceeds the 63-chip code, so that each code period is one symbol. The passes cover less
  // than one code period, so that the code shows at one phase alone.
  localparam int WIDE_CASE = 10;

  task automatic handoff_size_change(input real phase_error);
    int runs = runs_started[0];
    int chips = handoff_value(WIDE_CASE + 1);
    int bound = handoff_value(WIDE_CASE + 4);
    int last_address;
    reset_smp();
    set_code(0, 6);
    set_field(PASSES, 0, (2 * source.code_length[0] - 1) / hypotheses);
    set_field(CHIPS_PER_SYMBOL, 0, 1);
    set_field(SYMBOL_SHIFT, 0, handoff_value(WIDE_CASE + 2));
    source.set_channel(0, cfg[10], 1, handoff_value(0));
    write_registers(2, 11);
    plan_search();
    last_address = passes * hypotheses - 1;
    wait_link_idle();
    planned_take = source.cycle + 1;
    place_codes(1, last_address - SEARCH_DELAY * half_chips_per_sample(0) - phase_error, 1, 37, planned_take);
    send_start();
    shift_expectation(1);

    // Well after the search start and long before its end
    wait_smp(START_LATENCY + START_SLACK + 400);
    set_field(CHIPS_PER_SYMBOL, 0, chips);
    write_registers(11, 1);
    source.chips_per_symbol[0] = chips;
    $display("note: I chips_per_symbol %0d written during the lead search", chips);
    wait_acquisition();
    check(final_state == 3 && first_bin == 1,
          $sformatf("acquisition with a size written during the lead search ended in acq_state %0d, bin %0d",
                    final_state, first_bin));
    check(first_phase >= last_address - 1,
          $sformatf("lead peak at phase %0d, where the last address %0d was planned for a short hand-off advance",
                    first_phase, last_address));
    while ((runs_started[0] == runs || run_length[0] < 4) && source.cycle < start_taken + 200000)
      @(posedge clk_sys);
    $display("note: first I symbols %0d %0d %0d %0d after the size change, full %0d, quarter-chip bound %0d",
             run_first[0][0], run_first[0][1], run_first[0][2], run_first[0][3], handoff_value(WIDE_CASE + 3), bound);
    check(runs_started[0] > runs && run_length[0] >= 4, "fewer than four I symbols after the size change");
    for (int k = 0; k < 4; k++)
      check(run_first[0][k] >= bound,
            $sformatf("I symbol %0d after the hand-off is %0d, below %0d for a quarter chip, where chips_per_symbol %0d written during the lead search holds from the hand-off (Code position and correlators)",
                      k, run_first[0][k], bound, chips));

    // Settings of the rounds before
    set_code(0, 0);
    set_field(PASSES, 0, 0);
    set_field(CHIPS_PER_SYMBOL, 0, handoff_value(1));
    set_field(SYMBOL_SHIFT, 0, handoff_value(2));
    source.set_channel(0, cfg[10], handoff_value(1), handoff_value(0));
    write_registers(2, 11);
    plan_search();
  endtask

  task automatic run_search();
    logic [31:0] packet [64];
    real continued;
    int x = seed % 2 == 0 ? hypotheses / 2 : hypotheses + 7;

    // First search at code rate 0, from the power-on registers
    send_start();
    wait_state(4, 20000, "Acquisition: a first search whose rate word is 0 did not end at once as missed");

    base_settings(3.0e3);
    set_code(0, 3);
    set_code(1, 4);
    for (int ch = 0; ch < 2; ch++) begin
      set_field(RATE, ch, frequency_word(4.0e6));
      set_field(CHIPS_PER_SYMBOL, ch, 10);
    end
    set_field(SYMBOL_SHIFT, 0, 10);
    set_field(SYMBOL_SHIFT, 1, 9);
    set_field(DWELL_CODE, 0, 5);
    set_field(ENERGY_SHIFT, 0, 2);
    set_field(DWELLS_M1, 0, 3);
    set_field(PASSES, 0, 2);
    set_field(DISC_SHIFT, 0, 5);
    source.set_channel(0, cfg[10], 10, 200);
    source.set_channel(1, cfg[18], 10, 100);
    plan_search();
    set_field(THRESHOLD, 0, threshold_for(100, 4));
    write_registers(0, REGISTERS);

    // Missed search
    acquire(1, passes * hypotheses + x, 0, 0);
    check(begun_state == 1, "Acquisition: the start after a search at code rate 0 did not begin at step 1");
    check(first_state == 4, $sformatf("acq_state %0d after a search with the code outside its window", first_state));
    check(tracking_i() == 0 && tracking_q() == 0, "tracking after a missed search");
    continued = expected_phase[lead] - passes * hypotheses;

    // Malformed packets
    wait_smp(3000);
    $readmemh("tests/cases/packets.hex", packet);
    for (int k = 0; k < packet[0]; k++)
      send(packet[k + 2]);
    flush();
    read_status();
    check(rx_errors() == packet[1], $sformatf("rx_errors %0d after %0d malformed packets", rx_errors(), packet[1]));
    check(start_count() == starts_sent, "start_count moved by a malformed packet");
    check(acq_state() == 4, "acq_state moved by a malformed packet");

    // Continued search
    expected_phase[lead] = continued;
    acquire(0, 0, 1, passes * hypotheses / 2);
    $display("note: continued search expected at phase %.1f", continued);
    check(first_state == 2, $sformatf("acq_state %0d after the continued search", first_state));
    check_phase(lead, first_phase);
    check(final_state == 3, $sformatf("acquisition ended in acq_state %0d", final_state));
    check_phase(1 - lead, second_phase);
    wait_lock(60000);
    start_data();
    ready_percent = 60;
    wait_checked(40, 120000);
    check_polarity();
    check_counters_clear();

    // Second search at code rate 0
    source.data_random = '{0, 0};
    armed = '{0, 0};
    set_field(RATE, 1 - lead, 0);
    write_registers(0, REGISTERS);
    plan_search();
    wait_link_idle();
    planned_take = source.cycle + 1;
    place_codes(1, passes * hypotheses / 2, 0, 0, planned_take);
    send_start();
    wait_state(5, 3 * search_cycles(lead) + 40000,
               "Acquisition: a second search whose rate word is 0 did not end at once as missed");

    // The next start after nonzero rates
    set_field(RATE, 1 - lead, frequency_word(4.0e6));
    write_registers(0, REGISTERS);
    acquire(1, passes * hypotheses / 2, 1, passes * hypotheses / 2);
    check(begun_state == 1, "Acquisition: the start after a second search at code rate 0 did not begin at step 1");
    check(final_state == 3, $sformatf("acquisition after a second search at code rate 0 ended in acq_state %0d",
                                      final_state));
  endtask

  task automatic run_energy();
    logic [31:0] noise [85];
    logic [31:0] tone [5];
    logic [31:0] peaks [14];
    logic [31:0] replica [126];
    logic [31:0] table_peaks [127];
    int row;
    longint low;
    longint high;
    int earlier;
    bit matched;
    $readmemh("tests/cases/noise.hex", noise);
    $readmemh("tests/cases/tone.hex", tone);
    $readmemh("tests/cases/bins.hex", peaks);
    $readmemh("tests/cases/replica.hex", replica);
    $readmemh("tests/cases/table.hex", table_peaks);
    low = noise[3 + 2 * (hypotheses - 16)];
    high = noise[4 + 2 * (hypotheses - 16)];

    // Noise at the shortest dwell
    foreach (cfg[i])
      cfg[i] = 0;
    set_field(BIN_STEP, 0, tone[1]);
    set_field(PASSES, 0, 1);
    set_field(THRESHOLD, 0, 4 * high > 32'hFFFF_FFFF ? 32'hFFFF_FFFF : 4 * high);
    set_field(CARRIER_KP_SHIFT, 0, 3);
    set_field(CARRIER_KI_SHIFT, 0, 8);
    set_field(DISC_SHIFT, 0, 4);
    for (int ch = 0; ch < 2; ch++) begin
      set_code(ch, 0);
      set_field(RATE, ch, 64'h8000_0000);
      set_field(CODE_KP_SHIFT, ch, 1);
      set_field(CODE_KI_SHIFT, ch, 6);
      set_field(DLL_SHIFT, ch, 4);
      set_field(LOCK_THRESHOLD, ch, 30);
    end
    source.set_channel(0, cfg[10], 0, 0);
    source.set_channel(1, cfg[18], 0, 0);
    write_registers(0, REGISTERS);
    while (source.cycle < noise[2] - 1)
      @(posedge clk_smp);
    plan_search();
    send_start();
    wait_acquisition();
    check(first_state == 4, $sformatf("acq_state %0d after a search on noise alone", first_state));
    check(first_energy >= low && first_energy <= high,
          $sformatf("noise peak energy %0d outside the expected %0d to %0d", first_energy, low, high));

    // Tone with a constant code
    source.noise_gain = 0;
    for (int ch = 0; ch < 2; ch++) begin
      set_code(ch, 5);
      set_field(RATE, ch, 64'h1000_0000);
      set_field(SYMBOL_SHIFT, ch, 7);
    end
    source.set_channel(0, cfg[10], 0, tone[0]);
    set_field(DWELL_CODE, 0, 5);
    set_field(THRESHOLD, 0, tone[2]);
    write_registers(0, REGISTERS);
    plan_search();

    // Snapshot held under a stalled status packet
    earlier = status_count;
    ready_hold = 1;
    send(STATUS_REQUEST);
    flush();
    while (!host_tx_valid && source.cycle < 600000)
      @(posedge clk_sys);
    check(host_tx_valid && host_tx_data == STATUS_HEADER, "no status header offered for a stalled status request");
    send_start();
    wait_smp(2000);
    ready_hold = 0;
    while (status_count == earlier && source.cycle < 600000)
      @(posedge clk_sys);
    check(start_count() == starts_sent - 1 && acq_state() == 4,
          $sformatf("status with start_count %0d and acq_state %0d, taken before a start that counts to %0d",
                    start_count(), acq_state(), starts_sent));
    wait_acquisition();
    check(first_state == 2 && first_energy == tone[2] && first_bin == 1 && first_phase == 0,
          $sformatf("tone peak: acq_state %0d energy %0d bin %0d phase %0d, expected 2, %0d, 1, 0", first_state,
                    first_energy, first_bin, first_phase, tone[2]));
    check(final_state == 3, $sformatf("tone acquisition ended in acq_state %0d", final_state));
    check_loop_latency(0);

    // Dwell code 7 and saturation
    set_field(DWELL_CODE, 0, 7);
    set_field(DWELLS_M1, 0, 1);
    set_field(THRESHOLD, 0, tone[3]);
    write_registers(2, 2);
    plan_search();
    send_start();
    wait_acquisition();
    check(first_state == 2 && first_energy == tone[3] && first_bin == 1 && first_phase == 0,
          $sformatf("saturated peak: acq_state %0d energy %0d bin %0d phase %0d, expected 2, %0d, 1, 0", first_state,
                    first_energy, first_bin, first_phase, tone[3]));

    // Constant I and a repeating Q code
    reset_smp();
    set_source_code(1, 7);
    source.set_channel(0, cfg[10], 0, peaks[0]);
    source.set_channel(1, 32'h8000_0000, 0, peaks[1]);
    set_field(DWELL_CODE, 0, 5);
    set_field(DWELLS_M1, 0, 0);
    set_field(THRESHOLD, 0, peaks[2]);
    write_registers(0, 4);
    plan_search();
    send_start();
    wait_acquisition();
    check(first_state == 2 && first_energy == peaks[2] && first_bin == 1 && first_phase == 0,
          $sformatf("repeating Q code: acq_state %0d energy %0d bin %0d phase %0d, expected 2, %0d, 1, 0", first_state,
                    first_energy, first_bin, first_phase, peaks[2]));

    // Tone in bin 3
    reset_smp();
    source.set_channel(0, cfg[10], 0, peaks[3]);
    source.set_channel(1, cfg[18], 0, 0);
    source.set_carrier(peaks[4], 0.0);
    set_field(BIN_STEP, 0, peaks[5]);
    set_field(THRESHOLD, 0, peaks[6]);
    write_registers(0, 4);
    plan_search();
    send_start();
    wait_acquisition();
    matched = 0;
    for (int k = 6; k < 14; k++)
      matched |= first_energy == peaks[k];
    check(first_state == 2 && matched && first_bin == 3 && first_phase == 0,
          $sformatf("tone in bin 3: acq_state %0d energy %0d bin %0d phase %0d, expected 2, one of the model's, 3, 0",
                    first_state, first_energy, first_bin, first_phase));

    // Replica phase at the search start, seen through a constant I level
    reset_smp();
    row = 3 + 3 * (hypotheses - 16);
    set_code(0, 7);
    set_source_code(0, 5);
    set_field(RATE, 0, replica[1]);
    set_field(BIN_STEP, 0, replica[2]);
    set_field(THRESHOLD, 0, replica[row]);
    source.set_channel(0, cfg[10], 0, replica[0]);
    source.set_channel(1, cfg[18], 0, 0);
    source.set_carrier(0, 0.0);
    source.carrier_phase = 0;
    write_registers(0, REGISTERS);
    plan_search();
    send_start();
    wait_acquisition();
    check(first_state == 2 && first_energy == replica[row] && first_bin == 1 && first_phase == replica[row + 1],
          $sformatf("replica from phase 0: acq_state %0d energy %0d bin %0d phase %0d, expected 2, %0d, 1, %0d",
                    first_state, first_energy, first_bin, first_phase, replica[row], replica[row + 1]));
    if (!replica[row + 2])
      $display("note: at HYPOTHESES %0d a replica started 1/256 half-chip ahead gives the same peak", hypotheses);

    // Every table entry through bin 3, with constant levels against the alternating code
    reset_smp();
    row = 4 + 3 * (hypotheses - 16);
    set_code(0, 8);
    set_source_code(0, 5);
    set_source_code(1, 5);
    set_field(RATE, 0, table_peaks[2]);
    set_field(BIN_STEP, 0, table_peaks[3]);
    set_field(THRESHOLD, 0, table_peaks[row]);
    source.set_channel(0, cfg[10], 0, table_peaks[0]);
    source.set_channel(1, cfg[18], 0, table_peaks[1]);
    write_registers(0, REGISTERS);
    plan_search();
    send_start();
    wait_acquisition();
    check(first_state == 2 && first_energy == table_peaks[row] && first_bin == table_peaks[row + 1] &&
          first_phase == table_peaks[row + 2],
          $sformatf("sine table through bin 3: acq_state %0d energy %0d bin %0d phase %0d, expected 2, %0d, %0d, %0d",
                    first_state, first_energy, first_bin, first_phase, table_peaks[row], table_peaks[row + 1],
                    table_peaks[row + 2]));
  endtask

  task automatic run_outer_bin();
    logic [31:0] clean_word;
    base_settings(27.0e3);
    set_field(BIN_STEP, 0, frequency_word(-25.0e3));
    acquire_and_lock(0);
    check_carrier(cfg[0] + frequency_word(27.0e3), 2000.0);
    ready_percent = 80;
    wait_checked(64, 80000);
    check_polarity();

    // A word whose lower half is 0x8000 needs the NCO's low carry for half of its upper steps
    source.noise_gain = 0;
    clean_word = {source.carrier_word[31:16], 16'h8000};
    source.carrier_word = clean_word;
    wait_smp(20000);
    check_carrier(clean_word, CLEAN_TOLERANCE);
  endtask

  task automatic run_reacquire();
    base_settings(40.0e3);
    set_field(BIN_STEP, 0, frequency_word(20.0e3));
    acquire_and_lock(3);
    check_carrier(cfg[0] + frequency_word(40.0e3), 2000.0);
    wait_checked(48, 80000);

    // Fade and re-acquisition
    source.set_amplitude(0, 0);
    source.set_amplitude(1, 0);
    wait_smp(30000);
    read_status();
    check(!locked_i() && !locked_q(), "lock kept through a fade");
    realign_allowed[0] = 1;
    realign_allowed[1] = 1;
    source.data_random[0] = 0;
    source.data_random[1] = 0;
    plan_search();
    wait_link_idle();
    planned_take = source.cycle + 1;
    place_codes(1, passes * hypotheses / 2 - 11, 1, passes * hypotheses / 2, planned_take);
    source.set_amplitude(0, 200);
    source.set_amplitude(1, 100);
    send_start();
    shift_expectation(1);
    wait_acquisition();
    check(final_state == 3, $sformatf("re-acquisition ended in acq_state %0d", final_state));
    check(first_bin == 3, $sformatf("re-acquisition peak in bin %0d, expected 3", first_bin));
    check_phase(lead, first_phase);
    wait_lock(60000);
    start_data();
    check_carrier(cfg[0] + frequency_word(40.0e3), 2000.0);
    wait_checked(64, 100000);
    check(aligned[0] && aligned[1], "symbols not followed after the re-acquisition");
    run_cut();
  endtask

  task automatic wait_mid_packet();
    longint limit = source.cycle + 100000;
    ready_hold = 1;
    wait_sys(5000);
    ready_hold = 0;
    while (!(packet_left > 0 && packet_kind != 3 && packet_words.size() > 0) && source.cycle < limit)
      @(posedge clk_sys);
    check(packet_left > 0, "no symbol packet in flight to cut");
    ready_hold = 1;
  endtask

  task automatic run_resets();
    int earlier;
    int count;
    int ratio_i;
    int ratio_q;
    int magnitude [2];
    base_settings(5.0e3);
    acquire_and_lock(1);
    ready_percent = 30;
    wait_checked(48, 80000);

    // Lone rst_sys_n mid-packet
    wait_mid_packet();
    send(32'hA101_000B);
    flush();
    @(negedge clk_sys);
    rst_sys_n = 0;
    expect_link_restart = '{1, 1};
    wait_sys(5);
    @(negedge clk_sys);
    rst_sys_n = 1;
    send(STATUS_REQUEST);
    ready_hold = 0;
    earlier = status_count;
    wait_sys(2000);
    check(status_count > earlier, "status request in the first cycle after rst_sys_n not answered");
    check(rx_errors() == 0 && start_count() == starts_sent, "counters after rst_sys_n");
    check(tracking_i() && tracking_q() && locked_i() && locked_q(),
          "tracking or lock lost over rst_sys_n");
    wait_checked(32, 60000);
    check(symbol_packets[0] > 0 && !expect_link_restart[0] && !expect_link_restart[1], "no link_restart packet seen");

    // One-field write
    magnitude[0] = mean_magnitude(0);
    magnitude[1] = mean_magnitude(1);
    set_field(SYMBOL_SHIFT, 0, 8);
    write_registers(11, 1);
    wait_checked(48, 60000);
    ratio_i = 100 * mean_magnitude(0) / magnitude[0];
    ratio_q = 100 * mean_magnitude(1) / magnitude[1];
    $display("note: soft symbol size after the one-field write, I %0d%%, Q %0d%%", ratio_i, ratio_q);
    check(ratio_i > 180 && ratio_i < 220 && ratio_q > 90 && ratio_q < 110, "one-field write changed more than its field");
    read_status();
    check(tracking_i() && tracking_q() && locked_i() && locked_q(),
          "tracking or lock changed by a one-field write");

    // Lone rst_smp_n under backpressure
    ready_hold = 0;
    wait_mid_packet();
    @(negedge clk_smp);
    rst_smp_n = 0;
    expect_smp_restart = '{1, 1};
    wait_smp(10);
    @(negedge clk_smp);
    rst_smp_n = 1;
    source.data_random[0] = 0;
    source.data_random[1] = 0;
    plan_search();
    place_codes(1, passes * hypotheses / 2, 1, passes * hypotheses / 2, source.cycle + 16);
    planned_take = source.cycle + 16;
    @(negedge clk_sys);
    ready_hold = 0;
    ready_percent = 30;
    send(START);
    count = 0;
    while (rx_queue.size() > 0 && count < 20) begin
      @(posedge clk_sys);
      count++;
    end
    check(rx_queue.size() == 0, "start after rst_smp_n not taken within 20 clk_sys cycles");
    flush();
    starts_sent++;
    start_taken = rx_taken_cycle;
    shift_expectation(1);
    wait_acquisition();
    check(final_state == 3, $sformatf("acquisition after rst_smp_n ended in acq_state %0d", final_state));
    check_phase(lead, first_phase);
    wait_lock(60000);
    start_data();
    wait_checked(48, 80000);
    check(!expect_smp_restart[0] && !expect_smp_restart[1], "no smp_restart packet after rst_smp_n");

    // Start during rst_smp_n
    source.data_random[0] = 0;
    source.data_random[1] = 0;
    wait_link_idle();
    @(negedge clk_smp);
    rst_smp_n = 0;
    expect_smp_restart = '{1, 1};
    @(negedge clk_sys);
    planned_take = source.cycle + 1;
    place_codes(1, passes * hypotheses / 2, 1, passes * hypotheses / 2, source.cycle + 60);
    send(START);
    wait_sys(2);
    check(rx_queue.size() == 0, "start not taken in the two clk_sys cycles after rst_smp_n fell");
    flush();
    starts_sent++;
    wait_smp(60);
    @(negedge clk_smp);
    rst_smp_n = 1;
    start_taken = planned_take;
    wait_acquisition();
    check(final_state == 3, $sformatf("acquisition of a start sent during rst_smp_n ended in acq_state %0d", final_state));
    wait_lock(60000);
    start_data();
    wait_checked(48, 80000);
    check(!expect_smp_restart[0] && !expect_smp_restart[1], "no smp_restart packet after the second rst_smp_n");
    check_counters_clear();
    run_short_reset();
    joint_reset_sys_held();
  endtask

  // Lone rst_smp_n of three cycles while Q leads with a prompt dump every four cycles, so that a
  // lead dump is accepted within the seven cycles before the reset
  task automatic run_short_reset();
    source.data_random = '{0, 0};
    armed = '{0, 0};
    set_field(LEAD_Q, 0, 1);
    set_field(CHIPS_PER_SYMBOL, 1, 1);
    set_field(SYMBOL_SHIFT, 1, 2);
    set_field(CARRIER_KP_SHIFT, 0, 7);
    set_field(CARRIER_KI_SHIFT, 0, 14);
    source.set_channel(1, cfg[18], 1, 100);
    write_registers(0, REGISTERS);
    plan_search();
    acquire(1, passes * hypotheses / 2, 1, passes * hypotheses / 2);
    check(final_state == 3, $sformatf("acquisition with Q leading ended in acq_state %0d", final_state));
    wait_lock(60000);
    wait_smp(2000);
    @(negedge clk_smp);
    rst_smp_n = 0;
    expect_smp_restart = '{1, 1};
    wait_smp(3);
    @(negedge clk_smp);
    rst_smp_n = 1;
    wait_smp(200);
    read_status();
    check(!tracking_i() && !tracking_q(), "tracking after a lone rst_smp_n of three cycles");
    set_field(LEAD_Q, 0, 0);
  endtask

  task automatic run_buffers();
    int earlier;
    longint stall_start;
    int sent;
    int first_checked;
    longint produced;
    longint limit;
    base_settings(-4.0e3);
    set_field(CHIPS_PER_SYMBOL, 1, 2);
    set_field(SYMBOL_SHIFT, 1, 3);
    source.set_channel(1, cfg[18], 2, 100);
    acquire_and_lock(1);
    wait_checked(64, 60000);

    // Status request merge
    earlier = status_count;
    send(STATUS_REQUEST);
    send(STATUS_REQUEST);
    flush();
    wait_sys(3000);
    check(status_count == earlier + 1, $sformatf("%0d status packets for two requests in a row", status_count - earlier));

    // Q buffer overflow
    realign_allowed[1] = 1;
    ready_hold = 1;
    stall_start = source.cycle;
    sent = source.symbol_count[1];
    wait_sys(78000);
    produced = longint'($floor((source.cycle - stall_start) * symbols_per_sample(1) / 4.0));
    sent = source.symbol_count[1] - sent;
    ready_hold = 0;

    // The full buffer keeps its oldest words, so the gap reaches the host behind them
    limit = source.cycle + 60000;
    first_checked = checked[1];
    while (checked[1] < first_checked + 4 * 2048 + 64 && source.cycle < limit)
      @(posedge clk_sys);
    wait_checked(64, 60000);
    read_status();
    $display("note: Q buffer overflow, %0d words made during the stall (%0d symbols sent), %0d dropped, %0d symbols skipped",
             produced, sent, drops_q(), gap_symbols[1]);
    check(drops_i() == 0 && fifo_drops() == 0, $sformatf("drops_i %0d fifo_drops %0d", drops_i(), fifo_drops()));

    // A packet in flight at the stall keeps up to 16 words in the buffer
    check(drops_q() >= produced - 2048 - 1 && drops_q() <= produced - 2048 + 17,
          $sformatf("drops_q %0d where a buffer of 2048 words drops %0d to %0d", drops_q(), produced - 2049,
                    produced - 2031));
    check(gap_symbols[1] == 4 * drops_q(), "Q symbols skipped differ from four a dropped word");
    check(aligned[1] && locked_i() && locked_q(), "Q symbols not followed after the overflow");
  endtask

  task automatic run_sequence();
    real continued;
    longint limit;
    bit seen_second;
    base_settings(6.0e3);
    set_code(1, 4);
    set_field(RATE, 1, frequency_word(4.0e6));
    set_field(CHIPS_PER_SYMBOL, 1, 10);
    set_field(SYMBOL_SHIFT, 1, 9);
    set_field(DWELL_CODE, 0, 5);
    set_field(DWELLS_M1, 0, 1);
    set_field(PASSES, 0, 4);
    source.set_channel(1, cfg[18], 10, 100);
    plan_search();
    set_field(THRESHOLD, 0, threshold_for(100, 2));
    write_registers(0, REGISTERS);

    // Missed second search
    acquire(1, passes * hypotheses / 2, 1, passes * hypotheses * 3 / 2);
    check(first_state == 2 && final_state == 5, $sformatf("acq_state %0d then %0d, expected 2 then 5", first_state, final_state));
    check_phase(lead, first_phase);
    continued = expected_phase[1] - passes * hypotheses;
    wait_smp(2000);
    expected_phase[1] = continued;
    send_start();
    wait_acquisition(1);
    check(final_state == 3, $sformatf("repeated second search ended in acq_state %0d", final_state));
    check_phase(1, second_phase);
    wait_lock(60000);
    start_data();
    wait_checked(32, 80000);
    run_late_transfers();
    run_transfer_sweep();

    // Start during a search
    set_code(0, 2);
    set_code(1, 6);
    set_field(RATE, 1, 64'h8000_0000);
    set_field(CHIPS_PER_SYMBOL, 1, 21);
    set_field(SYMBOL_SHIFT, 1, 7);
    set_field(DWELL_CODE, 0, 4);
    set_field(DWELLS_M1, 0, 0);
    set_field(PASSES, 0, 5);
    source.set_channel(1, cfg[18], 21, 100);
    plan_search();
    set_field(THRESHOLD, 0, threshold_for(100, 1));
    source.data_random[0] = 0;
    source.data_random[1] = 0;
    realign_allowed = '{1, 1};
    write_registers(0, REGISTERS);
    limit = source.cycle + 8 * (search_cycles(0) + search_cycles(1)) + 40000;
    send_start();
    do
      read_status();
    while (!(start_count() == starts_sent && acq_state() == 1) && source.cycle < limit);
    send_start();
    seen_second = 0;
    do begin
      read_status();
      if (acq_state() == 2)
        seen_second = 1;
    end while (!(seen_second && acq_state() == 1) && source.cycle < limit);
    check(seen_second && acq_state() == 1 && start_count() == starts_sent,
          "a start sent during a search did not begin a first search when the acquisition ended");
    wait_first(limit);
    check(final_state == 3, $sformatf("acquisition of the queued start ended in acq_state %0d", final_state));
    wait_lock(60000);
    start_data();
    wait_checked(48, 80000);
    check_counters_clear();
    run_wrapped_starts();
  endtask

  // A transfer late in a search that then misses ends its retention (Interface, Configuration
  // changes). Each missed search runs at a wrong rate word of its channel, and the right word is
  // written in its peak scan, with no transfer after the miss. The next start must begin at step 1,
  // with the replica loaded from the seeds at the right rate.
  localparam logic [31:0] WRONG_RATE = 32'h5A3C_0000;

  task automatic run_late_transfers();
    source.data_random = '{0, 0};
    armed = '{0, 0};
    set_field(RATE, 0, WRONG_RATE);
    set_field(RATE, 1, WRONG_RATE);
    set_field(DWELL_CODE, 0, 4);
    set_field(DWELLS_M1, 0, 0);
    set_field(PASSES, 0, 5);
    plan_search();
    set_field(THRESHOLD, 0, threshold_for(100, 1));
    write_registers(0, REGISTERS);

    // Missed first search
    send_start();
    write_late(lead, start_taken + START_LATENCY, 1);
    wait_state(4, search_cycles(lead) + 20000, "first search at a wrong rate word not seen to miss");
    $display("note: first search at rate word %08h missed with energy %0d", WRONG_RATE, peak_energy());
    check(peak_found() == 0, "peak_found set after a missed first search");

    // Fresh first search, missed second search
    late_write = 1;
    acquire(1, passes * hypotheses / 2, 1, passes * hypotheses / 2);
    check(first_state == 2,
          $sformatf("Configuration changes: the first search after a transfer late in a missed one ended in acq_state %0d, not found at the new rate word",
                    first_state));
    check_phase(lead, first_phase);
    check(final_state == 5, $sformatf("second search at a wrong rate word ended in acq_state %0d", final_state));

    // Fresh acquisition
    step_one_rule = "Configuration changes: the start after a transfer late in a missed second search did not begin at step 1";
    acquire(1, passes * hypotheses / 2, 1, passes * hypotheses / 2);
    check(final_state == 3, $sformatf("acquisition after two late transfers ended in acq_state %0d", final_state));
    check_phase(lead, first_phase);
    check_phase(1 - lead, second_phase);
    wait_lock(60000);
    start_data();
    wait_checked(48, 80000);
  endtask

  // The same rule for a transfer in each of a short search's last cycles, and in the first ones after
  // its miss, in steps of a quarter sample. Each search misses, since the signal's energy in a
  // 128-sample dwell stays far below a threshold of 2^32 - 1, and the transfer writes rate word 0 for
  // the lead channel. A start that loads it afresh ends at once with the peak fields 0, where a
  // repeat of the search gives the energy of its dwell.
  localparam int SWEEP_FIRST = -32;
  localparam int SWEEP_LAST = 0;

  task automatic run_transfer_sweep();
    longint finish;
    int rounds = 0;
    int during = 0;
    source.data_random = '{0, 0};
    armed = '{0, 0};
    set_field(DWELL_CODE, 0, 0);
    set_field(DWELLS_M1, 0, 0);
    set_field(PASSES, 0, 1);
    set_field(THRESHOLD, 0, 32'hFFFF_FFFF);
    plan_search();
    for (int step = 4 * SWEEP_FIRST; step <= 4 * SWEEP_LAST + 3; step++) begin
      real offset = step / 4.0;
      set_field(RATE, lead, 64'h8000_0000);
      write_registers(0, REGISTERS);
      // A random wait moves the start against clk_sys, so that the transfers reach every cycle
      wait_smp(random_word() % 8);
      send_start();
      finish = start_taken + START_LATENCY + search_length(lead);
      while (source.cycle < finish + longint'($floor(offset)) - longint'(2.0 * sys_period / smp_period))
        @(posedge clk_smp);
      #((offset - $floor(offset)) * smp_period);
      set_field(RATE, lead, 0);
      write_registers(10 + 8 * lead, 1);
      read_status();
      rounds++;
      if (acq_state() == 1 && start_count() == starts_sent)
        during++;
      wait_state(4, 20000, "short search not seen to miss");
      send_start();
      wait_state(4, 20000, "start after a transfer late in a missed search not seen to end");
      check(peak_energy() == 0 && peak_found() == 0,
            $sformatf("Configuration changes: the start after a transfer %.2f samples from the estimated end of a missed search repeated it (peak energy %0d)",
                      offset, peak_energy()));
    end
    $display("note: %0d of %0d transfers near the end of a missed search taken before the status showed the miss",
             during, rounds);
    check(during > 0 && during < rounds, "the sweep's transfers not seen on both sides of the miss");
    set_field(RATE, lead, 64'h8000_0000);
  endtask

  // 65,536 starts during one long search bring the start count back to its value. The search
  // misses, and exactly one acquisition must follow it. A shorter search is written for that one
  // while the long search runs, and peak_search tells the long search (after a second search)
  // from the one that follows (after a first search).
  task automatic run_wrapped_starts();
    longint limit;
    bit again = 0;
    source.data_random = '{0, 0};
    armed = '{0, 0};
    set_field(DWELL_CODE, 0, 5);
    set_field(DWELLS_M1, 0, 200);
    set_field(PASSES, 0, 1);
    set_field(THRESHOLD, 0, 32'hFFFF_FFFF);
    source.set_amplitude(0, 0);
    source.set_amplitude(1, 0);
    write_registers(0, REGISTERS);
    send_start();
    wait_state(1, 40000, "long search not seen to begin");
    check(peak_search() == 1, "peak_search clear before the long search");
    repeat (65536)
      send(START);
    flush(1000000);
    read_status();
    check(acq_state() == 1 && peak_search() == 1 && start_count() == starts_sent % 65536,
          $sformatf("65,536 starts not taken within the long search (acq_state %0d, start_count %0d)", acq_state(),
                    start_count()));
    $display("note: 65,536 starts taken by sample %0d", source.cycle);
    set_field(DWELL_CODE, 0, 4);
    set_field(DWELLS_M1, 0, 0);
    set_field(PASSES, 0, 0);
    write_registers(0, REGISTERS);
    plan_search();

    limit = source.cycle + 600000;
    do
      read_status();
    while (acq_state() == 1 && peak_search() == 1 && source.cycle < limit);
    check(acq_state() == 1 && peak_search() == 0,
          $sformatf("Acquisition: no acquisition began after the search that took 65,536 starts (acq_state %0d, peak_search %0d)",
                    acq_state(), peak_search()));
    do
      read_status();
    while (acq_state() == 1 && source.cycle < limit);
    check(acq_state() == 4, $sformatf("acquisition after the wrapped starts ended in acq_state %0d", acq_state()));
    limit = source.cycle + 3 * search_cycles(lead);
    while (source.cycle < limit) begin
      read_status();
      again |= acq_state() != 4;
    end
    check(!again, "Acquisition: more than one acquisition followed the starts taken during one search");
  endtask

  // Run selection and verdict

  localparam longint WATCHDOG = 600000;
  localparam longint LONG_WATCHDOG = 1800000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    $readmemh("tests/cases/codes.hex", code_words);
    $readmemh("tests/cases/handoff.hex", handoff_values);
    if (test_name == "energy") begin
      logic [31:0] noise [85];
      $readmemh("tests/cases/noise.hex", noise);
      source.noise_state = noise[0];
      source.noise_gain = noise[1];
    end
    fork
      begin
        #((test_name == "sequence" ? LONG_WATCHDOG : WATCHDOG) * smp_period);
        fail($sformatf("watchdog: %s did not finish in %0d clk_smp cycles", test_name,
                       test_name == "sequence" ? LONG_WATCHDOG : WATCHDOG));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    $display("note: test %s, seed %0d", test_name, seed);
    if (test_name == "resets")
      run_capture();
    if (test_name == "shift")
      run_shift();
    power_on();
    case (test_name)
      "workload":  run_workload();
      "codes":     run_codes();
      "handoff":   run_handoff();
      "search":    run_search();
      "energy":    run_energy();
      "outer_bin": run_outer_bin();
      "reacquire": run_reacquire();
      "resets":    run_resets();
      "buffers":   run_buffers();
      "sequence":  run_sequence();
      "shift":     ;
      default:     fail({"unknown test ", test_name});
    endcase
    $display("note: %s ran %0d clk_smp cycles, %0d I and %0d Q symbols checked", test_name, source.cycle, checked[0],
             checked[1]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
