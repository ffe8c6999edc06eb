module twiddle_cordic #(
  parameter int TWIDDLE_WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [8:0]               index,
  output logic                     done,
  output logic [TWIDDLE_WIDTH-1:0] cos_value,
  output logic [TWIDDLE_WIDTH-1:0] sin_value
);

  localparam int FULL_SCALE = 2 ** (TWIDDLE_WIDTH - 1) - 1;
  localparam int EXTRA_BITS = 6;
  localparam int WIDTH = TWIDDLE_WIDTH + EXTRA_BITS + 2;

  // gain of 20 rotations, prod 1 / sqrt(1 + 2^-2i)
  localparam real GAIN = 0.6072529350088813;
  localparam int START = int'(GAIN * real'(FULL_SCALE) * real'(2 ** EXTRA_BITS));

  // round(atan(2^-i) * 2^24 / (2 pi)), angles in units of 2^-24 of a turn
  localparam logic signed [23:0] ANGLE [32] = '{
    0: 24'sd2097152, 1: 24'sd1238021, 2: 24'sd654136, 3: 24'sd332050, 4: 24'sd166669,
    5: 24'sd83416,   6: 24'sd41718,   7: 24'sd20860,  8: 24'sd10430,  9: 24'sd5215,
    10: 24'sd2608,   11: 24'sd1304,   12: 24'sd652,   13: 24'sd326,   14: 24'sd163,
    15: 24'sd81,     16: 24'sd41,     17: 24'sd20,    18: 24'sd10,    19: 24'sd5,
    default: 24'sd0
  };

  logic                    running;
  logic                    rotate;
  logic [4:0]              iteration;
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [23:0]      z;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic signed [23:0]      angle;

  // an iteration takes two cycles, so that the variable shifts and the sums each have a cycle of their own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      rotate <= 1'b0;
      iteration <= '0;
      done <= 1'b0;
    end else begin
      done <= rotate && iteration == 5'd19;
      if (start) begin
        running <= 1'b1;
        rotate <= 1'b0;
        iteration <= '0;
      end else if (running) begin
        rotate <= ~rotate;
        if (rotate) begin
          running <= iteration != 5'd19;
          iteration <= iteration + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= WIDTH'(START);
      y <= '0;
      z <= {3'b000, index, 12'd0};
    end else if (running && !rotate) begin
      x_shifted <= x >>> iteration;
      y_shifted <= y >>> iteration;
      angle <= ANGLE[iteration];
    end else if (rotate) begin
      if (!z[23]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end
    end
  end

  // round off the extra bits and limit to 0 .. FULL_SCALE
  logic signed [WIDTH-1:0] x_rounded;
  logic signed [WIDTH-1:0] y_rounded;

  assign x_rounded = (x + WIDTH'(2 ** (EXTRA_BITS - 1))) >>> EXTRA_BITS;
  assign y_rounded = (y + WIDTH'(2 ** (EXTRA_BITS - 1))) >>> EXTRA_BITS;

  always_comb begin
    if (x_rounded < 0) begin
      cos_value = '0;
    end else if (x_rounded > WIDTH'(FULL_SCALE)) begin
      cos_value = TWIDDLE_WIDTH'(FULL_SCALE);
    end else begin
      cos_value = x_rounded[TWIDDLE_WIDTH-1:0];
    end
    if (y_rounded < 0) begin
      sin_value = '0;
    end else if (y_rounded > WIDTH'(FULL_SCALE)) begin
      sin_value = TWIDDLE_WIDTH'(FULL_SCALE);
    end else begin
      sin_value = y_rounded[TWIDDLE_WIDTH-1:0];
    end
  end

endmodule
