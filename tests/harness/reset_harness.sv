module reset_harness;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING_LENGTH = 296;
  localparam int CELL_CAPACITY = 1 << 12;
  localparam int CROSSING_WAIT = 48;
  localparam int REPORT_LIMIT = 10;

  // every input, the clocks too, starts unknown
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in;
  logic        ring_out;
  logic        ring_shift;
  logic        ring_update;
  logic        cell_valid;
  logic        cell_ready;
  logic [7:0]  cell_data;
  logic        cell_frame;
  logic        iq_valid;
  logic        iq_ready;
  logic [31:0] iq_data;
  logic        sym_strobe;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  lagan_mod dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .cell_valid  (cell_valid),
    .cell_ready  (cell_ready),
    .cell_data   (cell_data),
    .cell_frame  (cell_frame),
    .iq_valid    (iq_valid),
    .iq_ready    (iq_ready),
    .iq_data     (iq_data),
    .sym_strobe  (sym_strobe),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string case_path = "tests/cases/workload";
  int    cell_total = 1402;
  // the first strobe waits for the twiddle fill (about 22,000 cycles), so that the second finds a symbol in
  // processing and sends a zero symbol
  int    strobe_delay = 24000;
  int    strobe_spacing = 2000;
  int    run_cycles = 2000;

  logic [11:0]            cell_memory [CELL_CAPACITY];
  logic [RING_LENGTH-1:0] ring_memory [1];

  initial begin
    #5.882;
    forever begin
      clk = 1'b0;
      #5.882;
      clk = 1'b1;
      #5.882;
    end
  end

  initial begin
    #3.1;
    forever begin
      ring_clk = 1'b0;
      #25.0;
      ring_clk = 1'b1;
      #25.0;
    end
  end

  // coder, converter and strobes once the register set has arrived
  longint cycle = 0;
  longint checked = 0;
  longint unknown = 0;
  longint offered = 0;
  longint next_strobe = -1;
  int     cell_position = 0;
  int     strobes_sent = 0;
  bit     running = 1'b0;
  bit     checking = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (running) begin
      if (cell_valid === 1'b1 && cell_ready === 1'b1) begin
        cell_position++;
        if (cell_position == cell_total) begin
          next_strobe = cycle + strobe_delay;
        end
      end
      if (cell_position < cell_total) begin
        cell_valid <= 1'b1;
        cell_data <= cell_memory[cell_position][7:0];
        cell_frame <= cell_memory[cell_position][8];
      end else begin
        cell_valid <= 1'b0;
        cell_data <= 8'bx;
        cell_frame <= 1'bx;
      end
      sym_strobe <= (cycle == next_strobe);
      if (cycle == next_strobe) begin
        strobes_sent++;
        next_strobe = cycle + strobe_spacing;
      end
      iq_ready <= cycle[0] | cycle[2];
    end
  end

  // control outputs are checked in every cycle, iq_data while it is offered
  function automatic void report(string port, string value);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("unknown %s at cycle %0d (%.1f ns): %s", port, cycle, $realtime, value);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(cell_ready)) begin
        report("cell_ready", $sformatf("%b", cell_ready));
      end
      if ($isunknown(iq_valid)) begin
        report("iq_valid", $sformatf("%b", iq_valid));
      end
      if ($isunknown(ring_out)) begin
        report("ring_out", $sformatf("%b", ring_out));
      end
      if ($isunknown(scan_out)) begin
        report("scan_out", $sformatf("%b", scan_out));
      end
      if (iq_valid === 1'b1) begin
        offered++;
        if ($isunknown(iq_data)) begin
          report("iq_data", $sformatf("%b", iq_data));
        end
      end
    end
  end

  task automatic ring_wait(int count);
    repeat (count) begin
      @(negedge ring_clk);
    end
    #12.5;
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("cells=%d", cell_total));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("strobe_delay=%d", strobe_delay));
    void'($value$plusargs("strobe_spacing=%d", strobe_spacing));
    $readmemh({case_path, "/cells.txt"}, cell_memory);
    $readmemh({case_path, "/ring.txt"}, ring_memory);

    // both resets, with the data inputs left unknown
    ring_wait(4);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    cell_valid = 1'b0;
    sym_strobe = 1'b0;
    iq_ready = 1'b0;
    ring_wait(1);
    checking = 1'b1;
    ring_wait(8);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // a register set, shifted in bit 0 first
    ring_wait(4);
    for (int i = 0; i < RING_LENGTH; i++) begin
      ring_in = ring_memory[0][i];
      ring_shift = 1'b1;
      ring_wait(1);
    end
    ring_shift = 1'b0;
    ring_in = 1'bx;
    ring_wait(1);
    ring_update = 1'b1;
    ring_wait(1);
    ring_update = 1'b0;
    ring_wait(CROSSING_WAIT);
    running = 1'b1;

    // cells, then two strobes: the second finds no result and sends a zero symbol
    wait (strobes_sent == 2 || cycle > 100000);
    repeat (run_cycles) begin
      @(posedge clk);
    end

    $display("cycles checked %0d, cells taken %0d of %0d, strobes %0d, cycles with iq_valid high %0d, unknown values %0d",
             checked, cell_position, cell_total, strobes_sent, offered, unknown);
    if (unknown == 0 && cell_position == cell_total && offered > 0) begin
      $display("outputs known");
    end else begin
      $display("outputs unknown or not exercised");
    end
    $finish;
  end

endmodule
