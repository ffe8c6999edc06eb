module lagan_mod
  import lagan_pkg::*;
#(
  parameter int TWIDDLE_WIDTH = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [7:0]  cell_data,
  input  logic        cell_frame,
  output logic        iq_valid,
  input  logic        iq_ready,
  output logic [31:0] iq_data,
  input  logic        sym_strobe,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // configuration ring
  config_t     ring_registers;
  logic        ring_loaded;
  logic        ring_accept;
  logic [95:0] ring_status;
  config_t     active_config;
  logic        config_valid;
  logic        config_update;
  logic [95:0] core_status;

  ring_config u_ring_config (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_sync_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .accept       (ring_accept),
    .status       (ring_status),
    .registers    (ring_registers),
    .loaded       (ring_loaded)
  );

  config_sync u_config_sync (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_registers   (ring_registers),
    .ring_loaded      (ring_loaded),
    .ring_accept      (ring_accept),
    .ring_status      (ring_status),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .active_config    (active_config),
    .config_valid     (config_valid),
    .config_update    (config_update),
    .core_status      (core_status)
  );

  // clock gates
  logic test_enable;
  logic front_enable;
  logic engine_enable;
  logic output_enable;
  logic twiddle_fill_enable;
  logic front_clk;
  logic engine_clk;
  logic output_clk;
  logic twiddle_clk;
  logic store_clk;
  logic buffer_clk;
  logic table_clk;
  logic front_busy;
  logic output_busy;
  logic twiddle_filling;
  logic [1:0] slot_release;
  logic engine_active;
  logic copy_active;
  logic send_start;
  logic send_cut;

  assign test_enable = test_mode | scan_en;
  assign front_enable = front_busy | cell_valid | (|slot_release) | config_update;
  assign engine_enable = engine_active;
  assign output_enable = output_busy | send_start | send_cut | copy_active;
  assign twiddle_fill_enable = twiddle_filling;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (test_enable),
    .gated_clk   (front_clk)
  );

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  clock_gate u_twiddle_gate (
    .clk         (clk),
    .enable      (twiddle_fill_enable),
    .test_enable (test_enable),
    .gated_clk   (twiddle_clk)
  );

  // macros shared by two gate groups take the OR of both enables
  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (front_enable | engine_enable),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (output_enable | engine_enable),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (twiddle_fill_enable | engine_enable),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  // front end: input, interleaver, assembler
  logic           framing_error;
  logic           assemble_write;
  logic [9:0]     assemble_address;
  logic [63:0]    assemble_data;
  logic           assemble_ready;
  logic [1:0]     slot_full;
  symbol_config_t slot_config [2];
  logic           input_valid;
  logic           input_ready;
  logic           input_abort;
  logic [1:0]     input_kind;
  logic [5:0]     input_cell;
  logic           input_first;
  logic           input_superframe;
  logic           input_last;
  config_t        input_config;
  logic           frame_free;
  logic           input_busy;

  cell_input u_cell_input (
    .clk            (front_clk),
    .rst_n          (core_rst_n),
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

  config_t    frame_config;
  logic       queue_valid;
  logic       queue_abort;
  logic       queue_superframe;
  logic       queue_take;
  logic [5:0] reader_format;
  logic       read_request;
  logic [1:0] read_kind;
  logic       read_valid;
  logic [5:0] read_index;
  logic       interleaver_busy;
  logic       assembler_busy;

  cell_interleaver u_cell_interleaver (
    .clk              (front_clk),
    .rst_n            (core_rst_n),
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
    .clk              (front_clk),
    .rst_n            (core_rst_n),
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

  // symbol store
  logic        mask_store_enable;
  logic        mask_store_write;
  logic [9:0]  mask_store_address;
  logic [63:0] mask_store_write_data;
  logic [63:0] mask_store_read_data;

  symbol_store u_symbol_store (
    .clk                (store_clk),
    .assemble_write     (assemble_write),
    .assemble_address   (assemble_address),
    .assemble_data      (assemble_data),
    .assemble_ready     (assemble_ready),
    .mask_enable        (mask_store_enable),
    .mask_write         (mask_store_write),
    .mask_address       (mask_store_address),
    .mask_write_data    (mask_store_write_data),
    .mask_read_data     (mask_store_read_data)
  );

  // sequencer
  logic           engine_start;
  engine_op_t     engine_op;
  logic           engine_done;
  logic           process_slot;
  symbol_config_t process_config;
  logic           twiddle_ready;
  logic           send_zero;
  logic           send_buffer;
  logic [11:0]    send_guard;
  logic           copy_buffer;

  papr_sequencer u_papr_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sym_strobe     (sym_strobe),
    .config_valid   (config_valid),
    .twiddle_ready  (twiddle_ready),
    .slot_full      (slot_full),
    .slot_config    (slot_config),
    .slot_release   (slot_release),
    .process_slot   (process_slot),
    .process_config (process_config),
    .engine_start   (engine_start),
    .engine_op      (engine_op),
    .engine_done    (engine_done),
    .engine_active  (engine_active),
    .copy_active    (copy_active),
    .copy_buffer    (copy_buffer),
    .send_start     (send_start),
    .send_zero      (send_zero),
    .send_buffer    (send_buffer),
    .send_guard     (send_guard),
    .send_cut       (send_cut),
    .framing_error  (framing_error),
    .status         (core_status)
  );

  // transform engine and its neighbours
  logic                       twiddle_request;
  logic [10:0]                twiddle_exponent;
  logic [TWIDDLE_WIDTH-1:0]   twiddle_cos;
  logic [TWIDDLE_WIDTH-1:0]   twiddle_sin;
  logic                       clip_valid;
  logic [31:0]                clip_sample0;
  logic [31:0]                clip_sample1;
  logic                       noise_valid;
  logic [31:0]                noise0;
  logic [31:0]                noise1;
  logic                       sweep_valid;
  logic                       sweep_load;
  logic [8:0]                 sweep_carrier;
  logic [31:0]                sweep_noise;
  logic                       mask_valid;
  logic [31:0]                mask_result;
  logic                       copy_valid;
  logic [10:0]                copy_word;
  logic [63:0]                copy_data;

  twiddle_rom #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_twiddle_rom (
    .clk        (twiddle_clk),
    .table_clk  (table_clk),
    .rst_n      (core_rst_n),
    .filling    (twiddle_filling),
    .ready      (twiddle_ready),
    .request    (twiddle_request),
    .exponent   (twiddle_exponent),
    .cos_value  (twiddle_cos),
    .sin_value  (twiddle_sin)
  );

  fft_engine #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_fft_engine (
    .clk              (engine_clk),
    .rst_n            (core_rst_n),
    .start            (engine_start),
    .op               (engine_op),
    .done             (engine_done),
    .twiddle_request  (twiddle_request),
    .twiddle_exponent (twiddle_exponent),
    .twiddle_cos      (twiddle_cos),
    .twiddle_sin      (twiddle_sin),
    .clip_valid       (clip_valid),
    .clip_sample0     (clip_sample0),
    .clip_sample1     (clip_sample1),
    .noise_valid      (noise_valid),
    .noise0           (noise0),
    .noise1           (noise1),
    .sweep_valid      (sweep_valid),
    .sweep_load       (sweep_load),
    .sweep_carrier    (sweep_carrier),
    .sweep_noise      (sweep_noise),
    .mask_valid       (mask_valid),
    .mask_result      (mask_result),
    .copy_valid       (copy_valid),
    .copy_word        (copy_word),
    .copy_data        (copy_data)
  );

  clip_unit u_clip_unit (
    .clk        (engine_clk),
    .rst_n      (core_rst_n),
    .threshold  (process_config.threshold),
    .in_valid   (clip_valid),
    .sample0    (clip_sample0),
    .sample1    (clip_sample1),
    .out_valid  (noise_valid),
    .noise0     (noise0),
    .noise1     (noise1)
  );

  tone_mask u_tone_mask (
    .clk              (engine_clk),
    .rst_n            (core_rst_n),
    .slot             (process_slot),
    .step             (process_config.step),
    .sweep_valid      (sweep_valid),
    .sweep_load       (sweep_load),
    .sweep_carrier    (sweep_carrier),
    .sweep_noise      (sweep_noise),
    .store_enable     (mask_store_enable),
    .store_write      (mask_store_write),
    .store_address    (mask_store_address),
    .store_write_data (mask_store_write_data),
    .store_read_data  (mask_store_read_data),
    .result_valid     (mask_valid),
    .result_data      (mask_result)
  );

  // output
  output_stage u_output_stage (
    .clk          (output_clk),
    .buffer_clk   (buffer_clk),
    .rst_n        (core_rst_n),
    .sym_strobe   (sym_strobe),
    .copy_valid   (copy_valid),
    .copy_buffer  (copy_buffer),
    .copy_word    (copy_word),
    .copy_data    (copy_data),
    .send_start   (send_start),
    .send_zero    (send_zero),
    .send_buffer  (send_buffer),
    .send_guard   (send_guard),
    .send_cut     (send_cut),
    .busy         (output_busy),
    .iq_valid     (iq_valid),
    .iq_ready     (iq_ready),
    .iq_data      (iq_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
