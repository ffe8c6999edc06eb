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

  typedef enum logic [2:0] {
    FRAME_WAIT,
    SLOT_WAIT,
    SYMBOL_START,
    CLASSIFY,
    CELL_WAIT,
    MAP,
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
  logic [13:0]      msc_limit;

  logic [1:0] mode;
  logic [1:0] occupancy;

  assign mode = superframe_format[5:4];
  assign occupancy = superframe_format[3:2];
  assign reader_format = superframe_format;

  // position
  logic [1:0]  frame;
  logic [4:0]  symbol;
  logic [8:0]  carrier;
  logic [4:0]  gain_phase;
  logic [4:0]  gain_first;
  logic [6:0]  fac_count;
  logic [13:0] msc_count;
  logic        write_slot;

  // reserved tones of the symbol
  logic [15:0][8:0] tones;
  logic [15:0]      tone_enable;

  // carrier map
  logic       used;
  logic       pilot;
  logic [1:0] pilot_phase;
  logic       pilot_boost;
  logic       fac_region;
  logic       sdc_symbol;
  logic [4:0] gain_period;
  logic [4:0] gain_spacing;
  logic [4:0] gain_start;

  carrier_map u_carrier_map (
    .mode         (mode),
    .occupancy    (occupancy),
    .symbol       (symbol),
    .carrier      (carrier),
    .gain_phase   (gain_phase),
    .used         (used),
    .pilot        (pilot),
    .pilot_phase  (pilot_phase),
    .pilot_boost  (pilot_boost),
    .fac_region   (fac_region),
    .sdc_symbol   (sdc_symbol),
    .gain_period  (gain_period),
    .gain_spacing (gain_spacing),
    .gain_start   (gain_start)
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
    end else if (fac_region & (fac_count < fac_cells(mode))) begin
      kind = KIND_FAC;
    end else if ((frame == 2'd0) & sdc_symbol) begin
      kind = KIND_SDC;
    end else if (msc_count < msc_limit) begin
      kind = KIND_MSC;
    end else begin
      kind = KIND_DUMMY;
    end
  end

  // carrier value
  kind_t       carrier_kind;
  logic [1:0]  carrier_phase;
  logic        carrier_boost;
  logic [5:0]  cell_index;
  logic [1:0]  constellation;
  logic [15:0] cell_in_phase;
  logic [15:0] cell_quadrature;
  logic [15:0] pilot_amplitude;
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
    .index         ((carrier_kind == KIND_DUMMY) ? 6'd0 : cell_index),
    .constellation (constellation),
    .in_phase      (cell_in_phase),
    .quadrature    (cell_quadrature)
  );

  assign pilot_amplitude = carrier_boost ? 16'd5793 : 16'd4096;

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
      KIND_PILOT: begin
        in_phase = (carrier_phase[0] ^ carrier_phase[1]) ? -pilot_amplitude : pilot_amplitude;
        quadrature = carrier_phase[1] ? -pilot_amplitude : pilot_amplitude;
      end
      default: begin
        in_phase = cell_in_phase;
        quadrature = cell_quadrature;
      end
    endcase
  end

  // per-symbol set: the active one unless its frame format differs from the super frame's
  logic             same_format;
  logic [4:0]       symbol_iterations;
  logic [14:0]      symbol_threshold;
  logic [15:0]      symbol_step;
  logic [4:0]       symbol_tone_count;
  logic [15:0][8:0] symbol_tones;
  logic [4:0]       symbol_gain;

  assign same_format = frame_format(active_config.mode, active_config.occupancy,
                                     active_config.msc_qam, active_config.sdc_qam) == superframe_format;
  assign symbol_iterations = same_format ? active_config.iterations : superframe_iterations;
  assign symbol_threshold = same_format ? active_config.threshold : superframe_threshold;
  assign symbol_step = same_format ? active_config.step : superframe_step;
  assign symbol_tone_count = same_format ? active_config.tone_count : superframe_tone_count;
  assign symbol_tones = same_format ? active_config.tones : superframe_tones;
  assign symbol_gain = (symbol == 5'd0) ? gain_start : gain_first;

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
      msc_limit <= '0;
      frame <= '0;
      symbol <= '0;
      carrier <= '0;
      gain_phase <= '0;
      gain_first <= '0;
      fac_count <= '0;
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
      store_address <= '0;
      store_data <= '0;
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
              msc_limit <= 14'(3 * mux_frame_cells(frame_config.mode, frame_config.occupancy));
              frame <= '0;
              msc_count <= '0;
            end else begin
              frame <= frame + 2'd1;
            end
            symbol <= '0;
            fac_count <= '0;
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
          gain_phase <= symbol_gain;
          gain_first <= symbol_gain;
          state <= CLASSIFY;
        end
        CLASSIFY: begin
          carrier_kind <= kind;
          carrier_phase <= pilot_phase;
          carrier_boost <= pilot_boost;
          case (kind)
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
          store_address <= {write_slot, !carrier[8], carrier[7:0]};
          store_data <= {in_phase, quadrature, 32'd0};
          store_write <= 1'b1;
          state <= WRITE;
        end
        default: begin
          if (store_ready) begin
            store_write <= 1'b0;
            if (carrier_kind == KIND_FAC) begin
              fac_count <= fac_count + 7'd1;
            end
            if (carrier_kind == KIND_MSC) begin
              msc_count <= msc_count + 14'd1;
            end
            carrier <= carrier + 9'd1;
            gain_phase <= (gain_phase == gain_period - 5'd1) ? 5'd0 : gain_phase + 5'd1;
            if (!last_carrier) begin
              state <= CLASSIFY;
            end else begin
              slot_full[write_slot] <= 1'b1;
              write_slot <= !write_slot;
              gain_first <= (gain_first >= gain_spacing) ? gain_first - gain_spacing
                                                         : gain_first + gain_period - gain_spacing;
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
