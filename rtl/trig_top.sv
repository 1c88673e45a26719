// ---------------------------------------------------------------------------
// trig_top.sv  Trigger core top level
// ---------------------------------------------------------------------------
module trig_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [263:0] seg_q0,
  input  logic [263:0] seg_q1,
  input  logic [263:0] seg_q2,
  input  logic [263:0] seg_q3,

  input  logic         l1_accept,
  output logic [15:0]  veto,
  output logic [127:0] ro_data,
  output logic         ro_valid,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Chains 16 to 19 of the top's own flops are stitched by the flow
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic clk_rst_n;
  logic pclk_rst_n;

  reset_sync u_rst_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (clk_rst_n)
  );

  reset_sync u_rst_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (pclk_rst_n)
  );

  assign scan_out[19:16] = 4'b0;

  // ---------------------------------------------------------------------------
  // Quadrant partitions
  // ---------------------------------------------------------------------------
  logic [104:0] cand0;
  logic [104:0] cand1;
  logic [104:0] cand2;
  logic [104:0] cand3;
  logic [3:0]   part_sel;
  logic [3:0]   part_we;
  logic [31:0]  part_addr;
  logic [127:0] part_wdata;
  logic [127:0] part_rdata;

  quad_fit u_quad0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .seg       (seg_q0),
    .cand      (cand0),
    .cfg_sel   (part_sel[0]),
    .cfg_we    (part_we[0]),
    .cfg_addr  (part_addr[7:0]),
    .cfg_wdata (part_wdata[31:0]),
    .cfg_rdata (part_rdata[31:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  quad_fit u_quad1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .seg       (seg_q1),
    .cand      (cand1),
    .cfg_sel   (part_sel[1]),
    .cfg_we    (part_we[1]),
    .cfg_addr  (part_addr[15:8]),
    .cfg_wdata (part_wdata[63:32]),
    .cfg_rdata (part_rdata[63:32]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  quad_fit u_quad2 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .seg       (seg_q2),
    .cand      (cand2),
    .cfg_sel   (part_sel[2]),
    .cfg_we    (part_we[2]),
    .cfg_addr  (part_addr[23:16]),
    .cfg_wdata (part_wdata[95:64]),
    .cfg_rdata (part_rdata[95:64]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  quad_fit u_quad3 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .seg       (seg_q3),
    .cand      (cand3),
    .cfg_sel   (part_sel[3]),
    .cfg_we    (part_we[3]),
    .cfg_addr  (part_addr[31:24]),
    .cfg_wdata (part_wdata[127:96]),
    .cfg_rdata (part_rdata[127:96]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // ---------------------------------------------------------------------------
  // Pair fits
  // ---------------------------------------------------------------------------
  logic        run;
  logic [7:0]  asym_thr;
  logic        line_csb0_a;
  logic        line_csb0_b;
  logic        line_web0;
  logic [7:0]  line_addr0;
  logic [31:0] line_din0;
  logic [31:0] line_rdata_a;
  logic [31:0] line_rdata_b;
  logic [31:0] record0;
  logic [31:0] record1;
  logic [31:0] record2;
  logic [31:0] record3;
  logic [2:0]  z_high0;
  logic [2:0]  z_high1;
  logic [2:0]  z_high2;
  logic [2:0]  z_high3;
  logic [3:0]  pair_valid;
  logic        cosmic_a;
  logic        cosmic_b;
  logic        asym_a;
  logic        asym_b;

  pair_fit u_pair_a (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .run        (run),
    .asym_thr   (asym_thr),
    .cand_a     (cand0),
    .cand_b     (cand2),
    .line_csb0  (line_csb0_a),
    .line_web0  (line_web0),
    .line_addr0 (line_addr0),
    .line_din0  (line_din0),
    .line_rdata (line_rdata_a),
    .record_a   (record0),
    .record_b   (record2),
    .z_high_a   (z_high0),
    .z_high_b   (z_high2),
    .valid_a    (pair_valid[0]),
    .valid_b    (pair_valid[2]),
    .cosmic     (cosmic_a),
    .asym       (asym_a)
  );

  pair_fit u_pair_b (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .run        (run),
    .asym_thr   (asym_thr),
    .cand_a     (cand1),
    .cand_b     (cand3),
    .line_csb0  (line_csb0_b),
    .line_web0  (line_web0),
    .line_addr0 (line_addr0),
    .line_din0  (line_din0),
    .line_rdata (line_rdata_b),
    .record_a   (record1),
    .record_b   (record3),
    .z_high_a   (z_high1),
    .z_high_b   (z_high3),
    .valid_a    (pair_valid[1]),
    .valid_b    (pair_valid[3]),
    .cosmic     (cosmic_b),
    .asym       (asym_b)
  );

  // ---------------------------------------------------------------------------
  // Z histogram and veto word
  // ---------------------------------------------------------------------------
  logic [14:0] zhist_cfg;
  logic [55:0] bin_count;
  logic [3:0]  z_valid;
  logic        background;

  z_hist u_zhist (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .cand_valid  ({record3[31], record2[31], record1[31], record0[31]}),
    .stereo_mask ({record3[26:25], record2[26:25], record1[26:25], record0[26:25]}),
    .z_high      ({z_high3, z_high2, z_high1, z_high0}),
    .center      (zhist_cfg[7:0]),
    .bg_thr      (zhist_cfg[14:8]),
    .z_valid     (z_valid),
    .background  (background),
    .bin_count   (bin_count)
  );

  veto_form u_veto (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .run        (run),
    .cosmic_a   (cosmic_a),
    .cosmic_b   (cosmic_b),
    .asym_a     (asym_a),
    .asym_b     (asym_b),
    .background (background),
    .cand_valid (pair_valid),
    .z_valid    (z_valid),
    .veto       (veto)
  );

  // ---------------------------------------------------------------------------
  // Records and readout
  // ---------------------------------------------------------------------------
  logic [8:0] l1_delay;
  logic [8:0] fill;

  record_buf u_record (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .record    ({record3, record2, record1, record0}),
    .l1_accept (l1_accept),
    .l1_delay  (l1_delay),
    .fill      (fill),
    .ro_valid  (ro_valid),
    .ro_data   (ro_data)
  );

  // ---------------------------------------------------------------------------
  // APB slave and registers
  // ---------------------------------------------------------------------------
  logic        req;
  logic        pclk_up;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        ack;
  logic        clk_up;
  logic [31:0] rsp_rdata;
  logic        rsp_err;

  apb_if u_apb (
    .pclk        (pclk),
    .presetn     (pclk_rst_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .pclk_up     (pclk_up),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_write   (req_write),
    .ack         (ack),
    .clk_up      (clk_up),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err)
  );

  cfg_regs u_cfg (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .req          (req),
    .pclk_up      (pclk_up),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_write    (req_write),
    .ack          (ack),
    .clk_up       (clk_up),
    .rsp_rdata    (rsp_rdata),
    .rsp_err      (rsp_err),
    .run          (run),
    .l1_delay     (l1_delay),
    .asym_thr     (asym_thr),
    .zhist_cfg    (zhist_cfg),
    .fill         (fill),
    .bin_count    (bin_count),
    .part_sel     (part_sel),
    .part_we      (part_we),
    .part_addr    (part_addr),
    .part_wdata   (part_wdata),
    .part_rdata   (part_rdata),
    .line_csb0_a  (line_csb0_a),
    .line_csb0_b  (line_csb0_b),
    .line_web0    (line_web0),
    .line_addr0   (line_addr0),
    .line_din0    (line_din0),
    .line_rdata_a (line_rdata_a),
    .line_rdata_b (line_rdata_b)
  );

endmodule
