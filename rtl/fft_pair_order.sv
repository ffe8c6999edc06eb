module fft_pair_order #(
  parameter int DISTANCE = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  output logic [10:0] pair
);

  localparam int REMAINDER = 2048 % DISTANCE;
  localparam int PHASE_BITS = $clog2(DISTANCE);

  // pair (a, a + 2048) sits in banks {0, parity(a)} and {1, !parity(a)}, so pairs whose parity differs never share a bank
  if ((2048 / DISTANCE) % 2 != 0 || REMAINDER % 2 != 0) begin : g_distance_check
    $error("fft_pair_order: no balanced order for this distance");
  end

  logic [PHASE_BITS-1:0] phase;
  logic                  period;
  logic [9:0]            even_count;
  logic [9:0]            odd_count;
  logic                  side;
  logic [9:0]            count;

  // the parity flips every DISTANCE pairs, and half of the phases that run one pair longer start odd,
  // so that both parities run out together after 2048 pairs
  assign side = period ^ (phase >= PHASE_BITS'(REMAINDER / 2) && phase < PHASE_BITS'(REMAINDER));
  assign count = side ? odd_count : even_count;
  assign pair = {count, side ^ (^count)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      period <= 1'b0;
      even_count <= '0;
      odd_count <= '0;
    end else if (clear) begin
      phase <= '0;
      period <= 1'b0;
      even_count <= '0;
      odd_count <= '0;
    end else if (step) begin
      if (phase == PHASE_BITS'(DISTANCE - 1)) begin
        phase <= '0;
        period <= ~period;
      end else begin
        phase <= phase + PHASE_BITS'(1);
      end
      if (side) begin
        odd_count <= odd_count + 10'd1;
      end else begin
        even_count <= even_count + 10'd1;
      end
    end
  end

endmodule
