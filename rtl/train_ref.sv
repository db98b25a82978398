// ------------------------------------------------------------------
// train_ref.sv  Known reference symbols of a segment
// ------------------------------------------------------------------

module train_ref (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       take,
  input  logic [9:0] index,
  input  logic       fs_train,
  input  logic       fs_sign,
  output logic       known,
  output logic       known_pos,
  output logic       train_zone
);

  // first bits of ATSC A/53 Part 2, bit k in position k
  localparam logic [8:0] PN511_START = 9'b010000000;
  localparam logic [5:0] PN63_START  = 6'b100111;

  logic [8:0] pn511_q;
  logic [5:0] pn63_q;
  logic [8:0] pn511_now;
  logic [5:0] pn63_now;
  logic       pn63_restart;
  logic       sync_zone;
  logic       pn511_zone;
  logic       sign_zone;
  logic       sync_pos;
  logic       train_pos;

  // segment zones
  assign sync_zone    = (index < 10'd4);
  assign train_zone   = (index >= 10'd68) && (index <= 10'd703);
  assign pn511_zone   = (index <= 10'd514);
  assign sign_zone    = (index >= 10'd578) && (index <= 10'd640);
  assign pn63_restart = (index == 10'd515) || (index == 10'd578) || (index == 10'd641);

  // sequence windows
  assign pn511_now = (index == 10'd4) ? PN511_START : pn511_q;
  assign pn63_now  = pn63_restart ? PN63_START : pn63_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pn511_q <= PN511_START;
      pn63_q  <= PN63_START;
    end else if (clear) begin
      pn511_q <= PN511_START;
      pn63_q  <= PN63_START;
    end else if (take) begin
      pn511_q <= {pn511_now[7] ^ pn511_now[6] ^ pn511_now[4] ^ pn511_now[3] ^ pn511_now[1] ^ pn511_now[0],
                  pn511_now[8:1]};
      pn63_q  <= {pn63_now[1] ^ pn63_now[0], pn63_now[5:1]};
    end
  end

  // reference sign, +5 when set
  assign sync_pos  = (index == 10'd0) || (index == 10'd3);
  assign train_pos = pn511_zone ? pn511_now[0]
                   : sign_zone  ? !(pn63_now[0] ^ fs_sign)
                   : pn63_now[0];

  assign known     = sync_zone || (fs_train && train_zone);
  assign known_pos = sync_zone ? sync_pos : train_pos;

endmodule
