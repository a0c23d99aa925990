// SRAM macro with its clock gated by the chip enable
module sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic chip_enable;
  logic macro_clk;

  // Capture cycles in test must not write the macro
  assign chip_enable = enable & ~test_mode;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
