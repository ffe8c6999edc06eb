module fft_butterfly #(
  parameter int TWIDDLE_WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     inverse,
  input  logic                     scaled,
  input  logic                     zero0,
  input  logic                     zero1,
  input  logic [31:0]              in0,
  input  logic [31:0]              in1,
  input  logic [TWIDDLE_WIDTH-1:0] cos_value,
  input  logic [TWIDDLE_WIDTH-1:0] sin_value,
  output logic [31:0]              out0,
  output logic [31:0]              out1
);

  localparam int PRODUCT_WIDTH = TWIDDLE_WIDTH + 17;
  localparam int ROTATE_WIDTH = TWIDDLE_WIDTH + 18;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // sum and difference
  logic signed [16:0]              sum_i1;
  logic signed [16:0]              sum_q1;
  logic signed [16:0]              diff_i1;
  logic signed [16:0]              diff_q1;
  logic signed [TWIDDLE_WIDTH-1:0] cos1;
  logic signed [TWIDDLE_WIDTH-1:0] sin1;
  logic                            scaled1;
  logic [1:0]                      zeroed1;

  always_ff @(posedge clk) begin
    sum_i1 <= $signed(in0[31:16]) + $signed(in1[31:16]);
    sum_q1 <= $signed(in0[15:0]) + $signed(in1[15:0]);
    diff_i1 <= $signed(in0[31:16]) - $signed(in1[31:16]);
    diff_q1 <= $signed(in0[15:0]) - $signed(in1[15:0]);
    cos1 <= cos_value;
    sin1 <= sin_value;
    scaled1 <= scaled;
    zeroed1 <= {zero1, zero0};
  end

  // products
  logic signed [PRODUCT_WIDTH-1:0] ic2;
  logic signed [PRODUCT_WIDTH-1:0] qs2;
  logic signed [PRODUCT_WIDTH-1:0] qc2;
  logic signed [PRODUCT_WIDTH-1:0] is2;
  logic signed [16:0]              sum_i2;
  logic signed [16:0]              sum_q2;
  logic                            scaled2;
  logic [1:0]                      zeroed2;
  logic                            inverse2;

  always_ff @(posedge clk) begin
    ic2 <= diff_i1 * cos1;
    qs2 <= diff_q1 * sin1;
    qc2 <= diff_q1 * cos1;
    is2 <= diff_i1 * sin1;
    sum_i2 <= sum_i1;
    sum_q2 <= sum_q1;
    scaled2 <= scaled1;
    zeroed2 <= zeroed1;
    inverse2 <= inverse;
  end

  // rotation with the rounding constant of the shift that follows
  logic signed [ROTATE_WIDTH-1:0] round2;
  logic signed [ROTATE_WIDTH-1:0] re3;
  logic signed [ROTATE_WIDTH-1:0] im3;
  logic signed [16:0]             sum_i3;
  logic signed [16:0]             sum_q3;
  logic                           scaled3;
  logic [1:0]                     zeroed3;

  assign round2 = scaled2 ? ROTATE_WIDTH'(1) <<< (TWIDDLE_WIDTH - 1) : ROTATE_WIDTH'(1) <<< (TWIDDLE_WIDTH - 2);

  always_ff @(posedge clk) begin
    if (inverse2) begin
      re3 <= ic2 - qs2 + round2;
      im3 <= qc2 + is2 + round2;
    end else begin
      re3 <= ic2 + qs2 + round2;
      im3 <= qc2 - is2 + round2;
    end
    sum_i3 <= sum_i2 + $signed({16'd0, scaled2});
    sum_q3 <= sum_q2 + $signed({16'd0, scaled2});
    scaled3 <= scaled2;
    zeroed3 <= zeroed2;
  end

  // shifts
  logic signed [18:0] re4;
  logic signed [18:0] im4;
  logic signed [16:0] sum_i4;
  logic signed [16:0] sum_q4;
  logic [1:0]         zeroed4;

  always_ff @(posedge clk) begin
    re4 <= 19'(scaled3 ? re3 >>> TWIDDLE_WIDTH : re3 >>> (TWIDDLE_WIDTH - 1));
    im4 <= 19'(scaled3 ? im3 >>> TWIDDLE_WIDTH : im3 >>> (TWIDDLE_WIDTH - 1));
    sum_i4 <= scaled3 ? sum_i3 >>> 1 : sum_i3;
    sum_q4 <= scaled3 ? sum_q3 >>> 1 : sum_q3;
    zeroed4 <= zeroed3;
  end

  // saturation, and the unused bins of the forward transform
  always_ff @(posedge clk) begin
    out0 <= zeroed4[0] ? 32'd0 : {saturate(19'(sum_i4)), saturate(19'(sum_q4))};
    out1 <= zeroed4[1] ? 32'd0 : {saturate(re4), saturate(im4)};
  end

endmodule
