// Capture memory

module cde_sram_cap (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic [7:0] address;
  logic       chip_enable;
  logic       macro_clk;

  // Give the write priority
  assign address = write_enable ? write_address : read_address;
  assign chip_enable = write_enable | read_enable;

  // Clock the macro only on the edges that access it
  // The macro ignores an edge without chip enable, so the gate changes nothing but power.
  cde_clock_gate #(
    .MACRO (1'b1)
  ) u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
