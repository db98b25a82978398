// ------------------------------------------------------------------
// korcula_core.sv  Core of the Korcula-DFE equalizer
// ------------------------------------------------------------------

module korcula_core
  import korcula_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       smp_clk,
  input  logic [9:0] smp_data,
  input  logic       smp_sync,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_din,
  input  logic       ring_load,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       sym_clk,
  output logic [7:0] sym_data,
  output logic       sym_valid,
  output logic       sym_seg,
  output logic       sym_field,
  output logic       ring_dout,
  output logic       status
);

  // ================================================================
  // Clocks
  // ================================================================

  logic smp_clk_muxed;
  logic ring_clk_muxed;
  logic sym_clk_muxed;
  logic divider_q;

  // test mode clocks every domain from core_clk
  clock_mux u_smp_clk_mux (
    .clk0    (smp_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (smp_clk_muxed)
  );

  clock_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ring_clk_muxed)
  );

  clock_mux u_sym_clk_mux (
    .clk0    (divider_q),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (sym_clk_muxed)
  );

  assign sym_clk = sym_clk_muxed;

  // ================================================================
  // Resets
  // ================================================================

  logic core_rst_n;
  logic smp_rst_n;
  logic ring_rst_n_sync;
  logic sym_rst_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_smp_rst (
    .clk       (smp_clk_muxed),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  reset_sync u_ring_rst (
    .clk       (ring_clk_muxed),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  reset_sync u_sym_rst (
    .clk       (sym_clk_muxed),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sym_rst_n)
  );

  // ================================================================
  // Ring control and status
  // ================================================================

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

  logic [1:0]  active_ant;
  logic        acquired;
  logic        lock;
  logic        pn63_sign;
  logic [7:0]  err_avg;
  logic [7:0]  swap_count;
  logic [7:0]  align_loss_count;
  logic        bist_done;
  logic [7:0]  bist_fail;
  logic [7:0]  set_valid;
  logic        bist_busy;

  ring u_ring (
    .ring_clk         (ring_clk_muxed),
    .ring_rst_n_sync  (ring_rst_n_sync),
    .ring_rst_n       (ring_rst_n),
    .ring_din         (ring_din),
    .ring_load        (ring_load),
    .ring_dout        (ring_dout),
    .clk              (core_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .cfg_force_en     (cfg_force_en),
    .cfg_force_ant    (cfg_force_ant),
    .cfg_rotate       (cfg_rotate),
    .cfg_smp_srst     (cfg_smp_srst),
    .cfg_eq_srst      (cfg_eq_srst),
    .cfg_bist_start   (cfg_bist_start),
    .cfg_adapt_hold   (cfg_adapt_hold),
    .cfg_hyst         (cfg_hyst),
    .cfg_dwell        (cfg_dwell),
    .cfg_field_len    (cfg_field_len),
    .cfg_mu_ff        (cfg_mu_ff),
    .cfg_mu_fb        (cfg_mu_fb),
    .cfg_lock_thr     (cfg_lock_thr),
    .cfg_bad_thr      (cfg_bad_thr),
    .cfg_fb_thr       (cfg_fb_thr),
    .cfg_det_thr      (cfg_det_thr),
    .cfg_conf_thr     (cfg_conf_thr),
    .st_active_ant    (active_ant),
    .st_acquired      (acquired),
    .st_lock          (lock),
    .st_pn63_sign     (pn63_sign),
    .st_err_avg       (err_avg),
    .st_swap_count    (swap_count),
    .st_align_loss    (align_loss_count),
    .st_bist_done     (bist_done),
    .st_bist_fail     (bist_fail),
    .st_set_valid     (set_valid),
    .st_bist_busy     (bist_busy)
  );

  // ================================================================
  // Datapath clear
  // ================================================================

  logic bist_hold;
  logic bist_clear_valid;
  logic datapath_clear;
  logic datapath_clear_q;
  logic clear_first;

  // soft reset and BIST hold act at core clock edges
  assign datapath_clear = cfg_eq_srst | bist_hold;

  // The clear holds for as long as the reset or BIST lasts. Gated
  // registers take it in its first cycle and then stop.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_clear_q <= 1'b0;
    end else begin
      datapath_clear_q <= datapath_clear;
    end
  end

  assign clear_first = datapath_clear && !datapath_clear_q;

  // ================================================================
  // Sample interface
  // ================================================================

  logic        bnd_valid;
  logic        bnd_take;
  logic [39:0] bnd_data;
  logic [9:0]  bnd_index;
  logic        bnd_realign;

  smp_if u_smp_if (
    .smp_clk          (smp_clk_muxed),
    .smp_rst_n        (smp_rst_n),
    .smp_data         (smp_data),
    .smp_sync         (smp_sync),
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .srst             (cfg_smp_srst),
    .scan_en          (scan_en),
    .bnd_valid        (bnd_valid),
    .bnd_data         (bnd_data),
    .bnd_index        (bnd_index),
    .bnd_realign      (bnd_realign),
    .bnd_loss         (),
    .bnd_take         (bnd_take),
    .align_loss_count (align_loss_count)
  );

  // ================================================================
  // Scorer
  // ================================================================

  logic        decision;
  logic [1:0]  decision_op;
  logic [1:0]  decision_out_ant;
  logic [1:0]  decision_in_ant;
  logic        fs_train;
  logic        fs_sign;
  logic        fs_predicted;
  logic        train_good;

  logic [3:0]        cap_men;
  logic [3:0]        cap_wen;
  logic [3:0]        cap_ren;
  logic [3:0][8:0]   cap_addr;
  logic [3:0][31:0]  cap_din;
  logic [3:0][31:0]  cap_dout;

  scorer u_scorer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .clear            (datapath_clear),
    .clear_first      (clear_first),
    .scan_en          (scan_en),
    .bnd_take         (bnd_take),
    .bnd_valid        (bnd_valid),
    .bnd_data         (bnd_data),
    .bnd_index        (bnd_index),
    .bnd_realign      (bnd_realign),
    .cfg_force_en     (cfg_force_en),
    .cfg_force_ant    (cfg_force_ant),
    .cfg_rotate       (cfg_rotate),
    .cfg_hyst         (cfg_hyst),
    .cfg_dwell        (cfg_dwell),
    .cfg_field_len    (cfg_field_len),
    .cfg_det_thr      (cfg_det_thr),
    .cfg_conf_thr     (cfg_conf_thr),
    .train_good       (train_good),
    .active_ant       (active_ant),
    .decision         (decision),
    .decision_op      (decision_op),
    .decision_out_ant (decision_out_ant),
    .decision_in_ant  (decision_in_ant),
    .fs_train         (fs_train),
    .fs_sign          (fs_sign),
    .fs_predicted     (fs_predicted),
    .acquired         (acquired),
    .pn63_sign        (pn63_sign),
    .cap_men          (cap_men),
    .cap_wen          (cap_wen),
    .cap_ren          (cap_ren),
    .cap_addr         (cap_addr),
    .cap_din          (cap_din),
    .cap_dout         (cap_dout)
  );

  // ================================================================
  // Tap engine and bank controller
  // ================================================================

  logic        out_strobe;
  logic [7:0]  out_soft;
  logic        out_valid;
  logic        out_seg;
  logic        out_field;
  logic        bank_busy;
  logic         swap_store;
  logic         swap_load;
  logic [3:0]   swap_word;
  logic [255:0] swap_data;
  logic [255:0] swap_taps;

  logic [3:0]        bank_men;
  logic [3:0]        bank_wen;
  logic [3:0]        bank_ren;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][63:0]  bank_din;
  logic [3:0][63:0]  bank_dout;

  tap_engine u_engine (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .clear         (datapath_clear),
    .clear_first   (clear_first),
    .scan_en       (scan_en),
    .bnd_valid     (bnd_valid),
    .bnd_data      (bnd_data),
    .bnd_index     (bnd_index),
    .bnd_realign   (bnd_realign),
    .bnd_take      (bnd_take),
    .cfg_mu_ff     (cfg_mu_ff),
    .cfg_mu_fb     (cfg_mu_fb),
    .cfg_adapt_hold (cfg_adapt_hold),
    .cfg_lock_thr  (cfg_lock_thr),
    .cfg_fb_thr    (cfg_fb_thr),
    .active_ant    (active_ant),
    .decision      (decision),
    .decision_op   (decision_op),
    .fs_train      (fs_train),
    .fs_sign       (fs_sign),
    .fs_predicted  (fs_predicted),
    .acquired      (acquired),
    .train_good    (train_good),
    .err_avg       (err_avg),
    .lock          (lock),
    .out_strobe    (out_strobe),
    .out_soft      (out_soft),
    .out_valid     (out_valid),
    .out_seg       (out_seg),
    .out_field     (out_field),
    .swap_store    (swap_store),
    .swap_load     (swap_load),
    .swap_word     (swap_word),
    .swap_data     (swap_data),
    .swap_taps     (swap_taps),
    .bank_busy     (bank_busy)
  );

  bank_ctrl u_bank (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .clear            (datapath_clear),
    .scan_en          (scan_en),
    .clear_valid      (bist_clear_valid),
    .decision         (decision),
    .decision_op      (decision_op),
    .decision_out_ant (decision_out_ant),
    .decision_in_ant  (decision_in_ant),
    .err_avg          (err_avg),
    .cfg_bad_thr      (cfg_bad_thr),
    .swap_taps        (swap_taps),
    .swap_store       (swap_store),
    .swap_load        (swap_load),
    .swap_word        (swap_word),
    .swap_data        (swap_data),
    .busy             (bank_busy),
    .set_valid        (set_valid),
    .swap_count       (swap_count),
    .bank_men         (bank_men),
    .bank_wen         (bank_wen),
    .bank_ren         (bank_ren),
    .bank_addr        (bank_addr),
    .bank_din         (bank_din),
    .bank_dout        (bank_dout)
  );

  // ================================================================
  // Output
  // ================================================================

  sym_out u_sym_out (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .clear       (datapath_clear),
    .clear_first (clear_first),
    .scan_en     (scan_en),
    .sym_clk_in  (sym_clk_muxed),
    .sym_rst_n  (sym_rst_n),
    .divider_q  (divider_q),
    .out_strobe (out_strobe),
    .out_soft   (out_soft),
    .out_valid  (out_valid),
    .out_seg    (out_seg),
    .out_field  (out_field),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_seg    (sym_seg),
    .sym_field  (sym_field)
  );

  assign status = lock;

  // ================================================================
  // Memory BIST
  // ================================================================

  logic [3:0]        bank_bist_en;
  logic [3:0]        bank_bist_men;
  logic [3:0]        bank_bist_wen;
  logic [3:0]        bank_bist_ren;
  logic [3:0][7:0]   bank_bist_addr;
  logic [3:0][63:0]  bank_bist_din;
  logic [3:0]        cap_bist_en;
  logic [3:0]        cap_bist_men;
  logic [3:0]        cap_bist_wen;
  logic [3:0]        cap_bist_ren;
  logic [3:0][8:0]   cap_bist_addr;
  logic [3:0][31:0]  cap_bist_din;

  mbist u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start          (cfg_bist_start),
    .scan_en        (scan_en),
    .hold           (bist_hold),
    .clear_valid    (bist_clear_valid),
    .done           (bist_done),
    .busy           (bist_busy),
    .fail           (bist_fail),
    .bank_bist_en   (bank_bist_en),
    .bank_bist_men  (bank_bist_men),
    .bank_bist_wen  (bank_bist_wen),
    .bank_bist_ren  (bank_bist_ren),
    .bank_bist_addr (bank_bist_addr),
    .bank_bist_din  (bank_bist_din),
    .bank_dout      (bank_dout),
    .cap_bist_en    (cap_bist_en),
    .cap_bist_men   (cap_bist_men),
    .cap_bist_wen   (cap_bist_wen),
    .cap_bist_ren   (cap_bist_ren),
    .cap_bist_addr  (cap_bist_addr),
    .cap_bist_din   (cap_bist_din),
    .cap_dout       (cap_dout)
  );

  // ================================================================
  // Memories
  // ================================================================

  sram_256x64 u_bank0 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .men       (bank_men[0]),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank_addr[0]),
    .din       (bank_din[0]),
    .dout      (bank_dout[0]),
    .bist_en   (bank_bist_en[0]),
    .bist_men  (bank_bist_men[0]),
    .bist_wen  (bank_bist_wen[0]),
    .bist_ren  (bank_bist_ren[0]),
    .bist_addr (bank_bist_addr[0]),
    .bist_din  (bank_bist_din[0])
  );

  sram_256x64 u_bank1 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .men       (bank_men[1]),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank_addr[1]),
    .din       (bank_din[1]),
    .dout      (bank_dout[1]),
    .bist_en   (bank_bist_en[1]),
    .bist_men  (bank_bist_men[1]),
    .bist_wen  (bank_bist_wen[1]),
    .bist_ren  (bank_bist_ren[1]),
    .bist_addr (bank_bist_addr[1]),
    .bist_din  (bank_bist_din[1])
  );

  sram_256x64 u_bank2 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .men       (bank_men[2]),
    .wen       (bank_wen[2]),
    .ren       (bank_ren[2]),
    .addr      (bank_addr[2]),
    .din       (bank_din[2]),
    .dout      (bank_dout[2]),
    .bist_en   (bank_bist_en[2]),
    .bist_men  (bank_bist_men[2]),
    .bist_wen  (bank_bist_wen[2]),
    .bist_ren  (bank_bist_ren[2]),
    .bist_addr (bank_bist_addr[2]),
    .bist_din  (bank_bist_din[2])
  );

  sram_256x64 u_bank3 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .men       (bank_men[3]),
    .wen       (bank_wen[3]),
    .ren       (bank_ren[3]),
    .addr      (bank_addr[3]),
    .din       (bank_din[3]),
    .dout      (bank_dout[3]),
    .bist_en   (bank_bist_en[3]),
    .bist_men  (bank_bist_men[3]),
    .bist_wen  (bank_bist_wen[3]),
    .bist_ren  (bank_bist_ren[3]),
    .bist_addr (bank_bist_addr[3]),
    .bist_din  (bank_bist_din[3])
  );

  sram_512x32 u_cap0 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .men       (cap_men[0]),
    .wen       (cap_wen[0]),
    .ren       (cap_ren[0]),
    .addr      (cap_addr[0]),
    .din       (cap_din[0]),
    .dout      (cap_dout[0]),
    .bist_en   (cap_bist_en[0]),
    .bist_men  (cap_bist_men[0]),
    .bist_wen  (cap_bist_wen[0]),
    .bist_ren  (cap_bist_ren[0]),
    .bist_addr (cap_bist_addr[0]),
    .bist_din  (cap_bist_din[0])
  );

  sram_512x32 u_cap1 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .men       (cap_men[1]),
    .wen       (cap_wen[1]),
    .ren       (cap_ren[1]),
    .addr      (cap_addr[1]),
    .din       (cap_din[1]),
    .dout      (cap_dout[1]),
    .bist_en   (cap_bist_en[1]),
    .bist_men  (cap_bist_men[1]),
    .bist_wen  (cap_bist_wen[1]),
    .bist_ren  (cap_bist_ren[1]),
    .bist_addr (cap_bist_addr[1]),
    .bist_din  (cap_bist_din[1])
  );

  sram_512x32 u_cap2 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .men       (cap_men[2]),
    .wen       (cap_wen[2]),
    .ren       (cap_ren[2]),
    .addr      (cap_addr[2]),
    .din       (cap_din[2]),
    .dout      (cap_dout[2]),
    .bist_en   (cap_bist_en[2]),
    .bist_men  (cap_bist_men[2]),
    .bist_wen  (cap_bist_wen[2]),
    .bist_ren  (cap_bist_ren[2]),
    .bist_addr (cap_bist_addr[2]),
    .bist_din  (cap_bist_din[2])
  );

  sram_512x32 u_cap3 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .men       (cap_men[3]),
    .wen       (cap_wen[3]),
    .ren       (cap_ren[3]),
    .addr      (cap_addr[3]),
    .din       (cap_din[3]),
    .dout      (cap_dout[3]),
    .bist_en   (cap_bist_en[3]),
    .bist_men  (cap_bist_men[3]),
    .bist_wen  (cap_bist_wen[3]),
    .bist_ren  (cap_bist_ren[3]),
    .bist_addr (cap_bist_addr[3]),
    .bist_din  (cap_bist_din[3])
  );

endmodule
