module interleave_permutation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        advance,
  input  logic [11:0] cells,
  output logic        ready,
  output logic [8:0]  word,
  output logic [3:0]  field
);

  typedef enum logic [1:0] {
    READY,
    STEP,
    QUOTIENT,
    REMAINDER
  } state_t;

  state_t      state;
  logic [11:0] value;
  logic [8:0]  quotient;

  // s = 2^ceil(log2 cells) as a mask, q = s / 4 - 1
  logic [11:0] mask;
  logic [11:0] increment;

  always_comb begin
    if (cells > 12'd2048) begin
      mask = 12'd4095;
    end else if (cells > 12'd1024) begin
      mask = 12'd2047;
    end else begin
      mask = 12'd1023;
    end
  end

  assign increment = {2'd0, mask[11:2]};

  // p = (5 p + q) mod s
  logic [11:0] stepped;

  assign stepped = ({value[9:0], 2'd0} + value + increment) & mask;

  // p / 10 = (p * 3277) >> 15 for p below 4096
  logic [8:0]  quotient_next;
  logic [11:0] tenfold;

  assign quotient_next = 9'((24'(value) * 24'd3277) >> 15);
  assign tenfold = {quotient, 3'd0} + {2'd0, quotient, 1'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      value <= '0;
      quotient <= '0;
      word <= '0;
      field <= '0;
    end else if (restart) begin
      state <= READY;
      value <= '0;
      word <= '0;
      field <= '0;
    end else begin
      case (state)
        READY: begin
          if (advance) begin
            state <= STEP;
          end
        end
        STEP: begin
          value <= stepped;
          if (stepped < cells) begin
            state <= QUOTIENT;
          end
        end
        QUOTIENT: begin
          quotient <= quotient_next;
          state <= REMAINDER;
        end
        default: begin
          word <= quotient;
          field <= 4'(value - tenfold);
          state <= READY;
        end
      endcase
    end
  end

  assign ready = state == READY;

endmodule
