// ---------------------------------------------------------------------------
// z_hist.sv  Sliding z origin histogram and background flag
// ---------------------------------------------------------------------------
module z_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Quadrant n in bit n, stereo mask n in [2n+1:2n], zorig[9:7] n in [3n+2:3n]
  input  logic [3:0]  cand_valid,
  input  logic [7:0]  stereo_mask,
  input  logic [11:0] z_high,

  input  logic [7:0]  center,
  input  logic [6:0]  bg_thr,

  output logic [3:0]  z_valid,
  output logic        background,
  output logic [55:0] bin_count
);

  // ---------------------------------------------------------------------------
  // New entries
  // ---------------------------------------------------------------------------
  logic [3:0]  entry_hit;
  logic [11:0] entry_bin;

  for (genvar n = 0; n < 4; n++) begin : g_entry
    assign entry_hit[n]           = cand_valid[n] & (stereo_mask[2*n+1:2*n] == 2'b11);
    assign entry_bin[3*n+2:3*n]   = {~z_high[3*n+2], z_high[3*n+1:3*n]};
  end

  // ---------------------------------------------------------------------------
  // Window of 16 crossings, age k in hit bits [4k+3:4k]
  // ---------------------------------------------------------------------------
  logic [63:0]  window_hit;
  logic [191:0] window_bin;
  logic         gclk;

  // The histogram only changes while a counted entry is in flight, so its
  // registers stop when the window is empty. They are also clocked in reset.
  clock_gate u_gate (
    .clk         (clk),
    .enable      ((|entry_hit) | (|window_hit) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_hit <= 64'b0;
    end else begin
      window_hit <= {window_hit[59:0], entry_hit};
    end
  end

  always_ff @(posedge gclk) begin
    window_bin <= {window_bin[179:0], entry_bin};
  end

  // Age 5 holds the crossing whose veto word is formed next
  assign z_valid = window_hit[23:20];

  // ---------------------------------------------------------------------------
  // Bin counts
  // ---------------------------------------------------------------------------
  logic [3:0]  leave_hit;
  logic [11:0] leave_bin;

  assign leave_hit = window_hit[63:60];
  assign leave_bin = window_bin[191:180];

  for (genvar b = 0; b < 8; b++) begin : g_bin
    logic [3:0] enter_match;
    logic [3:0] leave_match;
    logic [6:0] count;

    for (genvar n = 0; n < 4; n++) begin : g_quadrant
      assign enter_match[n] = entry_hit[n] & (entry_bin[3*n+2:3*n] == 3'(b));
      assign leave_match[n] = leave_hit[n] & (leave_bin[3*n+2:3*n] == 3'(b));
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 7'd0;
      end else begin
        count <= count + 7'(enter_match[0]) + 7'(enter_match[1]) + 7'(enter_match[2]) + 7'(enter_match[3])
                       - 7'(leave_match[0]) - 7'(leave_match[1]) - 7'(leave_match[2]) - 7'(leave_match[3]);
      end
    end

    assign bin_count[7*b+6:7*b] = count;
  end

  // ---------------------------------------------------------------------------
  // Background flag, delayed to meet the pair flags
  // ---------------------------------------------------------------------------
  logic [6:0] off_sum;

  // At most 64 entries are in the window, so seven bits hold the sum
  always_comb begin
    off_sum = 7'd0;
    for (int b = 0; b < 8; b++) begin
      off_sum = off_sum + (center[b] ? 7'd0 : bin_count[7*b+:7]);
    end
  end

  logic [4:0] background_pipe;

  always_ff @(posedge clk) begin
    background_pipe <= {background_pipe[3:0], off_sum >= bg_thr};
  end

  assign background = background_pipe[4];

endmodule
