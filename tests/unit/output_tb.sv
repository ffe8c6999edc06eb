`timescale 1ns / 1ps

module output_tb;
  import lagan_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        copy_valid;
  logic        copy_buffer;
  logic [10:0] copy_word;
  logic [63:0] copy_data;
  logic        send_start;
  logic        send_zero;
  logic        send_buffer;
  logic [11:0] send_guard;
  logic        send_cut;
  logic        busy;
  logic        iq_valid;
  logic        iq_ready;
  logic [31:0] iq_data;
  logic        engine_active;
  logic        copy_active;
  logic        output_clk;
  logic        buffer_clk;
  logic        output_enable;

  // clock gates as in the top level
  assign output_enable = busy | send_start | copy_active;

  sg13g2_slgcp_1 u_output_gate (
    .GCLK (output_clk),
    .GATE (output_enable),
    .CLK  (clk),
    .SCE  (1'b0)
  );

  sg13g2_slgcp_1 u_buffer_gate (
    .GCLK (buffer_clk),
    .GATE (output_enable | engine_active),
    .CLK  (clk),
    .SCE  (1'b0)
  );

  output_stage dut (
    .clk         (output_clk),
    .buffer_clk  (buffer_clk),
    .rst_n       (rst_n),
    .copy_valid  (copy_valid),
    .copy_buffer (copy_buffer),
    .copy_word   (copy_word),
    .copy_data   (copy_data),
    .send_start  (send_start),
    .send_zero   (send_zero),
    .send_buffer (send_buffer),
    .send_guard  (send_guard),
    .send_cut    (send_cut),
    .busy        (busy),
    .iq_valid    (iq_valid),
    .iq_ready    (iq_ready),
    .iq_data     (iq_data)
  );

  // buffer contents as written
  logic [31:0] contents [2][4096];

  // converter model
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_RATE,
    READY_NEVER
  } ready_mode_t;

  ready_mode_t ready_mode;
  int          ready_period;
  int          ready_phase;
  int          ready_percent;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: iq_ready = 1'b1;
      READY_RANDOM: iq_ready = ($urandom_range(99) < ready_percent);
      READY_RATE: begin
        iq_ready = (ready_phase == 0);
        ready_phase = (ready_phase + 1) % ready_period;
      end
      default: iq_ready = 1'b0;
    endcase
  end

  // scoreboard
  longint      cycle;
  int          errors;
  logic [31:0] expected [$];
  int          symbol_total;
  int          symbol_offered;
  bit          cut_expected;
  longint      cut_check_cycle;
  int          cuts;
  int          transfers;
  bit          held_valid;
  logic [31:0] held_data;
  longint      last_transfer;
  bit          offer_open;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // iq_valid and iq_data hold until taken
      if (held_valid && (!iq_valid || iq_data != held_data)) begin
        $error("offered sample withdrawn or changed at %0d", cycle);
        errors++;
      end
      held_valid = iq_valid && !iq_ready;
      held_data = iq_data;

      // samples of the current symbol put on offer so far
      if (iq_valid && !offer_open) begin
        symbol_offered++;
      end
      offer_open = iq_valid && !iq_ready;

      // the send logic must keep its clock while samples are due
      if (expected.size() > 0 && !busy) begin
        $error("busy low with %0d samples due at %0d", expected.size(), cycle);
        errors++;
      end

      if (iq_valid && iq_ready) begin
        transfers++;
        last_transfer = cycle;
        if (expected.size() == 0) begin
          $error("unexpected sample %08x at %0d", iq_data, cycle);
          errors++;
        end else begin
          if (iq_data != expected[0]) begin
            $error("sample %08x, expected %08x at %0d (%0d left)", iq_data, expected[0], cycle, expected.size());
            errors++;
          end
          void'(expected.pop_front());
        end
      end

      if (cut_check_cycle == cycle) begin
        if (send_cut != cut_expected) begin
          $error("send_cut %0d, expected %0d at %0d", send_cut, cut_expected, cycle);
          errors++;
        end
      end else if (send_cut) begin
        $error("stray send_cut at %0d", cycle);
        errors++;
      end
      if (send_cut) begin
        cuts++;
      end

      if (send_start) begin
        // the sample on offer completes, the rest of the old symbol is dropped
        cut_expected = symbol_offered < symbol_total;
        cut_check_cycle = cycle + 1;
        while (expected.size() > ((iq_valid && !iq_ready) ? 1 : 0)) begin
          void'(expected.pop_back());
        end
        symbol_total = int'(send_guard) + 4096;
        symbol_offered = 0;
        for (int k = 0; k < symbol_total; k++) begin
          expected.push_back(send_zero ? 32'd0 : contents[send_buffer][(4096 - int'(send_guard) + k) % 4096]);
        end
      end
    end
  end

  // stimulus helpers
  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_buffer(input int b, input int tag);
    int order [2048];
    for (int w = 0; w < 2048; w++) begin
      order[w] = w;
    end
    order.shuffle();
    @(negedge clk);
    engine_active = 1'b1;
    copy_active = 1'b1;
    for (int n = 0; n < 2048; n++) begin
      int w = order[n];
      contents[b][2 * w] = {16'(tag), 16'(2 * w)};
      contents[b][2 * w + 1] = {16'(tag), 16'(2 * w + 1)} ^ 32'h8000_0000;
      copy_valid = 1'b1;
      copy_buffer = 1'(b);
      copy_word = 11'(w);
      copy_data = {contents[b][2 * w + 1], contents[b][2 * w]};
      @(negedge clk);
      copy_valid = 1'b0;
      if ($urandom_range(3) == 0) begin
        @(negedge clk);
      end
    end
    copy_active = 1'b0;
    step(2);
    engine_active = 1'b0;
  endtask

  task automatic start_symbol(input bit zero, input bit b, input logic [1:0] mode);
    @(negedge clk);
    send_start = 1'b1;
    send_zero = zero;
    send_buffer = b;
    send_guard = guard_length(mode);
    @(negedge clk);
    send_start = 1'b0;
    send_zero = 1'bx;
    send_buffer = 1'bx;
    send_guard = 'x;
  endtask

  task automatic drain(input string name, input int limit);
    int waited = 0;
    while ((expected.size() != 0 || busy) && waited < limit) begin
      step(1);
      waited++;
    end
    step(3);
    if (expected.size() != 0 || busy || iq_valid) begin
      $error("%s: %0d samples missing, busy %0d", name, expected.size(), busy);
      errors++;
      expected.delete();
    end
    $display("%s: done at cycle %0d, %0d transfers, %0d cuts, errors so far %0d", name, cycle, transfers, cuts,
             errors);
  endtask

  task automatic reset_all;
    rst_n = 1'b0;
    copy_valid = 1'b0;
    copy_buffer = 1'b0;
    copy_word = '0;
    copy_data = '0;
    send_start = 1'b0;
    send_zero = 1'b0;
    send_buffer = 1'b0;
    send_guard = '0;
    engine_active = 1'b0;
    copy_active = 1'b0;
    expected.delete();
    symbol_total = 0;
    symbol_offered = 0;
    cut_check_cycle = -1;
    held_valid = 1'b0;
    offer_open = 1'b0;
    step(4);
    rst_n = 1'b1;
  endtask

  // wait until the converter has taken count samples of the current symbol
  task automatic wait_transfers(input int count);
    int start = transfers;
    while (transfers - start < count) begin
      step(1);
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    transfers = 0;
    cuts = 0;
    ready_mode = READY_ALWAYS;
    ready_period = 7;
    ready_phase = 0;
    ready_percent = 50;

    // reset with a send in the first cycle
    rst_n = 1'b0;
    reset_all();
    rst_n = 1'b0;
    write_buffer(0, 16'h0a0a);
    write_buffer(1, 16'h0b0b);
    @(negedge clk);
    rst_n = 1'b1;
    send_start = 1'b1;
    send_zero = 1'b0;
    send_buffer = 1'b0;
    send_guard = guard_length(2'd0);
    @(negedge clk);
    send_start = 1'b0;
    drain("send in the first cycle after reset", 20000);

    // every guard length from both buffers, full rate and with backpressure
    for (int mode = 0; mode < 4; mode++) begin
      ready_mode = READY_ALWAYS;
      start_symbol(1'b0, 1'(mode), 2'(mode));
      drain($sformatf("mode %0d prefix, converter always ready", mode), 40000);
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      start_symbol(1'b0, 1'(mode + 1), 2'(mode));
      drain($sformatf("mode %0d prefix, random backpressure", mode), 100000);
    end

    // zero symbols
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    start_symbol(1'b1, 1'b0, 2'd3);
    drain("zero symbol, mode D", 40000);
    start_symbol(1'b1, 1'b1, 2'd0);
    drain("zero symbol, mode A", 40000);

    // a copy into one buffer while the other is sent
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    start_symbol(1'b0, 1'b0, 2'd1);
    write_buffer(1, 16'h1b1b);
    drain("copy during a send", 60000);
    start_symbol(1'b0, 1'b1, 2'd1);
    drain("send after the copy", 60000);

    // cut by the next symbol with a constant-rate converter
    ready_mode = READY_RATE;
    ready_period = 7;
    start_symbol(1'b0, 1'b0, 2'd3);
    wait_transfers(500);
    step(3);
    start_symbol(1'b0, 1'b1, 2'd2);
    drain("cut, constant rate converter", 80000);
    if (cuts != 1) begin
      $error("one cut expected, %0d seen", cuts);
      errors++;
    end

    // cut while the converter stalls on an offered sample
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    start_symbol(1'b0, 1'b0, 2'd0);
    wait_transfers(100);
    ready_mode = READY_NEVER;
    step(50);
    start_symbol(1'b0, 1'b1, 2'd1);
    step(100);
    ready_mode = READY_RANDOM;
    drain("cut during a converter stall", 80000);

    // cut of a zero symbol by a real one, and of a real one by a zero symbol
    ready_mode = READY_RATE;
    ready_period = 3;
    start_symbol(1'b1, 1'b0, 2'd2);
    wait_transfers(1000);
    start_symbol(1'b0, 1'b1, 2'd3);
    wait_transfers(2000);
    step(1);
    start_symbol(1'b1, 1'b0, 2'd1);
    drain("cuts with zero symbols", 80000);

    // cuts at every offset of the read pipeline
    ready_mode = READY_ALWAYS;
    for (int offset = 0; offset < 8; offset++) begin
      start_symbol(1'b0, 1'(offset), 2'(offset));
      step(30 + offset);
      start_symbol(1'b0, 1'(offset + 1), 2'(offset + 1));
      drain($sformatf("cut at offset %0d", offset), 40000);
    end

    // symbol that ends just before the next start is not cut
    ready_mode = READY_ALWAYS;
    start_symbol(1'b0, 1'b0, 2'd0);
    drain("complete symbol", 40000);
    start_symbol(1'b0, 1'b1, 2'd0);
    drain("next symbol", 40000);

    // core reset in the middle of a symbol
    ready_mode = READY_RANDOM;
    start_symbol(1'b0, 1'b0, 2'd3);
    wait_transfers(300);
    rst_n = 1'b0;
    step(2);
    if (iq_valid || busy) begin
      $error("reset did not clear the output");
      errors++;
    end
    expected.delete();
    symbol_total = 0;
    symbol_offered = 0;
    held_valid = 1'b0;
    offer_open = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    step(20);
    if (iq_valid || busy) begin
      $error("output active after reset");
      errors++;
    end
    start_symbol(1'b0, 1'b1, 2'd2);
    drain("send after a core reset", 60000);

    if (errors == 0) begin
      $display("output_tb: PASS");
    end else begin
      $fatal(1, "output_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
