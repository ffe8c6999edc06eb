module seq_engine
  import lagan_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  engine_op_t op,
  output logic       done
);

  // cycles each operation takes, set by the testbench
  int unsigned duration [7];

  logic        running;
  int unsigned count;

  initial begin
    duration[OP_ZERO] = 1032;
    duration[OP_LOAD] = 1040;
    duration[OP_INVERSE] = 24800;
    duration[OP_FORWARD] = 24800;
    duration[OP_MASK] = 1040;
    duration[OP_CLIP] = 2100;
    duration[OP_COPY] = 2100;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      count <= 0;
    end else begin
      done <= 1'b0;
      if (start) begin
        if (running) begin
          $error("engine started while running");
        end
        running <= 1'b1;
        count <= duration[op];
      end else if (running) begin
        if (count <= 1) begin
          running <= 1'b0;
          done <= 1'b1;
        end else begin
          count <= count - 1;
        end
      end
    end
  end

endmodule
