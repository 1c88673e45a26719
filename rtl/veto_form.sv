// ---------------------------------------------------------------------------
// veto_form.sv  Veto word output register
// ---------------------------------------------------------------------------
module veto_form (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        cosmic_a,
  input  logic        cosmic_b,
  input  logic        asym_a,
  input  logic        asym_b,
  input  logic        background,
  input  logic [3:0]  cand_valid,
  input  logic [3:0]  z_valid,

  output logic [15:0] veto
);

  logic [4:0]  flags;
  logic [15:0] word;

  assign flags = {background, asym_b, asym_a, cosmic_b, cosmic_a};
  assign word  = {z_valid, cand_valid, cand_valid[1] & cand_valid[3], cand_valid[0] & cand_valid[2], |flags, flags};

  // The word is forced to its idle value while run is 0, which also keeps an
  // unloaded line memory away from the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto <= 16'b0;
    end else begin
      veto <= word & {16{run}};
    end
  end

endmodule
