// ------------------------------------------------------------------
// ff_lane.sv  Feedforward lane of ten taps
// ------------------------------------------------------------------

module ff_lane #(
  parameter logic [15:0] LAST_TAP_RESET = 16'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               work,
  input  logic [9:0]         word_enable,
  input  logic [3:0]         read_word,
  input  logic               acc_step,
  input  logic               acc_first,
  input  logic signed [9:0]  filter_x,
  input  logic signed [9:0]  lms_x,
  input  logic signed [9:0]  err,
  input  logic [2:0]         mu_shift,
  input  logic               swap_load,
  input  logic [15:0]        swap_data,
  output logic [15:0]        tap,
  output logic signed [29:0] lane_sum
);

  logic               product_clk;
  logic               delta_clk;
  logic               acc_clk;
  logic [15:0]        update_value;
  logic signed [16:0] updated;
  logic signed [25:0] prod_q;
  logic signed [19:0] lms_prod;
  logic signed [12:0] delta_half;
  logic signed [11:0] delta;
  logic signed [11:0] delta_q;
  logic               round_q;
  logic signed [29:0] acc_q;

  // tap words, read in the order of the symbol phase
  tap_file #(
    .LAST_TAP_RESET (LAST_TAP_RESET)
  ) u_taps (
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

  // filter product
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (work),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_q <= '0;
    end else begin
      prod_q <= $signed(tap) * filter_x;
    end
  end

  // update step for the next cycle's tap
  assign lms_prod   = err * lms_x;
  // rounded step: half of the twice-finer step, its last bit as carry-in
  assign delta_half = 13'((lms_prod >>> 7) >>> mu_shift);
  assign delta      = 12'(delta_half >>> 1);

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

  // lane sum
  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_step),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= '0;
    end else if (acc_first) begin
      acc_q <= 30'(prod_q);
    end else begin
      acc_q <= acc_q + 30'(prod_q);
    end
  end

  assign lane_sum = acc_q;

endmodule
