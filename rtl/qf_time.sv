// ---------------------------------------------------------------------------
// qf_time.sv  Event time of the winning road
// ---------------------------------------------------------------------------
module qf_time (
  input  logic           clk,
  input  logic [7:0][7:0] drift_p9,
  input  logic [3:0]     select_p9,
  input  logic [3:0]     mask_p9,

  output logic [7:0]     event_time
);

  // Layers without a hit count as 255
  logic [3:0][7:0] drift;

  always_comb begin
    for (int L = 0; L < 4; L++) begin
      drift[L] = mask_p9[L] ? drift_p9[2 * L + select_p9[L]] : 8'd255;
    end
  end

  // Earliest drift time
  logic [7:0] lower01;
  logic [7:0] lower23;

  assign lower01 = (drift[1] < drift[0]) ? drift[1] : drift[0];
  assign lower23 = (drift[3] < drift[2]) ? drift[3] : drift[2];

  always_ff @(posedge clk) begin
    event_time <= (lower23 < lower01) ? lower23 : lower01;
  end

endmodule
