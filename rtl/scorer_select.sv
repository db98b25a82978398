// ------------------------------------------------------------------
// scorer_select.sv  Antenna scores, selection and bank decision
// ------------------------------------------------------------------

module scorer_select
  import korcula_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             clear_first,
  input  logic             scan_en,
  input  logic             take_q,
  input  logic [9:0]       index_q,
  input  logic [39:0]      sample_q,
  input  logic             segment_end,
  input  logic [3:0][14:0] q_scaled,
  input  logic             q_applied,
  input  logic             cfg_force_en,
  input  logic [1:0]       cfg_force_ant,
  input  logic             cfg_rotate,
  input  logic [11:0]      cfg_hyst,
  input  logic [7:0]       cfg_dwell,
  input  logic             train_good,
  output logic [1:0]       active_ant,
  output logic             decision,
  output logic [1:0]       decision_op,
  output logic [1:0]       decision_out_ant,
  output logic [1:0]       decision_in_ant
);

  // ================================================================
  // Segment-sync correlation
  // ================================================================

  // c = x(0) - x(1) - x(2) + x(3) stays within +-2046, so segavg, which
  // never leaves the range of c, is held in 12 bits.
  logic [3:0][11:0] sync_sum_q;
  logic             sync_clk;
  logic             sync_window;
  logic             sync_subtract;

  assign sync_window   = take_q & (index_q < 10'd4);
  assign sync_subtract = (index_q == 10'd1) | (index_q == 10'd2);

  clock_gate u_sync_gate (
    .clk         (clk),
    .enable      (sync_window),
    .test_enable (scan_en),
    .gated_clk   (sync_clk)
  );

  always_ff @(posedge sync_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_sum_q <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (index_q == 10'd0) begin
          sync_sum_q[a] <= {{2{sample_q[10 * a + 9]}}, sample_q[10 * a +: 10]};
        end else if (sync_subtract) begin
          sync_sum_q[a] <= sync_sum_q[a] - {{2{sample_q[10 * a + 9]}}, sample_q[10 * a +: 10]};
        end else begin
          sync_sum_q[a] <= sync_sum_q[a] + {{2{sample_q[10 * a + 9]}}, sample_q[10 * a +: 10]};
        end
      end
    end
  end

  // ================================================================
  // Step sequencer
  // ================================================================

  logic       run_q;
  logic       scan_q;
  logic       request_q;
  logic [1:0] step_q;
  logic       segavg_start;
  logic       scan_start;

  // segavg after symbol 3, score scan after symbol 4 and after new q
  assign segavg_start = take_q & (index_q == 10'd3);
  assign scan_start   = request_q & ~run_q & ~segavg_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q     <= 1'b0;
      scan_q    <= 1'b0;
      request_q <= 1'b0;
      step_q    <= '0;
    end else if (clear) begin
      run_q     <= 1'b0;
      scan_q    <= 1'b0;
      request_q <= 1'b0;
      step_q    <= '0;
    end else begin
      if (segavg_start | scan_start) begin
        run_q  <= 1'b1;
        scan_q <= scan_start;
        step_q <= '0;
      end else if (run_q) begin
        run_q  <= step_q != 2'd3;
        step_q <= step_q + 2'd1;
      end

      // a scan cut off by the segavg steps is asked for again
      if ((take_q & (index_q == 10'd4)) | q_applied | (segavg_start & run_q & scan_q)) begin
        request_q <= 1'b1;
      end else if (scan_start) begin
        request_q <= 1'b0;
      end
    end
  end

  // ================================================================
  // Leaky average
  // ================================================================

  logic [3:0][11:0]   segavg;
  logic [3:0]         segavg_clk;
  logic [11:0]        step_sum;
  logic [11:0]        step_segavg;
  logic signed [12:0] difference;
  logic [11:0]        segavg_next;

  assign step_sum    = sync_sum_q[step_q];
  assign step_segavg = segavg[step_q];
  assign difference  = $signed({step_sum[11], step_sum}) - $signed({step_segavg[11], step_segavg});
  assign segavg_next = step_segavg + 12'(difference >>> 3);

  for (genvar a = 0; a < 4; a++) begin : g_segavg
    logic [11:0] value_q;

    clock_gate u_segavg_gate (
      .clk         (clk),
      .enable      ((run_q & ~scan_q & (step_q == a)) | clear_first),
      .test_enable (scan_en),
      .gated_clk   (segavg_clk[a])
    );

    always_ff @(posedge segavg_clk[a] or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (clear) begin
        value_q <= '0;
      end else begin
        value_q <= segavg_next;
      end
    end

    assign segavg[a] = value_q;
  end

  // ================================================================
  // Score scan
  // ================================================================

  logic signed [15:0] score;
  logic signed [15:0] best_q;
  logic signed [15:0] active_score_q;
  logic [1:0]         best_ant_q;
  logic               scan_clk;
  logic               switch_ok_q;

  assign score = $signed({{4{step_segavg[11]}}, step_segavg}) + $signed({q_scaled[step_q][14], q_scaled[step_q]});

  clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (run_q & scan_q),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  // ascending scan with a strict compare, so the lowest index wins a tie
  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_q         <= '0;
      best_ant_q     <= '0;
      active_score_q <= '0;
    end else begin
      if ((step_q == 2'd0) | (score > best_q)) begin
        best_q     <= score;
        best_ant_q <= step_q;
      end
      if (step_q == active_ant) begin
        active_score_q <= score;
      end
    end
  end

  // ================================================================
  // Decision at symbol 831
  // ================================================================

  logic [7:0] dwell_q;
  logic       decision_clk;
  logic [1:0] target;
  logic       swap;

  // registered one cycle ahead, so a ring write is taken within a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_ok_q <= 1'b0;
    end else begin
      switch_ok_q <= (best_q - active_score_q > $signed({5'd0, cfg_hyst})) & (dwell_q >= cfg_dwell);
    end
  end

  always_comb begin
    if (cfg_force_en) begin
      target = cfg_force_ant;
    end else if (cfg_rotate) begin
      target = active_ant + 2'd1;
    end else if (switch_ok_q) begin
      target = best_ant_q;
    end else begin
      target = active_ant;
    end
  end

  assign swap = target != active_ant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= 1'b0;
    end else if (clear) begin
      decision <= 1'b0;
    end else begin
      decision <= segment_end;
    end
  end

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (segment_end | clear_first),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_ant       <= '0;
      decision_op      <= BANK_OP_NONE;
      decision_out_ant <= '0;
      decision_in_ant  <= '0;
      dwell_q          <= '0;
    end else if (clear) begin
      active_ant       <= '0;
      decision_op      <= BANK_OP_NONE;
      decision_out_ant <= '0;
      decision_in_ant  <= '0;
      dwell_q          <= '0;
    end else begin
      active_ant       <= target;
      decision_out_ant <= active_ant;
      decision_in_ant  <= target;
      if (swap) begin
        decision_op <= BANK_OP_SWAP;
        dwell_q     <= '0;
      end else begin
        decision_op <= train_good ? BANK_OP_REFRESH : BANK_OP_NONE;
        dwell_q     <= (dwell_q == 8'd255) ? dwell_q : dwell_q + 8'd1;
      end
    end
  end

endmodule
