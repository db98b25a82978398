// ------------------------------------------------------------------
// sram_256x64.sv  Bank SRAM with registered read data
// ------------------------------------------------------------------

module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic        macro_clk;
  logic        read_q;
  logic        read_clk;
  logic [63:0] macro_dout;
  logic [63:0] dout_q;

  // macro clock, active only for an access
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (men | bist_men),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read data is in dout two cycles after the cycle that presents addr
  // with men and ren (or the BIST equivalents). The macro output holds
  // between reads, so the read register needs no reset and clocks only
  // in the cycle after a read.
  always_ff @(posedge clk) begin
    read_q <= (men & ren) | (bist_men & bist_ren);
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    dout_q <= macro_dout;
  end

  assign dout = dout_q;

endmodule
