module permutation_tb;

  import lagan_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        advance = 1'b0;
  logic [11:0] cells = '0;
  logic        ready;
  logic [8:0]  word;
  logic [3:0]  field;

  interleave_permutation dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (restart),
    .advance (advance),
    .cells   (cells),
    .ready   (ready),
    .word    (word),
    .field   (field)
  );

  always #5 clk = ~clk;

  typedef struct {
    int mode;
    int occupancy;
    int cells;
    int index;
    int word;
    int field;
  } vector_t;

  vector_t vectors [$];
  int      errors = 0;
  int      configurations = 0;
  int      frame_cells = 0;
  int      longest = 0;

  task automatic read_vectors(input string path);
    int      file;
    int      fields;
    string   line;
    vector_t vector;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() <= 1) begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d %d %d", vector.mode, vector.occupancy, vector.cells,
                       vector.index, vector.word, vector.field);
      if (fields != 6) begin
        $fatal(1, "unparsed line %0d of %s: %s", vectors.size() + 1, path, line);
      end
      vectors.push_back(vector);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  task automatic mismatch(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s", message);
    end
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 10000) begin
        $fatal(1, "ready low for 10000 cycles");
      end
    end
    if (waited > longest) begin
      longest = waited;
    end
  endtask

  task automatic pulse_restart();
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
  endtask

  // steps through count cells from vector first, restarting with the last one as the interleaver does
  task automatic walk(input int first, input int count, input bit last);
    vector_t vector;
    for (int n = 0; n < count; n++) begin
      vector = vectors[first + n];
      wait_ready();
      if (word !== 9'(vector.word) || field !== 4'(vector.field)) begin
        mismatch($sformatf("NMUX %0d i %0d: word %0d field %0d, expected %0d %0d", vector.cells,
                           vector.index, word, field, vector.word, vector.field));
      end
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0) @(negedge clk);
      advance = 1'b1;
      restart = last && n == count - 1;
      @(negedge clk);
      advance = 1'b0;
      restart = 1'b0;
    end
  endtask

  initial begin
    string   path;
    int      first;
    int      count;
    vector_t head;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "+vectors= missing");
    end
    read_vectors(path);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    first = 0;
    while (first < vectors.size()) begin
      head = vectors[first];
      count = 0;
      while (first + count < vectors.size() && vectors[first + count].cells == head.cells) begin
        if (vectors[first + count].index != count) begin
          $fatal(1, "NMUX %0d: vector %0d has index %0d", head.cells, count, vectors[first + count].index);
        end
        count++;
      end
      if (int'(mux_frame_cells(2'(head.mode), 2'(head.occupancy))) != head.cells) begin
        mismatch($sformatf("mode %0d occupancy %0d: package gives %0d cells, vectors %0d", head.mode,
                           head.occupancy, mux_frame_cells(2'(head.mode), 2'(head.occupancy)), head.cells));
      end
      cells = 12'(head.cells);
      pulse_restart();

      // a partial frame, restarted while a step is under way
      walk(first, 40, 1'b0);
      advance = 1'b1;
      @(negedge clk);
      advance = 1'b0;
      pulse_restart();

      // the whole frame, then the restart that comes with its last cell
      walk(first, count, 1'b1);
      if (ready !== 1'b1 || word !== '0 || field !== '0) begin
        mismatch($sformatf("NMUX %0d: after the last cell ready %b word %0d field %0d", head.cells, ready,
                           word, field));
      end
      configurations++;
      frame_cells += count;
      first += count;
    end

    $display("permutation_tb: %0d configurations, %0d cells, %0d mismatches, longest step %0d cycles",
             configurations, frame_cells, errors, longest);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "permutation_tb failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
