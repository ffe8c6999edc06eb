module front_tb;

  import lagan_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // coder and register set
  logic    cell_valid = 1'b0;
  logic    cell_ready;
  logic [7:0] cell_data = '0;
  logic    cell_frame = 1'b0;
  config_t active_config = '0;
  logic    config_valid = 1'b0;
  logic    config_update = 1'b0;

  // engine side of the store
  logic        engine_active = 1'b0;
  logic        mask_enable = 1'b0;
  logic [9:0]  mask_address = '0;
  logic [63:0] mask_read_data;
  logic [1:0]  slot_release = '0;

  // gated clocks as in the top
  logic front_busy;
  logic front_enable;
  logic front_clk;
  logic store_clk;

  assign front_enable = front_busy | cell_valid | (|slot_release) | config_update;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (1'b0),
    .gated_clk   (front_clk)
  );

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (front_enable | engine_active),
    .test_enable (1'b0),
    .gated_clk   (store_clk)
  );

  // front end on the gated clock, and a copy on the free-running one that must match it
  logic           framing_error;
  logic           assemble_write;
  logic [9:0]     assemble_address;
  logic [63:0]    assemble_data;
  logic           assemble_ready;
  logic [1:0]     slot_full;
  symbol_config_t slot_config [2];
  logic           free_cell_ready;
  logic           free_framing_error;
  logic           free_write;
  logic [9:0]     free_address;
  logic [63:0]    free_data;
  logic [1:0]     free_slot_full;
  symbol_config_t free_slot_config [2];
  logic           free_busy;

  front_group u_gated (
    .clk              (front_clk),
    .rst_n            (rst_n),
    .cell_valid       (cell_valid),
    .cell_ready       (cell_ready),
    .cell_data        (cell_data),
    .cell_frame       (cell_frame),
    .active_config    (active_config),
    .config_valid     (config_valid),
    .framing_error    (framing_error),
    .assemble_write   (assemble_write),
    .assemble_address (assemble_address),
    .assemble_data    (assemble_data),
    .assemble_ready   (assemble_ready),
    .slot_full        (slot_full),
    .slot_config      (slot_config),
    .slot_release     (slot_release),
    .front_busy       (front_busy)
  );

  front_group u_free (
    .clk              (clk),
    .rst_n            (rst_n),
    .cell_valid       (cell_valid),
    .cell_ready       (free_cell_ready),
    .cell_data        (cell_data),
    .cell_frame       (cell_frame),
    .active_config    (active_config),
    .config_valid     (config_valid),
    .framing_error    (free_framing_error),
    .assemble_write   (free_write),
    .assemble_address (free_address),
    .assemble_data    (free_data),
    .assemble_ready   (assemble_ready),
    .slot_full        (free_slot_full),
    .slot_config      (free_slot_config),
    .slot_release     (slot_release),
    .front_busy       (free_busy)
  );

  symbol_store u_symbol_store (
    .clk              (store_clk),
    .assemble_write   (assemble_write),
    .assemble_address (assemble_address),
    .assemble_data    (assemble_data),
    .assemble_ready   (assemble_ready),
    .mask_enable      (mask_enable),
    .mask_write       (1'b0),
    .mask_address     (mask_address),
    .mask_write_data  ('0),
    .mask_read_data   (mask_read_data)
  );

  // options
  string stimulus_path;
  string log_path;
  int    seed = 1;
  int    release_delay = 40;
  int    mask_gaps = 1;
  bit    coder_waits = 1'b0;
  int    log_file;
  int    errors = 0;

  string lines [$];
  int    line_index = 0;

  // session state
  bit      running = 1'b0;
  bit      draining = 1'b0;
  bit      transfer_pending = 1'b0;
  int      cells_transferred = 0;
  int      symbols_started = 0;
  int      error_cycles = 0;
  int      gap = 0;
  int      config_wait = 0;
  config_t pending_config;
  int      idle_cycles = 0;
  longint  cycle = 0;
  longint  last_progress = 0;

  // store writes of the symbol in each slot
  bit [511:0] written [2];
  bit [1:0]   full_seen = '0;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic config_t parse_config(input string text);
    logic [191:0] value;
    void'($sscanf(text, "%h", value));
    return config_t'(value[CONFIG_BITS-1:0]);
  endfunction

  // engine: reads each full slot in order through the mask port, then releases it
  typedef enum {ENGINE_IDLE, ENGINE_DELAY, ENGINE_READ, ENGINE_RELEASE} engine_state_t;

  engine_state_t  engine_state = ENGINE_IDLE;
  bit             engine_slot = 1'b0;
  int             engine_delay = 0;
  int             issued = 0;
  int             collected = 0;
  bit [1:0]       issue_pipe = '0;
  bit [9:0]       address_pipe [2];
  logic [63:0]    words [512];
  symbol_config_t engine_config;

  task automatic engine_reset();
    engine_state = ENGINE_IDLE;
    engine_slot = 1'b0;
    engine_active = 1'b0;
    mask_enable = 1'b0;
    slot_release = '0;
    issue_pipe = '0;
  endtask

  task automatic engine_step();
    bit [9:0] address;
    string    text;
    slot_release = '0;

    // read data of the read issued two negative edges back
    issue_pipe[1] = issue_pipe[0];
    address_pipe[1] = address_pipe[0];
    issue_pipe[0] = mask_enable;
    address_pipe[0] = mask_address;
    if (issue_pipe[1]) begin
      words[address_pipe[1][8:0]] = mask_read_data;
      collected++;
    end
    mask_enable = 1'b0;

    case (engine_state)
      ENGINE_IDLE: begin
        engine_active = 1'b0;
        if (slot_full[engine_slot]) begin
          engine_delay = $urandom_range(0, release_delay);
          engine_config = slot_config[engine_slot];
          engine_state = ENGINE_DELAY;
        end
      end
      ENGINE_DELAY: begin
        if (engine_delay == 0) begin
          engine_active = 1'b1;
          issued = 0;
          collected = 0;
          engine_state = ENGINE_READ;
        end else begin
          engine_delay--;
        end
      end
      ENGINE_READ: begin
        if (slot_config[engine_slot] != engine_config) begin
          fail("slot_config changed while full");
        end
        if (issued < 512 && !(mask_gaps != 0 && $urandom_range(0, 3) == 0)) begin
          address = {engine_slot, 9'(issued)};
          mask_enable = 1'b1;
          mask_address = address;
          issued++;
        end
        if (collected == 512) begin
          text = $sformatf("Y %0d %0d %0d %0d", engine_config.mode, engine_config.iterations,
                           engine_config.threshold, engine_config.step);
          foreach (words[k]) begin
            text = {text, $sformatf(" %016h", words[k])};
          end
          $fdisplay(log_file, "%s", text);
          slot_release[engine_slot] = 1'b1;
          engine_state = ENGINE_RELEASE;
          last_progress = cycle;
        end
      end
      default: begin
        engine_active = 1'b0;
        engine_slot = !engine_slot;
        engine_state = ENGINE_IDLE;
      end
    endcase
  endtask

  // coder and stimulus
  task automatic end_session(input bit drained);
    $fdisplay(log_file, "T %0d", cells_transferred);
    $fdisplay(log_file, "F %0d", error_cycles);
    if (drained) begin
      $fdisplay(log_file, "E");
    end
  endtask

  task automatic start_session();
    if (running) begin
      end_session(1'b0);
    end
    rst_n = 1'b0;
    cell_valid = 1'b0;
    config_valid = 1'b0;
    config_update = 1'b0;
    engine_reset();
    written[0] = '0;
    written[1] = '0;
    full_seen = '0;
    repeat (3) begin
      @(negedge clk);
      cycle++;
      if (cell_ready !== 1'b0) begin
        fail("cell_ready high in reset");
      end
    end
    rst_n = 1'b1;
    running = 1'b1;
    draining = 1'b0;
    transfer_pending = 1'b0;
    cells_transferred = 0;
    symbols_started = 0;
    error_cycles = 0;
    gap = 0;
    $fdisplay(log_file, "R");
  endtask

  task automatic apply_config(input config_t value);
    active_config = value;
    config_valid = 1'b1;
    config_update = 1'b1;
    $fdisplay(log_file, "U %0d %0d", cells_transferred, symbols_started);
    last_progress = cycle;
  endtask

  // returns once the coder has something to drive or waits
  task automatic walk_lines();
    string words [$];
    string command;
    string argument;
    int    value;
    forever begin
      if (line_index >= lines.size()) begin
        return;
      end
      if (config_wait != 0 || gap != 0 || draining) begin
        return;
      end
      void'($sscanf(lines[line_index], "%s %s", command, argument));
      case (command)
        "R": begin
          start_session();
          line_index++;
        end
        "C": begin
          if (!config_valid) begin
            // a set arrives some cycles after the reset, and the coder is already offering a start
            pending_config = parse_config(argument);
            config_wait = $urandom_range(5, 30);
            line_index++;
            return;
          end
          apply_config(parse_config(argument));
          line_index++;
        end
        "G": begin
          void'($sscanf(argument, "%d", value));
          gap = value;
          line_index++;
        end
        "E": begin
          draining = 1'b1;
          idle_cycles = 0;
          return;
        end
        default: return;
      endcase
    end
  endtask

  task automatic coder_step();
    int data;
    int frame;
    string command;

    if (transfer_pending) begin
      transfer_pending = 1'b0;
      cells_transferred++;
      line_index++;
      last_progress = cycle;
    end
    cell_valid = 1'b0;
    config_update = 1'b0;

    if (config_wait != 0) begin
      config_wait--;
      cell_valid = 1'b1;
      cell_data = {TYPE_SDC, 6'd0};
      cell_frame = 1'b1;
      if (cell_ready !== 1'b0) begin
        fail("cell_ready high before the first register set");
      end
      if (config_wait == 0) begin
        cell_valid = 1'b0;
        apply_config(pending_config);
      end
      return;
    end
    if (gap != 0) begin
      gap--;
      return;
    end

    walk_lines();
    if (config_wait != 0 || gap != 0 || draining || line_index >= lines.size()) begin
      return;
    end
    void'($sscanf(lines[line_index], "%s %h %d", command, data, frame));
    if (command != "D") begin
      return;
    end
    if (coder_waits && !cell_ready) begin
      return;
    end
    cell_valid = 1'b1;
    cell_data = 8'(data);
    cell_frame = frame[0];
    transfer_pending = cell_ready === 1'b1;
  endtask

  // checks on every cycle
  task automatic check_step();
    if (framing_error === 1'b1) begin
      error_cycles++;
    end
    if (u_gated.u_symbol_assembler.state == 3'd2) begin
      symbols_started++;
    end
    if (assemble_write && assemble_ready && slot_full[assemble_address[9]]) begin
      fail("store write into a full slot");
    end
    if (u_gated.u_cell_interleaver.queue_count > 2'd3) begin
      fail("frame queue overflow");
    end
    if (u_gated.u_cell_interleaver.push && u_gated.u_cell_interleaver.queue_count == 2'd3 && !u_gated.queue_take) begin
      fail("frame queue push while full");
    end
    if (u_gated.u_cell_input.produce && u_gated.u_cell_input.item_valid
        && !(u_gated.u_cell_input.handshake && !u_gated.u_cell_input.abort_pending)) begin
      fail("cell_input item overwritten");
    end
    if (cell_valid && cell_ready && !config_valid) begin
      fail("transfer before the register set");
    end
    if (rst_n && (cell_ready !== free_cell_ready || framing_error !== free_framing_error
                  || assemble_write !== free_write || slot_full !== free_slot_full
                  || slot_config[0] !== free_slot_config[0] || slot_config[1] !== free_slot_config[1]
                  || (assemble_write && (assemble_address !== free_address || assemble_data !== free_data)))) begin
      fail("gated front end differs from the free-running copy");
    end
    if (rst_n && (u_gated.u_cell_interleaver.ram_enable !== u_free.u_cell_interleaver.ram_enable
                  || u_gated.u_cell_interleaver.ram_write !== u_free.u_cell_interleaver.ram_write
                  || u_gated.u_cell_interleaver.read_state !== u_free.u_cell_interleaver.read_state
                  || u_gated.u_cell_interleaver.queue_count !== u_free.u_cell_interleaver.queue_count
                  || u_gated.u_cell_interleaver.read_valid !== u_free.u_cell_interleaver.read_valid
                  || u_gated.u_cell_interleaver.permutation_ready !== u_free.u_cell_interleaver.permutation_ready
                  || u_gated.u_cell_input.out_valid !== u_free.u_cell_input.out_valid
                  || u_gated.u_cell_input.expect_state !== u_free.u_cell_input.expect_state
                  || u_gated.u_symbol_assembler.state !== u_free.u_symbol_assembler.state
                  || u_gated.u_symbol_assembler.carrier !== u_free.u_symbol_assembler.carrier)) begin
      fail("gated front end state differs from the free-running copy");
    end
  endtask

  // each carrier written once per symbol; a mask read holds the write back, so this follows engine_step and reads
  // its mask_enable, because the store's ready has not followed the blocking assignment yet
  task automatic write_step();
    if (assemble_write && !mask_enable) begin
      if (written[assemble_address[9]][assemble_address[8:0]]) begin
        fail($sformatf("carrier %0d of slot %0d written twice", int'(assemble_address[8:0]) - 256,
                       assemble_address[9]));
      end
      written[assemble_address[9]][assemble_address[8:0]] = 1'b1;
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_full[slot] && !full_seen[slot]) begin
        if (written[slot] != '1) begin
          fail($sformatf("slot %0d full with %0d carriers written", slot, $countones(written[slot])));
        end
        written[slot] = '0;
      end
    end
    full_seen = slot_full;
  endtask

  initial begin
    int file;
    string line;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "+stimulus= missing");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "+log= missing");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("release_delay=%d", release_delay));
    void'($value$plusargs("mask_gaps=%d", mask_gaps));
    coder_waits = $test$plusargs("coder_waits");
    void'($urandom(seed));

    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", stimulus_path);
    end
    while ($fgets(line, file)) begin
      if (line.len() > 1) begin
        lines.push_back(line.substr(0, line.len() - 2));
      end
    end
    $fclose(file);
    log_file = $fopen(log_path, "w");

    forever begin
      @(negedge clk);
      cycle++;
      if (running) begin
        check_step();
        engine_step();
        coder_step();
        write_step();
        if (draining) begin
          if (!front_busy && slot_full == '0 && engine_state == ENGINE_IDLE && !cell_valid) begin
            idle_cycles++;
          end else begin
            idle_cycles = 0;
          end
          if (idle_cycles == 50) begin
            end_session(1'b1);
            running = 1'b0;
            draining = 1'b0;
            line_index++;
          end
        end
      end else if (line_index < lines.size()) begin
        walk_lines();
      end else begin
        $fclose(log_file);
        $display("front_tb: %0d cycles, %0d errors", cycle, errors);
        if (errors != 0) begin
          $fatal(1, "front_tb failed");
        end
        $finish;
      end
      if (cycle - last_progress > 400000) begin
        $fatal(1, "no progress for 400000 cycles at line %0d", line_index);
      end
    end
  end

endmodule
