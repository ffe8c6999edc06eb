module trace_harness #(
  parameter int TWIDDLE_WIDTH = 14
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING_LENGTH = 296;
  localparam int CELL_CAPACITY = 1 << 16;
  localparam int CROSSING_WAIT = 48;

  // shared inputs
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        cell_valid = 1'b0;
  logic [7:0]  cell_data = 8'd0;
  logic        cell_frame = 1'b0;
  logic        iq_ready = 1'b0;
  logic        sym_strobe = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = 9'd0;

  // outputs, index 0 the baseline and 1 the working tree
  logic        ring_out [2];
  logic        cell_ready [2];
  logic        iq_valid [2];
  logic [31:0] iq_data [2];
  logic [8:0]  scan_out [2];

  baseline_lagan_mod #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_baseline (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out[0]),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .cell_valid  (cell_valid),
    .cell_ready  (cell_ready[0]),
    .cell_data   (cell_data),
    .cell_frame  (cell_frame),
    .iq_valid    (iq_valid[0]),
    .iq_ready    (iq_ready),
    .iq_data     (iq_data[0]),
    .sym_strobe  (sym_strobe),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out[0])
  );

  lagan_mod #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_working (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out[1]),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .cell_valid  (cell_valid),
    .cell_ready  (cell_ready[1]),
    .cell_data   (cell_data),
    .cell_frame  (cell_frame),
    .iq_valid    (iq_valid[1]),
    .iq_ready    (iq_ready),
    .iq_data     (iq_data[1]),
    .sym_strobe  (sym_strobe),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out[1])
  );

  // workload settings, from the case by the calling script
  string  case_path = "tests/cases/workload";
  int     cell_total = 0;
  int     first_cell = 0;
  int     first_delay = 20000;
  int     strobe_total = 3;
  int     spacing = 1416667;
  int     drain_cycles = 40000;
  int     ring_set = -1;
  logic [15:0] ready_pattern = 16'hdeb7;

  logic [11:0]            cell_memory [CELL_CAPACITY];
  logic [RING_LENGTH-1:0] ring_memory [1];

  // clocks: clk 85 MHz, ring_clk 20 MHz at an unrelated phase
  initial begin
    forever begin
      #5.882;
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #25.0;
      ring_clk = ~ring_clk;
    end
  end

  // coder, converter and strobes
  longint cycle = 0;
  longint compared = 0;
  longint next_strobe = -1;
  longint drain_end = -1;
  int     cell_position = 0;
  int     strobes_sent = 0;
  int     samples [2] = '{0, 0};
  bit     comparing = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (cell_valid && cell_ready[1]) begin
      if (cell_position == first_cell) begin
        next_strobe = cycle + first_delay;
      end
      cell_position++;
    end
    if (rst_n && cell_position < cell_total) begin
      cell_valid <= 1'b1;
      cell_data <= cell_memory[cell_position][7:0];
      cell_frame <= cell_memory[cell_position][8];
    end else begin
      cell_valid <= 1'b0;
    end

    sym_strobe <= 1'b0;
    if (cycle == next_strobe) begin
      sym_strobe <= 1'b1;
      strobes_sent++;
      next_strobe = (strobes_sent < strobe_total) ? cycle + spacing : -1;
      if (strobes_sent == strobe_total) begin
        drain_end = cycle + drain_cycles;
      end
    end

    for (int k = 0; k < 2; k++) begin
      if (iq_valid[k] && iq_ready) begin
        samples[k]++;
      end
    end
    iq_ready <= ready_pattern[cycle % 16];
  end

  // comparison of every output in every cycle
  function automatic void compare(string port, logic [31:0] baseline, logic [31:0] working);
    if (baseline !== working) begin
      $display("difference at cycle %0d on %s: baseline %h, working tree %h", cycle, port, baseline, working);
      $display("cycles compared: %0d", compared);
      $display("traces differ");
      $finish;
    end
  endfunction

  always @(negedge clk) begin
    if (comparing) begin
      compare("cell_ready", 32'(cell_ready[0]), 32'(cell_ready[1]));
      compare("iq_valid", 32'(iq_valid[0]), 32'(iq_valid[1]));
      compare("iq_data", iq_data[0], iq_data[1]);
      compare("ring_out", 32'(ring_out[0]), 32'(ring_out[1]));
      compare("scan_out", 32'(scan_out[0]), 32'(scan_out[1]));
      compared++;
    end
  end

  // ring inputs change a quarter period after a falling ring_clk edge
  task automatic ring_wait(int count);
    repeat (count) begin
      @(negedge ring_clk);
    end
    #12.5;
  endtask

  task automatic shift_chain(input logic [RING_LENGTH-1:0] value);
    for (int i = 0; i < RING_LENGTH; i++) begin
      ring_wait(1);
      ring_in = value[i];
      ring_shift = 1'b1;
    end
    ring_wait(1);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic pulse_update();
    ring_wait(1);
    ring_update = 1'b1;
    ring_wait(1);
    ring_update = 1'b0;
    ring_wait(CROSSING_WAIT);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("cells=%d", cell_total));
    void'($value$plusargs("first_cell=%d", first_cell));
    void'($value$plusargs("first_delay=%d", first_delay));
    void'($value$plusargs("strobes=%d", strobe_total));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("drain=%d", drain_cycles));
    void'($value$plusargs("ready_pattern=%h", ready_pattern));
    $readmemh({case_path, "/cells.txt"}, cell_memory);
    $readmemh({case_path, "/ring.txt"}, ring_memory);
    // a chain bit that the case leaves clear, set to show a difference
    if ($value$plusargs("ring_set=%d", ring_set)) begin
      ring_memory[0][ring_set] = 1'b1;
    end
    $display("TWIDDLE_WIDTH %0d in both designs", TWIDDLE_WIDTH);

    // both resets, the set written while the core is held
    ring_wait(4);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    comparing = 1'b1;
    ring_wait(8);
    ring_rst_n = 1'b1;
    ring_wait(4);
    shift_chain(ring_memory[0]);
    pulse_update();
    rst_n = 1'b1;

    // symbols, then the status read back through the ring
    wait (drain_end > 0 && cycle >= drain_end);
    pulse_update();
    pulse_update();
    shift_chain('0);
    ring_wait(4);

    $display("cells taken %0d of %0d, strobes %0d, samples taken %0d and %0d", cell_position, cell_total,
             strobes_sent, samples[0], samples[1]);
    $display("cycles compared: %0d", compared);
    $display("traces equal");
    $finish;
  end

endmodule
