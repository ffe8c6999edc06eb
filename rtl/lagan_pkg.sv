package lagan_pkg;

  // frame format and per-symbol fields of one register set
  typedef struct packed {
    logic [1:0]      mode;
    logic [1:0]      occupancy;
    logic            msc_qam;
    logic            sdc_qam;
    logic [4:0]      iterations;
    logic [14:0]     threshold;
    logic [15:0]     step;
    logic [4:0]      tone_count;
    logic [15:0][8:0] tones;
  } config_t;

  // fields a symbol slot carries into processing
  typedef struct packed {
    logic [1:0]  mode;
    logic [4:0]  iterations;
    logic [14:0] threshold;
    logic [15:0] step;
  } symbol_config_t;

  localparam int CONFIG_BITS = $bits(config_t);
  localparam int RING_BITS = 296;

  // ring reset values
  localparam logic [15:0] CONTROL_RESET = 16'h003c;
  localparam logic [15:0] THRESHOLD_RESET = 16'h2000;
  localparam logic [15:0] STEP_RESET = 16'h4000;

  // cell types on cell_data[7:6]
  localparam logic [1:0] TYPE_MSC = 2'd0;
  localparam logic [1:0] TYPE_SDC = 2'd1;
  localparam logic [1:0] TYPE_FAC = 2'd2;

  // engine operations
  typedef enum logic [2:0] {
    OP_ZERO    = 3'd0,
    OP_LOAD    = 3'd1,
    OP_INVERSE = 3'd2,
    OP_FORWARD = 3'd3,
    OP_MASK    = 3'd4,
    OP_CLIP    = 3'd5,
    OP_COPY    = 3'd6
  } engine_op_t;

  // fixed latencies between units, in clk cycles
  localparam int SRAM_LATENCY = 2;
  localparam int TWIDDLE_LATENCY = 3;
  localparam int CLIP_LATENCY = 12;
  localparam int MASK_LATENCY = 7;

  // mode tables, index {mode, occupancy}
  function automatic logic [11:0] guard_length(input logic [1:0] mode);
    case (mode)
      2'd0: return 12'd455;
      2'd1: return 12'd1024;
      2'd2: return 12'd1489;
      default: return 12'd3218;
    endcase
  endfunction

  function automatic logic [4:0] symbols_per_frame(input logic [1:0] mode);
    case (mode)
      2'd0: return 5'd15;
      2'd1: return 5'd15;
      2'd2: return 5'd20;
      default: return 5'd24;
    endcase
  endfunction

  function automatic logic [21:0] symbol_period(input logic [1:0] mode);
    case (mode)
      2'd0: return 22'd2266667;
      2'd1: return 22'd2266667;
      2'd2: return 22'd1700000;
      default: return 22'd1416667;
    endcase
  endfunction

  function automatic logic [1:0] effective_occupancy(input logic [1:0] mode, input logic [1:0] occupancy);
    return mode[1] ? 2'd3 : occupancy;
  endfunction

  function automatic logic [11:0] mux_frame_cells(input logic [1:0] mode, input logic [1:0] occupancy);
    case ({mode, effective_occupancy(mode, occupancy)})
      4'b00_00: return 12'd1259;
      4'b00_01: return 12'd1422;
      4'b00_10: return 12'd2632;
      4'b00_11: return 12'd2959;
      4'b01_00: return 12'd966;
      4'b01_01: return 12'd1110;
      4'b01_10: return 12'd2051;
      4'b01_11: return 12'd2337;
      4'b10_11: return 12'd1844;
      default: return 12'd1226;
    endcase
  endfunction

  function automatic logic [8:0] sdc_cells(input logic [1:0] mode, input logic [1:0] occupancy);
    case ({mode, effective_occupancy(mode, occupancy)})
      4'b00_00: return 9'd167;
      4'b00_01: return 9'd190;
      4'b00_10: return 9'd359;
      4'b00_11: return 9'd405;
      4'b01_00: return 9'd130;
      4'b01_01: return 9'd150;
      4'b01_10: return 9'd282;
      4'b01_11: return 9'd322;
      4'b10_11: return 9'd288;
      default: return 9'd152;
    endcase
  endfunction

  // the same in every mode
  function automatic logic [6:0] fac_cells(input logic [1:0] mode);
    return 7'd65;
  endfunction

endpackage
