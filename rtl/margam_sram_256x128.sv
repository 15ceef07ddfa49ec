// Wrapper for one 256-word by 128-bit single-port SRAM macro.
module margam_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Scan shift must never access the macro
  logic macro_chip_enable;
  logic macro_write_enable;

  assign macro_chip_enable = chip_enable & ~test_mode;
  assign macro_write_enable = write_enable & ~test_mode;

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(macro_write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(macro_chip_enable)
  );

endmodule
