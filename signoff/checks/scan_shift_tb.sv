// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 16384;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          ring_out_valid;
  wire          ring_out_sop;
  wire  [15:0]  ring_out_data;

  logic [8:0]   stimulus [MAX_CYCLES];
  string        path;
  int           cycles;

  cde dut (
    .clk(clk),
    .rst_n(1'b1),
    .spec_valid(1'b0),
    .spec_sof(1'b0),
    .spec_data(256'b0),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_in_data(16'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at the 10 ns shift period, in phase
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Apply one word of scan_in per cycle and print scan_out before the next
  initial begin
    if (!$value$plusargs("stimulus=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("usage: +stimulus=FILE +cycles=N");
      $finish;
    end
    $readmemb(path, stimulus);
    scan_in = stimulus[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $display("SCAN %0d %b", cycle, scan_out);
      if (cycle < cycles) scan_in = stimulus[cycle];
    end
    $finish;
  end

endmodule
