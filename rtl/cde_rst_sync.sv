// Reset synchroniser

module cde_rst_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic [STAGES-1:0] stage;

  // Shift the released level in
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  assign rst = !stage[STAGES-1];

endmodule
