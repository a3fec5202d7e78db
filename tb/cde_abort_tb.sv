// Clevedon-CDE ABORT testbench

`timescale 1ns/1ps

module cde_abort_tb;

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
  localparam bit [15:0] ERROR_ABORT    = 16'h0004;

  localparam int MAX_RUNS = 16;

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
  string part_name = "all";
  string case_name = "workload";

  // Design size, from PARAM
  int lanes = 0;
  int cd_passes = 0;
  int dgd_passes = 0;

  // Report the first failure and stop
  bit failed = 1'b0;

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

  // Case data
  logic [15:0]  case_config [0:9];
  logic [63:0]  case_pilot [0:63];
  logic [255:0] case_frames [0:MAX_RUNS*256-1];
  logic [63:0]  case_expect [0:MAX_RUNS*4-1];
  int case_frames_count = 1;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 10; i++) case_config[i] = '0;
    for (int i = 0; i < 64; i++) case_pilot[i] = '0;
    for (int i = 0; i < MAX_RUNS * 256; i++) case_frames[i] = '0;
    for (int i = 0; i < MAX_RUNS * 4; i++) case_expect[i] = '0;
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "pilot.hex"}, case_pilot);
    $readmemh({folder, "frames.hex"}, case_frames);
    $readmemh({folder, "expect.hex"}, case_expect);
    case_frames_count = int'(case_config[0][7:4]) + 1;
    for (int frame = 0; frame < case_frames_count; frame++) begin
      for (int part = 0; part < 4; part++) begin
        if ($isunknown(case_expect[frame*4+part]) || case_expect[frame*4+part][63:62] != part[1:0])
          fail($sformatf("case %s: expect.hex record %0d of frame %0d is missing or out of order", name, part, frame));
      end
    end
    if (case_frames_count < 2) fail($sformatf("case %s has one frame, the bench needs two or more", name));
    note($sformatf("case %s loaded, %0d frames", name, case_frames_count));
  endtask

  function automatic bit [63:0] expected_record(input int frame, input int run, input int part);
    bit [63:0] record;
    record = case_expect[frame*4 + part];
    record[61:58] = run[3:0];
    return record;
  endfunction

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
  typedef struct {
    bit [63:0] data;
    realtime   offered;
  } record_t;

  record_t received [$];
  int core_cycle = 0;
  bit core_checks = 1'b0;
  // core_sync follows the core reset synchroniser, three edges each way
  bit [2:0] core_sync = 3'b000;
  bit offer_open = 1'b0;
  realtime offer_time = 0.0;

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
    if (in_reset) begin
      offer_open = 1'b0;
    end else begin
      if (res_valid && !offer_open) begin
        offer_open = 1'b1;
        offer_time = $realtime;
      end
      if (res_valid && res_ready_in) begin
        received.push_back('{res_data, offer_time});
        offer_open = 1'b0;
      end
    end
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
      note("pilot table written");
    endtask

    task automatic write_config();
      for (int i = 1; i < 10; i++) void'(post_write(REG_CONTROL + 8'(i), case_config[i]));
      quiet();
    endtask

    task automatic request_start(input int runs);
      write(REG_CONTROL, 16'(((runs - 1) << 4) | 1));
    endtask

    task automatic wait_busy();
      bit [15:0] status;
      for (int poll = 0; poll < 100; poll++) begin
        read(REG_STATUS, status);
        if ((status & (STATUS_PENDING | STATUS_BUSY)) == 0)
          fail($sformatf("STATUS reads %h after a start, neither PENDING nor BUSY", status));
        if (status[1]) return;
      end
      fail("STATUS.BUSY never read 1 after a start");
    endtask

    task automatic wait_idle(output bit [15:0] status);
      int limit;
      limit = core_cycle + 4000;
      forever begin
        read(REG_STATUS, status);
        if ((status & (STATUS_PENDING | STATUS_BUSY)) == 0) return;
        if (core_cycle > limit) fail($sformatf("STATUS still reads %h 4000 core cycles after the start's end", status));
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

  task automatic send_frame(input int frame);
    for (int beat = 0; beat < 256; beat++) begin
      @(posedge clk);
      spec_valid = 1'b1;
      spec_sof = beat == 0;
      spec_data = case_frames[frame*256 + beat];
    end
    @(posedge clk);
    drive_idle();
  endtask

  // Start of one or more runs
  // Run r takes frame first_frame + r, sent once run r-1's first record has left. The start is
  // timed from the first record of its last run, which the calibration start of each kind places
  // a fixed time before the last record.
  int start_base = 0;
  int start_runs = 1;
  int start_frame = 0;
  realtime last_offer_delay [int];
  realtime predicted_last_offer = 0.0;
  int settled_records = 0;

  function automatic int run_frame(input int run);
    return (start_frame + run) % case_frames_count;
  endfunction

  // Pick the first frame so that the last run's records differ from those that RECORD holds
  function automatic int pick_frame(input int runs, input bit [63:0] previous [4]);
    for (int frame = 0; frame < case_frames_count; frame++) begin
      bit same;
      same = 1'b1;
      for (int part = 0; part < 4; part++)
        if (expected_record((frame + runs - 1) % case_frames_count, runs - 1, part) !== previous[part]) same = 1'b0;
      if (!same) return frame;
    end
    return 0;
  endfunction

  task automatic launch_start(input int runs, input bit [63:0] previous [4], input string what);
    if (received.size() != settled_records)
      fail($sformatf("%s: %0d records left the port between starts", what, received.size() - settled_records));
    start_runs = runs;
    start_frame = pick_frame(runs, previous);
    start_base = received.size();
    host.request_start(runs);
    host.wait_busy();
    wait_cycles(13);
    send_frame(run_frame(0));
    for (int run = 1; run < runs; run++) begin
      wait_records(start_base + 4*(run-1) + 1, what);
      send_frame(run_frame(run));
    end
    wait_records(start_base + 4*(runs-1) + 1, what);
    if (last_offer_delay.exists(runs)) begin
      predicted_last_offer = received[start_base + 4*(runs-1)].offered + last_offer_delay[runs];
      note($sformatf("%s: last record expected at %0.3f ns", what, predicted_last_offer));
    end
  endtask

  // Check the records that left the port; the last run may have been cut by a core reset
  task automatic check_port(input string what, output int last_run_records);
    int count;
    count = received.size() - start_base;
    if (count < 4 * (start_runs - 1) || count > 4 * start_runs)
      fail($sformatf("%s: %0d records left the port in a start of %0d runs", what, count, start_runs));
    for (int index = 0; index < count; index++) begin
      if (received[start_base + index].data !== expected_record(run_frame(index / 4), index / 4, index % 4))
        fail($sformatf("%s: record %0d of run %0d is %h, expected %h", what, index % 4, index / 4,
                       received[start_base + index].data, expected_record(run_frame(index / 4), index / 4, index % 4)));
    end
    last_run_records = count - 4 * (start_runs - 1);
    settled_records = received.size();
  endtask

  function automatic bit records_equal(input bit [63:0] records [4], input bit [63:0] reference [4]);
    for (int part = 0; part < 4; part++) if (records[part] !== reference[part]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string records_text(input bit [63:0] records [4]);
    return $sformatf("%h %h %h %h", records[0], records[1], records[2], records[3]);
  endfunction

  task automatic expected_last(output bit [63:0] records [4]);
    for (int part = 0; part < 4; part++)
      records[part] = expected_record(run_frame(start_runs - 1), start_runs - 1, part);
  endtask

  // Start with no reset, which also measures the last record's delay for its kind
  task automatic calibration_start(input int runs);
    string what;
    bit [15:0] status;
    bit [15:0] error;
    bit [63:0] previous [4];
    bit [63:0] records [4];
    bit [63:0] expected [4];
    int copies;
    int last_records;
    what = $sformatf("start of %0d runs without a reset", runs);
    host.read_records(previous, status);
    copies = int'(status[15:8]);
    launch_start(runs, previous, what);
    wait_records(start_base + 4*runs, what);
    last_offer_delay[runs] = received[start_base + 4*runs - 1].offered - received[start_base + 4*(runs-1)].offered;
    host.wait_idle(status);
    repeat (10) @(posedge ring_clk);
    check_port(what, last_records);
    host.read_records(records, status);
    host.read(REG_ERROR, error);
    expected_last(expected);
    if (status !== {8'(copies + runs), 8'h00} + STATUS_RECORDS)
      fail($sformatf("%s: STATUS reads %h, expected COPIES %0d and RECORDS_VALID", what, status, copies + runs));
    if (!records_equal(records, expected))
      fail($sformatf("%s: RECORD reads %s, expected %s", what, records_text(records), records_text(expected)));
    if (error !== 16'h0000) fail($sformatf("%s: ERROR reads %h, expected 0000", what, error));
    note($sformatf("%s: copied, ABORT clear, last record %0.3f ns after the last run's first", what,
                   last_offer_delay[runs]));
  endtask

  // Core reset sweep
  // The reset pin falls at a phase of ring_clk, a whole number of ring cycles from the first ring
  // edge after the predicted last record.
  int core_copied [MAX_RUNS+1] = '{default: 0};
  int core_cut [MAX_RUNS+1] = '{default: 0};
  int core_cancelled [MAX_RUNS+1] = '{default: 0};

  task automatic core_reset_start(input int runs, input int offset, input real phase);
    string what;
    bit [15:0] status;
    bit [15:0] error;
    bit [63:0] previous [4];
    bit [63:0] records [4];
    bit [63:0] expected [4];
    int copies;
    int last_records;
    realtime reset_time;
    what = $sformatf("%0d-run start, core reset at ring cycle %0d + %0.1f ns", runs, offset, phase);
    host.read_records(previous, status);
    copies = int'(status[15:8]);
    if (status[1:0] != 2'b00) fail($sformatf("%s: STATUS reads %h before the start", what, status));
    launch_start(runs, previous, what);
    reset_time = ring_edge_after(predicted_last_offer) + ring_period * offset + phase;
    wait_until_time(reset_time, what);
    rst_n = 1'b0;
    wait_cycles(10);
    #(clk_period * 0.41);
    rst_n = 1'b1;
    wait_cycles(100);

    // judge the end from COPIES
    host.wait_idle(status);
    repeat (10) @(posedge ring_clk);
    check_port(what, last_records);
    host.read_records(records, status);
    host.read(REG_ERROR, error);
    expected_last(expected);
    if (int'(status[15:8]) == (copies + runs) % 256) begin
      if (!records_equal(records, expected))
        fail($sformatf("%s: COPIES moved, RECORD reads %s, expected %s", what, records_text(records),
                       records_text(expected)));
      if (!status[2]) fail($sformatf("%s: COPIES moved, STATUS reads %h without RECORDS_VALID", what, status));
      if (error !== 16'h0000) fail($sformatf("%s: records copied, ERROR reads %h, expected 0000", what, error));
      core_copied[runs]++;
      note($sformatf("%s: copied, ABORT clear (%0d of the last run's records left the port)", what, last_records));
    end else if (int'(status[15:8]) == (copies + runs - 1) % 256) begin
      if (runs > 1) begin
        for (int part = 0; part < 4; part++) previous[part] = expected_record(run_frame(runs - 2), runs - 2, part);
      end
      if (!records_equal(records, previous))
        fail($sformatf("%s: the last run was not copied, RECORD reads %s, expected %s", what, records_text(records),
                       records_text(previous)));
      if (error !== ERROR_ABORT)
        fail($sformatf("%s: the last run was not copied, ERROR reads %h, expected 0004", what, error));
      if (last_records == 4) core_cancelled[runs]++;
      else core_cut[runs]++;
      note($sformatf("%s: not copied, ABORT set, previous records kept (%0d of the last run's records left the port)",
                     what, last_records));
    end else begin
      fail($sformatf("%s: COPIES moved from %0d to %0d in a start of %0d runs", what, copies, status[15:8], runs));
    end
    host.write(REG_ERROR, 16'h0007);
  endtask

  // Ring reset sweeps
  // The ring reset pin falls and rises 1 ns after a ring_clk edge, counted in ring cycles from the
  // first ring edge after the predicted last record. A ring reset clears COPIES, so a copy made
  // after it reads COPIES 1.
  typedef enum int {
    RING_COPIED,
    RING_COPIED_ABORT,
    RING_CLEARED_ABORT,
    RING_CLEARED
  } ring_outcome_t;

  function automatic string ring_outcome_text(input ring_outcome_t outcome);
    case (outcome)
      RING_COPIED:        return "copied, ABORT clear";
      RING_COPIED_ABORT:  return "copied, ABORT set";
      RING_CLEARED_ABORT: return "records cleared, ABORT set";
      default:            return "records cleared, ABORT clear";
    endcase
  endfunction

  task automatic ring_reset_start(input int fall, input int rise, output ring_outcome_t outcome);
    string what;
    bit [15:0] status;
    bit [15:0] error;
    bit [63:0] previous [4];
    bit [63:0] records [4];
    bit [63:0] expected [4];
    int last_records;
    realtime first_edge;
    what = $sformatf("ring reset from cycle %0d to %0d", fall, rise);
    host.write_config();
    host.read_records(previous, status);
    launch_start(1, previous, what);
    first_edge = ring_edge_after(predicted_last_offer);
    wait_until_time(first_edge + ring_period * fall + 1.0, what);
    ring_rst_n = 1'b0;
    wait_until_time(first_edge + ring_period * rise + 1.0, what);
    ring_rst_n = 1'b1;

    // send nothing until the synchronised reset has ended, since a data flit on the first edge after it is dropped
    repeat (3) @(posedge ring_clk);
    wait_records(start_base + 4, what);
    host.wait_idle(status);
    repeat (10) @(posedge ring_clk);
    check_port(what, last_records);
    host.read_records(records, status);
    host.read(REG_ERROR, error);
    expected_last(expected);
    if (status[1:0] != 2'b00) fail($sformatf("%s: STATUS reads %h at the end", what, status));
    if (error !== 16'h0000 && error !== ERROR_ABORT) fail($sformatf("%s: ERROR reads %h", what, error));
    if (status[15:8] == 8'd1) begin
      if (!status[2] || !records_equal(records, expected))
        fail($sformatf("%s: STATUS reads %h and RECORD %s, expected RECORDS_VALID and %s", what, status,
                       records_text(records), records_text(expected)));
      outcome = error[2] ? RING_COPIED_ABORT : RING_COPIED;
    end else if (status[15:8] == 8'd0) begin
      if (status[2] || records[0] != 0 || records[1] != 0 || records[2] != 0 || records[3] != 0)
        fail($sformatf("%s: STATUS reads %h and RECORD %s with COPIES 0", what, status, records_text(records)));
      outcome = error[2] ? RING_CLEARED_ABORT : RING_CLEARED;
    end else begin
      fail($sformatf("%s: STATUS reads %h, COPIES above 1 after a ring reset", what, status));
    end
    note($sformatf("%s: %s", what, ring_outcome_text(outcome)));
    host.write(REG_ERROR, 16'h0007);
  endtask

  // Sweep ranges, in ring cycles from the first ring edge after the predicted last record
  localparam int HELD_FALL = -3;
  localparam int HELD_FIRST = -2;
  localparam int HELD_LAST = 4;
  localparam int PULSE_FIRST = -1;
  localparam int PULSE_LAST = 3;

  function automatic string outcome_list(input ring_outcome_t outcomes [$]);
    string text;
    text = "";
    foreach (outcomes[i]) begin
      case (outcomes[i])
        RING_COPIED:        text = {text, " copied"};
        RING_COPIED_ABORT:  text = {text, " copied+ABORT"};
        RING_CLEARED_ABORT: text = {text, " cleared+ABORT"};
        default:            text = {text, " cleared"};
      endcase
    end
    return text;
  endfunction

  // A reset held across the last request is followed by the copy, and ABORT is set only where busy
  // is first seen low in the first or second ring cycle after the reset, which two successive
  // releases give.
  task automatic check_held(input ring_outcome_t outcomes [$]);
    string what;
    int first_abort;
    int aborts;
    what = "ring reset held across the last request";
    report($sformatf("%s, released at cycles %0d to %0d:%s", what, HELD_FIRST, HELD_LAST, outcome_list(outcomes)));
    first_abort = -1;
    aborts = 0;
    foreach (outcomes[i]) begin
      if (outcomes[i] == RING_CLEARED || outcomes[i] == RING_CLEARED_ABORT)
        fail($sformatf("%s: released at cycle %0d, the last run's records were never copied", what, HELD_FIRST + i));
      if (outcomes[i] == RING_COPIED_ABORT) begin
        if (first_abort < 0) first_abort = i;
        aborts++;
      end
    end
    if (aborts == 0) fail($sformatf("%s: ABORT was never set with the copy following", what));
    if (aborts != 2 || outcomes[first_abort + 1] != RING_COPIED_ABORT)
      fail($sformatf("%s: ABORT set at %0d releases, expected two successive ones", what, aborts));
    if (first_abort == 0 || first_abort + 2 >= outcomes.size())
      fail($sformatf("%s: the releases do not reach past both sides of those that set ABORT", what));
  endtask

  // One-cycle pulses move from before the copy to past the fall of busy, so their outcomes must
  // follow the order of ring_outcome_t.
  task automatic check_pulses(input ring_outcome_t outcomes [$]);
    string what;
    int cleared_aborts;
    what = "one-cycle ring reset";
    report($sformatf("%s at cycles %0d to %0d:%s", what, PULSE_FIRST, PULSE_LAST, outcome_list(outcomes)));
    cleared_aborts = 0;
    foreach (outcomes[i]) begin
      if (i > 0 && outcomes[i] < outcomes[i-1])
        fail($sformatf("%s: at cycle %0d %s follows %s", what, PULSE_FIRST + i, ring_outcome_text(outcomes[i]),
                       ring_outcome_text(outcomes[i-1])));
      if (outcomes[i] == RING_CLEARED_ABORT) cleared_aborts++;
    end
    if (cleared_aborts == 0)
      fail($sformatf("%s: no reset between the last copy and the fall of busy set ABORT with the records cleared", what));
    if (outcomes[0] != RING_COPIED || outcomes[outcomes.size() - 1] != RING_CLEARED)
      fail($sformatf("%s: the pulses do not reach from before the copy to past the fall of busy", what));
  endtask

  // Restart during the acknowledge
  // A ring reset held from cycle -3 to cycle 1 lets the ring see busy low before it copies the last
  // request. A START written as soon as the node takes flits can then raise the next busy while the
  // copy's acknowledge is still high. That start's last request is then cancelled by a core reset at
  // ring cycle -1 + 3.0 ns, as in the core sweep.
  localparam int RESTART_RELEASE = 1;
  localparam int RESTART_DELAYS = 3;
  localparam int RESTART_READS = 6;
  localparam int RESTART_OFFSET = -1;
  localparam real RESTART_PHASE = 3.0;
  int restart_first = 0;
  int restart_overlaps = 0;

  task automatic restart_start(input int delay);
    string what;
    string text;
    bit [15:0] status;
    bit [15:0] error;
    bit [15:0] reads [RESTART_READS];
    bit [63:0] previous [4];
    bit [63:0] copied [4];
    bit [63:0] records [4];
    int slots [RESTART_READS];
    int start_slot;
    int copy_read;
    int busy_read;
    int copy_first;
    int copy_last;
    int busy_first;
    int busy_last;
    int last_records;
    realtime first_edge;
    realtime reset_time;
    what = $sformatf("restart with START delayed %0d ring cycles", delay);
    host.write_config();
    host.read_records(previous, status);
    launch_start(1, previous, what);
    expected_last(copied);
    first_edge = ring_edge_after(predicted_last_offer);
    wait_until_time(first_edge + ring_period * HELD_FALL + 1.0, what);
    ring_rst_n = 1'b0;
    wait_until_time(first_edge + ring_period * RESTART_RELEASE + 1.0, what);
    ring_rst_n = 1'b1;

    // write START, then read STATUS on every second edge
    // The node drops the flit sent on the first edge after the pin rises, so the earliest START
    // follows one idle flit.
    if (ring_queue.size() != 0) fail($sformatf("%s: ring flits still queued at the end of the ring reset", what));
    repeat (1 + delay) ring_queue.push_back(idle_flit());
    start_slot = host.post_write(REG_CONTROL, 16'h0001);
    for (int i = 0; i < RESTART_READS; i++) slots[i] = host.post_read(REG_STATUS);
    host.wait_slot(start_slot, "the START write");
    text = "";
    for (int i = 0; i < RESTART_READS; i++) begin
      host.wait_slot(slots[i], "a STATUS read after the START write");
      reads[i] = slot_data[slots[i]];
      text = {text, $sformatf(" %h", reads[i])};
    end

    // bound the copy and the rise of busy
    // Edges count from the one that ends the synchronised reset. The START sets PENDING on edge
    // 3 + delay, so busy rises on edge 4 + delay or later, and read k samples STATUS after edge
    // 4 + delay + 2k. The reset clears the request synchroniser, which then takes two edges, so the
    // copy comes on edge 3 or later.
    copy_read = -1;
    busy_read = -1;
    foreach (reads[i]) begin
      if (copy_read < 0 && reads[i][15:8] == 8'd1) copy_read = i;
      if (busy_read < 0 && reads[i][1]) busy_read = i;
    end
    if (copy_read < 0) fail($sformatf("%s: STATUS reads%s, the last request was never copied", what, text));
    if (busy_read < 0) fail($sformatf("%s: STATUS reads%s, BUSY never rose", what, text));
    copy_last = 4 + delay + 2 * copy_read;
    copy_first = copy_read == 0 ? 3 : copy_last - 1;
    busy_last = 4 + delay + 2 * busy_read;
    busy_first = busy_read == 0 ? busy_last : busy_last - 1;

    // check that busy rose while the acknowledge was high
    // The request falls only after the core has seen the acknowledge, and the ring takes two edges
    // to see it fall, so the acknowledge stays high from the copy until the third edge after it.
    if (busy_first > copy_last && busy_last <= copy_first + 3) begin
      restart_overlaps++;
      note($sformatf("%s: STATUS reads%s, copy on edge %0d to %0d and busy on %0d to %0d, during the acknowledge",
                     what, text, copy_first, copy_last, busy_first, busy_last));
    end else begin
      note($sformatf("%s: STATUS reads%s, copy on edge %0d to %0d and busy on %0d to %0d, not shown during the acknowledge",
                     what, text, copy_first, copy_last, busy_first, busy_last));
    end

    // check the first start, which the reset leaves with ABORT set and the copy following
    check_port(what, last_records);
    if (last_records != 4) fail($sformatf("%s: %0d of the first start's records left the port", what, last_records));
    host.read(REG_ERROR, error);
    if (error !== ERROR_ABORT)
      fail($sformatf("%s: ERROR reads %h after busy was seen low before the copy, expected 0004", what, error));
    host.write(REG_ERROR, 16'h0007);

    // run the new start and cancel its last request
    // The ring reset cleared the configuration, so the start runs on the registers' defaults and its
    // records are counted but not compared.
    start_base = received.size();
    start_runs = 1;
    start_frame = (start_frame + 1) % case_frames_count;
    host.wait_busy();
    wait_cycles(13);
    send_frame(start_frame);
    wait_records(start_base + 1, what);
    predicted_last_offer = received[start_base].offered + last_offer_delay[1];
    reset_time = ring_edge_after(predicted_last_offer) + ring_period * RESTART_OFFSET + RESTART_PHASE;
    wait_until_time(reset_time, what);
    rst_n = 1'b0;
    wait_cycles(10);
    #(clk_period * 0.41);
    rst_n = 1'b1;
    wait_cycles(100);

    // judge the new start
    host.wait_idle(status);
    repeat (10) @(posedge ring_clk);
    last_records = received.size() - start_base;
    settled_records = received.size();
    if (last_records != 4)
      fail($sformatf("%s: %0d records of the new start left the port, expected 4 before the core reset", what,
                     last_records));
    host.read_records(records, status);
    host.read(REG_ERROR, error);
    if (status !== {8'd1, 8'h00} + STATUS_RECORDS)
      fail($sformatf("%s: STATUS reads %h after the new start, expected COPIES 1 and RECORDS_VALID", what, status));
    if (!records_equal(records, copied))
      fail($sformatf("%s: RECORD reads %s after the new start, expected the first start's %s", what,
                     records_text(records), records_text(copied)));
    if (error !== ERROR_ABORT)
      fail($sformatf("%s: the new start's last request was cancelled, ERROR reads %h, expected 0004", what, error));
    note($sformatf("%s: new start not copied, ABORT set, the first start's records kept", what));
    host.write(REG_ERROR, 16'h0007);
  endtask

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 4000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0.0f us of simulated time", limit_us));
  end

  // Main sequence
  int core_offsets [$] = '{-2, -1, 0, 1};
  real core_phases [$] = '{0.5, 3.0, 5.5, 8.0};
  int start_kinds [$] = '{1, 2};

  initial begin
    bit [15:0] value;
    void'($value$plusargs("part=%s", part_name));
    void'($value$plusargs("case=%s", case_name));
    void'($urandom(seed));
    if (part_name != "all" && part_name != "core" && part_name != "ring" && part_name != "restart") begin
      fail($sformatf("unknown part %s, expected all, core, ring or restart", part_name));
    end
    #0;
    note($sformatf("part %s, case %s, clk %0.3f ns, ring_clk phase %0.2f ns", part_name, case_name, clk_period,
                   ring_phase));
    for (int i = 0; i < 4; i++) ring_expect[i] = idle_flit();
    load_case(case_name);

    // apply both resets
    drive_idle();
    repeat (4) @(posedge ring_clk);
    ring_checks = 1'b1;
    repeat (6) @(posedge clk);
    core_checks = 1'b1;
    #100;
    ring_rst_n = 1'b1;
    #7.3;
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // identity and set-up
    host.read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    host.read(REG_PARAM, value);
    if (value[15:4] != 0 || value[3:0] == 0) fail($sformatf("PARAM reads %h", value));
    lanes = int'(value[3:0]);
    cd_passes = (512 + lanes - 1) / lanes;
    dgd_passes = (64 + lanes - 1) / lanes;
    host.read(REG_REVISION, value);
    note($sformatf("REVISION reads %h, LANES %0d", value, lanes));
    host.load_pilot();
    host.write_config();

    // core reset sweep
    if (part_name == "all" || part_name == "core") begin
      foreach (start_kinds[i]) calibration_start(start_kinds[i]);
      foreach (start_kinds[i]) begin
        foreach (core_offsets[j]) begin
          foreach (core_phases[k]) core_reset_start(start_kinds[i], core_offsets[j], core_phases[k]);
        end
      end
      foreach (start_kinds[i]) begin
        int runs;
        runs = start_kinds[i];
        report($sformatf("core reset, %0d-run starts: %0d copied with ABORT clear, %0d not copied with ABORT set (%0d cut in the last run, %0d after its records left)",
                         runs, core_copied[runs], core_cut[runs] + core_cancelled[runs], core_cut[runs],
                         core_cancelled[runs]));
      end
      foreach (start_kinds[i]) begin
        int runs;
        runs = start_kinds[i];
        if (core_copied[runs] == 0) fail($sformatf("core reset, %0d-run starts: no start was copied", runs));
        if (core_cut[runs] == 0) fail($sformatf("core reset, %0d-run starts: no reset cut the last run", runs));
        if (core_cancelled[runs] == 0)
          fail($sformatf("core reset, %0d-run starts: no reset cancelled the last request after the last records left",
                         runs));
      end
    end

    // ring reset sweeps
    if (part_name == "all" || part_name == "ring") begin
      ring_outcome_t outcome;
      ring_outcome_t held [$];
      ring_outcome_t pulses [$];
      if (!last_offer_delay.exists(1)) calibration_start(1);

      // hold the ring reset across the last request and release it one cycle later each start
      for (int release_cycle = HELD_FIRST; release_cycle <= HELD_LAST; release_cycle++) begin
        ring_reset_start(HELD_FALL, release_cycle, outcome);
        held.push_back(outcome);
      end

      // pulse the ring reset for one cycle
      // The pulse is shorter than the four cycles that the interface asks for, because the copy and
      // the first sight of busy low are only two or three ring cycles apart.
      for (int fall = PULSE_FIRST; fall <= PULSE_LAST; fall++) begin
        ring_reset_start(fall, fall + 1, outcome);
        pulses.push_back(outcome);
      end
      check_held(held);
      check_pulses(pulses);
    end

    // restarts during the acknowledge
    if (part_name == "all" || part_name == "restart") begin
      if (!last_offer_delay.exists(1)) calibration_start(1);
      void'($value$plusargs("restart_first=%d", restart_first));
      for (int delay = restart_first; delay < restart_first + RESTART_DELAYS; delay++) restart_start(delay);
      report($sformatf("restart, START delayed %0d to %0d ring cycles: busy rose during the acknowledge in %0d of %0d, every new start ended with ABORT set and no copy",
                       restart_first, restart_first + RESTART_DELAYS - 1, restart_overlaps, RESTART_DELAYS));
      if (restart_overlaps == 0) fail("restart: busy was never shown rising during the acknowledge of the copy");
    end

    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
