// ------------------------------------------------------------------
// ring.sv  Register ring with control and status crossings
// ------------------------------------------------------------------

module ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n_sync,
  input  logic        ring_rst_n,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        cfg_force_en,
  output logic [1:0]  cfg_force_ant,
  output logic        cfg_rotate,
  output logic        cfg_smp_srst,
  output logic        cfg_eq_srst,
  output logic        cfg_bist_start,
  output logic        cfg_adapt_hold,
  output logic [11:0] cfg_hyst,
  output logic [7:0]  cfg_dwell,
  output logic [8:0]  cfg_field_len,
  output logic [3:0]  cfg_mu_ff,
  output logic [3:0]  cfg_mu_fb,
  output logic [7:0]  cfg_lock_thr,
  output logic [7:0]  cfg_bad_thr,
  output logic [7:0]  cfg_fb_thr,
  output logic [15:0] cfg_det_thr,
  output logic [14:0] cfg_conf_thr,
  input  logic [1:0]  st_active_ant,
  input  logic        st_acquired,
  input  logic        st_lock,
  input  logic        st_pn63_sign,
  input  logic [7:0]  st_err_avg,
  input  logic [7:0]  st_swap_count,
  input  logic [7:0]  st_align_loss,
  input  logic        st_bist_done,
  input  logic [7:0]  st_bist_fail,
  input  logic [7:0]  st_set_valid,
  input  logic        st_bist_busy
);

  // Control defaults by frame bit.
  localparam logic [7:0]    FLAGS_DEFAULT  = 8'd0;
  localparam logic [99:8]   FIELDS_DEFAULT = {15'd5000, 16'd40000, 8'd32, 8'd96, 8'd48,
                                              4'd12, 4'd12, 9'd313, 8'd16, 12'd64};
  localparam logic [158:112] STATUS_DEFAULT = {1'b0, 8'd0, 8'd0, 1'b0, 8'd0, 8'd0, 8'd255,
                                               1'b0, 1'b0, 1'b0, 2'd0};

  logic [159:0]   sr_q;
  logic [159:0]   frame;
  logic           write;
  logic           control_clk;
  logic [7:0]     flags_q;
  logic [99:8]    fields_q;
  logic           control_toggle_q;
  logic           status_clk;
  logic [158:112] status_q;
  logic           request_q;
  logic           acknowledge;
  logic           status_done;
  logic           cfg_rst_sync;
  logic           cfg_rst_n;
  logic           control_toggle;
  logic           control_seen_q;
  logic           control_update;
  logic           cfg_clk;
  logic [7:0]     cfg_flags_q;
  logic [99:8]    cfg_fields_q;
  logic           request;
  logic           request_seen_q;
  logic           status_update;
  logic           hold_clk;
  logic [158:112] status_live;
  logic [158:112] status_hold_q;

  // ----------------------------------------------------------------
  // Ring domain
  // ----------------------------------------------------------------

  assign write = ring_load & sr_q[159];

  // read-back frame
  assign frame[159]     = 1'b0;
  assign frame[158:112] = status_q;
  assign frame[111:100] = 12'd0;
  assign frame[99:8]    = write ? sr_q[99:8] : fields_q;
  assign frame[7:0]     = write ? sr_q[7:0] : flags_q;

  // shift register
  always_ff @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      sr_q <= 160'd0;
    end else if (ring_load) begin
      sr_q <= frame;
    end else begin
      sr_q <= {sr_q[158:0], ring_din};
    end
  end

  assign ring_dout = sr_q[159];

  // control registers
  clock_gate u_control_gate (
    .clk         (ring_clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      flags_q          <= FLAGS_DEFAULT;
      fields_q         <= FIELDS_DEFAULT;
      control_toggle_q <= 1'b0;
    end else begin
      flags_q          <= sr_q[7:0];
      fields_q         <= sr_q[99:8];
      control_toggle_q <= ~control_toggle_q;
    end
  end

  // Status snapshots run continuously: a new request is raised as soon
  // as the core acknowledges the last one, and the acknowledge loads the
  // snapshot, which the core no longer changes.
  sync_bit u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n_sync),
    .d     (request_seen_q),
    .q     (acknowledge)
  );

  assign status_done = acknowledge == request_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      request_q <= 1'b0;
    end else if (status_done) begin
      request_q <= ~request_q;
    end
  end

  clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_done),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      status_q <= STATUS_DEFAULT;
    end else begin
      status_q <= status_hold_q;
    end
  end

  // ----------------------------------------------------------------
  // Core domain, control copies
  // ----------------------------------------------------------------

  // The copies and the core's side of both handshakes take ring_rst_n
  // alone, as a synchronous reset. rst_n then neither loses a control
  // write nor stalls a status request, and a running unit never sees a
  // copy change between clock edges. The synchronizers have no reset,
  // so that they follow the ring's handshake bits through rst_n.
  sync_bit u_cfg_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (cfg_rst_sync)
  );

  // A kit mux keeps the test bypass apart from the synchronizer's path.
  // Synthesis otherwise adds the consensus term of the two inputs, which
  // leaves the raw ring_rst_n a path into the copies in operation.
  sg13g2_mux2_1 u_cfg_reset_bypass (
    .A0 (cfg_rst_sync),
    .A1 (ring_rst_n),
    .S  (test_mode),
    .X  (cfg_rst_n)
  );

  sync_bit u_control_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (control_toggle_q),
    .q     (control_toggle)
  );

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      control_seen_q <= 1'b0;
    end else begin
      control_seen_q <= control_toggle;
    end
  end

  assign control_update = control_toggle ^ control_seen_q;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (control_update | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_flags_q  <= FLAGS_DEFAULT;
      cfg_fields_q <= FIELDS_DEFAULT;
    end else begin
      cfg_flags_q  <= flags_q;
      cfg_fields_q <= fields_q;
    end
  end

  assign cfg_force_en   = cfg_flags_q[0];
  assign cfg_force_ant  = cfg_flags_q[2:1];
  assign cfg_rotate     = cfg_flags_q[3];
  assign cfg_smp_srst   = cfg_flags_q[4];
  assign cfg_eq_srst    = cfg_flags_q[5];
  assign cfg_bist_start = cfg_flags_q[6];
  assign cfg_adapt_hold = cfg_flags_q[7];
  assign cfg_hyst       = cfg_fields_q[19:8];
  assign cfg_dwell      = cfg_fields_q[27:20];
  assign cfg_field_len  = cfg_fields_q[36:28];
  assign cfg_mu_ff      = cfg_fields_q[40:37];
  assign cfg_mu_fb      = cfg_fields_q[44:41];
  assign cfg_lock_thr   = cfg_fields_q[52:45];
  assign cfg_bad_thr    = cfg_fields_q[60:53];
  assign cfg_fb_thr     = cfg_fields_q[68:61];
  assign cfg_det_thr    = cfg_fields_q[84:69];
  assign cfg_conf_thr   = cfg_fields_q[99:85];

  // ----------------------------------------------------------------
  // Core domain, status snapshot
  // ----------------------------------------------------------------

  assign status_live = {st_bist_busy, st_set_valid, st_bist_fail, st_bist_done,
                        st_align_loss, st_swap_count, st_err_avg,
                        st_pn63_sign, st_lock, st_acquired, st_active_ant};

  // While rst_n is low the units show their reset values, and the hold
  // register keeps taking them at each request.
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request)
  );

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      request_seen_q <= 1'b0;
    end else begin
      request_seen_q <= request;
    end
  end

  assign status_update = request ^ request_seen_q;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (status_update | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!cfg_rst_n) begin
      status_hold_q <= STATUS_DEFAULT;
    end else begin
      status_hold_q <= status_live;
    end
  end

endmodule
