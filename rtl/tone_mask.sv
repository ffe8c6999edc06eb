module tone_mask
  import lagan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot,
  input  logic [15:0] step,
  input  logic        sweep_valid,
  input  logic        sweep_load,
  input  logic [8:0]  sweep_carrier,
  input  logic [31:0] sweep_noise,
  output logic        store_enable,
  output logic        store_write,
  output logic [9:0]  store_address,
  output logic [63:0] store_write_data,
  input  logic [63:0] store_read_data,
  output logic        result_valid,
  output logic [31:0] result_data
);

  localparam int WRITE_STAGE = 5;

  function automatic logic outer_level(input logic [15:0] value);
    case (value)
      16'd4424, -16'sd4424, 16'd3886, -16'sd3886, 16'd2896, -16'sd2896: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [15:0] limit(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // beat pipeline
  logic [MASK_LATENCY:1] valid;
  logic [2:1]            load;
  logic [8:0]            carrier_delay [1:WRITE_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[MASK_LATENCY-1:1], sweep_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      load[1] <= sweep_load;
      carrier_delay[1] <= sweep_carrier;
    end
    if (valid[1]) begin
      load[2] <= load[1];
    end
    for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
      if (valid[stage - 1]) begin
        carrier_delay[stage] <= carrier_delay[stage - 1];
      end
    end
  end

  // the store is read in the beat cycle and written three cycles after the data arrive,
  // which is an odd cycle of the sweep and so never meets a read
  logic [31:0] signal_5;
  logic [31:0] correction_5;

  assign store_enable = sweep_valid | valid[WRITE_STAGE];
  assign store_write = valid[WRITE_STAGE];
  assign store_address = valid[WRITE_STAGE]
                       ? {slot, ~carrier_delay[WRITE_STAGE][8], carrier_delay[WRITE_STAGE][7:0]}
                       : {slot, ~sweep_carrier[8], sweep_carrier[7:0]};
  assign store_write_data = {signal_5, correction_5};

  // class from S and masked noise M, stage 3
  logic [31:0] signal_read;
  logic [31:0] correction_read;
  logic        marker;
  logic [15:0] masked_i;
  logic [15:0] masked_q;
  logic [31:0] signal_delay [3:WRITE_STAGE];
  logic        marker_delay [3:WRITE_STAGE];
  logic [31:0] correction_3;
  logic [31:0] correction_4;
  logic [31:0] masked_3;

  assign signal_read = store_read_data[63:32];
  assign correction_read = store_read_data[31:0];
  assign marker = signal_read == 32'h8000_8000;

  always_comb begin
    masked_i = '0;
    masked_q = '0;
    if (marker) begin
      masked_i = sweep_noise[31:16];
      masked_q = sweep_noise[15:0];
    end else begin
      if (outer_level(signal_read[31:16]) && sweep_noise[31] == signal_read[31]) begin
        masked_i = sweep_noise[31:16];
      end
      if (outer_level(signal_read[15:0]) && sweep_noise[15] == signal_read[15]) begin
        masked_q = sweep_noise[15:0];
      end
    end
  end

  // a load sweep clears A and takes no noise, so A' comes out as zero
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      masked_3 <= load[2] ? '0 : {masked_i, masked_q};
      correction_3 <= load[2] ? '0 : correction_read;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      signal_delay[3] <= signal_read;
      marker_delay[3] <= marker;
    end
    for (int stage = 4; stage <= WRITE_STAGE; stage++) begin
      if (valid[stage - 1]) begin
        signal_delay[stage] <= signal_delay[stage - 1];
        marker_delay[stage] <= marker_delay[stage - 1];
      end
    end
  end

  assign signal_5 = signal_delay[WRITE_STAGE];

  // step times M, stage 4
  logic [15:0]        step_copy;
  logic signed [16:0] step_signed;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [32:0] product_full_i;
  logic signed [32:0] product_full_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;

  // the step is stable during a sweep, so a local copy takes the wire delay off the multiplier
  always_ff @(posedge clk) begin
    step_copy <= step;
  end

  assign step_signed = {1'b0, step_copy};
  assign product_full_i = step_signed * $signed(masked_3[31:16]);
  assign product_full_q = step_signed * $signed(masked_3[15:0]);

  // only bits 31:15 of the product reach (step M + 2^15) >> 16
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      product_i <= product_full_i[31:15];
      product_q <= product_full_q[31:15];
      correction_4 <= correction_3;
    end
  end

  // new correction A', stage 5
  // verilator lint_off UNUSEDSIGNAL
  logic signed [17:0] step_round_i;
  logic signed [17:0] step_round_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [17:0] updated_i;
  logic signed [17:0] updated_q;

  assign step_round_i = 18'(product_i) + 18'sd1;
  assign step_round_q = 18'(product_q) + 18'sd1;
  assign updated_i = 18'($signed(correction_4[31:16])) + 18'($signed(step_round_i[17:1]));
  assign updated_q = 18'($signed(correction_4[15:0])) + 18'($signed(step_round_q[17:1]));

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      correction_5 <= {limit(updated_i), limit(updated_q)};
    end
  end

  // transform input X = S + A', stage 6
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic [31:0]        result_6;

  assign base_i = marker_delay[WRITE_STAGE] ? '0 : signal_5[31:16];
  assign base_q = marker_delay[WRITE_STAGE] ? '0 : signal_5[15:0];
  assign sum_i = 18'(base_i) + 18'($signed(correction_5[31:16]));
  assign sum_q = 18'(base_q) + 18'($signed(correction_5[15:0]));

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      result_6 <= {limit(sum_i), limit(sum_q)};
    end
  end

  // result, stage 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= '0;
    end else if (valid[6]) begin
      result_data <= result_6;
    end
  end

  assign result_valid = valid[MASK_LATENCY];

endmodule
