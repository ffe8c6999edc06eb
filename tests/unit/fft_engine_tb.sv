module fft_engine_tb
  import lagan_pkg::*;
#(
  parameter int TWIDDLE_WIDTH = 16,
  parameter int INVERSE_VECTORS = 3,
  parameter int FORWARD_VECTORS = 3
);

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] cycle = '0;
  string directory;
  int errors = 0;

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 32'd1;
  end

  // clock gates as at the top
  logic start = 1'b0;
  engine_op_t op = OP_ZERO;
  logic done;
  logic engine_running = 1'b0;
  logic engine_done_seen = 1'b0;
  logic engine_active;
  logic twiddle_filling;
  logic twiddle_ready;
  logic probe_active = 1'b0;
  logic engine_clk;
  logic twiddle_clk;
  logic table_clk;

  // the sequencer's enable: from the start pulse to the cycle after done
  assign engine_active = start | engine_running;

  always_ff @(posedge clk) begin
    if (start) begin
      engine_running <= 1'b1;
      engine_done_seen <= 1'b0;
    end else if (done) begin
      engine_done_seen <= 1'b1;
    end else if (engine_done_seen) begin
      engine_running <= 1'b0;
      engine_done_seen <= 1'b0;
    end
  end

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_active),
    .test_enable (1'b0),
    .gated_clk   (engine_clk)
  );

  clock_gate u_twiddle_gate (
    .clk         (clk),
    .enable      (twiddle_filling),
    .test_enable (1'b0),
    .gated_clk   (twiddle_clk)
  );

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (twiddle_filling | engine_active | probe_active),
    .test_enable (1'b0),
    .gated_clk   (table_clk)
  );

  // units
  logic                     engine_request;
  logic [10:0]              engine_exponent;
  logic                     probe_request = 1'b0;
  logic [10:0]              probe_exponent = '0;
  logic [TWIDDLE_WIDTH-1:0] twiddle_cos;
  logic [TWIDDLE_WIDTH-1:0] twiddle_sin;
  logic                     clip_valid;
  logic [31:0]              clip_sample0;
  logic [31:0]              clip_sample1;
  logic                     noise_valid;
  logic [31:0]              noise0;
  logic [31:0]              noise1;
  logic                     sweep_valid;
  logic                     sweep_load;
  logic [8:0]               sweep_carrier;
  logic [31:0]              sweep_noise;
  logic                     mask_valid;
  logic [31:0]              mask_result;
  logic                     copy_valid;
  logic [10:0]              copy_word;
  logic [63:0]              copy_data;

  twiddle_rom #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_twiddle_rom (
    .clk       (twiddle_clk),
    .table_clk (table_clk),
    .rst_n     (rst_n),
    .filling   (twiddle_filling),
    .ready     (twiddle_ready),
    .request   (probe_active ? probe_request : engine_request),
    .exponent  (probe_active ? probe_exponent : engine_exponent),
    .cos_value (twiddle_cos),
    .sin_value (twiddle_sin)
  );

  fft_engine #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) dut (
    .clk              (engine_clk),
    .rst_n            (rst_n),
    .start            (start),
    .op               (op),
    .done             (done),
    .twiddle_request  (engine_request),
    .twiddle_exponent (engine_exponent),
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

  // words of the four banks by address
  function automatic logic [31:0] bank_word(input int address);
    int row = (address >> 1) & 1023;
    case ({address[11], ^address[11:0]})
      2'd0: return dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      2'd1: return dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      2'd2: return dut.u_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      default: return dut.u_bank3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
    endcase
  endfunction

  task automatic set_bank_word(input int address, input logic [31:0] value);
    int row = (address >> 1) & 1023;
    case ({address[11], ^address[11:0]})
      2'd0: dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = value;
      2'd1: dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = value;
      2'd2: dut.u_bank2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = value;
      default: dut.u_bank3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = value;
    endcase
  endtask

  // expected contents of the banks
  logic [31:0] model [4096];

  task automatic check_banks(input string name);
    int wrong = 0;
    for (int a = 0; a < 4096; a++) begin
      if (bank_word(a) !== model[a]) begin
        if (wrong < 5) begin
          $display("%s: word %0d is %h, expected %h", name, a, bank_word(a), model[a]);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      $display("FAIL %s: %0d of 4096 words differ", name, wrong);
      errors++;
    end else begin
      $display("PASS %s", name);
    end
  endtask

  function automatic logic [31:0] scramble(input logic [31:0] value, input logic [31:0] key);
    return {value[15:0], value[31:16]} ^ key;
  endfunction

  // clip unit stand-in: noise of a sample is a fixed function of it, CLIP_LATENCY cycles later
  logic [CLIP_LATENCY:1] clip_delay_valid;
  logic [31:0]           clip_delay0 [CLIP_LATENCY:1];
  logic [31:0]           clip_delay1 [CLIP_LATENCY:1];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_delay_valid <= '0;
    end else begin
      clip_delay_valid <= {clip_delay_valid[CLIP_LATENCY-1:1], clip_valid};
    end
  end

  always_ff @(posedge engine_clk) begin
    clip_delay0[1] <= scramble(clip_sample0, 32'h5a3c_0f0f);
    clip_delay1[1] <= scramble(clip_sample1, 32'h3c5a_f0f0);
    for (int k = 2; k <= CLIP_LATENCY; k++) begin
      clip_delay0[k] <= clip_delay0[k-1];
      clip_delay1[k] <= clip_delay1[k-1];
    end
  end

  assign noise_valid = clip_delay_valid[CLIP_LATENCY];
  assign noise0 = clip_delay0[CLIP_LATENCY];
  assign noise1 = clip_delay1[CLIP_LATENCY];

  // tone mask stand-in: checks the beat and the noise, returns a function of both MASK_LATENCY cycles later
  logic [MASK_LATENCY:1] beat_valid;
  logic [8:0]            beat_carrier [MASK_LATENCY:1];
  logic [31:0]           beat_result [MASK_LATENCY:3];
  logic [31:0]           last_beat_cycle;
  int                    beat_count;
  int                    beat_errors;

  function automatic logic [31:0] tone_result(input logic load, input logic [8:0] carrier, input logic [31:0] noise);
    if (load) begin
      return {7'd0, carrier, 7'd0, carrier} ^ 32'h1234_4321;
    end
    return noise ^ {carrier, 14'd0, carrier};
  endfunction

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[MASK_LATENCY-1:1], sweep_valid};
    end
  end

  always_ff @(posedge engine_clk) begin
    beat_carrier[1] <= sweep_carrier;
    for (int k = 2; k <= MASK_LATENCY; k++) begin
      beat_carrier[k] <= beat_carrier[k-1];
    end
    beat_result[3] <= tone_result(sweep_load, beat_carrier[2], sweep_noise);
    for (int k = 4; k <= MASK_LATENCY; k++) begin
      beat_result[k] <= beat_result[k-1];
    end
  end

  assign mask_valid = beat_valid[MASK_LATENCY];
  assign mask_result = beat_result[MASK_LATENCY];

  logic sweep_was_load;

  always @(negedge clk) begin
    if (engine_active && sweep_valid) begin
      if (beat_count > 0 && cycle - last_beat_cycle != 2) begin
        beat_errors++;
      end
      if (sweep_carrier != 9'(beat_count - 256)) begin
        beat_errors++;
      end
      last_beat_cycle = cycle;
      beat_count++;
    end
    if (engine_active && beat_valid[2] && !sweep_was_load) begin
      if (sweep_noise !== model[{{3{beat_carrier[2][8]}}, beat_carrier[2]}]) begin
        beat_errors++;
      end
    end
  end

  // clip and copy streams
  int          copy_seen [2048];
  int          copy_errors;

  always @(negedge clk) begin
    if (engine_active && copy_valid) begin
      automatic int n = 2 * copy_word;
      automatic int a = 0;
      for (int b = 0; b < 12; b++) begin
        a[11 - b] = n[b];
      end
      copy_seen[copy_word]++;
      if (copy_data !== {model[a + 2048], model[a]}) begin
        copy_errors++;
      end
      if (op == OP_CLIP && (!clip_valid || clip_sample0 !== model[a] || clip_sample1 !== model[a + 2048])) begin
        copy_errors++;
      end
    end
    if (engine_active && clip_valid && op != OP_CLIP) begin
      copy_errors++;
    end
  end

  // stall statistics, and the offset of the write that each stall waits for
  int         stall_cycles;
  int         stall_events;
  logic [8:1] hazard_offsets;

  always @(negedge clk) begin
    if (engine_active && (op == OP_INVERSE || op == OP_FORWARD)) begin
      if (dut.stall) begin
        stall_cycles++;
      end
      if (dut.hazard && !dut.draining) begin
        stall_events++;
        begin
          automatic int nearest = 0;
          for (int k = 8; k >= 1; k--) begin
            if (dut.pending[k]) begin
              nearest = k;
            end
          end
          hazard_offsets[nearest] = 1'b1;
        end
      end
    end
  end

  // done is a single pulse
  logic done_before = 1'b0;

  always @(negedge clk) begin
    if (done && done_before) begin
      $display("FAIL done held for two cycles");
      errors++;
    end
    done_before = done;
  end

  // one operation from start to done; the next one may start in the following cycle
  task automatic run(input engine_op_t operation, output int cycles);
    int first;
    @(negedge clk);
    op = operation;
    start = 1'b1;
    first = cycle;
    @(negedge clk);
    start = 1'b0;
    while (!done) begin
      @(negedge clk);
      if (cycle - first > 100000) begin
        $display("FAIL %s: no done", operation.name());
        $finish;
      end
    end
    cycles = cycle - first;
  endtask

  task automatic load_vector(input string file);
    $readmemh({directory, "/", file}, model);
    for (int a = 0; a < 4096; a++) begin
      set_bank_word(a, model[a]);
    end
  endtask

  initial begin
    int cycles;
    int fill_cycles;
    int worst_transform;
    logic [63:0] twiddle_expected [2048];
    logic [63:0] table_expected [512];
    logic [31:0] folded [2];

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIRECTORY");
    end

    // fill after reset
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    fill_cycles = 0;
    while (!twiddle_ready) begin
      @(negedge clk);
      fill_cycles++;
    end
    $display("FIGURE twiddle_fill_cycles %0d", fill_cycles);

    $readmemh({directory, "/table.hex"}, table_expected);
    begin
      automatic int wrong = 0;
      for (int r = 0; r < 512; r++) begin
        if (u_twiddle_rom.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r] !== table_expected[r]) begin
          if (wrong < 5) begin
            $display("table word %0d is %h, expected %h", r,
                     u_twiddle_rom.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r], table_expected[r]);
          end
          wrong++;
        end
      end
      if (wrong != 0) begin
        $display("FAIL twiddle table: %0d of 512 words differ", wrong);
        errors++;
      end else begin
        $display("PASS twiddle table");
      end
    end

    // every exponent through the fold, one request a cycle
    $readmemh({directory, "/twiddle.hex"}, twiddle_expected);
    begin
      automatic int wrong = 0;
      @(negedge clk);
      probe_active = 1'b1;
      for (int e = 0; e < 2048 + TWIDDLE_LATENCY; e++) begin
        probe_request = e < 2048;
        probe_exponent = 11'(e);
        if (e >= TWIDDLE_LATENCY) begin
          folded[0] = 32'(signed'(twiddle_cos));
          folded[1] = 32'(signed'(twiddle_sin));
          if ({folded[0], folded[1]} !== twiddle_expected[e - TWIDDLE_LATENCY]) begin
            if (wrong < 5) begin
              $display("exponent %0d gives %h %h, expected %h", e - TWIDDLE_LATENCY, folded[0], folded[1],
                       twiddle_expected[e - TWIDDLE_LATENCY]);
            end
            wrong++;
          end
        end
        @(negedge clk);
      end
      probe_active = 1'b0;
      probe_request = 1'b0;
      if (wrong != 0) begin
        $display("FAIL folded twiddles: %0d of 2048 differ", wrong);
        errors++;
      end else begin
        $display("PASS folded twiddles (2048 exponents, 512 and 1536 included)");
      end
    end

    // zero pass over random contents
    load_vector("inverse_in_0.hex");
    for (int a = 0; a < 4096; a++) begin
      model[a] = '0;
    end
    run(OP_ZERO, cycles);
    $display("FIGURE zero_cycles %0d", cycles);
    check_banks("zero pass");

    // load sweep
    beat_count = 0;
    beat_errors = 0;
    sweep_was_load = 1'b1;
    run(OP_LOAD, cycles);
    for (int k = -256; k < 256; k++) begin
      model[k & 4095] = tone_result(1'b1, 9'(k), '0);
    end
    $display("FIGURE load_cycles %0d", cycles);
    if (beat_count != 512 || beat_errors != 0) begin
      $display("FAIL load sweep: %0d beats, %0d errors", beat_count, beat_errors);
      errors++;
    end
    check_banks("load sweep");

    // mask sweep over random contents
    load_vector("forward_in_0.hex");
    beat_count = 0;
    beat_errors = 0;
    sweep_was_load = 1'b0;
    begin
      logic [31:0] previous [4096];
      previous = model;
      run(OP_MASK, cycles);
      for (int k = -256; k < 256; k++) begin
        model[k & 4095] = tone_result(1'b0, 9'(k), previous[k & 4095]);
      end
    end
    $display("FIGURE mask_cycles %0d", cycles);
    if (beat_count != 512 || beat_errors != 0) begin
      $display("FAIL mask sweep: %0d beats, %0d errors", beat_count, beat_errors);
      errors++;
    end
    check_banks("mask sweep");

    // transforms
    worst_transform = 0;
    for (int v = 0; v < INVERSE_VECTORS + FORWARD_VECTORS; v++) begin
      automatic logic inverse = v < INVERSE_VECTORS;
      automatic int index = inverse ? v : v - INVERSE_VECTORS;
      automatic string name = $sformatf("%s_%0d", inverse ? "inverse" : "forward", index);
      load_vector({name, "_in.hex"});
      stall_cycles = 0;
      stall_events = 0;
      hazard_offsets = '0;
      run(inverse ? OP_INVERSE : OP_FORWARD, cycles);
      $display("FIGURE %s_cycles %0d stalls %0d stall_cycles %0d hazard_offsets %b", name, cycles, stall_events,
               stall_cycles, hazard_offsets);
      if (hazard_offsets != '1) begin
        $display("FAIL %s: stalls did not meet writes at every offset from 1 to 8", name);
        errors++;
      end
      if (cycles > worst_transform) begin
        worst_transform = cycles;
      end
      $readmemh({directory, "/", name, "_out.hex"}, model);
      check_banks(name);
    end
    $display("FIGURE transform_cycles %0d", worst_transform);

    // clip pass: every pair once, noise written back
    for (int p = 0; p < 2; p++) begin
      automatic string pass = p == 0 ? "clip" : "copy";
      repeat (5) @(negedge clk);
      load_vector("clip_in.hex");
      copy_errors = 0;
      for (int w = 0; w < 2048; w++) begin
        copy_seen[w] = 0;
      end
      run(pass == "clip" ? OP_CLIP : OP_COPY, cycles);
      $display("FIGURE %s_cycles %0d", pass, cycles);
      for (int w = 0; w < 2048; w++) begin
        if (copy_seen[w] != 1) begin
          copy_errors++;
        end
      end
      if (copy_errors != 0) begin
        $display("FAIL %s stream: %0d errors", pass, copy_errors);
        errors++;
      end else begin
        $display("PASS %s stream (2048 pairs once each)", pass);
      end
      if (pass == "clip") begin
        for (int a = 0; a < 4096; a++) begin
          model[a] = scramble(model[a], a < 2048 ? 32'h5a3c_0f0f : 32'h3c5a_f0f0);
        end
      end
      check_banks({pass, " write-back"});
    end

    if (errors == 0) begin
      $display("PASS fft_engine_tb");
    end else begin
      $display("FAIL fft_engine_tb: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
