// Pilot memory

module cde_sram_pilot (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic read_macro_clk;

  // Clock the read side only on the edges that read
  // The write side runs on the ring clock and stays free.
  cde_clock_gate #(
    .MACRO (1'b1)
  ) u_read_clock_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_macro_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_macro_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
