module clip_tb;

  import lagan_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [14:0] threshold = '0;
  logic        in_valid = 1'b0;
  logic [31:0] sample0 = '0;
  logic [31:0] sample1 = '0;
  logic        out_valid;
  logic [31:0] noise0;
  logic [31:0] noise1;

  clip_unit dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .threshold (threshold),
    .in_valid  (in_valid),
    .sample0   (sample0),
    .sample1   (sample1),
    .out_valid (out_valid),
    .noise0    (noise0),
    .noise1    (noise1)
  );

  always #5 clk = ~clk;

  // vectors
  typedef struct {
    logic [14:0] threshold;
    logic [31:0] sample [2];
    logic [31:0] phasor [2];
    logic [31:0] noise [2];
  } vector_t;

  vector_t vectors [$];
  longint  issue_cycle [$];
  longint  cycle = 0;
  int      issued = 0;
  int      phasor_checked = 0;
  int      noise_checked = 0;
  int      errors = 0;

  task automatic read_vectors(input string path);
    int      file;
    int      fields;
    vector_t vector;
    logic [31:0] word [7];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n",
                       word[0], word[1], word[2], word[3], word[4], word[5], word[6]);
      if (fields == 7) begin
        vector.threshold = word[0][14:0];
        vector.sample[0] = word[1];
        vector.sample[1] = word[2];
        vector.phasor[0] = word[3];
        vector.phasor[1] = word[4];
        vector.noise[0] = word[5];
        vector.noise[1] = word[6];
        vectors.push_back(vector);
      end
    end
    $fclose(file);
  endtask

  function automatic void report(input string what, input int index, input int lane,
                                 input logic [31:0] seen, input logic [31:0] expected);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s vector %0d lane %0d sample %08h: got %08h, expected %08h",
               what, index, lane, vectors[index].sample[lane], seen, expected);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // phasor after stage 10 and noise at the output, both in issue order
  always @(negedge clk) begin
    if (rst_n && dut.valid[10]) begin
      if (dut.u_lane0.phasor_i !== vectors[phasor_checked].phasor[0][31:16] ||
          dut.u_lane0.phasor_q !== vectors[phasor_checked].phasor[0][15:0]) begin
        report("phasor", phasor_checked, 0, {dut.u_lane0.phasor_i, dut.u_lane0.phasor_q},
               vectors[phasor_checked].phasor[0]);
      end
      if (dut.u_lane1.phasor_i !== vectors[phasor_checked].phasor[1][31:16] ||
          dut.u_lane1.phasor_q !== vectors[phasor_checked].phasor[1][15:0]) begin
        report("phasor", phasor_checked, 1, {dut.u_lane1.phasor_i, dut.u_lane1.phasor_q},
               vectors[phasor_checked].phasor[1]);
      end
      phasor_checked++;
    end
    if (rst_n && out_valid) begin
      if (noise_checked >= issued) begin
        errors++;
        $display("MISMATCH out_valid without an input");
      end else begin
        if (cycle - issue_cycle[noise_checked] != longint'(CLIP_LATENCY)) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH latency %0d for vector %0d", cycle - issue_cycle[noise_checked],
                     noise_checked);
          end
        end
        if (noise0 !== vectors[noise_checked].noise[0]) begin
          report("noise", noise_checked, 0, noise0, vectors[noise_checked].noise[0]);
        end
        if (noise1 !== vectors[noise_checked].noise[1]) begin
          report("noise", noise_checked, 1, noise1, vectors[noise_checked].noise[1]);
        end
      end
      noise_checked++;
    end
  end

  // stimulus with idle gaps
  initial begin
    string path;
    int    seed;
    int    gaps;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/clip_vectors.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_vectors(path);
    $display("clip_tb: %0d vectors from %s", vectors.size(), path);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    gaps = 0;
    for (int index = 0; index < vectors.size(); index++) begin
      if (index == 0 || vectors[index].threshold != threshold) begin
        in_valid = 1'b0;
        while (noise_checked < issued) begin
          @(negedge clk);
        end
        threshold = vectors[index].threshold;
        repeat (3) @(negedge clk);
      end
      while ($urandom_range(9) == 0) begin
        in_valid = 1'b0;
        sample0 = $urandom;
        sample1 = $urandom;
        gaps++;
        @(negedge clk);
      end
      in_valid = 1'b1;
      sample0 = vectors[index].sample[0];
      sample1 = vectors[index].sample[1];
      issue_cycle.push_back(cycle);
      issued++;
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (CLIP_LATENCY + 4) @(negedge clk);

    if (noise_checked != issued || phasor_checked != issued) begin
      errors++;
      $display("MISMATCH %0d issued, %0d phasors and %0d noise pairs seen", issued,
               phasor_checked, noise_checked);
    end
    $display("clip_tb: %0d pairs, %0d idle cycles, %0d errors", issued, gaps, errors);
    if (errors != 0) begin
      $fatal(1, "clip_tb FAILED");
    end
    $display("clip_tb PASSED");
    $finish;
  end

endmodule
