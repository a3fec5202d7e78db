// Clock gate as a latch and an AND, for proofs

// Take the enable while the clock is low and pass the high phase only when it was taken, as the
// kit's latch-based gate does.
module cde_clock_gate #(
  parameter bit MACRO = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk) enable_latch = enable | test_enable;
  end

  assign gated_clk = clk & enable_latch;

endmodule
