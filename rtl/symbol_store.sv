module symbol_store (
  input  logic        clk,
  input  logic        assemble_write,
  input  logic [9:0]  assemble_address,
  input  logic [63:0] assemble_data,
  output logic        assemble_ready,
  input  logic        mask_enable,
  input  logic        mask_write,
  input  logic [9:0]  mask_address,
  input  logic [63:0] mask_write_data,
  output logic [63:0] mask_read_data
);

  // the mask port has priority, and the assembler holds its write meanwhile
  logic        enable;
  logic        write;
  logic [9:0]  address;
  logic [63:0] write_data;

  assign assemble_ready = ~mask_enable;
  assign enable = mask_enable | assemble_write;
  assign write = mask_enable ? mask_write : 1'b1;
  assign address = mask_enable ? mask_address : assemble_address;
  assign write_data = mask_enable ? mask_write_data : assemble_data;

  sram_1024x64 u_ram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (mask_read_data)
  );

endmodule
