// ---------------------------------------------------------------------------
// qf_pack.sv  Candidate assembly and output register
// ---------------------------------------------------------------------------
module qf_pack (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          run,

  input  logic          eligible_p9,
  input  logic [3:0]    mask_p9,
  input  logic [11:0]   residual_p9,
  input  logic [13:0]   intercept,
  input  logic [19:0]   b_p9,
  input  logic [7:0]    event_time,
  input  logic [1:0]    smask,
  input  logic [9:0]    zorig,
  input  logic [11:0]   sd,
  input  logic [15:0]   su,
  input  logic [13:0]   sq,

  output logic [104:0]  cand
);

  // P10 winner fields
  logic signed [11:0] curvature;

  always_comb begin
    if (signed'(b_p9) > 20'sd2047) begin
      curvature = 12'sd2047;
    end else if (signed'(b_p9) < -20'sd2048) begin
      curvature = -12'sd2048;
    end else begin
      curvature = b_p9[11:0];
    end
  end

  logic        eligible_p10;
  logic [3:0]  mask_p10;
  logic [11:0] residual_p10;
  logic [13:0] intercept_p10;
  logic [11:0] curvature_p10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_p10 <= 1'b0;
    end else begin
      eligible_p10 <= eligible_p9;
    end
  end

  always_ff @(posedge clk) begin
    mask_p10      <= mask_p9;
    residual_p10  <= residual_p9;
    intercept_p10 <= intercept;
    curvature_p10 <= curvature;
  end

  // P11 candidate register
  logic         valid_p11;
  logic [103:0] fields_p11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p11 <= 1'b0;
    end else begin
      valid_p11 <= eligible_p10 & run;
    end
  end

  always_ff @(posedge clk) begin
    fields_p11 <= {sq, su, sd, event_time, zorig, residual_p10, curvature_p10, intercept_p10, smask, mask_p10};
  end

  assign cand = {fields_p11, valid_p11};

endmodule
