// ------------------------------------------------------------------
// tap_file.sv  Ten tap words of a lane, each gated
// ------------------------------------------------------------------

module tap_file #(
  parameter logic [15:0] LAST_TAP_RESET = 16'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [9:0]  word_enable,
  input  logic [3:0]  read_word,
  input  logic        swap_load,
  input  logic [15:0] swap_data,
  input  logic [15:0] update_value,
  output logic [15:0] tap
);

  logic [9:0]  word_clk;
  logic [15:0] words_q [10];
  logic [15:0] write_value;

  // A swap load and an update never meet, since updates stop in the
  // bank window. The clear comes first, as it may start in a swap.
  assign write_value = swap_load ? swap_data : update_value;

  for (genvar w = 0; w < 10; w++) begin : g_word
    localparam logic [15:0] RESET_VALUE = (w == 9) ? LAST_TAP_RESET : 16'd0;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );

    always_ff @(posedge word_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        words_q[w] <= RESET_VALUE;
      end else if (clear) begin
        words_q[w] <= RESET_VALUE;
      end else begin
        words_q[w] <= write_value;
      end
    end
  end

  // read port
  always_comb begin
    tap = words_q[0];
    for (int w = 1; w < 10; w++) begin
      if (read_word == 4'(w)) begin
        tap = words_q[w];
      end
    end
  end

endmodule
