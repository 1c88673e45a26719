// ---------------------------------------------------------------------------
// apb_if.sv  APB slave and pclk side of the handshake
// ---------------------------------------------------------------------------
module apb_if (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  // Byte address bits are ignored
  input  logic [15:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic        pclk_up,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic        clk_up,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic ack_sync;
  logic clk_live;

  sync_2ff u_sync_ack (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_sync)
  );

  // The view of the clk domain survives presetn, so that a reset of the pclk
  // domain alone does not make the clk domain look reset.
  sync_2ff u_sync_up (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (clk_up),
    .q     (clk_live)
  );

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------
  logic ack_seen;
  logic deferred;
  logic setup;
  logic idle;
  logic load;
  logic done;
  logic abandon;
  logic refuse;

  // An access phase with nothing pending also starts a transfer. Its setup
  // edge fell while the reset synchronizer still held the slave, just after
  // presetn rose, and the transfer must still be served.
  assign setup   = apb_psel & (~apb_penable | (~req & ~deferred & ~apb_pready));
  assign idle    = ~req & ~ack_seen;
  assign load    = (setup | deferred) & idle & clk_live;
  assign done    = req & ack_seen;
  assign abandon = ((req & ~ack_seen) | deferred) & ~clk_live;
  assign refuse  = setup & ~clk_live;

  // The acknowledge is taken one edge after the synchronizer, so that the
  // transfer ends at the edge after the acknowledge is seen.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pclk_up     <= 1'b0;
      ack_seen    <= 1'b0;
      req         <= 1'b0;
      deferred    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'b0;
    end else begin
      pclk_up     <= 1'b1;
      ack_seen    <= ack_sync;
      req         <= load | (req & ~ack_seen & clk_live);
      deferred    <= (setup | deferred) & ~idle & clk_live;
      apb_pready  <= done | abandon | refuse;
      apb_pslverr <= (done & rsp_err) | abandon | refuse;
      apb_prdata  <= rsp_rdata & {32{done}};
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing registers
  // ---------------------------------------------------------------------------
  // No reset, and loaded only while the handshake is idle, so a presetn in
  // mid-transfer cannot change the word the clk side is using.
  logic req_clk;

  clock_gate u_gate_req (
    .clk         (pclk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_addr  <= apb_paddr[15:2];
    req_wdata <= apb_pwdata;
    req_write <= apb_pwrite;
  end

endmodule
