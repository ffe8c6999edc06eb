module fft_address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        inverse,
  input  logic        advance,
  output logic        valid,
  output logic [11:0] address0,
  output logic [11:0] address1,
  output logic [10:0] exponent,
  output logic        scaled,
  output logic        zero0,
  output logic        zero1,
  output logic        finished
);

  logic [3:0]  stage;
  logic [10:0] position;
  logic        more;
  logic        load;

  // next butterfly of the stage
  logic [3:0]  span;
  logic        diagonal;
  logic [10:0] order;
  logic [10:0] start_point;
  logic [10:0] butterfly;
  logic [12:0] upper_mask;
  logic [12:0] lower_mask;
  logic [11:0] low_address;
  logic [11:0] high_address;
  logic [10:0] inverse_exponent;
  logic [10:0] forward_exponent;
  logic [10:0] forward_group;

  assign span = inverse ? 4'd11 - stage : stage;
  assign diagonal = span == 4'd11;

  // reads change bank pair every eight butterflies, so they never meet the writes eight cycles behind them.
  // bit 3 of the position sets a[11], or the parity of a[10:0] at span 2048
  always_comb begin
    if (diagonal) begin
      order = {position[10:4], position[3] ^ (^position[10:4]) ^ (^position[2:0]), position[2:0]};
    end else begin
      order = {position[3], position[9:4], position[10], position[2:0]};
    end
  end

  // each stage starts on the butterfly that reads a word still being written by the previous stage,
  // one to eight butterflies back, so the read-after-write check drains the pipeline at every stage boundary
  always_comb begin
    case ({inverse, stage})
      5'h11:   start_point = 11'h3ff;
      5'h12:   start_point = 11'h601;
      5'h13:   start_point = 11'h1fc;
      5'h14:   start_point = 11'h600;
      5'h15:   start_point = 11'h1bb;
      5'h16:   start_point = 11'h661;
      5'h17:   start_point = 11'h198;
      5'h18:   start_point = 11'h660;
      5'h19:   start_point = 11'h19b;
      5'h1a:   start_point = 11'h667;
      5'h1b:   start_point = 11'h19b;
      5'h01:   start_point = 11'h7fe;
      5'h02:   start_point = 11'h002;
      5'h03:   start_point = 11'h7ff;
      5'h04:   start_point = 11'h003;
      5'h05:   start_point = 11'h7e8;
      5'h06:   start_point = 11'h032;
      5'h07:   start_point = 11'h7cb;
      5'h08:   start_point = 11'h033;
      5'h09:   start_point = 11'h6cc;
      5'h0a:   start_point = 11'h332;
      5'h0b:   start_point = 11'h4cf;
      default: start_point = 11'h000;
    endcase
  end

  assign butterfly = order ^ start_point;

  // insert a zero at the span bit
  assign lower_mask = (13'd1 << span) - 13'd1;
  assign upper_mask = ~((13'd2 << span) - 13'd1);
  assign low_address = 12'(({2'b00, butterfly} << 1) & upper_mask) | 12'({2'b00, butterfly} & lower_mask);
  assign high_address = low_address | 12'(13'd1 << span);

  assign inverse_exponent = butterfly << stage;
  assign forward_group = butterfly >> stage;

  always_comb begin
    for (int b = 0; b < 11; b++) begin
      forward_exponent[b] = forward_group[10 - b];
    end
  end

  // output registers hold the butterfly to be issued
  assign load = advance | ~valid;
  assign finished = ~more & ~valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      position <= '0;
      more <= 1'b0;
      valid <= 1'b0;
    end else if (start) begin
      stage <= '0;
      position <= '0;
      more <= 1'b1;
      valid <= 1'b0;
    end else if (load) begin
      valid <= more;
      if (more) begin
        position <= position + 11'd1;
        if (position == 11'h7ff) begin
          stage <= stage + 4'd1;
          more <= stage != 4'd11;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && more) begin
      address0 <= low_address;
      address1 <= high_address;
      exponent <= inverse ? inverse_exponent : forward_exponent;
      scaled <= inverse ? (stage >= 4'd3 && stage <= 4'd6) : (stage <= 4'd7);
      zero0 <= ~inverse && stage == 4'd11 && low_address[10:8] != 3'b000;
      zero1 <= ~inverse && stage == 4'd11 && low_address[10:8] != 3'b111;
    end
  end

endmodule
