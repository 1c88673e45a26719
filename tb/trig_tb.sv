// ---------------------------------------------------------------------------
// trig_tb.sv  Self-checking top-level testbench of the trigger core
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module trig_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam real PCLK_PERIOD    = 50.0;
  localparam real PCLK_START     = 7.0;
  localparam real RESET_NS       = 200.0;
  localparam real WATCHDOG_NS    = 3.0e6;

  localparam int  SPEC_LATENCY   = 19;
  localparam int  VETO_STAGES    = 18;
  localparam int  READOUT_STAGES = 3;
  localparam int  APB_MIN_CYCLES = 6;
  localparam int  APB_MAX_CYCLES = 9;
  localparam int  APB_TIMEOUT    = 40;
  localparam int  MAX_OPS        = 4096;
  localparam int  MAX_CROSSINGS  = 4096;
  localparam int  PIPE           = 64;
  localparam int  MAX_ERRORS     = 40;

  localparam logic [15:0] A_CTRL      = 16'h0000;
  localparam logic [15:0] A_L1_DELAY  = 16'h0004;
  localparam logic [15:0] A_ASYM_THR  = 16'h0008;
  localparam logic [15:0] A_ZHIST_CFG = 16'h000C;
  localparam logic [15:0] A_FILL      = 16'h0010;
  localparam logic [15:0] A_ZBIN      = 16'h0020;
  localparam logic [15:0] A_UNMAPPED  = 16'h0040;
  localparam logic [15:0] A_SPARE     = 16'h2000;

  // script opcodes, shared with model/cases.py
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_WRITE       = 8'h01;
  localparam logic [7:0] OP_READ        = 8'h02;
  localparam logic [7:0] OP_STREAM      = 8'h03;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h04;
  localparam logic [7:0] OP_QUIET       = 8'h05;
  localparam logic [7:0] OP_VETO_IDLE   = 8'h06;
  localparam logic [7:0] OP_ACCEPT      = 8'h07;
  localparam logic [7:0] OP_TRAFFIC     = 8'h08;
  localparam logic [7:0] OP_RESET       = 8'h09;
  localparam logic [7:0] OP_SWEEP       = 8'h0A;
  localparam logic [7:0] OP_HELD        = 8'h0B;
  localparam logic [7:0] OP_WAIT        = 8'h0C;
  localparam logic [7:0] OP_LABEL       = 8'h0D;
  localparam logic [7:0] OP_TEST_MODE   = 8'h0E;
  localparam logic [7:0] OP_RELEASE     = 8'h0F;
  localparam logic [7:0] OP_WRITE_RESET = 8'h10;

  localparam logic [1:0] KIND_CLK = 2'b01;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         clk         = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b1;
  logic         presetn     = 1'b1;
  logic         test_mode   = 1'b0;
  logic [263:0] seg_q0      = '0;
  logic [263:0] seg_q1      = '0;
  logic [263:0] seg_q2      = '0;
  logic [263:0] seg_q3      = '0;
  logic         l1_accept   = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [15:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  veto;
  wire  [127:0] ro_data;
  wire          ro_valid;
  wire  [19:0]  scan_out;

  trig_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .seg_q0      (seg_q0),
    .seg_q1      (seg_q1),
    .seg_q2      (seg_q2),
    .seg_q3      (seg_q3),
    .l1_accept   (l1_accept),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .veto        (veto),
    .ro_data     (ro_data),
    .ro_valid    (ro_valid),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case files and run state
  // ---------------------------------------------------------------------------
  logic [127:0]  script     [MAX_OPS];
  logic [1055:0] seg_mem    [MAX_CROSSINGS];
  logic [175:0]  expect_mem [MAX_CROSSINGS];
  logic          veto_ok    [MAX_CROSSINGS];
  logic [3:0]    record_ok  [MAX_CROSSINGS];

  string       test_name    = "workload";
  string       cases_dir    = "tests/cases";
  string       label        = "start";
  real         clk_period   = 11.792;
  int unsigned seed         = 1;
  logic [31:0] random_state = 32'h2545_F491;
  bit          started      = 1'b0;
  bit          judging      = 1'b0;
  bit          trace        = 1'b0;
  int          errors       = 0;

  event pclk_fall;
  event pclk_sample;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s [%s, %0.3f ns]", message, label, $realtime);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Clock domain state
  // ---------------------------------------------------------------------------
  int   cycle          = 0;
  int   since_release  = 1000;
  real  t_clk_awake    = 0.0;
  bit   run_known_zero = 1'b1;
  int   run_epoch      = 0;
  bit   records_zero   = 1'b1;
  bit   veto_idle      = 1'b0;
  bit   traffic_random = 1'b0;
  int   accept_mode    = 0;
  bit   accept_reset   = 1'b0;

  bit   stream_active  = 1'b0;
  int   stream_pos     = 0;
  int   stream_end     = 0;
  int   stream_first   = 0;

  bit   drive_stream   = 1'b0;
  bit   drive_accept   = 1'b0;
  int   drive_check    = 0;
  int   drive_index    = 0;

  logic [1:0] veto_kind   [PIPE];
  int         veto_source [PIPE];
  bit         ro_expect   [PIPE];
  int         ro_check    [PIPE];
  int         ro_source   [PIPE];

  bit   latency_wait   = 1'b0;
  int   latency_apply  = -1;
  int   latency        = -1;
  int   latency_events = 0;

  longint fit_checked  = 0;
  longint fit_total    = 0;
  int     streams_run  = 0;
  int     readouts     = 0;

  function automatic void flush_pipes();
    for (int i = 0; i < PIPE; i++) begin
      veto_kind[i] = 2'd0;
      ro_expect[i] = 1'b0;
      ro_check[i]  = 0;
    end
  endfunction

  // Expectations already queued for idle crossings are dropped as well
  function automatic void set_veto_idle(input bit on);
    veto_idle = on;
    if (!on)
      for (int i = 0; i < PIPE; i++)
        if (veto_kind[i] == 2'd1)
          veto_kind[i] = 2'd0;
  endfunction

  // Rising edge: book the crossing and accept that the edge samples
  function automatic void clk_edge();
    bit in_reset;
    int slot;

    cycle++;
    if (!rst_n)
      since_release = 0;
    else if (since_release < 1000000)
      since_release++;

    // test_mode bypasses the reset synchronizer, so the first edge after the release counts
    if (rst_n && since_release == (test_mode ? 1 : 3))
      t_clk_awake = $realtime;
    in_reset = !rst_n || since_release < (test_mode ? 1 : 3);

    slot = (cycle + VETO_STAGES) % PIPE;
    if (drive_stream && !in_reset) begin
      veto_kind[slot]   = 2'd2;
      veto_source[slot] = drive_index;
    end else if (in_reset || veto_idle) begin
      veto_kind[slot] = 2'd1;
    end else begin
      veto_kind[slot] = 2'd0;
    end

    slot = (cycle + READOUT_STAGES) % PIPE;
    ro_expect[slot] = drive_accept && !in_reset;
    ro_check[slot]  = drive_check;
    ro_source[slot] = drive_index;
  endfunction

  // Falling edge: drive the next crossing and accept
  function automatic void clk_drive();
    logic [1055:0] buses;
    logic [175:0]  expect_word;

    drive_stream = 1'b0;
    drive_accept = 1'b0;
    drive_check  = 0;
    drive_index  = 0;
    buses        = '0;

    if (stream_active) begin
      buses        = seg_mem[stream_pos];
      expect_word  = expect_mem[stream_pos];
      drive_stream = 1'b1;
      drive_index  = stream_pos;
      drive_accept = expect_word[168];
      drive_check  = expect_word[169] ? 2 : 0;
      if (latency_wait && latency_apply < 0 && expect_word[143:128] != 16'd0)
        latency_apply = cycle;
      stream_pos++;
      if (stream_pos >= stream_end)
        stream_active = 1'b0;
    end else begin
      if (traffic_random)
        for (int k = 0; k < 48; k++)
          buses[22*k +: 22] = random_segment();
      case (accept_mode)
        1:       drive_accept = 1'b1;
        2:       drive_accept = random_word() % 4 == 0;
        default: drive_accept = 1'b0;
      endcase
      drive_check = records_zero ? 1 : 0;
    end

    seg_q0    = buses[263:0];
    seg_q1    = buses[527:264];
    seg_q2    = buses[791:528];
    seg_q3    = buses[1055:792];
    l1_accept = drive_accept;
  endfunction

  function automatic logic [21:0] random_segment();
    logic [31:0] r;
    r = random_word();
    return {r[31:30] != 2'b00, r[29], r[27:20], r[11:0]};
  endfunction

  // End of cycle: compare the registered outputs
  function automatic void clk_sample();
    int           slot;
    logic [15:0]  want_veto;
    logic [127:0] want_data;
    logic [175:0] expect_word;
    int           source;

    slot = cycle % PIPE;
    if (!judging) begin
      veto_kind[slot] = 2'd0;
      ro_expect[slot] = 1'b0;
      return;
    end

    if (!rst_n) begin
      if (veto !== 16'd0)
        fail($sformatf("veto %h while rst_n is asserted", veto));
      if (ro_valid !== 1'b0 || ro_data !== 128'd0)
        fail("readout while rst_n is asserted");
      veto_kind[slot] = 2'd0;
      ro_expect[slot] = 1'b0;
      return;
    end

    if (trace)
      $display("trace cycle %0d veto %h kind %0d crossing %0d ro_valid %b", cycle, veto,
               veto_kind[slot], veto_source[slot] - stream_first, ro_valid);

    // veto word
    case (veto_kind[slot])
      2'd2: begin
        expect_word = expect_mem[veto_source[slot]];
        want_veto   = expect_word[143:128];
        if (veto !== want_veto)
          fail($sformatf("veto of crossing %0d: expected %h, seen %h (cycle %0d)",
                         veto_source[slot] - stream_first, want_veto, veto, cycle));
        else
          veto_ok[veto_source[slot]] = 1'b1;
      end
      2'd1: begin
        if (veto !== 16'd0)
          fail($sformatf("veto %h while idle (cycle %0d)", veto, cycle));
      end
      default: begin
        if (run_known_zero && veto !== 16'd0)
          fail($sformatf("veto %h while run is 0 (cycle %0d)", veto, cycle));
      end
    endcase

    // readout
    if (ro_expect[slot]) begin
      readouts++;
      if (ro_valid !== 1'b1) begin
        fail($sformatf("no readout for the accept sampled at cycle %0d", cycle - READOUT_STAGES));
      end else if (ro_check[slot] == 1) begin
        if (ro_data !== 128'd0)
          fail($sformatf("readout %h where only zero or empty records exist", ro_data));
      end else if (ro_check[slot] == 2) begin
        expect_word = expect_mem[ro_source[slot]];
        want_data   = expect_word[127:0];
        source      = int'(expect_word[167:152]);
        for (int n = 0; n < 4; n++) begin
          if (ro_data[32*n +: 32] !== want_data[32*n +: 32])
            fail($sformatf("readout quadrant %0d at cycle %0d: expected %h, seen %h",
                           n, cycle, want_data[32*n +: 32], ro_data[32*n +: 32]));
          else if (expect_word[170])
            record_ok[source][n] = 1'b1;
        end
      end
    end else if (ro_valid !== 1'b0 || ro_data !== 128'd0) begin
      fail($sformatf("readout without an accept (ro_valid %b, cycle %0d)", ro_valid, cycle));
    end

    // latency from the first crossing of a stream that raises a veto bit
    if (latency_wait && latency_apply >= 0 && veto !== 16'd0) begin
      latency_wait = 1'b0;
      latency_events++;
      if (latency < 0)
        latency = cycle - latency_apply;
      else if (cycle - latency_apply != latency)
        fail($sformatf("latency %0d cycles, earlier events took %0d",
                       cycle - latency_apply, latency));
      if (cycle - latency_apply != SPEC_LATENCY)
        fail($sformatf("segment-to-veto latency %0d cycles, specified %0d",
                       cycle - latency_apply, SPEC_LATENCY));
    end

    veto_kind[slot] = 2'd0;
    ro_expect[slot] = 1'b0;
  endfunction

  initial begin
    wait (started);
    forever begin
      clk = 1'b1;
      clk_edge();
      #(clk_period / 2.0);
      clk = 1'b0;
      clk_drive();
      #(clk_period / 2.0 - 0.5);
      clk_sample();
      #0.5;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master and monitor
  // ---------------------------------------------------------------------------
  bit  apb_abort      = 1'b0;
  bit  apb_release    = 1'b0;
  int  apb_min_seen   = 1000;
  int  apb_max_seen   = 0;
  int  apb_accesses   = 0;
  real t_rst_n_fall    = -1.0e9;
  real t_rst_n_rise    = -1.0e9;
  real t_presetn_fall  = -1.0e9;
  real t_presetn_rise  = -1.0e9;

  initial begin
    wait (started);
    #(PCLK_START);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      if (apb_release) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_release = 1'b0;
      end
      -> pclk_fall;
      #(PCLK_PERIOD / 2.0 - 1.0);
      apb_monitor();
      -> pclk_sample;
      #1.0;
    end
  end

  function automatic void apb_monitor();
    if (!judging)
      return;
    if (!apb_pready && apb_prdata !== 32'd0)
      fail($sformatf("apb_prdata %h while apb_pready is 0", apb_prdata));
    if (apb_pready && apb_pwrite && apb_prdata !== 32'd0)
      fail($sformatf("apb_prdata %h on a write", apb_prdata));
    if (apb_pready && !(apb_psel && apb_penable))
      fail("apb_pready outside an access phase");
    if (!presetn && apb_pready !== 1'b0)
      fail("apb_pready while presetn is asserted");
  endfunction

  // pclk rising edge times, for the reset windows of the interface specification
  function automatic real next_pclk_rise(input real t);
    int m;
    m = int'($floor((t - PCLK_START) / PCLK_PERIOD)) + 1;
    return PCLK_START + PCLK_PERIOD * m;
  endfunction

  task automatic apb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output int cycles,
                            output int status, output real t_setup_end, output real t_done);
    rdata       = '0;
    err         = 1'b0;
    cycles      = 0;
    status      = 0;
    t_setup_end = 0.0;
    t_done      = 0.0;

    @(pclk_fall);
    if (apb_abort) begin
      status = 1;
      return;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : 32'd0;
    t_setup_end = $realtime + PCLK_PERIOD / 2.0;
    cycles      = 1;

    @(pclk_fall);
    if (apb_abort) begin
      status = 1;
      return;
    end
    apb_penable = 1'b1;

    forever begin
      @(pclk_sample);
      if (apb_abort) begin
        status = 1;
        return;
      end
      cycles++;
      if (apb_pready === 1'b1) begin
        rdata       = apb_prdata;
        err         = apb_pslverr;
        t_done      = $realtime;
        apb_release = 1'b1;
        apb_accesses++;
        return;
      end
      if (cycles >= APB_TIMEOUT) begin
        status      = 2;
        apb_release = 1'b1;
        return;
      end
    end
  endtask

  function automatic void note_cycles(input int cycles, input logic [15:0] addr);
    if (cycles < apb_min_seen)
      apb_min_seen = cycles;
    if (cycles > apb_max_seen)
      apb_max_seen = cycles;
    if (cycles < APB_MIN_CYCLES || cycles > APB_MAX_CYCLES)
      fail($sformatf("APB access to %h took %0d pclk cycles", addr, cycles));
  endfunction

  // run tracking: veto is idle from 24 clocks after run is cleared
  task automatic note_ctrl_before(input logic [15:0] addr, input logic [31:0] data);
    if (addr[15:2] == 14'd0 && data[0]) begin
      run_epoch++;
      run_known_zero = 1'b0;
      records_zero   = 1'b0;
    end
  endtask

  task automatic note_ctrl_after(input logic [15:0] addr, input logic [31:0] data, input logic err);
    int epoch;
    if (addr[15:2] == 14'd0 && !data[0] && !err) begin
      run_epoch++;
      epoch = run_epoch;
      fork
        begin
          repeat (24) @(posedge clk);
          if (run_epoch == epoch)
            run_known_zero = 1'b1;
        end
      join_none
    end
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, input logic want_err);
    logic [31:0] rdata;
    logic        err;
    int          cycles;
    int          status;
    real         t_setup_end;
    real         t_done;

    note_ctrl_before(addr, data);
    apb_access(1'b1, addr, data, rdata, err, cycles, status, t_setup_end, t_done);
    if (status != 0) begin
      fail($sformatf("APB write to %h not completed", addr));
      return;
    end
    note_cycles(cycles, addr);
    if (err !== want_err)
      fail($sformatf("APB write %h to %h: apb_pslverr %b, expected %b", data, addr, err, want_err));
    note_ctrl_after(addr, data, err);
  endtask

  task automatic apb_read(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask,
                          input logic want_err, output logic [31:0] rdata);
    logic err;
    int   cycles;
    int   status;
    real  t_setup_end;
    real  t_done;

    apb_access(1'b0, addr, 32'd0, rdata, err, cycles, status, t_setup_end, t_done);
    if (status != 0) begin
      fail($sformatf("APB read of %h not completed", addr));
      return;
    end
    note_cycles(cycles, addr);
    if (err !== want_err)
      fail($sformatf("APB read of %h: apb_pslverr %b, expected %b", addr, err, want_err));
    else if (err && rdata !== 32'd0)
      fail($sformatf("APB read of %h with an error returned %h", addr, rdata));
    else if ((rdata & mask) !== (want & mask))
      fail($sformatf("APB read of %h: expected %h, seen %h", addr, want & mask, rdata & mask));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic clk_reset_assert();
    rst_n          = 1'b0;
    t_rst_n_fall   = $realtime;
    t_clk_awake    = 1.0e12;
    run_epoch++;
    run_known_zero = 1'b1;
    records_zero   = 1'b1;
    flush_pipes();
    if (accept_reset) begin
      accept_mode  = 1;
      accept_reset = 1'b0;
    end
  endtask

  task automatic apb_reset_assert();
    presetn        = 1'b0;
    t_presetn_fall = $realtime;
    apb_abort      = 1'b1;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
  endtask

  // rst_n moves at a clk falling edge, presetn at the given time
  task automatic pulse_resets(input logic [1:0] kind, input real delay_ns, input real length_ns);
    fork
      begin
        if (kind[1]) begin
          #(delay_ns);
          apb_reset_assert();
          #(length_ns);
          presetn        = 1'b1;
          t_presetn_rise = $realtime;
        end
      end
      begin
        if (kind[0]) begin
          if (delay_ns > clk_period / 2.0)
            #(delay_ns - clk_period / 2.0);
          @(negedge clk);
          clk_reset_assert();
          #(length_ns);
          @(negedge clk);
          rst_n        = 1'b1;
          t_rst_n_rise = $realtime;
        end
      end
    join
  endtask

  // First access after a reset ends, repeated while the clk domain may still be seen in reset
  task automatic first_access(input logic [1:0] kind, input logic [31:0] want_ctrl,
                              input bit check_ctrl);
    logic [31:0] rdata;
    logic        err;
    int          cycles;
    int          status;
    real         t_setup_end;
    real         t_done;
    real         window_end;

    apb_abort = 1'b0;
    for (int tries = 0; tries < 8; tries++) begin
      apb_access(1'b0, A_CTRL, 32'd0, rdata, err, cycles, status, t_setup_end, t_done);
      if (status != 0) begin
        fail($sformatf("access after reset not served: setup ends %0.1f ns after presetn, %0.1f ns after rst_n rose",
                       t_setup_end - t_presetn_rise, t_setup_end - t_rst_n_rise));
        return;
      end
      if (!err) begin
        if (cycles > APB_MAX_CYCLES)
          fail($sformatf("first APB access after reset took %0d pclk cycles", cycles));
        if (check_ctrl && rdata !== want_ctrl)
          fail($sformatf("CTRL after reset: expected %h, seen %h", want_ctrl, rdata));
        return;
      end
      if (rdata !== 32'd0)
        fail("APB read with apb_pslverr returned data");
      if (!kind[0]) begin
        fail("apb_pslverr on the first access after presetn alone");
        return;
      end
      // seen in reset until two pclk edges after the clk side leaves reset
      window_end = next_pclk_rise(t_clk_awake) + PCLK_PERIOD;
      if (t_setup_end > window_end + 0.01) begin
        fail($sformatf("apb_pslverr %0.1f ns after the clk domain left reset",
                       t_setup_end - t_clk_awake));
        return;
      end
    end
    fail("first APB access after reset kept failing");
  endtask

  task automatic simple_reset(input logic [1:0] kind, input real length_ns, input bit accept_all);
    @(pclk_sample);
    accept_reset = accept_all;
    pulse_resets(kind, 12.0 + (random_word() % 20), length_ns);
    first_access(kind, 32'd0, kind[0]);
  endtask

  // ---------------------------------------------------------------------------
  // Reset sweep: a reset in each pclk cycle of an access, from a random state
  // ---------------------------------------------------------------------------
  logic [31:0] spare_value = 32'h3C5A_96E1;

  task automatic random_start(input bit keep_run, output logic [31:0] delay,
                              output logic [31:0] asym, output logic [31:0] zhist);
    delay = 32'd1 + random_word() % 511;
    asym  = random_word() & 32'hFF;
    zhist = random_word() & 32'h7FFF;
    set_veto_idle(1'b0);
    apb_write(A_CTRL, 32'd0, 1'b0);
    apb_write(A_L1_DELAY, delay, 1'b0);
    apb_write(A_ASYM_THR, asym, 1'b0);
    apb_write(A_ZHIST_CFG, zhist, 1'b0);
    traffic_random = 1'b1;
    accept_mode    = 2;
    apb_write(A_CTRL, 32'd1, 1'b0);
    repeat (10 + random_word() % 50) @(posedge clk);
    if (!keep_run)
      apb_write(A_CTRL, 32'd0, 1'b0);
  endtask

  task automatic reset_event(input logic [1:0] kind, input bit read_access, input int phase);
    logic [31:0] delay;
    logic [31:0] asym;
    logic [31:0] zhist;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] seen;
    logic        err;
    int          cycles;
    int          status;
    int          fill_low;
    real         t_setup_end;
    real         t_done;
    real         offset;
    real         limit;
    bit          ctrl_value;

    random_start(read_access, delay, asym, zhist);
    ctrl_value = read_access;
    new_value  = ~spare_value;
    offset     = -22.0 + real'(random_word() % 4400) / 100.0;
    label      = $sformatf("reset %0d %s phase %0d", kind, read_access ? "read" : "write", phase);

    // the access under test and the reset
    @(pclk_sample);
    apb_abort = 1'b0;
    fork
      apb_access(!read_access, A_SPARE, new_value, rdata, err, cycles, status, t_setup_end, t_done);
      pulse_resets(kind, 26.0 + PCLK_PERIOD * phase + offset, RESET_NS);
    join

    if (kind[1] && (status != 0 || t_done > t_presetn_fall)) begin
      if (status != 1)
        fail("access not abandoned when presetn fell");
    end else if (status != 0) begin
      fail("access under test not completed");
    end else if (kind[0] && t_done > t_rst_n_fall) begin
      limit = (t_setup_end > t_rst_n_fall ? t_setup_end : t_rst_n_fall) + 5.0 * PCLK_PERIOD + 1.0;
      if (t_done > limit)
        fail($sformatf("access completed %0.1f ns after rst_n fell", t_done - t_rst_n_fall));
      if (read_access && !err && rdata !== spare_value)
        fail($sformatf("read completed without error returned %h, expected %h",
                       rdata, spare_value));
      if (err && rdata !== 32'd0)
        fail("read with apb_pslverr returned data");
    end else begin
      if (err)
        fail("access before the reset completed with apb_pslverr");
      if (read_access && rdata !== spare_value)
        fail($sformatf("read returned %h, expected %h", rdata, spare_value));
    end

    first_access(kind, kind[0] ? 32'd0 : 32'(ctrl_value), 1'b1);

    // registers after the reset
    if (kind[0]) begin
      fill_low = since_release > 3 ? since_release - 3 : 0;
      apb_read(A_L1_DELAY, 32'd1, 32'hFFFF_FFFF, 1'b0, rdata);
      apb_read(A_ASYM_THR, 32'd255, 32'hFFFF_FFFF, 1'b0, rdata);
      apb_read(A_ZHIST_CFG, 32'h7F18, 32'hFFFF_FFFF, 1'b0, rdata);
      apb_read(A_ZBIN + 16'(4 * (random_word() % 8)), 32'd0, 32'hFFFF_FFFF, 1'b0, rdata);
      apb_read(A_FILL, 32'd0, 32'd0, 1'b0, rdata);
      if (rdata > 511 || rdata > since_release || (fill_low < 511 && rdata < fill_low - 8))
        fail($sformatf("FILL %0d, %0d clocks after rst_n released", rdata, since_release));
    end else begin
      apb_read(A_L1_DELAY, delay, 32'hFFFF_FFFF, 1'b0, rdata);
      apb_read(A_ASYM_THR, asym, 32'hFFFF_FFFF, 1'b0, rdata);
      apb_read(A_ZHIST_CFG, zhist, 32'hFFFF_FFFF, 1'b0, rdata);
    end

    // a write is kept when it completed normally, else done whole or not at all
    apb_read(A_SPARE, 32'd0, 32'd0, 1'b0, seen);
    if (read_access && seen !== spare_value)
      fail($sformatf("spare word changed by a read: %h", seen));
    else if (!read_access && status == 0 && !err && seen !== new_value)
      fail($sformatf("write completed normally was lost: %h, expected %h", seen, new_value));
    else if (!read_access && seen !== spare_value && seen !== new_value)
      fail($sformatf("torn write: %h, neither old %h nor new %h", seen, spare_value, new_value));
    spare_value = seen;
  endtask

  task automatic reset_sweep(input logic [1:0] kind, input bit read_access, input int phases,
                             input int sub_first, input int sub_count);
    apb_write(A_CTRL, 32'd0, 1'b0);
    apb_write(A_SPARE, spare_value, 1'b0);
    for (int phase = 0; phase < phases; phase++) begin
      reset_event(kind, read_access, phase);
      run_ops(sub_first, sub_first + sub_count);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Writes that meet a reset of the clk domain
  // ---------------------------------------------------------------------------
  logic [31:0] target_value [int];
  int          partition_normal  = 0;
  int          partition_lost    = 0;
  int          partition_refused = 0;
  int          line_normal       = 0;
  int          line_lost         = 0;
  int          line_refused      = 0;

  task automatic write_reset(input logic [15:0] addr, input logic [31:0] mask, input int step);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] seen;
    logic        err;
    int          cycles;
    int          status;
    real         t_setup_end;
    real         t_done;
    real         limit;
    bit          partition;
    bit          normal;

    partition = addr[15:12] == 4'h1;
    label     = $sformatf("write %h step %0d", addr, step);

    // first write to the target
    if (!target_value.exists(int'(addr))) begin
      target_value[int'(addr)] = random_word() & mask;
      apb_write(addr, target_value[int'(addr)], 1'b0);
    end
    old_value = target_value[int'(addr)];
    new_value = random_word() & mask;
    if (new_value == old_value)
      new_value = ~old_value & mask;

    // Idle clocks of a random count move clk against pclk, so that each seed
    // sweeps the fall over other phases of the two clocks.
    repeat (random_word() % 8) @(posedge clk);

    // write under test, rst_n falls step clk periods after its setup phase
    @(pclk_sample);
    apb_abort = 1'b0;
    fork
      apb_access(1'b1, addr, new_value, rdata, err, cycles, status, t_setup_end, t_done);
      begin
        @(pclk_fall);
        #(PCLK_PERIOD / 2.0 + real'(step) * clk_period);
        @(negedge clk);
        clk_reset_assert();
        #(RESET_NS);
        rst_n        = 1'b1;
        t_rst_n_rise = $realtime;
      end
    join

    // the access itself
    normal = status == 0 && !err;
    if (status != 0) begin
      fail("write under test not completed");
    end else if (t_done > t_rst_n_fall) begin
      limit = (t_setup_end > t_rst_n_fall ? t_setup_end : t_rst_n_fall) + 5.0 * PCLK_PERIOD + 1.0;
      if (t_done > limit)
        fail($sformatf("write completed %0.1f ns after rst_n fell", t_done - t_rst_n_fall));
    end else if (err) begin
      fail("write before the reset completed with apb_pslverr");
    end

    first_access(KIND_CLK, 32'd0, 1'b1);

    // the target after the reset
    apb_read(addr, 32'd0, 32'd0, 1'b0, seen);
    if (normal) begin
      if (partition)
        partition_normal++;
      else
        line_normal++;
      if (seen !== new_value) begin
        if (partition)
          partition_lost++;
        else
          line_lost++;
        fail($sformatf("write completed normally was lost: %h reads %h, written %h, before %h",
                       addr, seen, new_value, old_value));
      end
    end else begin
      if (partition)
        partition_refused++;
      else
        line_refused++;
      if (seen !== old_value && seen !== new_value)
        fail($sformatf("torn write: %h reads %h, neither old %h nor new %h",
                       addr, seen, old_value, new_value));
    end
    target_value[int'(addr)] = seen;
  endtask

  // ---------------------------------------------------------------------------
  // Reset held through APB accesses
  // ---------------------------------------------------------------------------
  task automatic held_access(input logic write, input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    int          cycles;
    int          status;
    real         t_setup_end;
    real         t_done;

    apb_access(write, addr, data, rdata, err, cycles, status, t_setup_end, t_done);
    if (status != 0)
      fail($sformatf("access to %h while rst_n is held not completed", addr));
    else if (cycles != 2 || err !== 1'b1 || rdata !== 32'd0)
      fail($sformatf("access to %h while rst_n is held: %0d cycles, apb_pslverr %b, data %h",
                     addr, cycles, err, rdata));
  endtask

  task automatic held_reset(input logic [1:0] kind, input real length_ns);
    logic [31:0] rdata;
    real         t_end;

    apb_write(A_CTRL, 32'd0, 1'b0);
    apb_write(A_SPARE, spare_value, 1'b0);
    traffic_random = 1'b1;
    accept_mode    = 2;
    set_veto_idle(1'b0);
    @(pclk_sample);
    t_end = $realtime + length_ns;
    if (kind[0]) begin
      @(negedge clk);
      clk_reset_assert();
    end
    if (kind[1])
      apb_reset_assert();

    repeat (4) @(pclk_sample);
    if (kind == KIND_CLK) begin
      held_access(1'b1, A_SPARE, ~spare_value);
      held_access(1'b0, A_SPARE, 32'd0);
      held_access(1'b0, A_CTRL, 32'd0);
      held_access(1'b1, A_CTRL, 32'd1);
      held_access(1'b0, A_FILL, 32'd0);
      held_access(1'b1, A_L1_DELAY, 32'd7);
      held_access(1'b0, A_UNMAPPED, 32'd0);
    end else begin
      // the master is held as well, and apb_pready must stay low
      @(pclk_fall);
      apb_psel    = 1'b1;
      apb_paddr   = A_SPARE;
      apb_pwrite  = 1'b1;
      apb_pwdata  = ~spare_value;
      @(pclk_fall);
      apb_penable = 1'b1;
      repeat (4) @(pclk_sample);
      @(pclk_fall);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end

    if ($realtime < t_end)
      #(t_end - $realtime);
    if (kind[1]) begin
      presetn        = 1'b1;
      t_presetn_rise = $realtime;
    end
    if (kind[0]) begin
      @(negedge clk);
      rst_n        = 1'b1;
      t_rst_n_rise = $realtime;
    end
    first_access(kind, 32'd0, 1'b1);
    apb_read(A_SPARE, spare_value, 32'hFFFF_FFFF, 1'b0, rdata);
    if (kind[0])
      apb_read(A_L1_DELAY, 32'd1, 32'hFFFF_FFFF, 1'b0, rdata);
  endtask

  // presetn released while rst_n holds the clk domain in reset. With test_mode 1 the
  // pclk synchronizer is bypassed, so an access whose setup phase ends at the first
  // pclk edge after the release is refused in its first access cycle.
  task automatic presetn_release(input real length_ns);
    logic [31:0] rdata;

    apb_write(A_CTRL, 32'd0, 1'b0);
    apb_write(A_SPARE, spare_value, 1'b0);
    traffic_random = 1'b0;
    accept_mode    = 0;
    set_veto_idle(1'b0);
    @(negedge clk);
    clk_reset_assert();
    repeat (4) @(pclk_sample);
    apb_reset_assert();
    #(length_ns);

    // release 5 ns after a rising edge of pclk
    @(pclk_sample);
    #6.0;
    presetn        = 1'b1;
    t_presetn_rise = $realtime;
    apb_abort      = 1'b0;
    held_access(1'b0, A_CTRL, 32'd0);
    held_access(1'b1, A_SPARE, ~spare_value);
    held_access(1'b0, A_FILL, 32'd0);

    @(negedge clk);
    rst_n        = 1'b1;
    t_rst_n_rise = $realtime;
    first_access(KIND_CLK, 32'd0, 1'b1);
    apb_read(A_SPARE, spare_value, 32'hFFFF_FFFF, 1'b0, rdata);
  endtask

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------
  task automatic start_stream(input int first, input int count);
    if (first < 0 || count <= 0 || first + count > MAX_CROSSINGS) begin
      fail($sformatf("bad stream %0d + %0d", first, count));
      return;
    end
    for (int i = first; i < first + count; i++) begin
      veto_ok[i]   = 1'b0;
      record_ok[i] = 4'd0;
    end
    traffic_random = 1'b0;
    @(posedge clk);
    stream_first  = first;
    stream_pos    = first;
    stream_end    = first + count;
    latency_wait  = 1'b1;
    latency_apply = -1;
    stream_active = 1'b1;
  endtask

  task automatic wait_stream();
    logic [175:0] expect_word;
    int           window;
    int           good;

    wait (!stream_active);
    repeat (SPEC_LATENCY + 4) @(posedge clk);
    streams_run++;
    if (latency_wait && latency_apply >= 0)
      fail("no veto word seen for a stream that raises one");
    latency_wait = 1'b0;

    window = 0;
    good   = 0;
    for (int i = stream_first; i < stream_end; i++) begin
      expect_word = expect_mem[i];
      if (expect_word[171]) begin
        window++;
        for (int n = 0; n < 4; n++)
          if (expect_word[136 + n] && veto_ok[i] && record_ok[i][n])
            good++;
      end
    end
    fit_total   += 4 * window;
    fit_checked += longint'(good);
  endtask

  // ---------------------------------------------------------------------------
  // Script interpreter
  // ---------------------------------------------------------------------------
  task automatic run_ops(input int first, input int last);
    logic [127:0] op;
    logic [31:0]  rdata;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [15:0]  addr;

    for (int pc = first; pc < last && pc < MAX_OPS; pc++) begin
      op   = script[pc];
      addr = op[111:96];
      a    = op[95:64];
      b    = op[63:32];
      c    = op[31:0];
      case (op[127:120])
        OP_END:         return;
        OP_WRITE:       apb_write(addr, a, c[0]);
        OP_READ:        apb_read(addr, a, b, c[0], rdata);
        OP_STREAM: begin
          start_stream(int'(a), int'(b));
          if (!op[112])
            wait_stream();
        end
        OP_WAIT_STREAM: wait_stream();
        OP_QUIET: begin
          traffic_random = 1'b0;
          repeat (int'(a)) @(posedge clk);
        end
        OP_VETO_IDLE:   set_veto_idle(a[0]);
        OP_ACCEPT:      accept_mode = int'(a);
        OP_TRAFFIC:     traffic_random = a[0];
        OP_RESET:       simple_reset(a[1:0], real'(b), op[112]);
        OP_SWEEP:       reset_sweep(a[1:0], a[2], int'(b), int'(c[31:16]), int'(c[15:0]));
        OP_HELD:        held_reset(a[1:0], real'(b));
        OP_WAIT:        repeat (int'(a)) @(posedge clk);
        OP_TEST_MODE:   test_mode = a[0];
        OP_RELEASE:     presetn_release(real'(a));
        OP_WRITE_RESET: write_reset(addr, a, int'(b));
        OP_LABEL: begin
          label = $sformatf("%s", op[111:0]);
          while (label.len() > 0 && (label[0] == 8'h00 || label[0] == " "))
            label = label.substr(1, label.len() - 1);
        end
        default: begin
          fail($sformatf("unknown script op %h at %0d", op[127:120], pc));
          return;
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin
    string dir;
    real   period;

    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("cases=%s", cases_dir)) begin end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 32'd0)
      random_state = 32'h1;

    for (int i = 0; i < MAX_OPS; i++)
      script[i] = '0;
    for (int i = 0; i < MAX_CROSSINGS; i++) begin
      seg_mem[i]    = '0;
      expect_mem[i] = '0;
      veto_ok[i]    = 1'b0;
      record_ok[i]  = 4'd0;
    end
    flush_pipes();

    dir = {cases_dir, "/", test_name};
    $readmemh({dir, "/script.hex"}, script);
    $readmemh({dir, "/seg.hex"}, seg_mem);
    $readmemh({dir, "/exp.hex"}, expect_mem);
    if (script[0][127:120] == OP_END) begin
      $display("BENCH FAIL no script for test %s", test_name);
      $finish;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    // Both resets start high and fall once the synchronizers have settled, so that
    // their outputs see a falling edge in a two-state simulation as well.
    started = 1'b1;
    #(4.0 * PCLK_PERIOD + 10.0);
    clk_reset_assert();
    apb_reset_assert();
    #4.0;
    judging = 1'b1;
    #(RESET_NS + 100.0);
    @(pclk_fall);
    presetn        = 1'b1;
    t_presetn_rise = $realtime;
    apb_abort      = 1'b0;
    @(negedge clk);
    rst_n          = 1'b1;
    t_rst_n_rise   = $realtime;
    repeat (10) @(pclk_sample);

    run_ops(0, MAX_OPS);
    repeat (SPEC_LATENCY + 8) @(posedge clk);

    $display("APB accesses %0d, %0d to %0d pclk cycles", apb_accesses, apb_min_seen, apb_max_seen);
    $display("streams %0d, readouts checked %0d, clk cycles %0d", streams_run, readouts, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (latency_events > 0)
      $display("FIGURE latency_cycles %0d", latency);
    if (fit_total > 0)
      $display("FIGURE fit_rate %0.4f", real'(fit_checked) / real'(fit_total));
    if (partition_normal + partition_refused > 0) begin
      $display("partition writes: %0d completed normally, %0d of them lost, %0d with apb_pslverr",
               partition_normal, partition_lost, partition_refused);
      $display("line memory writes: %0d completed normally, %0d of them lost, %0d with apb_pslverr",
               line_normal, line_lost, line_refused);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
