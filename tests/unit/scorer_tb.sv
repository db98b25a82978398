// ------------------------------------------------------------------
// scorer_tb.sv  Self-checking unit bench of the scorer
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scorer_tb;

  import korcula_pkg::*;

  localparam int SEGMENT = 832;
  localparam int HISTORY = 4096;
  localparam int PREFIX  = 64;

  // ================================================================
  // Clock, DUT and capture SRAMs
  // ================================================================

  logic   clk = 1'b0;
  longint cycle = 0;

  always #4.3475 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic             rst_n;
  logic             clear;

  // the core's first cycle of the datapath clear
  logic clear_q;
  logic clear_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear;
    end
  end

  assign clear_first = clear && !clear_q;
  logic             bnd_take;
  logic             bnd_valid;
  logic [39:0]      bnd_data;
  logic [9:0]       bnd_index;
  logic             bnd_realign;
  logic             cfg_force_en;
  logic [1:0]       cfg_force_ant;
  logic             cfg_rotate;
  logic [11:0]      cfg_hyst;
  logic [7:0]       cfg_dwell;
  logic [8:0]       cfg_field_len;
  logic [15:0]      cfg_det_thr;
  logic [14:0]      cfg_conf_thr;
  logic             train_good;
  logic [1:0]       active_ant;
  logic             decision;
  logic [1:0]       decision_op;
  logic [1:0]       decision_out_ant;
  logic [1:0]       decision_in_ant;
  logic             fs_train;
  logic             fs_sign;
  logic             fs_predicted;
  logic             acquired;
  logic             pn63_sign;
  logic [3:0]       cap_men;
  logic [3:0]       cap_wen;
  logic [3:0]       cap_ren;
  logic [3:0][8:0]  cap_addr;
  logic [3:0][31:0] cap_din;
  logic [3:0][31:0] cap_dout;

  scorer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .clear_first      (clear_first),
    .scan_en          (1'b0),
    .bnd_take         (bnd_take),
    .bnd_valid        (bnd_valid),
    .bnd_data         (bnd_data),
    .bnd_index        (bnd_index),
    .bnd_realign      (bnd_realign),
    .cfg_force_en     (cfg_force_en),
    .cfg_force_ant    (cfg_force_ant),
    .cfg_rotate       (cfg_rotate),
    .cfg_hyst         (cfg_hyst),
    .cfg_dwell        (cfg_dwell),
    .cfg_field_len    (cfg_field_len),
    .cfg_det_thr      (cfg_det_thr),
    .cfg_conf_thr     (cfg_conf_thr),
    .train_good       (train_good),
    .active_ant       (active_ant),
    .decision         (decision),
    .decision_op      (decision_op),
    .decision_out_ant (decision_out_ant),
    .decision_in_ant  (decision_in_ant),
    .fs_train         (fs_train),
    .fs_sign          (fs_sign),
    .fs_predicted     (fs_predicted),
    .acquired         (acquired),
    .pn63_sign        (pn63_sign),
    .cap_men          (cap_men),
    .cap_wen          (cap_wen),
    .cap_ren          (cap_ren),
    .cap_addr         (cap_addr),
    .cap_din          (cap_din),
    .cap_dout         (cap_dout)
  );

  for (genvar a = 0; a < 4; a++) begin : g_capture
    sram_512x32 u_capture (
      .clk       (clk),
      .scan_en   (1'b0),
      .men       (cap_men[a]),
      .wen       (cap_wen[a]),
      .ren       (cap_ren[a]),
      .addr      (cap_addr[a]),
      .din       (cap_din[a]),
      .dout      (cap_dout[a]),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr (9'd0),
      .bist_din  (32'd0)
    );
  end

  // ================================================================
  // Check bookkeeping
  // ================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // one capture port never reads and writes at once
  always @(posedge clk) begin
    if (rst_n && (cap_wen[0] && cap_ren[0])) begin
      failed++;
      $display("FAIL at cycle %0d: capture read and write together", cycle);
    end
  end

  int dut_decisions = 0;

  always @(posedge clk) begin
    if (decision) begin
      dut_decisions++;
    end
  end

  // ================================================================
  // Sequences, straight from the recurrences
  // ================================================================

  int p511 [511];
  int p63 [63];

  task automatic make_sequences();
    bit b [600];
    for (int k = 0; k < 9; k++) begin
      b[k] = 0;
    end
    b[7] = 1;
    for (int k = 0; k + 9 < 600; k++) begin
      b[k + 9] = b[k + 7] ^ b[k + 6] ^ b[k + 4] ^ b[k + 3] ^ b[k + 1] ^ b[k];
    end
    for (int k = 0; k < 511; k++) begin
      p511[k] = b[k] ? 1 : -1;
    end
    b[0] = 1;
    b[1] = 1;
    b[2] = 1;
    b[3] = 0;
    b[4] = 0;
    b[5] = 1;
    for (int k = 0; k + 6 < 100; k++) begin
      b[k + 6] = b[k + 1] ^ b[k];
    end
    for (int k = 0; k < 63; k++) begin
      p63[k] = b[k] ? 1 : -1;
    end
  endtask

  // ================================================================
  // Transmitter and channels
  // ================================================================

  int     tx_segment = 0;
  int     tx_next_field = 0;
  int     tx_field_len = 5;
  bit     tx_sign = 1'b1;
  bit     tx_wrong_sign = 1'b0;
  int     tx_next_gap = 0;
  longint tx_symbol = 0;
  int     level_history [HISTORY];
  int     gain [4];
  int     echo [4];
  int     delay [4];
  int     samples [4][SEGMENT];
  bit     tx_is_field;

  function automatic int random_level();
    return 2 * int'($urandom_range(0, 7)) - 7;
  endfunction

  function automatic int clamp10(input int value);
    if (value > 511) begin
      return 511;
    end else if (value < -512) begin
      return -512;
    end
    return value;
  endfunction

  task automatic make_segment();
    int levels [SEGMENT];
    tx_is_field = tx_segment == tx_next_field;
    for (int i = 0; i < SEGMENT; i++) begin
      levels[i] = random_level();
    end
    levels[0] = 5;
    levels[1] = -5;
    levels[2] = -5;
    levels[3] = 5;
    if (tx_is_field) begin
      for (int i = 4; i <= 514; i++) begin
        levels[i] = 5 * p511[i - 4];
      end
      for (int i = 515; i <= 577; i++) begin
        levels[i] = 5 * p63[i - 515];
      end
      for (int i = 578; i <= 640; i++) begin
        levels[i] = ((tx_sign ^ tx_wrong_sign) ? 5 : -5) * p63[i - 578];
      end
      for (int i = 641; i <= 703; i++) begin
        levels[i] = 5 * p63[i - 641];
      end
      tx_sign = ~tx_sign;
      tx_wrong_sign = 1'b0;
      tx_next_field = tx_segment + ((tx_next_gap != 0) ? tx_next_gap : tx_field_len);
      tx_next_gap = 0;
    end
    for (int i = 0; i < SEGMENT; i++) begin
      level_history[int'((tx_symbol + i) % HISTORY)] = levels[i];
    end
    for (int i = 0; i < SEGMENT; i++) begin
      for (int a = 0; a < 4; a++) begin
        int main_path;
        int echo_path;
        main_path = gain[a] * 32 * level_history[int'((tx_symbol + i) % HISTORY)];
        echo_path = echo[a] * 32 * level_history[int'((tx_symbol + i + HISTORY - delay[a]) % HISTORY)];
        samples[a][i] = clamp10((main_path + echo_path) / 16 + int'($urandom_range(0, 12)) - 6);
      end
    end
    tx_symbol += SEGMENT;
    tx_segment++;
  endtask

  // ================================================================
  // Reference model of the scorer, stepped at each take
  // ================================================================

  bit     m_running;
  bit     m_in_order;
  int     m_last_index;
  bit     m_acquired;
  bit     m_train;
  bit     m_sign;
  bit     m_predicted;
  bit     m_pn63;
  bit     m_detected;
  bit     m_dropped;
  bit     m_keep;
  int     m_field_count;
  int     m_segavg [4];
  int     m_q [4];
  int     m_active;
  int     m_dwell;
  bit     m_free;
  bit     m_corr_active;
  int     m_pending_q [4];
  int     m_boundaries;
  int     cur [4][SEGMENT];
  int     recent [4][PREFIX];
  int     prefix [4][PREFIX];
  bit     m_decision;
  int     m_op;
  int     m_in;
  int     m_out;
  bit     m_trained_well;

  // scenario counters
  int n_detect = 0;
  int n_confirm = 0;
  int n_drop67 = 0;
  int n_drop640 = 0;
  int n_sign_pass = 0;
  int n_sign_toggle = 0;
  int n_correlations = 0;
  int n_skipped = 0;
  int n_apply = 0;
  int n_hyst_block = 0;
  int n_dwell_block = 0;
  int n_choice_swap = 0;
  int n_forced_swap = 0;
  int n_rotate_swap = 0;
  int n_refresh = 0;
  int n_refresh_cancel = 0;
  int n_cut = 0;
  int n_decisions = 0;
  int q_checks = 0;
  bit last_pass_sign;
  bit have_pass_sign = 1'b0;

  task automatic model_reset();
    m_running = 1'b0;
    m_in_order = 1'b0;
    m_last_index = 0;
    m_acquired = 1'b0;
    m_train = 1'b0;
    m_sign = 1'b0;
    m_predicted = 1'b0;
    m_pn63 = 1'b0;
    m_detected = 1'b0;
    m_dropped = 1'b0;
    m_keep = 1'b0;
    m_field_count = 0;
    m_active = 0;
    m_dwell = 0;
    m_free = 1'b0;
    m_corr_active = 1'b0;
    m_boundaries = 0;
    for (int a = 0; a < 4; a++) begin
      m_segavg[a] = 0;
      m_q[a] = 0;
      for (int k = 0; k < PREFIX; k++) begin
        recent[a][k] = 0;
      end
    end
    have_pass_sign = 1'b0;
  endtask

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // h[L] = sum p511(k) x(4 + k + L), x(i < 0) from the samples taken
  // ahead of index 0
  function automatic int direct_q(input int a);
    int others;
    int main_path;
    others = 0;
    main_path = 0;
    for (int lag = -16; lag <= 47; lag++) begin
      int h;
      h = 0;
      for (int k = 0; k < 511; k++) begin
        int i;
        i = 4 + k + lag;
        h += p511[k] * ((i < 0) ? prefix[a][PREFIX + i] : cur[a][i]);
      end
      if (lag == 0) begin
        main_path = magnitude(h);
      end else begin
        others += magnitude(h);
      end
    end
    return main_path - (others >>> 3);
  endfunction

  task automatic model_take(input int index);
    bit idx0;
    bit accept;
    bit cut;
    bit segment_end;
    bit boundary;
    bit start;
    int active_sum;
    idx0 = index == 0;
    accept = idx0 || (m_in_order && (index == m_last_index + 1));
    cut = idx0 && m_running && !(m_in_order && (m_last_index == 831));
    segment_end = accept && (index == 831);
    boundary = segment_end || cut;
    start = segment_end && m_keep && m_free;

    if (accept) begin
      if (idx0) begin
        m_free = !m_corr_active;
        prefix = recent;
      end
      for (int a = 0; a < 4; a++) begin
        cur[a][index] = $signed(bnd_data[10 * a +: 10]);
        for (int k = 0; k < PREFIX - 1; k++) begin
          recent[a][k] = recent[a][k + 1];
        end
        recent[a][PREFIX - 1] = cur[a][index];
      end
    end

    // field sync
    if (accept && (index == 67) && m_predicted && m_acquired) begin
      active_sum = 0;
      for (int k = 0; k < 64; k++) begin
        active_sum += p511[k] * cur[m_active][4 + k];
      end
      if (active_sum > int'(cfg_conf_thr)) begin
        m_train = 1'b1;
        m_keep = 1'b1;
        n_confirm++;
      end else begin
        m_acquired = 1'b0;
        m_dropped = 1'b1;
        n_drop67++;
      end
    end
    if (accept && (index == 514) && !m_acquired && !m_dropped) begin
      active_sum = 0;
      for (int k = 0; k < 511; k++) begin
        active_sum += p511[k] * cur[m_active][4 + k];
      end
      if (active_sum > int'(cfg_det_thr)) begin
        m_acquired = 1'b1;
        m_detected = 1'b1;
        m_keep = 1'b1;
        m_field_count = 0;
        n_detect++;
      end
    end
    if (accept && (index == 640) && (m_train || m_detected)) begin
      bit measured;
      active_sum = 0;
      for (int k = 0; k < 63; k++) begin
        active_sum += p63[k] * cur[m_active][578 + k];
      end
      measured = active_sum >= 0;
      m_pn63 = measured;
      if (m_train && (measured != m_sign)) begin
        m_acquired = 1'b0;
        m_dropped = 1'b1;
        n_drop640++;
      end else if (m_train) begin
        n_sign_pass++;
        if (have_pass_sign && (measured != last_pass_sign)) begin
          n_sign_toggle++;
        end
        last_pass_sign = measured;
        have_pass_sign = 1'b1;
      end
    end
    if (accept && (index == 703)) begin
      m_trained_well = m_train;
      m_train = 1'b0;
    end

    // segment sync
    if (accept && (index == 3)) begin
      for (int a = 0; a < 4; a++) begin
        int c;
        c = cur[a][0] - cur[a][1] - cur[a][2] + cur[a][3];
        m_segavg[a] = m_segavg[a] + ((c - m_segavg[a]) >>> 3);
      end
    end

    // new q at the fourth boundary after the kept segment, then the decision
    if (segment_end && m_corr_active) begin
      if (m_boundaries == 3) begin
        m_q = m_pending_q;
        m_corr_active = 1'b0;
        n_apply++;
      end else begin
        m_boundaries++;
      end
    end

    // decision
    m_decision = 1'b0;
    if (segment_end) begin
      int score [4];
      int best;
      int target;
      bit margin_ok;
      bit dwell_ok;
      best = 0;
      for (int a = 0; a < 4; a++) begin
        score[a] = m_segavg[a] + (m_q[a] >>> 7);
        if (score[a] > score[best]) begin
          best = a;
        end
      end
      // the scan must already hold the scores with any q applied here
      check($signed(dut.u_select.best_q) == score[best] && int'(dut.u_select.best_ant_q) == best,
            $sformatf("best score %0d of %0d, expected %0d of %0d", $signed(dut.u_select.best_q),
                      dut.u_select.best_ant_q, score[best], best));
      check($signed(dut.u_select.active_score_q) == score[m_active], "active antenna's score");
      margin_ok = score[best] - score[m_active] > int'(cfg_hyst);
      dwell_ok = m_dwell >= int'(cfg_dwell);
      target = (margin_ok && dwell_ok) ? best : m_active;
      if (!cfg_force_en && !cfg_rotate) begin
        if (score[best] > score[m_active] && !margin_ok) begin
          n_hyst_block++;
        end
        if (margin_ok && !dwell_ok) begin
          n_dwell_block++;
        end
        if (target != m_active) begin
          n_choice_swap++;
        end
      end
      if (cfg_force_en) begin
        target = cfg_force_ant;
        if (target != m_active) begin
          n_forced_swap++;
        end
      end else if (cfg_rotate) begin
        target = (m_active + 1) % 4;
        n_rotate_swap++;
      end
      m_decision = 1'b1;
      m_out = m_active;
      m_in = target;
      if (target != m_active) begin
        m_op = BANK_OP_SWAP;
        m_dwell = 0;
        if (train_good) begin
          n_refresh_cancel++;
        end
      end else begin
        m_op = train_good ? BANK_OP_REFRESH : BANK_OP_NONE;
        m_dwell = (m_dwell == 255) ? 255 : m_dwell + 1;
        if (train_good) begin
          n_refresh++;
        end
      end
      m_active = target;
      n_decisions++;
    end

    // correlator run and segment boundary
    if (segment_end && m_keep && !start) begin
      n_skipped++;
    end
    if (start) begin
      for (int a = 0; a < 4; a++) begin
        m_pending_q[a] = direct_q(a);
      end
      m_corr_active = 1'b1;
      m_boundaries = 0;
      n_correlations++;
    end
    if (boundary) begin
      bit due;
      due = m_acquired && (m_field_count + 1 >= ((cfg_field_len < 5) ? 5 : int'(cfg_field_len)));
      if (due) begin
        m_sign = ~m_pn63;
      end
      m_predicted = due;
      m_field_count = due ? 0 : m_field_count + 1;
      m_train = 1'b0;
      m_keep = 1'b0;
      m_detected = 1'b0;
      m_dropped = 1'b0;
    end
    if (cut) begin
      n_cut++;
    end

    m_running = m_running || idx0;
    m_in_order = accept;
    m_last_index = index;
  endtask

  // ================================================================
  // Engine side: one take per bundle
  // ================================================================

  task automatic compare_state(input int index);
    check(acquired == m_acquired, $sformatf("acquired at index %0d", index));
    check(fs_train == m_train, $sformatf("fs_train at index %0d", index));
    check(fs_sign == m_sign, $sformatf("fs_sign at index %0d", index));
    check(fs_predicted == m_predicted, $sformatf("fs_predicted at index %0d", index));
    check(pn63_sign == m_pn63, $sformatf("pn63_sign at index %0d", index));
    check(int'(active_ant) == m_active, $sformatf("active_ant at index %0d", index));
    if (index == 500) begin
      for (int a = 0; a < 4; a++) begin
        check($signed(dut.u_select.segavg[a]) == m_segavg[a],
              $sformatf("segavg[%0d] %0d, expected %0d", a, $signed(dut.u_select.segavg[a]), m_segavg[a]));
        // q may change inside the scorer ahead of the boundary that applies
        // it, so it is compared only while no run is in flight
        if (!m_corr_active) begin
          check($signed(dut.u_correlator.q_scaled[a]) == (m_q[a] >>> 7),
                $sformatf("q[%0d] >>> 7 is %0d, expected %0d", a, $signed(dut.u_correlator.q_scaled[a]), m_q[a] >>> 7));
          q_checks++;
        end
      end
    end
  endtask

  bit in_clear = 1'b0;

  int fixed_gap = 0;

  task automatic take(input int index, input bit realign, input int data [4]);
    int gap;
    gap = (fixed_gap != 0) ? fixed_gap : 10 + int'($urandom_range(0, 2));
    repeat (gap - 1) begin
      @(posedge clk);
    end
    #1;
    bnd_valid = 1'b1;
    bnd_take = 1'b1;
    bnd_index = 10'(index);
    bnd_realign = realign;
    for (int a = 0; a < 4; a++) begin
      bnd_data[10 * a +: 10] = 10'(data[a]);
    end
    if (!in_clear) begin
      compare_state(index);
      model_take(index);
    end
    @(posedge clk);
    #1;
    bnd_take = 1'b0;
    bnd_valid = 1'b0;
    bnd_realign = 1'b0;
    if (!in_clear && m_decision) begin
      check(decision == 1'b1, "decision pulse after symbol 831");
      check(int'(decision_op) == m_op, $sformatf("decision_op %0d, expected %0d", decision_op, m_op));
      check(int'(decision_out_ant) == m_out, "decision_out_ant");
      check(int'(decision_in_ant) == m_in, "decision_in_ant");
    end else begin
      check(decision == 1'b0, "no decision pulse");
    end
    // the engine's train_good, from symbol 704 of a well-trained segment
    if (!in_clear && (index == 703) && m_trained_well) begin
      train_good = 1'b1;
    end
    if (index == 0) begin
      train_good = 1'b0;
    end
  endtask

  // send one transmitted segment, symbols first to last
  task automatic send_segment(input int first, input int last, input bit realign);
    make_segment();
    for (int i = first; i <= last; i++) begin
      int data [4];
      for (int a = 0; a < 4; a++) begin
        data[a] = samples[a][i];
      end
      take(i, realign && (i == first), data);
    end
  endtask

  // ================================================================
  // Scenario
  // ================================================================

  int active_before;
  int swaps_seen;

  initial begin
    make_sequences();
    model_reset();
    if ($value$plusargs("gap=%d", fixed_gap)) begin
      $display("bundles every %0d cycles", fixed_gap);
    end
    gain = '{11, 12, 16, 10};
    echo = '{5, 2, 1, 4};
    delay = '{7, 3, 5, 20};
    for (int i = 0; i < HISTORY; i++) begin
      level_history[i] = 1;
    end

    rst_n = 1'b0;
    clear = 1'b0;
    bnd_take = 1'b0;
    bnd_valid = 1'b0;
    bnd_data = '0;
    bnd_index = '0;
    bnd_realign = 1'b0;
    train_good = 1'b0;
    cfg_force_en = 1'b0;
    cfg_force_ant = 2'd0;
    cfg_rotate = 1'b0;
    cfg_hyst = 12'd4095;
    cfg_dwell = 8'd16;
    cfg_field_len = 9'd3;
    cfg_det_thr = 16'd40000;
    cfg_conf_thr = 15'd5000;
    repeat (5) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;

    // a field length of 3 acts as 5
    // hysteresis: the margin blocks every switch for 22 segments
    send_segment(0, 831, 1'b1);
    check(acquired == 1'b1, "detected in the first segment");
    for (int s = 1; s < 22; s++) begin
      send_segment(0, 831, 1'b0);
      if (s == 4) begin
        check(fs_predicted == 1'b1, "segment 5 is predicted");
      end
    end
    check(active_ant == 2'd0, "hysteresis held antenna 0");
    check(n_hyst_block > 0, "hysteresis blocked a better antenna");
    check(n_confirm >= 3, "field syncs confirmed");
    check(n_apply >= 2, "channel estimates applied");

    // a lower margin lets the best antenna in at once
    cfg_field_len = 9'd5;
    cfg_hyst = 12'd64;
    send_segment(0, 831, 1'b0);
    check(active_ant == 2'd2, "switch to antenna 2 once the margin allows it");

    // dwell: antenna 1 becomes far better at once
    cfg_dwell = 8'd6;
    gain = '{11, 26, 9, 10};
    echo = '{5, 0, 1, 4};
    swaps_seen = n_choice_swap;
    for (int s = 23; s < 37; s++) begin
      send_segment(0, 831, 1'b0);
    end
    check(n_dwell_block > 0, "dwell delayed a switch");
    check(n_choice_swap > swaps_seen, "switch after the dwell");
    check(active_ant == 2'd1, "antenna 1 active after the dwell");

    // slipped field sync: one field of six segments
    tx_next_gap = 6;
    for (int s = 37; s < 50; s++) begin
      send_segment(0, 831, 1'b0);
    end
    check(n_drop67 >= 1, "unconfirmed prediction dropped acquisition");
    check(acquired == 1'b1, "reacquired after the slip");

    // PN63 sign not inverted once, then a field sync in the next segment
    // while the correlator is busy
    while (tx_segment != tx_next_field) begin
      send_segment(0, 831, 1'b0);
    end
    tx_wrong_sign = 1'b1;
    tx_next_gap = 1;
    send_segment(0, 831, 1'b0);
    check(n_drop640 >= 1, "PN63 sign mismatch dropped acquisition");
    send_segment(0, 831, 1'b0);
    check(acquired == 1'b1, "detected in the next segment");
    check(n_skipped >= 1, "capture due while busy was skipped");
    for (int s = 0; s < 4; s++) begin
      send_segment(0, 831, 1'b0);
    end

    // forced switch
    cfg_force_ant = 2'd3;
    cfg_force_en = 1'b1;
    active_before = active_ant;
    send_segment(0, 831, 1'b0);
    check(active_ant == 2'd3, "forced antenna 3");
    check(active_before != 3, "forced switch was a swap");
    send_segment(0, 831, 1'b0);
    check(active_ant == 2'd3, "forced antenna held");
    cfg_force_en = 1'b0;

    // rotate through a trained field-sync segment
    cfg_rotate = 1'b1;
    for (int s = 0; s < 6; s++) begin
      active_before = active_ant;
      send_segment(0, 831, 1'b0);
      check(int'(active_ant) == (active_before + 1) % 4, "rotate to the next antenna");
    end
    cfg_rotate = 1'b0;
    check(n_refresh_cancel >= 1, "a swap cancelled a refresh");

    // hold antenna 0 so the next trained segment refreshes
    cfg_force_ant = 2'd0;
    cfg_force_en = 1'b1;
    for (int s = 0; s < 8; s++) begin
      send_segment(0, 831, 1'b0);
    end
    check(n_refresh >= 1, "refresh after a well-trained segment");
    cfg_force_en = 1'b0;

    // a field-sync segment cut short after its PN63 check, then realigned
    while (tx_segment != tx_next_field) begin
      send_segment(0, 831, 1'b0);
    end
    send_segment(0, 700, 1'b0);
    send_segment(0, 831, 1'b1);
    check(n_cut == 1, "cut segment counted as a boundary");
    for (int s = 0; s < 5; s++) begin
      send_segment(0, 831, 1'b0);
    end
    check(fs_train == 1'b0 && acquired == 1'b1, "field kept across the cut");

    // clear in the middle of a segment, bundles still taken
    make_segment();
    for (int i = 0; i < 400; i++) begin
      int data [4];
      for (int a = 0; a < 4; a++) begin
        data[a] = samples[a][i];
      end
      take(i, 1'b0, data);
    end
    #1;
    clear = 1'b1;
    in_clear = 1'b1;
    model_reset();
    for (int i = 400; i < 440; i++) begin
      int data [4];
      for (int a = 0; a < 4; a++) begin
        data[a] = samples[a][i];
      end
      take(i, 1'b0, data);
    end
    clear = 1'b0;
    #1;
    check(acquired == 1'b0 && active_ant == 2'd0 && fs_predicted == 1'b0, "clear returns the scorer to reset");
    check(dut.u_correlator.q_scaled == '0, "clear zeroes q");
    in_clear = 1'b0;
    tx_next_field = tx_segment;
    for (int i = 440; i < SEGMENT; i++) begin
      int data [4];
      for (int a = 0; a < 4; a++) begin
        data[a] = samples[a][i];
      end
      take(i, 1'b0, data);
    end
    send_segment(0, 831, 1'b0);
    check(acquired == 1'b1, "detected again in the first segment after clear");
    for (int s = 0; s < 7; s++) begin
      send_segment(0, 831, 1'b0);
    end

    // summary of what the run went through
    @(posedge clk);
    #1;
    check(n_sign_toggle >= 3, "PN63 sign alternated between fields");
    check(n_correlations >= 5, "correlator runs");
    check(q_checks > 0, "q compared");
    check(dut_decisions == n_decisions, $sformatf("decision pulses %0d, expected %0d", dut_decisions, n_decisions));
    $display("detect %0d confirm %0d drop67 %0d drop640 %0d sign passes %0d toggles %0d", n_detect, n_confirm,
             n_drop67, n_drop640, n_sign_pass, n_sign_toggle);
    $display("correlations %0d skipped %0d applied %0d cuts %0d decisions %0d", n_correlations, n_skipped,
             n_apply, n_cut, n_decisions);
    $display("swaps: choice %0d forced %0d rotate %0d; blocked: hysteresis %0d dwell %0d; refresh %0d cancelled %0d",
             n_choice_swap, n_forced_swap, n_rotate_swap, n_hyst_block, n_dwell_block, n_refresh, n_refresh_cancel);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
