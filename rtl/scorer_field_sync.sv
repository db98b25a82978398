// ------------------------------------------------------------------
// scorer_field_sync.sv  Field-sync detection, prediction and confirmation
// ------------------------------------------------------------------

module scorer_field_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        accept,
  input  logic [9:0]  take_index,
  input  logic [9:0]  take_sample,
  input  logic        take_q,
  input  logic [9:0]  index_q,
  input  logic [9:0]  held_sample,
  input  logic        boundary,
  input  logic [15:0] cfg_det_thr,
  input  logic [14:0] cfg_conf_thr,
  input  logic [8:0]  cfg_field_len,
  output logic        acquired,
  output logic        fs_train,
  output logic        fs_sign,
  output logic        fs_predicted,
  output logic        pn63_sign,
  output logic        keep
);

  // first bits of ATSC A/53 Part 2, bit k in position k
  localparam logic [8:0] PN511_SEED = 9'b010000000;
  localparam logic [8:0] PN63_SEED  = 9'b000100111;

  logic [8:0]         pn_q;
  logic [18:0]        sum_q;
  logic [9:0]         k_low_q;
  logic               k_in_range_q;
  logic               k_sign_q;
  logic               k_bit_q;
  logic               pn_clk;
  logic               sum_clk;

  logic               seed511;
  logic               seed63;
  logic               window511;
  logic               window63;
  logic               sum_start;
  logic [8:0]         pn_shifted;
  logic [9:0]         term;
  logic [18:0]        sum_base;
  logic [18:0]        sum_next;
  logic signed [19:0] threshold;
  logic signed [19:0] remainder;
  logic [19:0]        k_value;

  // ================================================================
  // Live correlation on the active antenna
  // ================================================================

  assign seed511   = index_q == 10'd3;
  assign seed63    = index_q == 10'd577;
  assign window511 = (index_q >= 10'd4) & (index_q <= 10'd514);
  assign window63  = (index_q >= 10'd578) & (index_q <= 10'd640);
  assign sum_start = (index_q == 10'd4) | (index_q == 10'd578);

  // sequence generator
  always_comb begin
    pn_shifted = {pn_q[7] ^ pn_q[6] ^ pn_q[4] ^ pn_q[3] ^ pn_q[1] ^ pn_q[0], pn_q[8:1]};
    if (window63) begin
      pn_shifted[5] = pn_q[1] ^ pn_q[0];
    end
  end

  clock_gate u_pn_gate (
    .clk         (clk),
    .enable      (take_q & (seed511 | seed63 | window511 | window63)),
    .test_enable (scan_en),
    .gated_clk   (pn_clk)
  );

  always_ff @(posedge pn_clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_q <= '0;
    end else if (seed511) begin
      pn_q <= PN511_SEED;
    end else if (seed63) begin
      pn_q <= PN63_SEED;
    end else begin
      pn_q <= pn_shifted;
    end
  end

  // running sum of D, C and M
  assign term     = pn_q[0] ? held_sample : ~held_sample;
  assign sum_base = sum_start ? '0 : sum_q;
  assign sum_next = sum_base + {{9{term[9]}}, term} + {18'd0, ~pn_q[0]};

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (take_q & (window511 | window63)),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else begin
      sum_q <= sum_next;
    end
  end

  // threshold check of the next sample
  // The check at a take must see the sum with that take's own sample, so
  // the remainder (threshold - sum) is reduced here to a 10-bit bound and
  // the take only compares its sample against it.
  always_comb begin
    if (index_q < 10'd67) begin
      threshold = {5'd0, cfg_conf_thr};
    end else if (index_q < 10'd514) begin
      threshold = {4'd0, cfg_det_thr};
    end else begin
      threshold = -20'sd1;
    end
  end

  assign remainder = threshold - {sum_q[18], sum_q};
  assign k_value   = pn_q[0] ? remainder : ~remainder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_low_q      <= '0;
      k_in_range_q <= 1'b0;
      k_sign_q     <= 1'b0;
      k_bit_q      <= 1'b0;
    end else begin
      k_low_q      <= k_value[9:0];
      k_in_range_q <= (&k_value[19:9]) | ~(|k_value[19:9]);
      k_sign_q     <= k_value[19];
      k_bit_q      <= pn_q[0];
    end
  end

  // ================================================================
  // Field-sync state
  // ================================================================

  logic       detected_q;
  logic       dropped_q;
  logic [8:0] field_count_q;
  logic       count_clk;

  logic       greater;
  logic       hit;
  logic       at_confirm;
  logic       at_detect;
  logic       at_sign;
  logic       at_train_end;
  logic [8:0] field_len;
  logic       field_due;

  assign greater = k_in_range_q ? ($signed(take_sample) > $signed(k_low_q)) : k_sign_q;
  assign hit     = greater ^ ~k_bit_q;

  assign at_confirm   = accept & (take_index == 10'd67) & fs_predicted & acquired;
  assign at_detect    = accept & (take_index == 10'd514) & ~acquired & ~dropped_q & hit;
  assign at_sign      = accept & (take_index == 10'd640) & (fs_train | detected_q);
  assign at_train_end = accept & (take_index == 10'd703);

  assign field_len = (cfg_field_len < 9'd5) ? 9'd5 : cfg_field_len;
  assign field_due = acquired & ({1'b0, field_count_q} + 10'd1 >= {1'b0, field_len});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquired     <= 1'b0;
      fs_train     <= 1'b0;
      fs_sign      <= 1'b0;
      fs_predicted <= 1'b0;
      pn63_sign    <= 1'b0;
      keep         <= 1'b0;
      detected_q   <= 1'b0;
      dropped_q    <= 1'b0;
    end else if (clear) begin
      acquired     <= 1'b0;
      fs_train     <= 1'b0;
      fs_sign      <= 1'b0;
      fs_predicted <= 1'b0;
      pn63_sign    <= 1'b0;
      keep         <= 1'b0;
      detected_q   <= 1'b0;
      dropped_q    <= 1'b0;
    end else begin
      // segment boundary
      if (boundary) begin
        fs_train     <= 1'b0;
        keep         <= 1'b0;
        detected_q   <= 1'b0;
        dropped_q    <= 1'b0;
        fs_predicted <= field_due;
        if (field_due) begin
          fs_sign <= ~pn63_sign;
        end
      end

      // confirmation at 67
      if (at_confirm) begin
        if (hit) begin
          fs_train <= 1'b1;
          keep     <= 1'b1;
        end else begin
          acquired  <= 1'b0;
          dropped_q <= 1'b1;
        end
      end

      // detection at 514
      if (at_detect) begin
        acquired   <= 1'b1;
        detected_q <= 1'b1;
        keep       <= 1'b1;
      end

      // PN63 sign at 640
      // A failed check drops acquisition but the segment stays confirmed,
      // so its training runs on to 703.
      if (at_sign) begin
        pn63_sign <= hit;
        if (fs_train & (hit != fs_sign)) begin
          acquired  <= 1'b0;
          dropped_q <= 1'b1;
        end
      end

      if (at_train_end) begin
        fs_train <= 1'b0;
      end
    end
  end

  // segments since the reference
  // Only read while acquired, and every acquisition starts at a detection
  // that zeroes it, so clear leaves it alone.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (boundary | at_detect),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count_q <= '0;
    end else if (at_detect | field_due) begin
      field_count_q <= '0;
    end else begin
      field_count_q <= field_count_q + 9'd1;
    end
  end

endmodule
