module papr_sequencer
  import lagan_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           sym_strobe,
  input  logic           config_valid,
  input  logic           twiddle_ready,
  input  logic [1:0]     slot_full,
  input  symbol_config_t slot_config [2],
  output logic [1:0]     slot_release,
  output logic           process_slot,
  output symbol_config_t process_config,
  output logic           engine_start,
  output engine_op_t     engine_op,
  input  logic           engine_done,
  output logic           engine_active,
  output logic           copy_active,
  output logic           copy_buffer,
  output logic           send_start,
  output logic           send_zero,
  output logic           send_buffer,
  output logic [11:0]    send_guard,
  input  logic           send_cut,
  input  logic           framing_error,
  output logic [95:0]    status
);

  // an iteration and the final copy pass must both end before the symbol period
  localparam int ITERATION_BUDGET = 54000;
  localparam int COPY_BUDGET = 2200;
  localparam int RESERVE = ITERATION_BUDGET + COPY_BUDGET;

  function automatic logic [21:0] iteration_limit(input logic [1:0] mode);
    return symbol_period(mode) - 22'(RESERVE);
  endfunction

  // strobe input register
  logic strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= sym_strobe;
    end
  end

  // cycles since the strobe
  logic [21:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else if (strobe) begin
      elapsed <= '0;
    end else if (~&elapsed) begin
      elapsed <= elapsed + 22'd1;
    end
  end

  // symbol state
  logic        period_open;
  logic        live;
  logic        slot_held;
  logic        busy;
  logic        finished;
  logic        has_result;
  logic        send_pending;
  logic        next_slot;
  logic        parity;
  logic [4:0]  iteration;
  logic [21:0] limit;
  engine_op_t  stage;

  logic op_done;
  logic copy_op;
  logic copy_done;
  logic copy_running;
  logic result;
  logic in_time;
  logic more_iterations;
  logic begin_symbol;
  logic issue;
  logic release_slot;
  logic send_now;
  logic late;
  logic zero;
  logic underrun;

  assign engine_op = stage;
  assign op_done = busy & engine_done;
  assign copy_op = (stage == OP_CLIP) | (stage == OP_COPY);
  assign copy_done = op_done & copy_op;
  assign copy_running = busy & copy_op & ~engine_done;
  assign result = has_result | copy_done;
  assign in_time = elapsed <= limit;
  assign more_iterations = iteration < process_config.iterations;

  assign begin_symbol = period_open & ~live & ~slot_held & ~busy & slot_full[next_slot]
                      & config_valid & twiddle_ready & ~strobe;
  assign issue = live & ~busy & ~finished & ~strobe;
  assign release_slot = slot_held & ((~live & (~busy | op_done)) | (op_done & (stage == OP_COPY)));

  // strobe cases
  assign late = strobe & live & copy_running;
  assign zero = strobe & live & ~copy_running & ~result;
  assign underrun = strobe & ~slot_full[next_slot];
  assign send_now = (strobe & live & ~copy_running) | (send_pending & copy_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_open <= 1'b0;
      live <= 1'b0;
      slot_held <= 1'b0;
      busy <= 1'b0;
      finished <= 1'b0;
      has_result <= 1'b0;
      send_pending <= 1'b0;
      next_slot <= 1'b0;
      parity <= 1'b0;
      iteration <= '0;
      limit <= '0;
      stage <= OP_ZERO;
      process_slot <= 1'b0;
      process_config <= '0;
      copy_buffer <= 1'b0;
    end else begin
      if (strobe) begin
        period_open <= 1'b1;
        live <= 1'b0;
        if (late) begin
          send_pending <= 1'b1;
        end
      end else if (begin_symbol) begin
        period_open <= 1'b0;
        live <= 1'b1;
        slot_held <= 1'b1;
        finished <= 1'b0;
        has_result <= 1'b0;
        next_slot <= ~next_slot;
        parity <= ~parity;
        iteration <= '0;
        limit <= iteration_limit(slot_config[next_slot].mode);
        stage <= OP_ZERO;
        process_slot <= next_slot;
        process_config <= slot_config[next_slot];
        copy_buffer <= parity;
      end

      if (send_pending && copy_done) begin
        send_pending <= 1'b0;
      end

      if (release_slot) begin
        slot_held <= 1'b0;
      end

      if (issue) begin
        busy <= 1'b1;
      end else if (op_done) begin
        busy <= 1'b0;
      end

      // schedule
      if (op_done) begin
        case (stage)
          OP_ZERO: stage <= OP_LOAD;
          OP_LOAD: stage <= OP_INVERSE;
          OP_INVERSE: begin
            if (more_iterations && in_time) begin
              stage <= OP_CLIP;
              iteration <= iteration + 5'd1;
            end else begin
              stage <= OP_COPY;
            end
          end
          OP_CLIP: begin
            stage <= OP_FORWARD;
            has_result <= 1'b1;
          end
          OP_FORWARD: stage <= OP_MASK;
          OP_MASK: stage <= OP_INVERSE;
          default: begin
            finished <= 1'b1;
            has_result <= 1'b1;
          end
        endcase
      end
    end
  end

  // engine handshake and clock gate enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_start <= 1'b0;
      engine_active <= 1'b0;
      copy_active <= 1'b0;
      slot_release <= 2'b00;
    end else begin
      engine_start <= issue;
      engine_active <= issue | busy;
      copy_active <= (issue & copy_op) | copy_running;
      slot_release <= {release_slot & process_slot, release_slot & ~process_slot};
    end
  end

  // send request to the output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_start <= 1'b0;
      send_zero <= 1'b0;
      send_buffer <= 1'b0;
      send_guard <= '0;
    end else begin
      send_start <= send_now;
      if (send_now) begin
        send_zero <= zero;
        send_buffer <= copy_buffer;
        send_guard <= guard_length(process_config.mode);
      end
    end
  end

  // status counters
  logic [5:0] late_count;
  logic [5:0] zero_count;
  logic [5:0] cut_count;
  logic [5:0] underrun_count;
  logic [3:0] framing_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
      zero_count <= '0;
      cut_count <= '0;
      underrun_count <= '0;
      framing_count <= '0;
    end else begin
      if (late && ~&late_count) begin
        late_count <= late_count + 6'd1;
      end
      if (zero && ~&zero_count) begin
        zero_count <= zero_count + 6'd1;
      end
      if (send_cut && ~&cut_count) begin
        cut_count <= cut_count + 6'd1;
      end
      if (underrun && ~&underrun_count) begin
        underrun_count <= underrun_count + 6'd1;
      end
      if (framing_error && ~&framing_count) begin
        framing_count <= framing_count + 4'd1;
      end
    end
  end

  // performance figures
  logic        timing_iteration;
  logic [16:0] iteration_cycles;
  logic [16:0] longest_iteration;
  logic [14:0] transform_cycles;
  logic [14:0] last_transform;
  logic [20:0] last_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_iteration <= 1'b0;
      iteration_cycles <= '0;
      longest_iteration <= '0;
      transform_cycles <= '0;
      last_transform <= '0;
      last_symbol <= '0;
    end else begin
      // an iteration that a strobe abandons before its inverse transform is not timed
      if (issue && stage == OP_CLIP) begin
        timing_iteration <= 1'b1;
        iteration_cycles <= 17'd1;
      end else if (begin_symbol) begin
        timing_iteration <= 1'b0;
      end else if (timing_iteration && ~&iteration_cycles) begin
        iteration_cycles <= iteration_cycles + 17'd1;
      end

      if (issue) begin
        transform_cycles <= 15'd1;
      end else if (busy && ~&transform_cycles) begin
        transform_cycles <= transform_cycles + 15'd1;
      end

      if (op_done && stage == OP_INVERSE) begin
        last_transform <= transform_cycles;
        timing_iteration <= 1'b0;
        if (timing_iteration && iteration_cycles > longest_iteration) begin
          longest_iteration <= iteration_cycles;
        end
      end

      if (op_done && stage == OP_COPY) begin
        last_symbol <= (elapsed > 22'h1fffff) ? 21'h1fffff : elapsed[20:0];
      end
    end
  end

  assign status = {11'd0, last_symbol, last_transform, longest_iteration,
                   config_valid, twiddle_ready, 2'b00, framing_count, underrun_count, cut_count, zero_count, late_count};

endmodule
