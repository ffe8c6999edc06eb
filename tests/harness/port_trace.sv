module port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_in,
  input logic        ring_out,
  input logic        ring_shift,
  input logic        ring_update,
  input logic        cell_valid,
  input logic        cell_ready,
  input logic [7:0]  cell_data,
  input logic        cell_frame,
  input logic        iq_valid,
  input logic        iq_ready,
  input logic [31:0] iq_data,
  input logic        sym_strobe,
  input logic        test_mode,
  input logic        scan_en,
  input logic [8:0]  scan_in,
  input logic [8:0]  scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int     file = 0;
  longint clk_cycle = 0;
  longint ring_cycle = 0;
  bit     clk_written = 1'b0;
  bit     ring_written = 1'b0;
  logic [71:0] clk_last;
  logic [4:0]  ring_last;

  initial begin
    string path;
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("ERROR port trace: cannot open %s", path);
        $finish;
      end
      $fwrite(file, "clk rst_n ring_rst_n ring_in ring_out ring_shift ring_update cell_valid cell_ready cell_data cell_frame");
      $fwrite(file, " iq_valid iq_ready iq_data sym_strobe test_mode scan_en scan_in scan_out\n");
      $fwrite(file, "ring_clk ring_rst_n ring_in ring_out ring_shift ring_update\n");
    end
  end

  // values as the flops see them at the edge, written only when one has changed
  always @(posedge clk) begin
    logic [71:0] now;
    clk_cycle++;
    now = {rst_n, ring_rst_n, ring_in, ring_out, ring_shift, ring_update, cell_valid, cell_ready, cell_data, cell_frame,
           iq_valid, iq_ready, iq_data, sym_strobe, test_mode, scan_en, scan_in, scan_out};
    if (file != 0 && (!clk_written || now !== clk_last)) begin
      $fwrite(file, "c %0d %b %b %b %b %b %b %b %b %h %b %b %b %h %b %b %b %h %h\n", clk_cycle, rst_n, ring_rst_n, ring_in,
              ring_out, ring_shift, ring_update, cell_valid, cell_ready, cell_data, cell_frame, iq_valid, iq_ready, iq_data,
              sym_strobe, test_mode, scan_en, scan_in, scan_out);
      clk_last = now;
      clk_written = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    logic [4:0] now;
    ring_cycle++;
    now = {ring_rst_n, ring_in, ring_out, ring_shift, ring_update};
    if (file != 0 && (!ring_written || now !== ring_last)) begin
      $fwrite(file, "r %0d %b %b %b %b %b\n", ring_cycle, ring_rst_n, ring_in, ring_out, ring_shift, ring_update);
      ring_last = now;
      ring_written = 1'b1;
    end
  end

  // a trace without this line did not reach the end of its run
  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d %0d\n", clk_cycle, ring_cycle);
      $fclose(file);
    end
  end

endmodule

bind lagan_mod port_trace u_port_trace (.*);
