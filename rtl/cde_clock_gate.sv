// Clock gate

module cde_clock_gate #(
  parameter bit MACRO = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use the kit's latch-based gate
  // A gate that drives an SRAM clock pin (about 25 fF) is the strongest one, so that the macro sees
  // the edge rate and about the delay of the leaf buffer that it would otherwise have.
  if (MACRO) begin : u_macro_gate
    ICGx8DC_ASAP7_75t_R u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else begin : u_register_gate
    ICGx1_ASAP7_75t_R u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end

endmodule
