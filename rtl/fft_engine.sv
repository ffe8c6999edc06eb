module fft_engine
  import lagan_pkg::*;
#(
  parameter int TWIDDLE_WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  engine_op_t               op,
  output logic                     done,
  output logic                     twiddle_request,
  output logic [10:0]              twiddle_exponent,
  input  logic [TWIDDLE_WIDTH-1:0] twiddle_cos,
  input  logic [TWIDDLE_WIDTH-1:0] twiddle_sin,
  output logic                     clip_valid,
  output logic [31:0]              clip_sample0,
  output logic [31:0]              clip_sample1,
  input  logic                     noise_valid,
  input  logic [31:0]              noise0,
  input  logic [31:0]              noise1,
  output logic                     sweep_valid,
  output logic                     sweep_load,
  output logic [8:0]               sweep_carrier,
  output logic [31:0]              sweep_noise,
  input  logic                     mask_valid,
  input  logic [31:0]              mask_result,
  output logic                     copy_valid,
  output logic [10:0]              copy_word,
  output logic [63:0]              copy_data
);

  // a butterfly is read in cycle t and written in cycle t + DEPTH, the distance on which fft_address alternates bank pairs
  localparam int DEPTH = 8;
  // a clip pair is read in cycle t, offered in cycle t + 3 and written back CLIP_LATENCY cycles later
  localparam int CLIP_DISTANCE = CLIP_LATENCY + 3;

  // word a stands in bank {a[11], parity(a)} at row a[10:1]
  function automatic logic [1:0] bank_of(input logic [11:0] address);
    return {address[11], ^address};
  endfunction

  // operation
  engine_op_t operation;
  logic       busy;
  logic       finish;
  logic       inverse;

  assign inverse = operation == OP_INVERSE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= OP_ZERO;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy & finish;
      if (start) begin
        operation <= op;
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // zero pass, four words a cycle
  logic       clear;
  logic [9:0] clear_row;

  assign clear = busy && operation == OP_ZERO;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_row <= '0;
    end else if (start) begin
      clear_row <= '0;
    end else if (clear) begin
      clear_row <= clear_row + 10'd1;
    end
  end

  // sweep: a beat every second cycle, the result written MASK_LATENCY cycles after its beat
  logic       sweep_active;
  logic       mask_write;
  logic [8:0] mask_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_valid <= 1'b0;
      sweep_load <= 1'b0;
      sweep_carrier <= '0;
    end else if (start) begin
      sweep_active <= op == OP_LOAD || op == OP_MASK;
      sweep_valid <= op == OP_LOAD || op == OP_MASK;
      sweep_load <= op == OP_LOAD;
      sweep_carrier <= 9'h100;
    end else if (sweep_active) begin
      if (sweep_valid) begin
        sweep_valid <= 1'b0;
        sweep_active <= sweep_carrier != 9'd255;
      end else begin
        sweep_valid <= 1'b1;
        sweep_carrier <= sweep_carrier + 9'd1;
      end
    end
  end

  assign mask_write = mask_valid && busy && (operation == OP_LOAD || operation == OP_MASK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_carrier <= '0;
    end else if (start) begin
      mask_carrier <= 9'h100;
    end else if (mask_write) begin
      mask_carrier <= mask_carrier + 9'd1;
    end
  end

  // clip and copy passes: sample pair (n, n + 1) at words rev12(n) and rev12(n) + 2048
  logic        pair_active;
  logic [10:0] pair_count;
  logic [10:0] read_pair;
  logic [10:0] write_pair;
  logic        noise_write;
  logic [10:0] noise_count;
  logic [2:1]  pair_valid;
  logic [2:1]  pair_last;
  logic [10:0] pair_word [2:1];
  logic        copy_last;

  fft_pair_order #(
    .DISTANCE (CLIP_DISTANCE)
  ) u_read_order (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start),
    .step  (pair_active),
    .pair  (read_pair)
  );

  fft_pair_order #(
    .DISTANCE (CLIP_DISTANCE)
  ) u_write_order (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (start),
    .step  (noise_write),
    .pair  (write_pair)
  );

  assign noise_write = noise_valid && busy && operation == OP_CLIP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_active <= 1'b0;
      pair_count <= '0;
      noise_count <= '0;
      pair_valid <= '0;
      pair_last <= '0;
    end else begin
      if (start) begin
        pair_active <= op == OP_CLIP || op == OP_COPY;
        pair_count <= '0;
      end else if (pair_active) begin
        pair_count <= pair_count + 11'd1;
        pair_active <= pair_count != 11'h7ff;
      end
      if (start) begin
        noise_count <= '0;
      end else if (noise_write) begin
        noise_count <= noise_count + 11'd1;
      end
      pair_valid <= {pair_valid[1], pair_active};
      pair_last <= {pair_last[1], pair_active && pair_count == 11'h7ff};
    end
  end

  always_ff @(posedge clk) begin
    pair_word[1] <= read_pair;
    pair_word[2] <= pair_word[1];
  end

  // butterflies
  logic        generator_valid;
  logic [11:0] generator_address0;
  logic [11:0] generator_address1;
  logic [10:0] generator_exponent;
  logic        generator_scaled;
  logic        generator_zero0;
  logic        generator_zero1;
  logic        generator_finished;
  logic        issue;

  fft_address u_address (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start && (op == OP_INVERSE || op == OP_FORWARD)),
    .inverse  (inverse),
    .advance  (issue),
    .valid    (generator_valid),
    .address0 (generator_address0),
    .address1 (generator_address1),
    .exponent (generator_exponent),
    .scaled   (generator_scaled),
    .zero0    (generator_zero0),
    .zero1    (generator_zero1),
    .finished (generator_finished)
  );

  assign twiddle_request = generator_valid;
  assign twiddle_exponent = generator_exponent;

  // writes in flight, entry k issued k cycles ago
  logic [DEPTH:1] pipe_valid;
  logic [11:0]    pipe_address0 [DEPTH:1];
  logic [11:0]    pipe_address1 [DEPTH:1];
  logic [2:1]     pipe_scaled;
  logic [2:1]     pipe_zero0;
  logic [2:1]     pipe_zero1;
  logic [DEPTH:1] pending;
  logic           pipe_empty;
  logic           hazard;
  logic           stall;
  logic           draining;

  // read-after-write check: a hit holds the reads until every write in flight has left
  always_comb begin
    for (int k = 1; k <= DEPTH; k++) begin
      pending[k] = pipe_valid[k] && (generator_address0 == pipe_address0[k] || generator_address0 == pipe_address1[k] ||
                                     generator_address1 == pipe_address0[k] || generator_address1 == pipe_address1[k]);
    end
  end

  assign pipe_empty = pipe_valid == '0;
  assign hazard = generator_valid && (|pending);
  assign stall = hazard || (draining && !pipe_empty);
  assign issue = generator_valid && !stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      pipe_valid <= '0;
    end else begin
      draining <= stall;
      pipe_valid <= {pipe_valid[DEPTH-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_address0[1] <= generator_address0;
    pipe_address1[1] <= generator_address1;
    pipe_scaled[1] <= generator_scaled;
    pipe_zero0[1] <= generator_zero0;
    pipe_zero1[1] <= generator_zero1;
    for (int k = 2; k <= DEPTH; k++) begin
      pipe_address0[k] <= pipe_address0[k-1];
      pipe_address1[k] <= pipe_address1[k-1];
    end
    pipe_scaled[2] <= pipe_scaled[1];
    pipe_zero0[2] <= pipe_zero0[1];
    pipe_zero1[2] <= pipe_zero1[1];
  end

  // bank ports
  logic [1:0]  read_valid;
  logic [11:0] read_address [2];
  logic [1:0]  write_valid;
  logic [11:0] write_address [2];
  logic [31:0] write_data [2];
  logic [31:0] butterfly_out0;
  logic [31:0] butterfly_out1;

  always_comb begin
    read_valid = '0;
    read_address[0] = generator_address0;
    read_address[1] = generator_address1;
    write_valid = '0;
    write_address[0] = pipe_address0[DEPTH];
    write_address[1] = pipe_address1[DEPTH];
    write_data[0] = butterfly_out0;
    write_data[1] = butterfly_out1;
    case (operation)
      OP_INVERSE, OP_FORWARD: begin
        read_valid = {2{issue}};
        write_valid = {2{pipe_valid[DEPTH]}};
      end
      OP_LOAD, OP_MASK: begin
        read_valid[0] = sweep_valid && !sweep_load;
        read_address[0] = {{3{sweep_carrier[8]}}, sweep_carrier};
        write_valid[0] = mask_write;
        write_address[0] = {{3{mask_carrier[8]}}, mask_carrier};
        write_data[0] = mask_result;
      end
      OP_CLIP, OP_COPY: begin
        read_valid = {2{pair_active}};
        read_address[0] = {1'b0, read_pair};
        read_address[1] = {1'b1, read_pair};
        write_valid = {2{noise_write}};
        write_address[0] = {1'b0, write_pair};
        write_address[1] = {1'b1, write_pair};
        write_data[0] = noise0;
        write_data[1] = noise1;
      end
      default: begin
      end
    endcase
  end

  // banks
  logic [3:0]  bank_request [4];
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [9:0]  bank_row [4];
  logic [31:0] bank_data [4];
  logic [31:0] bank_read_data [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_request[b][0] = read_valid[0] && bank_of(read_address[0]) == 2'(b);
      bank_request[b][1] = read_valid[1] && bank_of(read_address[1]) == 2'(b);
      bank_request[b][2] = write_valid[0] && bank_of(write_address[0]) == 2'(b);
      bank_request[b][3] = write_valid[1] && bank_of(write_address[1]) == 2'(b);
      bank_enable[b] = clear || (|bank_request[b]);
      bank_write[b] = clear || bank_request[b][2] || bank_request[b][3];
      if (clear) begin
        bank_row[b] = clear_row;
      end else if (bank_request[b][2]) begin
        bank_row[b] = write_address[0][10:1];
      end else if (bank_request[b][3]) begin
        bank_row[b] = write_address[1][10:1];
      end else if (bank_request[b][0]) begin
        bank_row[b] = read_address[0][10:1];
      end else begin
        bank_row[b] = read_address[1][10:1];
      end
      if (clear) begin
        bank_data[b] = '0;
      end else if (bank_request[b][2]) begin
        bank_data[b] = write_data[0];
      end else begin
        bank_data[b] = write_data[1];
      end
    end
  end

  sram_1024x32 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_row[0]),
    .write_data (bank_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_1024x32 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_row[1]),
    .write_data (bank_data[1]),
    .read_data  (bank_read_data[1])
  );

  sram_1024x32 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_row[2]),
    .write_data (bank_data[2]),
    .read_data  (bank_read_data[2])
  );

  sram_1024x32 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_row[3]),
    .write_data (bank_data[3]),
    .read_data  (bank_read_data[3])
  );

  // read data, two cycles after the read
  logic [1:0]  read_bank [2][2:1];
  logic [31:0] read_word [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      read_bank[p][1] <= bank_of(read_address[p]);
      read_bank[p][2] <= read_bank[p][1];
    end
  end

  assign read_word[0] = bank_read_data[read_bank[0][2]];
  assign read_word[1] = bank_read_data[read_bank[1][2]];
  assign sweep_noise = read_word[0];

  // butterfly arithmetic, from the third cycle after the read to the write
  logic [31:0] butterfly_in0;
  logic [31:0] butterfly_in1;
  logic        butterfly_scaled;
  logic        butterfly_zero0;
  logic        butterfly_zero1;

  always_ff @(posedge clk) begin
    butterfly_in0 <= read_word[0];
    butterfly_in1 <= read_word[1];
    butterfly_scaled <= pipe_scaled[2];
    butterfly_zero0 <= pipe_zero0[2];
    butterfly_zero1 <= pipe_zero1[2];
  end

  fft_butterfly #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_butterfly (
    .clk       (clk),
    .inverse   (inverse),
    .scaled    (butterfly_scaled),
    .zero0     (butterfly_zero0),
    .zero1     (butterfly_zero1),
    .in0       (butterfly_in0),
    .in1       (butterfly_in1),
    .cos_value (twiddle_cos),
    .sin_value (twiddle_sin),
    .out0      (butterfly_out0),
    .out1      (butterfly_out1)
  );

  // clip and copy streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_valid <= 1'b0;
      copy_valid <= 1'b0;
      copy_last <= 1'b0;
      copy_word <= '0;
    end else begin
      clip_valid <= pair_valid[2] && operation == OP_CLIP;
      copy_valid <= pair_valid[2];
      copy_last <= pair_last[2];
      for (int b = 0; b < 11; b++) begin
        copy_word[b] <= pair_word[2][10 - b];
      end
    end
  end

  always_ff @(posedge clk) begin
    clip_sample0 <= read_word[0];
    clip_sample1 <= read_word[1];
  end

  assign copy_data = {clip_sample1, clip_sample0};

  // end of each operation, in the cycle of its last write
  always_comb begin
    case (operation)
      OP_ZERO:                finish = clear_row == 10'h3ff;
      OP_LOAD, OP_MASK:       finish = mask_write && mask_carrier == 9'd255;
      OP_CLIP:                finish = noise_write && noise_count == 11'h7ff;
      OP_COPY:                finish = copy_valid && copy_last;
      OP_INVERSE, OP_FORWARD: finish = generator_finished && pipe_valid == DEPTH'(1) << (DEPTH - 1);
      default:                finish = 1'b1;
    endcase
  end

  // a bank takes one request a cycle, and no read passes a write in flight to the same word
  // verilator lint_off SYNCASYNCNET
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n) $countones({clear, bank_request[b]}) <= 1)
      else $error("fft_engine: bank %0d requested twice", b);
  end

  for (genvar k = 1; k <= DEPTH; k++) begin : g_order_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     issue && pipe_valid[k] |-> generator_address0 != pipe_address0[k] && generator_address0 != pipe_address1[k] &&
                                                generator_address1 != pipe_address0[k] && generator_address1 != pipe_address1[k])
      else $error("fft_engine: read passes a write issued %0d cycles before", k);
  end
  // verilator lint_on SYNCASYNCNET

endmodule
