module front_group
  import lagan_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           cell_valid,
  output logic           cell_ready,
  input  logic [7:0]     cell_data,
  input  logic           cell_frame,
  input  config_t        active_config,
  input  logic           config_valid,
  output logic           framing_error,
  output logic           assemble_write,
  output logic [9:0]     assemble_address,
  output logic [63:0]    assemble_data,
  input  logic           assemble_ready,
  output logic [1:0]     slot_full,
  output symbol_config_t slot_config [2],
  input  logic [1:0]     slot_release,
  output logic           front_busy
);

  logic     input_valid;
  logic     input_ready;
  logic     input_abort;
  logic [1:0] input_kind;
  logic [5:0] input_cell;
  logic     input_first;
  logic     input_superframe;
  logic     input_last;
  config_t  input_config;
  logic     frame_free;
  logic     input_busy;
  config_t  frame_config;
  logic     queue_valid;
  logic     queue_abort;
  logic     queue_superframe;
  logic     queue_take;
  logic [5:0] reader_format;
  logic     read_request;
  logic [1:0] read_kind;
  logic     read_valid;
  logic [5:0] read_index;
  logic     interleaver_busy;
  logic     assembler_busy;

  cell_input u_cell_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .cell_valid     (cell_valid),
    .cell_ready     (cell_ready),
    .cell_data      (cell_data),
    .cell_frame     (cell_frame),
    .active_config  (active_config),
    .config_valid   (config_valid),
    .frame_free     (frame_free),
    .out_valid      (input_valid),
    .out_ready      (input_ready),
    .out_abort      (input_abort),
    .out_kind       (input_kind),
    .out_cell       (input_cell),
    .out_first      (input_first),
    .out_superframe (input_superframe),
    .out_last       (input_last),
    .out_config     (input_config),
    .framing_error  (framing_error),
    .busy           (input_busy)
  );

  cell_interleaver u_cell_interleaver (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (input_valid),
    .in_ready         (input_ready),
    .in_abort         (input_abort),
    .in_kind          (input_kind),
    .in_cell          (input_cell),
    .in_first         (input_first),
    .in_superframe    (input_superframe),
    .in_last          (input_last),
    .in_config        (input_config),
    .frame_free       (frame_free),
    .frame_config     (frame_config),
    .queue_valid      (queue_valid),
    .queue_abort      (queue_abort),
    .queue_superframe (queue_superframe),
    .queue_take       (queue_take),
    .reader_format    (reader_format),
    .read_request     (read_request),
    .read_kind        (read_kind),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .busy             (interleaver_busy)
  );

  symbol_assembler u_symbol_assembler (
    .clk              (clk),
    .rst_n            (rst_n),
    .active_config    (active_config),
    .frame_config     (frame_config),
    .queue_valid      (queue_valid),
    .queue_abort      (queue_abort),
    .queue_superframe (queue_superframe),
    .queue_take       (queue_take),
    .reader_format    (reader_format),
    .read_request     (read_request),
    .read_kind        (read_kind),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .store_write      (assemble_write),
    .store_address    (assemble_address),
    .store_data       (assemble_data),
    .store_ready      (assemble_ready),
    .slot_full        (slot_full),
    .slot_config      (slot_config),
    .slot_release     (slot_release),
    .busy             (assembler_busy)
  );

  assign front_busy = input_busy | interleaver_busy | assembler_busy;

endmodule
