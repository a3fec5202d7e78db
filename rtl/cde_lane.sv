// Hypothesis lane

module cde_lane
  import cde_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic lane_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [BCAST_W-1:0] broadcast,
  input  logic term_valid,
  input  logic term_first,
  input  logic term_last,
  input  logic ahead_valid,
  input  logic ahead_first,
  input  logic [SLOPE_W-1:0] sweep_base,
  input  logic [SLOPE_W-1:0] sweep_step,
  input  logic [SLOPE_W-1:0] sweep_stride,
  input  logic [HOLD_W-1:0] hold_in,
  input  logic hold_shift,
  output logic [HOLD_W-1:0] hold_out,
  output logic pass_done
);

  localparam int BINS = 4;
  localparam int CONSTANTS = 4;
  localparam int GROUP_W = CONSTANTS * PRODUCT_W;

  // Each broadcast product is a 16-bit value widened to 17 bits, so the lane keeps 16 of them. Re and Im
  // of one bin stay within 17 bits, because cos + sin never exceeds 1.42.
  localparam int PICK_W = PRODUCT_W - 1;
  localparam int BIN_W = PRODUCT_W;
  localparam int PAIR_W = BIN_W + 1;
  localparam int SUM_W = BIN_W + 2;

  // Pick the product for a constant index (4 gives 0)
  function automatic logic [PICK_W-1:0] pick(input logic [GROUP_W-1:0] products, input logic [2:0] index);
    return index[2] ? '0 : products[index[1:0]*PRODUCT_W +: PICK_W];
  endfunction

  // Load the first pass's slope while no term is in flight, and step it by LANES times the step at each
  // pass start. Loading from the sweep inputs, rather than at sweep_start, works even while the lane
  // clock is gated.
  // While no term is in flight, slope holds LANE times the step, so that the load adds two operands.
  // The lane clock runs at least four edges before a sweep's first term, so both loads settle.
  logic [SLOPE_W-1:0] slope_next;
  logic [SLOPE_W-1:0] slope;
  logic [SLOPE_W-1:0] phase;

  always_ff @(posedge lane_clk) begin
    if (!ahead_valid)
      slope_next <= sweep_base + slope;
    else if (ahead_first)
      slope_next <= slope_next + sweep_stride;
  end

  // Count the slope and the phase of bin 4a for the term three edges before B1
  always_ff @(posedge lane_clk) begin
    if (!ahead_valid) begin
      slope <= SLOPE_W'(LANE) * sweep_step;
      phase <= '0;
    end else if (ahead_first) begin
      slope <= slope_next;
      phase <= '0;
    end else begin
      phase <= phase + (slope << 2);
    end
  end

  // Add each bin's offset and keep the bits that the rounding reads
  logic [BINS-1:0][5:0] phase_bin;

  always_ff @(posedge lane_clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      logic [SLOPE_W-1:0] bin_phase;
      bin_phase = phase + SLOPE_W'(bin) * slope;
      phase_bin[bin] <= {bin_phase[19:15], bin_phase[14:0] != '0};
    end
  end

  // Round each bin's phase to the nearest sixteenth of a turn, ties to even, so that the angles meet
  // their term at B1
  logic [BINS-1:0][3:0] angle;

  always_ff @(posedge lane_clk) begin
    for (int bin = 0; bin < BINS; bin++)
      angle[bin] <= phase_bin[bin][5:2] + 4'(phase_bin[bin][1] && (phase_bin[bin][0] || phase_bin[bin][2]));
  end

  // Decode each angle into constant indexes and signs
  // With quarter q, Re is the sum of the cos and sin products when q is even and their difference when
  // q is odd, and Im the other way round. Quarters 1 and 2 then negate both, which the pair adds take
  // in, so no product and no bin is negated on its own.
  logic [BINS-1:0][2:0] cos_index;
  logic [BINS-1:0][2:0] sin_index;
  logic [BINS-1:0] odd_quarter;

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      odd_quarter[bin] = angle[bin][2];
      cos_index[bin] = odd_quarter[bin] ? 3'd4 - 3'(angle[bin][1:0]) : 3'(angle[bin][1:0]);
      sin_index[bin] = odd_quarter[bin] ? 3'(angle[bin][1:0]) : 3'd4 - 3'(angle[bin][1:0]);
    end
  end

  // Select the four products of Re and Im per bin, inverting the one to be subtracted (edge 6)
  logic [PICK_W-1:0] re_cos [BINS];
  logic [PICK_W-1:0] re_sin [BINS];
  logic [PICK_W-1:0] im_cos [BINS];
  logic [PICK_W-1:0] im_sin [BINS];
  logic [BINS-1:0] subtract;
  logic [BINS-1:0] negate;

  always_ff @(posedge lane_clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      re_cos[bin] <= pick(broadcast[2*bin*GROUP_W +: GROUP_W], cos_index[bin]);
      re_sin[bin] <= pick(broadcast[(2*bin + 1)*GROUP_W +: GROUP_W], sin_index[bin]) ^ {PICK_W{odd_quarter[bin]}};
      im_cos[bin] <= pick(broadcast[(2*bin + 1)*GROUP_W +: GROUP_W], cos_index[bin]);
      im_sin[bin] <= pick(broadcast[2*bin*GROUP_W +: GROUP_W], sin_index[bin]) ^ {PICK_W{!odd_quarter[bin]}};
      subtract[bin] <= odd_quarter[bin];
      negate[bin] <= angle[bin][3] ^ angle[bin][2];
    end
  end

  // Add or subtract the products of each bin, with a carry in for the subtraction (edge 7)
  logic [BIN_W-1:0] re_bin [BINS];
  logic [BIN_W-1:0] im_bin [BINS];
  logic [BINS-1:0] negate_bin;

  always_ff @(posedge lane_clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      re_bin[bin] <= BIN_W'($signed(re_cos[bin])) + BIN_W'($signed(re_sin[bin])) + BIN_W'(subtract[bin]);
      im_bin[bin] <= BIN_W'($signed(im_cos[bin])) + BIN_W'($signed(im_sin[bin])) + BIN_W'(!subtract[bin]);
    end
    negate_bin <= negate;
  end

  // Sign a bin for the pair adds: inverted for quarters 1 and 2, whose carry the pair add takes in
  function automatic logic [PAIR_W-1:0] signed_bin(input logic [BIN_W-1:0] value, input logic invert);
    return PAIR_W'($signed(value ^ {BIN_W{invert}}));
  endfunction

  // Sum pairs of bins, negating those of quarters 1 and 2 (edge 8), then all four (edge 9)
  logic signed [PAIR_W-1:0] re_pair [2];
  logic signed [PAIR_W-1:0] im_pair [2];
  logic signed [SUM_W-1:0] re_sum;
  logic signed [SUM_W-1:0] im_sum;

  always_ff @(posedge lane_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      re_pair[pair] <= signed_bin(re_bin[2*pair], negate_bin[2*pair])
                     + signed_bin(re_bin[2*pair + 1], negate_bin[2*pair + 1])
                     + PAIR_W'(negate_bin[2*pair]) + PAIR_W'(negate_bin[2*pair + 1]);
      im_pair[pair] <= signed_bin(im_bin[2*pair], negate_bin[2*pair])
                     + signed_bin(im_bin[2*pair + 1], negate_bin[2*pair + 1])
                     + PAIR_W'(negate_bin[2*pair]) + PAIR_W'(negate_bin[2*pair + 1]);
    end
    re_sum <= SUM_W'(re_pair[0]) + SUM_W'(re_pair[1]);
    im_sum <= SUM_W'(im_pair[0]) + SUM_W'(im_pair[1]);
  end

  // Carry the pass tokens alongside the data (edges 6 to 9), and the last one to the hold load
  logic [9:6] first_edge;
  logic [10:6] last_edge;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      first_edge <= '0;
      last_edge <= '0;
    end else begin
      first_edge <= {first_edge[8:6], term_valid && term_first};
      last_edge <= {last_edge[9:6], term_valid && term_last};
    end
  end

  // Accumulate, loading the first term of a pass (edge 10)
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic signed [ACC_W-1:0] start_i;
  logic signed [ACC_W-1:0] start_q;
  logic signed [ACC_W-1:0] total_i;
  logic signed [ACC_W-1:0] total_q;

  assign start_i = first_edge[9] ? '0 : acc_i;
  assign start_q = first_edge[9] ? '0 : acc_q;
  assign total_i = start_i + ACC_W'(re_sum);
  assign total_q = start_q + ACC_W'(im_sum);

  always_ff @(posedge lane_clk) begin
    acc_i <= total_i;
    acc_q <= total_q;
  end

  // Hold the pass result from the accumulator in the edge after its last update, and shift it towards
  // the peak search
  // The register is clocked only on those edges, a few in each pass, and keeps its enable so that a
  // gate held open changes nothing but power.
  logic [HOLD_W-1:0] hold;
  logic hold_clk;

  cde_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (last_edge[10] | hold_shift),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (last_edge[10])
      hold <= {acc_q, acc_i};
    else if (hold_shift)
      hold <= hold_in;
  end

  assign hold_out = hold;
  assign pass_done = last_edge[10];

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

  // Check that B1 tokens reach the accumulator four cycles later and the hold load five, unless a reset
  // cut them short
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3) && !$past(rst, 4) |->
    first_edge[9] == $past(term_valid && term_first, 4));
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3) && !$past(rst, 4) && !$past(rst, 5) |->
    pass_done == $past(term_valid && term_last, 5));

  // Check that a pass's terms arrive without a gap, which the phase counter relies on
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    ahead_valid && !ahead_first |-> $past(ahead_valid));
`endif

endmodule
