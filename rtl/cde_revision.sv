// Revision code

module cde_revision (
  output logic [7:0] code
);

  // A metal-only change counts METAL up; a change of the base layers sets BASE and clears METAL.
  localparam logic [3:0] BASE = 4'd4;
  localparam logic [3:0] METAL = 4'd0;
  localparam logic [7:0] VALUE = {METAL, BASE};

`ifdef CDE_TIE_CELLS
  // Each bit is a pair of tie cells with the bit's net on one of them, so that a metal change can
  // move the net to the other. Both cells and both nets stay, whether read or not.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    (* dont_touch = "true" *) logic high;
    (* dont_touch = "true" *) logic low;
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_low (.L(low));
    assign code[b] = VALUE[b] ? high : low;
  end
`else
  assign code = VALUE;
`endif

endmodule
