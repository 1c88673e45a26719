// ---------------------------------------------------------------------------
// pair_fit.sv  Line fit and cosmic compare of opposite quadrants
// ---------------------------------------------------------------------------
module pair_fit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic [7:0]   asym_thr,

  // verilator lint_off UNUSEDSIGNAL
  // Low curvature and z origin bits are not used by the top
  input  logic [104:0] cand_a,
  input  logic [104:0] cand_b,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         line_csb0,
  input  logic         line_web0,
  input  logic [7:0]   line_addr0,
  input  logic [31:0]  line_din0,
  output logic [31:0]  line_rdata,

  output logic [31:0]  record_a,
  output logic [31:0]  record_b,
  output logic [2:0]   z_high_a,
  output logic [2:0]   z_high_b,

  output logic         valid_a,
  output logic         valid_b,
  output logic         cosmic,
  output logic         asym
);

  localparam logic [13:0] SQ_OVERFLOW = 14'h3FFF;

  function automatic logic [2:0] hit_count(input logic [3:0] mask);
    hit_count = {2'b0, mask[0]} + {2'b0, mask[1]} + {2'b0, mask[2]} + {2'b0, mask[3]};
  endfunction

  // Sum of the line regressors u = 21, 13, 9, 7 over the hits
  function automatic logic [5:0] u_sum(input logic [3:0] mask);
    u_sum = (mask[0] ? 6'd21 : 6'd0) + (mask[1] ? 6'd13 : 6'd0)
          + (mask[2] ? 6'd9 : 6'd0) + (mask[3] ? 6'd7 : 6'd0);
  endfunction

  // ---------------------------------------------------------------------------
  // Line memory
  // ---------------------------------------------------------------------------
  logic [31:0] line_dout0;
  logic [31:0] line_dout1;

  // The candidate masks drive addr1 directly, so the macro's address register
  // is the receive stage.
  sram_line u_line (
    .clk    (clk),
    .csb0   (line_csb0),
    .web0   (line_web0),
    .wmask0 (4'hF),
    .addr0  (line_addr0),
    .din0   (line_din0),
    .dout0  (line_dout0),
    .csb1   (~run),
    .addr1  ({cand_b[4:1], cand_a[4:1]}),
    .dout1  (line_dout1)
  );

  always_ff @(posedge clk) begin
    line_rdata <= line_dout0;
  end

  // ---------------------------------------------------------------------------
  // T1 receive registers
  // ---------------------------------------------------------------------------
  // The line sums use the low nine bits of the intercept offset, formed
  // ahead of the receive register. They equal sat_9(D) whenever the
  // intercepts are near, and the compare is off otherwise.
  logic               a_valid_t1;
  logic [3:0]         a_amask_t1;
  logic [1:0]         a_smask_t1;
  logic signed [13:0] a_phi0_t1;
  logic [6:0]         a_curv_t1;
  logic [11:0]        a_res_t1;
  logic [2:0]         a_zhigh_t1;
  logic [7:0]         a_time_t1;
  logic signed [11:0] a_sd_t1;
  logic signed [15:0] a_su_t1;
  logic [13:0]        a_sq_t1;

  logic               b_valid_t1;
  logic [3:0]         b_amask_t1;
  logic [1:0]         b_smask_t1;
  logic signed [13:0] b_phi0_t1;
  logic [6:0]         b_curv_t1;
  logic [11:0]        b_res_t1;
  logic [2:0]         b_zhigh_t1;
  logic [7:0]         b_time_t1;
  logic signed [11:0] b_sd_t1;
  logic signed [15:0] b_su_t1;
  logic [13:0]        b_sq_t1;

  logic signed [8:0]  offset_t1;
  logic [2:0]         count_b_t1;
  logic [5:0]         u_sum_b_t1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_t1 <= 1'b0;
      b_valid_t1 <= 1'b0;
    end else begin
      a_valid_t1 <= cand_a[0];
      b_valid_t1 <= cand_b[0];
    end
  end

  always_ff @(posedge clk) begin
    a_amask_t1 <= cand_a[4:1];
    a_smask_t1 <= cand_a[6:5];
    a_phi0_t1  <= cand_a[20:7];
    a_curv_t1  <= cand_a[32:26];
    a_res_t1   <= cand_a[44:33];
    a_zhigh_t1 <= cand_a[54:52];
    a_time_t1  <= cand_a[62:55];
    a_sd_t1    <= cand_a[74:63];
    a_su_t1    <= cand_a[90:75];
    a_sq_t1    <= cand_a[104:91];
    b_amask_t1 <= cand_b[4:1];
    b_smask_t1 <= cand_b[6:5];
    b_phi0_t1  <= cand_b[20:7];
    b_curv_t1  <= cand_b[32:26];
    b_res_t1   <= cand_b[44:33];
    b_zhigh_t1 <= cand_b[54:52];
    b_time_t1  <= cand_b[62:55];
    b_sd_t1    <= cand_b[74:63];
    b_su_t1    <= cand_b[90:75];
    b_sq_t1    <= cand_b[104:91];
    offset_t1  <= cand_b[15:7] - cand_a[15:7];
    count_b_t1 <= hit_count(cand_b[4:1]);
    u_sum_b_t1 <= u_sum(cand_b[4:1]);
  end

  // Records and z fields for the record buffer and the histogram
  assign record_a = {a_valid_t1, a_amask_t1, a_smask_t1, a_time_t1, a_curv_t1, a_phi0_t1[13:4]};
  assign record_b = {b_valid_t1, b_amask_t1, b_smask_t1, b_time_t1, b_curv_t1, b_phi0_t1[13:4]};
  assign z_high_a = a_zhigh_t1;
  assign z_high_b = b_zhigh_t1;

  // ---------------------------------------------------------------------------
  // T2 line sums and flags
  // ---------------------------------------------------------------------------
  // T3 is formed later as sq_A + sq_B + Dc * (2 * sd_B + N_B * Dc)
  logic signed [14:0] offset;
  logic               near;
  logic signed [3:0]  count_b_s;
  logic signed [6:0]  u_sum_b_s;
  logic signed [13:0] t1_sum;
  logic signed [17:0] t2_sum;
  logic signed [13:0] sd_b_doubled;
  logic signed [13:0] square_factor;
  logic [2:0]         count_a;
  // verilator lint_off UNUSEDSIGNAL
  // Only the signs of the time gaps are used
  logic signed [9:0]  time_gap_ab;
  logic signed [9:0]  time_gap_ba;
  // verilator lint_on UNUSEDSIGNAL
  logic               both;

  assign offset        = b_phi0_t1 - a_phi0_t1;
  assign near          = (offset >= -15'sd255) & (offset <= 15'sd255);
  assign count_b_s     = {1'b0, count_b_t1};
  assign u_sum_b_s     = {1'b0, u_sum_b_t1};
  assign t1_sum        = 14'(a_sd_t1) + 14'(b_sd_t1) + count_b_s * offset_t1;
  assign t2_sum        = 18'(a_su_t1) - 18'(b_su_t1) - u_sum_b_s * offset_t1;
  assign sd_b_doubled  = {b_sd_t1[11], b_sd_t1, 1'b0};
  assign square_factor = sd_b_doubled + count_b_s * offset_t1;
  assign count_a       = hit_count(a_amask_t1);
  assign time_gap_ab   = 10'(a_time_t1) - 10'(b_time_t1) - 10'(asym_thr) - 10'd1;
  assign time_gap_ba   = 10'(b_time_t1) - 10'(a_time_t1) - 10'(asym_thr) - 10'd1;
  assign both          = a_valid_t1 & b_valid_t1;

  logic [31:0]        line_word_t2;
  logic signed [13:0] t1_t2;
  logic signed [17:0] t2_t2;
  logic signed [8:0]  offset_t2;
  logic signed [13:0] square_factor_t2;
  logic [14:0]        sq_sum_t2;
  logic [3:0]         count_t2;
  logic [12:0]        res_sum_t2;
  logic               compare_t2;
  logic               asym_t2;
  logic               valid_a_t2;
  logic               valid_b_t2;

  // No logic between dout1 and its capture register: the data arrives after
  // the falling edge.
  always_ff @(posedge clk) begin
    line_word_t2     <= line_dout1;
    t1_t2            <= t1_sum;
    t2_t2            <= t2_sum;
    offset_t2        <= offset_t1;
    square_factor_t2 <= square_factor;
    sq_sum_t2        <= {1'b0, a_sq_t1} + {1'b0, b_sq_t1};
    count_t2         <= {1'b0, count_a} + {1'b0, count_b_t1};
    res_sum_t2       <= {1'b0, a_res_t1} + {1'b0, b_res_t1};
  end

  // A pair is compared only when both candidates are valid, the intercepts
  // are near and no square sum has overflowed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_t2 <= 1'b0;
      asym_t2    <= 1'b0;
      valid_a_t2 <= 1'b0;
      valid_b_t2 <= 1'b0;
    end else begin
      compare_t2 <= both & near & (a_sq_t1 != SQ_OVERFLOW) & (b_sq_t1 != SQ_OVERFLOW);
      asym_t2    <= both & (~time_gap_ab[9] | ~time_gap_ba[9]);
      valid_a_t2 <= a_valid_t1;
      valid_b_t2 <= b_valid_t1;
    end
  end

  // ---------------------------------------------------------------------------
  // T3 inverse products, in slices of the inverse entries
  // ---------------------------------------------------------------------------
  logic signed [5:0]  j00_low;
  logic signed [5:0]  j00_high;
  logic signed [5:0]  j01_low;
  logic signed [5:0]  j01_mid;
  logic signed [1:0]  j01_high;
  logic signed [5:0]  j11_low;
  logic signed [5:0]  j11_high;
  logic signed [5:0]  offset_low;
  logic signed [3:0]  offset_high;

  assign j00_low     = {1'b0, line_word_t2[4:0]};
  assign j00_high    = {1'b0, line_word_t2[9:5]};
  assign j01_low     = {1'b0, line_word_t2[14:10]};
  assign j01_mid     = {1'b0, line_word_t2[19:15]};
  assign j01_high    = line_word_t2[21:20];
  assign j11_low     = {1'b0, line_word_t2[26:22]};
  assign j11_high    = {1'b0, line_word_t2[31:27]};
  assign offset_low  = {1'b0, offset_t2[4:0]};
  assign offset_high = offset_t2[8:5];

  logic signed [18:0] j00_t1_low_t3;
  logic signed [18:0] j00_t1_high_t3;
  logic signed [22:0] j01_t2_low_t3;
  logic signed [22:0] j01_t2_mid_t3;
  logic signed [18:0] j01_t2_high_t3;
  logic signed [18:0] j01_t1_low_t3;
  logic signed [18:0] j01_t1_mid_t3;
  logic signed [14:0] j01_t1_high_t3;
  logic signed [22:0] j11_t2_low_t3;
  logic signed [22:0] j11_t2_high_t3;
  logic signed [18:0] square_low_t3;
  logic signed [16:0] square_high_t3;
  logic [14:0]        sq_sum_t3;
  logic signed [13:0] t1_t3;
  logic signed [17:0] t2_t3;
  logic [3:0]         count_t3;
  logic [12:0]        res_sum_t3;

  always_ff @(posedge clk) begin
    j00_t1_low_t3  <= j00_low * t1_t2;
    j00_t1_high_t3 <= j00_high * t1_t2;
    j01_t2_low_t3  <= j01_low * t2_t2;
    j01_t2_mid_t3  <= j01_mid * t2_t2;
    j01_t2_high_t3 <= j01_high * t2_t2;
    j01_t1_low_t3  <= j01_low * t1_t2;
    j01_t1_mid_t3  <= j01_mid * t1_t2;
    j01_t1_high_t3 <= j01_high * t1_t2;
    j11_t2_low_t3  <= j11_low * t2_t2;
    j11_t2_high_t3 <= j11_high * t2_t2;
    square_low_t3  <= offset_low * square_factor_t2;
    square_high_t3 <= offset_high * square_factor_t2;
    sq_sum_t3      <= sq_sum_t2;
    t1_t3          <= t1_t2;
    t2_t3          <= t2_t2;
    count_t3       <= count_t2;
    res_sum_t3     <= res_sum_t2;
  end

  // ---------------------------------------------------------------------------
  // T4 line parameters and square sum
  // ---------------------------------------------------------------------------
  logic signed [30:0] j00_t1_high_shifted;
  logic signed [25:0] j00_t1_low_shifted;
  logic signed [27:0] j01_t2_mid_shifted;
  logic signed [28:0] j01_t2_high_shifted;
  logic signed [23:0] j01_t1_mid_shifted;
  logic signed [24:0] j01_t1_high_shifted;
  logic signed [27:0] j11_t2_high_shifted;
  logic signed [21:0] square_high_shifted;
  logic signed [15:0] sq_sum_s;
  logic signed [21:0] t3_sum;

  assign j00_t1_high_shifted = {j00_t1_high_t3, 12'b0};
  assign j00_t1_low_shifted  = {j00_t1_low_t3, 7'b0};
  assign j01_t2_mid_shifted  = {j01_t2_mid_t3, 5'b0};
  assign j01_t2_high_shifted = {j01_t2_high_t3, 10'b0};
  assign j01_t1_mid_shifted  = {j01_t1_mid_t3, 5'b0};
  assign j01_t1_high_shifted = {j01_t1_high_t3, 10'b0};
  assign j11_t2_high_shifted = {j11_t2_high_t3, 5'b0};
  assign square_high_shifted = {square_high_t3, 5'b0};
  assign sq_sum_s            = {1'b0, sq_sum_t3};

  // verilator lint_off UNUSEDSIGNAL
  // The low bits only carry into the shifted parameters
  logic signed [31:0] a_line;
  logic signed [28:0] d_line;
  // verilator lint_on UNUSEDSIGNAL

  assign a_line = 32'(j00_t1_high_shifted) + 32'(j00_t1_low_shifted)
                + 32'(j01_t2_high_shifted) + 32'(j01_t2_mid_shifted) + 32'(j01_t2_low_t3);
  assign d_line = 29'(j01_t1_high_shifted) + 29'(j01_t1_mid_shifted) + 29'(j01_t1_low_t3)
                + 29'(j11_t2_high_shifted) + 29'(j11_t2_low_t3);
  assign t3_sum = 22'(sq_sum_s) + square_high_shifted + 22'(square_low_t3);

  logic signed [20:0] a8_t4;
  logic signed [17:0] d8_t4;
  logic signed [21:0] t3_t4;
  logic signed [13:0] t1_t4;
  logic signed [17:0] t2_t4;
  logic [3:0]         count_t4;
  logic [12:0]        res_sum_t4;

  always_ff @(posedge clk) begin
    a8_t4      <= a_line[31:11];
    d8_t4      <= d_line[28:11];
    t3_t4      <= t3_sum;
    t1_t4      <= t1_t3;
    t2_t4      <= t2_t3;
    count_t4   <= count_t3;
    res_sum_t4 <= res_sum_t3;
  end

  // ---------------------------------------------------------------------------
  // T5 fitted part, in slices of the line sums
  // ---------------------------------------------------------------------------
  logic signed [5:0]  t1_low;
  logic signed [5:0]  t1_mid;
  logic signed [3:0]  t1_high;
  logic signed [6:0]  t2_low;
  logic signed [6:0]  t2_mid;
  logic signed [5:0]  t2_high;
  logic signed [29:0] t3_scaled;

  assign t1_low    = {1'b0, t1_t4[4:0]};
  assign t1_mid    = {1'b0, t1_t4[9:5]};
  assign t1_high   = t1_t4[13:10];
  assign t2_low    = {1'b0, t2_t4[5:0]};
  assign t2_mid    = {1'b0, t2_t4[11:6]};
  assign t2_high   = t2_t4[17:12];
  assign t3_scaled = {t3_t4, 8'b0};

  logic signed [30:0] a_low_t5;
  logic signed [25:0] a_mid_t5;
  logic signed [24:0] a_high_t5;
  logic signed [24:0] d_low_t5;
  logic signed [24:0] d_mid_t5;
  logic signed [23:0] d_high_t5;
  logic signed [3:0]  dof_line_t5;
  logic signed [3:0]  dof_circle_t5;
  logic [12:0]        res_sum_t5;

  // The square sum rides in the lowest slice
  always_ff @(posedge clk) begin
    a_low_t5      <= 31'(t3_scaled) - a8_t4 * t1_low;
    a_mid_t5      <= a8_t4 * t1_mid;
    a_high_t5     <= a8_t4 * t1_high;
    d_low_t5      <= d8_t4 * t2_low;
    d_mid_t5      <= d8_t4 * t2_mid;
    d_high_t5     <= d8_t4 * t2_high;
    dof_line_t5   <= count_t4 - 4'd2;
    dof_circle_t5 <= count_t4 - 4'd4;
    res_sum_t5    <= res_sum_t4;
  end

  // ---------------------------------------------------------------------------
  // T6 line residual and the circle side of the compare
  // ---------------------------------------------------------------------------
  logic signed [30:0] a_mid_scaled;
  logic signed [34:0] a_high_scaled;
  logic signed [30:0] d_mid_scaled;
  logic signed [35:0] d_high_scaled;
  logic signed [13:0] res_sum_s;
  logic signed [17:0] circle_side;

  // verilator lint_off UNUSEDSIGNAL
  // The low byte only carries into the scaled residual
  logic signed [36:0] residual;
  // verilator lint_on UNUSEDSIGNAL

  assign a_mid_scaled  = {a_mid_t5, 5'b0};
  assign a_high_scaled = {a_high_t5, 10'b0};
  assign d_mid_scaled  = {d_mid_t5, 6'b0};
  assign d_high_scaled = {d_high_t5, 12'b0};
  assign residual      = 37'(a_low_t5) - 37'(a_mid_scaled) - 37'(a_high_scaled)
                       - 37'(d_low_t5) - 37'(d_mid_scaled) - 37'(d_high_scaled);
  assign res_sum_s     = {1'b0, res_sum_t5};
  assign circle_side   = res_sum_s * dof_line_t5;

  // A residual below zero compares as 0. From 4096 up the line side is
  // beyond every circle side (-16380 .. 49140), so only the sign of dofC
  // decides, and the saturation at 2^20 - 1 needs no logic of its own.
  logic               residual_negative_t6;
  logic               residual_large_t6;
  logic [11:0]        residual_low_t6;
  logic signed [3:0]  dof_circle_t6;
  logic signed [17:0] circle_side_t6;
  logic               zero_wins_t6;
  logic               large_wins_t6;

  always_ff @(posedge clk) begin
    residual_negative_t6 <= residual[36];
    residual_large_t6    <= |residual[35:20];
    residual_low_t6      <= residual[19:8];
    dof_circle_t6        <= dof_circle_t5;
    circle_side_t6       <= circle_side;
    zero_wins_t6         <= circle_side > 18'sd0;
    large_wins_t6        <= dof_circle_t5[3] | ((dof_circle_t5 == 4'sd0) & (circle_side > 18'sd0));
  end

  // ---------------------------------------------------------------------------
  // T7 compare per degree of freedom
  // ---------------------------------------------------------------------------
  logic signed [12:0] rss_low;
  logic               line_wins;

  // verilator lint_off UNUSEDSIGNAL
  // Only the sign of the gap is used
  logic signed [19:0] line_gap;
  // verilator lint_on UNUSEDSIGNAL

  assign rss_low   = {1'b0, residual_low_t6};
  assign line_gap  = 20'(circle_side_t6) - 20'(rss_low * dof_circle_t6) * 20'sd16 - 20'sd1;
  assign line_wins = residual_negative_t6 ? zero_wins_t6 : (residual_large_t6 ? large_wins_t6 : ~line_gap[19]);

  // Flags ride a reset pipeline from T2 to T7
  logic [3:0] compare_pipe;
  logic [3:0] asym_pipe;
  logic [3:0] valid_a_pipe;
  logic [3:0] valid_b_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= 4'b0;
      asym_pipe    <= 4'b0;
      valid_a_pipe <= 4'b0;
      valid_b_pipe <= 4'b0;
      cosmic       <= 1'b0;
      asym         <= 1'b0;
      valid_a      <= 1'b0;
      valid_b      <= 1'b0;
    end else begin
      compare_pipe <= {compare_pipe[2:0], compare_t2};
      asym_pipe    <= {asym_pipe[2:0], asym_t2};
      valid_a_pipe <= {valid_a_pipe[2:0], valid_a_t2};
      valid_b_pipe <= {valid_b_pipe[2:0], valid_b_t2};
      cosmic       <= compare_pipe[3] & line_wins;
      asym         <= asym_pipe[3];
      valid_a      <= valid_a_pipe[3];
      valid_b      <= valid_b_pipe[3];
    end
  end

endmodule
