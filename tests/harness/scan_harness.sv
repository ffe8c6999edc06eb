module scan_harness;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int CAPACITY = 1 << 14;
  localparam int SEARCH_MARGIN = 64;

  // shift: both clocks at 20 MHz in phase, resets released, functional inputs at 0
  logic        clock = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        ring_out;
  logic        cell_ready;
  logic        iq_valid;
  logic [31:0] iq_data;

  lagan_mod dut (
    .clk         (clock),
    .rst_n       (1'b1),
    .ring_clk    (clock),
    .ring_rst_n  (1'b1),
    .ring_in     (1'b0),
    .ring_out    (ring_out),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .cell_valid  (1'b0),
    .cell_ready  (cell_ready),
    .cell_data   (8'd0),
    .cell_frame  (1'b0),
    .iq_valid    (iq_valid),
    .iq_ready    (1'b0),
    .iq_data     (iq_data),
    .sym_strobe  (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    forever begin
      #25.0;
      clock = ~clock;
    end
  end

  int   length [CHAINS];
  bit   invert [CHAINS];
  int   pattern_bits = 128;
  int   total = 0;
  logic sent [CHAINS][CAPACITY];
  logic seen [CHAINS][CAPACITY];

  // shifts after which the output repeats the input over the whole pattern, or -1
  function automatic int lag_of(int chain);
    for (int lag = 1; lag + pattern_bits <= total; lag++) begin
      bit match;
      match = 1'b1;
      for (int t = lag; t < lag + pattern_bits && match; t++) begin
        match = seen[chain][t] === (sent[chain][t - lag] ^ invert[chain]);
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    int chain_count;
    int failed;
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      invert[k] = 1'b0;
      void'($value$plusargs($sformatf("length_%0d=%%d", k), length[k]));
      void'($value$plusargs($sformatf("invert_%0d=%%d", k), invert[k]));
      if (length[k] + pattern_bits + SEARCH_MARGIN > total) begin
        total = length[k] + pattern_bits + SEARCH_MARGIN;
      end
    end
    if (total > CAPACITY) begin
      $display("a chain is longer than the harness holds");
      $finish;
    end

    // input changes and output samples at the falling edge, half a period from either shift
    for (int t = 0; t < total; t++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        sent[k][t] = 1'($urandom_range(1));
        scan_in[k] = sent[k][t];
      end
    end

    // each chain must give back the pattern after exactly its length
    chain_count = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int first_wrong;
      if (length[k] == 0) begin
        continue;
      end
      chain_count++;
      wrong = 0;
      first_wrong = -1;
      for (int i = 0; i < pattern_bits; i++) begin
        if (seen[k][i + length[k]] !== (sent[k][i] ^ invert[k])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = i;
          end
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0d bits shifted through, all correct", k, length[k], pattern_bits);
      end else begin
        int lag;
        failed++;
        lag = lag_of(k);
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first bit %0d expected %b, seen %b", k, length[k], wrong,
                 pattern_bits, first_wrong, sent[k][first_wrong] ^ invert[k], seen[k][first_wrong + length[k]]);
        if (lag > 0) begin
          $display("chain %0d: the pattern comes out after %0d shifts", k, lag);
        end else begin
          $display("chain %0d: the pattern does not come out after any number of shifts", k);
        end
      end
    end
    $display("%0d chains, %0d shift cycles, %0d failed", chain_count, total, failed);
    if (chain_count > 0 && failed == 0) begin
      $display("chains correct");
    end else begin
      $display("chains wrong");
    end
    $finish;
  end

endmodule
