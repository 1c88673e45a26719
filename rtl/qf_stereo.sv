// ---------------------------------------------------------------------------
// qf_stereo.sv  Stereo z, pair choice and z origin
// ---------------------------------------------------------------------------
module qf_stereo (
  input  logic            clk,
  input  logic [1:0][7:0] zscale,
  input  logic [8:0]      zlim,
  input  logic [3:0][15:0] dphi_p9,
  input  logic [3:0]      valid_p9,

  output logic [1:0]      smask,
  output logic [9:0]      zorig
);

  // ---------------------------------------------------------------------------
  // P10 z and range check
  // ---------------------------------------------------------------------------
  logic signed [10:0] z [4];
  logic [3:0]         good;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [23:0] product;
      logic signed [15:0] shifted;
      product = signed'(dphi_p9[i]) * signed'({1'b0, zscale[i / 2]});
      shifted = 16'(product >>> 8);
      if (shifted > 16'sd1023) begin
        z[i] = 11'sd1023;
      end else if (shifted < -16'sd1024) begin
        z[i] = -11'sd1024;
      end else begin
        z[i] = shifted[10:0];
      end

      // For negative z, |z| <= zlim is the same as ~z < zlim
      if (z[i][10]) begin
        good[i] = valid_p9[i] && (~z[i][9:0] < 10'(zlim));
      end else begin
        good[i] = valid_p9[i] && (z[i][9:0] <= 10'(zlim));
      end
    end
  end

  logic signed [10:0] z_p10 [4];
  logic [3:0]         good_p10;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      z_p10[i] <= z[i];
    end
    good_p10 <= good;
  end

  // ---------------------------------------------------------------------------
  // Pair choice
  // ---------------------------------------------------------------------------
  // Pairs in priority order: (8, 10), (8, 11), (9, 10), (9, 11)
  localparam logic [3:0] FIRST  = 4'b1100;
  localparam logic [3:0] SECOND = 4'b1010;

  logic [3:0]         pair_good;
  logic [3:0][10:0]   distance;
  logic signed [9:0]  origin [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic signed [10:0] zp;
      logic signed [10:0] zq;
      logic signed [11:0] difference;
      logic signed [12:0] extrapolated;
      zp           = z_p10[{1'b0, FIRST[n]}];
      zq           = z_p10[{1'b1, SECOND[n]}];
      pair_good[n] = good_p10[{1'b0, FIRST[n]}] & good_p10[{1'b1, SECOND[n]}];
      difference   = 12'(zp) - 12'(zq);
      distance[n]  = difference[11] ? 11'(-difference) : 11'(difference);
      extrapolated = (13'(zp) <<< 1) - 13'(zq);
      if (extrapolated > 13'sd511) begin
        origin[n] = 10'sd511;
      end else if (extrapolated < -13'sd512) begin
        origin[n] = -10'sd512;
      end else begin
        origin[n] = extrapolated[9:0];
      end
    end
  end

  // The first pair with the least distance wins, so a later pair must be
  // strictly nearer than an earlier one.
  logic [15:0]     nearer;
  logic [3:0]      chosen;

  always_comb begin
    nearer = '0;
    for (int m = 0; m < 4; m++) begin
      for (int n = 0; n < 4; n++) begin
        if (n > m) begin
          nearer[4 * m + n] = distance[m] <= distance[n];
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      chosen[n] = pair_good[n];
      for (int m = 0; m < 4; m++) begin
        if (m < n) begin
          chosen[n] = chosen[n] & (~pair_good[m] | ~nearer[4 * m + n]);
        end else if (m > n) begin
          chosen[n] = chosen[n] & (~pair_good[m] | nearer[4 * n + m]);
        end
      end
    end
  end

  always_comb begin
    zorig = '0;
    for (int n = 0; n < 4; n++) begin
      zorig = zorig | ({10{chosen[n]}} & origin[n]);
    end
  end

  assign smask = {good_p10[3] | good_p10[2], good_p10[1] | good_p10[0]};

endmodule
