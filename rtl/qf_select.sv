// ---------------------------------------------------------------------------
// qf_select.sv  Road ranking and winner multiplexer
// ---------------------------------------------------------------------------
module qf_select #(
  parameter int ROADS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [ROADS-1:0][3:0]       road,
  input  logic [7:0]                  valid_p8,

  input  logic [ROADS-1:0][2:0]       hits,
  input  logic [ROADS-1:0][11:0]      residual,
  input  logic [ROADS-1:0][20:0]      a,
  input  logic [ROADS-1:0][19:0]      b,
  input  logic [ROADS-1:0][3:0][15:0] stereo_dphi,

  output logic                        eligible_p9,
  output logic [3:0]                  select_p9,
  output logic [3:0]                  mask_p9,
  output logic [11:0]                 residual_p9,
  output logic [20:0]                 a_p9,
  output logic [19:0]                 b_p9,
  output logic [3:0][15:0]            stereo_dphi_p9
);

  // ---------------------------------------------------------------------------
  // All-pairs ranking
  // ---------------------------------------------------------------------------
  // Eligibility is implied by the hit count (three or four hits), so the key
  // is the count followed by the inverted residual. Lower road numbers win
  // ties.
  logic [ROADS-1:0][14:0] key;
  logic [ROADS-1:0]       eligible;

  always_comb begin
    for (int j = 0; j < ROADS; j++) begin
      key[j]      = {hits[j], ~residual[j]};
      eligible[j] = hits[j] >= 3'd3;
    end
  end

  logic [ROADS*ROADS-1:0] beats;
  logic [ROADS-1:0]       winner;

  always_comb begin
    beats = '0;
    for (int i = 0; i < ROADS; i++) begin
      for (int j = 0; j < ROADS; j++) begin
        if (j > i) begin
          beats[i * ROADS + j] = key[i] >= key[j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < ROADS; j++) begin
      winner[j] = 1'b1;
      for (int i = 0; i < ROADS; i++) begin
        if (i < j) begin
          winner[j] = winner[j] & ~beats[i * ROADS + j];
        end else if (i > j) begin
          winner[j] = winner[j] & beats[j * ROADS + i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Winner multiplexer
  // ---------------------------------------------------------------------------
  logic                eligible_w;
  logic [3:0]          select_w;
  logic [11:0]         residual_w;
  logic [20:0]         a_w;
  logic [19:0]         b_w;
  logic [3:0][15:0]    dphi_w;

  always_comb begin
    eligible_w  = 1'b0;
    select_w    = '0;
    residual_w  = '0;
    a_w         = '0;
    b_w         = '0;
    dphi_w      = '0;
    for (int j = 0; j < ROADS; j++) begin
      eligible_w  = eligible_w | (winner[j] & eligible[j]);
      select_w    = select_w | ({4{winner[j]}} & road[j]);
      residual_w  = residual_w | ({12{winner[j]}} & residual[j]);
      a_w         = a_w | ({21{winner[j]}} & a[j]);
      b_w         = b_w | ({20{winner[j]}} & b[j]);
      dphi_w      = dphi_w | ({64{winner[j]}} & stereo_dphi[j]);
    end
  end

  logic [3:0] mask_w;

  always_comb begin
    for (int L = 0; L < 4; L++) begin
      mask_w[L] = valid_p8[2 * L + select_w[L]];
    end
  end

  // ---------------------------------------------------------------------------
  // P9 register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_p9 <= 1'b0;
    end else begin
      eligible_p9 <= eligible_w;
    end
  end

  always_ff @(posedge clk) begin
    select_p9      <= select_w;
    mask_p9        <= mask_w;
    residual_p9    <= residual_w;
    a_p9           <= a_w;
    b_p9           <= b_w;
    stereo_dphi_p9 <= dphi_w;
  end

endmodule
