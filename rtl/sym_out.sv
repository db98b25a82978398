// ------------------------------------------------------------------
// sym_out.sv  Clock divider and soft-symbol output registers
// ------------------------------------------------------------------

module sym_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       clear_first,
  input  logic       scan_en,
  input  logic       sym_clk_in,
  input  logic       sym_rst_n,
  output logic       divider_q,
  input  logic       out_strobe,
  input  logic [7:0] out_soft,
  input  logic       out_valid,
  input  logic       out_seg,
  input  logic       out_field,
  output logic [7:0] sym_data,
  output logic       sym_valid,
  output logic       sym_seg,
  output logic       sym_field
);

  logic       hold_clk;
  logic [7:0] hold_soft_q;
  logic       hold_valid_q;
  logic       hold_seg_q;
  logic       hold_field_q;
  logic       pending_q;
  logic       present_clk;
  logic [7:0] present_soft_q;
  logic       present_valid_q;
  logic       present_seg_q;
  logic       present_field_q;
  logic [7:0] sym_data_q;
  logic       sym_valid_q;
  logic       sym_seg_q;
  logic       sym_field_q;

  // divide by two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // held symbol
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (out_strobe | clear_first),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_soft_q  <= 8'd0;
      hold_valid_q <= 1'b0;
      hold_seg_q   <= 1'b0;
      hold_field_q <= 1'b0;
    end else if (clear) begin
      hold_soft_q  <= 8'd0;
      hold_valid_q <= 1'b0;
      hold_seg_q   <= 1'b0;
      hold_field_q <= 1'b0;
    end else begin
      hold_soft_q  <= out_soft;
      hold_valid_q <= out_valid;
      hold_seg_q   <= out_seg;
      hold_field_q <= out_field;
    end
  end

  // The divided clock rises at core edges that end a cycle with
  // divider_q low. A held symbol stays pending until the next core edge
  // that ends a cycle with divider_q high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (clear) begin
      pending_q <= 1'b0;
    end else if (out_strobe) begin
      pending_q <= 1'b1;
    end else if (divider_q) begin
      pending_q <= 1'b0;
    end
  end

  // The presented symbol changes only where the divided clock falls, so
  // the output registers see it stable for a core cycle on both sides of
  // their edge, and a zero-delay simulation agrees with the layout.
  clock_gate u_present_gate (
    .clk         (clk),
    .enable      (divider_q),
    .test_enable (scan_en),
    .gated_clk   (present_clk)
  );

  always_ff @(posedge present_clk or negedge rst_n) begin
    if (!rst_n) begin
      present_soft_q  <= 8'd0;
      present_valid_q <= 1'b0;
      present_seg_q   <= 1'b0;
      present_field_q <= 1'b0;
    end else if (clear) begin
      present_soft_q  <= 8'd0;
      present_valid_q <= 1'b0;
      present_seg_q   <= 1'b0;
      present_field_q <= 1'b0;
    end else begin
      present_soft_q  <= hold_soft_q;
      present_valid_q <= pending_q & hold_valid_q;
      present_seg_q   <= pending_q & hold_seg_q;
      present_field_q <= pending_q & hold_field_q;
    end
  end

  // output registers
  always_ff @(posedge sym_clk_in or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      sym_data_q  <= 8'd0;
      sym_valid_q <= 1'b0;
      sym_seg_q   <= 1'b0;
      sym_field_q <= 1'b0;
    end else begin
      sym_data_q  <= present_soft_q;
      sym_valid_q <= present_valid_q;
      sym_seg_q   <= present_seg_q;
      sym_field_q <= present_field_q;
    end
  end

  assign sym_data  = sym_data_q;
  assign sym_valid = sym_valid_q;
  assign sym_seg   = sym_seg_q;
  assign sym_field = sym_field_q;

endmodule
