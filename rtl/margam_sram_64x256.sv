// Wrapper for one 64-word by 256-bit single-port SRAM macro.
module margam_sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Scan shift must never access the macro
  logic macro_chip_enable;
  logic macro_write_enable;

  assign macro_chip_enable = chip_enable & ~test_mode;
  assign macro_write_enable = write_enable & ~test_mode;

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(macro_write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(macro_chip_enable)
  );

endmodule
