// ------------------------------------------------------------------
// tap_engine.sv  Feedforward and feedback tap engine
// ------------------------------------------------------------------

module tap_engine
  import korcula_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         clear_first,
  input  logic         scan_en,
  input  logic         bnd_valid,
  input  logic [39:0]  bnd_data,
  input  logic [9:0]   bnd_index,
  input  logic         bnd_realign,
  output logic         bnd_take,
  input  logic [3:0]   cfg_mu_ff,
  input  logic [3:0]   cfg_mu_fb,
  input  logic         cfg_adapt_hold,
  input  logic [7:0]   cfg_lock_thr,
  input  logic [7:0]   cfg_fb_thr,
  input  logic [1:0]   active_ant,
  input  logic         decision,
  input  logic [1:0]   decision_op,
  input  logic         fs_train,
  input  logic         fs_sign,
  input  logic         fs_predicted,
  input  logic         acquired,
  output logic         train_good,
  output logic [7:0]   err_avg,
  output logic         lock,
  output logic         out_strobe,
  output logic [7:0]   out_soft,
  output logic         out_valid,
  output logic         out_seg,
  output logic         out_field,
  input  logic         swap_store,
  input  logic         swap_load,
  input  logic [3:0]   swap_word,
  input  logic [255:0] swap_data,
  output logic [255:0] swap_taps,
  input  logic         bank_busy
);

  localparam int LANES    = 3 + FB_LANES;
  localparam int FB_SPLIT = FB_LANES / 2;

  localparam logic [3:0]  PHASE_WAIT   = 4'd9;
  localparam logic [3:0]  PHASE_DECIDE = 4'd10;
  localparam logic [15:0] ERR_ACC_INIT = 16'd16320;

  // ================================================================
  // Sequencer
  // ================================================================

  logic [3:0] phase_q;
  logic       started_q;
  logic       window_q;
  logic       swap_window_q;
  logic [1:0] window_history_q;
  logic [7:0] hold_left_q;
  logic       adapt_hold_q;
  logic       at_wait;
  logic       interlock;
  logic       take;
  logic       exec;
  logic       work;
  logic       update_en;
  logic       hold_now;

  // Cycles 0 to 8 run from the histories; cycle 9 waits for the bundle.
  // Before the first bundle of index 0 every bundle is taken and dropped.
  assign at_wait   = (phase_q == PHASE_WAIT) && bnd_valid;
  assign interlock = bank_busy && (bnd_index == 10'd3);
  assign take      = !clear && at_wait && (started_q ? !interlock : (bnd_index == 10'd0));
  assign bnd_take  = clear ? bnd_valid : (at_wait && (!started_q || !interlock));
  assign exec      = (phase_q < PHASE_WAIT) || take;
  assign work      = exec && !clear;
  assign hold_now  = !started_q || bnd_realign || (hold_left_q != '0);

  // A realigned bundle is known only at its take, after most of its own
  // updates, so the updates it stops begin with the next symbol. The
  // adaptation hold is sampled at the take too, so that a symbol updates
  // all of its taps or none.
  assign update_en = started_q && (hold_left_q == '0) && !window_q && (window_history_q == 2'b00) && !adapt_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (clear) begin
      phase_q <= '0;
    end else if (phase_q < PHASE_WAIT) begin
      phase_q <= phase_q + 4'd1;
    end else if (phase_q == PHASE_DECIDE) begin
      phase_q <= '0;
    end else if (take) begin
      phase_q <= (bnd_index == 10'd831) ? PHASE_DECIDE : 4'd0;
    end
  end

  // bank window, decided in the cycle after the take of index 831
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q      <= 1'b0;
      swap_window_q <= 1'b0;
    end else if (clear) begin
      window_q      <= 1'b0;
      swap_window_q <= 1'b0;
    end else if ((phase_q == PHASE_DECIDE) && decision && (decision_op != BANK_OP_NONE)) begin
      window_q      <= 1'b1;
      swap_window_q <= (decision_op == BANK_OP_SWAP);
    end else if (take && (bnd_index == 10'd3)) begin
      window_q      <= 1'b0;
      swap_window_q <= 1'b0;
    end
  end

  // start, hold-off and window history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q        <= 1'b0;
      hold_left_q      <= '0;
      window_history_q <= '0;
      adapt_hold_q     <= 1'b0;
    end else if (clear) begin
      started_q        <= 1'b0;
      hold_left_q      <= '0;
      window_history_q <= '0;
      adapt_hold_q     <= 1'b0;
    end else if (take) begin
      started_q        <= 1'b1;
      window_history_q <= {window_history_q[0], window_q};
      adapt_hold_q     <= cfg_adapt_hold;
      if (!started_q || bnd_realign) begin
        hold_left_q <= 8'(NHOLD - 1);
      end else if (hold_left_q != '0) begin
        hold_left_q <= hold_left_q - 8'd1;
      end
    end
  end

  // ================================================================
  // Symbol flags, stable from the take to the next take
  // ================================================================

  logic known;
  logic known_pos;
  logic train_zone;
  logic info_computed_q;
  logic info_hold_q;
  logic info_known_q;
  logic info_known_pos_q;
  logic info_seg_q;
  logic info_zone_q;
  logic info_trained_q;
  logic info_first_q;
  logic info_last_q;

  train_ref u_train_ref (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .take       (take),
    .index      (bnd_index),
    .fs_train   (fs_train),
    .fs_sign    (fs_sign),
    .known      (known),
    .known_pos  (known_pos),
    .train_zone (train_zone)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_computed_q  <= 1'b0;
      info_hold_q      <= 1'b1;
      info_known_q     <= 1'b0;
      info_known_pos_q <= 1'b0;
      info_seg_q       <= 1'b0;
      info_zone_q      <= 1'b0;
      info_trained_q   <= 1'b0;
      info_first_q     <= 1'b0;
      info_last_q      <= 1'b0;
    end else if (take) begin
      info_computed_q  <= !window_q;
      info_hold_q      <= hold_now;
      info_known_q     <= known;
      info_known_pos_q <= known_pos;
      info_seg_q       <= (bnd_index == 10'd0);
      info_zone_q      <= train_zone;
      info_trained_q   <= fs_train && train_zone;
      info_first_q     <= (bnd_index == 10'd68);
      info_last_q      <= (bnd_index == 10'd703);
    end
  end

  // stage marks: lane sums, tree, total, slice, statistics
  logic acc_step_q;
  logic acc_first_q;
  logic [4:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_step_q  <= 1'b0;
      acc_first_q <= 1'b0;
      stage_q     <= '0;
    end else if (clear) begin
      acc_step_q  <= 1'b0;
      acc_first_q <= 1'b0;
      stage_q     <= '0;
    end else begin
      acc_step_q  <= exec;
      acc_first_q <= exec && (phase_q == 4'd0);
      stage_q     <= {stage_q[3:0], take};
    end
  end

  // ================================================================
  // Feedforward histories, all four antennas
  // ================================================================

  logic              history_clk;
  logic signed [9:0] history_q [4][NFF];
  logic signed [9:0] active_history [NFF];
  logic signed [9:0] newest;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (take | clear_first),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        for (int j = 0; j < NFF; j++) begin
          history_q[a][j] <= '0;
        end
      end
    end else if (clear) begin
      for (int a = 0; a < 4; a++) begin
        for (int j = 0; j < NFF; j++) begin
          history_q[a][j] <= '0;
        end
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        history_q[a][0] <= bnd_data[10 * a +: 10];
        for (int j = 1; j < NFF; j++) begin
          history_q[a][j] <= history_q[a][j - 1];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < NFF; j++) begin
      active_history[j] = history_q[active_ant][j];
    end
  end

  assign newest = bnd_data[10 * active_ant +: 10];

  // ================================================================
  // Decision history
  // ================================================================

  logic       decision_clk;
  logic [2:0] newest_decision_q;
  logic [2:0] older_decisions_q [1:NFB];
  logic [2:0] decisions [NFB + 1];
  logic [2:0] ref_code;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (take | clear_first),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  // newest entry from the slicer, level +1 after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_decision_q <= 3'd4;
    end else if (clear) begin
      newest_decision_q <= 3'd4;
    end else if (stage_q[3]) begin
      newest_decision_q <= ref_code;
    end
  end

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j <= NFB; j++) begin
        older_decisions_q[j] <= 3'd4;
      end
    end else if (clear) begin
      for (int j = 1; j <= NFB; j++) begin
        older_decisions_q[j] <= 3'd4;
      end
    end else begin
      older_decisions_q[1] <= newest_decision_q;
      for (int j = 2; j <= NFB; j++) begin
        older_decisions_q[j] <= older_decisions_q[j - 1];
      end
    end
  end

  always_comb begin
    decisions[0] = newest_decision_q;
    for (int j = 1; j <= NFB; j++) begin
      decisions[j] = older_decisions_q[j];
    end
  end

  // ================================================================
  // Lanes
  // ================================================================

  logic signed [9:0]  err_q;
  logic signed [9:0]  err_prev_q;
  logic signed [9:0]  lms_err;
  logic [2:0]         mu_ff_shift;
  logic [2:0]         mu_fb_shift;
  logic signed [9:0]  ff_filter_x [3];
  logic signed [9:0]  ff_lms_x [3];
  logic [2:0]         fb_filter_code [FB_LANES];
  logic [2:0]         fb_lms_code [FB_LANES];
  logic [15:0]        taps [16];
  logic [3:0]         read_word;
  logic [9:0]         word_enable;
  logic signed [29:0] ff_sums [3];
  logic signed [23:0] fb_sums [FB_LANES];

  // steps below 8 act as 8
  assign mu_ff_shift = cfg_mu_ff[3] ? cfg_mu_ff[2:0] : 3'd0;
  assign mu_fb_shift = cfg_mu_fb[3] ? cfg_mu_fb[2:0] : 3'd0;

  // Cycle 9 forms the step of the next symbol's cycle 0, which already
  // uses the newest error.
  assign lms_err = (phase_q == PHASE_WAIT) ? err_q : err_prev_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_prev_q <= '0;
    end else if (clear) begin
      err_prev_q <= '0;
    end else if (take) begin
      err_prev_q <= err_q;
    end
  end

  // Cycle c reads tap 10l + 9 - c of feedforward lane l and tap
  // 10m + 10 - c of feedback lane m. The update regressor is one entry
  // older, for the tap of the next cycle.
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      ff_filter_x[l] = active_history[10 * l];
      ff_lms_x[l]    = active_history[10 * l + 9];
      for (int c = 0; c < 10; c++) begin
        if (phase_q == 4'(c)) begin
          if (10 * l + 8 - c >= 0) begin
            ff_filter_x[l] = active_history[10 * l + 8 - c];
          end else begin
            ff_filter_x[l] = newest;
          end
          if (c < 9) begin
            ff_lms_x[l] = active_history[10 * l + 9 - c];
          end
        end
      end
    end
    for (int m = 0; m < FB_LANES; m++) begin
      fb_filter_code[m] = decisions[10 * m];
      fb_lms_code[m]    = decisions[10 * m + 10];
      for (int c = 0; c < 10; c++) begin
        if (phase_q == 4'(c)) begin
          fb_filter_code[m] = decisions[10 * m + 9 - c];
          if (c < 9) begin
            fb_lms_code[m] = decisions[10 * m + 10 - c];
          end
        end
      end
    end
  end

  // Cycle c reads and updates word c of every lane; the store reads
  // word k and the load writes word k in the swap's own counts.
  assign read_word = swap_store ? swap_word : phase_q;

  always_comb begin
    for (int w = 0; w < 10; w++) begin
      word_enable[w] = clear_first
                     || (exec && update_en && (phase_q == 4'(w)))
                     || (swap_load && (swap_word == 4'(w)));
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_ff
    ff_lane #(
      .LAST_TAP_RESET ((l == 0) ? 16'd16384 : 16'd0)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (clear),
      .scan_en     (scan_en),
      .work        (work),
      .word_enable (word_enable),
      .read_word   (read_word),
      .acc_step    (acc_step_q),
      .acc_first   (acc_first_q),
      .filter_x    (ff_filter_x[l]),
      .lms_x       (ff_lms_x[l]),
      .err         (lms_err),
      .mu_shift    (mu_ff_shift),
      .swap_load   (swap_load),
      .swap_data   (swap_data[16 * l +: 16]),
      .tap         (taps[l]),
      .lane_sum    (ff_sums[l])
    );
  end

  for (genvar m = 0; m < FB_LANES; m++) begin : g_fb
    fb_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (clear),
      .scan_en     (scan_en),
      .work        (work),
      .word_enable (word_enable),
      .read_word   (read_word),
      .acc_step    (acc_step_q),
      .acc_first   (acc_first_q),
      .filter_code (fb_filter_code[m]),
      .lms_code    (fb_lms_code[m]),
      .err         (lms_err),
      .mu_shift    (mu_fb_shift),
      .swap_load   (swap_load),
      .swap_data   (swap_data[16 * (m + 3) +: 16]),
      .tap         (taps[m + 3]),
      .lane_sum    (fb_sums[m])
    );
  end

  // lane l in slot l % 4 of bank l / 4
  for (genvar s = LANES; s < 16; s++) begin : g_spare_slot
    assign taps[s] = '0;
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      swap_taps[16 * s +: 16] = taps[s];
    end
  end

  // ================================================================
  // Adder tree and slicer
  // ================================================================

  logic signed [31:0] group_a;
  logic signed [31:0] group_b;
  logic signed [31:0] group_a_q;
  logic signed [31:0] group_b_q;
  logic signed [31:0] total_q;
  logic signed [7:0]  soft_value;
  logic signed [9:0]  err;

  always_comb begin
    group_a = '0;
    group_b = '0;
    for (int l = 0; l < 3; l++) begin
      group_a = group_a + 32'(ff_sums[l]);
    end
    for (int m = 0; m < FB_LANES; m++) begin
      if (m < FB_SPLIT) begin
        group_a = group_a + (32'(fb_sums[m]) <<< 5);
      end else begin
        group_b = group_b + (32'(fb_sums[m]) <<< 5);
      end
    end
  end

  // The lane sums are final in the cycle after the take's product, and
  // the slicer reads the total four cycles after the take.
  logic group_clk;
  logic total_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (stage_q[1]),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_q[2]),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_a_q <= '0;
      group_b_q <= '0;
    end else begin
      group_a_q <= group_a;
      group_b_q <= group_b;
    end
  end

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_q <= '0;
    end else begin
      total_q <= group_a_q + group_b_q;
    end
  end

  slicer u_slicer (
    .total      (total_q),
    .computed   (info_computed_q),
    .known      (info_known_q),
    .known_pos  (info_known_pos_q),
    .soft_value (soft_value),
    .ref_code   (ref_code),
    .err        (err)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_q <= '0;
    end else if (clear) begin
      err_q <= '0;
    end else if (stage_q[3]) begin
      err_q <= err;
    end
  end

  // ================================================================
  // Output
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_strobe <= 1'b0;
      out_soft   <= '0;
      out_valid  <= 1'b0;
      out_seg    <= 1'b0;
      out_field  <= 1'b0;
    end else if (clear) begin
      out_strobe <= 1'b0;
      out_soft   <= '0;
      out_valid  <= 1'b0;
      out_seg    <= 1'b0;
      out_field  <= 1'b0;
    end else begin
      out_strobe <= stage_q[3];
      // fs_predicted is read four cycles after the take of index 0, so it
      // may change at either end of the take of index 831 or 0
      if (stage_q[3]) begin
        out_soft  <= soft_value;
        out_valid <= !info_hold_q;
        out_seg   <= info_seg_q;
        out_field <= info_seg_q && fs_predicted;
      end
    end
  end

  // ================================================================
  // Error statistics
  // ================================================================

  logic [9:0]  err_mag;
  logic [15:0] err_acc_q;
  logic [18:0] train_sum_q;
  logic [18:0] train_sum_next;
  logic        train_ok_q;
  logic        train_ok_next;
  logic        train_counts;

  assign err_mag      = err_q[9] ? 10'(-err_q) : 10'(err_q);
  assign train_counts = info_trained_q && !info_hold_q;

  // the incoming antenna starts from an average of 255
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_acc_q <= ERR_ACC_INIT;
    end else if (clear) begin
      err_acc_q <= ERR_ACC_INIT;
    end else if (take && swap_window_q && (bnd_index == 10'd1)) begin
      err_acc_q <= ERR_ACC_INIT;
    end else if (stage_q[4] && info_computed_q && !info_hold_q) begin
      err_acc_q <= err_acc_q - (err_acc_q >> 6) + 16'(err_mag);
    end
  end

  assign err_avg = (err_acc_q[15:14] != 2'b00) ? 8'd255 : err_acc_q[13:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
    end else if (clear) begin
      lock <= 1'b0;
    end else begin
      lock <= acquired && (err_avg < cfg_lock_thr);
    end
  end

  // field-sync training over symbols 68 to 703
  assign train_sum_next = (info_first_q ? 19'd0 : train_sum_q) + (train_counts ? 19'(err_mag) : 19'd0);
  assign train_ok_next  = (info_first_q || train_ok_q) && train_counts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_sum_q <= '0;
      train_ok_q  <= 1'b0;
    end else if (clear) begin
      train_sum_q <= '0;
      train_ok_q  <= 1'b0;
    end else if (stage_q[4] && info_zone_q) begin
      train_sum_q <= train_sum_next;
      train_ok_q  <= train_ok_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_good <= 1'b0;
    end else if (clear) begin
      train_good <= 1'b0;
    end else if (take && (bnd_index == 10'd0)) begin
      train_good <= 1'b0;
    end else if (stage_q[4] && info_last_q) begin
      train_good <= train_ok_next && ((train_sum_next >> 9) < 19'(cfg_fb_thr));
    end
  end

endmodule
