// ------------------------------------------------------------------
// bank_ctrl.sv  Tap set store and load through the bank SRAMs
// ------------------------------------------------------------------

module bank_ctrl
  import korcula_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              scan_en,
  input  logic              clear_valid,
  input  logic              decision,
  input  logic [1:0]        decision_op,
  input  logic [1:0]        decision_out_ant,
  input  logic [1:0]        decision_in_ant,
  input  logic [7:0]        err_avg,
  input  logic [7:0]        cfg_bad_thr,
  input  logic [255:0]      swap_taps,
  output logic              swap_store,
  output logic              swap_load,
  output logic [3:0]        swap_word,
  output logic [255:0]      swap_data,
  output logic              busy,
  output logic [7:0]        set_valid,
  output logic [7:0]        swap_count,
  output logic [3:0]        bank_men,
  output logic [3:0]        bank_wen,
  output logic [3:0]        bank_ren,
  output logic [3:0][7:0]   bank_addr,
  output logic [3:0][63:0]  bank_din,
  input  logic [3:0][63:0]  bank_dout
);

  // one word per tap of a lane, two cycles of read latency
  localparam int WORDS      = 10;
  localparam int LOAD_FIRST = WORDS;
  localparam int LOAD_LAST  = 2 * WORDS + 1;

  logic       start;
  logic       op_clk;
  logic       is_swap_q;
  logic       use_default_q;
  logic [2:0] store_set_q;
  logic [2:0] load_set_q;
  logic [2:0] store_set;
  logic [2:0] load_set;
  logic       use_default;
  logic [4:0] count_q;
  logic       store_phase;
  logic       read_phase;
  logic       write_phase;
  logic       store_done;
  logic       load_done;
  logic [3:0] word;

  assign start = decision && !clear && !busy && (decision_op != BANK_OP_NONE);

  // set 2a is the working and 2a + 1 the fallback set of antenna a
  always_comb begin
    store_set   = {decision_out_ant, decision_op == BANK_OP_REFRESH};
    load_set    = {decision_in_ant, !set_valid[{decision_in_ant, 1'b0}]};
    use_default = !set_valid[{decision_in_ant, 1'b0}] && !set_valid[{decision_in_ant, 1'b1}];
  end

  // operation, held for the window
  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      is_swap_q     <= 1'b0;
      use_default_q <= 1'b0;
      store_set_q   <= '0;
      load_set_q    <= '0;
    end else begin
      is_swap_q     <= (decision_op == BANK_OP_SWAP);
      use_default_q <= use_default;
      store_set_q   <= store_set;
      load_set_q    <= load_set;
    end
  end

  // sequence: store, then read with two cycles of latency into the taps
  assign store_phase = busy && (count_q < 5'(LOAD_FIRST));
  assign read_phase  = busy && !store_phase && (count_q < 5'(LOAD_FIRST + WORDS));
  assign write_phase = busy && (count_q >= 5'(LOAD_FIRST + 2));
  assign store_done  = store_phase && (count_q == 5'(WORDS - 1));
  assign load_done   = busy && (count_q == 5'(LOAD_LAST));
  assign word        = store_phase ? count_q[3:0] : 4'(count_q - 5'(LOAD_FIRST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      count_q <= '0;
    end else if (clear) begin
      busy    <= 1'b0;
      count_q <= '0;
    end else if (start) begin
      busy    <= 1'b1;
      count_q <= '0;
    end else if ((store_done && !is_swap_q) || load_done) begin
      busy    <= 1'b0;
      count_q <= '0;
    end else if (busy) begin
      count_q <= count_q + 5'd1;
    end
  end

  // SRAM ports, the same word address in all four banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_men[b]  = store_phase || (read_phase && !use_default_q);
      bank_wen[b]  = store_phase;
      bank_ren[b]  = read_phase && !use_default_q;
      bank_addr[b] = {1'b0, store_phase ? store_set_q : load_set_q, word};
      bank_din[b]  = swap_taps[64 * b +: 64];
    end
  end

  // tap words: word k is read at count k and written at count 12 + k
  assign swap_store = store_phase;
  assign swap_load  = write_phase;
  assign swap_word  = store_phase ? count_q[3:0] : 4'(count_q - 5'(LOAD_FIRST + 2));

  // The default set is unity at tap 0, the last entry of lane 0.
  always_comb begin
    if (use_default_q) begin
      swap_data = '0;
      if (count_q == 5'(LOAD_LAST)) begin
        swap_data[15:0] = 16'd16384;
      end
    end else begin
      swap_data = bank_dout;
    end
  end

  // valid flags: cleared at the start of a store, set when it completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= '0;
    end else if (clear_valid) begin
      set_valid <= '0;
    end else if (start) begin
      set_valid[store_set] <= 1'b0;
    end else if (store_done && (!is_swap_q || (err_avg <= cfg_bad_thr))) begin
      set_valid[store_set_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_count <= '0;
    end else if (start && (decision_op == BANK_OP_SWAP)) begin
      swap_count <= swap_count + 8'd1;
    end
  end

endmodule
