// ---------------------------------------------------------------------------
// qf_line.sv  Straight-line partial sums about the intercept
// ---------------------------------------------------------------------------
module qf_line (
  input  logic             clk,
  input  logic [7:0][13:0] phi_p9,
  input  logic [3:0]       select_p9,
  input  logic [3:0]       mask_p9,
  input  logic [20:0]      a_p9,

  output logic [13:0]      intercept,
  output logic [11:0]      sd,
  output logic [15:0]      su,
  output logic [13:0]      sq
);

  // ---------------------------------------------------------------------------
  // P10 intercept and offsets
  // ---------------------------------------------------------------------------
  logic signed [17:0] rounded;

  assign rounded = 18'((22'(signed'(a_p9)) + 22'sd8) >>> 4);

  always_comb begin
    if (rounded > 18'sd8191) begin
      intercept = 14'sd8191;
    end else if (rounded < -18'sd8192) begin
      intercept = -14'sd8192;
    end else begin
      intercept = rounded[13:0];
    end
  end

  logic signed [9:0] offset [4];

  always_comb begin
    for (int L = 0; L < 4; L++) begin
      logic signed [14:0] difference;
      difference = 15'(signed'(phi_p9[2 * L + select_p9[L]])) - 15'(signed'(intercept));
      if (!mask_p9[L]) begin
        offset[L] = '0;
      end else if (difference > 15'sd511) begin
        offset[L] = 10'sd511;
      end else if (difference < -15'sd512) begin
        offset[L] = -10'sd512;
      end else begin
        offset[L] = difference[9:0];
      end
    end
  end

  logic signed [9:0] offset_p10 [4];

  always_ff @(posedge clk) begin
    for (int L = 0; L < 4; L++) begin
      offset_p10[L] <= offset[L];
    end
  end

  // ---------------------------------------------------------------------------
  // Partial sums
  // ---------------------------------------------------------------------------
  // u is 21, 13, 9 and 7 for A0 to A3
  logic signed [15:0] o0;
  logic signed [15:0] o1;
  logic signed [15:0] o2;
  logic signed [15:0] o3;

  assign o0 = 16'(offset_p10[0]);
  assign o1 = 16'(offset_p10[1]);
  assign o2 = 16'(offset_p10[2]);
  assign o3 = 16'(offset_p10[3]);

  assign sd = 12'(o0 + o1 + o2 + o3);
  assign su = (o0 <<< 4) + (o0 <<< 2) + o0 + (o1 <<< 3) + (o1 <<< 2) + o1 + (o2 <<< 3) + o2 + (o3 <<< 3) - o3;

  // Only offsets within -128 .. 127 can keep the sum of squares below 16384,
  // so the squares are 7-bit folded arrays on the complement of negative
  // offsets, as in the circle residual, and a larger offset forces saturation.
  logic [3:0]  offset_large;
  logic [16:0] square_sum;

  always_comb begin
    square_sum = '0;
    for (int L = 0; L < 4; L++) begin
      logic       sign;
      logic [6:0] folded;
      offset_large[L] = (offset_p10[L][9:7] != 3'b000) && (offset_p10[L][9:7] != 3'b111);
      sign            = offset_p10[L][7];
      folded          = offset_p10[L][6:0] ^ {7{sign}};
      for (int i = 0; i < 7; i++) begin
        square_sum = square_sum + (17'(folded[i]) << (2 * i));
        for (int j = 0; j < 7; j++) begin
          if (j > i) begin
            square_sum = square_sum + (17'(folded[i] & folded[j]) << (i + j + 1));
          end
        end
      end
      square_sum = square_sum + (17'({folded, 1'b1}) & {17{sign}});
    end
  end

  assign sq = ((|offset_large) || square_sum > 17'd16383) ? 14'd16383 : square_sum[13:0];

endmodule
