module clip_unit
  import lagan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] threshold,
  input  logic        in_valid,
  input  logic [31:0] sample0,
  input  logic [31:0] sample1,
  output logic        out_valid,
  output logic [31:0] noise0,
  output logic [31:0] noise1
);

  // stage valid flags
  logic [CLIP_LATENCY:1] valid;
  logic [CLIP_LATENCY:1] stage_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[CLIP_LATENCY-1:1], in_valid};
    end
  end

  assign stage_load = {valid[CLIP_LATENCY-1:1], in_valid};
  assign out_valid = valid[CLIP_LATENCY];

  // threshold and T^2
  logic [14:0] threshold_copy;
  logic [29:0] threshold_square;

  // the threshold is stable during a pass, so its square is formed once here for both lanes
  always_ff @(posedge clk) begin
    threshold_copy <= threshold;
    threshold_square <= threshold_copy * threshold_copy;
  end

  // lanes
  clip_lane u_lane0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .stage_load       (stage_load),
    .threshold        (threshold),
    .threshold_square (threshold_square),
    .sample           (sample0),
    .noise            (noise0)
  );

  clip_lane u_lane1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .stage_load       (stage_load),
    .threshold        (threshold),
    .threshold_square (threshold_square),
    .sample           (sample1),
    .noise            (noise1)
  );

endmodule
