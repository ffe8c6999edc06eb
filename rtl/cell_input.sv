module cell_input
  import lagan_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cell_valid,
  output logic       cell_ready,
  input  logic [7:0] cell_data,
  input  logic       cell_frame,
  input  config_t    active_config,
  input  logic       config_valid,
  input  logic       frame_free,
  output logic       out_valid,
  input  logic       out_ready,
  output logic       out_abort,
  output logic [1:0] out_kind,
  output logic [5:0] out_cell,
  output logic       out_first,
  output logic       out_superframe,
  output logic       out_last,
  output config_t    out_config,
  output logic       framing_error,
  output logic       busy
);

  typedef enum logic [1:0] {
    EXPECT_START,
    EXPECT_FRAME,
    EXPECT_PART
  } expect_t;

  // frame position
  expect_t     expect_state;
  logic        synced;
  logic [1:0]  part;
  logic [1:0]  frame;
  logic [11:0] remaining;
  logic [3:0]  captured_format;
  config_t     captured_config;

  // item towards the interleaver
  logic        item_valid;
  logic [1:0]  item_kind;
  logic [5:0]  item_cell;
  logic        item_first;
  logic        item_superframe;
  logic        item_last;
  logic        abort_pending;

  // cell at the port
  logic       transfer;
  logic [1:0] cell_type;
  logic       start_cell;
  logic       in_order;
  logic       last_of_part;
  logic       start;
  logic       error;
  logic       accepted;

  assign transfer = cell_valid & cell_ready;
  assign cell_type = cell_data[7:6];
  assign start_cell = (cell_type == TYPE_SDC) & cell_frame;
  assign last_of_part = remaining == '0;

  always_comb begin
    case (expect_state)
      EXPECT_START: in_order = start_cell;
      EXPECT_FRAME: in_order = (cell_type == TYPE_FAC) & cell_frame;
      default:      in_order = (cell_type == part) & !cell_frame;
    endcase
  end

  // an SDC cell with cell_frame always starts a super frame, in order or after an error
  assign start = transfer & start_cell;
  assign error = transfer & synced & !in_order;
  assign accepted = transfer & synced & in_order & !start;

  // part lengths of the captured format
  logic [11:0] fac_length;
  logic [11:0] mux_length;
  logic [11:0] sdc_start_remaining;

  assign fac_length = {5'd0, fac_cells(captured_format[3:2])};
  assign mux_length = mux_frame_cells(captured_format[3:2], captured_format[1:0]);
  assign sdc_start_remaining = {3'd0, sdc_cells(active_config.mode, active_config.occupancy)} - 12'd2;

  // next position
  expect_t     expect_next;
  logic        synced_next;
  logic [1:0]  part_next;
  logic [1:0]  frame_next;
  logic [11:0] remaining_next;

  always_comb begin
    expect_next = expect_state;
    synced_next = synced;
    part_next = part;
    frame_next = frame;
    remaining_next = remaining;
    if (start) begin
      expect_next = EXPECT_PART;
      synced_next = 1'b1;
      part_next = TYPE_SDC;
      frame_next = 2'd0;
      remaining_next = sdc_start_remaining;
    end else if (error) begin
      expect_next = EXPECT_START;
      synced_next = 1'b0;
    end else if (accepted) begin
      if (expect_state == EXPECT_FRAME) begin
        expect_next = EXPECT_PART;
        part_next = TYPE_FAC;
        remaining_next = fac_length - 12'd2;
      end else if (!last_of_part) begin
        remaining_next = remaining - 12'd1;
      end else if (part == TYPE_SDC) begin
        part_next = TYPE_FAC;
        remaining_next = fac_length - 12'd1;
      end else if (part == TYPE_FAC) begin
        part_next = TYPE_MSC;
        remaining_next = mux_length - 12'd1;
      end else if (frame == 2'd2) begin
        expect_next = EXPECT_START;
      end else begin
        expect_next = EXPECT_FRAME;
        frame_next = frame + 2'd1;
      end
    end
  end

  // the super frame is cut short only if it had not ended
  logic abort;
  logic produce;
  logic handshake;

  assign abort = error & (expect_state != EXPECT_START);
  assign produce = start | accepted;
  assign handshake = out_valid & out_ready;

  logic item_valid_next;
  logic item_first_next;
  logic abort_pending_next;

  assign item_valid_next = produce | (item_valid & !(handshake & !abort_pending));
  assign item_first_next = produce ? (start | (expect_state == EXPECT_FRAME)) : item_first;
  assign abort_pending_next = abort | (abort_pending & !handshake);

  // cell_ready one cycle ahead: the next cell must find the item register free
  logic ready_next;
  logic ready_idle;

  assign ready_next = config_valid
                    & !(item_valid_next & (abort_pending_next | (item_first_next & !frame_free)))
                    & (abort_pending_next | (expect_next == EXPECT_PART) | frame_free);

  assign ready_idle = config_valid
                    & !(item_valid & (abort_pending | (item_first & !frame_free)))
                    & (abort_pending | (expect_state == EXPECT_PART) | frame_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_state <= EXPECT_START;
      synced <= 1'b0;
      part <= TYPE_SDC;
      frame <= 2'd0;
      remaining <= '0;
      captured_format <= '0;
      item_valid <= 1'b0;
      item_kind <= TYPE_SDC;
      item_cell <= '0;
      item_first <= 1'b0;
      item_superframe <= 1'b0;
      item_last <= 1'b0;
      abort_pending <= 1'b0;
      cell_ready <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      expect_state <= expect_next;
      synced <= synced_next;
      part <= part_next;
      frame <= frame_next;
      remaining <= remaining_next;
      item_valid <= item_valid_next;
      abort_pending <= abort_pending_next;
      cell_ready <= ready_next;
      framing_error <= error;
      if (start) begin
        captured_format <= {active_config.mode, active_config.occupancy};
      end
      if (produce) begin
        item_kind <= cell_type;
        item_cell <= cell_data[5:0];
        item_first <= item_first_next;
        item_superframe <= start;
        item_last <= (expect_state == EXPECT_PART) & last_of_part & !start;
      end
    end
  end

  // the whole set is taken with the super frame start
  always_ff @(posedge clk) begin
    if (start) begin
      captured_config <= active_config;
    end
  end

  assign out_valid = item_valid | abort_pending;
  assign out_abort = abort_pending;
  assign out_kind = item_kind;
  assign out_cell = item_cell;
  assign out_first = item_first;
  assign out_superframe = item_superframe;
  assign out_last = item_last;
  assign out_config = captured_config;

  assign busy = framing_error | handshake | (cell_ready != ready_idle);

endmodule
