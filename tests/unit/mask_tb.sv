module mask_tb;

  import lagan_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot = 1'b0;
  logic [15:0] step = '0;
  logic        sweep_valid = 1'b0;
  logic        sweep_load = 1'b0;
  logic [8:0]  sweep_carrier = '0;
  logic [31:0] sweep_noise = '0;
  logic        assemble_write = 1'b0;
  logic [9:0]  assemble_address = '0;
  logic [63:0] assemble_data = '0;
  logic        assemble_ready;
  logic        store_enable;
  logic        store_write;
  logic [9:0]  store_address;
  logic [63:0] store_write_data;
  logic [63:0] store_read_data;
  logic        result_valid;
  logic [31:0] result_data;

  symbol_store u_store (
    .clk              (clk),
    .assemble_write   (assemble_write),
    .assemble_address (assemble_address),
    .assemble_data    (assemble_data),
    .assemble_ready   (assemble_ready),
    .mask_enable      (store_enable),
    .mask_write       (store_write),
    .mask_address     (store_address),
    .mask_write_data  (store_write_data),
    .mask_read_data   (store_read_data)
  );

  tone_mask u_mask (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot             (slot),
    .step             (step),
    .sweep_valid      (sweep_valid),
    .sweep_load       (sweep_load),
    .sweep_carrier    (sweep_carrier),
    .sweep_noise      (sweep_noise),
    .store_enable     (store_enable),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .result_valid     (result_valid),
    .result_data      (result_data)
  );

  always #5 clk = ~clk;

  // vector line codes
  localparam int INITIAL_WRITE = 1;
  localparam int SWEEP = 2;
  localparam int BEAT = 3;
  localparam int CONCURRENT_WRITE = 4;
  localparam int FINAL_WORD = 5;

  typedef struct {
    logic [9:0]  address;
    logic [63:0] data;
  } write_t;

  typedef struct {
    logic        slot;
    logic [15:0] step;
    logic        load;
    logic [31:0] noise [512];
    logic [31:0] result [512];
    write_t      writes [$];
  } sweep_t;

  write_t  initial_writes [$];
  write_t  final_words [$];
  sweep_t  sweeps [$];
  write_t  pending [$];
  longint  cycle = 0;
  longint  beat_cycle [$];
  int      results_seen = 0;
  int      beats_issued = 0;
  int      writes_done = 0;
  int      errors = 0;
  int      sweep_index = 0;

  task automatic read_vectors(input string path);
    int          file;
    int          code;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    int          beat;
    sweep_t      sweep;
    write_t      entry;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    beat = 0;
    while ($fscanf(file, "%h %h %h %h\n", code, first, second, third) == 4) begin
      entry.address = first[9:0];
      entry.data = second;
      case (code)
        INITIAL_WRITE: initial_writes.push_back(entry);
        SWEEP: begin
          if (beat != 0) begin
            sweeps.push_back(sweep);
          end
          sweep.slot = first[0];
          sweep.step = second[15:0];
          sweep.load = third[0];
          sweep.writes.delete();
          beat = 0;
        end
        BEAT: begin
          sweep.noise[beat] = first[31:0];
          sweep.result[beat] = second[31:0];
          beat++;
        end
        CONCURRENT_WRITE: sweep.writes.push_back(entry);
        FINAL_WORD: final_words.push_back(entry);
        default: $fatal(1, "bad line code %0d", code);
      endcase
    end
    sweeps.push_back(sweep);
    $fclose(file);
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s", message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // results in beat order, MASK_LATENCY after their beat
  always @(negedge clk) begin
    if (rst_n && result_valid) begin
      if (results_seen >= beats_issued) begin
        fail("result_valid without a beat");
      end else begin
        if (cycle - beat_cycle[results_seen] != longint'(MASK_LATENCY)) begin
          fail($sformatf("latency %0d at beat %0d", cycle - beat_cycle[results_seen], results_seen));
        end
        if (result_data !== sweeps[sweep_index].result[results_seen % 512]) begin
          fail($sformatf("sweep %0d carrier %0d: result %08h, expected %08h", sweep_index,
                         results_seen % 512 - 256, result_data,
                         sweeps[sweep_index].result[results_seen % 512]));
        end
      end
      results_seen++;
    end
    if (rst_n && sweep_valid && store_write) begin
      fail("store write in a beat cycle");
    end
  end

  // assembler port, holding each write until it is accepted
  task automatic assemble_cycle();
    #1;
    if (pending.size() != 0 && $urandom_range(3) != 0) begin
      assemble_write = 1'b1;
      assemble_address = pending[0].address;
      assemble_data = pending[0].data;
      if (assemble_ready) begin
        void'(pending.pop_front());
        writes_done++;
      end
    end else begin
      assemble_write = 1'b0;
      assemble_address = 10'($urandom);
      assemble_data = {$urandom, $urandom};
    end
  endtask

  // one sweep beat every second cycle, noise of bin k two cycles after its beat
  task automatic run_sweep(input int index);
    sweep_t sweep;
    sweep = sweeps[index];
    slot = sweep.slot;
    step = sweep.step;
    foreach (sweep.writes[entry]) begin
      pending.push_back(sweep.writes[entry]);
    end
    for (int offset = 0; offset < 2 * 512 + 2; offset++) begin
      @(negedge clk);
      sweep_valid = offset % 2 == 0 && offset < 2 * 512;
      sweep_load = sweep_valid ? sweep.load : 1'($urandom);
      sweep_carrier = sweep_valid ? 9'(offset / 2 - 256) : 9'($urandom);
      if (offset >= 2 && offset % 2 == 0) begin
        sweep_noise = sweep.noise[offset / 2 - 1];
      end else begin
        sweep_noise = $urandom;
      end
      if (sweep_valid) begin
        beat_cycle.push_back(cycle);
        beats_issued++;
      end
      assemble_cycle();
    end
    @(negedge clk);
    sweep_valid = 1'b0;
    while (results_seen < beats_issued || pending.size() != 0) begin
      assemble_cycle();
      @(negedge clk);
    end
    assemble_write = 1'b0;
  endtask

  initial begin
    string       path;
    int          seed;
    logic [63:0] stored;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/mask_vectors.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_vectors(path);
    $display("mask_tb: %0d initial words, %0d sweeps from %s", initial_writes.size(),
             sweeps.size(), path);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    foreach (initial_writes[entry]) begin
      pending.push_back(initial_writes[entry]);
    end
    while (pending.size() != 0) begin
      @(negedge clk);
      assemble_cycle();
    end
    @(negedge clk);
    assemble_write = 1'b0;

    for (int index = 0; index < sweeps.size(); index++) begin
      sweep_index = index;
      results_seen = 0;
      beats_issued = 0;
      beat_cycle.delete();
      run_sweep(index);
      if (results_seen != 512) begin
        fail($sformatf("sweep %0d gave %0d results", index, results_seen));
      end
      repeat (4) @(negedge clk);
    end

    // both slots after the sweeps and the concurrent assembler writes
    foreach (final_words[entry]) begin
      stored = u_store.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[final_words[entry].address];
      if (stored !== final_words[entry].data) begin
        fail($sformatf("store word %0d: %016h, expected %016h", final_words[entry].address,
                       stored, final_words[entry].data));
      end
    end

    $display("mask_tb: %0d sweeps, %0d assembler writes, %0d errors", sweeps.size(), writes_done,
             errors);
    if (errors != 0) begin
      $fatal(1, "mask_tb FAILED");
    end
    $display("mask_tb PASSED");
    $finish;
  end

endmodule
