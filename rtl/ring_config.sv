module ring_config
  import lagan_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        accept,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] status,
  /* verilator lint_on UNUSEDSIGNAL */
  output config_t     registers,
  output logic        loaded
);

  localparam logic [RING_BITS-1:0] CHAIN_RESET = {64'd0, 144'd0, 8'd0, STEP_RESET, THRESHOLD_RESET, CONTROL_RESET, 32'd0};

  // register fields in the chain
  function automatic config_t fields(input logic [RING_BITS-1:0] bits);
    config_t result;
    result.mode = bits[33:32];
    result.occupancy = bits[35:34];
    result.msc_qam = bits[36];
    result.sdc_qam = bits[37];
    result.iterations = bits[42:38];
    result.threshold = bits[62:48];
    result.step = bits[79:64];
    result.tone_count = bits[84:80];
    for (int j = 0; j < 16; j++) begin
      result.tones[j] = bits[88 + 9 * j +: 9];
    end
    return result;
  endfunction

  localparam config_t REGISTERS_RESET = fields(CHAIN_RESET);

  logic [RING_BITS-1:0] chain;
  logic [1:0]           dropped;
  logic                 update;
  logic                 take;

  assign update = ring_update & ~ring_shift;
  assign take = update & accept;
  assign ring_out = chain[0];

  // shift chain
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      chain <= CHAIN_RESET;
    end else if (ring_shift) begin
      chain <= {ring_in, chain[RING_BITS-1:1]};
    end else if (take) begin
      chain[31:0] <= {status[31:30], dropped, status[27:0]};
      chain[RING_BITS-1:RING_BITS-64] <= status[95:32];
    end
  end

  // configuration registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      registers <= REGISTERS_RESET;
    end else if (take) begin
      registers <= fields(chain);
    end
  end

  // load pulse and refused updates
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      loaded <= 1'b0;
      dropped <= 2'd0;
    end else begin
      loaded <= take;
      if (update && !accept && dropped != 2'd3) begin
        dropped <= dropped + 2'd1;
      end
    end
  end

endmodule
