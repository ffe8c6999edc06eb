module twiddle_rom #(
  parameter int TWIDDLE_WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     table_clk,
  input  logic                     rst_n,
  output logic                     filling,
  output logic                     ready,
  input  logic                     request,
  input  logic [10:0]              exponent,
  output logic [TWIDDLE_WIDTH-1:0] cos_value,
  output logic [TWIDDLE_WIDTH-1:0] sin_value
);

  localparam int FULL_SCALE = 2 ** (TWIDDLE_WIDTH - 1) - 1;
  localparam real PI = 3.141592653589793;
  // index 512 (45 degrees), round(G cos(pi/4))
  localparam logic [TWIDDLE_WIDTH-1:0] DIAGONAL = TWIDDLE_WIDTH'(int'(real'(FULL_SCALE) * $cos(PI / 4.0)));

  // fill: one CORDIC result per word after each reset
  logic                     cordic_start;
  logic                     cordic_done;
  logic [TWIDDLE_WIDTH-1:0] cordic_cos;
  logic [TWIDDLE_WIDTH-1:0] cordic_sin;
  logic [8:0]               fill_index;
  logic                     fill_write;
  logic [TWIDDLE_WIDTH-1:0] fill_cos;
  logic [TWIDDLE_WIDTH-1:0] fill_sin;

  twiddle_cordic #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .index     (fill_index),
    .done      (cordic_done),
    .cos_value (cordic_cos),
    .sin_value (cordic_sin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b1;
      cordic_start <= 1'b1;
      fill_index <= '0;
      fill_write <= 1'b0;
    end else begin
      cordic_start <= fill_write && fill_index != 9'd511;
      fill_write <= cordic_done;
      if (fill_write) begin
        fill_index <= fill_index + 9'd1;
        filling <= fill_index != 9'd511;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cordic_done) begin
      fill_cos <= cordic_cos;
      fill_sin <= cordic_sin;
    end
  end

  assign ready = ~filling;

  // read: word address and octant fold
  logic                     read_request;
  logic [8:0]               read_address;
  logic [3:1]               mirror_diagonal;
  logic [3:1]               swap;
  logic [3:1]               negate;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]              table_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [TWIDDLE_WIDTH-1:0] table_cos;
  logic [TWIDDLE_WIDTH-1:0] table_sin;
  logic [TWIDDLE_WIDTH-1:0] folded_cos;

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else begin
      read_request <= request;
    end
  end

  // odd octants read word 512 - r, and r = 0 there is the diagonal
  always_ff @(posedge table_clk) begin
    read_address <= exponent[9] ? 9'(10'd512 - {1'b0, exponent[8:0]}) : exponent[8:0];
    mirror_diagonal[1] <= exponent[9] && exponent[8:0] == 9'd0;
    swap[1] <= exponent[9] ^ exponent[10];
    negate[1] <= exponent[10];
    mirror_diagonal[3:2] <= mirror_diagonal[2:1];
    swap[3:2] <= swap[2:1];
    negate[3:2] <= negate[2:1];
  end

  // a read at the address of the last read is left out, since the macro still holds that word
  logic       table_read;
  logic       last_valid;
  logic [8:0] last_address;

  assign table_read = read_request & ~(last_valid & (read_address == last_address));

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (fill_write) begin
      last_valid <= 1'b0;
    end else if (read_request) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge table_clk) begin
    if (read_request) begin
      last_address <= read_address;
    end
  end

  sram_512x64 u_ram (
    .clk        (table_clk),
    .enable     (fill_write || table_read),
    .write      (fill_write),
    .address    (fill_write ? fill_index : read_address),
    .write_data ({32'(signed'(fill_cos)), 32'(signed'(fill_sin))}),
    .read_data  (table_word)
  );

  assign table_cos = mirror_diagonal[3] ? DIAGONAL : table_word[32 +: TWIDDLE_WIDTH];
  assign table_sin = mirror_diagonal[3] ? DIAGONAL : table_word[0 +: TWIDDLE_WIDTH];
  assign folded_cos = swap[3] ? table_sin : table_cos;
  assign cos_value = negate[3] ? -folded_cos : folded_cos;
  assign sin_value = swap[3] ? table_cos : table_sin;

endmodule
