module symbol_assembler
  import lagan_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  config_t        active_config,
  input  config_t        frame_config,
  input  logic           queue_valid,
  input  logic           queue_abort,
  input  logic           queue_superframe,
  output logic           queue_take,
  output logic [5:0]     reader_format,
  output logic           read_request,
  output logic [1:0]     read_kind,
  input  logic           read_valid,
  input  logic [5:0]     read_index,
  output logic           store_write,
  output logic [9:0]     store_address,
  output logic [63:0]    store_data,
  input  logic           store_ready,
  output logic [1:0]     slot_full,
  output symbol_config_t slot_config [2],
  input  logic [1:0]     slot_release,
  output logic           busy
);

  typedef enum logic [3:0] {
    FRAME_WAIT,
    SLOT_WAIT,
    SYMBOL_START,
    CLASSIFY,
    CELL_WAIT,
    MAP,
    PILOT_SLOPE,
    PILOT_PHASE,
    PILOT_FIRST,
    PILOT_SECOND,
    PILOT_THIRD,
    WRITE
  } state_t;

  typedef enum logic [2:0] {
    KIND_UNUSED,
    KIND_TONE,
    KIND_PILOT,
    KIND_FAC,
    KIND_SDC,
    KIND_MSC,
    KIND_DUMMY
  } kind_t;

  localparam logic [1:0] QAM4 = 2'd0;
  localparam logic [1:0] QAM16 = 2'd1;
  localparam logic [1:0] QAM64 = 2'd2;

  function automatic logic [5:0] frame_format(input logic [1:0] mode, input logic [1:0] occupancy,
                                              input logic msc_qam, input logic sdc_qam);
    return {mode, effective_occupancy(mode, occupancy), msc_qam, sdc_qam};
  endfunction

  function automatic logic [4:0] limit16(input logic [4:0] value);
    return (value > 5'd16) ? 5'd16 : value;
  endfunction

  state_t state;

  // super frame being assembled: format reset, the rest taken with it
  logic [5:0]       superframe_format;
  logic [4:0]       superframe_iterations;
  logic [14:0]      superframe_threshold;
  logic [15:0]      superframe_step;
  logic [4:0]       superframe_tone_count;
  logic [15:0][8:0] superframe_tones;

  logic [1:0] mode;
  logic [1:0] occupancy;

  assign mode = superframe_format[5:4];
  assign occupancy = superframe_format[3:2];
  assign reader_format = superframe_format;

  // MSC positions of the super frame before its dummy cells
  logic [13:0] msc_limit;

  assign msc_limit = 14'(3 * mux_frame_cells(mode, occupancy));

  // position
  logic [1:0]  frame;
  logic [4:0]  symbol;
  logic [8:0]  carrier;
  logic [13:0] msc_count;
  logic        write_slot;

  // carrier being written: a pilot's phase and power, or the cell
  kind_t       carrier_kind;
  logic [9:0]  carrier_phase;
  logic        carrier_boost;
  logic [15:0] store_in_phase;
  logic [15:0] store_quadrature;

  // store port, where the correction A of a new symbol starts at 0
  assign store_address = {write_slot, !carrier[8], carrier[7:0]};
  assign store_data = {store_in_phase, store_quadrature, 32'd0};

  // reserved tones of the symbol
  logic [15:0][8:0] tones;
  logic [15:0]      tone_enable;

  // carrier map
  logic              used;
  logic              pilot;
  logic              gain_reference;
  logic [9:0]        reference_phase;
  logic              pilot_boost;
  logic signed [5:0] pattern_position;
  logic [7:0]        phase_z;
  logic [9:0]        phase_w;
  logic [9:0]        phase_q;
  logic              fac;
  logic              sdc_symbol;

  carrier_map u_carrier_map (
    .mode             (mode),
    .occupancy        (occupancy),
    .symbol           (symbol),
    .carrier          (carrier),
    .used             (used),
    .pilot            (pilot),
    .gain_reference   (gain_reference),
    .reference_phase  (reference_phase),
    .pilot_boost      (pilot_boost),
    .pattern_position (pattern_position),
    .phase_z          (phase_z),
    .phase_w          (phase_w),
    .phase_q          (phase_q),
    .fac              (fac),
    .sdc_symbol       (sdc_symbol)
  );

  logic tone_hit;

  always_comb begin
    tone_hit = 1'b0;
    for (int index = 0; index < 16; index++) begin
      if (tone_enable[index] & (tones[index] == carrier)) begin
        tone_hit = 1'b1;
      end
    end
  end

  kind_t kind;

  always_comb begin
    if (!used) begin
      kind = tone_hit ? KIND_TONE : KIND_UNUSED;
    end else if (pilot) begin
      kind = KIND_PILOT;
    end else if (fac) begin
      kind = KIND_FAC;
    end else if ((frame == 2'd0) & sdc_symbol) begin
      kind = KIND_SDC;
    end else if (msc_count < msc_limit) begin
      kind = KIND_MSC;
    end else begin
      kind = KIND_DUMMY;
    end
  end

  // dummy cells alternate (1 + j) and (1 - j) at the inner level, from the first one of the super frame
  logic       second_dummy;
  logic [5:0] dummy_index;

  assign second_dummy = msc_count[0] ^ msc_limit[0];

  always_comb begin
    if (superframe_format[1]) begin
      dummy_index = second_dummy ? 6'd35 : 6'd36;
    end else begin
      dummy_index = second_dummy ? 6'd9 : 6'd10;
    end
  end

  // carrier value
  logic [5:0]  cell_index;
  logic [1:0]  constellation;
  logic [15:0] cell_in_phase;
  logic [15:0] cell_quadrature;
  logic [15:0] in_phase;
  logic [15:0] quadrature;

  always_comb begin
    case (carrier_kind)
      KIND_FAC: constellation = QAM4;
      KIND_SDC: constellation = superframe_format[0] ? QAM16 : QAM4;
      default:  constellation = superframe_format[1] ? QAM64 : QAM16;
    endcase
  end

  qam_mapper u_qam_mapper (
    .index         (cell_index),
    .constellation (constellation),
    .in_phase      (cell_in_phase),
    .quadrature    (cell_quadrature)
  );

  always_comb begin
    case (carrier_kind)
      KIND_UNUSED: begin
        in_phase = '0;
        quadrature = '0;
      end
      KIND_TONE: begin
        in_phase = 16'h8000;
        quadrature = 16'h8000;
      end
      default: begin
        in_phase = cell_in_phase;
        quadrature = cell_quadrature;
      end
    endcase
  end

  // gain reference phase 4 Z + p (W + p (1 + s) Q) modulo 1024 in two passes through one multiplier; a pilot
  // holds p in the cell index register, which it does not use otherwise
  logic [9:0] factor;
  logic [9:0] product;
  logic [9:0] addend;

  assign factor = (state == PILOT_PHASE) ? carrier_phase : phase_q;
  assign product = 10'(factor * cell_index[4:0]) - (cell_index[5] ? {factor[4:0], 5'd0} : 10'd0);

  // power 2 starts its reads at phase - 128
  always_comb begin
    if (state == PILOT_PHASE) begin
      addend = {phase_z[7:5] - {2'd0, !carrier_boost}, phase_z[4:0], 2'd0};
    end else begin
      addend = phase_w;
    end
  end

  // pilot components from cosine reads in successive cycles, the phase register stepping between reads: power 2
  // reads phase - 128, + 128 and - 384 (I = C(-128) + C(+128), Q = C(-384) + C(-128)) into one adder, and power 4
  // reads phase and phase - 256
  logic signed [13:0] cosine;
  logic signed [15:0] term;
  logic signed [15:0] partial;
  logic signed [15:0] component;

  pilot_table u_pilot_table (
    .phase (carrier_phase),
    .value (cosine)
  );

  assign term = carrier_boost ? {cosine[13], cosine, 1'b0} : {{2{cosine[13]}}, cosine};

  always_comb begin
    case (state)
      PILOT_SECOND: partial = carrier_boost ? '0 : store_in_phase;
      PILOT_THIRD: partial = store_quadrature;
      default: partial = '0;
    endcase
  end

  assign component = partial + term;

  // per-symbol set: the active one unless its frame format differs from the super frame's
  logic             same_format;
  logic [4:0]       symbol_iterations;
  logic [14:0]      symbol_threshold;
  logic [15:0]      symbol_step;
  logic [4:0]       symbol_tone_count;
  logic [15:0][8:0] symbol_tones;

  assign same_format = frame_format(active_config.mode, active_config.occupancy,
                                     active_config.msc_qam, active_config.sdc_qam) == superframe_format;
  assign symbol_iterations = same_format ? active_config.iterations : superframe_iterations;
  assign symbol_threshold = same_format ? active_config.threshold : superframe_threshold;
  assign symbol_step = same_format ? active_config.step : superframe_step;
  assign symbol_tone_count = same_format ? active_config.tone_count : superframe_tone_count;
  assign symbol_tones = same_format ? active_config.tones : superframe_tones;

  logic last_carrier;
  logic last_symbol;
  logic frame_taken;

  assign last_carrier = carrier == 9'd255;
  assign last_symbol = symbol == symbols_per_frame(mode) - 5'd1;
  assign frame_taken = (state == FRAME_WAIT) & queue_valid & !queue_abort;
  assign queue_take = (state == FRAME_WAIT) & queue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FRAME_WAIT;
      superframe_format <= '0;
      frame <= '0;
      symbol <= '0;
      carrier <= '0;
      msc_count <= '0;
      write_slot <= 1'b0;
      tone_enable <= '0;
      carrier_kind <= KIND_UNUSED;
      carrier_phase <= '0;
      carrier_boost <= 1'b0;
      cell_index <= '0;
      read_request <= 1'b0;
      read_kind <= TYPE_MSC;
      store_write <= 1'b0;
      store_in_phase <= '0;
      store_quadrature <= '0;
      slot_full <= '0;
      slot_config[0] <= '0;
      slot_config[1] <= '0;
    end else begin
      read_request <= 1'b0;
      slot_full <= slot_full & ~slot_release;
      case (state)
        FRAME_WAIT: begin
          if (frame_taken) begin
            if (queue_superframe) begin
              superframe_format <= frame_format(frame_config.mode, frame_config.occupancy,
                                                 frame_config.msc_qam, frame_config.sdc_qam);
              frame <= '0;
              msc_count <= '0;
            end else begin
              frame <= frame + 2'd1;
            end
            symbol <= '0;
            state <= SLOT_WAIT;
          end
        end
        SLOT_WAIT: begin
          if (!slot_full[write_slot]) begin
            state <= SYMBOL_START;
          end
        end
        SYMBOL_START: begin
          slot_config[write_slot] <= '{
            mode: mode,
            iterations: limit16(symbol_iterations),
            threshold: symbol_threshold,
            step: symbol_step
          };
          for (int index = 0; index < 16; index++) begin
            tone_enable[index] <= index < limit16(symbol_tone_count);
          end
          carrier <= 9'h100;
          state <= CLASSIFY;
        end
        CLASSIFY: begin
          carrier_kind <= kind;
          carrier_phase <= {reference_phase[9:7] - 3'd1, reference_phase[6:0]};
          carrier_boost <= pilot_boost;
          case (kind)
            KIND_PILOT: begin
              cell_index <= pattern_position;
              state <= gain_reference ? PILOT_SLOPE : PILOT_FIRST;
            end
            KIND_FAC: begin
              read_request <= 1'b1;
              read_kind <= TYPE_FAC;
              state <= CELL_WAIT;
            end
            KIND_SDC: begin
              read_request <= 1'b1;
              read_kind <= TYPE_SDC;
              state <= CELL_WAIT;
            end
            KIND_MSC: begin
              read_request <= 1'b1;
              read_kind <= TYPE_MSC;
              state <= CELL_WAIT;
            end
            KIND_DUMMY: begin
              cell_index <= dummy_index;
              state <= MAP;
            end
            default: begin
              state <= MAP;
            end
          endcase
        end
        CELL_WAIT: begin
          if (read_valid) begin
            cell_index <= read_index;
            state <= MAP;
          end
        end
        MAP: begin
          store_in_phase <= in_phase;
          store_quadrature <= quadrature;
          store_write <= 1'b1;
          state <= WRITE;
        end
        PILOT_SLOPE: begin
          carrier_phase <= product + addend;
          state <= PILOT_PHASE;
        end
        PILOT_PHASE: begin
          carrier_phase <= product + addend;
          state <= PILOT_FIRST;
        end
        PILOT_FIRST: begin
          carrier_phase[9:7] <= carrier_phase[9:7] + (carrier_boost ? 3'd6 : 3'd2);
          store_in_phase <= component;
          store_quadrature <= component;
          state <= PILOT_SECOND;
        end
        PILOT_SECOND: begin
          if (carrier_boost) begin
            store_quadrature <= component;
            store_write <= 1'b1;
            state <= WRITE;
          end else begin
            carrier_phase[9:7] <= carrier_phase[9:7] + 3'd4;
            store_in_phase <= component;
            state <= PILOT_THIRD;
          end
        end
        PILOT_THIRD: begin
          store_quadrature <= component;
          store_write <= 1'b1;
          state <= WRITE;
        end
        default: begin
          if (store_ready) begin
            store_write <= 1'b0;
            if ((carrier_kind == KIND_MSC) | (carrier_kind == KIND_DUMMY)) begin
              msc_count <= msc_count + 14'd1;
            end
            carrier <= carrier + 9'd1;
            if (!last_carrier) begin
              state <= CLASSIFY;
            end else begin
              slot_full[write_slot] <= 1'b1;
              write_slot <= !write_slot;
              if (last_symbol) begin
                state <= FRAME_WAIT;
              end else begin
                symbol <= symbol + 5'd1;
                state <= SLOT_WAIT;
              end
            end
          end
        end
      endcase
    end
  end

  // fields taken with the super frame and with each symbol
  always_ff @(posedge clk) begin
    if (frame_taken & queue_superframe) begin
      superframe_iterations <= frame_config.iterations;
      superframe_threshold <= frame_config.threshold;
      superframe_step <= frame_config.step;
      superframe_tone_count <= frame_config.tone_count;
      superframe_tones <= frame_config.tones;
    end
    if (state == SYMBOL_START) begin
      tones <= symbol_tones;
    end
  end

  assign busy = !(((state == FRAME_WAIT) & !queue_valid) | ((state == SLOT_WAIT) & slot_full[write_slot]));

endmodule
