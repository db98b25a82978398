// ------------------------------------------------------------------
// ring_tb.sv  Register ring protocol and crossing testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module ring_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real RING_HALF = 50.0;
  localparam real SMP_PERIOD = 46.459;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_pin_n = 1'b1;
  logic        ring_rst_pin_n = 1'b1;
  logic        rst_n;
  logic        ring_rst_n_sync;
  logic        ring_din = 1'b0;
  logic        ring_load = 1'b0;
  logic        ring_dout;
  logic        test_mode = 1'b0;
  logic        cfg_force_en;
  logic [1:0]  cfg_force_ant;
  logic        cfg_rotate;
  logic        cfg_smp_srst;
  logic        cfg_eq_srst;
  logic        cfg_bist_start;
  logic        cfg_adapt_hold;
  logic [11:0] cfg_hyst;
  logic [7:0]  cfg_dwell;
  logic [8:0]  cfg_field_len;
  logic [3:0]  cfg_mu_ff;
  logic [3:0]  cfg_mu_fb;
  logic [7:0]  cfg_lock_thr;
  logic [7:0]  cfg_bad_thr;
  logic [7:0]  cfg_fb_thr;
  logic [15:0] cfg_det_thr;
  logic [14:0] cfg_conf_thr;
  logic [46:0] status = 47'd0;

  int passed = 0;
  int failed = 0;

  always #(CORE_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_pin_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  ring u_dut (
    .ring_clk        (ring_clk),
    .ring_rst_n_sync (ring_rst_n_sync),
    .ring_rst_n      (ring_rst_pin_n),
    .ring_din        (ring_din),
    .ring_load       (ring_load),
    .ring_dout       (ring_dout),
    .clk             (clk),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .cfg_force_en    (cfg_force_en),
    .cfg_force_ant   (cfg_force_ant),
    .cfg_rotate      (cfg_rotate),
    .cfg_smp_srst    (cfg_smp_srst),
    .cfg_eq_srst     (cfg_eq_srst),
    .cfg_bist_start  (cfg_bist_start),
    .cfg_adapt_hold  (cfg_adapt_hold),
    .cfg_hyst        (cfg_hyst),
    .cfg_dwell       (cfg_dwell),
    .cfg_field_len   (cfg_field_len),
    .cfg_mu_ff       (cfg_mu_ff),
    .cfg_mu_fb       (cfg_mu_fb),
    .cfg_lock_thr    (cfg_lock_thr),
    .cfg_bad_thr     (cfg_bad_thr),
    .cfg_fb_thr      (cfg_fb_thr),
    .cfg_det_thr     (cfg_det_thr),
    .cfg_conf_thr    (cfg_conf_thr),
    .st_active_ant   (status[1:0]),
    .st_acquired     (status[2]),
    .st_lock         (status[3]),
    .st_pn63_sign    (status[4]),
    .st_err_avg      (status[12:5]),
    .st_swap_count   (status[20:13]),
    .st_align_loss   (status[28:21]),
    .st_bist_done    (status[29]),
    .st_bist_fail    (status[37:30]),
    .st_set_valid    (status[45:38]),
    .st_bist_busy    (status[46])
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // control fields as the core sees them, in frame order
  logic [99:0] cfg_frame;
  assign cfg_frame = {cfg_conf_thr, cfg_det_thr, cfg_fb_thr, cfg_bad_thr, cfg_lock_thr,
                      cfg_mu_fb, cfg_mu_ff, cfg_field_len, cfg_dwell, cfg_hyst, cfg_adapt_hold,
                      cfg_bist_start, cfg_eq_srst, cfg_smp_srst, cfg_rotate, cfg_force_ant,
                      cfg_force_en};

  localparam logic [99:0] DEFAULTS = {15'd5000, 16'd40000, 8'd32, 8'd96, 8'd48, 4'd12, 4'd12,
                                      9'd313, 8'd16, 12'd64, 8'd0};

  // the core copies change only as a whole frame
  logic [99:0] cfg_allowed_old = DEFAULTS;
  logic [99:0] cfg_allowed_new = DEFAULTS;
  logic [99:0] cfg_last = DEFAULTS;
  realtime     load_edge = 0;

  always @(posedge ring_clk) begin
    if (ring_load) begin
      load_edge = $realtime;
    end
  end

  always @(posedge clk) begin
    #1;
    check(cfg_frame == cfg_allowed_old || cfg_frame == cfg_allowed_new,
          $sformatf("core copies %h are neither %h nor %h", cfg_frame, cfg_allowed_old,
                    cfg_allowed_new));
    if (cfg_frame != cfg_last && ring_rst_pin_n) begin
      check($realtime - load_edge > 4 * CORE_HALF, "core copies wait for the synchronized toggle");
    end

    // an update that moves adapt_hold, or should, lands whole
    if (cfg_frame != cfg_last
        && (cfg_adapt_hold != cfg_last[7] || cfg_allowed_new[7] != cfg_last[7])) begin
      check(cfg_frame == cfg_allowed_new,
            $sformatf("adapt_hold moves with the other control fields: %h", cfg_frame));
    end
    cfg_last = cfg_frame;
  end

  // Ring inputs change 50 ns after the rising edge, and ring_dout is
  // sampled just before the edge that shifts it out. Every task starts
  // and ends 50 ns after a rising edge.
  task automatic ring_wait(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #50;
  endtask

  task automatic shift(input logic [159:0] frame_in, output logic [159:0] frame_out);
    for (int i = 159; i >= 0; i--) begin
      ring_din = frame_in[i];
      ring_load = 1'b0;
      #49;
      frame_out[i] = ring_dout;
      ring_wait(1);
    end
  endtask

  task automatic load();
    ring_load = 1'b1;
    ring_wait(1);
    ring_load = 1'b0;
  endtask

  logic [159:0] unused_out;

  task automatic write(input logic [99:0] fields);
    logic [159:0] frame;
    frame = {1'b1, 59'h7ff_ffff_ffff_ffff, fields};
    shift(frame, unused_out);
    cfg_allowed_old = cfg_frame;
    cfg_allowed_new = fields;
    load();
  endtask

  task automatic read(output logic [159:0] frame);
    shift(160'd0, unused_out);
    load();
    shift(160'd0, frame);
  endtask

  function automatic logic [159:0] readback(input logic [99:0] fields, input logic [46:0] st);
    return {1'b0, st, 12'd0, fields};
  endfunction

  logic [159:0] frame;
  logic [99:0]  fields;
  logic [99:0]  kept;
  logic [46:0]  status_reset;
  logic [46:0]  live;
  logic [99:0]  first;
  logic [99:0]  second;
  logic [99:0]  in_use;
  logic [99:0]  during;
  realtime      phase;

  // the units return to their reset values with the core reset
  always @(negedge rst_n) begin
    status = status_reset;
  end

  // ring reset, then the two ignored edges
  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    cfg_allowed_old = cfg_frame;
    cfg_allowed_new = DEFAULTS;
    ring_wait(4);
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    ring_wait(3);
  endtask

  // The core must use the frame from its first symbol. The copies are
  // checked two sample periods after rst_n rises, because transfers
  // launched before that are dropped.
  task automatic release_and_check(input logic [99:0] expected, input string what);
    rst_pin_n = 1'b1;
    #(2.0 * SMP_PERIOD);
    check(cfg_frame == expected,
          $sformatf("%s: core copies %h after rst_n, last frame written %h", what, cfg_frame, expected));
  endtask

  initial begin
    status_reset = 47'd0;
    status_reset[12:5] = 8'd255;
    status = status_reset;

    // The synchronizers release before the resets are asserted, so that
    // the reset nets fall after time 0 and every reset edge is seen.
    #(350);
    rst_pin_n = 1'b0;
    ring_rst_pin_n = 1'b0;
    #(300);
    check(ring_dout == 1'b0, "ring_dout low in ring reset");
    check(cfg_frame == DEFAULTS, "core copies at their defaults in reset");
    rst_pin_n = 1'b1;

    // the first two rising edges after ring_rst_n rises are ignored
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    ring_din = 1'b1;
    ring_load = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #50;
    ring_load = 1'b0;
    ring_wait(3);
    #1;
    check(u_dut.sr_q == 160'b111, $sformatf("ring acts from the third edge: %h", u_dut.sr_q));
    ring_din = 1'b0;

    // defaults and live status on read-back
    #49;
    status = 47'h1234_5678_9abc;
    ring_wait(10);
    read(frame);
    check(frame == readback(DEFAULTS, status), $sformatf("default read-back %h", frame));

    // Writes reach the core within four ring periods, and reserved bits
    // read 0. Every write flips adapt_hold, so that it is seen to change
    // both ways with the rest of the frame.
    for (int i = 0; i < 6; i++) begin
      fields = {$urandom, $urandom, $urandom, $urandom};
      fields[7] = ~i[0];
      write(fields);
      fork
        begin
          #300;
          check(cfg_frame == fields, "write reaches the core");
          check(cfg_adapt_hold == fields[7],
                $sformatf("adapt_hold %0b reaches the core", fields[7]));
        end
      join_none

      // the frame loaded by the write comes out first
      shift(160'd0, frame);
      check(frame[159] == 1'b0 && frame[99:0] == fields,
            $sformatf("frame loaded by write %0d", i));
      check(frame[7] == fields[7], $sformatf("adapt_hold %0b in the frame loaded by write %0d",
                                             fields[7], i));
      status = {$urandom, $urandom};
      ring_wait(8);
      load();
      shift(160'd0, frame);
      check(frame == readback(fields, status), $sformatf("read-back %0d %h", i, frame));
      check(frame[7] == fields[7], $sformatf("adapt_hold %0b on read-back %0d", fields[7], i));
    end

    // a load without the write flag changes nothing
    kept = cfg_frame;
    shift({1'b0, 59'h555_5555_5555_5555, ~kept}, unused_out);
    load();
    ring_wait(6);
    check(cfg_frame == kept, "load without write flag keeps the control fields");
    read(frame);
    check(frame[99:0] == kept,
          $sformatf("load without write flag keeps the ring's control fields %h", frame[99:0]));

    // status is at most eight ring periods old at the load
    for (int i = 0; i < 5; i++) begin
      shift(160'd0, unused_out);
      ring_wait(i);
      #(7);
      status = {$urandom, $urandom};
      ring_wait(7);
      load();
      shift(160'd0, frame);
      check(frame[158:112] == status, $sformatf("status age, case %0d", i));
    end

    // rst_n alone keeps the control fields, the hold among them
    fields = {$urandom, $urandom, $urandom, $urandom};
    fields[7] = 1'b1;
    write(fields);
    ring_wait(8);
    check(cfg_adapt_hold == 1'b1, "adapt_hold set before rst_n");
    kept = cfg_frame;
    rst_pin_n = 1'b0;
    status = status_reset;
    repeat (20) @(posedge clk);
    check(cfg_frame == kept, "rst_n keeps the core copies");
    check(cfg_adapt_hold == 1'b1, "rst_n keeps adapt_hold in the core");
    rst_pin_n = 1'b1;
    ring_wait(10);
    read(frame);
    check(frame == readback(kept, status_reset), "rst_n keeps the ring's control fields");
    check(frame[7] == 1'b1, "rst_n keeps adapt_hold in the ring");

    // ring_rst_n alone returns both sides to the defaults
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    cfg_allowed_old = cfg_frame;
    cfg_allowed_new = DEFAULTS;
    repeat (4) @(posedge clk);
    #1;
    check(cfg_frame == DEFAULTS, "ring_rst_n resets the core copies within three cycles");
    check(cfg_adapt_hold == 1'b0, "ring_rst_n clears adapt_hold in the core");
    check(ring_dout == 1'b0, "ring_dout low in ring reset");
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    status = 47'h7654_3210_fedc;
    ring_wait(10);
    read(frame);
    check(frame == readback(DEFAULTS, status), "ring_rst_n resets the ring's control fields");
    check(frame[7] == 1'b0, "ring_rst_n clears adapt_hold in the ring");

    // start-up: two frames written in rst_n
    @(negedge ring_clk);
    rst_pin_n = 1'b0;
    ring_rst_pin_n = 1'b0;
    cfg_allowed_old = cfg_frame;
    cfg_allowed_new = DEFAULTS;
    ring_wait(4);
    check(cfg_frame == DEFAULTS, "start-up: core copies at their defaults");
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    ring_wait(3);
    first = DEFAULTS;
    first[40:37] = 4'd10;
    first[44:41] = 4'd10;
    first[36:28] = 9'd6;
    write(first);
    #300;
    check(cfg_frame == first, "start-up: first frame reaches the core copies in rst_n");
    ring_wait(8);
    second = first;
    second[19:8] = 12'd80;
    write(second);
    #300;
    check(cfg_frame == second, "start-up: second frame reaches the core copies in rst_n");
    ring_wait(8);
    release_and_check(second, "start-up");
    ring_wait(10);
    check(cfg_frame == second, "start-up: core copies keep the last frame");
    read(frame);
    check(frame == readback(second, status_reset), $sformatf("start-up read-back %h", frame));

    // A frame written during a chip reset in traffic. The held copies
    // are loaded by a toggle, so the case runs after an even and after
    // an odd count of writes since ring_rst_n.
    ring_reset();
    in_use = DEFAULTS;
    in_use[40:37] = 4'd10;
    write(in_use);
    ring_wait(8);
    check(cfg_frame == in_use, "traffic: mu_ff 10 in use before rst_n");
    for (int i = 0; i < 2; i++) begin
      during = DEFAULTS;
      during[40:37] = 4'(8 + i);
      during[44:41] = 4'(9 - i);
      during[36:28] = 9'(7 + i);
      rst_pin_n = 1'b0;
      ring_wait(4);
      write(during);
      #300;
      check(cfg_frame == during, $sformatf("chip reset %0d: frame reaches the core copies in rst_n", i));
      ring_wait(8);
      release_and_check(during, $sformatf("chip reset %0d", i));
      ring_wait(10);
      read(frame);
      check(frame == readback(during, status_reset), $sformatf("chip reset %0d: read-back %h", i, frame));
    end

    // Reads loaded 12 ring periods into a chip reset show the units'
    // reset values. The reset falls 27.3 ns later at each pass, which
    // walks it across eight ring periods and every core clock phase,
    // so that it meets the status crossing at each of its steps.
    kept = cfg_frame;
    for (int i = 0; i < 32; i++) begin
      live = {$urandom, $urandom};
      live[1:0] = 2'd2 + 2'(i % 2);
      live[12:5] = 8'(i);
      live[20:13] = 8'(i + 1);
      live[45:38] = 8'(8'h5a ^ i);
      status = live;
      ring_wait(10);
      shift(160'd0, unused_out);
      phase = i * 27.3;
      #(phase);
      rst_pin_n = 1'b0;
      ring_wait(12);
      load();
      shift(160'd0, frame);
      check(frame[158:112] == status_reset,
            $sformatf("rst_n %0d at %0.1f ns: read-back status %h in rst_n, before it %h", i, phase,
                      frame[158:112], live));
      check(frame[99:0] == kept, $sformatf("rst_n %0d keeps the control fields", i));
      rst_pin_n = 1'b1;
    end
    status = live;
    ring_wait(10);
    read(frame);
    check(frame == readback(kept, status), $sformatf("status after the resets %h", frame[158:112]));

    // test mode: ring_rst_n acts directly
    fields = {$urandom, $urandom, $urandom, $urandom};
    fields[7] = 1'b1;
    write(fields);
    ring_wait(4);
    test_mode = 1'b1;
    @(negedge clk);
    ring_rst_pin_n = 1'b0;
    cfg_allowed_old = cfg_frame;
    cfg_allowed_new = DEFAULTS;
    @(posedge clk);
    #1;
    check(cfg_frame == DEFAULTS, "test mode bypasses the reset synchronizer");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
