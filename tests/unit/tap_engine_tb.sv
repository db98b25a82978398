// ------------------------------------------------------------------
// tap_engine_tb.sv  Tap engine and bank control against the formulas
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tap_engine_tb;

  import korcula_pkg::*;

  localparam real PERIOD   = 8.695;
  localparam int  SEGMENTS = 12;

  // ================================================================
  // Clock, reset and the units under test
  // ================================================================

  logic clk = 1'b0;
  logic rst_n;
  logic clear;
  logic clear_q;
  logic clear_first;

  // the core's first cycle of the datapath clear
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear;
    end
  end

  assign clear_first = clear && !clear_q;

  always #(PERIOD / 2.0) clk = ~clk;

  logic              bnd_valid;
  logic [39:0]       bnd_data;
  logic [9:0]        bnd_index;
  logic              bnd_realign;
  logic              bnd_take;
  logic [3:0]        cfg_mu_ff;
  logic [3:0]        cfg_mu_fb;
  logic [7:0]        cfg_lock_thr;
  logic [7:0]        cfg_fb_thr;
  logic [7:0]        cfg_bad_thr;
  logic [1:0]        active_ant;
  logic              decision;
  logic [1:0]        decision_op;
  logic [1:0]        decision_out_ant;
  logic [1:0]        decision_in_ant;
  logic              fs_train;
  logic              fs_sign;
  logic              fs_predicted;
  logic              acquired;
  logic              train_good;
  logic [7:0]        err_avg;
  logic              lock;
  logic              out_strobe;
  logic [7:0]        out_soft;
  logic              out_valid;
  logic              out_seg;
  logic              out_field;
  logic              swap_store;
  logic              swap_load;
  logic [3:0]        swap_word;
  logic [255:0]      swap_data;
  logic [255:0]      swap_taps;
  logic              bank_busy;
  logic [7:0]        set_valid;
  logic [7:0]        swap_count;
  logic [3:0]        bank_men;
  logic [3:0]        bank_wen;
  logic [3:0]        bank_ren;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][63:0]  bank_din;
  logic [3:0][63:0]  bank_dout;

  tap_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .clear_first  (clear_first),
    .scan_en      (1'b0),
    .bnd_valid    (bnd_valid),
    .bnd_data     (bnd_data),
    .bnd_index    (bnd_index),
    .bnd_realign  (bnd_realign),
    .bnd_take     (bnd_take),
    .cfg_mu_ff    (cfg_mu_ff),
    .cfg_mu_fb    (cfg_mu_fb),
    .cfg_lock_thr (cfg_lock_thr),
    .cfg_fb_thr   (cfg_fb_thr),
    .active_ant   (active_ant),
    .decision     (decision),
    .decision_op  (decision_op),
    .fs_train     (fs_train),
    .fs_sign      (fs_sign),
    .fs_predicted (fs_predicted),
    .acquired     (acquired),
    .train_good   (train_good),
    .err_avg      (err_avg),
    .lock         (lock),
    .out_strobe   (out_strobe),
    .out_soft     (out_soft),
    .out_valid    (out_valid),
    .out_seg      (out_seg),
    .out_field    (out_field),
    .swap_store   (swap_store),
    .swap_load    (swap_load),
    .swap_word    (swap_word),
    .swap_data    (swap_data),
    .swap_taps    (swap_taps),
    .bank_busy    (bank_busy)
  );

  bank_ctrl u_bank (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .scan_en          (1'b0),
    .clear_valid      (1'b0),
    .decision         (decision),
    .decision_op      (decision_op),
    .decision_out_ant (decision_out_ant),
    .decision_in_ant  (decision_in_ant),
    .err_avg          (err_avg),
    .cfg_bad_thr      (cfg_bad_thr),
    .swap_taps        (swap_taps),
    .swap_store       (swap_store),
    .swap_load        (swap_load),
    .swap_word        (swap_word),
    .swap_data        (swap_data),
    .busy             (bank_busy),
    .set_valid        (set_valid),
    .swap_count       (swap_count),
    .bank_men         (bank_men),
    .bank_wen         (bank_wen),
    .bank_ren         (bank_ren),
    .bank_addr        (bank_addr),
    .bank_din         (bank_din),
    .bank_dout        (bank_dout)
  );

  // bank SRAMs with the wrapper's two cycles of read latency
  logic [63:0] memory [4][256];
  logic [63:0] macro_out [4];

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_men[b] && bank_wen[b]) begin
        memory[b][bank_addr[b]] <= bank_din[b];
      end else if (bank_men[b] && bank_ren[b]) begin
        macro_out[b] <= memory[b][bank_addr[b]];
      end
      bank_dout[b] <= macro_out[b];
    end
  end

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
  // Reference: the specification's formulas, one call per symbol
  // ================================================================

  int  ff_tap [NFF];
  int  fb_tap [NFB + 1];
  int  x_history [4][40];
  int  v_history [NFB + 4];
  int  err_1;
  int  err_2;
  bit  m_started;
  int  m_hold_left;
  bit  m_window;
  bit  m_swap_window;
  bit  m_window_1;
  bit  m_window_2;
  int  m_err_acc;
  int  m_train_sum;
  bit  m_train_ok;
  bit  m_train_good;
  int  m_active;
  int  m_sets [8][NTAPS];
  bit  m_valid [8];
  int  m_swaps;
  int  pn511 [511];
  int  pn63 [63];

  function automatic int sat(input int width, input longint value);
    longint top = (longint'(1) << (width - 1)) - 1;
    if (value > top) return int'(top);
    if (value < -top - 1) return int'(-top - 1);
    return int'(value);
  endfunction

  function automatic int round_shift(input longint value, input int amount);
    return int'((value + (longint'(1) <<< (amount - 1))) >>> amount);
  endfunction

  function automatic int level(input int code);
    return 2 * code - 7;
  endfunction

  function automatic int mu_of(input logic [3:0] mu);
    return (mu < 8) ? 8 : int'(mu);
  endfunction

  function automatic void make_sequences();
    int bits [520];
    bits[0:8] = '{0, 0, 0, 0, 0, 0, 0, 1, 0};
    for (int k = 0; k + 9 < 520; k++) begin
      bits[k + 9] = bits[k + 7] ^ bits[k + 6] ^ bits[k + 4] ^ bits[k + 3] ^ bits[k + 1] ^ bits[k];
    end
    for (int k = 0; k < 511; k++) pn511[k] = bits[k] ? 1 : -1;
    bits[0:5] = '{1, 1, 1, 0, 0, 1};
    for (int k = 0; k + 6 < 70; k++) begin
      bits[k + 6] = bits[k + 1] ^ bits[k];
    end
    for (int k = 0; k < 63; k++) pn63[k] = bits[k] ? 1 : -1;
  endfunction

  function automatic void model_reset();
    for (int k = 0; k < NFF; k++) ff_tap[k] = (k == 0) ? 16384 : 0;
    for (int j = 0; j <= NFB; j++) fb_tap[j] = 0;
    for (int a = 0; a < 4; a++) for (int k = 0; k < 40; k++) x_history[a][k] = 0;
    for (int j = 0; j < NFB + 4; j++) v_history[j] = 4;
    err_1 = 0;
    err_2 = 0;
    m_started = 0;
    m_hold_left = 0;
    m_window = 0;
    m_swap_window = 0;
    m_window_1 = 0;
    m_window_2 = 0;
    m_err_acc = 16320;
    m_train_sum = 0;
    m_train_ok = 0;
    m_train_good = 0;
    m_active = 0;
  endfunction

  function automatic int model_err_avg();
    return (m_err_acc >> 6) > 255 ? 255 : (m_err_acc >> 6);
  endfunction

  // known reference of symbol i: 1 for +5, -1 for -5, 0 for none
  function automatic int known_ref(input int i, input bit trained, input bit sign);
    if (i < 4) return (i == 0 || i == 3) ? 1 : -1;
    if (!trained || i < 68 || i > 703) return 0;
    if (i <= 514) return pn511[i - 4];
    if (i <= 577) return pn63[i - 515];
    if (i <= 640) return (sign ? 1 : -1) * pn63[i - 578];
    return pn63[i - 641];
  endfunction

  typedef struct {
    int soft_value;
    bit valid;
    bit seg;
    bit field;
    int err_avg;
  } expect_t;

  expect_t expected [$];

  function automatic void model_symbol(input int i, input bit realign, input int x [4],
                                       input bit trained, input bit sign, input bit predicted);
    longint acc = 0;
    int     a = m_active;
    bit     update = m_started && (m_hold_left == 0) && !m_window && !m_window_1 && !m_window_2;
    bit     computed = !m_window;
    bit     hold = !m_started || realign || (m_hold_left != 0);
    int     y;
    int     s;
    int     code;
    int     r;
    int     e;
    int     known;
    int     mag;
    expect_t out;

    for (int b = 0; b < 4; b++) begin
      for (int k = 39; k > 0; k--) x_history[b][k] = x_history[b][k - 1];
      x_history[b][0] = x[b];
    end

    // filter with the taps before this symbol's update
    for (int k = 0; k < NFF; k++) acc += longint'(ff_tap[k]) * x_history[a][k];
    for (int j = 1; j <= NFB; j++) acc += longint'(fb_tap[j]) * 32 * level(v_history[j - 1]);

    // update with e(n - 2) and its own regressors
    if (update) begin
      for (int k = 0; k < NFF; k++) begin
        ff_tap[k] = sat(16, longint'(ff_tap[k]) + round_shift(longint'(err_2) * x_history[a][k + 2], mu_of(cfg_mu_ff)));
      end
      for (int j = 1; j <= NFB; j++) begin
        fb_tap[j] = sat(16, longint'(fb_tap[j]) + round_shift(longint'(err_2) * 32 * level(v_history[j + 1]), mu_of(cfg_mu_fb)));
      end
    end

    y = sat(12, acc >>> 14);
    s = sat(8, y >>> 1);
    code = (y >>> 6) + 4;
    if (code < 0) code = 0;
    if (code > 7) code = 7;
    known = known_ref(i, trained, sign);
    if (known != 0) code = (known > 0) ? 6 : 1;
    r = level(code);
    e = sat(10, 32 * r - y);
    if (!computed) s = (known > 0) ? 80 : -80;

    for (int j = NFB + 3; j > 0; j--) v_history[j] = v_history[j - 1];
    v_history[0] = code;
    err_2 = err_1;
    err_1 = e;

    // statistics
    mag = (e < 0) ? -e : e;
    if (m_window && m_swap_window && i == 1) m_err_acc = 16320;
    if (computed && !hold) m_err_acc = m_err_acc - (m_err_acc >> 6) + mag;
    if (i == 0) m_train_good = 0;
    if (i >= 68 && i <= 703) begin
      bit counts = trained && !hold;
      m_train_sum = ((i == 68) ? 0 : m_train_sum) + (counts ? mag : 0);
      m_train_ok = ((i == 68) || m_train_ok) && counts;
      if (i == 703) m_train_good = m_train_ok && ((m_train_sum >> 9) < int'(cfg_fb_thr));
    end

    // hold-off and window bookkeeping
    if (!m_started || realign) begin
      m_hold_left = NHOLD - 1;
    end else if (m_hold_left != 0) begin
      m_hold_left--;
    end
    m_started = 1;
    m_window_2 = m_window_1;
    m_window_1 = m_window;
    if (m_window && i == 3) begin
      m_window = 0;
      m_swap_window = 0;
    end

    out.soft_value = s;
    out.valid   = !hold;
    out.seg     = (i == 0);
    out.field   = (i == 0) && predicted;
    out.err_avg = model_err_avg();
    expected.push_back(out);
  endfunction

  // tap k of the set: feedforward 0..29, then feedback 1..NFB
  function automatic void model_bank(input int op, input int out_ant, input int in_ant, input bit cut);
    int store;
    if (op == 0) return;
    m_window = 1;
    m_swap_window = (op == 1);
    store = 2 * out_ant + ((op == 2) ? 1 : 0);
    m_valid[store] = 0;
    for (int k = 0; k < NFF; k++) m_sets[store][k] = ff_tap[k];
    for (int j = 1; j <= NFB; j++) m_sets[store][NFF + j - 1] = fb_tap[j];
    if (!cut && (op == 2 || model_err_avg() <= int'(cfg_bad_thr))) m_valid[store] = 1;
    if (op == 1) begin
      int load = m_valid[2 * in_ant] ? 2 * in_ant : (m_valid[2 * in_ant + 1] ? 2 * in_ant + 1 : -1);
      for (int k = 0; k < NFF; k++) ff_tap[k] = (load < 0) ? ((k == 0) ? 16384 : 0) : m_sets[load][k];
      for (int j = 1; j <= NFB; j++) fb_tap[j] = (load < 0) ? 0 : m_sets[load][NFF + j - 1];
      m_active = in_ant;
      m_swaps++;
    end
  endfunction

  // ================================================================
  // Segment plan
  // ================================================================

  // op at the end of the segment: 0 none, 1 swap, 2 refresh
  typedef struct {
    int  op;
    int  target;
    bit  train;
    bit  pn_fail;
    bit  sign;
    bit  wild;
    bit  gap;
    bit  cut;
    int  mu_ff;
    int  mu_fb;
  } plan_t;

  plan_t plan [SEGMENTS];

  initial begin
    //          op target train fail sign wild gap  cut  mu_ff mu_fb
    plan[0]  = '{0, 0,     0,    0,   0,   0,   0,   0,   10,   11};
    plan[1]  = '{2, 0,     1,    0,   1,   0,   0,   0,   10,   11};
    plan[2]  = '{1, 1,     0,    0,   0,   0,   0,   0,   9,    8};
    plan[3]  = '{1, 0,     1,    1,   0,   1,   0,   0,   3,    15};
    plan[4]  = '{1, 1,     0,    0,   0,   0,   1,   0,   12,   12};
    plan[5]  = '{2, 1,     1,    0,   0,   0,   0,   0,   12,   12};
    plan[6]  = '{1, 2,     0,    0,   0,   1,   0,   0,   8,    9};
    plan[7]  = '{1, 1,     0,    0,   0,   0,   0,   0,   11,   10};
    plan[8]  = '{1, 3,     0,    0,   0,   0,   0,   1,   10,   10};
    plan[9]  = '{1, 2,     1,    0,   1,   0,   0,   0,   10,   10};
    plan[10] = '{0, 0,     0,    0,   0,   0,   0,   0,   10,   10};
    plan[11] = '{0, 0,     0,    0,   0,   0,   0,   0,   10,   10};
  end

  // ================================================================
  // Bundle stream into a four-entry FIFO
  // ================================================================

  typedef struct {
    logic [39:0] data;
    int          index;
    bit          realign;
  } bundle_t;

  bundle_t fifo [$];
  int      gen_segment;
  int      gen_index;
  int      gen_gap;
  bit      gen_realign;
  int      gen_levels [4];
  int      arrival;
  bit      overflow;
  bit      gen_gap_done [SEGMENTS + 2];

  function automatic int transmitted(input int i, input int segment);
    int known = known_ref(i, plan[segment % SEGMENTS].train, plan[segment % SEGMENTS].sign);
    if (known != 0) return 5 * known;
    return 2 * int'($urandom_range(0, 7)) - 7;
  endfunction

  function automatic logic [39:0] make_bundle(input int level_now, input bit wild);
    logic [39:0] data;
    int gains [4] = '{2, -3, 1, 0};
    for (int b = 0; b < 4; b++) begin
      int value = 32 * level_now + ((gains[b] * 32 * gen_levels[b]) >>> 3) + int'($urandom_range(0, 12)) - 6;
      if (wild) value = int'($urandom_range(0, 1023)) - 512;
      data[10 * b +: 10] = 10'(sat(10, value));
      gen_levels[b] = level_now;
    end
    return data;
  endfunction

  always @(negedge clk) begin
    arrival += 1000;
    if (arrival >= 10686) begin
      arrival -= 10686;
      if (gen_gap > 0) begin
        gen_gap--;
      end else begin
        bundle_t next;
        int seg;
        seg = (gen_segment < 0) ? 0 : gen_segment;
        next.index   = gen_index;
        next.realign = gen_realign;
        next.data    = make_bundle(transmitted(gen_index, seg), plan[seg % SEGMENTS].wild);
        gen_realign  = 0;
        if (fifo.size() >= 4) begin
          overflow = 1;
        end else begin
          fifo.push_back(next);
        end
        if (gen_segment >= 0 && plan[gen_segment % SEGMENTS].gap && gen_index == 400 && !gen_gap_done[gen_segment]) begin
          gen_gap_done[gen_segment] = 1;
          gen_gap     = 45;
          gen_index   = 0;
          gen_realign = 1;
        end else if (gen_index == 831) begin
          gen_index = 0;
          gen_segment++;
        end else begin
          gen_index++;
        end
      end
    end
    bnd_valid   = (fifo.size() != 0);
    bnd_data    = bnd_valid ? fifo[0].data : '0;
    bnd_index   = bnd_valid ? 10'(fifo[0].index) : '0;
    bnd_realign = bnd_valid ? fifo[0].realign : 1'b0;
  end

  // ================================================================
  // Scorer stand-in and the comparison
  // ================================================================

  bit     tb_started;
  int     segment;
  int     pending_op;
  int     pending_target;
  bit     pending_cut;
  int     clear_at;
  int     cycle;
  int     strobes;
  int     lock_check_at;
  bit     lock_expected;
  int     err_check_at;
  int     err_expected;
  int     symbols_done;
  int     valid_strobes;
  int     clipped_strobes;
  int     good_segments;
  int     realigns;
  int     sram_reads;
  int     clears;

  always @(posedge clk) begin
    cycle++;
    decision <= 1'b0;

    if (rst_n && !clear && bnd_take) begin
      bundle_t taken;
      taken = fifo.pop_front();
      if (!tb_started && taken.index != 0) begin
        // dropped before the first index 0
      end else begin
        int x [4];
        plan_t p;
        tb_started = 1;
        if (taken.index == 0) segment++;
        p = plan[segment % SEGMENTS];
        for (int b = 0; b < 4; b++) x[b] = int'($signed(taken.data[10 * b +: 10]));
        model_symbol(taken.index, taken.realign, x, fs_train, fs_sign, fs_predicted);
        symbols_done++;
        if (taken.realign) realigns++;

        if (taken.index == 67 && p.train) fs_train <= 1'b1;
        if (taken.index == 640 && p.pn_fail) fs_train <= 1'b0;
        if (taken.index == 831) begin
          plan_t q;
          q = plan[(segment + 1) % SEGMENTS];
          fs_train     <= 1'b0;
          fs_sign      <= q.sign;
          fs_predicted <= q.train;
          check(train_good == m_train_good, $sformatf("train_good %0d, expected %0d", train_good, m_train_good));
          if (m_train_good) good_segments++;
          if (p.train) $display("segment %0d trained, sum %0d, good %0d", segment, m_train_sum, m_train_good);
          decision         <= 1'b1;
          decision_op      <= 2'(p.op);
          decision_out_ant <= 2'(m_active);
          decision_in_ant  <= (p.op == 1) ? 2'(p.target) : 2'(m_active);
          if (p.op == 1) begin
            cfg_mu_ff <= 4'(p.mu_ff);
            cfg_mu_fb <= 4'(p.mu_fb);
          end
          pending_op     = p.op;
          pending_target = p.target;
          pending_cut    = p.cut;
        end
      end
    end else if (bnd_take) begin
      void'(fifo.pop_front());
    end

    // the scorer's registers change at the end of the decision cycle
    if (decision) begin
      model_bank(pending_op, int'(decision_out_ant), pending_target, pending_cut);
      if (pending_op == 1) active_ant <= 2'(pending_target);
      if (pending_cut) clear_at = cycle + 5;
      pending_op = 0;
    end

    if (out_strobe) begin
      expect_t e;
      strobes++;
      if (expected.size() == 0) begin
        check(0, "strobe with no expected symbol");
      end else begin
        e = expected.pop_front();
        if (e.valid) valid_strobes++;
        if (e.valid && (e.soft_value == 127 || e.soft_value == -128)) clipped_strobes++;
        check(int'($signed(out_soft)) == e.soft_value, $sformatf("soft %0d, expected %0d (strobe %0d)", $signed(out_soft), e.soft_value, strobes));
        check(out_valid == e.valid, $sformatf("valid %0d, expected %0d (strobe %0d)", out_valid, e.valid, strobes));
        check(out_seg == e.seg, $sformatf("seg %0d, expected %0d (strobe %0d)", out_seg, e.seg, strobes));
        check(out_field == e.field, $sformatf("field %0d, expected %0d (strobe %0d)", out_field, e.field, strobes));
        err_check_at = cycle + 1;
        err_expected = e.err_avg;
        lock_check_at = cycle + 2;
        lock_expected = acquired && (e.err_avg < int'(cfg_lock_thr));
      end
    end

    if (cycle == err_check_at) begin
      check(int'(err_avg) == err_expected, $sformatf("err_avg %0d, expected %0d", err_avg, err_expected));
    end
    if (cycle == lock_check_at) begin
      check(lock == lock_expected, $sformatf("lock %0d, expected %0d", lock, lock_expected));
    end

    // equalizer reset in the middle of a store
    if (bank_men[0] && bank_ren[0]) sram_reads++;
    if (cycle == clear_at) begin
      clear <= 1'b1;
      clears++;
    end
    if (cycle == clear_at + 30) begin
      clear <= 1'b0;
    end
    if (clear) begin
      model_reset();
      expected.delete();
      tb_started = 0;
      active_ant <= 2'd0;
      fs_train <= 1'b0;
    end

    if (segment >= 2) acquired <= 1'b1;
  end

  // ================================================================
  // Run
  // ================================================================

  initial begin
    make_sequences();
    model_reset();
    for (int s = 0; s < 8; s++) m_valid[s] = 0;
    m_swaps = 0;
    gen_segment = -1;
    gen_index = 780;
    gen_gap = 0;
    gen_realign = 0;
    arrival = 0;
    overflow = 0;
    segment = -1;
    clear_at = -1;
    err_check_at = -1;
    lock_check_at = -1;
    for (int b = 0; b < 4; b++) gen_levels[b] = 1;
    rst_n = 1'b0;
    clear = 1'b1;
    cfg_mu_ff = 4'd10;
    cfg_mu_fb = 4'd11;
    cfg_lock_thr = 8'd48;
    cfg_fb_thr = 8'd60;
    cfg_bad_thr = 8'd96;
    active_ant = 2'd0;
    decision_op = 2'd0;
    decision_out_ant = 2'd0;
    decision_in_ant = 2'd0;
    fs_train = 1'b0;
    fs_sign = 1'b0;
    fs_predicted = 1'b0;
    acquired = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (100) @(posedge clk);
    clear <= 1'b0;

    while (segment < SEGMENTS - 1 && cycle < 200000) @(posedge clk);
    repeat (100) @(posedge clk);

    check(!overflow, "bundle FIFO overflow");
    check(symbols_done > 8000, $sformatf("only %0d symbols", symbols_done));
    for (int s = 0; s < 8; s++) begin
      check(set_valid[s] == m_valid[s], $sformatf("set_valid[%0d] %0d, expected %0d", s, set_valid[s], m_valid[s]));
    end
    check(int'(swap_count) == m_swaps, $sformatf("swap_count %0d, expected %0d", swap_count, m_swaps));
    check(valid_strobes > 5000, $sformatf("only %0d valid symbols", valid_strobes));
    check(clipped_strobes > 50, $sformatf("only %0d clipped symbols", clipped_strobes));
    check(good_segments >= 1, "no segment trained well");
    check(realigns >= 1, "no realignment");
    check(sram_reads >= 20, $sformatf("only %0d SRAM reads", sram_reads));
    check(clears == 1, "no store cut by clear");
    check(set_valid != 8'h00, "no valid set");
    $display("%0d symbols, %0d strobes, %0d valid, %0d clipped, %0d trained well, %0d SRAM reads, set_valid %b, %0d swaps",
             symbols_done, strobes, valid_strobes, clipped_strobes, good_segments, sram_reads, set_valid, swap_count);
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
    #(PERIOD * 400000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
