// ------------------------------------------------------------------
// fb_lane.sv  Decision-feedback lane of ten taps
// ------------------------------------------------------------------

module fb_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               work,
  input  logic [9:0]         word_enable,
  input  logic [3:0]         read_word,
  input  logic               acc_step,
  input  logic               acc_first,
  input  logic [2:0]         filter_code,
  input  logic [2:0]         lms_code,
  input  logic signed [9:0]  err,
  input  logic [2:0]         mu_shift,
  input  logic               swap_load,
  input  logic [15:0]        swap_data,
  output logic [15:0]        tap,
  output logic signed [23:0] lane_sum
);

  logic               product_clk;
  logic               delta_clk;
  logic               acc_clk;
  logic [15:0]        update_value;
  logic signed [16:0] updated;
  logic [1:0]         filter_mag;
  logic               filter_neg;
  logic signed [18:0] filter_shifted;
  logic signed [18:0] filter_addend;
  logic signed [18:0] prod_q;
  logic               prod_neg_q;
  logic [1:0]         lms_mag;
  logic               lms_neg;
  logic signed [12:0] lms_shifted;
  logic signed [12:0] lms_addend;
  logic signed [12:0] lms_abs;
  logic signed [12:0] lms_prod;
  logic signed [11:0] delta_half;
  logic signed [9:0]  delta;
  logic signed [9:0]  delta_q;
  logic               round_q;
  logic signed [23:0] acc_q;
  logic signed [23:0] acc_base;
  logic signed [23:0] acc_addend;

  // tap words, read in the order of the symbol phase
  tap_file u_taps (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .scan_en      (scan_en),
    .word_enable  (word_enable),
    .read_word    (read_word),
    .swap_load    (swap_load),
    .swap_data    (swap_data),
    .update_value (update_value),
    .tap          (tap)
  );

  assign updated = $signed({tap[15], tap}) + 17'(delta_q) + 17'(round_q);

  always_comb begin
    if (updated[16] != updated[15]) begin
      update_value = updated[16] ? 16'h8000 : 16'h7fff;
    end else begin
      update_value = updated[15:0];
    end
  end

  // tap times |level| by one adder, the sign left to the accumulator
  // (3, 5 and 7 as 2 tap + tap, 4 tap + tap and 8 tap - tap)
  assign filter_neg     = ~filter_code[2];
  assign filter_mag     = filter_code[2] ? filter_code[1:0] : ~filter_code[1:0];
  assign filter_shifted = 19'($signed(tap)) <<< filter_mag;
  assign filter_addend  = (filter_mag == 2'd0) ? '0
                        : (filter_mag == 2'd3) ? ~19'($signed(tap))
                        : 19'($signed(tap));

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (work),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_q     <= '0;
      prod_neg_q <= 1'b0;
    end else begin
      prod_q     <= filter_shifted + filter_addend + 19'(filter_mag == 2'd3);
      prod_neg_q <= filter_neg;
    end
  end

  // update step: (err * 32 * level) >>> (8 + mu) is (err * level) >>> (3 + mu),
  // rounded to nearest: half of the twice-finer step, its last bit as carry-in
  assign lms_neg     = ~lms_code[2];
  assign lms_mag     = lms_code[2] ? lms_code[1:0] : ~lms_code[1:0];
  assign lms_shifted = 13'(err) <<< lms_mag;
  assign lms_addend  = (lms_mag == 2'd0) ? '0
                     : (lms_mag == 2'd3) ? ~13'(err)
                     : 13'(err);
  assign lms_abs     = lms_shifted + lms_addend + 13'(lms_mag == 2'd3);
  assign lms_prod    = lms_neg ? -lms_abs : lms_abs;
  assign delta_half  = 12'((lms_prod >>> 2) >>> mu_shift);
  assign delta       = 10'(delta_half >>> 1);

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (work),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_q <= '0;
      round_q <= 1'b0;
    end else begin
      delta_q <= delta;
      round_q <= delta_half[0];
    end
  end

  // lane sum of tap times level
  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_step),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  // negation folded into the carry-in
  assign acc_base   = acc_first ? '0 : acc_q;
  assign acc_addend = prod_neg_q ? ~24'(prod_q) : 24'(prod_q);

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= '0;
    end else begin
      acc_q <= acc_base + acc_addend + 24'(prod_neg_q);
    end
  end

  assign lane_sum = acc_q;

endmodule
