// Clevedon-CDE wrapper for timing the views

module cde_wrapper (
  input          clk,
  input          rst_n,
  input          spec_valid,
  input          spec_sof,
  input  [255:0] spec_data,
  output         res_valid,
  output [63:0]  res_data,
  input          res_ready,
  input          ring_clk,
  input          ring_rst_n,
  input          ring_in_valid,
  input          ring_in_sop,
  input  [15:0]  ring_in_data,
  output         ring_out_valid,
  output         ring_out_sop,
  output [15:0]  ring_out_data,
  input          scan_en,
  input  [8:0]   scan_in,
  output [8:0]   scan_out
);

  cde u_cde (
    .clk            (clk),
    .rst_n          (rst_n),
    .spec_valid     (spec_valid),
    .spec_sof       (spec_sof),
    .spec_data      (spec_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
