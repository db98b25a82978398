// ------------------------------------------------------------------
// bank_ctrl_tb.sv  Bank store and load sequence, count by count
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module bank_ctrl_tb;

  import korcula_pkg::*;

  localparam real PERIOD    = 10.0;
  localparam int  LANES     = 13;
  localparam int  WORDS     = 10;
  localparam int  STORE_END = 9;
  localparam int  LOAD_END  = 21;
  localparam int  BAD_THR   = 96;

  // ================================================================
  // Clock, stimulus and the unit under test
  // ================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  logic              clear;
  logic              decision;
  logic [1:0]        decision_op;
  logic [1:0]        decision_out_ant;
  logic [1:0]        decision_in_ant;
  logic [7:0]        err_avg;
  logic [255:0]      swap_taps;
  logic              swap_store;
  logic              swap_load;
  logic [3:0]        swap_word;
  logic [255:0]      swap_data;
  logic              busy;
  logic [7:0]        set_valid;
  logic [7:0]        swap_count;
  logic [3:0]        bank_men;
  logic [3:0]        bank_wen;
  logic [3:0]        bank_ren;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][63:0]  bank_din;
  logic [3:0][63:0]  bank_dout;

  bank_ctrl dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .scan_en          (1'b0),
    .clear_valid      (1'b0),
    .decision         (decision),
    .decision_op      (decision_op),
    .decision_out_ant (decision_out_ant),
    .decision_in_ant  (decision_in_ant),
    .err_avg          (err_avg),
    .cfg_bad_thr      (8'(BAD_THR)),
    .swap_taps        (swap_taps),
    .swap_store       (swap_store),
    .swap_load        (swap_load),
    .swap_word        (swap_word),
    .swap_data        (swap_data),
    .busy             (busy),
    .set_valid        (set_valid),
    .swap_count       (swap_count),
    .bank_men         (bank_men),
    .bank_wen         (bank_wen),
    .bank_ren         (bank_ren),
    .bank_addr        (bank_addr),
    .bank_din         (bank_din),
    .bank_dout        (bank_dout)
  );

  // bank SRAMs with the wrapper's two cycles of read latency
  logic [63:0] memory [4][256];
  logic [63:0] macro_out [4];

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_men[b] && bank_wen[b]) begin
        memory[b][bank_addr[b]] <= bank_din[b];
      end else if (bank_men[b] && bank_ren[b]) begin
        macro_out[b] <= memory[b][bank_addr[b]];
      end
      bank_dout[b] <= macro_out[b];
    end
  end

  // the lanes' taps, read at the word the store asks for
  logic [255:0] rows [WORDS];

  always_comb begin
    swap_taps = (swap_word < 4'(WORDS)) ? rows[swap_word] : '0;
  end

  // ================================================================
  // Checks
  // ================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // ================================================================
  // Reference: sets, flags and the count of the operation
  // ================================================================

  // set 2a is the working and 2a + 1 the fallback set of antenna a
  bit           m_busy;
  int           m_count;
  bit           m_swap;
  int           m_store_set;
  int           m_load_set;
  bit           m_valid [8];
  int           m_swaps;
  logic [255:0] m_sets [8][WORDS];
  logic [7:0]   m_addr [8][WORDS];
  string        m_name;

  function automatic logic [255:0] default_row(input int w);
    logic [255:0] row = '0;
    if (w == WORDS - 1) row[15:0] = 16'd16384;
    return row;
  endfunction

  function automatic void new_taps();
    for (int w = 0; w < WORDS; w++) begin
      rows[w] = '0;
      for (int l = 0; l < LANES; l++) rows[w][16 * l +: 16] = 16'($urandom);
    end
  endfunction

  function automatic logic [7:0] valid_flags();
    logic [7:0] flags;
    for (int s = 0; s < 8; s++) flags[s] = m_valid[s];
    return flags;
  endfunction

  // ================================================================
  // One cycle: outputs at this count, then the model across the edge
  // ================================================================

  task automatic tick(input bit decide, input int op, input int out_ant, input int in_ant, input bit clear_now);
    bit    store;
    bit    read;
    bit    load;
    bit    start;
    int    k;
    string at;

    decision         = decide;
    decision_op      = 2'(op);
    decision_out_ant = 2'(out_ant);
    decision_in_ant  = 2'(in_ant);
    clear            = clear_now;
    #0.1;

    store = m_busy && m_count <= STORE_END;
    read  = m_busy && m_swap && m_count >= WORDS && m_count < 2 * WORDS;
    load  = m_busy && m_swap && m_count >= WORDS + 2 && m_count <= LOAD_END;
    at    = m_busy ? $sformatf("%s count %0d", m_name, m_count) : "idle";

    // control
    check(busy == m_busy, $sformatf("%s: busy %0d, expected %0d", at, busy, m_busy));
    check(swap_store == store, $sformatf("%s: swap_store %0d, expected %0d", at, swap_store, store));
    check(swap_load == load, $sformatf("%s: swap_load %0d, expected %0d", at, swap_load, load));
    check(set_valid == valid_flags(), $sformatf("%s: set_valid %b, expected %b", at, set_valid, valid_flags()));
    check(int'(swap_count) == m_swaps, $sformatf("%s: swap_count %0d, expected %0d", at, swap_count, m_swaps));

    // bank ports
    for (int b = 0; b < 4; b++) begin
      check(bank_addr[b] == bank_addr[0], $sformatf("%s: bank %0d address %0d, bank 0 %0d", at, b, bank_addr[b], bank_addr[0]));
    end
    if (store) begin
      k = m_count;
      check(int'(swap_word) == k, $sformatf("%s: store word %0d, expected %0d", at, swap_word, k));
      check(bank_men == 4'hf && bank_wen == 4'hf, $sformatf("%s: store enables men %b wen %b", at, bank_men, bank_wen));
      check(int'(bank_addr[0][3:0]) == k, $sformatf("%s: store address %0d, word %0d", at, bank_addr[0], k));
      check(bank_din == rows[k], $sformatf("%s: stored data is not tap word %0d", at, k));
    end else if (read && m_load_set >= 0) begin
      k = m_count - WORDS;
      check(bank_men == 4'hf && bank_ren == 4'hf && bank_wen == 4'h0,
            $sformatf("%s: read enables men %b ren %b wen %b", at, bank_men, bank_ren, bank_wen));
      check(bank_addr[0] == m_addr[m_load_set][k],
            $sformatf("%s: read address %0d, set %0d word %0d was stored at %0d", at, bank_addr[0], m_load_set, k, m_addr[m_load_set][k]));
    end else if (read) begin
      check(bank_wen == 4'h0 && bank_men == bank_ren, $sformatf("%s: default read enables men %b ren %b wen %b", at, bank_men, bank_ren, bank_wen));
    end else begin
      check(bank_men == 4'h0 && bank_wen == 4'h0 && bank_ren == 4'h0,
            $sformatf("%s: bank enabled, men %b wen %b ren %b", at, bank_men, bank_wen, bank_ren));
    end

    // loaded word
    if (load) begin
      k = m_count - WORDS - 2;
      check(int'(swap_word) == k, $sformatf("%s: load word %0d, expected %0d", at, swap_word, k));
      if (m_load_set < 0) begin
        check(swap_data == default_row(k), $sformatf("%s: default word %0d is %h", at, k, swap_data[15:0]));
      end else begin
        check(swap_data == m_sets[m_load_set][k], $sformatf("%s: word %0d of set %0d not loaded", at, k, m_load_set));
      end
    end

    // across the edge
    start = decide && op != int'(BANK_OP_NONE) && !m_busy && !clear_now;
    if (store) begin
      m_sets[m_store_set][m_count] = rows[m_count];
      m_addr[m_store_set][m_count] = bank_addr[0];
    end
    if (clear_now) begin
      for (int w = 0; w < WORDS; w++) rows[w] = default_row(w);
    end else if (load) begin
      rows[k] = swap_data;
    end

    if (clear_now) begin
      m_busy  = 0;
      m_count = 0;
    end else if (start) begin
      m_busy      = 1;
      m_count     = 0;
      m_swap      = (op == int'(BANK_OP_SWAP));
      m_store_set = 2 * out_ant + (m_swap ? 0 : 1);
      m_load_set  = m_valid[2 * in_ant] ? 2 * in_ant : (m_valid[2 * in_ant + 1] ? 2 * in_ant + 1 : -1);
      m_name      = m_swap ? $sformatf("swap %0d to %0d", out_ant, in_ant) : $sformatf("refresh %0d", out_ant);
      m_valid[m_store_set] = 0;
      if (m_swap) m_swaps++;
    end else if (m_busy) begin
      if (m_count == STORE_END && (!m_swap || int'(err_avg) <= BAD_THR)) m_valid[m_store_set] = 1;
      if ((m_count == STORE_END && !m_swap) || m_count == LOAD_END) begin
        m_busy  = 0;
        m_count = 0;
      end else begin
        m_count++;
      end
    end

    @(posedge clk);
    @(negedge clk);
    decision = 1'b0;
    clear    = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick(0, 0, 0, 0, 0);
  endtask

  // one operation from its decision to idle; clear_at -1 for none,
  // intrude_at the count of a second decision that must be ignored
  task automatic operate(input int op, input int out_ant, input int in_ant, input int clear_at, input int intrude_at);
    int busy_cycles = 0;
    int last_count  = -1;
    bit cut         = 0;

    new_taps();
    tick(1, op, out_ant, in_ant, 0);
    while (m_busy) begin
      busy_cycles++;
      last_count = m_count;
      if (m_count == clear_at) begin
        cut = 1;
        tick(0, 0, 0, 0, 1);
      end else if (m_count == intrude_at) begin
        tick(1, int'(BANK_OP_SWAP), (out_ant + 1) % 4, (out_ant + 2) % 4, 0);
      end else begin
        tick(0, 0, 0, 0, 0);
      end
    end
    check(!busy, $sformatf("%s: busy after its end", m_name));

    // stored words in the SRAMs
    if (!cut || clear_at > STORE_END) begin
      for (int w = 0; w < WORDS; w++) begin
        for (int b = 0; b < 4; b++) begin
          check(memory[b][m_addr[m_store_set][w]] == m_sets[m_store_set][w][64 * b +: 64],
                $sformatf("%s: bank %0d holds the wrong word %0d", m_name, b, w));
        end
      end
    end

    // length of the operation
    if (cut) begin
      check(last_count == clear_at, $sformatf("%s: ended at count %0d, cut at %0d", m_name, last_count, clear_at));
      tick(1, op, out_ant, in_ant, 1);
      check(!busy, $sformatf("%s: decision started in a clear", m_name));
    end else if (op == int'(BANK_OP_SWAP)) begin
      check(last_count == LOAD_END && busy_cycles == LOAD_END + 1, $sformatf("%s: %0d busy cycles", m_name, busy_cycles));
    end else begin
      check(last_count == STORE_END && busy_cycles == STORE_END + 1, $sformatf("%s: %0d busy cycles", m_name, busy_cycles));
    end
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin
    clear            = 1'b0;
    decision         = 1'b0;
    decision_op      = '0;
    decision_out_ant = '0;
    decision_in_ant  = '0;
    err_avg          = 8'd40;
    m_busy           = 0;
    m_count          = 0;
    m_swaps          = 0;
    for (int s = 0; s < 8; s++) m_valid[s] = 0;
    for (int w = 0; w < WORDS; w++) rows[w] = default_row(w);

    // A two-state start at 0 would give the reset no falling edge.
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    // refresh, a swap with no valid set, then a swap back
    operate(int'(BANK_OP_REFRESH), 0, 0, -1, 4);
    check(m_valid[1], "refresh did not validate set 1");
    operate(int'(BANK_OP_SWAP), 0, 1, -1, 15);
    check(m_valid[0] && m_load_set < 0, "swap 0 to 1 did not store set 0 or loaded a set");
    operate(int'(BANK_OP_SWAP), 1, 0, -1, -1);
    check(m_load_set == 0, "swap 1 to 0 did not load set 0");

    // bad error: stored but not valid, then the fallback set loads
    err_avg = 8'(BAD_THR + 1);
    operate(int'(BANK_OP_SWAP), 0, 2, -1, -1);
    check(!m_valid[0], "set 0 stored with a bad error is valid");
    err_avg = 8'(BAD_THR);
    operate(int'(BANK_OP_SWAP), 2, 0, -1, -1);
    check(m_load_set == 1, "swap 2 to 0 did not load the fallback set 1");

    // no decision without an operation
    tick(1, int'(BANK_OP_NONE), 1, 2, 0);
    idle(2);

    // clear at count 12 keeps the flag set at count 9
    operate(int'(BANK_OP_SWAP), 0, 3, 12, -1);
    check(m_valid[0] && set_valid[0], "set 0 lost its flag to a clear at count 12");
    idle(2);

    // clear at count 5 leaves the flag cleared at the start
    operate(int'(BANK_OP_SWAP), 0, 1, 5, -1);
    check(!m_valid[0] && !set_valid[0], "set 0 valid after a clear at count 5");
    idle(2);

    // refresh cut, then back to back: a swap the cycle after a refresh
    operate(int'(BANK_OP_REFRESH), 1, 1, 5, -1);
    operate(int'(BANK_OP_REFRESH), 2, 2, -1, -1);
    operate(int'(BANK_OP_SWAP), 1, 2, -1, -1);
    check(m_load_set == 4, "swap 1 to 2 did not load set 4");
    idle(4);

    $display("set_valid %b, %0d swaps", set_valid, swap_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 5000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
