module cell_interleaver
  import lagan_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic       in_abort,
  input  logic [1:0] in_kind,
  input  logic [5:0] in_cell,
  input  logic       in_first,
  input  logic       in_superframe,
  input  logic       in_last,
  input  config_t    in_config,
  output logic       frame_free,
  output config_t    frame_config,
  output logic       queue_valid,
  output logic       queue_abort,
  output logic       queue_superframe,
  input  logic       queue_take,
  input  logic [5:0] reader_format,
  input  logic       read_request,
  input  logic [1:0] read_kind,
  output logic       read_valid,
  output logic [5:0] read_index,
  output logic       busy
);

  localparam logic [10:0] SLOT_WORDS = 11'd296;
  localparam logic [10:0] SDC_BASE = 11'd1776;
  localparam logic [10:0] SDC_WORDS = 11'd48;
  localparam logic [10:0] FAC_BASE = 11'd1872;
  localparam logic [10:0] FAC_WORDS = 11'd8;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'd5) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [10:0] slot_base(input logic [2:0] slot);
    return 11'(slot * SLOT_WORDS);
  endfunction

  // macro port
  logic        ram_enable;
  logic        ram_write;
  logic [10:0] ram_address;
  logic [63:0] ram_read_data;

  // writer
  logic        accept;
  logic [2:0]  write_frame;
  logic [2:0]  open_frame;
  logic        open_superframe;
  logic [5:0]  write_format;
  logic        part_start;
  logic [10:0] write_word;
  logic [3:0]  write_field;
  logic [59:0] pack;
  logic        write_pending;
  logic [10:0] write_address;
  logic        sdc_write_buffer;
  logic        fac_write_buffer;
  logic [5:0]  slot_valid;
  logic [5:0]  slot_format [6];

  // frame queue towards the assembler
  typedef struct packed {
    logic       aborted;
    logic       superframe;
    logic [2:0] slot;
  } entry_t;

  localparam int QUEUE_DEPTH = 3;

  entry_t     queue [QUEUE_DEPTH];
  logic [1:0] queue_count;
  logic       push;
  entry_t     push_entry;

  // reader
  logic [2:0] read_frame;

  // frame W overwrites frame W - 6, a source of interleaved frames up to W - 2
  logic [2:0] frame_distance;
  logic       slot_free;

  assign frame_distance = (write_frame >= read_frame) ? write_frame - read_frame
                                                      : write_frame + 3'd6 - read_frame;
  assign slot_free = frame_distance <= 3'd1;

  // cell_input reads frame_free a cycle ahead of the start, so it keeps a spare entry
  // for the frame that may end in between
  assign frame_free = slot_free & (queue_count < 2'(QUEUE_DEPTH - 1));
  assign in_ready = in_abort ? (queue_count < 2'(QUEUE_DEPTH))
                             : (!in_first | (slot_free & (queue_count < 2'(QUEUE_DEPTH))));
  assign accept = in_valid & in_ready;

  logic [5:0]  incoming_format;
  logic [10:0] part_base;
  logic        part_begin;
  logic [10:0] cell_word;
  logic [3:0]  cell_field;
  logic        frame_end;

  assign incoming_format = in_superframe
                         ? {in_config.mode, effective_occupancy(in_config.mode, in_config.occupancy),
                            in_config.msc_qam, in_config.sdc_qam}
                         : write_format;

  always_comb begin
    case (in_kind)
      TYPE_SDC: part_base = sdc_write_buffer ? SDC_BASE + SDC_WORDS : SDC_BASE;
      TYPE_FAC: part_base = fac_write_buffer ? FAC_BASE + FAC_WORDS : FAC_BASE;
      default:  part_base = slot_base(open_frame);
    endcase
  end

  assign part_begin = part_start | in_first;
  assign cell_word = part_begin ? part_base : write_word;
  assign cell_field = part_begin ? 4'd0 : write_field;
  assign frame_end = in_last & (in_kind == TYPE_MSC);

  always_comb begin
    push = 1'b0;
    push_entry = '0;
    if (accept & in_abort) begin
      push = 1'b1;
      push_entry = '{aborted: 1'b1, superframe: 1'b0, slot: write_frame};
    end else if (accept & frame_end) begin
      push = 1'b1;
      push_entry = '{aborted: 1'b0, superframe: open_superframe, slot: open_frame};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_frame <= '0;
      open_frame <= '0;
      open_superframe <= 1'b0;
      write_format <= '0;
      part_start <= 1'b1;
      write_word <= '0;
      write_field <= '0;
      write_pending <= 1'b0;
      write_address <= '0;
      sdc_write_buffer <= 1'b0;
      fac_write_buffer <= 1'b0;
      slot_valid <= '0;
      for (int slot = 0; slot < 6; slot++) begin
        slot_format[slot] <= '0;
      end
    end else begin
      write_pending <= 1'b0;
      if (accept & in_abort) begin
        part_start <= 1'b1;
      end else if (accept) begin
        if (in_first) begin
          open_frame <= write_frame;
          open_superframe <= in_superframe;
          write_frame <= next_slot(write_frame);
          slot_valid[write_frame] <= 1'b0;
          slot_format[write_frame] <= incoming_format;
          write_format <= incoming_format;
        end
        if ((cell_field == 4'd9) | in_last) begin
          write_pending <= 1'b1;
          write_address <= cell_word;
          write_word <= cell_word + 11'd1;
          write_field <= '0;
        end else begin
          write_word <= cell_word;
          write_field <= cell_field + 4'd1;
        end
        part_start <= in_last;
        if (frame_end) begin
          slot_valid[open_frame] <= 1'b1;
          fac_write_buffer <= !fac_write_buffer;
          if (open_superframe) begin
            sdc_write_buffer <= !sdc_write_buffer;
          end
        end
      end
    end
  end

  // cells pack ten to a word
  always_ff @(posedge clk) begin
    // a constant select per field, because a variable part-select here is read wrongly by some tools
    for (int field = 0; field < 10; field++) begin
      if (accept & !in_abort & (cell_field == 4'(field))) begin
        pack[6 * field +: 6] <= in_cell;
      end
    end
    if (accept & in_superframe & !in_abort) begin
      frame_config <= in_config;
    end
  end

  // frame queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue[entry] <= '0;
      end
      queue_count <= '0;
    end else begin
      if (queue_take) begin
        for (int entry = 0; entry < QUEUE_DEPTH - 1; entry++) begin
          queue[entry] <= queue[entry + 1];
        end
      end
      if (push) begin
        queue[queue_count - 2'(queue_take)] <= push_entry;
      end
      queue_count <= queue_count + 2'(push) - 2'(queue_take);
    end
  end

  assign queue_valid = queue_count != '0;
  assign queue_abort = queue[0].aborted;
  assign queue_superframe = queue[0].superframe;

  // reader: frame and buffer positions
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_PREPARE,
    READ_ISSUE,
    READ_WAIT,
    READ_DATA
  } read_state_t;

  read_state_t read_state;
  logic [1:0]  request_kind;
  logic        sdc_read_buffer;
  logic        fac_read_buffer;
  logic [5:0]  sdc_word;
  logic [3:0]  sdc_field;
  logic [2:0]  fac_word;
  logic [3:0]  fac_field;
  logic [11:0] msc_cell;
  logic [2:0]  msc_offset;
  logic [14:0] empty_index;
  logic [10:0] read_address;
  logic [3:0]  read_field;

  // interleaved frame r reads source frame r - (i mod 5) at P(i)
  logic [11:0] mux_cells;
  logic        permutation_ready;
  logic [8:0]  permutation_word;
  logic [3:0]  permutation_field;
  logic        permutation_restart;
  logic        permutation_advance;
  logic [2:0]  source_slot;
  logic        source_valid;
  logic        msc_last;

  assign mux_cells = mux_frame_cells(reader_format[5:4], reader_format[3:2]);
  assign source_slot = (read_frame >= msc_offset) ? read_frame - msc_offset
                                                  : read_frame + 3'd6 - msc_offset;
  assign msc_last = msc_cell == mux_cells - 12'd1;

  always_comb begin
    source_valid = 1'b0;
    for (int slot = 0; slot < 6; slot++) begin
      if (source_slot == 3'(slot)) begin
        source_valid = slot_valid[slot] & (slot_format[slot] == reader_format);
      end
    end
  end

  logic msc_prepare;
  logic superframe_take;

  assign msc_prepare = (read_state == READ_PREPARE) & (request_kind == TYPE_MSC) & permutation_ready;
  assign superframe_take = queue_take & !queue[0].aborted & queue[0].superframe;
  assign permutation_restart = superframe_take | (msc_prepare & msc_last);
  assign permutation_advance = msc_prepare;

  interleave_permutation u_permutation (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (permutation_restart),
    .advance (permutation_advance),
    .cells   (mux_cells),
    .ready   (permutation_ready),
    .word    (permutation_word),
    .field   (permutation_field)
  );

  logic       read_issue;
  logic [5:0] read_cell;

  always_comb begin
    read_cell = '0;
    for (int field = 0; field < 10; field++) begin
      if (read_field == 4'(field)) begin
        read_cell = ram_read_data[6 * field +: 6];
      end
    end
  end

  assign read_issue = (read_state == READ_ISSUE) & !write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      request_kind <= TYPE_MSC;
      read_frame <= '0;
      sdc_read_buffer <= 1'b1;
      fac_read_buffer <= 1'b1;
      sdc_word <= '0;
      sdc_field <= '0;
      fac_word <= '0;
      fac_field <= '0;
      msc_cell <= '0;
      msc_offset <= '0;
      empty_index <= '1;
      read_address <= '0;
      read_field <= '0;
      read_valid <= 1'b0;
      read_index <= '0;
    end else begin
      read_valid <= 1'b0;

      // frame taken by the assembler
      if (queue_take) begin
        if (queue[0].aborted) begin
          read_frame <= queue[0].slot;
        end else begin
          fac_read_buffer <= !fac_read_buffer;
          fac_word <= '0;
          fac_field <= '0;
          if (queue[0].superframe) begin
            read_frame <= queue[0].slot;
            sdc_read_buffer <= !sdc_read_buffer;
            sdc_word <= '0;
            sdc_field <= '0;
            msc_cell <= '0;
            msc_offset <= '0;
            empty_index <= '1;
          end
        end
      end

      case (read_state)
        READ_IDLE: begin
          if (read_request) begin
            request_kind <= read_kind;
            read_state <= READ_PREPARE;
          end
        end
        READ_PREPARE: begin
          case (request_kind)
            TYPE_SDC: begin
              read_address <= (sdc_read_buffer ? SDC_BASE + SDC_WORDS : SDC_BASE) + {5'd0, sdc_word};
              read_field <= sdc_field;
              sdc_field <= (sdc_field == 4'd9) ? 4'd0 : sdc_field + 4'd1;
              sdc_word <= (sdc_field == 4'd9) ? sdc_word + 6'd1 : sdc_word;
              read_state <= READ_ISSUE;
            end
            TYPE_FAC: begin
              read_address <= (fac_read_buffer ? FAC_BASE + FAC_WORDS : FAC_BASE) + {8'd0, fac_word};
              read_field <= fac_field;
              fac_field <= (fac_field == 4'd9) ? 4'd0 : fac_field + 4'd1;
              fac_word <= (fac_field == 4'd9) ? fac_word + 3'd1 : fac_word;
              read_state <= READ_ISSUE;
            end
            default: begin
              if (permutation_ready) begin
                read_address <= slot_base(source_slot) + {2'd0, permutation_word};
                read_field <= permutation_field;
                if (source_valid) begin
                  read_state <= READ_ISSUE;
                end else begin
                  read_index <= empty_index[5:0];
                  read_valid <= 1'b1;
                  read_state <= READ_IDLE;
                end
                if (msc_last) begin
                  read_frame <= next_slot(read_frame);
                  msc_cell <= '0;
                  msc_offset <= '0;
                  empty_index <= '1;
                end else begin
                  msc_cell <= msc_cell + 12'd1;
                  msc_offset <= (msc_offset == 3'd4) ? 3'd0 : msc_offset + 3'd1;
                  empty_index <= {empty_index[13:0], empty_index[14] ^ empty_index[13]};
                end
              end
            end
          endcase
        end
        READ_ISSUE: begin
          if (!write_pending) begin
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          read_state <= READ_DATA;
        end
        default: begin
          read_index <= read_cell;
          read_valid <= 1'b1;
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // the write goes first and a read waits a cycle
  assign ram_enable = write_pending | read_issue;
  assign ram_write = write_pending;
  assign ram_address = write_pending ? write_address : read_address;

  sram_2048x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({4'd0, pack}),
    .read_data  (ram_read_data)
  );

  assign busy = write_pending | accept | read_valid | (read_state != READ_IDLE) | !permutation_ready;

endmodule
