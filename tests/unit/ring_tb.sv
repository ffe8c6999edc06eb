`timescale 1ns / 1ps

module ring_tb;
  import lagan_pkg::*;

  localparam realtime CLK_HALF = 5.882;
  localparam realtime RING_HALF = 25.0;
  localparam realtime SKEW = 7.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #3.3;
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  logic        rst_n;
  logic        ring_rst_n;
  logic        ring_in;
  logic        ring_out;
  logic        ring_shift;
  logic        ring_update;
  logic        test_mode;
  logic        core_rst_n;
  logic        ring_rst_sync_n;
  config_t     ring_registers;
  config_t     ring_registers_delayed;
  config_t     ring_registers_skewed;
  logic        ring_loaded;
  logic        ring_accept;
  logic [95:0] ring_status;
  config_t     active_config;
  logic        config_valid;
  logic        config_update;
  logic [95:0] core_status;

  // the ring part of the top level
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

  ring_config u_ring_config (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_sync_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .accept      (ring_accept),
    .status      (ring_status),
    .registers   (ring_registers),
    .loaded      (ring_loaded)
  );

  // half the register bits reach the core late, as uneven wires would
  localparam config_t SKEW_MASK = {($bits(config_t) / 2){2'b01}};

  assign #(SKEW) ring_registers_delayed = ring_registers;
  assign ring_registers_skewed = (ring_registers_delayed & SKEW_MASK) | (ring_registers & ~SKEW_MASK);

  config_sync u_config_sync (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_registers (ring_registers_skewed),
    .ring_loaded    (ring_loaded),
    .ring_accept    (ring_accept),
    .ring_status    (ring_status),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .active_config  (active_config),
    .config_valid   (config_valid),
    .config_update  (config_update),
    .core_status    (core_status)
  );

  int errors;

  // sets the ring registers have held
  config_t history [$];
  config_t reset_set;

  function automatic bit known(input config_t value);
    foreach (history[k]) begin
      if (history[k] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(ring_registers) begin
    if (!known(ring_registers)) begin
      history.push_back(ring_registers);
    end
  end

  // the core only ever takes a complete set
  int     updates;
  int     mixed_captures;
  config_t last_staging;

  always @(posedge clk) begin
    if (config_update) begin
      updates++;
      if (!known(active_config)) begin
        $error("core took a set the ring never held: %h", active_config);
        errors++;
      end
    end
    if (u_config_sync.state == u_config_sync.CHECK && u_config_sync.staging != last_staging) begin
      last_staging = u_config_sync.staging;
      if (!known(u_config_sync.staging)) begin
        mixed_captures++;
      end
    end
  end

  // the ring side never changes the registers under an open request
  bit      watch_request;
  bit      watch_reset;
  config_t watch_registers;

  always @(negedge ring_rst_sync_n) begin
    watch_reset = 1'b1;
  end

  always @(negedge ring_clk) begin
    if (watch_request && !watch_reset && ring_registers != watch_registers) begin
      $error("ring registers changed while a request was open at %0t", $realtime);
      errors++;
    end
    watch_request = u_config_sync.request;
    watch_registers = ring_registers;
    watch_reset = !ring_rst_sync_n;
  end

  // ring access
  function automatic logic [RING_BITS-1:0] image(input config_t value, input logic [31:0] status_bits,
                                                input logic [3:0] spare);
    logic [RING_BITS-1:0] bits;
    bits = '0;
    bits[31:0] = status_bits;
    bits[33:32] = value.mode;
    bits[35:34] = value.occupancy;
    bits[36] = value.msc_qam;
    bits[37] = value.sdc_qam;
    bits[42:38] = value.iterations;
    bits[43] = spare[0];
    bits[47:44] = {spare[3:1], spare[0]};
    bits[62:48] = value.threshold;
    bits[63] = spare[1];
    bits[79:64] = value.step;
    bits[84:80] = value.tone_count;
    bits[87:85] = spare[2:0];
    for (int j = 0; j < 16; j++) begin
      bits[88 + 9 * j +: 9] = value.tones[j];
    end
    return bits;
  endfunction

  function automatic config_t random_set;
    config_t value;
    value.mode = 2'($urandom);
    value.occupancy = 2'($urandom);
    value.msc_qam = 1'($urandom);
    value.sdc_qam = 1'($urandom);
    value.iterations = 5'($urandom);
    value.threshold = 15'($urandom);
    value.step = 16'($urandom);
    value.tone_count = 5'($urandom);
    for (int j = 0; j < 16; j++) begin
      value.tones[j] = 9'($urandom);
    end
    return value;
  endfunction

  // shift count bits in, returning what came out
  task automatic shift(input logic [RING_BITS-1:0] bits_in, input int count, output logic [RING_BITS-1:0] bits_out);
    bits_out = '0;
    for (int k = 0; k < count; k++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = bits_in[k];
      @(posedge ring_clk);
      bits_out[k] = ring_out;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic update;
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic write_set(input config_t value, output logic [RING_BITS-1:0] old_bits);
    shift(image(value, $urandom, 4'($urandom)), RING_BITS, old_bits);
    update();
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic expect_active(input string name, input config_t value);
    if (active_config != value || !config_valid) begin
      $error("%s: active set differs (valid %0d)", name, config_valid);
      errors++;
    end
  endtask

  task automatic report(input string name);
    $display("%s: done at %0t, %0d updates, errors so far %0d", name, $realtime, updates, errors);
  endtask

  logic [RING_BITS-1:0] readback;
  logic [RING_BITS-1:0] written;
  config_t              set_a;
  config_t              set_b;
  config_t              set_c;
  int                   updates_before;
  int                   busy_cycles;

  initial begin
    errors = 0;
    updates = 0;
    mixed_captures = 0;
    last_staging = '0;
    test_mode = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    core_status = 32'h0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;

    // ring reset ends first; the ring keeps its set until the core can take it
    ring_rst_n = 1'b1;
    wait_ring(2);
    reset_set = ring_registers;
    history.delete();
    history.push_back(reset_set);
    if (reset_set.mode != 2'd0 || reset_set.occupancy != 2'd3 || reset_set.msc_qam != 1'b1
        || reset_set.sdc_qam != 1'b1 || reset_set.iterations != 5'd0 || reset_set.threshold != 15'h2000
        || reset_set.step != 16'h4000 || reset_set.tone_count != 5'd0 || reset_set.tones != '0) begin
      $error("ring reset values wrong");
      errors++;
    end
    shift('0, RING_BITS, readback);
    if (readback != image(reset_set, 32'h0, 4'h0)) begin
      $error("reset chain reads %h", readback);
      errors++;
    end

    // core reset held while the ring is written: the last set must arrive
    set_a = random_set();
    set_b = random_set();
    set_c = random_set();
    write_set(set_a, readback);
    write_set(set_b, readback);
    wait_ring(3);
    write_set(set_c, readback);
    wait_ring(20);
    if (config_valid || updates != 0) begin
      $error("core took a set while in reset");
      errors++;
    end
    if (u_ring_config.dropped != 2'd0) begin
      $error("updates refused while the core was in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(20);
    expect_active("core reset held while writing", set_c);
    if (updates != 1) begin
      $error("%0d updates after the release, one expected", updates);
      errors++;
    end
    report("core reset held while the ring is written");

    // write and read back, with the status captured at the acknowledge
    core_status = 32'hc5a5_5a5a;
    set_a = random_set();
    write_set(set_a, readback);
    wait_ring(20);
    expect_active("write", set_a);
    core_status = 32'h0123_4567;
    set_b = random_set();
    written = image(set_b, 32'hffff_ffff, 4'ha);
    shift(written, RING_BITS, readback);
    update();
    busy_cycles = 0;
    do begin
      @(negedge ring_clk);
      busy_cycles++;
    end while (!ring_accept);
    $display("ring busy for %0d ring_clk cycles after an update", busy_cycles);
    if (busy_cycles > 16) begin
      $error("transfer holds the ring for %0d cycles", busy_cycles);
      errors++;
    end
    wait_ring(20);
    expect_active("second write", set_b);
    if (ring_status != 32'h0123_4567) begin
      $error("status held at the acknowledge is %h", ring_status);
      errors++;
    end
    shift(written, RING_BITS, readback);
    if (readback[RING_BITS-1:32] != written[RING_BITS-1:32]) begin
      $error("read-back of the register fields differs");
      errors++;
    end
    if (readback[31:0] != 32'hc5a5_5a5a) begin
      $error("status reads %h", readback[31:0]);
      errors++;
    end
    report("ring write and read-back");

    // updates refused while a request is open, and the registers kept
    set_c = random_set();
    updates_before = updates;
    shift(image(set_c, 32'h0, 4'h0), RING_BITS, readback);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    wait_ring(3);
    ring_update = 1'b0;
    wait_ring(20);
    expect_active("refused updates", set_c);
    if (ring_registers != set_c) begin
      $error("a refused update changed the registers");
      errors++;
    end
    if (u_ring_config.dropped != 2'd3) begin
      $error("dropped count %0d, saturated 3 expected", u_ring_config.dropped);
      errors++;
    end
    if (updates != updates_before + 1) begin
      $error("refused updates reached the core");
      errors++;
    end
    shift(image(set_c, 32'h0, 4'h0), RING_BITS, readback);
    update();
    wait_ring(20);
    shift(image(set_c, 32'h0, 4'h0), RING_BITS, readback);
    if (readback[29:28] != 2'd3) begin
      $error("dropped count not in the status field");
      errors++;
    end
    report("updates refused while a request is open");

    // core reset alone: the current set comes again
    @(negedge clk);
    rst_n = 1'b0;
    wait_ring(3);
    if (config_valid || active_config != '0) begin
      $error("core reset did not clear the active set");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(20);
    expect_active("core reset alone", set_c);
    report("core reset alone");

    // core reset while a request is open, written during the reset
    for (int delay = 0; delay < 8; delay++) begin
      set_a = random_set();
      shift(image(set_a, 32'h0, 4'h0), RING_BITS, readback);
      update();
      wait_ring(delay);
      @(negedge clk);
      rst_n = 1'b0;
      wait_ring(3);
      set_b = random_set();
      write_set(set_b, readback);
      @(negedge clk);
      rst_n = 1'b1;
      for (int k = 0; k < 4; k++) begin
        set_c = random_set();
        write_set(set_c, readback);
      end
      wait_ring(30);
      expect_active($sformatf("core reset %0d ring cycles into a transfer", delay), set_c);
    end
    report("core reset during a transfer");

    // core reset too short for the ring to see
    for (int k = 0; k < 10; k++) begin
      #($urandom_range(100, 1));
      rst_n = 1'b0;
      #(1 + $urandom_range(4));
      rst_n = 1'b1;
      wait_ring(30);
      expect_active("short core reset", set_c);
    end
    report("short core resets");

    // ring reset alone: the reset values arrive like an update
    #13;
    ring_rst_n = 1'b0;
    #60;
    expect_active("during ring reset", set_c);
    ring_rst_n = 1'b1;
    wait_ring(30);
    expect_active("ring reset alone", reset_set);
    report("ring reset alone");

    // ring reset at every offset around the core's capture edge
    for (int offset = -40; offset <= 40; offset++) begin
      set_a = random_set();
      write_set(set_a, readback);
      wait_ring(20);
      expect_active("before the ring reset", set_a);
      set_b = random_set();
      shift(image(set_b, 32'h0, 4'h0), RING_BITS, readback);
      update();
      @(posedge u_config_sync.request);
      @(posedge clk);
      #(4.0 * CLK_HALF - 0.5 * offset);
      ring_rst_n = 1'b0;
      #($urandom_range(120, 10));
      ring_rst_n = 1'b1;
      wait_ring(30);
      expect_active($sformatf("ring reset at offset %0d", offset), reset_set);
    end
    if (mixed_captures == 0) begin
      $error("no mixed capture happened, the sweep missed the hazard");
      errors++;
    end
    $display("ring reset sweep: %0d mixed captures discarded", mixed_captures);
    report("ring reset before the core captures");

    // both resets at once, with an access in the first cycle after each
    set_a = random_set();
    write_set(set_a, readback);
    wait_ring(20);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100;
    ring_rst_n = 1'b1;
    @(posedge ring_rst_sync_n);
    set_b = random_set();
    shift(image(set_b, 32'h0, 4'h0), RING_BITS, readback);
    update();
    wait_ring(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(20);
    expect_active("access in the first cycle after reset", set_b);
    report("reset in the first cycle");

    if (errors == 0) begin
      $display("ring_tb: PASS");
    end else begin
      $fatal(1, "ring_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
