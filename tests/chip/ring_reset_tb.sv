// ------------------------------------------------------------------
// ring_reset_tb.sv  Ring writes and reads across the chip reset
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module ring_reset_tb;

  import korcula_bench_pkg::*;

  localparam real CORE_HALF = 4.3475;
  localparam real SMP_HALF = 23.2295;
  localparam real RING_HALF = 50.0;
  localparam real SMP_PERIOD = 2.0 * SMP_HALF;
  localparam real SMP_DRIVE_NS = 1.5;
  localparam int  STATUS_RESETS = 24;

  logic       core_clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic [9:0] smp_data = 10'd0;
  logic       smp_sync = 1'b0;
  logic       ring_din = 1'b0;
  logic       ring_load = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  wire        sym_clk;
  wire  [7:0] sym_data;
  wire        sym_valid;
  wire        sym_seg;
  wire        sym_field;
  wire        ring_dout;
  wire        status;

  int passed = 0;
  int failed = 0;

  initial begin
    #1.3;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #3.217;
    forever #(SMP_HALF) smp_clk = ~smp_clk;
  end

  initial begin
    #7.1;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  korcula_chip dut (
    .smp_clk    (smp_clk),
    .smp_data   (smp_data),
    .smp_sync   (smp_sync),
    .sym_clk    (sym_clk),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_seg    (sym_seg),
    .sym_field  (sym_field),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_din   (ring_din),
    .ring_load  (ring_load),
    .ring_dout  (ring_dout),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .status     (status)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // ---------------------------------------------------------------- core copies

  wire [99:0] cfg_frame = {dut.u_core.u_ring.cfg_conf_thr, dut.u_core.u_ring.cfg_det_thr,
                           dut.u_core.u_ring.cfg_fb_thr, dut.u_core.u_ring.cfg_bad_thr,
                           dut.u_core.u_ring.cfg_lock_thr, dut.u_core.u_ring.cfg_mu_fb,
                           dut.u_core.u_ring.cfg_mu_ff, dut.u_core.u_ring.cfg_field_len,
                           dut.u_core.u_ring.cfg_dwell, dut.u_core.u_ring.cfg_hyst,
                           dut.u_core.u_ring.cfg_adapt_hold, dut.u_core.u_ring.cfg_bist_start,
                           dut.u_core.u_ring.cfg_eq_srst, dut.u_core.u_ring.cfg_smp_srst,
                           dut.u_core.u_ring.cfg_rotate, dut.u_core.u_ring.cfg_force_ant,
                           dut.u_core.u_ring.cfg_force_en};

  // copies held between updates, one failure per watch
  bit         cfg_watch = 1'b0;
  bit [99:0]  cfg_expect;

  always @(posedge core_clk) begin
    if (cfg_watch && rst_n && cfg_frame !== cfg_expect) begin
      check(1'b0, $sformatf("core copies %h, last frame written %h", cfg_frame, cfg_expect));
      cfg_watch = 1'b0;
    end
  end

  task automatic watch(input ring_ctrl_t c);
    cfg_expect = ctrl_pack(c);
    cfg_watch = 1'b1;
  endtask

  // ---------------------------------------------------------------- transmitter

  vsb_source      source;
  antenna_channel chan [4];
  int             tx_hist [MAX_ECHO];
  logic [9:0]     tx_sample [4];
  bit             stream_on = 1'b0;
  bit             restart = 1'b0;
  int             transfer = 0;
  int             tx_seg = -1;
  int             tx_sym = SEG_LEN - 1;

  // Antenna 0 goes on a rising edge. A restart begins a new segment at
  // the next one.
  always @(smp_clk) begin
    bit rising;
    rising = smp_clk;
    #(SMP_DRIVE_NS);
    if (stream_on && restart && rising) begin
      restart = 1'b0;
      tx_sym = SEG_LEN - 1;
      transfer = 0;
    end
    if (stream_on && !restart) begin
      if (transfer % 4 == 0) begin
        tx_sym++;
        if (tx_sym == SEG_LEN) begin
          tx_sym = 0;
          tx_seg++;
        end
        for (int j = MAX_ECHO - 1; j > 0; j--) tx_hist[j] = tx_hist[j-1];
        tx_hist[0] = source.level(tx_seg, tx_sym);
        for (int a = 0; a < 4; a++) tx_sample[a] = chan[a].sample(tx_hist);
      end
      smp_data = tx_sample[transfer % 4];
      smp_sync = (transfer % 4 == 0 && tx_sym == 0);
      transfer++;
    end else begin
      smp_data = 10'd0;
      smp_sync = 1'b0;
    end
  end

  task automatic wait_segment(input int seg, input int sym);
    wait (tx_seg > seg || (tx_seg == seg && tx_sym >= sym));
  endtask

  // ---------------------------------------------------------------- outputs

  // Segments are counted from the first sym_seg after the release of
  // rst_n, and sym_field is logged by that count.
  int out_seg = -1;
  int field_segs [$];

  always @(negedge sym_clk) begin
    if (rst_n) begin
      if (sym_seg === 1'b1) out_seg++;
      if (sym_field === 1'b1) field_segs.push_back(out_seg);
    end
  end

  // Field syncs go in the second segment after alignment and field_len
  // segments later, so sym_field must come with the later one alone.
  task automatic field_pair(input int aligned, input int field_len);
    source.add_field(aligned + 1);
    source.add_field(aligned + 1 + field_len);
  endtask

  task automatic check_field(input int aligned, input int field_len, input string what);
    wait_segment(aligned + field_len + 2, 100);
    check(field_segs.size() == 1 && field_segs[0] == field_len + 1,
          $sformatf("%s: sym_field in segments %p after the release, expected %0d with field_len %0d",
                    what, field_segs, field_len + 1, field_len));
  endtask

  // ---------------------------------------------------------------- ring

  // Ring inputs change 50 ns after the rising edge, and ring_dout is
  // sampled just before the edge that shifts it out.
  task automatic ring_wait(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #50;
  endtask

  task automatic shift(input bit [159:0] frame_in, output bit [159:0] frame_out);
    for (int i = 159; i >= 0; i--) begin
      ring_din = frame_in[i];
      #49;
      check(!$isunknown(ring_dout), "ring_dout unknown");
      frame_out[i] = ring_dout;
      ring_wait(1);
    end
  endtask

  task automatic load();
    ring_load = 1'b1;
    ring_wait(1);
    ring_load = 1'b0;
  endtask

  bit [159:0] unused_out;

  // The copies are checked 3.5 ring periods after the load.
  task automatic write(input ring_ctrl_t c, input string what);
    shift(write_frame(c), unused_out);
    cfg_watch = 1'b0;
    load();
    #300;
    check(cfg_frame === ctrl_pack(c),
          $sformatf("%s: core copies %h after the load%s, frame written %h", what, cfg_frame,
                    rst_n ? "" : " in rst_n", ctrl_pack(c)));
    if (rst_n) watch(c);
  endtask

  task automatic read(output bit [159:0] frame);
    shift(read_frame(), unused_out);
    load();
    shift(160'd0, frame);
  endtask

  // ---------------------------------------------------------------- resets

  // The core must use the last frame from its first symbol. The copies
  // are checked two sample periods after rst_n rises, because transfers
  // launched before that are dropped.
  task automatic release_and_check(input ring_ctrl_t c, input string what);
    rst_n = 1'b1;
    #(2.0 * SMP_PERIOD);
    check(cfg_frame === ctrl_pack(c),
          $sformatf("%s: core copies %h after rst_n, last frame written %h", what, cfg_frame, ctrl_pack(c)));
    watch(c);
  endtask

  task automatic assert_rst_n();
    cfg_watch = 1'b0;
    rst_n = 1'b0;
    out_seg = -1;
    field_segs.delete();
  endtask

  // ---------------------------------------------------------------- status

  function automatic bit status_in_reset(ring_status_t s);
    return s.active_ant == 0 && !s.acquired && !s.lock && !s.pn63_sign && s.err_avg == 8'd255
           && s.swap_count == 0 && s.align_loss == 0 && !s.bist_done && s.bist_fail == 0
           && s.set_valid == 0 && !s.bist_busy;
  endfunction

  function automatic string show(ring_status_t s);
    return $sformatf("active_ant %0d acquired %0b lock %0b pn63 %0b err_avg %0d swaps %0d losses %0d valid %b bist %0b/%0b/%b",
                     s.active_ant, s.acquired, s.lock, s.pn63_sign, s.err_avg, s.swap_count, s.align_loss,
                     s.set_valid, s.bist_busy, s.bist_done, s.bist_fail);
  endfunction

  // ---------------------------------------------------------------- run

  ring_ctrl_t   first;
  ring_ctrl_t   second;
  ring_ctrl_t   in_use;
  ring_ctrl_t   during;
  ring_ctrl_t   rotating;
  bit [159:0]   frame;
  ring_status_t pre_reset;
  ring_status_t in_reset;
  realtime      phase;
  int           aligned;
  int           stale = 0;

  initial begin
    int d [$];
    int g [$];
    source = new();
    chan[0] = new(256, 2);
    d = '{3};
    g = '{40};
    chan[0].set_echoes(d, g);
    chan[1] = new(240, 3);
    d = '{1};
    g = '{60};
    chan[1].set_echoes(d, g);
    chan[2] = new(220, 2);
    d = '{5};
    g = '{-50};
    chan[2].set_echoes(d, g);
    chan[3] = new(270, 3);
    d = '{2};
    g = '{30};
    chan[3].set_echoes(d, g);
    for (int j = 0; j < MAX_ECHO; j++) tx_hist[j] = 1;

    // Start-up. The resets start released, so that the synchronizers
    // settle and the assertion is an edge at every register.
    #400;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1000;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(3);

    first = ctrl_defaults();
    first.mu_ff = 4'd10;
    first.mu_fb = 4'd10;
    first.field_len = 9'd6;
    write(first, "start-up, first frame");
    ring_wait(8);

    // The second frame changes field_len too, so that sym_field tells it
    // from the first.
    second = first;
    second.hyst = 12'd80;
    second.field_len = 9'd7;
    write(second, "start-up, second frame");
    ring_wait(8);
    release_and_check(second, "start-up");
    field_pair(0, second.field_len);
    #(6.0 * SMP_PERIOD);
    restart = 1'b1;
    stream_on = 1'b1;
    read(frame);
    check(frame[99:0] == ctrl_pack(second), $sformatf("start-up: read-back control fields %h", frame[99:0]));
    check_field(0, second.field_len, "start-up");

    // Write during a chip reset in traffic, after an even and after an
    // odd count of writes since ring_rst_n.
    in_use = ctrl_defaults();
    in_use.mu_ff = 4'd10;
    write(in_use, "traffic, mu_ff 10");
    ring_wait(40);
    for (int i = 0; i < 2; i++) begin
      during = ctrl_defaults();
      during.mu_ff = 4'(8 + i);
      during.mu_fb = 4'(9 - i);
      during.field_len = 9'(7 + i);
      assert_rst_n();
      ring_wait(4);
      write(during, $sformatf("chip reset %0d", i));
      ring_wait(8);
      release_and_check(during, $sformatf("chip reset %0d", i));
      aligned = tx_seg + 1;
      field_pair(aligned, during.field_len);
      read(frame);
      check(frame[99:0] == ctrl_pack(during), $sformatf("chip reset %0d: read-back control fields %h", i, frame[99:0]));
      check_field(aligned, during.field_len, $sformatf("chip reset %0d", i));
    end

    // Reads loaded 12 ring periods into a chip reset after swaps. The
    // reset falls 37.1 ns later at each pass, which walks it across
    // eight ring periods and every core clock phase.
    rotating = ctrl_defaults();
    rotating.rotate = 1'b1;
    write(rotating, "rotate");
    for (int i = 0; i < STATUS_RESETS; i++) begin
      wait_segment(tx_seg + 3, 60);
      read(frame);
      pre_reset = status_unpack(frame);
      check(pre_reset.active_ant != 0 && pre_reset.swap_count != 0 && pre_reset.set_valid != 0 && pre_reset.err_avg != 255,
            $sformatf("pass %0d: status before rst_n %s", i, show(pre_reset)));

      // Zeros go in, because the ring goes on shifting until the load.
      shift(160'd0, unused_out);
      phase = i * 37.1;
      #(phase);
      assert_rst_n();
      ring_wait(12);
      load();
      shift(160'd0, frame);
      in_reset = status_unpack(frame);
      if (!status_in_reset(in_reset)) stale++;
      check(status_in_reset(in_reset),
            $sformatf("rst_n %0d at %0.1f ns: read-back in rst_n %s, before it %s", i, phase, show(in_reset), show(pre_reset)));
      check(frame[99:0] == ctrl_pack(rotating), $sformatf("rst_n %0d keeps the control fields", i));
      release_and_check(rotating, $sformatf("status pass %0d", i));
      #(6.0 * SMP_PERIOD);
      restart = 1'b1;
    end
    $display("%0d of %0d reads in rst_n show status from before it", stale, STATUS_RESETS);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("ring state lost or stale across rst_n");
    end
    $finish;
  end

endmodule
