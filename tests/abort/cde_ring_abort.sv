// Ring node ABORT rule

module cde_ring_abort
  import cde_pkg::*;
(
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_in_valid,
  input  logic             ring_in_sop,
  input  logic [15:0]      ring_in_data,
  input  logic [3:0][63:0] held_records
);

  localparam logic [7:0] ADDRESS_ERROR = 8'h12;

  logic rst;
  logic request;
  logic final_level;
  logic busy_level;
  logic acknowledge;
  logic noted;
  logic abort;
  logic abort_clear;

  logic first = 1'b1;
  logic request_previous;
  logic request_earlier;
  logic final_previous;
  logic busy_previous;
  logic busy_earlier;
  logic acknowledge_previous;
  logic acknowledge_rise;
  logic copied;
  logic settled;

  logic judged;
  logic judged_noted;
  logic judged_final;
  logic judged_copy;
  logic judged_copied;
  logic judged_acknowledge;
  logic judged_settled;
  logic abort_previous;
  logic clear_previous;
  logic reset_previous;
  logic copy_seen;
  logic abort_expected;

  // The synchronisers' outputs are cut into free inputs by the proof script, and the core's levels
  // are left at zero, since nothing reads them past the cut.
  cde_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_sop      (ring_in_sop),
    .ring_in_data     (ring_in_data),
    .busy             (1'b0),
    .final_run        (1'b0),
    .done_request     (1'b0),
    .held_records     (held_records),
    .ring_out_valid   (),
    .ring_out_sop     (),
    .ring_out_data    (),
    .start_request    (),
    .done_acknowledge (acknowledge),
    .cfg_runs         (),
    .cfg_lag          (),
    .cfg_cd_start     (),
    .cfg_cd_step      (),
    .cfg_dgd_start    (),
    .cfg_dgd_step     (),
    .pilot_write      (),
    .pilot_address    (),
    .pilot_data       ()
  );

  assign rst = u_ring.rst;
  assign request = u_ring.request_sync;
  assign final_level = u_ring.final_sync;
  assign busy_level = u_ring.busy_sync;
  assign noted = u_ring.final_noted;
  assign abort = u_ring.error_abort;
  assign abort_clear = u_ring.write_accepted & (u_ring.access_address == ADDRESS_ERROR) & u_ring.in_data[2];

  // Keep the levels of the last two cycles
  always_ff @(posedge ring_clk) begin
    first <= 1'b0;
    request_previous <= request;
    request_earlier <= request_previous;
    final_previous <= final_level;
    busy_previous <= busy_level;
    busy_earlier <= busy_previous;
    acknowledge_previous <= acknowledge;
  end

  // Start from the ring reset
  always_comb begin
    if (first) begin
      reset_first: assume (rst);
    end
  end

  // Constrain the synchronised levels
  // The core clears final_run only when it accepts a start, on the edge where busy rises, so the
  // final level falls at most one ring cycle after busy is seen high. It raises final_run with the
  // last done_request, after the previous handshake has ended, so the request is still low two
  // cycles before the final level rises.
  always_comb begin
    final_falls_at_start: assume (!(final_previous & !final_level) | !busy_earlier);
    final_rises_with_request: assume (!(!final_previous & final_level) | !request_earlier);
  end

  // Note each copy made while the final level stays high
  // The acknowledge rises on the edge that copies, and a copy counts when the final level is high
  // in the acknowledge's first cycle. The ring reset clears the copy.
  assign acknowledge_rise = acknowledge & !acknowledge_previous;

  always_ff @(posedge ring_clk) begin
    copied <= !rst & final_level & (copied | acknowledge_rise);
  end

  // Hold the judging cycle's notes for the cycle after it
  // The fall of busy is judged on the edge that ends the first cycle with busy low. A copy made on
  // that edge, or on the one before it, counts when the final level is high in the cycle that ends
  // with the copy.
  always_ff @(posedge ring_clk) begin
    judged <= busy_previous & !busy_level & !rst;
    judged_noted <= noted;
    judged_final <= final_level;
    judged_copy <= copied | (acknowledge_rise & (final_level | final_previous));
    judged_copied <= copied;
    judged_acknowledge <= acknowledge;
    judged_settled <= settled;
    abort_previous <= abort;
    clear_previous <= abort_clear;
    reset_previous <= rst;
  end

  assign copy_seen = judged_copy | (acknowledge_rise & judged_final);
  assign abort_expected = !reset_previous
      & ((judged & !(judged_noted & copy_seen)) | (abort_previous & !clear_previous));

  // Check ABORT on every edge
  always_comb begin
    if (!first) begin
      abort_rule: assert (abort == abort_expected);
    end
  end

  // Reach each way of judging a start that begins after the ring reset
  always_ff @(posedge ring_clk) begin
    settled <= !rst & (settled | (!busy_level & !final_level));
  end

  always_comb begin
    if (!first & judged_settled & judged) begin
      final_not_noted: cover (!judged_noted);
      no_copy: cover (judged_noted & !copy_seen);
      copy_on_judging_edge: cover (judged_noted & !judged_copy & acknowledge_rise & judged_final);
      copy_in_judging_cycle: cover (judged_noted & !judged_copied & judged_copy);
      copy_before_acknowledge_fell: cover (judged_noted & judged_copied & !judged_acknowledge);
    end
  end

`ifdef CDE_LAST_COPIED
  // Check the register of the last copy
  always_comb begin
    if (!first) begin
      copied_register_sound: assert (!u_ring.last_copied | copied);
      copied_register_set: assert (!(acknowledge_previous & final_previous & !reset_previous)
          | u_ring.last_copied);
      copied_register_clear: assert (!(reset_previous | !final_previous
          | (!busy_previous & !acknowledge_previous)) | !u_ring.last_copied);
    end
  end
`endif

endmodule
