// Result port ready patterns

`timescale 1ns/1ps

package cde_ready_pkg;

  localparam int DEPTH = 4;
  localparam int CD = 0;
  localparam int DGD = 1;

  // Result unit as its checker counts it
  int checkers = 0;
  int queued = 0;
  int reserved = 0;
  int most_queued = 0;
  int full_edges = 0;
  int reservations = 0;
  int writes = 0;
  int takes = 0;
  int room_checks = 0;
  int last_reserve_edge = -1;
  int last_reserve_kind = CD;
  int last_write_edge = -1;
  int sweep_edges [2] = '{0, 0};
  int write_takes [DEPTH + 1] = '{default: 0};

  function automatic string sweep_name(input int kind);
    return kind == DGD ? "DGD" : "CD";
  endfunction

endpackage

// Count the records and reservations of the result unit from its ports
module cde_ready_check
  import cde_ready_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        res_ready,
  input logic        queue_reserve,
  input logic        peak_done,
  input logic        queue_room,
  input logic        res_valid,
  input logic [63:0] res_data
);

  int edge_count = 0;
  bit reset_seen = 1'b0;
  bit holding = 1'b0;
  logic [63:0] held_data = '0;

  function automatic void fail(input string reason);
    cde_tb.fail({"ready: ", reason});
  endfunction

  initial checkers++;

  // Judge each edge on the values it samples
  always @(posedge clk) begin
    bit take;
    int kind;
    edge_count++;

    // empty the count while the reset acts
    if (rst === 1'b1) begin
      if (res_valid !== 1'b0) fail($sformatf("res_valid is %b at core cycle %0d while the reset acts", res_valid, edge_count));
      if (reset_seen && (queued != 0 || reserved != 0))
        cde_tb.note($sformatf("ready: core reset drops %0d queued and %0d reserved entries", queued, reserved));
      reset_seen = 1'b1;
      queued = 0;
      reserved = 0;
      reservations = 0;
      holding = 1'b0;

    end else if (reset_seen) begin
      if ($isunknown({rst, res_valid, res_ready, queue_reserve, peak_done, queue_room}))
        fail($sformatf("a port of the result unit is unknown at core cycle %0d", edge_count));
      take = res_valid && res_ready;

      // offer exactly while records are queued, and hold it until taken
      if (holding && !res_valid)
        fail($sformatf("res_valid fell at core cycle %0d before record %h was taken", edge_count, held_data));
      if (holding && res_data !== held_data)
        fail($sformatf("res_data changed from %h to %h at core cycle %0d while res_ready was low", held_data,
                       res_data, edge_count));
      if (res_valid && queued == 0)
        fail($sformatf("record %h offered at core cycle %0d with no record queued", res_data, edge_count));
      if (!res_valid && queued > 0)
        fail($sformatf("res_valid low at core cycle %0d with %0d records queued", edge_count, queued));

      // room may be claimed only for two more entries
      if (queue_room && queued + reserved > DEPTH - 2)
        fail($sformatf("queue_room high at core cycle %0d with %0d records queued and %0d entries reserved",
                       edge_count, queued, reserved));

      // count the records written and taken
      if (peak_done) begin
        if (reserved < 2)
          fail($sformatf("records written at core cycle %0d with %0d entries reserved", edge_count, reserved));
        kind = last_reserve_kind;
        if (sweep_edges[kind] == 0) sweep_edges[kind] = edge_count - last_reserve_edge;
        if (take) write_takes[queued]++;
        writes++;
        last_write_edge = edge_count;
      end
      if (take) takes++;
      queued = queued - int'(take) + 2 * int'(peak_done);
      reserved = reserved - 2 * int'(peak_done);
      if (queued > DEPTH)
        fail($sformatf("%0d records queued at core cycle %0d, the queue holds %0d", queued, edge_count, DEPTH));

      // check the room at every reservation
      if (queue_reserve) begin
        kind = reservations % 2 == 0 ? CD : DGD;
        room_checks++;
        if (queued + reserved + 2 > DEPTH)
          fail($sformatf("%s sweep reserved two entries at core cycle %0d with %0d records queued and %0d reserved",
                         sweep_name(kind), edge_count, queued, reserved));
        reserved += 2;
        reservations++;
        last_reserve_edge = edge_count;
        last_reserve_kind = kind;
      end
      if (reserved < 0 || reserved > DEPTH)
        fail($sformatf("%0d entries reserved at core cycle %0d", reserved, edge_count));

      if (queued > most_queued) most_queued = queued;
      if (queued == DEPTH) full_edges++;
      holding = res_valid && !res_ready;
      held_data = res_data;
    end
  end

endmodule

// Drive res_ready through the bench's ready modes and judge what each pattern reached
module cde_ready_drive
  import cde_ready_pkg::*;
(
  input logic clk
);

  // The bench's ready modes
  localparam int ALWAYS = 0;
  localparam int HOLD = 1;
  localparam int ALLOW = 2;

  // Pattern timing in core cycles
  // A release every 8,000 cycles leaves records of one run queued when each sweep of the next run
  // could start, so both sweeps wait for room. FILL outlasts the strip and both sweeps of run 0, so
  // the queue is full when the toggle or steady pattern starts.
  localparam int FULL_HOLD = 8000;
  localparam int FILL = 20000;
  localparam int GAP_SHORTEST = 2000;
  localparam int GAP_LONGEST = 6000;
  localparam int STRIP = 1024;
  localparam int STALL = 1000;
  localparam int AIM_CLEAR = 3;

  string pattern = "";
  string test_name = "workload";
  string case_names [2] = '{"workload", ""};
  int seed = 1;
  bit [31:0] random_state = 32'h1;
  int records_total = 0;
  bit judged = 1'b0;

  // Port view, from the records that the bench takes
  int seen_records = 0;
  int last_take = -10;
  int back_to_back = 0;
  int alternate = 0;
  int longest_back_to_back = 0;
  int longest_alternate = 0;

  // Pattern state
  bit releasing = 1'b0;
  int release_end = 0;
  int fill_end = -1;
  int next_pulse = 0;
  int aims [$];
  int aimed [2] = '{0, 0};
  int segment_end = 0;
  int segment_percent = 0;

  // Sweep waits
  int seen_reservations = 0;
  int seen_reserve_edge = -1;
  int cd_stalls = 0;
  int dgd_stalls = 0;
  int longest_wait [2] = '{0, 0};

  function automatic void fail(input string reason);
    cde_tb.fail({"ready: ", reason});
  endfunction

  function automatic void note(input string text);
    cde_tb.note({"ready: ", text});
  endfunction

  function automatic int draw(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic int case_runs(input string name);
    logic [15:0] config_words [0:9];
    config_words[0] = 'x;
    $readmemh({"tests/cases/", name, "/config.hex"}, config_words);
    if ($isunknown(config_words[0])) begin
      fail($sformatf("tests/cases/%s/config.hex cannot be read", name));
      return 0;
    end
    return int'(config_words[0][7:4]) + 1;
  endfunction

  function automatic void set_ready(input bit high);
    cde_tb.ready_mode = high ? ALWAYS : HOLD;
  endfunction

  // Read the pattern and the records that the run must take
  initial begin
    if (!$value$plusargs("pattern=%s", pattern)) pattern = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_names[0]));
    void'($value$plusargs("case2=%s", case_names[1]));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h9E37_79B9;
    else random_state = 32'h9E37_79B8;
    case (pattern)
      "full", "single", "toggle", "steady", "random": ;
      default: fail($sformatf("+pattern=%s names no ready pattern (full, single, toggle, steady, random)", pattern));
    endcase
    if (test_name != "cases") fail($sformatf("ready patterns run with +test=cases, not %s", test_name));
    foreach (case_names[i]) if (case_names[i] != "") records_total += 4 * case_runs(case_names[i]);
    note($sformatf("pattern %s, %0d records to take", pattern, records_total));
  end

  // Follow the port and set res_ready for the edge after next
  // The bench turns its ready mode into res_ready on the next edge, and the block samples it on the
  // edge after that, so each decision here is for edge now + 2.
  always @(negedge clk) begin
    int now;
    int target;
    bit took;
    now = cde_tb.core_cycle;
    target = now + 2;
    took = cde_tb.received.size() > seen_records;
    seen_records = cde_tb.received.size();

    // count back-to-back takes and takes on every other edge
    if (took) begin
      back_to_back = (now == last_take + 1) ? back_to_back + 1 : 1;
      alternate = (now == last_take + 2) ? alternate + 1 : 1;
      if (back_to_back > longest_back_to_back) longest_back_to_back = back_to_back;
      if (alternate > longest_alternate) longest_alternate = alternate;
      last_take = now;
    end

    follow_reservations(now);
    if (fill_end < 0 && cde_tb.frames_completed > 0) fill_end = cde_tb.last_beat_cycle + FILL;

    case (pattern)
      "full": drive_full(now);
      "single": drive_single(target);
      "toggle": set_ready(fill_end >= 0 && target > fill_end && target % 2 == 0);
      "steady": set_ready(fill_end >= 0 && target > fill_end);
      "random": drive_random(target);
      default: set_ready(1'b0);
    endcase

    if (!judged && records_total > 0 && cde_tb.records_expected >= records_total) judge();
  end

  // Note each reservation and how long its sweep waited for room
  // A CD sweep may start once the strip has read its frame, and a DGD sweep right after the CD
  // sweep's records, so the wait is counted from those edges.
  function automatic void follow_reservations(input int now);
    int wait_edges;
    int kind;
    if (reservations == seen_reservations && last_reserve_edge == seen_reserve_edge) return;
    seen_reservations = reservations;
    seen_reserve_edge = last_reserve_edge;
    kind = last_reserve_kind;
    if (kind == CD) wait_edges = last_reserve_edge - STRIP - (cde_tb.last_beat_cycle > last_write_edge ?
                                                              cde_tb.last_beat_cycle : last_write_edge);
    else wait_edges = last_reserve_edge - last_write_edge;
    if (wait_edges > longest_wait[kind]) longest_wait[kind] = wait_edges;
    if (wait_edges >= STALL) begin
      if (kind == CD) cd_stalls++;
      else dgd_stalls++;
    end
    note($sformatf("%s reservation at core cycle %0d, %0d cycles after it could start, %0d records queued",
                   sweep_name(kind), last_reserve_edge, wait_edges, queued));

    // aim a one-cycle release at the edge that writes this sweep's records
    // A DGD sweep also gets one halfway, and no other before its records, so that the last CD record
    // is taken on the edge that writes the DGD records behind it.
    if (pattern == "single" && sweep_edges[kind] > 0) begin
      int offsets [4];
      int write_edge;
      offsets = '{0, -1, 0, 1};
      write_edge = last_reserve_edge + sweep_edges[kind];
      if (kind == DGD) aims.push_back(last_reserve_edge + sweep_edges[kind] / 2);
      aims.push_back(write_edge + offsets[aimed[kind] % 4]);
      if (kind == DGD) next_pulse = write_edge + draw(GAP_SHORTEST, GAP_LONGEST);
      aimed[kind]++;
    end
  endfunction

  // Hold ready low and release one record at a time, a long hold apart
  function automatic void drive_full(input int now);
    if (releasing) begin
      if (cde_tb.ready_allow == 0) begin
        releasing = 1'b0;
        release_end = now;
        set_ready(1'b0);
      end
    end else if (now >= release_end + FULL_HOLD) begin
      cde_tb.ready_allow = 1;
      cde_tb.ready_mode = ALLOW;
      releasing = 1'b1;
    end else begin
      set_ready(1'b0);
    end
  endfunction

  // Raise ready for one cycle a long gap apart, and on the edges that write a sweep's records
  function automatic void drive_single(input int target);
    bit aim;
    aim = 1'b0;
    while (aims.size() > 0 && aims[0] < target) void'(aims.pop_front());
    if (aims.size() > 0 && aims[0] == target) begin
      aim = 1'b1;
      void'(aims.pop_front());
    end
    if (next_pulse == 0) next_pulse = target + draw(GAP_SHORTEST, GAP_LONGEST);
    foreach (aims[i]) if (next_pulse >= aims[i] - AIM_CLEAR && next_pulse <= aims[i] + AIM_CLEAR) next_pulse += 2 * AIM_CLEAR + 1;
    if (target == next_pulse || aim) begin
      set_ready(1'b1);
    end else begin
      set_ready(1'b0);
    end
    if (target >= next_pulse) next_pulse = target + draw(GAP_SHORTEST, GAP_LONGEST);
  endfunction

  // Segments of random length, each with its own chance of ready, a few of them long holds
  function automatic void drive_random(input int target);
    int choice;
    if (target >= segment_end) begin
      choice = draw(0, 99);
      if (choice < 5) begin
        segment_percent = 0;
        segment_end = target + draw(2000, 20000);
      end else begin
        int levels [5];
        levels = '{0, 20, 50, 80, 100};
        segment_percent = levels[draw(0, 4)];
        segment_end = target + draw(1, 120);
      end
    end
    set_ready(draw(0, 99) < segment_percent);
  endfunction

  // Judge what the pattern reached once every record has been taken and compared
  function automatic void judge();
    string found;
    judged = 1'b1;
    if (checkers == 0) begin
      note("the result unit has no checker bound in this design, so only the port was judged");
    end else begin
      note($sformatf("result unit: %0d records written, %0d taken, %0d reservations checked for room", 2 * writes, takes,
                     room_checks));
      note($sformatf("queue held %0d records at most, %0d edges full; takes on a write edge with 1, 2, 3 queued: %0d %0d %0d",
                     most_queued, full_edges, write_takes[1], write_takes[2], write_takes[3]));
      note($sformatf("sweeps that waited %0d cycles or more for room: %0d CD (longest %0d), %0d DGD (longest %0d)", STALL,
                     cd_stalls, longest_wait[CD], dgd_stalls, longest_wait[DGD]));
      if (queued != 0 || reserved != 0) fail($sformatf("%0d records queued and %0d entries reserved at the end", queued, reserved));
      if (takes != records_total) fail($sformatf("%0d records taken at the result unit, %0d expected", takes, records_total));
    end
    note($sformatf("port: longest run of takes %0d back to back and %0d on every other edge", longest_back_to_back,
                   longest_alternate));

    // each pattern must reach what it is for
    found = "";
    case (pattern)
      "full":
        if (checkers > 0 && (most_queued < DEPTH || cd_stalls == 0 || dgd_stalls == 0))
          found = "no full queue with both a CD and a DGD sweep waiting for room";
      "single":
        if (checkers > 0 && write_takes[1] == 0) found = "no take of the last queued record on a write edge";
      "toggle":
        if (longest_alternate < DEPTH) found = $sformatf("no %0d takes on every other edge", DEPTH);
      "steady":
        if (longest_back_to_back < DEPTH) found = $sformatf("no %0d takes back to back", DEPTH);
      "random":
        if (checkers > 0 && most_queued < DEPTH) found = "no full queue";
      default: ;
    endcase
    if (found != "") fail($sformatf("pattern %s reached %s", pattern, found));
    else note($sformatf("pattern %s reached what it is for", pattern));
  endfunction

  // Fail a run that ends before the pattern was judged
  final begin
    if (!judged && !cde_tb.failed) $display("BENCH FAIL ready: the run ended before pattern %s was judged", pattern);
  end

endmodule

bind cde_result cde_ready_check u_ready_check (
  .clk           (clk),
  .rst           (rst),
  .res_ready     (res_ready),
  .queue_reserve (queue_reserve),
  .peak_done     (peak_done),
  .queue_room    (queue_room),
  .res_valid     (res_valid),
  .res_data      (res_data)
);

bind cde_tb cde_ready_drive u_ready_drive (.clk(clk));
