`timescale 1ns / 1ps

module seq_tb;
  import lagan_pkg::*;

  localparam int RESERVE = 56200;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic           rst_n;
  logic           sym_strobe;
  logic           config_valid;
  logic           twiddle_ready;
  logic [1:0]     slot_full;
  symbol_config_t slot_config [2];
  logic [1:0]     slot_release;
  logic           process_slot;
  symbol_config_t process_config;
  logic           engine_start;
  engine_op_t     engine_op;
  logic           engine_done;
  logic           engine_active;
  logic           copy_active;
  logic           copy_buffer;
  logic           send_start;
  logic           send_zero;
  logic           send_buffer;
  logic [11:0]    send_guard;
  logic           send_cut;
  logic           framing_error;
  logic [31:0]    status;
  logic           engine_clk;

  papr_sequencer dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .status         (status)
  );

  // the stand-in engine runs on the gated clock, so a short engine_active stalls it
  sg13g2_slgcp_1 u_engine_gate (
    .GCLK (engine_clk),
    .GATE (engine_active),
    .CLK  (clk),
    .SCE  (1'b0)
  );

  seq_engine u_engine (
    .clk   (engine_clk),
    .rst_n (rst_n),
    .start (engine_start),
    .op    (engine_op),
    .done  (engine_done)
  );

  // bookkeeping
  longint     cycle;
  int         errors;
  longint     strobe_seen;
  longint     strobe_registered;
  bit         in_op;
  engine_op_t op_running;
  bit         op_copy_buffer;
  longint     done_cycle;
  bit         symbol_live;
  bit         symbol_result;
  int         symbol_count;
  int         symbol_iterations;
  int         symbol_limit_iterations;
  logic [1:0] symbol_mode;
  bit         symbol_buffer;
  engine_op_t expected_op;
  bit         expect_more;
  int         last_iterations;
  bit         next_slot;
  bit         release_next;
  bit         complete [2];
  bit         sending_buffer_valid;
  bit         sending_buffer;

  // expected send
  bit         send_expected;
  longint     send_cycle;
  bit         send_expected_zero;
  bit         send_expected_buffer;
  logic [11:0] send_expected_guard;
  bit         send_after_copy;
  int         sends;

  // expected counters
  int late_expected;
  int zero_expected;
  int underrun_expected;
  int cut_expected;
  int framing_expected;

  // assembler stand-in
  bit             auto_fill;
  int             fill_delay;
  symbol_config_t fill_config;
  longint         fill_at [2];
  bit             fill_waiting [2];

  function automatic int unsigned saturate(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // checks on every cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (sym_strobe) begin
        strobe_seen = cycle;
      end

      // engine operations
      if (engine_start) begin
        if (in_op) begin
          $error("start while an operation runs at %0d", cycle);
          errors++;
        end
        if (engine_op == OP_ZERO) begin
          if (symbol_live) begin
            $error("new symbol while the previous one is live at %0d", cycle);
            errors++;
          end
          if (process_slot != next_slot) begin
            $error("slot %0d processed out of order at %0d", process_slot, cycle);
            errors++;
          end
          if (process_config != slot_config[process_slot]) begin
            $error("process_config differs from the slot at %0d", cycle);
            errors++;
          end
          next_slot = !next_slot;
          symbol_live = 1'b1;
          symbol_result = 1'b0;
          symbol_iterations = 0;
          symbol_limit_iterations = process_config.iterations;
          symbol_mode = process_config.mode;
          symbol_buffer = symbol_count[0];
          symbol_count++;
          expected_op = OP_ZERO;
        end
        if (!symbol_live) begin
          $error("operation %s for a stopped symbol at %0d", engine_op.name(), cycle);
          errors++;
        end
        if (engine_op != expected_op) begin
          $error("operation %s where %s was expected at %0d", engine_op.name(), expected_op.name(), cycle);
          errors++;
        end
        if (engine_op == OP_CLIP || engine_op == OP_COPY) begin
          if (copy_buffer != symbol_buffer) begin
            $error("copy to buffer %0d, symbol uses %0d at %0d", copy_buffer, symbol_buffer, cycle);
            errors++;
          end
          if (sending_buffer_valid && sending_buffer == copy_buffer) begin
            $error("copy into buffer %0d while it is sent at %0d", copy_buffer, cycle);
            errors++;
          end
          complete[copy_buffer] = 1'b0;
        end
        if (engine_op != OP_COPY && !slot_full[process_slot]) begin
          $error("%s started after slot %0d was released at %0d", engine_op.name(), process_slot, cycle);
          errors++;
        end
        in_op = 1'b1;
        op_running = engine_op;
        op_copy_buffer = copy_buffer;
      end

      // registered strobe: decide what the sequencer must do
      if (strobe_seen == cycle - 1) begin
        strobe_registered = cycle;
        if (symbol_live) begin
          if (in_op && (op_running == OP_CLIP || op_running == OP_COPY) && !engine_done) begin
            late_expected++;
            send_expected = 1'b1;
            send_after_copy = 1'b1;
            send_expected_zero = 1'b0;
          end else begin
            send_expected = 1'b1;
            send_after_copy = 1'b0;
            send_cycle = cycle + 1;
            send_expected_zero = !(symbol_result || (in_op && engine_done && (op_running == OP_CLIP || op_running == OP_COPY)));
            if (send_expected_zero) begin
              zero_expected++;
            end
          end
          send_expected_buffer = symbol_buffer;
          send_expected_guard = guard_length(symbol_mode);
          symbol_live = 1'b0;
        end
        if (!slot_full[next_slot]) begin
          underrun_expected++;
        end
      end

      if (in_op && process_config != slot_config[process_slot] && slot_full[process_slot]) begin
        $error("slot configuration changed under processing at %0d", cycle);
        errors++;
      end

      // clock gate enables
      if ((in_op || done_cycle == cycle - 1) && !engine_active) begin
        $error("engine_active low while the engine works at %0d", cycle);
        errors++;
      end
      if (copy_active != (in_op && (op_running == OP_CLIP || op_running == OP_COPY))) begin
        $error("copy_active %0d wrong at %0d", copy_active, cycle);
        errors++;
      end

      if (engine_done) begin
        if (!in_op) begin
          $error("done without operation at %0d", cycle);
          errors++;
        end
        if ((op_running == OP_LOAD || op_running == OP_MASK) && !slot_full[process_slot]) begin
          $error("slot %0d released before the %s ended at %0d", process_slot, op_running.name(), cycle);
          errors++;
        end
        in_op = 1'b0;
        done_cycle = cycle;
        if (op_running == OP_CLIP || op_running == OP_COPY) begin
          complete[op_copy_buffer] = 1'b1;
          if (symbol_live) begin
            symbol_result = 1'b1;
          end
          if (send_expected && send_after_copy) begin
            send_after_copy = 1'b0;
            send_cycle = cycle + 1;
          end
        end
        case (op_running)
          OP_ZERO: expected_op = OP_LOAD;
          OP_LOAD: expected_op = OP_INVERSE;
          OP_INVERSE: begin
            expect_more = (symbol_iterations < symbol_limit_iterations)
                       && (cycle - strobe_registered - 1 + RESERVE <= longint'(symbol_period(symbol_mode)));
            if (expect_more) begin
              expected_op = OP_CLIP;
              symbol_iterations++;
            end else begin
              expected_op = OP_COPY;
            end
          end
          OP_CLIP: expected_op = OP_FORWARD;
          OP_FORWARD: expected_op = OP_MASK;
          OP_MASK: expected_op = OP_INVERSE;
          default: begin
            expected_op = OP_ZERO;
            last_iterations = symbol_iterations;
          end
        endcase
      end

      // send requests
      if (send_start) begin
        sends++;
        if (!send_expected || send_after_copy || send_cycle != cycle) begin
          $error("unexpected send_start at %0d", cycle);
          errors++;
        end else begin
          if (send_zero != send_expected_zero || send_guard != send_expected_guard
              || (!send_zero && send_buffer != send_expected_buffer)) begin
            $error("send zero %0d buffer %0d guard %0d, expected %0d %0d %0d at %0d", send_zero, send_buffer,
                   send_guard, send_expected_zero, send_expected_buffer, send_expected_guard, cycle);
            errors++;
          end
          if (!send_zero && !complete[send_buffer]) begin
            $error("buffer %0d sent before its copy finished at %0d", send_buffer, cycle);
            errors++;
          end
        end
        send_expected = 1'b0;
        sending_buffer_valid = !send_zero;
        sending_buffer = send_buffer;
      end
      if (send_expected && !send_after_copy && cycle > send_cycle) begin
        $error("send_start missing at %0d", send_cycle);
        errors++;
        send_expected = 1'b0;
      end

      // slot release and the assembler stand-in
      if (slot_release != 2'b00) begin
        if (slot_release != (release_next ? 2'b10 : 2'b01)) begin
          $error("slot_release %b out of order at %0d", slot_release, cycle);
          errors++;
        end
        release_next = !release_next;
      end
    end
  end

  always @(negedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (slot_release[b]) begin
        if (!slot_full[b]) begin
          $error("slot %0d released while empty", b);
          errors++;
        end
        slot_full[b] = 1'b0;
        if (auto_fill) begin
          fill_waiting[b] = 1'b1;
          fill_at[b] = cycle + fill_delay;
        end
      end
      if (fill_waiting[b] && cycle >= fill_at[b]) begin
        fill_waiting[b] = 1'b0;
        slot_config[b] = fill_config;
        slot_full[b] = 1'b1;
      end
    end
  end

  // stimulus helpers
  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic strobe;
    @(negedge clk);
    sym_strobe = 1'b1;
    @(negedge clk);
    sym_strobe = 1'b0;
  endtask

  task automatic wait_op(input engine_op_t op, input int skip);
    int seen = 0;
    while (1) begin
      @(posedge clk);
      if (engine_start && engine_op == op) begin
        if (seen == skip) break;
        seen++;
      end
    end
    @(negedge clk);
  endtask

  task automatic wait_done(input engine_op_t op);
    while (1) begin
      @(posedge clk);
      if (engine_done && op_running == op) break;
    end
    @(negedge clk);
  endtask

  task automatic fill(input int b, input symbol_config_t value);
    @(negedge clk);
    if (slot_full[b]) begin
      $error("slot %0d filled while full", b);
      errors++;
    end
    slot_config[b] = value;
    slot_full[b] = 1'b1;
  endtask

  function automatic symbol_config_t make_config(input logic [1:0] mode, input int iterations);
    symbol_config_t value;
    value.mode = mode;
    value.iterations = 5'(iterations);
    value.threshold = 15'(1000 + iterations);
    value.step = 16'(mode * 100 + iterations);
    return value;
  endfunction

  task automatic reset_all;
    rst_n = 1'b0;
    sym_strobe = 1'b0;
    config_valid = 1'b1;
    twiddle_ready = 1'b1;
    slot_full = 2'b00;
    slot_config[0] = '0;
    slot_config[1] = '0;
    send_cut = 1'b0;
    framing_error = 1'b0;
    auto_fill = 1'b0;
    fill_delay = 1000;
    fill_waiting[0] = 1'b0;
    fill_waiting[1] = 1'b0;
    strobe_seen = -10;
    strobe_registered = -10;
    in_op = 1'b0;
    done_cycle = -10;
    symbol_live = 1'b0;
    symbol_result = 1'b0;
    symbol_count = 0;
    expected_op = OP_ZERO;
    next_slot = 1'b0;
    release_next = 1'b0;
    complete[0] = 1'b0;
    complete[1] = 1'b0;
    sending_buffer_valid = 1'b0;
    send_expected = 1'b0;
    send_after_copy = 1'b0;
    sends = 0;
    late_expected = 0;
    zero_expected = 0;
    underrun_expected = 0;
    cut_expected = 0;
    framing_expected = 0;
    step(5);
    rst_n = 1'b1;
  endtask

  task automatic check_status(input string name);
    step(3);
    if (status[5:0] != 6'(saturate(late_expected, 63)) || status[11:6] != 6'(saturate(zero_expected, 63))
        || status[17:12] != 6'(saturate(cut_expected, 63)) || status[23:18] != 6'(saturate(underrun_expected, 63))
        || status[27:24] != 4'(saturate(framing_expected, 15)) || status[29:28] != 2'b00
        || status[30] != twiddle_ready || status[31] != config_valid) begin
      $error("%s: status late %0d zero %0d cut %0d underrun %0d framing %0d, expected %0d %0d %0d %0d %0d", name,
             status[5:0], status[11:6], status[17:12], status[23:18], status[27:24], late_expected,
             zero_expected, cut_expected, underrun_expected, framing_expected);
      errors++;
    end
    if (send_expected) begin
      $error("%s: a send is still expected", name);
      errors++;
    end
    $display("%s: done at cycle %0d, %0d symbols, %0d sends, errors so far %0d", name, cycle, symbol_count, sends,
             errors);
  endtask

  // scenarios
  task automatic normal_run(input logic [1:0] mode, input int iterations);
    int spacing = 32200 + 54000 * iterations;
    reset_all();
    auto_fill = 1'b1;
    fill_config = make_config(mode, iterations);
    fill(0, fill_config);
    fill(1, fill_config);
    for (int k = 0; k < 5; k++) begin
      strobe();
      step(spacing - 2);
      if (k > 0 && last_iterations != iterations) begin
        $error("normal: %0d iterations done, %0d set", last_iterations, iterations);
        errors++;
      end
    end
    strobe();
    step(10);
    if (sends != 5) begin
      $error("normal: %0d sends", sends);
      errors++;
    end
    check_status($sformatf("normal mode %0d, %0d iterations", mode, iterations));
  endtask

  task automatic late_run(input engine_op_t op, input int skip);
    reset_all();
    auto_fill = 1'b1;
    fill_config = make_config(2'd3, 2);
    fill(0, fill_config);
    fill(1, fill_config);
    strobe();
    wait_op(op, skip);
    step(700);
    strobe();
    step(3000);
    if (sends != 1) begin
      $error("late: %0d sends", sends);
      errors++;
    end
    wait_done(OP_COPY);
    step(100);
    strobe();
    step(100);
    check_status($sformatf("strobe during %s %0d", op.name(), skip));
  endtask

  task automatic early_run(input engine_op_t op, input int skip, input int delay);
    reset_all();
    auto_fill = 1'b1;
    fill_config = make_config(2'd1, 3);
    fill(0, fill_config);
    fill(1, fill_config);
    strobe();
    wait_op(op, skip);
    step(delay);
    strobe();
    step(60000);
    strobe();
    step(100);
    check_status($sformatf("strobe in %s %0d", op.name(), skip));
  endtask

  task automatic underrun_run(input int assemble_delay, input int iterations, input bit expect_cut);
    reset_all();
    fill_config = make_config(2'd3, iterations);
    fill(0, fill_config);
    strobe();
    step(40000);
    strobe();
    step(assemble_delay);
    fill(1, fill_config);
    step(1416667 - assemble_delay - 2);
    strobe();
    step(100);
    if (expect_cut == (last_iterations >= iterations)) begin
      $error("underrun: %0d iterations done", last_iterations);
      errors++;
    end
    $display("underrun: %0d of %0d iterations before the deadline", last_iterations, iterations);
    check_status($sformatf("no symbol at the strobe, assembled after %0d", assemble_delay));
  endtask

  task automatic counter_run;
    reset_all();
    for (int k = 0; k < 70; k++) begin
      strobe();
      step(20);
    end
    for (int k = 0; k < 20; k++) begin
      @(negedge clk);
      framing_error = 1'b1;
      @(negedge clk);
      framing_error = 1'b0;
    end
    for (int k = 0; k < 66; k++) begin
      @(negedge clk);
      send_cut = 1'b1;
      cut_expected++;
      @(negedge clk);
      send_cut = 1'b0;
    end
    framing_expected = 20;
    check_status("saturating counters");
  endtask

  task automatic start_condition_run;
    reset_all();
    config_valid = 1'b0;
    twiddle_ready = 1'b0;
    fill_config = make_config(2'd0, 1);
    fill(0, fill_config);
    strobe();
    step(500);
    config_valid = 1'b1;
    step(500);
    if (symbol_count != 0) begin
      $error("symbol started before the twiddle table was ready");
      errors++;
    end
    twiddle_ready = 1'b1;
    step(5);
    if (symbol_count != 1) begin
      $error("symbol did not start once ready");
      errors++;
    end
    step(100000);
    strobe();
    step(100);
    check_status("start waits for config_valid and twiddle_ready");
  endtask

  task automatic first_cycle_run;
    rst_n = 1'b0;
    step(3);
    reset_all();
    rst_n = 1'b0;
    fill_config = make_config(2'd2, 0);
    slot_config[0] = fill_config;
    slot_full[0] = 1'b1;
    step(2);
    rst_n = 1'b1;
    sym_strobe = 1'b1;
    @(negedge clk);
    sym_strobe = 1'b0;
    step(6);
    if (symbol_count != 1) begin
      $error("strobe in the first cycle after reset was missed");
      errors++;
    end
    step(40000);
    strobe();
    step(20);
    check_status("strobe in the first cycle after reset");
  endtask

  task automatic reset_midway_run;
    reset_all();
    auto_fill = 1'b1;
    fill_config = make_config(2'd3, 1);
    fill(0, fill_config);
    fill(1, fill_config);
    strobe();
    wait_op(OP_FORWARD, 0);
    step(100);
    rst_n = 1'b0;
    step(3);
    if (engine_active || copy_active || send_start || slot_release != 2'b00 || status[27:0] != '0) begin
      $error("outputs not cleared by reset");
      errors++;
    end
    reset_all();
    fill_config = make_config(2'd3, 1);
    fill(0, fill_config);
    strobe();
    step(100000);
    strobe();
    step(20);
    check_status("core reset during a symbol");
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    normal_run(2'd3, 2);
    normal_run(2'd0, 0);
    normal_run(2'd2, 1);
    late_run(OP_COPY, 0);
    late_run(OP_CLIP, 0);
    late_run(OP_CLIP, 1);
    early_run(OP_ZERO, 0, 100);
    early_run(OP_LOAD, 0, 100);
    early_run(OP_INVERSE, 0, 10000);
    early_run(OP_FORWARD, 0, 3000);
    early_run(OP_MASK, 1, 50);
    early_run(OP_INVERSE, 2, 5);
    underrun_run(600000, 16, 1'b1);
    underrun_run(1000, 2, 1'b0);
    counter_run();
    start_condition_run();
    first_cycle_run();
    reset_midway_run();
    if (errors == 0) begin
      $display("seq_tb: PASS");
    end else begin
      $fatal(1, "seq_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
