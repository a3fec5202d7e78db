// Peak search

module cde_peak
  import cde_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic sweep_start,
  input  logic sweep_dgd,
  input  logic [SLOPE_W-1:0] sweep_base,
  input  logic [SLOPE_W-1:0] sweep_step,
  input  logic pass_done,
  input  logic [HOLD_W-1:0] hold_in,
  output logic hold_shift,
  output logic done,
  output logic [8:0] best_index,
  output logic [SLOPE_W-1:0] best_slope,
  output logic [ACC_W-1:0] best_magnitude,
  output logic [ACC_W-1:0] left_magnitude,
  output logic [ACC_W-1:0] right_magnitude,
  output logic best_equal
);

  localparam int COUNT_W = $clog2(LANES + 1);
  localparam int INDEX_W = $clog2(CD_PASSES * LANES + 1);
  localparam int CD_LAST = CD_PASSES * LANES - 1;
  localparam int DGD_LAST = DGD_PASSES * LANES - 1;

  logic [COUNT_W-1:0] shift_count;
  logic [4:1] valid_stage;
  logic peak_enable;
  logic peak_clk;

  // Clock the search from each pass's end until its last hypothesis is in
  // The chain shifts for 9 edges and the magnitude stages are 4 deep, so hold_shift and the last
  // stage's valid together cover every edge on which a register changes. The sweep start and the
  // clearing edge of done take their own terms. A gate held open changes nothing but power.
  assign peak_enable = rst | sweep_start | pass_done | hold_shift | valid_stage[4] | done;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (peak_enable),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  // Shift the hold chain for one cycle per lane after each pass
  always_ff @(posedge peak_clk) begin
    if (rst) begin
      hold_shift <= 1'b0;
      shift_count <= '0;
    end else if (pass_done) begin
      hold_shift <= 1'b1;
      shift_count <= COUNT_W'(LANES - 1);
    end else if (shift_count != '0) begin
      shift_count <= shift_count - 1'b1;
    end else begin
      hold_shift <= 1'b0;
    end
  end

  // Track the hypotheses through the magnitude stages
  always_ff @(posedge peak_clk) begin
    if (rst)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[3:1], hold_shift};
  end

  // Copy lane 0's result before any arithmetic. Slice placement spreads lane 0's hold register over
  // the core height, so its wires alone take a good share of the cycle.
  logic [HOLD_W-1:0] hold_copy;

  always_ff @(posedge peak_clk)
    hold_copy <= hold_in;

  // Take absolute values
  logic [ACC_W-1:0] abs_i;
  logic [ACC_W-1:0] abs_q;

  always_ff @(posedge peak_clk) begin
    abs_i <= hold_copy[ACC_W-1] ? -hold_copy[ACC_W-1:0] : hold_copy[ACC_W-1:0];
    abs_q <= hold_copy[HOLD_W-1] ? -hold_copy[HOLD_W-1:ACC_W] : hold_copy[HOLD_W-1:ACC_W];
  end

  // Order the two components
  logic [ACC_W-1:0] larger;
  logic [ACC_W-1:0] smaller;

  always_ff @(posedge peak_clk) begin
    if (abs_i > abs_q) begin
      larger <= abs_i;
      smaller <= abs_q;
    end else begin
      larger <= abs_q;
      smaller <= abs_i;
    end
  end

  // Add half the smaller, rounded to nearest, ties to even
  logic [ACC_W-1:0] magnitude;

  always_ff @(posedge peak_clk)
    magnitude <= larger + (smaller >> 1) + ACC_W'(smaller[1] && smaller[0]);

  // Count hypotheses and track their slope
  logic [INDEX_W-1:0] index;
  logic [SLOPE_W-1:0] slope;
  logic in_range;
  logic take;
  logic right_pending;
  logic [ACC_W-1:0] previous;

  assign in_range = index < (sweep_dgd ? INDEX_W'(DGD_HYPOTHESES) : INDEX_W'(CD_HYPOTHESES));
  assign take = valid_stage[4] && in_range && (index == '0 || magnitude > best_magnitude);

  always_ff @(posedge peak_clk) begin
    if (sweep_start) begin
      index <= '0;
      slope <= sweep_base;
    end else if (valid_stage[4]) begin
      index <= index + 1'b1;
      slope <= slope + sweep_step;
    end
  end

  // Keep the first strictly greatest magnitude with its neighbours
  always_ff @(posedge peak_clk) begin
    if (valid_stage[4])
      previous <= magnitude;
  end

  always_ff @(posedge peak_clk) begin
    if (take) begin
      best_index <= index[8:0];
      best_slope <= slope;
      best_magnitude <= magnitude;
      left_magnitude <= index == '0 ? '0 : previous;
      right_magnitude <= '0;
    end else if (valid_stage[4] && in_range && right_pending) begin
      right_magnitude <= magnitude;
    end
  end

  // Note a later hypothesis in range with exactly the best's magnitude
  // The best is the first strictly greatest, so every such hypothesis comes after it. The one just
  // after a taken hypothesis is its right neighbour, which RIGHT already shows, so it is skipped.
  logic equal;

  always_ff @(posedge peak_clk) begin
    if (take)
      equal <= 1'b0;
    else if (valid_stage[4] && in_range && !right_pending && magnitude == best_magnitude)
      equal <= 1'b1;
  end

  assign best_equal = equal;

  always_ff @(posedge peak_clk) begin
    if (rst || sweep_start)
      right_pending <= 1'b0;
    else if (valid_stage[4])
      right_pending <= take;
  end

  // Signal the sweep's end once its last hypothesis is in
  always_ff @(posedge peak_clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= valid_stage[4] && index == (sweep_dgd ? INDEX_W'(DGD_LAST) : INDEX_W'(CD_LAST));
  end

endmodule
