// ---------------------------------------------------------------------------
// cfg_station.sv  Configuration bus register station of one partition
// ---------------------------------------------------------------------------
module cfg_station (
  input  logic        clk,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] rdata,
  output logic        part_we,
  output logic [7:0]  part_addr,
  output logic [31:0] part_wdata,
  output logic [31:0] back
);

  always_ff @(posedge clk) begin
    part_we    <= write;
    part_addr  <= addr;
    part_wdata <= wdata;
    back       <= rdata;
  end

endmodule
