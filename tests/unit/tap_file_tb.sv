// ------------------------------------------------------------------
// tap_file_tb.sv  Gated tap words of the lanes, cycle by cycle
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tap_file_tb;

  localparam real PERIOD = 10.0;
  localparam int  LANES  = 3;
  localparam int  WORDS  = 10;

  // ================================================================
  // Clock, stimulus and the lanes under test
  // ================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  logic              clear;
  logic              work;
  logic [9:0]        word_enable;
  logic [3:0]        read_word;
  logic              swap_load;
  logic [15:0]       swap_data [LANES];
  logic signed [9:0] filter_x;
  logic signed [9:0] lms_x;
  logic [2:0]        filter_code;
  logic [2:0]        lms_code;
  logic signed [9:0] err;
  logic [2:0]        mu_shift;
  logic [15:0]       tap [LANES];
  logic [29:0]       ff_sum [2];
  logic [23:0]       fb_sum;

  // lane 0 of the feedforward section, another one, a feedback lane
  ff_lane #(
    .LAST_TAP_RESET (16'd16384)
  ) u_unity (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .scan_en     (1'b0),
    .work        (work),
    .word_enable (word_enable),
    .read_word   (read_word),
    .acc_step    (1'b0),
    .acc_first   (1'b0),
    .filter_x    (filter_x),
    .lms_x       (lms_x),
    .err         (err),
    .mu_shift    (mu_shift),
    .swap_load   (swap_load),
    .swap_data   (swap_data[0]),
    .tap         (tap[0]),
    .lane_sum    (ff_sum[0])
  );

  ff_lane u_plain (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .scan_en     (1'b0),
    .work        (work),
    .word_enable (word_enable),
    .read_word   (read_word),
    .acc_step    (1'b0),
    .acc_first   (1'b0),
    .filter_x    (filter_x),
    .lms_x       (lms_x),
    .err         (err),
    .mu_shift    (mu_shift),
    .swap_load   (swap_load),
    .swap_data   (swap_data[1]),
    .tap         (tap[1]),
    .lane_sum    (ff_sum[1])
  );

  fb_lane u_feedback (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .scan_en     (1'b0),
    .work        (work),
    .word_enable (word_enable),
    .read_word   (read_word),
    .acc_step    (1'b0),
    .acc_first   (1'b0),
    .filter_code (filter_code),
    .lms_code    (lms_code),
    .err         (err),
    .mu_shift    (mu_shift),
    .swap_load   (swap_load),
    .swap_data   (swap_data[2]),
    .tap         (tap[2]),
    .lane_sum    (fb_sum)
  );

  // ================================================================
  // Gate openings, counted on the gated clocks
  // ================================================================

  int word_pulses [LANES][WORDS];
  int product_pulses [LANES];
  int delta_pulses [LANES];

  for (genvar w = 0; w < WORDS; w++) begin : g_pulses
    always @(posedge u_unity.u_taps.g_word[w].u_gate.gated_clk)    word_pulses[0][w]++;
    always @(posedge u_plain.u_taps.g_word[w].u_gate.gated_clk)    word_pulses[1][w]++;
    always @(posedge u_feedback.u_taps.g_word[w].u_gate.gated_clk) word_pulses[2][w]++;
  end

  always @(posedge u_unity.product_clk)    product_pulses[0]++;
  always @(posedge u_plain.product_clk)    product_pulses[1]++;
  always @(posedge u_feedback.product_clk) product_pulses[2]++;
  always @(posedge u_unity.delta_clk)      delta_pulses[0]++;
  always @(posedge u_plain.delta_clk)      delta_pulses[1]++;
  always @(posedge u_feedback.delta_clk)   delta_pulses[2]++;

  // ================================================================
  // Checks
  // ================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // ================================================================
  // Reference: ten words per lane
  // ================================================================

  int words [LANES][WORDS];
  bit clear_q;
  int phase;
  int high_clips;
  int low_clips;

  function automatic int reset_value(input int lane, input int w);
    return (lane == 0 && w == WORDS - 1) ? 16384 : 0;
  endfunction

  function automatic int saturate(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int tap_of(input int lane);
    return int'($signed(tap[lane]));
  endfunction

  function automatic int delta_of(input int lane);
    case (lane)
      0:       return int'(u_unity.delta_q) + int'(u_unity.round_q);
      1:       return int'(u_plain.delta_q) + int'(u_plain.round_q);
      default: return int'(u_feedback.delta_q) + int'(u_feedback.round_q);
    endcase
  endfunction

  function automatic longint lane_registers(input int lane);
    case (lane)
      0:       return {longint'(u_unity.prod_q), 12'(u_unity.delta_q), u_unity.round_q};
      1:       return {longint'(u_plain.prod_q), 12'(u_plain.delta_q), u_plain.round_q};
      default: return {longint'(u_feedback.prod_q), u_feedback.prod_neg_q, 10'(u_feedback.delta_q), u_feedback.round_q};
    endcase
  endfunction

  function automatic void model_reset();
    for (int l = 0; l < LANES; l++) begin
      for (int w = 0; w < WORDS; w++) words[l][w] = reset_value(l, w);
    end
  endfunction

  // every word of every lane, read through the read port
  task automatic check_words(input string where);
    for (int w = 0; w < WORDS; w++) begin
      read_word = 4'(w);
      #0.05;
      for (int l = 0; l < LANES; l++) begin
        check(tap_of(l) == words[l][w],
              $sformatf("%s: lane %0d word %0d is %0d, expected %0d", where, l, w, tap_of(l), words[l][w]));
      end
    end
  endtask

  // ================================================================
  // One cycle: the tap engine's enables, then the words after the edge
  // ================================================================

  // extreme: 0 random data and step, 1 or -1 toward the top or bottom
  typedef struct {
    bit clear;
    bit exec;
    bit update_en;
    bit swap_store;
    bit swap_load;
    int swap_word;
    int extreme;
  } step_t;

  task automatic step(input step_t s, input string where);
    bit         clear_first;
    logic [9:0] enable;
    int         read;
    int         updated;
    int         next [LANES][WORDS];
    int         words_before [LANES][WORDS];
    int         products_before [LANES];
    int         deltas_before [LANES];
    longint     registers_before [LANES];

    check_words($sformatf("%s, before", where));

    // inputs of the cycle
    clear_first = s.clear && !clear_q;
    for (int w = 0; w < WORDS; w++) begin
      enable[w] = clear_first
               || (s.exec && s.update_en && phase == w)
               || (s.swap_load && s.swap_word == w);
    end
    read = s.swap_store ? s.swap_word : phase;

    clear       = s.clear;
    work        = s.exec && !s.clear;
    word_enable = enable;
    read_word   = 4'(read);
    swap_load   = s.swap_load;
    filter_x    = 10'($urandom);
    filter_code = 3'($urandom);
    if (s.extreme == 0) begin
      for (int l = 0; l < LANES; l++) swap_data[l] = 16'($urandom);
      err      = 10'($urandom);
      lms_x    = 10'($urandom);
      lms_code = 3'($urandom);
      mu_shift = 3'($urandom);
    end else begin
      for (int l = 0; l < LANES; l++) swap_data[l] = (s.extreme > 0) ? 16'sd32766 : -16'sd32767;
      err      = (s.extreme > 0) ? 10'sd511 : -10'sd511;
      lms_x    = 10'sd511;
      lms_code = 3'd7;
      mu_shift = 3'd0;
    end
    #0.1;

    // read in its own write cycle
    for (int l = 0; l < LANES; l++) begin
      check(tap_of(l) == words[l][read],
            $sformatf("%s: lane %0d reads word %0d as %0d, expected the old %0d", where, l, read, tap_of(l), words[l][read]));
    end

    // written values
    next = words;
    for (int l = 0; l < LANES; l++) begin
      updated = words[l][read] + delta_of(l);
      for (int w = 0; w < WORDS; w++) begin
        if (!enable[w]) continue;
        if (s.clear) begin
          next[l][w] = reset_value(l, w);
        end else if (s.swap_load) begin
          next[l][w] = int'($signed(swap_data[l]));
        end else begin
          next[l][w] = saturate(updated);
          if (updated > 32767) high_clips++;
          if (updated < -32768) low_clips++;
        end
      end
    end

    // across the edge
    words_before    = word_pulses;
    products_before = product_pulses;
    deltas_before   = delta_pulses;
    for (int l = 0; l < LANES; l++) registers_before[l] = lane_registers(l);
    @(posedge clk);
    @(negedge clk);

    // gate openings and held registers
    for (int l = 0; l < LANES; l++) begin
      for (int w = 0; w < WORDS; w++) begin
        check(word_pulses[l][w] - words_before[l][w] == int'(enable[w]),
              $sformatf("%s: lane %0d word %0d gate opened %0d times, enable %0d",
                        where, l, w, word_pulses[l][w] - words_before[l][w], enable[w]));
      end
      check(product_pulses[l] - products_before[l] == int'(work),
            $sformatf("%s: lane %0d product gate opened %0d times, work %0d", where, l, product_pulses[l] - products_before[l], work));
      check(delta_pulses[l] - deltas_before[l] == int'(work),
            $sformatf("%s: lane %0d delta gate opened %0d times, work %0d", where, l, delta_pulses[l] - deltas_before[l], work));
      if (!work) begin
        check(lane_registers(l) == registers_before[l], $sformatf("%s: lane %0d product or delta changed without work", where, l));
      end
    end

    words   = next;
    clear_q = s.clear;
    phase   = (phase + 1) % WORDS;
  endtask

  task automatic run_to_phase(input int target);
    step_t idle = '{0, 0, 0, 0, 0, 0, 0};
    while (phase != target) step(idle, "idle");
  endtask

  // clear held for some cycles: one gate opening per word in all
  task automatic held_clear(input int cycles, input string where);
    step_t on  = '{1, 1, 0, 0, 0, 0, 0};
    step_t off = '{0, 0, 0, 0, 0, 0, 0};
    int    pulses_before [LANES][WORDS];

    pulses_before = word_pulses;
    for (int c = 0; c < cycles; c++) begin
      step(on, $sformatf("%s, clear cycle %0d", where, c));
    end
    for (int l = 0; l < LANES; l++) begin
      for (int w = 0; w < WORDS; w++) begin
        check(word_pulses[l][w] - pulses_before[l][w] == 1,
              $sformatf("%s: lane %0d word %0d gate opened %0d times over %0d clear cycles",
                        where, l, w, word_pulses[l][w] - pulses_before[l][w], cycles));
        check(words[l][w] == reset_value(l, w), $sformatf("%s: lane %0d word %0d not at reset", where, l, w));
      end
    end
    step(off, $sformatf("%s, clear released", where));
  endtask

  // ================================================================
  // Plans
  // ================================================================

  step_t preload [WORDS];
  step_t symbol [WORDS];
  step_t clipping [WORDS];

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      preload[w]  = '{0, 1, 0, 0, 1, (w * 3) % WORDS, 0};
      clipping[w] = '{0, 0, 0, 0, 0, 0, 0};
    end

    //           clear exec update store load word extreme
    symbol[0] = '{0,   1,   1,     0,    0,   0,   0};
    symbol[1] = '{0,   1,   0,     0,    1,   4,   0};
    symbol[2] = '{0,   1,   1,     0,    0,   0,   0};
    symbol[3] = '{0,   0,   0,     0,    0,   0,   0};
    symbol[4] = '{1,   1,   0,     0,    1,   8,   0};
    symbol[5] = '{1,   1,   0,     0,    0,   0,   0};
    symbol[6] = '{0,   1,   0,     0,    1,   6,   0};
    symbol[7] = '{0,   1,   1,     0,    0,   0,   0};
    symbol[8] = '{0,   1,   0,     1,    0,   6,   0};
    symbol[9] = '{0,   1,   1,     0,    0,   0,   0};

    // words 4 and 5 loaded next to the limits, then pushed past them
    clipping[0] = '{0,   1,   0,     0,    1,   4,   1};
    clipping[1] = '{0,   1,   0,     0,    1,   5,   -1};
    clipping[3] = '{0,   1,   0,     0,    0,   0,   1};
    clipping[4] = '{0,   1,   1,     0,    0,   0,   -1};
    clipping[5] = '{0,   1,   1,     0,    0,   0,   0};
  end

  // ================================================================
  // Run
  // ================================================================

  initial begin
    step_t random_step;
    int    clear_left;

    clear       = 1'b0;
    work        = 1'b0;
    word_enable = '0;
    read_word   = '0;
    swap_load   = 1'b0;
    swap_data   = '{default: '0};
    filter_x    = '0;
    lms_x       = '0;
    filter_code = '0;
    lms_code    = '0;
    err         = '0;
    mu_shift    = '0;
    clear_q     = 1'b0;
    phase       = 0;
    model_reset();

    // A two-state start at 0 would give the reset no falling edge.
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check_words("after reset");

    // clear held from reset, enables low after its first cycle
    held_clear(6, "first clear");

    // every word loaded, then one symbol
    for (int w = 0; w < WORDS; w++) step(preload[w], $sformatf("preload %0d", w));
    run_to_phase(0);
    for (int c = 0; c < WORDS; c++) step(symbol[c], $sformatf("symbol cycle %0d", c));

    // saturation at both limits
    run_to_phase(0);
    for (int c = 0; c < WORDS; c++) step(clipping[c], $sformatf("clip cycle %0d", c));
    check(high_clips >= LANES, $sformatf("only %0d updates above the top", high_clips));
    check(low_clips >= LANES, $sformatf("only %0d updates below the bottom", low_clips));

    // a second clear edge resets again
    for (int w = 0; w < WORDS; w++) step(preload[w], $sformatf("reload %0d", w));
    held_clear(4, "second clear");

    // random cycles, where loads may meet updates and clears
    clear_left = 0;
    for (int c = 0; c < 400; c++) begin
      random_step.clear      = (clear_left > 0) || ($urandom_range(0, 29) == 0);
      random_step.exec       = $urandom_range(0, 3) != 0;
      random_step.swap_load  = $urandom_range(0, 4) == 0;
      random_step.swap_store = !random_step.swap_load && ($urandom_range(0, 4) == 0);
      random_step.update_en  = !random_step.swap_store && ($urandom_range(0, 2) != 0);
      random_step.swap_word  = $urandom_range(0, WORDS - 1);
      random_step.extreme    = 0;
      if (clear_left > 0) begin
        clear_left--;
      end else if (random_step.clear) begin
        clear_left = $urandom_range(0, 3);
      end
      step(random_step, $sformatf("random cycle %0d", c));
    end

    // reset in the middle of the run
    check_words("end of the random cycles");
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    model_reset();
    check_words("after second reset");

    $display("%0d clipped high, %0d clipped low", high_clips, low_clips);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 20000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
