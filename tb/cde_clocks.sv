// Clock gate check

`timescale 1ns/1ps

package cde_clock_pkg;

  localparam int MOST_GROUPS = 4;
  localparam int MOST_LANES = 4 * MOST_GROUPS;
  localparam int GATES = 15 + MOST_LANES;

  // Gate slots after the lane groups
  localparam int CAPTURE = 4;
  localparam int CAP_X = 5;
  localparam int CAP_Y = 6;
  localparam int PILOT = 7;
  localparam int BANK0 = 8;
  localparam int STRIP = 12;
  localparam int PEAK = 13;
  localparam int RESULT = 14;
  localparam int LANE_HOLD = 15;

  // Instance path of each gate under the block
  function automatic string name_of(input int gate);
    case (gate)
      0: return "u_bcast.g_group[0].u_clock_gate";
      1: return "u_bcast.g_group[1].u_clock_gate";
      2: return "u_bcast.g_group[2].u_clock_gate";
      3: return "u_bcast.g_group[3].u_clock_gate";
      CAPTURE: return "u_capture.u_stage_gate";
      CAP_X: return "u_cap_x.u_clock_gate";
      CAP_Y: return "u_cap_y.u_clock_gate";
      PILOT: return "u_pilot.u_read_clock_gate";
      BANK0: return "u_bank0.u_clock_gate";
      BANK0 + 1: return "u_bank1.u_clock_gate";
      BANK0 + 2: return "u_bank2.u_clock_gate";
      BANK0 + 3: return "u_bank3.u_clock_gate";
      STRIP: return "u_strip.u_clock_gate";
      PEAK: return "u_peak.u_clock_gate";
      RESULT: return "u_result.u_clock_gate";
      default: return gate >= LANE_HOLD && gate < GATES ? $sformatf("u_lane_gen[%0d].u_lane.u_hold_gate", gate - LANE_HOLD)
                                                        : "";
    endcase
  endfunction

  // SRAM macros
  localparam int MACROS = 7;
  localparam int CAP_X_MACRO = 0;
  localparam int CAP_Y_MACRO = 1;
  localparam int PILOT_MACRO = 2;
  localparam int BANK0_MACRO = 3;

  function automatic string macro_name_of(input int macro);
    case (macro)
      CAP_X_MACRO: return "u_cap_x.u_macro";
      CAP_Y_MACRO: return "u_cap_y.u_macro";
      PILOT_MACRO: return "u_pilot.u_macro";
      BANK0_MACRO: return "u_bank0.u_macro";
      BANK0_MACRO + 1: return "u_bank1.u_macro";
      BANK0_MACRO + 2: return "u_bank2.u_macro";
      BANK0_MACRO + 3: return "u_bank3.u_macro";
      default: return "";
    endcase
  endfunction

  // Core edges kept of every tap, enough for the pass end ten edges back and two ahead
  localparam int HISTORY = 16;

  int unsigned pulses [GATES] = '{default: 0};
  int unsigned unknown [GATES] = '{default: 0};
  int taps [GATES] = '{default: 0};
  int macro_taps [MACROS] = '{default: 0};
  logic macro_enable [MACROS][HISTORY];
  logic macro_write [MACROS][HISTORY];
  logic [7:0] macro_address [MACROS][HISTORY];
  string strays [$];

  // Drop the escapes of a flattened netlist, whose cells keep their paths as one escaped name
  function automatic string plain(input string path);
    string text;
    text = "";
    for (int at = 0; at < path.len(); at++)
      if (path[at] != "\\" && path[at] != " ") text = {text, path.substr(at, at)};
    return text;
  endfunction

  function automatic bit contains(input string path, input string name);
    string key;
    key = {".", name, "."};
    for (int at = 0; at + key.len() <= path.len(); at++)
      if (path.substr(at, at + key.len() - 1) == key) return 1'b1;
    return 1'b0;
  endfunction

  // Take the gate or macro from a tap's instance path, or -1 for one that is not listed
  function automatic int gate_of(input string path);
    for (int gate = 0; gate < GATES; gate++)
      if (contains(plain(path), name_of(gate))) return gate;
    return -1;
  endfunction

  function automatic int macro_of(input string path);
    for (int macro = 0; macro < MACROS; macro++)
      if (contains(plain(path), macro_name_of(macro))) return macro;
    return -1;
  endfunction

endpackage

// Count the pulses of one gated clock
module cde_clock_tap (
  input wire GCLK
);

  int gate = -1;

  initial begin
    gate = cde_clock_pkg::gate_of($sformatf("%m"));
    if (gate < 0) cde_clock_pkg::strays.push_back($sformatf("%m"));
    else cde_clock_pkg::taps[gate]++;
  end

  always @(posedge GCLK)
    if (gate >= 0) begin
      cde_clock_pkg::pulses[gate]++;
      if (GCLK !== 1'b1) cde_clock_pkg::unknown[gate]++;
    end

endmodule

// Follow the pins of one SRAM macro
module cde_macro_tap (
  input wire       enable,
  input wire       write,
  input wire [7:0] address
);

  int macro = -1;

  initial begin
    macro = cde_clock_pkg::macro_of($sformatf("%m"));
    if (macro < 0) cde_clock_pkg::strays.push_back($sformatf("%m"));
    else cde_clock_pkg::macro_taps[macro]++;
  end

  // Keep what the next core edge takes, by the number of that edge
  always @(negedge cde_tb.clk)
    if (macro >= 0) begin
      int slot;
      slot = (cde_tb.core_cycle + 1) % cde_clock_pkg::HISTORY;
      cde_clock_pkg::macro_enable[macro][slot] = enable;
      cde_clock_pkg::macro_write[macro][slot] = write;
      cde_clock_pkg::macro_address[macro][slot] = address;
    end

endmodule

// Judge every gate a few edges late, on the falling edge of clk
module cde_clock_check (
  input logic clk,
  input logic rst_n,
  input logic spec_valid,
  input logic spec_sof,
  input int   lanes,
  input int   cd_passes,
  input int   dgd_passes
);

  import cde_clock_pkg::*;

  localparam int LANE_EXTRA = 16;
  localparam int STRIP_EDGES = 1033;
  localparam int PASS_EDGES = 14;
  localparam int SHIFT_EDGES = 9;
  localparam int RUN_RESULT_EDGES = 5;
  localparam int CAP_READS = 256;
  localparam int CAP_READ_STEP = 4;
  localparam int PILOT_READS = 64;
  localparam int PILOT_READ_STEP = 16;
  localparam int BANK_WRITES = 256;
  localparam int PASS_READS = 256;
  localparam int LAST_BEAT = 255;
  localparam int LAST_ADDRESS = 255;

  // Latencies from the SRAM pins to the strobes they stand for, in core edges
  localparam int LOOKAHEAD = 2;
  localparam int PASS_END_DELAY = 10;
  localparam int ARM_DELAY = 2;
  localparam int HOLD_DELAY = 2;
  localparam int QUIET_EDGES = 66;

  // Follow the core reset synchroniser from the pin
  // The reset acts on edge E when rst_n was low at edge E-3. The bench moves rst_n up to 0.51
  // cycles after an edge, past the falling edge, so rst_n is sampled on the rising edge. Edges are
  // counted rather than the history started unknown, because a two-state simulator starts it at
  // random.
  logic [3:0] rst_n_history = '0;
  int rising_edges = 0;

  always @(posedge clk) begin
    rst_n_history = {rst_n_history[2:0], rst_n};
    rising_edges++;
  end

  // Edges kept for the look back and ahead, by edge number
  int unsigned edge_pulses [HISTORY][GATES];
  bit edge_unknown [HISTORY][GATES];
  logic edge_reset [HISTORY] = '{default: 1'bx};
  logic edge_valid [HISTORY] = '{default: 1'b0};
  logic edge_sof [HISTORY] = '{default: 1'b0};
  int cycle = 0;

  // What the judged edge takes
  logic at_valid;
  logic at_sof;
  bit at_arm;
  bit at_strip_start;
  bit at_sweep_start;
  bit at_pass_done;
  bit at_peak_done;
  bit at_reserve;
  bit at_hold;
  bit at_cap_read;
  bit at_pilot_read;
  bit [3:0] at_bank_write;
  bit [3:0] at_bank_read;

  // Edges set ahead by earlier strobes
  int chain_arm_edge = 0;
  int quiet_edge = 0;
  int strip_close_edge = 0;
  int hold_edge = 0;
  int pending_runs = 0;
  int strip_writes = 0;

  // Pulses of the judged edge
  int unsigned counted [GATES] = '{default: 0};
  int unsigned counted_unknown [GATES] = '{default: 0};
  int unsigned pulsed [GATES] = '{default: 0};
  bit settled = 1'b0;
  int groups = -1;
  int hold_gates = 0;
  bit sized = 1'b0;

  // Counts per run, a run being one arm of capture, and on start-up and reset edges
  int unsigned run_counts [int];
  int unsigned reset_counts [GATES] = '{default: 0};
  int runs = 0;
  int first_open = 0;
  bit run_cut [int];
  bit run_held [int];
  int runs_checked = 0;

  // Capture, followed from the spectra pins and the arm strobe
  typedef enum {CAPTURE_UNKNOWN, CAPTURE_IDLE, CAPTURE_WAITING, CAPTURE_FILLING} capture_state_t;
  capture_state_t capture_state = CAPTURE_UNKNOWN;
  logic beat_valid = 1'b0;
  logic beat_sof = 1'b0;
  int beat_count = 0;
  bit write_next = 1'b0;
  int write_run = -1;
  int capture_run = -1;
  int armed_cycle = 0;
  int stored [int];

  // Strip window
  bit strip_open = 1'b0;
  int strip_run = -1;
  int strip_start_cycle = 0;
  int strip_length = 0;
  int last_cap_read = 0;
  int last_pilot_read = 0;
  int cap_reads [int];
  int pilot_reads [int];
  int bank_writes [int];

  // Sweeps
  int sweep_run = -1;
  int reservations = 0;
  bit sweep_active = 1'b0;
  bit sweep_dgd = 1'b0;
  bit next_dgd = 1'b0;
  int sweep_start_cycle = 0;
  int passes_seen = 0;
  int pass_left = 0;
  int pass_cycle = 0;
  int sweep_pulses = 0;
  int sweep_hold_pulses = 0;
  int shift_left = 0;
  int read_burst = 0;
  int read_start = 0;
  int lane_burst = 0;
  int lane_start = 0;
  bit lane_dgd = 1'b0;
  int reserves [int];
  int sweep_ends [int];
  int holds [int];

  function automatic int passes(input bit dgd);
    return dgd ? dgd_passes : cd_passes;
  endfunction

  function automatic string sweep_name(input bit dgd);
    return dgd ? "DGD" : "CD";
  endfunction

  // Name the lane group gates in every failure of theirs, since make gate-mutants looks for a gate name
  function automatic string lane_gates();
    return $sformatf("lane groups %s to %s", name_of(0), name_of(groups - 1));
  endfunction

  function automatic void fail(input string reason);
    cde_tb.fail({"clocks: ", reason});
  endfunction

  // Compare one gate with its rule, and count its pulse for a run, or for reset when run < 0
  function automatic void judge(input int gate, input bit expected, input string rule, input int run);
    if (pulsed[gate] > 1)
      fail($sformatf("%s pulsed %0d times in core cycle %0d", name_of(gate), pulsed[gate], cycle));
    else if (pulsed[gate] != expected)
      fail($sformatf("%s %s in core cycle %0d, %s", name_of(gate), expected ? "stood still" : "pulsed", cycle, rule));
    count(gate, run);
  endfunction

  function automatic void count(input int gate, input int run);
    if (run < 0) reset_counts[gate] += pulsed[gate];
    else run_counts[run * GATES + gate] += pulsed[gate];
  endfunction

  function automatic int unsigned run_count(input int run, input int gate);
    return run_counts.exists(run * GATES + gate) ? run_counts[run * GATES + gate] : 0;
  endfunction

  function automatic void known(input logic value, input string what);
    if ($isunknown(value)) fail($sformatf("%s is unknown in core cycle %0d", what, cycle));
  endfunction

  // Find every gate on the first edge
  function automatic void find_gates();
    foreach (strays[i]) fail($sformatf("%s is not one of the clock gates or SRAM macros checked", strays[i]));
    for (int gate = CAPTURE; gate < LANE_HOLD; gate++) begin
      if (taps[gate] == 0) fail($sformatf("clock gate %s was not found", name_of(gate)));
      if (taps[gate] > 1) fail($sformatf("%0d clock gates are named %s", taps[gate], name_of(gate)));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_taps[macro] == 0) fail($sformatf("SRAM macro %s was not found", macro_name_of(macro)));
      if (macro_taps[macro] > 1) fail($sformatf("%0d SRAM macros are named %s", macro_taps[macro], macro_name_of(macro)));
    end
    groups = 0;
    while (groups < MOST_GROUPS && taps[groups] == 1) groups++;
    for (int group = groups; group < MOST_GROUPS; group++)
      if (taps[group] != 0) fail($sformatf("clock gate %s found without the groups before it", name_of(group)));
    if (groups == 0) fail("no clock gate of a lane group was found");
    hold_gates = 0;
    while (hold_gates < MOST_LANES && taps[LANE_HOLD + hold_gates] == 1) hold_gates++;
    for (int lane = hold_gates; lane < MOST_LANES; lane++)
      if (taps[LANE_HOLD + lane] != 0)
        fail($sformatf("clock gate %s found without the lanes before it, or twice", name_of(LANE_HOLD + lane)));
    cde_tb.note($sformatf("clocks: watching %0d gates, %0d of them lane groups and %0d lane hold registers",
                          LANE_HOLD - MOST_GROUPS + groups + hold_gates, groups, hold_gates));
  endfunction

  // Mark the runs that a core reset cut short
  function automatic void cut_runs();
    for (int run = first_open; run < runs; run++)
      if (!run_held.exists(run)) begin
        run_cut[run] = 1'b1;
        cde_tb.note($sformatf("clocks: run %0d cut by a core reset", run));
      end
    first_open = runs;
  endfunction

  // Take the pulses of this edge and the pins of the next, then judge the edge LOOKAHEAD back
  always @(negedge clk) begin
    int now;
    now = cde_tb.core_cycle;
    foreach (pulses[gate]) begin
      edge_pulses[now % HISTORY][gate] = pulses[gate] - counted[gate];
      edge_unknown[now % HISTORY][gate] = unknown[gate] != counted_unknown[gate];
      counted[gate] = pulses[gate];
      counted_unknown[gate] = unknown[gate];
    end
    edge_reset[now % HISTORY] = rising_edges < 4 ? 1'bx : !rst_n_history[3];
    edge_valid[(now + 1) % HISTORY] = spec_valid;
    edge_sof[(now + 1) % HISTORY] = spec_sof;
    if (now > LOOKAHEAD) judge_edge(now - LOOKAHEAD);
  end

  function automatic bit pulsed_at(input int at, input int gate);
    return edge_pulses[at % HISTORY][gate] != 0;
  endfunction

  function automatic bit reset_at(input int at);
    return edge_reset[at % HISTORY] === 1'b1;
  endfunction

  function automatic bit read_at(input int at, input int macro);
    if (at < 1) return 1'b0;
    return macro_enable[macro][at % HISTORY] === 1'b1 && macro_write[macro][at % HISTORY] === 1'b0;
  endfunction

  function automatic bit written_at(input int at, input int macro);
    return macro_enable[macro][at % HISTORY] === 1'b1 && macro_write[macro][at % HISTORY] === 1'b1;
  endfunction

  function automatic logic [7:0] address_at(input int at, input int macro);
    return macro_address[macro][at % HISTORY];
  endfunction

  // A pass ends ten edges after the banks read its last address
  // A core reset on any of these edges clears the token. A reset on the pass end itself still lets
  // the hold registers load there, so their rule asks with first_back 1.
  function automatic bit pass_end_at(input int at, input int first_back = 0);
    if (at <= PASS_END_DELAY || !read_at(at - PASS_END_DELAY, BANK0_MACRO)) return 1'b0;
    if (address_at(at - PASS_END_DELAY, BANK0_MACRO) !== 8'(LAST_ADDRESS)) return 1'b0;
    for (int back = first_back; back <= PASS_END_DELAY; back++)
      if (reset_at(at - back)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void judge_edge(input int at);
    logic reset_now;
    bit expected;
    string rule;
    int lanes_pulsed;
    bit cap_write;
    bit sweep_closing;

    cycle = at;
    foreach (pulsed[gate]) pulsed[gate] = edge_pulses[at % HISTORY][gate];
    reset_now = edge_reset[at % HISTORY];

    // Strobes that the SRAM pins show
    at_valid = edge_valid[at % HISTORY];
    at_sof = edge_sof[at % HISTORY];
    at_cap_read = read_at(at, CAP_X_MACRO);
    at_pilot_read = macro_enable[PILOT_MACRO][at % HISTORY] === 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      at_bank_write[bank] = written_at(at, BANK0_MACRO + bank);
      at_bank_read[bank] = read_at(at, BANK0_MACRO + bank);
    end
    at_strip_start = !strip_open && read_at(at + 1, CAP_X_MACRO);
    at_sweep_start = read_at(at + 1, BANK0_MACRO) && !read_at(at, BANK0_MACRO);
    at_reserve = read_at(at + 2, BANK0_MACRO) && !read_at(at + 1, BANK0_MACRO);
    at_pass_done = pass_end_at(at);
    at_hold = at == hold_edge;

    if (cycle == 1) find_gates();
    if (!sized && lanes > 0) begin
      sized = 1'b1;
      if (groups != (lanes + 3) / 4) fail($sformatf("%0d lane group gates found for %0d lanes", groups, lanes));
      if (hold_gates != lanes) fail($sformatf("%0d lane hold register gates found for %0d lanes", hold_gates, lanes));
    end

    // Before the reset synchroniser holds, every gate may pulse or go unknown
    if (at < 4 || $isunknown(reset_now)) begin
      foreach (pulsed[gate]) count(gate, -1);

    end else begin

      // no gate goes unknown once the reset has acted
      if (settled)
        foreach (pulsed[gate])
          if (edge_unknown[at % HISTORY][gate])
            fail($sformatf("%s went unknown in core cycle %0d", name_of(gate), cycle));

      // take a new sweep run at the CD reservation, before the lanes and the result are counted
      if (!reset_now && at_reserve) begin
        reservations++;
        if (reservations % 2 == 1) sweep_run = strip_run;
      end

      // Lane groups: all together, one burst per sweep, every edge while the reset acts
      if (reset_now) begin
        for (int group = 0; group < groups; group++) judge(group, 1'b1, "while the core reset acts", -1);
        if (lane_burst != 0)
          cde_tb.note($sformatf("clocks: %s lane burst from core cycle %0d cut by a core reset after %0d pulses",
                                sweep_name(lane_dgd), lane_start, lane_burst));
        lane_burst = 0;
        lane_dgd = 1'b0;
      end else begin
        lanes_pulsed = 0;
        for (int group = 0; group < groups; group++) begin
          if (pulsed[group] > 1)
            fail($sformatf("%s pulsed %0d times in core cycle %0d", name_of(group), pulsed[group], cycle));
          lanes_pulsed += pulsed[group];
        end
        if (lanes_pulsed != 0 && lanes_pulsed != groups)
          fail($sformatf("%0d of the %s pulsed in core cycle %0d", lanes_pulsed, lane_gates(), cycle));
        if (lanes_pulsed != 0) begin
          if (cd_passes == 0)
            fail($sformatf("%s pulsed in core cycle %0d, before the bench read PARAM", lane_gates(), cycle));
          if (lane_burst == 0) lane_start = cycle;
          lane_burst++;
          if (lane_burst > PASS_READS * passes(lane_dgd) + LANE_EXTRA)
            fail($sformatf("%s still pulsing %0d edges after core cycle %0d, a %s sweep pulses them %0d times",
                           lane_gates(), lane_burst, lane_start, sweep_name(lane_dgd),
                           PASS_READS * passes(lane_dgd) + LANE_EXTRA));
          for (int group = 0; group < groups; group++) count(group, sweep_run);
        end else if (lane_burst != 0) begin
          if (lane_burst != PASS_READS * passes(lane_dgd) + LANE_EXTRA)
            fail($sformatf("%s pulsed %0d times from core cycle %0d, a %s sweep pulses them %0d times",
                           lane_gates(), lane_burst, lane_start, sweep_name(lane_dgd),
                           PASS_READS * passes(lane_dgd) + LANE_EXTRA));
          lane_burst = 0;
          lane_dgd = !lane_dgd;
        end
      end

      // Strip: every edge from the start strobe to the edge that clears done
      if (reset_now) begin
        judge(STRIP, 1'b1, "while the core reset acts", -1);
        if (strip_open)
          cde_tb.note($sformatf("clocks: strip window from core cycle %0d cut by a core reset after %0d edges",
                                strip_start_cycle, strip_length));
        strip_open = 1'b0;
      end else begin
        if (at_strip_start) begin
          strip_open = 1'b1;
          strip_run = capture_run;
          strip_start_cycle = cycle;
          strip_length = 0;
          last_cap_read = 0;
          last_pilot_read = 0;
          strip_writes = 0;
          strip_close_edge = 0;
          cap_reads[strip_run] = 0;
          pilot_reads[strip_run] = 0;
          for (int bank = 0; bank < 4; bank++) bank_writes[strip_run * 4 + bank] = 0;
        end
        if (strip_open) begin
          judge(STRIP, 1'b1, $sformatf("in the strip window from core cycle %0d", strip_start_cycle), strip_run);
          strip_length++;
          if (strip_length > STRIP_EDGES)
            fail($sformatf("%s window from core cycle %0d is still open after %0d edges", name_of(STRIP),
                           strip_start_cycle, STRIP_EDGES));
        end else begin
          judge(STRIP, 1'b0, "outside a strip window", -1);
        end
      end

      // Peak search: the sweep start, then 14 edges from each pass end and 15 from the last
      sweep_closing = 1'b0;
      if (reset_now) begin
        judge(PEAK, 1'b1, "while the core reset acts", -1);
        if (sweep_active)
          cde_tb.note($sformatf("clocks: %s sweep from core cycle %0d cut by a core reset after %0d passes",
                                sweep_name(sweep_dgd), sweep_start_cycle, passes_seen));
        sweep_active = 1'b0;
        next_dgd = 1'b0;
        pass_left = 0;
      end else begin
        expected = 1'b0;
        rule = "outside a sweep start and the windows of its passes";
        if (at_sweep_start) begin
          if (cd_passes == 0) fail($sformatf("a sweep started in core cycle %0d, before the bench read PARAM", cycle));
          if (sweep_active)
            fail($sformatf("a sweep started in core cycle %0d before the %s sweep from core cycle %0d ended",
                           cycle, sweep_name(sweep_dgd), sweep_start_cycle));
          sweep_active = 1'b1;
          sweep_dgd = next_dgd;
          next_dgd = !next_dgd;
          sweep_start_cycle = cycle;
          passes_seen = 0;
          sweep_pulses = 0;
          sweep_hold_pulses = 0;
          expected = 1'b1;
          rule = "at a sweep start";
        end
        if (at_pass_done) begin
          if (!sweep_active) fail($sformatf("a pass ended in core cycle %0d outside a sweep", cycle));
          passes_seen++;
          if (passes_seen > passes(sweep_dgd))
            fail($sformatf("pass %0d of a %s sweep ended in core cycle %0d", passes_seen, sweep_name(sweep_dgd), cycle));
          pass_left = passes_seen == passes(sweep_dgd) ? PASS_EDGES + 1 : PASS_EDGES;
          pass_cycle = cycle;
        end
        if (pass_left > 0) begin
          expected = 1'b1;
          rule = $sformatf("in the window of the pass that ended in core cycle %0d", pass_cycle);
          pass_left--;
          sweep_closing = pass_left == 0 && passes_seen == passes(sweep_dgd);
        end
        judge(PEAK, expected, rule, sweep_run);
        if (expected) sweep_pulses++;
        if (sweep_closing && sweep_dgd) hold_edge = cycle + HOLD_DELAY;
        if (sweep_closing) begin
          if (sweep_pulses != 1 + PASS_EDGES * passes(sweep_dgd) + 1)
            fail($sformatf("%s pulsed %0d times in the %s sweep from core cycle %0d", name_of(PEAK), sweep_pulses,
                           sweep_name(sweep_dgd), sweep_start_cycle));
          if (sweep_hold_pulses != (1 + SHIFT_EDGES) * passes(sweep_dgd))
            fail($sformatf("%s pulsed %0d times in the %s sweep from core cycle %0d", name_of(LANE_HOLD),
                           sweep_hold_pulses, sweep_name(sweep_dgd), sweep_start_cycle));
          cde_tb.note($sformatf("clocks: run %0d %s sweep from core cycle %0d, %0d passes, %0d peak search pulses, %0d hold pulses a lane",
                                sweep_run, sweep_name(sweep_dgd), sweep_start_cycle, passes_seen, sweep_pulses,
                                sweep_hold_pulses));
          sweep_active = 1'b0;
        end
      end

      // Lane hold registers: every lane loads on a pass end and shifts on the nine edges after it
      // Their enable has no reset term, so a reset edge passes only a load or shift taken before it.
      if (!settled) begin
        for (int lane = 0; lane < hold_gates; lane++) count(LANE_HOLD + lane, -1);
      end else begin
        if (reset_now) begin
          expected = shift_left > 0 || pass_end_at(at, 1);
          rule = expected ? "on a reset edge that takes a hold load or shift" : "on a reset edge with no hold load or shift";
          shift_left = 0;
        end else begin
          expected = at_pass_done || shift_left > 0;
          rule = expected ? $sformatf("on the pass end in core cycle %0d or the nine shifts after it", pass_cycle)
                          : "outside a pass end and the nine shifts after it";
          if (at_pass_done) shift_left = SHIFT_EDGES;
          else if (shift_left > 0) shift_left--;
          if (sweep_active) sweep_hold_pulses += pulsed[LANE_HOLD];
        end
        for (int lane = 0; lane < hold_gates; lane++)
          judge(LANE_HOLD + lane, expected, rule, reset_now ? -1 : sweep_run);
      end

      // Result queue: reservations, sweep ends and the records hold, each a single edge
      at_peak_done = sweep_closing;
      if (reset_now) begin
        judge(RESULT, 1'b1, "while the core reset acts", -1);
      end else begin
        expected = at_reserve | at_peak_done | at_hold;
        judge(RESULT, expected, expected ? "at a reservation, sweep end or records hold"
                                         : "outside a reservation, sweep end or records hold", sweep_run);
        if (sweep_run >= 0) begin
          if (at_reserve) reserves[sweep_run]++;
          if (at_peak_done) sweep_ends[sweep_run]++;
          if (at_hold) holds[sweep_run]++;
        end
        if (at_hold) begin
          if (sweep_run < 0 || reserves[sweep_run] != 2 || sweep_ends[sweep_run] != 2 || holds[sweep_run] != 1 ||
              run_count(sweep_run, RESULT) != RUN_RESULT_EDGES)
            fail($sformatf("%s pulsed %0d times in run %0d, %0d reservations, %0d sweep ends and %0d holds",
                           name_of(RESULT), run_count(sweep_run, RESULT), sweep_run, reserves[sweep_run],
                           sweep_ends[sweep_run], holds[sweep_run]));
          run_held[sweep_run] = 1'b1;
          if (pending_runs > 0) pending_runs--;
          first_open = sweep_run + 1;
          if (!run_cut.exists(sweep_run)) runs_checked++;
          cde_tb.note($sformatf("clocks: run %0d records held, %0d result queue pulses", sweep_run,
                                run_count(sweep_run, RESULT)));
        end
      end

      // The rest hold their enable registers unknown until the first reset edge clears them
      if (!settled) begin
        for (int gate = CAPTURE; gate < STRIP; gate++) count(gate, -1);

      end else begin

        // Capture stage: every edge from the one after the arm strobe through the store of the last beat
        expected = capture_state == CAPTURE_WAITING || capture_state == CAPTURE_FILLING;
        judge(CAPTURE, expected, expected ? $sformatf("while capture is armed from core cycle %0d", armed_cycle)
                                          : "while capture is not armed", capture_run);

        // Check the SRAM pins
        for (int macro = 0; macro < MACROS; macro++) begin
          known(macro_enable[macro][at % HISTORY], $sformatf("%s's enable", macro_name_of(macro)));
          if (macro_enable[macro][at % HISTORY] === 1'b1) begin
            known(macro_write[macro][at % HISTORY], $sformatf("%s's write enable", macro_name_of(macro)));
            if (^macro_address[macro][at % HISTORY] === 1'bx)
              fail($sformatf("%s's address is unknown in core cycle %0d", macro_name_of(macro), cycle));
          end
        end

        // Capture memories: the writes of the stored beats and the strip's reads, on both together
        cap_write = write_next;
        if (written_at(at, CAP_X_MACRO) != cap_write || written_at(at, CAP_Y_MACRO) != cap_write)
          fail($sformatf("the capture memories were %s in core cycle %0d, %s", cap_write ? "not written" : "written",
                         cycle, cap_write ? "two edges after the pins took a stored beat" : "without a stored beat"));
        if (read_at(at, CAP_Y_MACRO) != at_cap_read)
          fail($sformatf("the capture memories differ in their reads in core cycle %0d", cycle));
        expected = cap_write | at_cap_read;
        rule = cap_write ? $sformatf("at the write of a beat of run %0d", write_run)
             : at_cap_read ? "at a strip read" : "with neither a write nor a read";
        judge(CAP_X, expected, rule, cap_write ? write_run : strip_run);
        judge(CAP_Y, expected, rule, cap_write ? write_run : strip_run);
        if (at_cap_read) begin
          if (!strip_open) fail($sformatf("the capture memories were read in core cycle %0d, outside a strip window", cycle));
          else begin
            if (last_cap_read != 0 && cycle - last_cap_read != CAP_READ_STEP)
              fail($sformatf("the capture memories were read in core cycles %0d and %0d", last_cap_read, cycle));
            last_cap_read = cycle;
            cap_reads[strip_run]++;
            if (address_at(at, CAP_X_MACRO) === 8'(LAST_ADDRESS)) chain_arm_edge = cycle + ARM_DELAY;
          end
        end

        // Pilot memory: the strip's reads
        judge(PILOT, at_pilot_read, at_pilot_read ? "at a strip read" : "without a read", strip_run);
        if (at_pilot_read) begin
          if (!strip_open) fail($sformatf("the pilot memory was read in core cycle %0d, outside a strip window", cycle));
          else begin
            if (last_pilot_read != 0 && cycle - last_pilot_read != PILOT_READ_STEP)
              fail($sformatf("the pilot memory was read in core cycles %0d and %0d", last_pilot_read, cycle));
            last_pilot_read = cycle;
            pilot_reads[strip_run]++;
          end
        end

        // Banks: the strip's writes and the sweeps' reads, every bank read on the same edges
        for (int bank = 0; bank < 4; bank++) begin
          expected = at_bank_write[bank] | at_bank_read[bank];
          judge(BANK0 + bank, expected, at_bank_write[bank] ? "at a strip write" : at_bank_read[bank] ? "at a sweep read"
                                        : "with neither a write nor a read", at_bank_write[bank] ? strip_run : sweep_run);
          if (at_bank_read[bank] != at_bank_read[0])
            fail($sformatf("bank %0d and bank 0 differ in their reads in core cycle %0d", bank, cycle));
          if (at_bank_write[bank]) begin
            if (!strip_open) fail($sformatf("bank %0d was written in core cycle %0d, outside a strip window", bank, cycle));
            else begin
              bank_writes[strip_run * 4 + bank]++;
              strip_writes++;
              if (strip_writes == 4 * BANK_WRITES) strip_close_edge = cycle + 1;
            end
          end
        end
        // The lanes start pulsing on the edge before the first bank address launches, two before its read.
        if (at_bank_read[0]) begin
          if (read_burst == 0) begin
            read_start = cycle;
            if (!sweep_active) fail($sformatf("the banks were read in core cycle %0d, outside a sweep", cycle));
            if (lane_burst == 0 || lane_start != cycle - 2)
              fail($sformatf("the banks were first read in core cycle %0d, and the %s started pulsing in %0d",
                             cycle, lane_gates(), lane_burst == 0 ? 0 : lane_start));
          end
          read_burst++;
          if (read_burst > PASS_READS * passes(sweep_dgd))
            fail($sformatf("the banks are still read %0d edges after core cycle %0d, a %s sweep reads them %0d times",
                           read_burst, read_start, sweep_name(sweep_dgd), PASS_READS * passes(sweep_dgd)));
        end else if (read_burst != 0) begin
          if (read_burst != PASS_READS * passes(sweep_dgd))
            fail($sformatf("the banks were read %0d times from core cycle %0d, a %s sweep reads them %0d times",
                           read_burst, read_start, sweep_name(sweep_dgd), PASS_READS * passes(sweep_dgd)));
          read_burst = 0;
        end
      end

      // Close the strip window on the edge after its last bank write, which clears done
      if (!reset_now && strip_open && cycle == strip_close_edge) begin
        if (strip_length != STRIP_EDGES)
          fail($sformatf("%s window from core cycle %0d closed after %0d edges", name_of(STRIP), strip_start_cycle,
                         strip_length));
        if (cap_reads[strip_run] != CAP_READS || pilot_reads[strip_run] != PILOT_READS)
          fail($sformatf("the strip from core cycle %0d read the capture memories %0d times and the pilot memory %0d times",
                         strip_start_cycle, cap_reads[strip_run], pilot_reads[strip_run]));
        for (int bank = 0; bank < 4; bank++)
          if (bank_writes[strip_run * 4 + bank] != BANK_WRITES)
            fail($sformatf("the strip from core cycle %0d wrote bank %0d %0d times", strip_start_cycle, bank,
                           bank_writes[strip_run * 4 + bank]));
        cde_tb.note($sformatf("clocks: run %0d strip from core cycle %0d, %0d edges, %0d capture and %0d pilot reads",
                              strip_run, strip_start_cycle, strip_length, cap_reads[strip_run], pilot_reads[strip_run]));
        strip_open = 1'b0;
      end

      // Follow capture: the pin register, then the frame rules of the interface
      if (reset_now) begin
        if (capture_state == CAPTURE_WAITING || capture_state == CAPTURE_FILLING)
          cde_tb.note($sformatf("clocks: capture armed from core cycle %0d cut by a core reset", armed_cycle));
        capture_state = CAPTURE_IDLE;
        write_next = 1'b0;
      end else begin
        bit armed;
        bit frame_start;
        bit store;
        bit last;
        armed = capture_state == CAPTURE_WAITING || capture_state == CAPTURE_FILLING;
        at_arm = settled && capture_state == CAPTURE_IDLE && pulsed_at(at + 1, CAPTURE) && !reset_at(at + 1) &&
                 (cycle == chain_arm_edge || (cycle >= quiet_edge && pending_runs == 0 && !strip_open));
        frame_start = !at_arm && beat_valid && beat_sof && armed;
        store = frame_start || (!at_arm && beat_valid && capture_state == CAPTURE_FILLING);
        last = !at_arm && beat_valid && !beat_sof && capture_state == CAPTURE_FILLING && beat_count == LAST_BEAT;
        if (at_arm) begin
          capture_state = CAPTURE_WAITING;
          capture_run = runs;
          runs++;
          pending_runs++;
          stored[capture_run] = 0;
          armed_cycle = cycle + 1;
        end else if (frame_start) begin
          capture_state = CAPTURE_FILLING;
          beat_count = 1;
        end else if (last) begin
          capture_state = CAPTURE_IDLE;
        end else if (store) begin
          beat_count++;
        end
        if (store) begin
          stored[capture_run]++;
          write_run = capture_run;
        end
        if (last)
          cde_tb.note($sformatf("clocks: run %0d frame stored, capture armed from core cycle %0d to %0d, %0d beats written",
                                capture_run, armed_cycle, cycle, stored[capture_run]));
        write_next = store;
      end
      beat_valid = reset_now ? 1'b0 : at_valid;
      beat_sof = reset_now ? 1'b0 : at_sof;

      if (reset_now) begin
        cut_runs();
        strip_open = 1'b0;
        read_burst = 0;
        reservations = 0;
        chain_arm_edge = 0;
        strip_close_edge = 0;
        hold_edge = 0;
        pending_runs = 0;
        quiet_edge = cycle + QUIET_EDGES;
        settled = 1'b1;
      end
    end
  endfunction

  // Print the pulses of every gate per run, on start-up and reset edges, and in total
  final begin
    if (!cde_tb.failed) begin
      if (!settled) $display("BENCH FAIL clocks: the core reset never acted");
      else if (runs_checked == 0) $display("BENCH FAIL clocks: no run was checked from capture to records");
      else if (strip_open || sweep_active || lane_burst != 0 || read_burst != 0)
        $display("BENCH FAIL clocks: a strip or sweep window was still open at the end");
    end
    $display("clocks: %0d runs, %0d checked from capture to records, * cut by a core reset", runs, runs_checked);
    for (int gate = 0; gate < GATES; gate++) begin
      string line;
      int unsigned total;
      if (gate >= groups && gate < MOST_GROUPS) continue;
      if (gate >= LANE_HOLD + hold_gates) continue;
      total = reset_counts[gate];
      line = "";
      for (int run = 0; run < runs; run++) begin
        line = {line, $sformatf(" %0d", run_count(run, gate))};
        if (run_cut.exists(run)) line = {line, "*"};
        total += run_count(run, gate);
      end
      $display("clocks: %s runs%s, start-up and reset %0d, total %0d", name_of(gate), line, reset_counts[gate], total);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R cde_clock_tap u_clock_tap (.GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_R cde_clock_tap u_clock_tap (.GCLK(GCLK));
bind fakeram_256x128 cde_macro_tap u_macro_tap (.enable(ce_in), .write(we_in), .address(addr_in));
bind fakeram_256x64 cde_macro_tap u_macro_tap (.enable(ce_in), .write(we_in), .address(addr_in));
bind fakeregfile_64x64 cde_macro_tap u_macro_tap (.enable(ren_in), .write(1'b0), .address({2'b00, raddr_in}));
bind cde_tb cde_clock_check u_clock_check (
  .clk        (clk),
  .rst_n      (rst_n_in),
  .spec_valid (spec_valid_in),
  .spec_sof   (spec_sof_in),
  .lanes      (lanes),
  .cd_passes  (cd_passes),
  .dgd_passes (dgd_passes)
);
