// Term broadcast

module cde_bcast
  import cde_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic sweep_dgd,
  input  logic lane_enable,
  input  logic [3:0][63:0] bank_data,
  input  logic bank_read,
  input  logic read_first,
  input  logic read_last,
  output logic [GROUPS-1:0] lane_clk,
  output logic [GROUPS-1:0][BCAST_W-1:0] broadcast,
  output logic [GROUPS-1:0] term_valid,
  output logic [GROUPS-1:0] term_first,
  output logic [GROUPS-1:0] term_last,
  output logic [GROUPS-1:0] ahead_valid,
  output logic [GROUPS-1:0] ahead_first
);

  localparam int BANKS = 4;
  localparam int COMPONENTS = 2 * BANKS;
  localparam int CONSTANTS = 4;
  localparam int TERM_W = 16;
  localparam int WIDE_W = TERM_W + 8;
  localparam int STORED_W = TERM_W + 3 * (TERM_W - 1);
  localparam int TRIPLE_W = TERM_W + 2;
  localparam int QUINTUPLE_W = TERM_W + 3;

  // Round a product of c/128 to nearest, ties to even. The product arrives with half an output step
  // already added, so a tie shows as seven zero bits below the result.
  function automatic logic [TERM_W-1:0] round_biased(input logic signed [WIDE_W-1:0] biased);
    logic [TERM_W-1:0] rounded;
    rounded = biased[TERM_W+6:7];
    if (biased[6:0] == 7'd0)
      rounded[0] = 1'b0;
    return rounded;
  endfunction

  // Carry the read tokens to the B0 stage
  logic [4:1] valid_edge;
  logic [4:1] first_edge;
  logic [4:1] last_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_edge <= '0;
      first_edge <= '0;
      last_edge <= '0;
    end else begin
      valid_edge <= {valid_edge[3:1], bank_read};
      first_edge <= {first_edge[3:1], bank_read && read_first};
      last_edge <= {last_edge[3:1], bank_read && read_last};
    end
  end

  // Select the sweep's term from each bank word (edge 2)
  logic [COMPONENTS-1:0][TERM_W-1:0] term;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++)
      term[2*bank +: 2] <= sweep_dgd ? bank_data[bank][63:32] : bank_data[bank][31:0];
  end

  // Form three and five times each term (edge 3)
  logic [COMPONENTS-1:0][TERM_W-1:0] term_delay;
  logic [COMPONENTS-1:0][TRIPLE_W-1:0] triple;
  logic [COMPONENTS-1:0][QUINTUPLE_W-1:0] quintuple;

  always_ff @(posedge clk) begin
    for (int k = 0; k < COMPONENTS; k++) begin
      term_delay[k] <= term[k];
      triple[k] <= TRIPLE_W'($signed(term[k])) + (TRIPLE_W'($signed(term[k])) <<< 1);
      quintuple[k] <= QUINTUPLE_W'($signed(term[k])) + (QUINTUPLE_W'($signed(term[k])) <<< 2);
    end
  end

  // Finish each product as 128t - 10t, 96t - 5t or 48t + t, one add with the rounding half step
  // (edge 4). The products by 118 and 91 always carry the term's sign and the product by 49 fits in
  // 15 bits, so 61 bits per component are stored.
  logic [COMPONENTS-1:0][STORED_W-1:0] scaled;

  always_comb begin
    for (int k = 0; k < COMPONENTS; k++) begin
      logic signed [WIDE_W-1:0] wide;
      logic signed [WIDE_W-1:0] wide_triple;
      logic signed [WIDE_W-1:0] wide_quintuple;
      logic [TERM_W-1:0] times118;
      logic [TERM_W-1:0] times91;
      logic [TERM_W-1:0] times49;
      wide = WIDE_W'($signed(term_delay[k]));
      wide_triple = WIDE_W'($signed(triple[k]));
      wide_quintuple = WIDE_W'($signed(quintuple[k]));
      times118 = round_biased((wide <<< 7) - (wide_quintuple <<< 1) + WIDE_W'(64));
      times91 = round_biased((wide_triple <<< 5) - wide_quintuple + WIDE_W'(64));
      times49 = round_biased((wide_triple <<< 4) + wide + WIDE_W'(64));
      scaled[k] = {times49[TERM_W-2:0], times91[TERM_W-2:0], times118[TERM_W-2:0], term_delay[k]};
    end
  end

  // Rebuild the four broadcast products of one component
  function automatic logic [CONSTANTS*PRODUCT_W-1:0] expand(input logic [STORED_W-1:0] stored);
    logic sign;
    logic [TERM_W-2:0] times118;
    logic [TERM_W-2:0] times91;
    logic [TERM_W-2:0] times49;
    {times49, times91, times118} = stored[STORED_W-1:TERM_W];
    sign = stored[TERM_W-1];
    return {{2{times49[TERM_W-2]}}, times49, {2{sign}}, times91, {2{sign}}, times118, sign, stored[TERM_W-1:0]};
  endfunction

  // Register B0 (edge 4)
  logic [COMPONENTS-1:0][STORED_W-1:0] b0;

  always_ff @(posedge clk)
    b0 <= scaled;

  // Gate and fill B1 of each group of four lanes (edge 5)
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [COMPONENTS-1:0][STORED_W-1:0] b1;
    logic valid_b1;
    logic first_b1;
    logic last_b1;
    logic valid_ahead;
    logic first_ahead;

    // Keep the lane clocks running during reset so that the lanes' tokens clear
    cde_clock_gate u_clock_gate (
      .clk(clk),
      .enable(lane_enable || rst),
      .test_enable(scan_en),
      .gated_clk(lane_clk[group])
    );

    always_ff @(posedge lane_clk[group])
      b1 <= b0;

    always_ff @(posedge lane_clk[group]) begin
      if (rst) begin
        valid_b1 <= 1'b0;
        first_b1 <= 1'b0;
        last_b1 <= 1'b0;
        valid_ahead <= 1'b0;
        first_ahead <= 1'b0;
      end else begin
        valid_b1 <= valid_edge[4];
        first_b1 <= first_edge[4];
        last_b1 <= last_edge[4];
        valid_ahead <= valid_edge[1];
        first_ahead <= first_edge[1];
      end
    end

    assign term_valid[group] = valid_b1;
    assign term_first[group] = first_b1;
    assign term_last[group] = last_b1;

    // Give the lanes each term's tokens three edges before B1, for their phase counters
    assign ahead_valid[group] = valid_ahead;
    assign ahead_first[group] = first_ahead;

    // Rebuild the products into the broadcast fields
    for (genvar k = 0; k < COMPONENTS; k++) begin : g_component
      assign broadcast[group][k*CONSTANTS*PRODUCT_W +: CONSTANTS*PRODUCT_W] = expand(b1[k]);
    end

`ifndef SYNTHESIS
    // Hold the checks off until the reset has been high on three edges in a row
    // The registers and the reset synchroniser itself start undefined, so the reset can pulse for up
    // to two edges before it holds.
    bit [2:0] reset_history = '0;
    bit reset_seen = 1'b0;
    always @(posedge clk) begin
      reset_history <= {reset_history[1:0], rst};
      if (&reset_history) reset_seen <= 1'b1;
    end

    // Check the five-cycle token delay from the bank address register, unless a reset cut it short
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3) && !$past(rst, 4) && !$past(rst, 5) |->
      {term_valid[group], term_first[group], term_last[group]} ==
      $past({bank_read, bank_read && read_first, bank_read && read_last}, 5));

    // Check that the lanes' tokens lead B1's by three edges
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      !$past(rst, 1) && !$past(rst, 2) |->
      {ahead_valid[group], ahead_first[group]} == $past({bank_read, bank_read && read_first}, 2));
`endif
  end

endmodule
