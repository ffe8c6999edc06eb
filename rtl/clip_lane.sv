module clip_lane
  import lagan_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [CLIP_LATENCY:1]   stage_load,
  input  logic [14:0]             threshold,
  input  logic [29:0]             threshold_square,
  input  logic [31:0]             sample,
  output logic [31:0]             noise
);

  function automatic logic [15:0] limit(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // sample delay line
  logic [31:0] sample_delay [1:CLIP_LATENCY-1];

  // the sample is needed until the last stage anyway, so the stages left over after the
  // arithmetic stand at the input, where placement can spread them towards the banks
  always_ff @(posedge clk) begin
    if (stage_load[1]) begin
      sample_delay[1] <= sample;
    end
    for (int stage = 2; stage < CLIP_LATENCY; stage++) begin
      if (stage_load[stage]) begin
        sample_delay[stage] <= sample_delay[stage - 1];
      end
    end
  end

  // power P, stage 4
  logic signed [15:0] square_in_i;
  logic signed [15:0] square_in_q;
  logic signed [31:0] square_i;
  logic signed [31:0] square_q;
  logic [31:0]        power;

  assign square_in_i = sample_delay[3][31:16];
  assign square_in_q = sample_delay[3][15:0];
  assign square_i = square_in_i * square_in_i;
  assign square_q = square_in_q * square_in_q;

  always_ff @(posedge clk) begin
    if (stage_load[4]) begin
      power <= square_i + square_q;
    end
  end

  // normalisation, table and region decision, stage 5
  logic [3:0]  exponent;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] mantissa;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] table_root;
  logic [16:0] table_square;

  always_comb begin
    exponent = 4'd15;
    for (int pair = 0; pair < 16; pair++) begin
      if (power[2 * pair +: 2] != 2'b00) begin
        exponent = 4'(15 - pair);
      end
    end
  end

  assign mantissa = power << {exponent, 1'b0};

  clip_root_table u_root_table (
    .index       (mantissa[31:26]),
    .root        (table_root),
    .root_square (table_square)
  );

  logic [17:0] mantissa_5;
  logic [16:0] root_square_5;

  always_ff @(posedge clk) begin
    if (stage_load[5]) begin
      mantissa_5 <= mantissa[31:14];
      root_square_5 <= table_square;
    end
  end

  // exponent, root and decision follow the data
  logic [3:0]  exponent_delay [5:9];
  logic [15:0] root_delay [5:7];
  logic        region_delay [5:CLIP_LATENCY-1];

  always_ff @(posedge clk) begin
    if (stage_load[5]) begin
      exponent_delay[5] <= exponent;
      root_delay[5] <= table_root;
      region_delay[5] <= power > {2'b00, threshold_square};
    end
    for (int stage = 6; stage <= 9; stage++) begin
      if (stage_load[stage]) begin
        exponent_delay[stage] <= exponent_delay[stage - 1];
      end
    end
    for (int stage = 6; stage <= 7; stage++) begin
      if (stage_load[stage]) begin
        root_delay[stage] <= root_delay[stage - 1];
      end
    end
    for (int stage = 6; stage < CLIP_LATENCY; stage++) begin
      if (stage_load[stage]) begin
        region_delay[stage] <= region_delay[stage - 1];
      end
    end
  end

  // newton term h, stage 6
  // verilator lint_off UNUSEDSIGNAL
  logic [34:0] newton_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] newton_term;

  assign newton_product = mantissa_5 * root_square_5;

  // h stays below 2^16 for every table entry, so bit 34 is always zero
  always_ff @(posedge clk) begin
    if (stage_load[6]) begin
      newton_term <= newton_product[33:18];
    end
  end

  // newton factor 3 2^15 - h, stage 7
  logic [16:0] newton_factor;

  always_ff @(posedge clk) begin
    if (stage_load[7]) begin
      newton_factor <= 17'd98304 - {1'b0, newton_term};
    end
  end

  // refined root r1, stage 8
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] refine_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] inverse_root;

  assign refine_product = root_delay[7] * newton_factor;

  // r1 lies between 32767 and 65513, so bit 32 is always zero
  always_ff @(posedge clk) begin
    if (stage_load[8]) begin
      inverse_root <= refine_product[31:16];
    end
  end

  // sample times r1, stage 9
  logic signed [15:0] phasor_in_i;
  logic signed [15:0] phasor_in_q;
  logic signed [16:0] inverse_root_signed;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [32:0] phasor_full_i;
  logic signed [32:0] phasor_full_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [31:0] phasor_product_i;
  logic signed [31:0] phasor_product_q;

  assign phasor_in_i = sample_delay[8][31:16];
  assign phasor_in_q = sample_delay[8][15:0];
  assign inverse_root_signed = {1'b0, inverse_root};
  assign phasor_full_i = phasor_in_i * inverse_root_signed;
  assign phasor_full_q = phasor_in_q * inverse_root_signed;

  always_ff @(posedge clk) begin
    if (stage_load[9]) begin
      phasor_product_i <= phasor_full_i[31:0];
      phasor_product_q <= phasor_full_q[31:0];
    end
  end

  // unit phasor u, stage 10
  logic [3:0]         phasor_shift;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] phasor_shifted_i;
  logic signed [31:0] phasor_shifted_q;
  logic signed [18:0] phasor_round_i;
  logic signed [18:0] phasor_round_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [15:0] phasor_i;
  logic signed [15:0] phasor_q;

  // the rounding shift 16 - e is taken as a shift by 15 - e, an increment and a halving
  assign phasor_shift = ~exponent_delay[9];
  assign phasor_shifted_i = phasor_product_i >>> phasor_shift;
  assign phasor_shifted_q = phasor_product_q >>> phasor_shift;

  // abs(u) stays below 2^15 + 2 before the limit, so 18 bits of the shifted product suffice
  assign phasor_round_i = {phasor_shifted_i[17], phasor_shifted_i[17:0]} + 19'sd1;
  assign phasor_round_q = {phasor_shifted_q[17], phasor_shifted_q[17:0]} + 19'sd1;

  always_ff @(posedge clk) begin
    if (stage_load[10]) begin
      phasor_i <= limit(phasor_round_i[18:1]);
      phasor_q <= limit(phasor_round_q[18:1]);
    end
  end

  // product T u at full precision, stage 11
  logic [14:0]        threshold_copy;
  logic signed [15:0] threshold_signed;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] scaled_full_i;
  logic signed [31:0] scaled_full_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [30:0] scaled_i;
  logic signed [30:0] scaled_q;

  // each lane keeps its own copy of the threshold, which feeds two multipliers
  always_ff @(posedge clk) begin
    threshold_copy <= threshold;
  end

  assign threshold_signed = {1'b0, threshold_copy};
  assign scaled_full_i = threshold_signed * phasor_i;
  assign scaled_full_q = threshold_signed * phasor_q;

  always_ff @(posedge clk) begin
    if (stage_load[11]) begin
      scaled_i <= scaled_full_i[30:0];
      scaled_q <= scaled_full_q[30:0];
    end
  end

  // rounding, noise c = y - x and selection, stage 12
  // verilator lint_off UNUSEDSIGNAL
  logic signed [30:0] clipped_round_i;
  logic signed [30:0] clipped_round_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [15:0] clipped_i;
  logic signed [15:0] clipped_q;
  logic signed [15:0] original_i;
  logic signed [15:0] original_q;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;

  assign clipped_round_i = scaled_i + 31'sd16384;
  assign clipped_round_q = scaled_q + 31'sd16384;
  assign clipped_i = clipped_round_i[30:15];
  assign clipped_q = clipped_round_q[30:15];
  assign original_i = sample_delay[CLIP_LATENCY-1][31:16];
  assign original_q = sample_delay[CLIP_LATENCY-1][15:0];
  assign difference_i = 18'(clipped_i) - 18'(original_i);
  assign difference_q = 18'(clipped_q) - 18'(original_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise <= '0;
    end else if (stage_load[CLIP_LATENCY]) begin
      noise <= region_delay[CLIP_LATENCY-1] ? {limit(difference_i), limit(difference_q)} : '0;
    end
  end

endmodule
