// Level synchroniser

module cde_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // Shift the level through the stages
  always_ff @(posedge clk) begin
    if (RESET && rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
