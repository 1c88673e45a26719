// ---------------------------------------------------------------------------
// record_buf.sv  Record memories and Level-1 readout
// ---------------------------------------------------------------------------
module record_buf (
  input  logic         clk,
  input  logic         rst_n,

  // Quadrant n in [32n+31:32n], valid in bit 31, fields not yet cleared
  input  logic [127:0] record,

  input  logic         l1_accept,
  input  logic [8:0]   l1_delay,
  output logic [8:0]   fill,

  output logic         ro_valid,
  output logic [127:0] ro_data
);

  // ---------------------------------------------------------------------------
  // Record station
  // ---------------------------------------------------------------------------
  logic [3:0]   station_valid;
  logic [123:0] station_field;
  logic [127:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_valid <= 4'b0;
    end else begin
      station_valid <= {record[127], record[95], record[63], record[31]};
    end
  end

  always_ff @(posedge clk) begin
    station_field <= {record[126:96], record[94:64], record[62:32], record[30:0]};
  end

  // An invalid candidate gives a record of zero
  for (genvar n = 0; n < 4; n++) begin : g_record
    assign write_data[32*n+31:32*n] = {station_valid[n], station_field[31*n+30:31*n] & {31{station_valid[n]}}};
  end

  // ---------------------------------------------------------------------------
  // Write pointer and fill counter
  // ---------------------------------------------------------------------------
  logic [8:0] write_ptr;
  logic       wrapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 9'd0;
      wrapped   <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 9'd1;
      wrapped   <= wrapped | (&write_ptr);
    end
  end

  // The fill count equals the pointer until its first wrap, then holds at 511
  assign fill = write_ptr | {9{wrapped}};

  // ---------------------------------------------------------------------------
  // Accept and read
  // ---------------------------------------------------------------------------
  logic       accept;
  logic [8:0] read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= l1_accept;
    end
  end

  assign read_ptr = write_ptr - l1_delay;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  // Port 0 writes in every clock, also in reset. Writes in reset land at
  // address 0, which the first record after reset overwrites.
  logic [127:0] read_data;

  // verilator lint_off PINCONNECTEMPTY
  // Port 0 only writes
  sram_record u_mem0 (
    .clk    (clk),
    .csb0   (1'b0),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_ptr),
    .din0   (write_data[31:0]),
    .dout0  (),
    .csb1   (~accept),
    .addr1  (read_ptr),
    .dout1  (read_data[31:0])
  );

  sram_record u_mem1 (
    .clk    (clk),
    .csb0   (1'b0),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_ptr),
    .din0   (write_data[63:32]),
    .dout0  (),
    .csb1   (~accept),
    .addr1  (read_ptr),
    .dout1  (read_data[63:32])
  );

  sram_record u_mem2 (
    .clk    (clk),
    .csb0   (1'b0),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_ptr),
    .din0   (write_data[95:64]),
    .dout0  (),
    .csb1   (~accept),
    .addr1  (read_ptr),
    .dout1  (read_data[95:64])
  );

  sram_record u_mem3 (
    .clk    (clk),
    .csb0   (1'b0),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_ptr),
    .din0   (write_data[127:96]),
    .dout0  (),
    .csb1   (~accept),
    .addr1  (read_ptr),
    .dout1  (read_data[127:96])
  );
  // verilator lint_on PINCONNECTEMPTY

  // ---------------------------------------------------------------------------
  // Readout pipeline
  // ---------------------------------------------------------------------------
  // A readout is empty while its records were written before the reset,
  // that is while fewer than D records have been written since.
  logic [1:0]   read_valid;
  logic [1:0]   read_full;
  logic [127:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 2'b0;
      read_full  <= 2'b0;
      ro_valid   <= 1'b0;
      ro_data    <= 128'b0;
    end else begin
      read_valid <= {read_valid[0], accept};
      read_full  <= {read_full[0], accept & (fill >= l1_delay)};
      ro_valid   <= read_valid[1];
      ro_data    <= capture & {128{read_full[1]}};
    end
  end

  always_ff @(posedge clk) begin
    capture <= read_data;
  end

endmodule
