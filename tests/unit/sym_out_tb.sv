// ------------------------------------------------------------------
// sym_out_tb.sv  Output register and divided clock testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module sym_out_tb;

  localparam real CORE_HALF = 4.3475;

  logic       clk = 1'b0;
  logic       rst_pin_n = 1'b0;
  logic       rst_n;
  logic       sym_rst_n;
  logic       clear = 1'b0;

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

  logic       divider_q;
  logic       sym_clk;
  logic       out_strobe = 1'b0;
  logic [7:0] out_soft = 8'd0;
  logic       out_valid = 1'b0;
  logic       out_seg = 1'b0;
  logic       out_field = 1'b0;
  logic [7:0] sym_data;
  logic       sym_valid;
  logic       sym_seg;
  logic       sym_field;

  int passed = 0;
  int failed = 0;

  always #(CORE_HALF) clk = ~clk;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  clock_mux u_sym_clk_mux (
    .clk0    (divider_q),
    .clk1    (clk),
    .select  (1'b0),
    .clk_out (sym_clk)
  );

  reset_sync u_sym_reset (
    .clk       (sym_clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (sym_rst_n)
  );

  sym_out u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .clear_first (clear_first),
    .scan_en     (1'b0),
    .sym_clk_in  (sym_clk),
    .sym_rst_n   (sym_rst_n),
    .divider_q   (divider_q),
    .out_strobe  (out_strobe),
    .out_soft    (out_soft),
    .out_valid   (out_valid),
    .out_seg     (out_seg),
    .out_field   (out_field),
    .sym_data    (sym_data),
    .sym_valid   (sym_valid),
    .sym_seg     (sym_seg),
    .sym_field   (sym_field)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  typedef struct {
    logic [7:0] value;
    logic       valid;
    logic       seg;
    logic       field;
    realtime    at;
  } symbol_t;

  symbol_t expected[$];
  symbol_t s;
  logic [7:0] last_data = 8'd0;
  int presented = 0;
  int strobes = 0;
  realtime last_edge = 0;
  realtime period;
  bit monitor = 1'b1;

  // sampled just before the following rising edge of the divided clock
  always @(posedge sym_clk) begin
    if (last_edge != 0) begin
      period = $realtime - last_edge;
      check(period > 17.3 && period < 17.5, "divided clock period");
    end
    last_edge = $realtime;
    #15;
    if (!monitor) begin
      // reset in progress
    end else if (sym_data != last_data) begin
      presented++;
      if (expected.size() == 0) begin
        check(0, "output without a strobe");
      end else begin
        s = expected.pop_front();
        check(sym_data == s.value && sym_valid == s.valid && sym_seg == s.seg &&
              sym_field == s.field,
              $sformatf("symbol %0d: got %h %b%b%b, expected %h %b%b%b", presented,
                        sym_data, sym_valid, sym_seg, sym_field,
                        s.value, s.valid, s.seg, s.field));
        check($realtime - s.at < 7 * CORE_HALF + 15 + 0.1, "output within three core cycles of the strobe");
      end
      last_data = sym_data;
    end else begin
      check(!sym_valid && !sym_seg && !sym_field, "flags only with a new symbol");
    end
  end

  task automatic strobe(input logic valid, input logic seg, input logic field);
    @(negedge clk);
    strobes++;
    out_strobe = 1'b1;
    out_soft = 8'(strobes * 37 + 1);
    out_valid = valid;
    out_seg = seg;
    out_field = field;
    s.value = out_soft;
    s.valid = valid;
    s.seg = seg;
    s.field = field;
    s.at = $realtime;
    if (!clear) begin
      expected.push_back(s);
    end
    @(negedge clk);
    out_strobe = 1'b0;
  endtask

  int gap;

  initial begin
    repeat (5) @(negedge clk);
    check(sym_data == 8'd0 && !sym_valid && !sym_seg && !sym_field, "outputs low in reset");
    rst_pin_n = 1'b1;
    repeat (10) @(negedge clk);

    // every spacing from two to eleven cycles, on both phases
    for (int i = 0; i < 200; i++) begin
      strobe(1'b1, i % 7 == 0, i % 21 == 0);
      gap = i % 10;
      repeat (gap) @(negedge clk);
    end

    // hold-off symbols carry no valid
    for (int i = 0; i < 20; i++) begin
      strobe(i % 2 == 0, i % 5 == 0, 1'b0);
      repeat (i % 3) @(negedge clk);
    end
    repeat (10) @(negedge clk);
    check(expected.size() == 0, "every strobe presented");
    check(presented == strobes, $sformatf("%0d presented, %0d strobes", presented, strobes));

    // clear: strobes are ignored and the flags stay low
    s.value = 8'd0;
    s.valid = 1'b0;
    s.seg = 1'b0;
    s.field = 1'b0;
    s.at = $realtime;
    expected.push_back(s);
    clear = 1'b1;
    repeat (4) @(negedge clk);
    check(expected.size() == 0 && sym_data == 8'd0, "clear takes the data to zero");
    for (int i = 0; i < 10; i++) begin
      strobe(1'b1, 1'b1, 1'b1);
      @(negedge clk);
    end
    clear = 1'b0;
    repeat (10) @(negedge clk);
    check(expected.size() == 0, "nothing presented in clear");
    strobe(1'b1, 1'b1, 1'b0);
    repeat (10) @(negedge clk);
    check(expected.size() == 0, "presented after clear");

    // a clear without strobes leaves the data at zero after it
    s.value = 8'd0;
    s.valid = 1'b0;
    s.seg = 1'b0;
    s.field = 1'b0;
    s.at = $realtime;
    expected.push_back(s);
    clear = 1'b1;
    repeat (6) @(negedge clk);
    clear = 1'b0;
    repeat (10) @(negedge clk);
    check(expected.size() == 0 && sym_data == 8'd0, "data stays zero after clear");

    // reset takes the outputs to zero
    strobe(1'b1, 1'b1, 1'b1);
    repeat (10) @(negedge clk);
    check(expected.size() == 0, "presented before reset");
    monitor = 1'b0;
    rst_pin_n = 1'b0;
    #1;
    check(sym_data == 8'd0 && !sym_valid && !sym_seg && !sym_field, "reset clears the outputs");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
