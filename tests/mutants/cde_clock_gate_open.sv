// Clock gate held open, for the queue proof

// Pass every edge. Each register behind the result queue's gate changes only on edges that its
// enable passes, so the queue's registers take the same values as with the kit's gate.
module cde_clock_gate #(
  parameter bit MACRO = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
