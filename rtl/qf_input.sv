// ---------------------------------------------------------------------------
// qf_input.sv  Input register, drift correction and segment delays
// ---------------------------------------------------------------------------
module qf_input (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [263:0]        seg,
  input  logic [5:0][7:0]     dscale,

  output logic [7:0][13:0]    phi_p2,
  output logic [7:0]          valid_p2,
  output logic [7:0][13:0]    phi_p5,
  output logic [7:0]          valid_p5,
  output logic [7:0][13:0]    phi_p6,
  output logic [7:0]          valid_p6,
  output logic [7:0]          valid_p7,
  output logic [3:0][13:0]    stereo_phi_p7,
  output logic [7:0]          valid_p8,
  output logic [7:0][13:0]    phi_p9,
  output logic [7:0][7:0]     drift_p9,
  output logic [3:0]          stereo_valid_p9
);

  // ---------------------------------------------------------------------------
  // P1 input register
  // ---------------------------------------------------------------------------
  logic [11:0]       valid_p1;
  logic [11:0]       side_p1;
  logic [11:0][7:0]  drift_p1;
  logic [11:0][11:0] azimuth_p1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p1 <= '0;
    end else begin
      for (int k = 0; k < 12; k++) begin
        valid_p1[k] <= seg[22 * k + 21];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      side_p1[k]    <= seg[22 * k + 20];
      drift_p1[k]   <= seg[22 * k + 12 +: 8];
      azimuth_p1[k] <= seg[22 * k +: 12];
    end
  end

  // ---------------------------------------------------------------------------
  // P2 drift correction
  // ---------------------------------------------------------------------------
  // Both signs share one adder on the 1/64 LSB scale. With p the drift
  // product, azimuth - floor(p / 64) equals floor((64 * azimuth + ~p + 64) / 64).
  logic [15:0] drift_product [12];
  logic [19:0] scaled_sum [12];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      drift_product[k] = drift_p1[k] * dscale[k / 2];
      scaled_sum[k]    = {2'b00, azimuth_p1[k], 6'b000000}
                       + (20'(drift_product[k]) ^ {20{~side_p1[k]}})
                       + (side_p1[k] ? 20'd0 : 20'd64);
    end
  end

  logic [11:0]       segment_valid_p2;
  logic [11:0][13:0] segment_phi_p2;
  logic [7:0][7:0]   drift_p2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid_p2 <= '0;
    end else begin
      segment_valid_p2 <= valid_p1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      segment_phi_p2[k] <= scaled_sum[k][19:6];
    end
    for (int k = 0; k < 8; k++) begin
      drift_p2[k] <= drift_p1[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Segment delay lines
  // ---------------------------------------------------------------------------
  // Axial phi and valid are tapped by every road, so one shared copy per
  // segment replaces a copy per road.
  logic [7:0][13:0] axial_phi   [3:9];
  logic [3:0][13:0] stereo_phi  [3:7];
  logic [7:0][7:0]  axial_drift [3:9];
  logic [7:0]       axial_valid [3:8];
  logic [3:0]       stereo_valid [3:9];

  always_ff @(posedge clk) begin
    axial_phi[3]   <= segment_phi_p2[7:0];
    stereo_phi[3]  <= segment_phi_p2[11:8];
    axial_drift[3] <= drift_p2;
    for (int s = 4; s <= 9; s++) begin
      axial_phi[s]   <= axial_phi[s - 1];
      axial_drift[s] <= axial_drift[s - 1];
    end
    for (int s = 4; s <= 7; s++) begin
      stereo_phi[s] <= stereo_phi[s - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 3; s <= 8; s++) begin
        axial_valid[s] <= '0;
      end
      for (int s = 3; s <= 9; s++) begin
        stereo_valid[s] <= '0;
      end
    end else begin
      axial_valid[3]  <= segment_valid_p2[7:0];
      stereo_valid[3] <= segment_valid_p2[11:8];
      for (int s = 4; s <= 8; s++) begin
        axial_valid[s] <= axial_valid[s - 1];
      end
      for (int s = 4; s <= 9; s++) begin
        stereo_valid[s] <= stereo_valid[s - 1];
      end
    end
  end

  assign phi_p2          = segment_phi_p2[7:0];
  assign valid_p2        = segment_valid_p2[7:0];
  assign phi_p5          = axial_phi[5];
  assign valid_p5        = axial_valid[5];
  assign phi_p6          = axial_phi[6];
  assign valid_p6        = axial_valid[6];
  assign valid_p7        = axial_valid[7];
  assign stereo_phi_p7   = stereo_phi[7];
  assign valid_p8        = axial_valid[8];
  assign phi_p9          = axial_phi[9];
  assign drift_p9        = axial_drift[9];
  assign stereo_valid_p9 = stereo_valid[9];

endmodule
