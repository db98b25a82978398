// ------------------------------------------------------------------
// scorer_correlator.sv  Channel estimate over 64 lags per antenna
// ------------------------------------------------------------------

module scorer_correlator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             clear_first,
  input  logic             scan_en,
  input  logic             start,
  input  logic             start_parity,
  input  logic [5:0]       start_pointer,
  input  logic             start_zero,
  input  logic [3:0][31:0] cap_dout,
  input  logic             segment_end,
  output logic             busy,
  output logic             free,
  output logic             read_enable,
  output logic [8:0]       read_addr,
  output logic [3:0][14:0] q_scaled,
  output logic             q_applied
);

  // first bits of ATSC A/53 Part 2, bit k in position k
  localparam logic [8:0] PN511_SEED = 9'b010000000;

  logic [5:0]  prefix_end_q;
  logic        zero_prefix_q;

  // A position is {word address, lane}. Lag -16 starts 12 samples before
  // index 0, in lane 2 of the ring of the segment before, and a walk leaves
  // the ring for word 0 at the kept segment's first ring entry.
  function automatic logic [10:0] advance(input logic [10:0] position);
    if (position[10] & position[9]) begin
      if (position[7:2] + 6'd1 == prefix_end_q) begin
        return '0;
      end else begin
        return {position[10:8], position[7:2] + 6'd1, 2'd2};
      end
    end else if (position[1:0] == 2'd2) begin
      return {position[10:2] + 9'd1, 2'd0};
    end else begin
      return {position[10:2], position[1:0] + 2'd1};
    end
  endfunction

  logic        issue_q;
  logic [5:0]  lag_q;
  logic [8:0]  count_q;
  logic [8:0]  pn_q;
  logic [10:0] lag_start_q;
  logic [10:0] position_q;
  logic        walk_clk;

  logic        last_sample;
  logic        last_lag;

  // ================================================================
  // Read sequencer
  // ================================================================

  assign last_sample = count_q == 9'd510;
  assign last_lag    = lag_q == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
    end else if (clear) begin
      issue_q <= 1'b0;
    end else if (start) begin
      issue_q <= 1'b1;
    end else if (issue_q & last_sample & last_lag) begin
      issue_q <= 1'b0;
    end
  end

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (issue_q | start),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_q         <= '0;
      count_q       <= '0;
      pn_q          <= '0;
      lag_start_q   <= '0;
      position_q    <= '0;
      prefix_end_q  <= '0;
      zero_prefix_q <= 1'b0;
    end else if (start) begin
      lag_q         <= '0;
      count_q       <= '0;
      pn_q          <= PN511_SEED;
      lag_start_q   <= {2'b11, ~start_parity, start_pointer - 6'd12, 2'd2};
      position_q    <= {2'b11, ~start_parity, start_pointer - 6'd12, 2'd2};
      prefix_end_q  <= start_pointer;
      zero_prefix_q <= start_zero;
    end else if (last_sample) begin
      lag_q       <= lag_q + 6'd1;
      count_q     <= '0;
      pn_q        <= PN511_SEED;
      lag_start_q <= advance(lag_start_q);
      position_q  <= advance(lag_start_q);
    end else begin
      count_q    <= count_q + 9'd1;
      pn_q       <= {pn_q[7] ^ pn_q[6] ^ pn_q[4] ^ pn_q[3] ^ pn_q[1] ^ pn_q[0], pn_q[8:1]};
      position_q <= advance(position_q);
    end
  end

  assign read_enable = issue_q;
  assign read_addr   = position_q[10:2];

  // ================================================================
  // Read pipeline
  // ================================================================

  // stage 1 is the macro access, stage 2 has the registered read data
  logic [1:0] valid_q;
  logic [1:0] lane1_q;
  logic [1:0] lane2_q;
  logic [1:0] bit_q;
  logic [1:0] first_q;
  logic [1:0] prefix_q;
  logic [1:0] last_q;
  logic [1:0] zero_q;
  logic [1:0] final_q;
  logic       sum_valid_q;
  logic       sum_zero_q;
  logic       sum_final_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q     <= '0;
      last_q      <= '0;
      final_q     <= '0;
      sum_valid_q <= 1'b0;
      sum_final_q <= 1'b0;
    end else if (clear) begin
      valid_q     <= '0;
      last_q      <= '0;
      final_q     <= '0;
      sum_valid_q <= 1'b0;
      sum_final_q <= 1'b0;
    end else begin
      valid_q     <= {valid_q[0], issue_q};
      last_q      <= {last_q[0], issue_q & last_sample};
      final_q     <= {final_q[0], issue_q & last_sample & last_lag};
      sum_valid_q <= last_q[1];
      sum_final_q <= final_q[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_q    <= '0;
      lane2_q    <= '0;
      bit_q      <= '0;
      first_q    <= '0;
      prefix_q   <= '0;
      zero_q     <= '0;
      sum_zero_q <= 1'b0;
    end else begin
      lane1_q    <= position_q[1:0];
      lane2_q    <= lane1_q;
      bit_q      <= {bit_q[0], pn_q[0]};
      first_q    <= {first_q[0], count_q == 9'd0};
      prefix_q   <= {prefix_q[0], position_q[10] & position_q[9] & zero_prefix_q};
      zero_q     <= {zero_q[0], lag_q == 6'd16};
      sum_zero_q <= zero_q[1];
    end
  end

  // ================================================================
  // Lag sums and estimate
  // ================================================================

  logic [3:0][18:0] lag_sum_q;
  logic [3:0][24:0] estimate_q;
  logic             lag_clk;
  logic             estimate_clk;

  logic [3:0][9:0]  sample;
  logic [3:0][9:0]  term;
  logic [3:0][18:0] lag_base;
  logic [3:0][24:0] magnitude;
  logic [3:0]       subtract;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      // ahead of index 0 the samples read as zero after a start
      if (prefix_q[1]) begin
        sample[a] = '0;
      end else if (lane2_q == 2'd0) begin
        sample[a] = cap_dout[a][9:0];
      end else if (lane2_q == 2'd1) begin
        sample[a] = cap_dout[a][19:10];
      end else begin
        sample[a] = cap_dout[a][29:20];
      end
      term[a]     = bit_q[1] ? sample[a] : ~sample[a];
      lag_base[a] = first_q[1] ? '0 : lag_sum_q[a];
    end
  end

  clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_sum_q <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        lag_sum_q[a] <= lag_base[a] + {{9{term[a][9]}}, term[a]} + {18'd0, ~bit_q[1]};
      end
    end
  end

  // The estimate holds 8|h[0]| - sum of |h[L]| + 7, so that bits 24:10 are
  // q >>> 7 with q's floor of the sum over eight already folded in.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      magnitude[a] = sum_zero_q ? {{3{lag_sum_q[a][18]}}, lag_sum_q[a], 3'd0}
                                : {{6{lag_sum_q[a][18]}}, lag_sum_q[a]};
      subtract[a]  = ~lag_sum_q[a][18] ^ sum_zero_q;
    end
  end

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (sum_valid_q | start),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_q <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (start) begin
          estimate_q[a] <= 25'd7;
        end else begin
          estimate_q[a] <= estimate_q[a] + (magnitude[a] ^ {25{subtract[a]}}) + {24'd0, subtract[a]};
        end
      end
    end
  end

  // ================================================================
  // Busy, result hand-over and q
  // ================================================================

  logic       busy_q;
  logic       pending_q;
  logic [1:0] boundaries_q;
  logic       apply;
  logic       q_clk;

  // Decisions read q only at index 831, so new values may be applied any
  // time after the third boundary and still count as applied at the fourth.
  assign apply     = pending_q & (boundaries_q == 2'd3);
  assign q_applied = apply;
  assign busy  = busy_q;
  assign free  = ~busy_q & ~pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      pending_q    <= 1'b0;
      boundaries_q <= '0;
    end else if (clear) begin
      busy_q       <= 1'b0;
      pending_q    <= 1'b0;
      boundaries_q <= '0;
    end else begin
      if (start) begin
        busy_q       <= 1'b1;
        boundaries_q <= '0;
      end else if (segment_end & (boundaries_q != 2'd3)) begin
        boundaries_q <= boundaries_q + 2'd1;
      end
      if (sum_final_q) begin
        busy_q    <= 1'b0;
        pending_q <= 1'b1;
      end
      if (apply) begin
        pending_q <= 1'b0;
      end
    end
  end

  // new q
  clock_gate u_q_gate (
    .clk         (clk),
    .enable      (apply | clear_first),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  always_ff @(posedge q_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_scaled <= '0;
    end else if (clear) begin
      q_scaled <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        q_scaled[a] <= estimate_q[a][24:10];
      end
    end
  end

endmodule
