// ---------------------------------------------------------------------------
// quad_fit.sv  Quadrant fitter partition
// ---------------------------------------------------------------------------
module quad_fit #(
  parameter int ROADS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [263:0] seg,
  output logic [104:0] cand,

  input  logic         cfg_sel,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched by the flow, so the inputs stay open here
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [15:0][2:0][15:0] inverse;
  logic [ROADS-1:0][3:0]  road;
  logic [5:0][7:0]        dscale;
  logic [1:0][7:0]        zscale;
  logic [8:0]             zlim;
  logic                   run;

  qf_config #(
    .ROADS (ROADS)
  ) u_config (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cfg_sel   (cfg_sel),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .inverse   (inverse),
    .road      (road),
    .dscale    (dscale),
    .zscale    (zscale),
    .zlim      (zlim),
    .run       (run)
  );

  // ---------------------------------------------------------------------------
  // Segments (P1, P2) and delay lines
  // ---------------------------------------------------------------------------
  logic [7:0][13:0] phi_p2;
  logic [7:0]       valid_p2;
  logic [7:0][13:0] phi_p5;
  logic [7:0]       valid_p5;
  logic [7:0][13:0] phi_p6;
  logic [7:0]       valid_p6;
  logic [7:0]       valid_p7;
  logic [3:0][13:0] stereo_phi_p7;
  logic [7:0]       valid_p8;
  logic [7:0][13:0] phi_p9;
  logic [7:0][7:0]  drift_p9;
  logic [3:0]       stereo_valid_p9;

  qf_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .seg             (seg),
    .dscale          (dscale),
    .phi_p2          (phi_p2),
    .valid_p2        (valid_p2),
    .phi_p5          (phi_p5),
    .valid_p5        (valid_p5),
    .phi_p6          (phi_p6),
    .valid_p6        (valid_p6),
    .valid_p7        (valid_p7),
    .stereo_phi_p7   (stereo_phi_p7),
    .valid_p8        (valid_p8),
    .phi_p9          (phi_p9),
    .drift_p9        (drift_p9),
    .stereo_valid_p9 (stereo_valid_p9)
  );

  // ---------------------------------------------------------------------------
  // Roads (P3 to P8)
  // ---------------------------------------------------------------------------
  logic [ROADS-1:0][2:0]       hits;
  logic [ROADS-1:0][11:0]      residual;
  logic [ROADS-1:0][20:0]      a;
  logic [ROADS-1:0][19:0]      b;
  logic [ROADS-1:0][3:0][15:0] stereo_dphi;

  for (genvar j = 0; j < ROADS; j++) begin : g_road
    qf_road u_road (
      .clk           (clk),
      .rst_n         (rst_n),
      .select        (road[j]),
      .inverse       (inverse),
      .phi_p2        (phi_p2),
      .valid_p2      (valid_p2),
      .phi_p5        (phi_p5),
      .valid_p5      (valid_p5),
      .phi_p6        (phi_p6),
      .valid_p6      (valid_p6),
      .valid_p7      (valid_p7),
      .stereo_phi_p7 (stereo_phi_p7),
      .hits          (hits[j]),
      .residual      (residual[j]),
      .a             (a[j]),
      .b             (b[j]),
      .stereo_dphi   (stereo_dphi[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Selection (P9)
  // ---------------------------------------------------------------------------
  logic             eligible_p9;
  logic [3:0]       select_p9;
  logic [3:0]       mask_p9;
  logic [11:0]      residual_p9;
  logic [20:0]      a_p9;
  logic [19:0]      b_p9;
  logic [3:0][15:0] stereo_dphi_p9;

  qf_select #(
    .ROADS (ROADS)
  ) u_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .road           (road),
    .valid_p8       (valid_p8),
    .hits           (hits),
    .residual       (residual),
    .a              (a),
    .b              (b),
    .stereo_dphi    (stereo_dphi),
    .eligible_p9    (eligible_p9),
    .select_p9      (select_p9),
    .mask_p9        (mask_p9),
    .residual_p9    (residual_p9),
    .a_p9           (a_p9),
    .b_p9           (b_p9),
    .stereo_dphi_p9 (stereo_dphi_p9)
  );

  // ---------------------------------------------------------------------------
  // Winner fields (P10, P11)
  // ---------------------------------------------------------------------------
  logic [13:0] intercept;
  logic [1:0]  smask;
  logic [9:0]  zorig;
  logic [7:0]  event_time;
  logic [11:0] sd;
  logic [15:0] su;
  logic [13:0] sq;

  qf_stereo u_stereo (
    .clk      (clk),
    .zscale   (zscale),
    .zlim     (zlim),
    .dphi_p9  (stereo_dphi_p9),
    .valid_p9 (stereo_valid_p9),
    .smask    (smask),
    .zorig    (zorig)
  );

  qf_time u_time (
    .clk        (clk),
    .drift_p9   (drift_p9),
    .select_p9  (select_p9),
    .mask_p9    (mask_p9),
    .event_time (event_time)
  );

  qf_line u_line (
    .clk          (clk),
    .phi_p9       (phi_p9),
    .select_p9    (select_p9),
    .mask_p9      (mask_p9),
    .a_p9         (a_p9),
    .intercept    (intercept),
    .sd           (sd),
    .su           (su),
    .sq           (sq)
  );

  qf_pack u_pack (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .eligible_p9  (eligible_p9),
    .mask_p9      (mask_p9),
    .residual_p9  (residual_p9),
    .intercept    (intercept),
    .b_p9         (b_p9),
    .event_time   (event_time),
    .smask        (smask),
    .zorig        (zorig),
    .sd           (sd),
    .su           (su),
    .sq           (sq),
    .cand         (cand)
  );

endmodule
