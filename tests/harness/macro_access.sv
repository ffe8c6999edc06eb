package macro_access_pkg;

  localparam int WINDOWS = 16;

  // index of the symbol window: strobes that the core has taken so far
  int window = 0;

endpackage

module strobe_window (
  input logic clk,
  input logic sym_strobe
);

  import macro_access_pkg::*;

  logic   taken = 1'b0;
  longint cycles [WINDOWS];

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      cycles[w] = 0;
    end
  end

  always @(posedge clk) begin
    cycles[window] <= cycles[window] + 1;
    taken <= sym_strobe;
  end

  // the window moves on at the falling edge, so that no macro clock edge races with it; accesses at the edge
  // that takes the strobe stay in the window before it
  always @(negedge clk) begin
    if (taken) begin
      window <= (window < WINDOWS - 1) ? window + 1 : window;
      if (window == WINDOWS - 1) begin
        $display("MACRO_ACCESS overflow: more than %0d strobes", WINDOWS - 1);
      end
    end
  end

  final begin
    for (int w = 0; w <= window; w++) begin
      $display("MACRO_ACCESS window %0d cycles %0d", w, cycles[w]);
    end
  end

endmodule

module macro_access #(
  parameter int ADDRESS_WIDTH = 10
) (
  input logic                     clk,
  input logic                     enable,
  input logic                     write,
  input logic                     read,
  input logic [ADDRESS_WIDTH-1:0] address,
  input logic                     bist
);

  import macro_access_pkg::*;

  longint edges [WINDOWS];
  longint enabled [WINDOWS];
  longint writes [WINDOWS];
  longint reads [WINDOWS];
  longint repeats [WINDOWS];
  longint idle [WINDOWS];
  longint bist_edges = 0;

  logic                     read_held = 1'b0;
  logic [ADDRESS_WIDTH-1:0] read_address = '0;

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      edges[w] = 0;
      enabled[w] = 0;
      writes[w] = 0;
      reads[w] = 0;
      repeats[w] = 0;
      idle[w] = 0;
    end
  end

  // the kit's model: a write when enabled with A_WEN (A_REN too only reads the written word through), a read
  // when enabled with A_REN alone, and nothing when enabled with neither
  always @(posedge clk) begin
    edges[window]++;
    if (bist) begin
      bist_edges++;
    end else if (enable) begin
      enabled[window]++;
      if (write) begin
        writes[window]++;
        read_held <= 1'b0;
      end else if (read) begin
        reads[window]++;
        if (read_held && address == read_address) begin
          repeats[window]++;
        end
        read_held <= 1'b1;
        read_address <= address;
      end else begin
        idle[window]++;
      end
    end
  end

  final begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (edges[w] != 0) begin
        $display("MACRO_ACCESS %m window %0d edges %0d enabled %0d writes %0d reads %0d repeats %0d idle %0d",
                 w, edges[w], enabled[w], writes[w], reads[w], repeats[w], idle[w]);
      end
    end
    if (bist_edges != 0) begin
      $display("MACRO_ACCESS %m bist %0d", bist_edges);
    end
  end

endmodule

bind RM_IHPSG13_1P_2048x64_c2_bm_bist macro_access #(.ADDRESS_WIDTH(11)) u_access (
  .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR), .bist(A_BIST_EN));
bind RM_IHPSG13_1P_1024x64_c2_bm_bist macro_access #(.ADDRESS_WIDTH(10)) u_access (
  .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR), .bist(A_BIST_EN));
bind RM_IHPSG13_1P_1024x32_c2_bm_bist macro_access #(.ADDRESS_WIDTH(10)) u_access (
  .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR), .bist(A_BIST_EN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_access #(.ADDRESS_WIDTH(9)) u_access (
  .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR), .bist(A_BIST_EN));
bind lagan_mod strobe_window u_strobe_window (.clk(clk), .sym_strobe(sym_strobe));
