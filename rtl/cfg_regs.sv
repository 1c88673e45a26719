// ---------------------------------------------------------------------------
// cfg_regs.sv  Register map, run control and configuration bus
// ---------------------------------------------------------------------------
module cfg_regs #(
  // Must equal the partition's own ROADS, which sets the road addresses
  parameter int ROADS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Handshake with the APB slave
  input  logic         req,
  input  logic         pclk_up,
  input  logic [13:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic         req_write,
  output logic         ack,
  output logic         clk_up,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_err,

  // Top registers
  output logic         run,
  output logic [8:0]   l1_delay,
  output logic [7:0]   asym_thr,
  output logic [14:0]  zhist_cfg,
  input  logic [8:0]   fill,
  input  logic [55:0]  bin_count,

  // Partition configuration bus, quadrant n in slice n
  output logic [3:0]   part_sel,
  output logic [3:0]   part_we,
  output logic [31:0]  part_addr,
  output logic [127:0] part_wdata,
  input  logic [127:0] part_rdata,

  // Line memories, port 0
  output logic         line_csb0_a,
  output logic         line_csb0_b,
  output logic         line_web0,
  output logic [7:0]   line_addr0,
  output logic [31:0]  line_din0,
  input  logic [31:0]  line_rdata_a,
  input  logic [31:0]  line_rdata_b
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic req_sync;
  logic pclk_live;
  logic req_live;

  sync_2ff u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  sync_2ff u_sync_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pclk_up),
    .q     (pclk_live)
  );

  // A request is ignored while the pclk domain is seen in reset
  assign req_live = req_sync & pclk_live;

  // ---------------------------------------------------------------------------
  // Command capture
  // ---------------------------------------------------------------------------
  logic        in_access;
  logic        in_wait;
  logic        capture;
  logic        cmd_clk;
  logic [13:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_write;

  assign capture = req_live & ~in_access & ~in_wait & ~ack;

  clock_gate u_gate_cmd (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_addr  <= req_addr;
    cmd_wdata <= req_wdata;
    cmd_write <= req_write;
  end

  // ---------------------------------------------------------------------------
  // Address decode and access rules
  // ---------------------------------------------------------------------------
  logic       sel_top;
  logic       sel_ctrl;
  logic       sel_delay;
  logic       sel_asym;
  logic       sel_zcfg;
  logic       sel_fill;
  logic       sel_bin;
  logic       sel_part;
  logic       sel_line_a;
  logic       sel_line_b;
  logic [7:0] part_reg;
  logic       part_mapped;
  logic       mapped;
  logic       guarded;
  logic       delay_bad;
  logic       error;

  assign sel_top    = cmd_addr[13:4] == 10'h000;
  assign sel_ctrl   = sel_top & (cmd_addr[3:0] == 4'h0);
  assign sel_delay  = sel_top & (cmd_addr[3:0] == 4'h1);
  assign sel_asym   = sel_top & (cmd_addr[3:0] == 4'h2);
  assign sel_zcfg   = sel_top & (cmd_addr[3:0] == 4'h3);
  assign sel_fill   = sel_top & (cmd_addr[3:0] == 4'h4);
  assign sel_bin    = sel_top & cmd_addr[3];
  assign sel_part   = cmd_addr[13:10] == 4'b0001;
  assign sel_line_a = cmd_addr[13:8] == 6'b001000;
  assign sel_line_b = cmd_addr[13:8] == 6'b001001;

  // Partition map: INV (entry 3 unmapped), ROAD, DSCALE, ZSCALE0/1 and ZLIM.
  // RUN is written by the top alone.
  assign part_reg    = cmd_addr[7:0];
  assign part_mapped = ((part_reg[7:6] == 2'b00) & (part_reg[1:0] != 2'b11))
                     | ((part_reg[7:4] == 4'h4) & (32'(part_reg[3:0]) < ROADS))
                     | ((part_reg[7:3] == 5'b01010) & (part_reg[2:0] < 3'd6))
                     | ((part_reg[7:2] == 6'b010110) & (part_reg[1:0] != 2'b11));

  assign mapped    = sel_ctrl | sel_delay | sel_asym | sel_zcfg | sel_fill | sel_bin
                   | (sel_part & part_mapped) | sel_line_a | sel_line_b;
  assign guarded   = sel_delay | sel_asym | sel_zcfg | sel_part | sel_line_a | sel_line_b;
  assign delay_bad = sel_delay & ((cmd_wdata[31:9] != 23'b0) | (cmd_wdata[8:0] == 9'b0));
  assign error     = ~mapped | (cmd_write & (sel_fill | sel_bin | (run & guarded) | delay_bad));

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // Reads of the line memories wait one clock for the capture at dout0.
  // Every access sent to the partitions waits three, the time a read takes
  // through their register stations, so that a write has landed in the
  // partition before the acknowledge rises and a reset in between refuses
  // the access instead of losing the write.
  logic       perform;
  logic       write_strobe;
  logic       to_part;
  logic       remote;
  logic       finish;
  logic [1:0] wait_count;

  assign perform      = in_access & ~error;
  assign write_strobe = perform & cmd_write;
  assign to_part      = sel_part | (cmd_write & sel_ctrl);
  assign remote       = ~error & (to_part | (~cmd_write & (sel_line_a | sel_line_b)));
  assign finish       = (in_access & ~remote) | (in_wait & (wait_count == 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_access  <= 1'b0;
      in_wait    <= 1'b0;
      wait_count <= 2'd0;
      ack        <= 1'b0;
      clk_up     <= 1'b0;
    end else begin
      in_access <= capture;
      in_wait   <= (in_access & remote) | (in_wait & (wait_count != 2'd0));
      if (in_access) begin
        wait_count <= to_part ? 2'd3 : 2'd1;
      end else if (in_wait) begin
        wait_count <= wait_count - 2'd1;
      end
      ack    <= req_live & (finish | ack);
      clk_up <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  logic [127:0] part_back;
  logic [31:0]  part_word;
  logic [31:0]  top_word;
  logic [31:0]  read_word;
  logic         rsp_clk;

  assign part_word = part_back[32*cmd_addr[9:8]+:32];

  always_comb begin
    top_word = 32'b0;
    if (sel_ctrl) begin
      top_word[0] = run;
    end
    if (sel_delay) begin
      top_word[8:0] = l1_delay;
    end
    if (sel_asym) begin
      top_word[7:0] = asym_thr;
    end
    if (sel_zcfg) begin
      top_word[14:0] = zhist_cfg;
    end
    if (sel_fill) begin
      top_word[8:0] = fill;
    end
    if (sel_bin) begin
      top_word[6:0] = bin_count[7*cmd_addr[2:0]+:7];
    end
  end

  // Writes and refused accesses return 0
  always_comb begin
    read_word = top_word;
    if (sel_line_a) begin
      read_word = line_rdata_a;
    end
    if (sel_line_b) begin
      read_word = line_rdata_b;
    end
    if (sel_part) begin
      read_word = part_word;
    end
    if (cmd_write | error) begin
      read_word = 32'b0;
    end
  end

  // The response holds while ack is high, where the pclk side samples it
  clock_gate u_gate_rsp (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gclk        (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_rdata <= read_word;
    rsp_err   <= error;
  end

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------
  logic delay_clk;
  logic asym_clk;
  logic zcfg_clk;

  // The banks are clocked while reset is asserted, so their reset values
  // load even where the reset has no edge of its own

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_strobe & sel_ctrl) begin
      run <= cmd_wdata[0];
    end
  end

  clock_gate u_gate_delay (
    .clk         (clk),
    .enable      ((write_strobe & sel_delay) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_delay <= 9'd1;
    end else begin
      l1_delay <= cmd_wdata[8:0];
    end
  end

  clock_gate u_gate_asym (
    .clk         (clk),
    .enable      ((write_strobe & sel_asym) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (asym_clk)
  );

  always_ff @(posedge asym_clk or negedge rst_n) begin
    if (!rst_n) begin
      asym_thr <= 8'hFF;
    end else begin
      asym_thr <= cmd_wdata[7:0];
    end
  end

  clock_gate u_gate_zcfg (
    .clk         (clk),
    .enable      ((write_strobe & sel_zcfg) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (zcfg_clk)
  );

  always_ff @(posedge zcfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      zhist_cfg <= 15'h7F18;
    end else begin
      zhist_cfg <= cmd_wdata[14:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Partition stations
  // ---------------------------------------------------------------------------
  // A CTRL write is sent to RUN (0xFF) of all four partitions. Each
  // partition has its own station module, because synthesis would merge the
  // equal registers of four stations in one module and drive all four
  // partitions from one place.
  logic [7:0] station_addr;

  assign station_addr = sel_ctrl ? 8'hFF : part_reg;

  for (genvar n = 0; n < 4; n++) begin : g_station
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_sel[n] <= 1'b0;
      end else begin
        part_sel[n] <= (perform & sel_part & (cmd_addr[9:8] == 2'(n))) | (write_strobe & sel_ctrl);
      end
    end

    cfg_station u_station (
      .clk        (clk),
      .write      (cmd_write),
      .addr       (station_addr),
      .wdata      (cmd_wdata),
      .rdata      (part_rdata[32*n+31:32*n]),
      .part_we    (part_we[n]),
      .part_addr  (part_addr[8*n+7:8*n]),
      .part_wdata (part_wdata[32*n+31:32*n]),
      .back       (part_back[32*n+31:32*n])
    );
  end

  // ---------------------------------------------------------------------------
  // Line memories, port 0
  // ---------------------------------------------------------------------------
  assign line_csb0_a = ~(perform & sel_line_a);
  assign line_csb0_b = ~(perform & sel_line_b);
  assign line_web0   = ~cmd_write;
  assign line_addr0  = cmd_addr[7:0];
  assign line_din0   = cmd_wdata;

endmodule
