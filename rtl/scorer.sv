// ------------------------------------------------------------------
// scorer.sv  Antenna scorer and field-sync tracker
// ------------------------------------------------------------------

module scorer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             clear_first,
  input  logic             scan_en,
  input  logic             bnd_take,
  input  logic             bnd_valid,
  input  logic [39:0]      bnd_data,
  input  logic [9:0]       bnd_index,
  input  logic             bnd_realign,
  input  logic             cfg_force_en,
  input  logic [1:0]       cfg_force_ant,
  input  logic             cfg_rotate,
  input  logic [11:0]      cfg_hyst,
  input  logic [7:0]       cfg_dwell,
  input  logic [8:0]       cfg_field_len,
  input  logic [15:0]      cfg_det_thr,
  input  logic [14:0]      cfg_conf_thr,
  input  logic             train_good,
  output logic [1:0]       active_ant,
  output logic             decision,
  output logic [1:0]       decision_op,
  output logic [1:0]       decision_out_ant,
  output logic [1:0]       decision_in_ant,
  output logic             fs_train,
  output logic             fs_sign,
  output logic             fs_predicted,
  output logic             acquired,
  output logic             pn63_sign,
  output logic [3:0]       cap_men,
  output logic [3:0]       cap_wen,
  output logic [3:0]       cap_ren,
  output logic [3:0][8:0]  cap_addr,
  output logic [3:0][31:0] cap_din,
  input  logic [3:0][31:0] cap_dout
);

  logic        running_q;
  logic        in_order_q;
  logic        take_q;
  logic [9:0]  index_q;
  logic [39:0] sample_q;
  logic        take_clk;

  logic        index_zero;
  logic        in_sequence;
  logic        accept;
  logic        segment_end;
  logic        segment_cut;
  logic        boundary;

  logic [9:0]  take_sample;
  logic [9:0]  held_sample;

  logic        keep;
  logic        correlator_start;
  logic        correlator_busy;
  logic        correlator_free;
  logic        read_enable;
  logic [8:0]  read_addr;
  logic        start_parity;
  logic [5:0]  start_pointer;
  logic        start_zero;
  logic [3:0][14:0] q_scaled;
  logic        q_applied;

  // take acceptance
  // bnd_valid and bnd_realign are left unused. The engine raises bnd_take
  // only together with bnd_valid, and a realigned bundle has index 0.
  assign index_zero  = bnd_index == 10'd0;
  assign in_sequence = in_order_q & (bnd_index == index_q + 10'd1);
  assign accept      = bnd_take & (index_zero | in_sequence);
  assign segment_end = accept & (bnd_index == 10'd831);
  assign segment_cut = bnd_take & index_zero & running_q & ~(in_order_q & (index_q == 10'd831));
  assign boundary    = segment_end | segment_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q  <= 1'b0;
      in_order_q <= 1'b0;
      take_q     <= 1'b0;
    end else if (clear) begin
      running_q  <= 1'b0;
      in_order_q <= 1'b0;
      take_q     <= 1'b0;
    end else begin
      take_q <= accept;
      if (bnd_take) begin
        running_q  <= running_q | index_zero;
        in_order_q <= index_zero | in_sequence;
      end
    end
  end

  // bundle register
  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (bnd_take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q  <= '0;
      sample_q <= '0;
    end else begin
      index_q  <= bnd_index;
      sample_q <= bnd_data;
    end
  end

  // active antenna lane
  assign take_sample = bnd_data[10 * active_ant +: 10];
  assign held_sample = sample_q[10 * active_ant +: 10];

  scorer_field_sync u_field_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .accept        (accept),
    .take_index    (bnd_index),
    .take_sample   (take_sample),
    .take_q        (take_q),
    .index_q       (index_q),
    .held_sample   (held_sample),
    .boundary      (boundary),
    .cfg_det_thr   (cfg_det_thr),
    .cfg_conf_thr  (cfg_conf_thr),
    .cfg_field_len (cfg_field_len),
    .acquired      (acquired),
    .fs_train      (fs_train),
    .fs_sign       (fs_sign),
    .fs_predicted  (fs_predicted),
    .pn63_sign     (pn63_sign),
    .keep          (keep)
  );

  scorer_capture u_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .scan_en          (scan_en),
    .accept           (accept),
    .take_zero        (accept & index_zero),
    .take_first       (index_zero & ~running_q),
    .segment_end      (segment_end),
    .take_q           (take_q),
    .index_q          (index_q),
    .sample_q         (sample_q),
    .keep             (keep),
    .correlator_busy  (correlator_busy),
    .correlator_free  (correlator_free),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .correlator_start (correlator_start),
    .start_parity     (start_parity),
    .start_pointer    (start_pointer),
    .start_zero       (start_zero),
    .cap_men          (cap_men),
    .cap_wen          (cap_wen),
    .cap_ren          (cap_ren),
    .cap_addr         (cap_addr),
    .cap_din          (cap_din)
  );

  scorer_correlator u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .clear_first   (clear_first),
    .scan_en       (scan_en),
    .start         (correlator_start),
    .start_parity  (start_parity),
    .start_pointer (start_pointer),
    .start_zero    (start_zero),
    .cap_dout      (cap_dout),
    .segment_end   (segment_end),
    .busy          (correlator_busy),
    .free          (correlator_free),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .q_scaled      (q_scaled),
    .q_applied     (q_applied)
  );

  scorer_select u_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .clear_first      (clear_first),
    .scan_en          (scan_en),
    .take_q           (take_q),
    .index_q          (index_q),
    .sample_q         (sample_q),
    .segment_end      (segment_end),
    .q_scaled         (q_scaled),
    .q_applied        (q_applied),
    .cfg_force_en     (cfg_force_en),
    .cfg_force_ant    (cfg_force_ant),
    .cfg_rotate       (cfg_rotate),
    .cfg_hyst         (cfg_hyst),
    .cfg_dwell        (cfg_dwell),
    .train_good       (train_good),
    .active_ant       (active_ant),
    .decision         (decision),
    .decision_op      (decision_op),
    .decision_out_ant (decision_out_ant),
    .decision_in_ant  (decision_in_ant)
  );

endmodule
