// Single-port SRAM wrapper around the kit's RM_IHPSG13_1P_64x64_c2_bm_bist macro.
module sram_64x64 (
  input  logic          clk,
  input  logic          enable,      // one access this cycle
  input  logic          write,       // write when set, read otherwise
  input  logic [5:0]    address,
  input  logic [63:0]   write_data,
  input  logic [63:0]   write_mask,  // bit enables for writes
  output logic [63:0]   read_data    // holds the last read word
);

  logic read;

  assign read = enable & ~write;

  // BIST port tied off, A_DLY high as the datasheet asks
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
