// Clevedon-CDE ring reset testbench

`timescale 1ns/1ps

module cde_ring_reset_tb;

  // Register addresses
  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_PARAM       = 8'h01;
  localparam bit [7:0] REG_CONTROL     = 8'h02;
  localparam bit [7:0] REG_PILOT_ADDR  = 8'h0C;
  localparam bit [7:0] REG_PILOT_DATA0 = 8'h0D;
  localparam bit [7:0] REG_STATUS      = 8'h11;
  localparam bit [7:0] REG_ERROR       = 8'h12;
  localparam bit [7:0] REG_REVISION    = 8'h14;
  localparam bit [7:0] REG_RECORD      = 8'h20;

  // Register values
  localparam bit [15:0] ID_VALUE       = 16'hCDE1;
  localparam bit [15:0] STATUS_PENDING = 16'h0001;
  localparam bit [15:0] STATUS_BUSY    = 16'h0002;
  localparam bit [15:0] STATUS_RECORDS = 16'h0004;

  // Core edges from the release of rst_n to the first on which a start can be accepted
  // Three for the reset synchroniser, then the 64-cycle quiet window and the accepting edge.
  localparam int ACCEPT_EDGE = 68;

  // Ring reset pin low for five ring cycles from 1 ns after a ring edge
  localparam real RING_RESET_PHASE = 1.0;
  localparam int RING_RESET_CYCLES = 5;

  // Clocks and resets
  real clk_period = 1.0;
  real ring_period = 10.0;
  real ring_phase = 3.33;
  int seed = 1;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Ports
  logic         spec_valid = 1'b0;
  logic         spec_sof = 1'b0;
  logic [255:0] spec_data = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sop = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  // Delay the inputs by 100 ps
  // The bench drives them on clock edges, and behind a clock tree the netlist's flops would take a
  // value driven on an edge on that same edge.
  wire rst_n_in;
  assign #0.1 rst_n_in = rst_n;
  wire spec_valid_in;
  assign #0.1 spec_valid_in = spec_valid;
  wire spec_sof_in;
  assign #0.1 spec_sof_in = spec_sof;
  wire [255:0] spec_data_in;
  assign #0.1 spec_data_in = spec_data;
  wire res_ready_in;
  assign #0.1 res_ready_in = res_ready;
  wire ring_rst_n_in;
  assign #0.1 ring_rst_n_in = ring_rst_n;
  wire ring_in_valid_in;
  assign #0.1 ring_in_valid_in = ring_in_valid;
  wire ring_in_sop_in;
  assign #0.1 ring_in_sop_in = ring_in_sop;
  wire [15:0] ring_in_data_in;
  assign #0.1 ring_in_data_in = ring_in_data;

  cde dut (
    .clk            (clk),
    .rst_n          (rst_n_in),
    .spec_valid     (spec_valid_in),
    .spec_sof       (spec_sof_in),
    .spec_data      (spec_data_in),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready_in),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_in),
    .ring_in_valid  (ring_in_valid_in),
    .ring_in_sop    (ring_in_sop_in),
    .ring_in_data   (ring_in_data_in),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Options
  string case_name = "nondefault";
  real sweep_first = -2.0;
  real sweep_last = 15.75;
  real sweep_step = 0.25;

  // Design size, from PARAM
  int lanes = 0;
  int cd_passes = 0;
  int dgd_passes = 0;

  // Report a failure that the bench cannot go on from and stop
  bit failed = 1'b0;

  // Format an offset in ns with its sign
  function automatic string signed_ns(input real value);
    return $sformatf("%s%0.2f", value < 0.0 ? "-" : "+", value < 0.0 ? -value : value);
  endfunction

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("%0.3f ns: %s", $realtime, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // Print nothing after a failure, since the simulator can run on to the end of the time step
  function automatic void note(string text);
    if (!failed) $display("%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void report(string text);
    if (!failed) $display("%s", text);
  endfunction

  // Generate clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ring_phase = 2.33 + 0.1 * (seed % 50);
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // Time of the first ring_clk edge at or after a time
  function automatic realtime ring_edge_after(input realtime time_ns);
    real cycles;
    cycles = (time_ns - ring_phase) / ring_period;
    if (cycles < 0.0) cycles = 0.0;
    return ring_phase + ring_period * $ceil(cycles - 1.0e-6);
  endfunction

  task automatic wait_until_time(input realtime time_ns, input string what);
    if (time_ns < $realtime) fail($sformatf("%s: %0.3f ns had passed before the bench could act", what, time_ns));
    else #(time_ns - $realtime);
  endtask

  // Case data, one run
  logic [15:0]  case_config [0:9];
  logic [63:0]  case_pilot [0:63];
  logic [255:0] case_frame [0:255];
  logic [63:0]  case_expect [0:3];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 10; i++) case_config[i] = 'x;
    for (int i = 0; i < 4; i++) case_expect[i] = 'x;
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "pilot.hex"}, case_pilot);
    $readmemh({folder, "frames.hex"}, case_frame);
    $readmemh({folder, "expect.hex"}, case_expect);
    for (int i = 0; i < 10; i++)
      if ($isunknown(case_config[i])) fail($sformatf("case %s: config.hex has no word %0d", name, i));
    if (case_config[0] != 16'h0000) fail($sformatf("case %s: CONTROL reads %h, the bench needs one run", name, case_config[0]));
    for (int part = 0; part < 4; part++) begin
      if ($isunknown(case_expect[part]) || case_expect[part][63:62] != part[1:0])
        fail($sformatf("case %s: expect.hex record %0d is missing or out of order", name, part));
    end
    note($sformatf("case %s loaded: LAG %h, CD start %h%h step %h%h, DGD start %h%h step %h%h", name,
                   case_config[1], case_config[3][3:0], case_config[2], case_config[5][3:0], case_config[4],
                   case_config[7][3:0], case_config[6], case_config[9][3:0], case_config[8]));
  endtask

  // Ring flits and their expected outputs
  typedef struct {
    bit        valid;
    bit        sop;
    bit [15:0] data;
    bit        out_valid;
    bit        out_sop;
    bit [15:0] out_data;
    bit [15:0] out_mask;
    int        slot;
  } flit_t;

  flit_t ring_queue [$];
  flit_t ring_expect [4];
  int ring_cycle = 0;
  bit ring_checks = 1'b0;
  logic [15:0] slot_data [64];
  bit slot_done [64];
  int next_slot = 0;

  function automatic flit_t idle_flit();
    flit_t f;
    f.valid = 1'b0;
    f.sop = 1'b0;
    f.data = 16'($urandom);
    f.out_valid = 1'b0;
    f.out_sop = 1'b0;
    f.out_data = '0;
    f.out_mask = '0;
    f.slot = -1;
    return f;
  endfunction

  function automatic flit_t passing_flit(input bit sop, input bit [15:0] data, input bit [15:0] out_data,
                                         input bit [15:0] out_mask, input int slot);
    flit_t f;
    f = idle_flit();
    f.valid = 1'b1;
    f.sop = sop;
    f.data = data;
    f.out_valid = 1'b1;
    f.out_sop = sop;
    f.out_data = out_data;
    f.out_mask = out_mask;
    f.slot = slot;
    return f;
  endfunction

  function automatic bit [15:0] header(input bit write, input bit response, input bit [7:0] address);
    return {write, response, 1'b0, 5'd0, address};
  endfunction

  function automatic int alloc_slot();
    int slot;
    slot = next_slot;
    next_slot = (next_slot + 1) % 64;
    slot_done[slot] = 1'b0;
    return slot;
  endfunction

  // Drive the ring and check every flit that leaves
  // ring_sync follows the ring reset synchroniser, which asserts on the second edge after the pin
  // falls and releases on the second edge after it rises.
  bit [1:0] ring_sync = 2'b00;

  always @(posedge ring_clk) begin
    flit_t expected;
    flit_t next;
    ring_cycle++;
    expected = ring_expect[ring_cycle % 4];
    ring_expect[ring_cycle % 4] = idle_flit();
    if (ring_checks) begin
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is unknown at ring cycle %0d", ring_cycle));
      if (!ring_sync[1]) begin
        if (ring_out_valid)
          fail($sformatf("ring cycle %0d: a flit left while the synchronised ring reset is asserted", ring_cycle));
      end else if (expected.out_valid) begin
        if (!ring_out_valid || ring_out_sop !== expected.out_sop
            || ((ring_out_data ^ expected.out_data) & expected.out_mask) != 0)
          fail($sformatf("ring cycle %0d: flit %b %b %h left, expected sop=%b data=%h mask %h", ring_cycle,
                         ring_out_valid, ring_out_sop, ring_out_data, expected.out_sop, expected.out_data,
                         expected.out_mask));
        if (expected.slot >= 0) begin
          slot_data[expected.slot] = ring_out_data;
          slot_done[expected.slot] = 1'b1;
        end
      end else if (ring_out_valid) begin
        fail($sformatf("ring cycle %0d: unexpected flit sop=%b data=%h left the node", ring_cycle, ring_out_sop,
                       ring_out_data));
      end
    end
    ring_sync = {ring_sync[0], ring_rst_n_in};

    // drive the next flit, which the node drops while the reset acts
    if (ring_queue.size() > 0) next = ring_queue.pop_front();
    else next = idle_flit();
    if (!ring_sync[1]) next.out_valid = 1'b0;
    ring_in_valid <= next.valid;
    ring_in_sop <= next.sop;
    ring_in_data <= next.data;
    ring_expect[(ring_cycle + 3) % 4] = next;
  end

  // Sink records and check the result port
  // The bench also notes the core edge that samples the release of rst_n, and the time of the edge
  // ACCEPT_EDGE - 1 edges later, the first on which the core can accept.
  bit [63:0] received [$];
  int core_cycle = 0;
  bit core_checks = 1'b0;
  // core_sync follows the core reset synchroniser, three edges each way
  bit [2:0] core_sync = 3'b000;
  int accept_cycle = -1;
  realtime accept_time = 0.0;

  always @(posedge clk) begin
    bit in_reset;
    core_cycle++;
    in_reset = !core_sync[2];
    if (core_checks) begin
      if ($isunknown(res_valid)) fail($sformatf("res_valid is unknown at core cycle %0d", core_cycle));
      if (res_valid && $isunknown(res_data))
        fail($sformatf("res_data is unknown while res_valid at core cycle %0d", core_cycle));
      if (in_reset && res_valid)
        fail($sformatf("res_valid is high at core cycle %0d while the synchronised core reset is asserted", core_cycle));
    end
    if (!in_reset && res_valid && res_ready_in) received.push_back(res_data);
    if (rst_n_in && !core_sync[0]) accept_cycle = core_cycle + ACCEPT_EDGE - 1;
    if (core_cycle == accept_cycle) accept_time = $realtime;
    core_sync = {core_sync[1:0], rst_n_in};
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Cycles of one run from the last beat of its frame, with a wide margin
  function automatic int run_budget();
    return 1024 + 256 * (cd_passes + dgd_passes) + 4000;
  endfunction

  task automatic wait_records(input int count, input string what);
    int limit;
    limit = core_cycle + 2 * run_budget();
    while (received.size() < count) begin
      @(posedge clk);
      if (core_cycle > limit)
        fail($sformatf("%s: %0d of %0d records arrived within %0d core cycles", what, received.size(), count,
                       2 * run_budget()));
    end
  endtask

  // Ring host
  class ring_host;

    function automatic int post_read(input bit [7:0] address);
      int slot;
      slot = alloc_slot();
      ring_queue.push_back(passing_flit(1'b1, header(1'b0, 1'b0, address), header(1'b0, 1'b1, address),
                                        16'hFFFF, -1));
      ring_queue.push_back(passing_flit(1'b0, 16'($urandom), 16'h0000, 16'h0000, slot));
      return slot;
    endfunction

    // The response must come back with REFUSED clear, since the expected header is compared whole
    function automatic int post_write(input bit [7:0] address, input bit [15:0] value);
      int slot;
      slot = alloc_slot();
      ring_queue.push_back(passing_flit(1'b1, header(1'b1, 1'b0, address), header(1'b1, 1'b1, address),
                                        16'hFFFF, slot));
      ring_queue.push_back(passing_flit(1'b0, value, value, 16'hFFFF, -1));
      return slot;
    endfunction

    task automatic wait_slot(input int slot, input string what);
      int edges;
      edges = 0;
      while (!slot_done[slot]) begin
        @(posedge ring_clk);
        edges++;
        if (edges > 400) fail($sformatf("no ring response to %s", what));
      end
    endtask

    task automatic quiet();
      while (ring_queue.size() != 0) @(posedge ring_clk);
      repeat (4) @(posedge ring_clk);
    endtask

    task automatic read(input bit [7:0] address, output bit [15:0] value);
      int slot;
      slot = post_read(address);
      wait_slot(slot, $sformatf("the read of 0x%02h", address));
      value = slot_data[slot];
    endtask

    task automatic write(input bit [7:0] address, input bit [15:0] value);
      int slot;
      slot = post_write(address, value);
      wait_slot(slot, $sformatf("the write of 0x%02h", address));
    endtask

    // Read the ring's copy of the records, again if COPIES moved during the reads
    task automatic read_records(output bit [63:0] records [4], output bit [15:0] status);
      int slots [18];
      bit [15:0] opening;
      for (int attempt = 0; attempt < 8; attempt++) begin
        slots[0] = post_read(REG_STATUS);
        for (int i = 0; i < 16; i++) slots[i+1] = post_read(REG_RECORD + 8'(i));
        slots[17] = post_read(REG_STATUS);
        for (int i = 0; i < 18; i++) wait_slot(slots[i], "a RECORD read");
        opening = slot_data[slots[0]];
        status = slot_data[slots[17]];
        for (int r = 0; r < 4; r++) begin
          for (int w = 0; w < 4; w++) records[r][16*w +: 16] = slot_data[slots[1 + 4*r + w]];
        end
        if (opening[15:8] == status[15:8]) return;
        note($sformatf("COPIES moved from %0d to %0d during the RECORD reads, reading again",
                       opening[15:8], status[15:8]));
      end
      fail("COPIES kept moving during eight RECORD read attempts");
    endtask

    task automatic load_pilot();
      void'(post_write(REG_PILOT_ADDR, 16'h0000));
      for (int w = 0; w < 64; w++) begin
        for (int i = 0; i < 4; i++) void'(post_write(REG_PILOT_DATA0 + 8'(i), case_pilot[w][16*i +: 16]));
      end
      quiet();
    endtask

    task automatic write_config();
      for (int i = 1; i < 10; i++) void'(post_write(REG_CONTROL + 8'(i), case_config[i]));
      quiet();
    endtask

    // Read STATUS until neither PENDING nor BUSY is set
    task automatic wait_idle(input int timeout, output bit [15:0] status);
      int limit;
      limit = core_cycle + timeout;
      forever begin
        read(REG_STATUS, status);
        if ((status & (STATUS_PENDING | STATUS_BUSY)) == 0) return;
        if (core_cycle > limit) fail($sformatf("STATUS still reads %h after %0d core cycles", status, timeout));
      end
    endtask

  endclass

  ring_host host = new;

  // Spectra source
  // Beats are driven with blocking assignments on the clock edge and reach the block 100 ps later.
  task automatic drive_idle();
    spec_valid = 1'b0;
    spec_sof = 1'($urandom);
    spec_data = {8{$urandom}};
  endtask

  task automatic send_frame();
    for (int beat = 0; beat < 256; beat++) begin
      @(posedge clk);
      spec_valid = 1'b1;
      spec_sof = beat == 0;
      spec_data = case_frame[beat];
    end
    @(posedge clk);
    drive_idle();
  endtask

  function automatic string records_text(input bit [63:0] records [4]);
    return $sformatf("%h %h %h %h", records[0], records[1], records[2], records[3]);
  endfunction

  function automatic bit records_equal(input bit [63:0] records [4]);
    for (int part = 0; part < 4; part++) if (records[part] !== case_expect[part]) return 1'b0;
    return 1'b1;
  endfunction

  // Slope of a hypothesis under the written configuration
  function automatic bit [19:0] written_slope(input bit [15:0] start_lo, input bit [15:0] start_hi,
                                              input bit [15:0] step_lo, input bit [15:0] step_hi, input int index);
    return {start_hi[3:0], start_lo} + 20'(index) * {step_hi[3:0], step_lo};
  endfunction

  // Name what the best records show of the configuration that the run used
  // Each best record holds its hypothesis and that hypothesis's slope, so the slopes that the
  // written configuration gives at those indexes tell a run with other values. With the defaults
  // every slope is 0.
  function automatic string slopes_text(input bit [63:0] records [4]);
    bit [19:0] cd_slope;
    bit [19:0] dgd_slope;
    bit [19:0] cd_written;
    bit [19:0] dgd_written;
    cd_slope = records[0][48:29];
    dgd_slope = records[2][48:29];
    cd_written = written_slope(case_config[2], case_config[3], case_config[4], case_config[5],
                               int'(records[0][57:49]));
    dgd_written = cd_slope + written_slope(case_config[6], case_config[7], case_config[8], case_config[9],
                                           int'(records[2][57:49]));
    if (cd_slope == 0 && dgd_slope == 0)
      return "CD and DGD slopes 0, as the defaults give";
    if (cd_slope == cd_written && dgd_slope == dgd_written)
      return "slopes as the written configuration gives";
    return $sformatf("CD slope %05h at index %0d and DGD slope %05h at %0d, the written configuration gives %05h and %05h",
                     cd_slope, records[0][57:49], dgd_slope, records[2][57:49], cd_written, dgd_written);
  endfunction

  // Outcomes
  typedef enum int {
    WITHDRAWN,
    WRITTEN_RUN,
    OTHER_RUN,
    TWO_RUNS,
    OTHER_FAILURE
  } outcome_t;

  int outcome_count [5] = '{default: 0};
  string first_miss [5];
  int phase_number = 0;

  // Note a failed phase and keep the first reason of each kind for the summary
  function automatic void miss(input outcome_t outcome, input string what, input string where, input string reason,
                               input string detail);
    string label;
    if (first_miss[outcome] == "") first_miss[outcome] = $sformatf("first %s, %s, %s", what, where, reason);
    case (outcome)
      OTHER_RUN: label = "run with other configuration values, ";
      TWO_RUNS:  label = "two runs, ";
      default:   label = "";
    endcase
    note($sformatf("%s: %s: FAIL %s%s%s", what, where, label, reason, detail));
  endfunction

  // One phase of the sweep
  // E is the ring edge on which the synchronised ring reset asserts, the second after the pin
  // falls. The release of rst_n is placed so that the core's first accepting edge falls near E +
  // offset, and the bench reports where it fell.
  task automatic sweep_phase(input real offset, output outcome_t outcome);
    string what;
    string where;
    bit [15:0] status;
    bit [15:0] error;
    bit [63:0] port [4];
    bit [63:0] records [4];
    bit [63:0] expected [4];
    int base;
    realtime edge_e;
    realtime release_time;
    realtime ring_fall;
    realtime ring_rise;
    bit busy_seen;
    what = $sformatf("phase %0d", phase_number);

    // hold the core in reset and wait for the ring to see it idle
    rst_n = 1'b0;
    wait_cycles(8);
    host.wait_idle(200, status);
    base = received.size();

    // write the pilot table, the configuration and START
    host.load_pilot();
    host.write_config();
    host.write(REG_CONTROL, 16'h0001);
    host.read(REG_STATUS, status);
    if ((status & (STATUS_PENDING | STATUS_BUSY)) != STATUS_PENDING)
      fail($sformatf("%s: STATUS reads %h after START with the core in reset, expected PENDING alone", what, status));

    // place both resets
    edge_e = ring_edge_after($realtime + 1.0 + ACCEPT_EDGE * clk_period - sweep_first);
    release_time = edge_e + offset - ACCEPT_EDGE * clk_period;
    ring_fall = edge_e - 2 * ring_period + RING_RESET_PHASE;
    ring_rise = ring_fall + RING_RESET_CYCLES * ring_period;
    if (release_time >= ring_fall)
      fail($sformatf("%s: rst_n would rise %0.2f ns after ring_rst_n falls, the sweep reaches too far", what,
                     release_time - ring_fall));
    accept_cycle = -1;
    wait_until_time(release_time, what);
    rst_n = 1'b1;
    wait_until_time(ring_fall, what);
    ring_rst_n = 1'b0;
    wait_until_time(ring_rise, what);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    while (accept_cycle < 0 || core_cycle < accept_cycle) @(posedge clk);
    repeat (8) @(posedge ring_clk);
    where = $sformatf("rst_n released at E%s ns, first accepting edge at E%s ns", signed_ns(release_time - edge_e),
                      signed_ns(accept_time - edge_e));

    // look for a run
    busy_seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      host.read(REG_STATUS, status);
      if (status[0]) fail($sformatf("%s (%s): STATUS reads %h after the ring reset", what, where, status));
      if (status[1]) busy_seen = 1'b1;
      repeat (2) @(posedge ring_clk);
    end

    // judge a withdrawn start
    if (!busy_seen) begin
      wait_cycles(200);
      host.read(REG_STATUS, status);
      host.read(REG_ERROR, error);
      if (received.size() != base) begin
        outcome = OTHER_FAILURE;
        miss(outcome, what, where, $sformatf("STATUS idle and %0d records on the result port", received.size() - base),
             "");
      end else if (status !== 16'h0000 || error !== 16'h0000) begin
        outcome = OTHER_FAILURE;
        miss(outcome, what, where, $sformatf("no BUSY, STATUS reads %h and ERROR %h, expected 0000", status, error), "");
      end else begin
        outcome = WITHDRAWN;
        note($sformatf("%s: %s: withdrawn", what, where));
      end
      return;
    end

    // run the start on the case's frame
    wait_cycles(13);
    send_frame();
    wait_records(base + 4, what);
    host.wait_idle(4000, status);
    repeat (10) @(posedge ring_clk);
    for (int part = 0; part < 4; part++) port[part] = received[base + part];
    host.read_records(records, status);
    host.read(REG_ERROR, error);

    // watch for a second run
    for (int i = 0; i < 4; i++) begin
      bit [15:0] later;
      wait_cycles(50);
      host.read(REG_STATUS, later);
      if (later[1:0] != 2'b00) begin
        outcome = TWO_RUNS;
        miss(outcome, what, where, $sformatf("STATUS reads %h after the first ended", later), "");
        return;
      end
    end
    if (received.size() != base + 4) begin
      outcome = TWO_RUNS;
      miss(outcome, what, where, $sformatf("%0d records on the result port", received.size() - base), "");
      return;
    end

    // judge the run
    for (int part = 0; part < 4; part++) expected[part] = case_expect[part];
    if (!records_equal(port)) begin
      outcome = OTHER_RUN;
      miss(outcome, what, where, slopes_text(port),
           $sformatf(", records %s, expected %s", records_text(port), records_text(expected)));
    end else if (status !== {8'd1, 8'h00} + STATUS_RECORDS || !records_equal(records)) begin
      outcome = OTHER_FAILURE;
      miss(outcome, what, where, $sformatf("STATUS reads %h after the run and RECORD %s, expected 0104 and the case's records",
                                           status, records_text(records)), "");
    end else if (error !== 16'h0000) begin
      outcome = OTHER_FAILURE;
      miss(outcome, what, where, $sformatf("ERROR reads %h after the run", error), "");
    end else begin
      outcome = WRITTEN_RUN;
      note($sformatf("%s: %s: run with the written configuration", what, where));
    end
  endtask

  // Watchdog, 100 us a phase unless set
  real watchdog_limit = 0.0;

  initial begin
    #1;
    #(watchdog_limit * 1000.0 - 1.0);
    fail($sformatf("watchdog: %0.0f us of simulated time", watchdog_limit));
  end

  // Main sequence
  initial begin
    bit [15:0] value;
    outcome_t outcome;
    int phases;
    int failures;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("sweep_first_ns=%f", sweep_first));
    void'($value$plusargs("sweep_last_ns=%f", sweep_last));
    void'($value$plusargs("sweep_step_ns=%f", sweep_step));
    void'($urandom(seed));
    if (sweep_step <= 0.0 || sweep_last < sweep_first)
      fail($sformatf("sweep from %0.3f to %0.3f ns in steps of %0.3f ns is empty", sweep_first, sweep_last, sweep_step));
    phases = int'($floor((sweep_last - sweep_first) / sweep_step + 1.0e-6)) + 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_limit)) watchdog_limit = 100.0 * phases;
    #0;
    note($sformatf("case %s, clk %0.3f ns, ring_clk phase %0.2f ns, %0d phases from E%s to E%s ns", case_name,
                   clk_period, ring_phase, phases, signed_ns(sweep_first),
                   signed_ns(sweep_first + (phases - 1) * sweep_step)));
    for (int i = 0; i < 4; i++) ring_expect[i] = idle_flit();
    load_case(case_name);

    // release the ring and keep the core in reset
    drive_idle();
    repeat (4) @(posedge ring_clk);
    ring_checks = 1'b1;
    repeat (6) @(posedge clk);
    core_checks = 1'b1;
    #100;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // identity
    host.read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    host.read(REG_PARAM, value);
    if (value[15:4] != 0 || value[3:0] == 0) fail($sformatf("PARAM reads %h", value));
    lanes = int'(value[3:0]);
    cd_passes = (512 + lanes - 1) / lanes;
    dgd_passes = (64 + lanes - 1) / lanes;
    host.read(REG_REVISION, value);
    note($sformatf("REVISION reads %h, LANES %0d", value, lanes));

    // sweep the release of rst_n against the ring reset
    for (phase_number = 0; phase_number < phases; phase_number++) begin
      sweep_phase(sweep_first + phase_number * sweep_step, outcome);
      outcome_count[outcome]++;
    end

    // summarize
    failures = outcome_count[OTHER_RUN] + outcome_count[TWO_RUNS] + outcome_count[OTHER_FAILURE];
    report($sformatf("sweep of %0d phases: %0d withdrawn, %0d runs with the written configuration, %0d failed (%0d with other configuration values, %0d with two runs, %0d otherwise)",
                     phases, outcome_count[WITHDRAWN], outcome_count[WRITTEN_RUN], failures, outcome_count[OTHER_RUN],
                     outcome_count[TWO_RUNS], outcome_count[OTHER_FAILURE]));
    if (outcome_count[OTHER_RUN] != 0) begin
      fail($sformatf("%0d of %0d phases ran the start with other configuration values (%s)", outcome_count[OTHER_RUN],
                     phases, first_miss[OTHER_RUN]));
    end else if (outcome_count[TWO_RUNS] != 0) begin
      fail($sformatf("%0d of %0d phases ran two runs (%s)", outcome_count[TWO_RUNS], phases, first_miss[TWO_RUNS]));
    end else if (failures != 0) begin
      fail($sformatf("%0d of %0d phases failed (%s)", failures, phases, first_miss[OTHER_FAILURE]));
    end else if (outcome_count[WITHDRAWN] == 0 || outcome_count[WRITTEN_RUN] == 0) begin
      fail("the sweep does not reach both sides of the last accepting edge, every phase had one outcome");
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
