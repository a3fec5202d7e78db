// Lane clock check

`timescale 1ns/1ps

package cde_lane_clock_pkg;

  localparam int MOST_GROUPS = 4;

  int unsigned pulses [MOST_GROUPS];
  bit found [MOST_GROUPS];

  // Take the group from a gate's instance path, or -1 for a gate outside the lane groups
  function automatic int group_of(input string path);
    string key;
    key = "g_group[";
    for (int at = 0; at + key.len() < path.len(); at++) begin
      if (path.substr(at, at + key.len() - 1) == key) begin
        int group;
        group = path.getc(at + key.len()) - "0";
        return (group >= 0 && group < MOST_GROUPS) ? group : -1;
      end
    end
    return -1;
  endfunction

endpackage

// Count the pulses of one gated clock
module cde_lane_clock_tap (
  input wire GCLK
);

  int group = -1;

  initial begin
    group = cde_lane_clock_pkg::group_of($sformatf("%m"));
    if (group >= 0) cde_lane_clock_pkg::found[group] = 1'b1;
  end

  always @(posedge GCLK)
    if (group >= 0) cde_lane_clock_pkg::pulses[group]++;

endmodule

// Judge the lane clocks once a cycle, on the falling edge of clk
module cde_lane_clock_check (
  input logic clk,
  input logic rst_n,
  input int   lanes,
  input int   cd_passes,
  input int   dgd_passes
);

  import cde_lane_clock_pkg::*;

  // A sweep pulses the lane clocks 256 times a pass and 15 times more
  localparam int EXTRA_EDGES = 15;

  // The core reset acts from the third clk edge after rst_n falls to the third after it rises, and
  // pulses the lane clocks throughout. Pulses up to six edges after the rise count as the reset's.
  localparam int RESET_EDGES = 6;
  localparam int RESET_ACTS = 5;

  int unsigned counted [MOST_GROUPS];
  int groups = -1;
  bit sized = 1'b0;
  int cycle = 0;
  int since_fall = 0;
  int since_rise = 0;
  int burst = 0;
  int burst_start = 0;
  bit next_dgd = 1'b0;
  int sweeps = 0;

  function automatic int sweep_edges(input bit dgd);
    return 256 * (dgd ? dgd_passes : cd_passes) + EXTRA_EDGES;
  endfunction

  function automatic string sweep_name(input bit dgd);
    return dgd ? "DGD" : "CD";
  endfunction

  always @(negedge clk) begin
    bit in_reset;
    int pulsed;
    string which;
    cycle++;
    since_fall = rst_n ? 0 : since_fall + 1;
    since_rise = rst_n ? since_rise + 1 : 0;
    in_reset = since_rise < RESET_EDGES;

    // find the gates, and compare their number with PARAM once the bench has read it
    if (groups < 0) begin
      groups = 0;
      while (groups < MOST_GROUPS && found[groups]) groups++;
      if (groups == 0) cde_tb.fail("lane clocks: no clock gate of a lane group was found");
      cde_tb.note($sformatf("lane clocks: watching the gates of %0d groups", groups));
    end
    if (!sized && lanes > 0) begin
      sized = 1'b1;
      if (groups != (lanes + 3) / 4)
        cde_tb.fail($sformatf("lane clocks: %0d gates found for %0d lanes", groups, lanes));
    end

    // see which groups pulsed since the last falling edge
    pulsed = 0;
    which = "";
    for (int group = 0; group < groups; group++) begin
      if (pulses[group] - counted[group] > 1)
        cde_tb.fail($sformatf("lane clocks: group %0d pulsed twice in core cycle %0d", group, cycle));
      if (pulses[group] != counted[group]) begin
        pulsed++;
        which = {which, $sformatf(" %0d", group)};
      end
    end
    counted = pulses;

    // every group pulses on the same edges, and on every edge while the core reset acts
    if (since_fall >= RESET_ACTS && pulsed != groups)
      cde_tb.fail($sformatf("lane clocks: %0d of %0d groups pulsed in core cycle %0d, while the core reset acts",
                            pulsed, groups, cycle));
    if (!in_reset && pulsed != 0 && pulsed != groups)
      cde_tb.fail($sformatf("lane clocks: only group%s pulsed in core cycle %0d", which, cycle));

    // leave the reset's pulses out, and start again with a CD sweep
    if (in_reset) begin
      if (burst != 0)
        cde_tb.note($sformatf("lane clocks: %s sweep from core cycle %0d cut by a core reset after %0d pulses",
                              sweep_name(next_dgd), burst_start, burst));
      burst = 0;
      next_dgd = 1'b0;

    // each burst of pulses is one sweep, CD and DGD in turn
    end else if (pulsed != 0) begin
      if (cd_passes == 0)
        cde_tb.fail($sformatf("lane clocks: pulsed in core cycle %0d, before the bench read PARAM", cycle));
      if (burst == 0) burst_start = cycle;
      burst++;
      if (burst > sweep_edges(next_dgd))
        cde_tb.fail($sformatf("lane clocks: still pulsing %0d edges after core cycle %0d, a %s sweep pulses %0d times",
                              burst, burst_start, sweep_name(next_dgd), sweep_edges(next_dgd)));
    end else if (burst != 0) begin
      if (burst != sweep_edges(next_dgd))
        cde_tb.fail($sformatf("lane clocks: %0d pulses from core cycle %0d, a %s sweep pulses %0d times",
                              burst, burst_start, sweep_name(next_dgd), sweep_edges(next_dgd)));
      cde_tb.note($sformatf("lane clocks: %s sweep, %0d pulses from core cycle %0d", sweep_name(next_dgd), burst,
                            burst_start));
      sweeps++;
      burst = 0;
      next_dgd = !next_dgd;
    end
  end

  final begin
    if (sweeps == 0 && !cde_tb.failed) $display("BENCH FAIL lane clocks: no sweep was checked");
    else $display("lane clocks: %0d sweeps checked", sweeps);
  end

endmodule

bind ICGx1_ASAP7_75t_R cde_lane_clock_tap u_lane_clock_tap (.GCLK(GCLK));
bind cde_tb cde_lane_clock_check u_lane_clock_check (
  .clk        (clk),
  .rst_n      (rst_n_in),
  .lanes      (lanes),
  .cd_passes  (cd_passes),
  .dgd_passes (dgd_passes)
);
