// ---------------------------------------------------------------------------
// qf_config.sv  Partition configuration registers and bus
// ---------------------------------------------------------------------------
module qf_config #(
  parameter int ROADS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   cfg_sel,
  input  logic                   cfg_we,
  input  logic [7:0]             cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  // No partition register is wider than 16 bits
  input  logic [31:0]            cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]            cfg_rdata,

  output logic [15:0][2:0][15:0] inverse,
  output logic [ROADS-1:0][3:0]  road,
  output logic [5:0][7:0]        dscale,
  output logic [1:0][7:0]        zscale,
  output logic [8:0]             zlim,
  output logic                   run
);

  // ---------------------------------------------------------------------------
  // Bus sampling
  // ---------------------------------------------------------------------------
  logic        sel_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
    end else begin
      sel_q <= cfg_sel;
    end
  end

  always_ff @(posedge clk) begin
    we_q    <= cfg_we;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata[15:0];
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic in_inverse;
  logic in_road;
  logic in_dscale;
  logic in_zscale;
  logic in_zlim;
  logic in_run;

  assign in_inverse = (addr_q[7:6] == 2'b00) && (addr_q[1:0] != 2'b11);
  assign in_road    = (addr_q[7:4] == 4'h4) && (32'(addr_q[3:0]) < ROADS);
  assign in_dscale  = (addr_q[7:3] == 5'b01010) && (addr_q[2:0] < 3'd6);
  assign in_zscale  = (addr_q[7:1] == 7'b0101100);
  assign in_zlim    = (addr_q == 8'h5A);
  assign in_run     = (addr_q == 8'hFF);

  logic write;
  logic inverse_write;
  logic road_write;
  logic scale_write;

  assign write         = sel_q & we_q;
  assign inverse_write = write & in_inverse;
  assign road_write    = write & in_road;
  assign scale_write   = write & (in_dscale | in_zscale | in_zlim);

  // ---------------------------------------------------------------------------
  // Register banks
  // ---------------------------------------------------------------------------
  logic inverse_clk;
  logic road_clk;
  logic scale_clk;

  clock_gate u_inverse_gate (
    .clk         (clk),
    .enable      (inverse_write),
    .test_enable (scan_en),
    .gclk        (inverse_clk)
  );

  clock_gate u_road_gate (
    .clk         (clk),
    .enable      (road_write),
    .test_enable (scan_en),
    .gclk        (road_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_write),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  logic [15:0] inverse_store [16][3];

  always_ff @(posedge inverse_clk) begin
    if (inverse_write) begin
      inverse_store[addr_q[5:2]][addr_q[1:0]] <= wdata_q;
    end
  end

  for (genvar m = 0; m < 16; m++) begin : g_inverse
    for (genvar e = 0; e < 3; e++) begin : g_entry
      assign inverse[m][e] = inverse_store[m][e];
    end
  end

  always_ff @(posedge road_clk) begin
    if (road_write) begin
      road[addr_q[3:0]] <= wdata_q[3:0];
    end
  end

  always_ff @(posedge scale_clk) begin
    if (scale_write && in_dscale) begin
      dscale[addr_q[2:0]] <= wdata_q[7:0];
    end
    if (scale_write && in_zscale) begin
      zscale[addr_q[0]] <= wdata_q[7:0];
    end
    if (scale_write && in_zlim) begin
      zlim <= wdata_q[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write && in_run) begin
      run <= wdata_q[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read back
  // ---------------------------------------------------------------------------
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (in_inverse) begin
      read_value = inverse_store[addr_q[5:2]][addr_q[1:0]];
    end else if (in_road) begin
      read_value[3:0] = road[addr_q[3:0]];
    end else if (in_dscale) begin
      read_value[7:0] = dscale[addr_q[2:0]];
    end else if (in_zscale) begin
      read_value[7:0] = zscale[addr_q[0]];
    end else if (in_zlim) begin
      read_value[8:0] = zlim;
    end else if (in_run) begin
      read_value[0] = run;
    end
  end

  logic [15:0] rdata_q;

  always_ff @(posedge clk) begin
    if (sel_q && !we_q) begin
      rdata_q <= read_value;
    end
  end

  assign cfg_rdata = {16'h0000, rdata_q};

endmodule
