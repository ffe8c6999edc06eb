module output_stage (
  input  logic        clk,
  input  logic        buffer_clk,
  input  logic        rst_n,
  input  logic        sym_strobe,
  input  logic        copy_valid,
  input  logic        copy_buffer,
  input  logic [10:0] copy_word,
  input  logic [63:0] copy_data,
  input  logic        send_start,
  input  logic        send_zero,
  input  logic        send_buffer,
  input  logic [11:0] send_guard,
  output logic        send_cut,
  output logic        busy,
  output logic        iq_valid,
  input  logic        iq_ready,
  output logic [31:0] iq_data
);

  logic        sending;
  logic        zero_mode;
  logic        buffer_select;
  logic [11:0] next_sample;
  logic [12:0] remaining;
  logic        word_present;
  logic [1:0]  read_wait;

  logic        read_request;
  logic        arrive;
  logic        available;
  logic        load;
  logic        last_sample;
  logic        word_done;
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;
  logic [63:0] word;
  logic [31:0] sample;

  // symbol buffers
  logic write_a;
  logic write_b;
  logic read_a;
  logic read_b;

  assign write_a = copy_valid & ~copy_buffer;
  assign write_b = copy_valid & copy_buffer;
  assign read_a = read_request & ~buffer_select;
  assign read_b = read_request & buffer_select;

  sram_2048x64 u_buffer_a (
    .clk        (buffer_clk),
    .enable     (write_a | read_a),
    .write      (write_a),
    .address    (write_a ? copy_word : next_sample[11:1]),
    .write_data (copy_data),
    .read_data  (read_data_a)
  );

  sram_2048x64 u_buffer_b (
    .clk        (buffer_clk),
    .enable     (write_b | read_b),
    .write      (write_b),
    .address    (write_b ? copy_word : next_sample[11:1]),
    .write_data (copy_data),
    .read_data  (read_data_b)
  );

  // word fetch, one read in flight at most
  assign read_request = sending & ~zero_mode & ~word_present & ~|read_wait;
  assign arrive = read_wait[1];
  assign available = zero_mode | word_present | arrive;

  // sample selection
  assign word = buffer_select ? read_data_b : read_data_a;
  assign sample = zero_mode ? 32'd0 : (next_sample[0] ? word[63:32] : word[31:0]);

  // a strobe stops the leaving symbol in its own cycle, and a new symbol replaces it; a sample already
  // offered stays until taken
  assign load = sending & available & (~iq_valid | iq_ready) & ~send_start & ~sym_strobe;
  assign last_sample = remaining == 13'd1;
  assign word_done = load & next_sample[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      zero_mode <= 1'b0;
      buffer_select <= 1'b0;
      next_sample <= '0;
      remaining <= '0;
      word_present <= 1'b0;
      read_wait <= 2'b00;
      send_cut <= 1'b0;
    end else if (send_start) begin
      sending <= 1'b1;
      zero_mode <= send_zero;
      buffer_select <= send_buffer;
      next_sample <= 12'd0 - send_guard;
      remaining <= {1'b0, send_guard} + 13'd4096;
      word_present <= 1'b0;
      read_wait <= 2'b00;
      send_cut <= 1'b0;
    end else begin
      // the rest of a symbol still leaving at a strobe is dropped and counted as a cut
      send_cut <= sym_strobe & sending;
      read_wait <= {read_wait[0], read_request};
      word_present <= (word_present | arrive) & ~word_done;
      if (sym_strobe) begin
        sending <= 1'b0;
      end else if (load) begin
        next_sample <= next_sample + 12'd1;
        remaining <= remaining - 13'd1;
        sending <= ~last_sample;
      end
    end
  end

  // converter port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_valid <= 1'b0;
      iq_data <= '0;
    end else if (load) begin
      iq_valid <= 1'b1;
      iq_data <= sample;
    end else if (iq_ready) begin
      iq_valid <= 1'b0;
    end
  end

  assign busy = sending | iq_valid;

endmodule
