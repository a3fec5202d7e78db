// Clevedon-CDE testbench

`timescale 1ns/1ps

module cde_tb;

  // Register addresses
  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_PARAM       = 8'h01;
  localparam bit [7:0] REG_CONTROL     = 8'h02;
  localparam bit [7:0] REG_LAG         = 8'h03;
  localparam bit [7:0] REG_CD_START_LO = 8'h04;
  localparam bit [7:0] REG_CD_START_HI = 8'h05;
  localparam bit [7:0] REG_PILOT_ADDR  = 8'h0C;
  localparam bit [7:0] REG_PILOT_DATA0 = 8'h0D;
  localparam bit [7:0] REG_PILOT_DATA3 = 8'h10;
  localparam bit [7:0] REG_STATUS      = 8'h11;
  localparam bit [7:0] REG_ERROR       = 8'h12;
  localparam bit [7:0] REG_RECORD      = 8'h20;

  // Register values
  localparam bit [15:0] ID_VALUE            = 16'hCDE1;
  localparam bit [15:0] STATUS_PENDING      = 16'h0001;
  localparam bit [15:0] STATUS_BUSY         = 16'h0002;
  localparam bit [15:0] STATUS_RECORDS      = 16'h0004;
  localparam bit [15:0] ERROR_REFUSED       = 16'h0001;
  localparam bit [15:0] ERROR_START_IGNORED = 16'h0002;
  localparam bit [15:0] ERROR_ABORT         = 16'h0004;

  localparam int MAX_RUNS = 16;

  // Result port modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_HOLD   = 1;
  localparam int READY_ALLOW  = 2;
  localparam int READY_RANDOM = 3;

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
  logic         res_ready = 1'b0;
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
  // The bench drives them on the clock edge, from module and class code alike. Behind a clock tree
  // the netlist's flops are triggered after that code has run and would take the new value on the
  // same edge, so the block sees every input change 100 ps after the edge.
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
  wire [15:0]  ring_in_data_in;
  assign #0.1 ring_in_data_in = ring_in_data;
  wire scan_en_in;
  assign #0.1 scan_en_in = scan_en;
  wire [8:0]   scan_in_in;
  assign #0.1 scan_in_in = scan_in;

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
    .scan_en        (scan_en_in),
    .scan_in        (scan_in_in),
    .scan_out       (scan_out)
  );

  // Options
  string test_name = "workload";
  string case_name = "workload";
  string case2_name = "";
  int gap_percent = 0;
  string ready_name = "always";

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

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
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

  // Case data
  logic [15:0]  case_config [0:9];
  logic [63:0]  case_pilot [0:63];
  logic [255:0] case_frames [0:MAX_RUNS*256-1];
  logic [63:0]  case_expect [0:MAX_RUNS*4-1];
  logic [63:0]  loaded_pilot [0:63];
  bit pilot_loaded = 1'b0;
  int case_runs = 1;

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
    case_runs = int'(case_config[0][7:4]) + 1;
    for (int run = 0; run < case_runs; run++) begin
      for (int part = 0; part < 4; part++) begin
        if (case_expect[run*4+part][61:58] != run[3:0] || case_expect[run*4+part][63:62] != part[1:0])
          fail($sformatf("case %s: expect.hex record %0d of run %0d is not in run order", name, part, run));
      end
    end
    note($sformatf("case %s loaded, %0d runs, lag code %0d", name, case_runs, case_config[1][2:0]));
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
  bit ring_trace = 1'b0;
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

  // A flit that must not leave the node
  function automatic flit_t dropped_flit(input bit sop, input bit [15:0] data);
    flit_t f;
    f = idle_flit();
    f.valid = 1'b1;
    f.sop = sop;
    f.data = data;
    return f;
  endfunction

  // A flit that leaves two ring cycles later as out_data under out_mask
  function automatic flit_t passing_flit(input bit sop, input bit [15:0] data, input bit [15:0] out_data,
                                         input bit [15:0] out_mask, input int slot);
    flit_t f;
    f = dropped_flit(sop, data);
    f.out_valid = 1'b1;
    f.out_sop = sop;
    f.out_data = out_data;
    f.out_mask = out_mask;
    f.slot = slot;
    return f;
  endfunction

  function automatic bit [15:0] header(input bit write, input bit response, input bit refused,
                                       input bit [4:0] hops, input bit [7:0] address);
    return {write, response, refused, hops, address};
  endfunction

  function automatic int alloc_slot();
    int slot;
    slot = next_slot;
    next_slot = (next_slot + 1) % 64;
    slot_done[slot] = 1'b0;
    return slot;
  endfunction

  // Drive the ring and check every flit that leaves
  // ring_sync follows the ring reset synchroniser: the reset asserts on the second edge after the
  // pin falls and releases on the second edge after it rises, and flops act on it one edge later.
  bit [1:0] ring_sync = 2'b00;

  always @(posedge ring_clk) begin
    flit_t expected;
    flit_t next;
    bit in_reset;
    ring_cycle++;
    if (ring_trace && (ring_in_valid || ring_out_valid || !ring_rst_n))
      $display("ring %0d: rst %b in %b %b %h out %b %b %h", ring_cycle, ring_rst_n, ring_in_valid, ring_in_sop,
               ring_in_data, ring_out_valid, ring_out_sop, ring_out_data);
    expected = ring_expect[ring_cycle % 4];
    ring_expect[ring_cycle % 4] = idle_flit();
    in_reset = !ring_sync[1];
    if (ring_checks) begin
      ring_valid_known: assert (!$isunknown(ring_out_valid))
        else fail($sformatf("ring_out_valid is unknown at ring cycle %0d", ring_cycle));
      if (in_reset) begin
        ring_valid_low_in_reset: assert (!ring_out_valid)
          else fail($sformatf("ring cycle %0d: flit sop=%b data=%h left while the synchronised ring reset is asserted",
                              ring_cycle, ring_out_sop, ring_out_data));
      end else if (expected.out_valid) begin
        flit_present: assert (ring_out_valid)
          else fail($sformatf("ring cycle %0d: expected a %s flit %h two cycles after its arrival, none left",
                              ring_cycle, expected.out_sop ? "header" : "data", expected.out_data));
        flit_content: assert (ring_out_sop === expected.out_sop
                              && ((ring_out_data ^ expected.out_data) & expected.out_mask) == 0)
          else fail($sformatf("ring cycle %0d: flit sop=%b data=%h left, expected sop=%b data=%h mask %h",
                              ring_cycle, ring_out_sop, ring_out_data, expected.out_sop, expected.out_data,
                              expected.out_mask));
        if (expected.slot >= 0) begin
          slot_data[expected.slot] = ring_out_data;
          slot_done[expected.slot] = 1'b1;
        end
      end else begin
        no_stray_flit: assert (!ring_out_valid)
          else fail($sformatf("ring cycle %0d: unexpected flit sop=%b data=%h left the node",
                              ring_cycle, ring_out_sop, ring_out_data));
      end
    end
    ring_sync = {ring_sync[0], ring_rst_n_in};

    // drive the next flit; one sampled while the reset acts is dropped
    if (ring_queue.size() > 0) next = ring_queue.pop_front();
    else next = idle_flit();
    if (!ring_sync[1]) next.out_valid = 1'b0;
    ring_in_valid <= next.valid;
    ring_in_sop <= next.sop;
    ring_in_data <= next.data;
    ring_expect[(ring_cycle + 3) % 4] = next;
  end

  // Core clock side
  typedef struct {
    bit [63:0] data;
    int    offered;
    int    taken;
  } record_t;

  record_t received [$];
  int core_cycle = 0;
  bit core_checks = 1'b0;
  // core_sync follows the core reset synchroniser, three edges each way
  bit [2:0] core_sync = 3'b000;
  bit offer_open = 1'b0;
  int offer_cycle = 0;
  bit hold_open = 1'b0;
  bit [63:0] hold_data = '0;
  int ready_mode = READY_ALWAYS;
  int ready_allow = 0;
  logic spec_last = 1'b0;
  wire spec_last_in;
  assign #0.1 spec_last_in = spec_last;
  int last_beat_cycle = 0;
  int frames_completed = 0;
  int records_expected = 0;

  // Sink records and check the result port rules
  always @(posedge clk) begin
    bit transfer;
    bit next_ready;
    bit in_reset;
    core_cycle++;
    in_reset = !core_sync[2];
    if (core_checks) begin
      valid_known: assert (!$isunknown(res_valid))
        else fail($sformatf("res_valid is unknown at core cycle %0d", core_cycle));
      data_known: assert (!res_valid || !$isunknown(res_data))
        else fail($sformatf("res_data is unknown while res_valid at core cycle %0d", core_cycle));
      valid_low_in_reset: assert (!in_reset || !res_valid)
        else fail($sformatf("res_valid is high at core cycle %0d while the synchronised core reset is asserted",
                            core_cycle));
      if (!in_reset && hold_open) begin
        valid_held: assert (res_valid)
          else fail($sformatf("res_valid fell at core cycle %0d before its record %h was taken",
                              core_cycle, hold_data));
        data_held: assert (res_data === hold_data)
          else fail($sformatf("res_data changed from %h to %h at core cycle %0d while waiting for res_ready",
                              hold_data, res_data, core_cycle));
      end
    end
    transfer = !in_reset && res_valid && res_ready;
    if (in_reset) begin
      offer_open = 1'b0;
      hold_open = 1'b0;
    end else begin
      if (res_valid && !offer_open) begin
        offer_open = 1'b1;
        offer_cycle = core_cycle;
      end
      if (transfer) begin
        record_t record;
        record.data = res_data;
        record.offered = offer_cycle;
        record.taken = core_cycle;
        received.push_back(record);
        offer_open = 1'b0;
        if (ready_mode == READY_ALLOW && ready_allow > 0) ready_allow--;
      end
      hold_open = res_valid && !res_ready;
      hold_data = res_data;
    end
    if (!in_reset && spec_valid_in && spec_last_in) begin
      last_beat_cycle = core_cycle;
      frames_completed++;
    end
    core_sync = {core_sync[1:0], rst_n_in};
    case (ready_mode)
      READY_ALWAYS: next_ready = 1'b1;
      READY_HOLD:   next_ready = 1'b0;
      READY_ALLOW:  next_ready = ready_allow > 0;
      default:      next_ready = 1'($urandom);
    endcase
    res_ready <= next_ready;
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input int cycle);
    while (core_cycle < cycle) @(posedge clk);
  endtask

  // Cycles of one run from the last beat of its frame, with a wide margin
  function automatic int run_budget();
    return 1024 + 256 * (cd_passes + dgd_passes) + 4000;
  endfunction

  function automatic bit [63:0] expected_record(input int frame, input int run, input int part);
    bit [63:0] record;
    record = case_expect[frame*4 + part];
    record[61:58] = run[3:0];
    return record;
  endfunction

  function automatic string record_name(input int part);
    case (part)
      0: return "CD best";
      1: return "CD neighbours";
      2: return "DGD best";
      default: return "DGD neighbours";
    endcase
  endfunction

  function automatic bit [15:0] field_mask(input bit [7:0] address);
    case (address)
      REG_CONTROL: return 16'h00F0;
      REG_LAG: return 16'h0007;
      8'h05, 8'h07, 8'h09, 8'h0B: return 16'h000F;
      REG_PILOT_ADDR: return 16'h003F;
      default: return 16'hFFFF;
    endcase
  endfunction

  // Ring host
  class ring_host;

    // Queue a read whose header and data flit pass the node
    function automatic int post_read(input bit [7:0] address);
      int slot;
      slot = alloc_slot();
      ring_queue.push_back(passing_flit(1'b1, header(1'b0, 1'b0, 1'b0, 5'd0, address),
                                        header(1'b0, 1'b1, 1'b0, 5'd0, address), 16'hFFFF, -1));
      ring_queue.push_back(passing_flit(1'b0, 16'($urandom), 16'h0000, 16'h0000, slot));
      return slot;
    endfunction

    // Queue a write; refused is 0 or 1 when it is known and -1 when either is allowed
    function automatic int post_write(input bit [7:0] address, input bit [15:0] value, input int refused);
      int slot;
      bit [15:0] mask;
      slot = alloc_slot();
      mask = (refused < 0) ? 16'hDFFF : 16'hFFFF;
      ring_queue.push_back(passing_flit(1'b1, header(1'b1, 1'b0, 1'b0, 5'd0, address),
                                        header(1'b1, 1'b1, refused == 1, 5'd0, address), mask, slot));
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

    // Wait until every queued flit has left or been dropped
    task automatic quiet();
      while (ring_queue.size() != 0) @(posedge ring_clk);
      repeat (4) @(posedge ring_clk);
    endtask

    // Return just after a ring edge, so that the next flit queued is sampled two edges later
    task automatic align();
      @(posedge ring_clk);
      #1;
    endtask

    task automatic read(input bit [7:0] address, output bit [15:0] value);
      int slot;
      slot = post_read(address);
      wait_slot(slot, $sformatf("the read of 0x%02h", address));
      value = slot_data[slot];
    endtask

    task automatic write(input bit [7:0] address, input bit [15:0] value, input int refused);
      int slot;
      slot = post_write(address, value, refused);
      wait_slot(slot, $sformatf("the write of 0x%02h", address));
    endtask

    task automatic expect_register(input bit [7:0] address, input bit [15:0] value, input string what);
      bit [15:0] got;
      read(address, got);
      if (got !== value) fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, address, got, value));
    endtask

    task automatic read_status(output bit [15:0] status);
      read(REG_STATUS, status);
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

    // Register checks
    task automatic check_identity();
      bit [15:0] value;
      expect_register(REG_ID, ID_VALUE, "ID");
      read(REG_PARAM, value);
      if (value[15:4] != 0 || value[3:0] == 0) fail($sformatf("PARAM reads %h", value));
      lanes = int'(value[3:0]);
      cd_passes = (512 + lanes - 1) / lanes;
      dgd_passes = (64 + lanes - 1) / lanes;
      note($sformatf("LANES %0d, %0d CD passes, %0d DGD passes", lanes, cd_passes, dgd_passes));
    endtask

    task automatic check_defaults(input string what);
      int slots [$];
      bit [7:0] addresses [$];
      bit [15:0] value;
      for (int a = 2; a <= 8'h12; a++) addresses.push_back(8'(a));
      for (int a = 0; a < 16; a++) addresses.push_back(REG_RECORD + 8'(a));
      addresses.push_back(8'h13);
      addresses.push_back(8'h1F);
      addresses.push_back(8'h30);
      addresses.push_back(8'h80);
      addresses.push_back(8'hFF);
      foreach (addresses[i]) slots.push_back(post_read(addresses[i]));
      foreach (addresses[i]) begin
        wait_slot(slots[i], "a default read");
        value = slot_data[slots[i]];
        if (value !== (addresses[i] == REG_LAG ? 16'h0003 : 16'h0000))
          fail($sformatf("%s: register 0x%02h reads %h, not its default", what, addresses[i], value));
      end
      note($sformatf("%s: ring registers hold their defaults", what));
    endtask

    // Load the pilot table unless the memory already holds it
    task automatic load_pilot();
      bit same;
      same = pilot_loaded;
      for (int w = 0; w < 64; w++) if (loaded_pilot[w] !== case_pilot[w]) same = 1'b0;
      if (same) begin
        note("pilot memory already holds this table");
        return;
      end
      void'(post_write(REG_PILOT_ADDR, 16'h0000, 0));
      for (int w = 0; w < 64; w++) begin
        for (int i = 0; i < 4; i++) void'(post_write(REG_PILOT_DATA0 + 8'(i), case_pilot[w][16*i +: 16], 0));
      end
      quiet();
      expect_register(REG_PILOT_ADDR, 16'h0000, "PILOT_ADDR after 64 words");
      expect_register(REG_PILOT_DATA3, case_pilot[63][63:48], "PILOT_DATA3 after 64 words");
      for (int w = 0; w < 64; w++) loaded_pilot[w] = case_pilot[w];
      pilot_loaded = 1'b1;
      note("pilot table written");
    endtask

    task automatic write_config();
      int slots [$];
      for (int i = 1; i < 10; i++) void'(post_write(REG_CONTROL + 8'(i), case_config[i], 0));
      for (int i = 1; i < 10; i++) slots.push_back(post_read(REG_CONTROL + 8'(i)));
      for (int i = 1; i < 10; i++) begin
        bit [7:0] address;
        address = REG_CONTROL + 8'(i);
        wait_slot(slots[i-1], "a config read");
        if (slot_data[slots[i-1]] !== (case_config[i] & field_mask(address)))
          fail($sformatf("config register 0x%02h reads %h after writing %h", address, slot_data[slots[i-1]],
                         case_config[i]));
      end
    endtask

    task automatic request_start(input int runs);
      write(REG_CONTROL, 16'(((runs - 1) << 4) | 1), 0);
      note($sformatf("start requested, %0d runs", runs));
    endtask

    // Poll STATUS until BUSY reads 1
    task automatic wait_busy();
      bit [15:0] status;
      for (int poll = 0; poll < 100; poll++) begin
        read_status(status);
        if ((status & (STATUS_PENDING | STATUS_BUSY)) == 0)
          fail($sformatf("STATUS reads %h after a start, neither PENDING nor BUSY", status));
        if (status[1]) begin
          note("STATUS.BUSY reads 1");
          return;
        end
      end
      fail("STATUS.BUSY never read 1 after a start");
    endtask

    task automatic wait_idle(input int timeout, output bit [15:0] status);
      int limit;
      limit = core_cycle + timeout;
      forever begin
        read_status(status);
        if ((status & (STATUS_PENDING | STATUS_BUSY)) == 0) return;
        if (core_cycle > limit) fail($sformatf("STATUS still reads %h after %0d core cycles", status, timeout));
      end
    endtask

    task automatic wait_copies(input int copies, input int timeout, output bit [15:0] status);
      int limit;
      limit = core_cycle + timeout;
      forever begin
        read_status(status);
        if (status[15:8] == copies[7:0]) return;
        if (core_cycle > limit)
          fail($sformatf("STATUS.COPIES reads %0d after %0d core cycles, expected %0d", status[15:8], timeout, copies));
      end
    endtask

  endclass

  ring_host host = new;

  // Spectra source
  bit stream_stop = 1'b0;

  class spectra_source;

    // Drive with blocking assignments
    // The block and the monitor of the clk process both read the delayed copies, so they take a
    // beat on the edge after the one that drives it.
    task automatic drive_idle();
      spec_valid = 1'b0;
      spec_sof = 1'($urandom);
      spec_data = {8{$urandom}};
      spec_last = 1'b0;
    endtask

    task automatic drive_beat(input int frame, input int beat, input bit sof);
      spec_valid = 1'b1;
      spec_sof = sof;
      spec_data = case_frames[frame*256 + beat];
      spec_last = beat == 255;
    endtask

    // A beat of an inverted frame, which no run may use
    task automatic drive_decoy(input int frame, input int beat);
      spec_valid = 1'b1;
      spec_sof = beat == 0;
      spec_data = ~case_frames[frame*256 + beat];
      spec_last = 1'b0;
    endtask

    // Drive beats first to first+count-1 of a frame and leave the last one on the port
    task automatic send_beats(input int frame, input int first, input int count, input int gaps);
      for (int beat = first; beat < first + count; beat++) begin
        while (gaps > 0 && $urandom_range(99) < gaps) begin
          @(posedge clk);
          drive_idle();
        end
        @(posedge clk);
        drive_beat(frame, beat, beat == 0);
      end
    endtask

    // Return once the monitor has counted the last beat, which it takes on this edge
    task automatic end_frame();
      @(posedge clk);
      drive_idle();
      #0.05;
    endtask

    task automatic send_frame(input int frame, input int gaps);
      note($sformatf("sending frame %0d", frame));
      send_beats(frame, 0, 256, gaps);
      end_frame();
    endtask

    // Send a frame and an inverted copy right behind it, while the strip still reads the first
    task automatic send_frame_and_decoy(input int frame, input int gaps);
      note($sformatf("sending frame %0d and an inverted copy behind it", frame));
      send_beats(frame, 0, 256, gaps);
      for (int beat = 0; beat < 256; beat++) begin
        while (gaps > 0 && $urandom_range(99) < gaps) begin
          @(posedge clk);
          drive_idle();
        end
        @(posedge clk);
        drive_decoy(frame, beat);
      end
      end_frame();
    endtask

    // Start a frame 32 cycles after the node sampled BUSY
    // The STATUS response comes back two ring cycles (20 clk cycles) after the flit that sampled it.
    task automatic wait_armed();
      wait_cycles(13);
    endtask

    // Stream frames back to back, cycling through the case, until stream_stop
    task automatic stream_frames(input int frame_count);
      int frame;
      frame = 0;
      stream_stop = 1'b0;
      forever begin
        for (int beat = 0; beat < 256; beat++) begin
          if (stream_stop) begin
            end_frame();
            return;
          end
          @(posedge clk);
          drive_beat(frame, beat, beat == 0);
        end
        frame = (frame + 1) % frame_count;
      end
    endtask

  endclass

  spectra_source source = new;

  // Result checks
  class result_checker;

    task automatic wait_records(input int count, input int timeout, input string what);
      int limit;
      limit = core_cycle + timeout;
      while (received.size() < count) begin
        @(posedge clk);
        if (core_cycle > limit)
          fail($sformatf("%s: %0d of %0d records arrived within %0d core cycles",
                         what, received.size(), count, timeout));
      end
    endtask

    // Compare the four records of a run on the result port
    task automatic check_run(input int index, input int run, input int frame, input string what);
      for (int part = 0; part < 4; part++) begin
        if (received[index+part].data !== expected_record(frame, run, part))
          fail($sformatf("%s run %0d: %s record %h taken at core cycle %0d, expected %h",
                         what, run, record_name(part), received[index+part].data,
                         received[index+part].taken, expected_record(frame, run, part)));
      end
      note($sformatf("%s run %0d: four records match frame %0d", what, run, frame));
    endtask

    // Find the frame whose records the run gave, when frames were streamed
    task automatic check_run_any(input int index, input int run, input int frame_count, input string what,
                                 output int frame);
      frame = -1;
      for (int candidate = 0; candidate < frame_count && frame < 0; candidate++) begin
        bit same;
        same = 1'b1;
        for (int part = 0; part < 4; part++)
          if (received[index+part].data !== expected_record(candidate, run, part)) same = 1'b0;
        if (same) frame = candidate;
      end
      if (frame < 0)
        fail($sformatf("%s run %0d: records %h %h %h %h match no single complete frame", what, run,
                       received[index].data, received[index+1].data, received[index+2].data,
                       received[index+3].data));
      note($sformatf("%s run %0d: four records match frame %0d", what, run, frame));
    endtask

    task automatic check_ring_records(input bit [63:0] records [4], input int run, input int frame,
                                      input string what);
      for (int part = 0; part < 4; part++) begin
        if (records[part] !== expected_record(frame, run, part))
          fail($sformatf("%s: RECORD %0d reads %h, expected %h", what, part, records[part],
                         expected_record(frame, run, part)));
      end
    endtask

    // Check the ring after a start has finished normally
    task automatic check_start_end(input int copies, input int run, input int frame, input string what);
      bit [15:0] status;
      bit [63:0] records [4];
      host.wait_idle(2000, status);
      if (status[15:8] != copies[7:0])
        fail($sformatf("%s: BUSY fell with COPIES %0d, expected %0d", what, status[15:8], copies));
      host.read_records(records, status);
      if (status !== {8'(copies), 8'h00} + STATUS_RECORDS)
        fail($sformatf("%s: STATUS reads %h at the end, expected COPIES %0d and RECORDS_VALID", what, status, copies));
      check_ring_records(records, run, frame, what);
      host.expect_register(REG_ERROR, 16'h0000, {what, ": ERROR at the end"});
      note($sformatf("%s: STATUS, ERROR and RECORD registers hold run %0d", what, run));
    endtask

  endclass

  result_checker results = new;

  // One start with a frame per run, frame r+1 sent after run r's first record has left
  task automatic run_start(input int runs, input int gaps, input bit figures, input bit decoys, input string what);
    int base;
    bit [15:0] status;
    int frame_end;
    host.read_status(status);
    base = received.size();
    host.request_start(runs);
    host.wait_busy();
    source.wait_armed();
    if (decoys) source.send_frame_and_decoy(0, gaps);
    else source.send_frame(0, gaps);
    frame_end = last_beat_cycle;
    for (int run = 1; run < runs; run++) begin
      results.wait_records(base + 4*(run-1) + 1, (run + 1) * run_budget(), what);
      if (decoys) source.send_frame_and_decoy(run, gaps);
      else source.send_frame(run, gaps);
    end
    results.wait_records(base + 4*runs, (runs + 1) * run_budget(), what);
    records_expected += 4 * runs;
    for (int run = 0; run < runs; run++) results.check_run(base + 4*run, run, run, what);
    if (figures) begin
      int cd_cycles;
      int dgd_cycles;
      cd_cycles = received[base+1].offered - (frame_end + 1024);
      dgd_cycles = received[base+3].offered - (frame_end + 1024 + 256 * cd_passes);
      for (int run = 0; run < runs; run++) begin
        note($sformatf("run %0d records offered at core cycles %0d %0d %0d %0d", run,
                       received[base+4*run].offered, received[base+4*run+1].offered,
                       received[base+4*run+2].offered, received[base+4*run+3].offered));
      end
      note($sformatf("frame 0 last beat at core cycle %0d", frame_end));
      $display("FIGURE cd_sweep_cycles %0d", cd_cycles);
      $display("FIGURE cd_passes %0d", cd_passes);
      $display("FIGURE dgd_sweep_cycles %0d", dgd_cycles);
      $display("FIGURE dgd_passes %0d", dgd_passes);
    end
    results.check_start_end(int'(status[15:8]) + runs, runs - 1, runs - 1, what);
  endtask

  // Tests

  // Every case named, each in its own start; the workload run sends no decoy frames
  task automatic test_cases(input bit figures);
    string names [$];
    names.push_back(case_name);
    if (case2_name != "") names.push_back(case2_name);
    foreach (names[i]) begin
      load_case(names[i]);
      host.load_pilot();
      host.write_config();
      run_start(case_runs, gap_percent, figures, !figures, names[i]);
    end
  endtask

  // res_ready low across both sweeps of a run, then across a run whose DGD sweep finds no room
  task automatic test_stall();
    bit [15:0] status;
    int frame_end;
    load_case(case_name);
    host.load_pilot();
    host.write_config();
    ready_mode = READY_HOLD;
    host.request_start(2);
    host.wait_busy();
    source.wait_armed();

    // send a partial frame, then restart it with a full one
    note("sending 100 beats of frame 1, then frame 0 whole");
    source.send_beats(1, 0, 100, 0);
    source.send_beats(0, 0, 256, 0);
    source.end_frame();

    // hold res_ready low until the ring has the run's records
    host.wait_copies(1, run_budget(), status);
    wait_cycles(1000);
    if (received.size() != 0 || res_valid !== 1'b1)
      fail($sformatf("with res_ready low, %0d records were taken and res_valid is %b", received.size(), res_valid));
    note("run 0 ended with res_ready low, its records wait in the queue");

    // let the CD records go and send the next frame
    ready_allow = 2;
    ready_mode = READY_ALLOW;
    results.wait_records(1, 100, "stall");
    fork
      source.send_frame(1, 20);
      results.wait_records(2, 100, "stall");
    join
    frame_end = last_beat_cycle;

    // run 1's DGD sweep must wait for room while its CD records fill the queue
    wait_until_cycle(frame_end + 1024 + 256 * (cd_passes + dgd_passes) + 2000);
    host.read_status(status);
    if (status[15:8] != 1 || !status[1] || received.size() != 2)
      fail($sformatf("with two records queued and res_ready low, STATUS reads %h and %0d records were taken",
                     status, received.size()));
    note("run 1 waits with a full queue");

    ready_mode = READY_RANDOM;
    results.wait_records(8, run_budget(), "stall");
    records_expected += 8;
    results.check_run(0, 0, 0, "stall");
    results.check_run(4, 1, 1, "stall");
    results.check_start_end(2, 1, 1, "stall");
  endtask

  // Refused requests, streamed frames and RECORD reads across a start
  task automatic test_busy();
    bit [15:0] status;
    bit [15:0] value;
    bit [63:0] snapshot [4];
    bit [63:0] snapshots [$];
    int snapshot_copies [$];
    int frame;
    load_case(case_name);
    host.load_pilot();
    host.write_config();

    // stream frames through the moments capture is armed
    fork
      source.stream_frames(case_runs);
    join_none
    wait_cycles(300);
    void'(host.post_write(REG_CONTROL, 16'h0011, 0));
    void'(host.post_write(REG_CONTROL, 16'h0011, 1));
    host.quiet();
    host.read(REG_ERROR, value);
    if ((value & ~ERROR_REFUSED) !== ERROR_START_IGNORED)
      fail($sformatf("ERROR reads %h after a start while PENDING", value));
    note("a second start while PENDING was refused");
    host.wait_busy();
    fork
      begin
        results.wait_records(1, 2 * run_budget(), "busy");
        stream_stop = 1'b1;
        note("stream stopped");
      end
    join_none

    // a start, config and pilot writes while BUSY
    host.write(REG_ERROR, ERROR_REFUSED | ERROR_START_IGNORED, 0);
    host.write(REG_CONTROL, 16'h0001, 1);
    host.read(REG_ERROR, value);
    if ((value & ~ERROR_REFUSED) !== ERROR_START_IGNORED)
      fail($sformatf("ERROR reads %h after a start while BUSY", value));
    host.write(REG_LAG, ~case_config[1], 1);
    host.write(REG_CD_START_LO, ~case_config[2], 1);
    host.write(REG_PILOT_ADDR, 16'h0005, 1);
    host.write(REG_PILOT_DATA0, 16'h1234, 1);
    host.write(REG_PILOT_DATA3, 16'h5678, 1);
    host.write(REG_CONTROL, 16'h0000, 1);
    host.write(REG_ID, 16'h0000, -1);
    host.expect_register(REG_ERROR, ERROR_REFUSED | ERROR_START_IGNORED, "writes while BUSY");
    host.expect_register(REG_LAG, case_config[1] & 16'h0007, "LAG after a refused write");
    host.expect_register(REG_CD_START_LO, case_config[2], "CD_START_LO after a refused write");
    host.expect_register(REG_PILOT_ADDR, 16'h0000, "PILOT_ADDR after a refused write");
    host.expect_register(REG_PILOT_DATA0, case_pilot[63][15:0], "PILOT_DATA0 after a refused write");
    host.expect_register(REG_PILOT_DATA3, case_pilot[63][63:48], "PILOT_DATA3 after a refused write");
    host.expect_register(REG_CONTROL, 16'h0010, "CONTROL after a refused write");
    host.expect_register(REG_ID, ID_VALUE, "ID after a write");
    host.write(REG_ERROR, ERROR_REFUSED, 0);
    host.expect_register(REG_ERROR, ERROR_START_IGNORED, "ERROR after clearing REFUSED");
    host.write(REG_ERROR, ERROR_START_IGNORED, 0);
    host.expect_register(REG_ERROR, 16'h0000, "ERROR after clearing START_IGNORED");
    note("requests while BUSY were refused and flagged");

    // read the ring's records until BUSY falls
    forever begin
      host.read_records(snapshot, status);
      for (int part = 0; part < 4; part++) snapshots.push_back(snapshot[part]);
      snapshot_copies.push_back(int'(status[15:8]));
      if (!status[1]) begin
        if (status[15:8] != 8'd2) fail($sformatf("busy: BUSY fell with COPIES %0d in a start of two runs", status[15:8]));
        break;
      end
      if (core_cycle > 4 * run_budget() + 20000) fail("busy: BUSY did not fall");
    end

    results.wait_records(8, run_budget(), "busy");
    records_expected += 8;
    for (int run = 0; run < 2; run++) results.check_run_any(4*run, run, case_runs, "busy", frame);
    begin
      int seen [3];
      seen = '{0, 0, 0};
      foreach (snapshot_copies[i]) begin
        int copies;
        copies = snapshot_copies[i];
        if (copies > 2) fail($sformatf("busy: COPIES read %0d in a start of two runs", copies));
        seen[copies]++;
        for (int part = 0; part < 4; part++) begin
          bit [63:0] expected;
          expected = (copies == 0) ? 64'h0 : received[4*(copies-1) + part].data;
          if (snapshots[4*i + part] !== expected)
            fail($sformatf("busy: with COPIES %0d, RECORD %0d read %h, expected %h", copies, part,
                           snapshots[4*i + part], expected));
        end
      end
      note($sformatf("busy: %0d RECORD snapshots with COPIES 0, %0d with 1, %0d with 2 match",
                     seen[0], seen[1], seen[2]));
      if (seen[1] == 0) fail("busy: no RECORD snapshot was taken between the two runs");
    end
    host.wait_idle(2000, status);
    if (status !== 16'h0200 + STATUS_RECORDS) fail($sformatf("busy: STATUS reads %h at the end", status));
    host.expect_register(REG_ERROR, 16'h0000, "busy: ERROR at the end");
  endtask

  // Core reset with the ring checked while it is held
  task automatic core_reset_held(input string what, input bit [15:0] error_expected);
    bit [15:0] status;
    note($sformatf("core reset: %s", what));
    ready_mode = READY_HOLD;
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        for (int i = 0; i < 30; i++) begin
          @(posedge clk);
          spec_valid <= 1'($urandom);
          spec_sof <= 1'($urandom);
          spec_data <= {8{$urandom}};
          spec_last <= 1'b0;
        end
        source.drive_idle();
      end
    join_none
    wait_cycles(5);
    ready_mode = READY_RANDOM;
    wait_cycles(35);
    host.expect_register(REG_ID, ID_VALUE, "ID during the core reset");
    host.read_status(status);
    if (status[1:0] != 2'b00) fail($sformatf("STATUS reads %h during the core reset", status));
    host.expect_register(REG_ERROR, error_expected, "ERROR during the core reset");
    wait_cycles(20);
  endtask

  // Release the core reset so that a start is sampled on the first ring edge and a beat on the first clk edge after it
  task automatic release_with_start(input int runs, input int garbage_frame);
    int slot;
    host.align();
    void'(host.post_write(REG_CONTROL, 16'(((runs - 1) << 4) | 1), 0));
    @(posedge ring_clk);
    #2;
    @(posedge clk);
    source.drive_beat(garbage_frame, 0, 1'b1);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    ready_mode = READY_ALWAYS;
    note($sformatf("core reset released, start of %0d runs on the first ring edge, frame %0d beats from the first clk edge",
                   runs, garbage_frame));
    slot = host.post_read(REG_STATUS);
    source.send_beats(garbage_frame, 1, 255, 0);
    source.end_frame();
    if (slot_data[slot][1:0] !== 2'b01)
      fail($sformatf("STATUS reads %h within 64 clk cycles of the core reset, expected PENDING without BUSY",
                     slot_data[slot]));
  endtask

  // Run one start and reset the core a few cycles after its last record is offered
  // The done request may rise before or after the reset acts, and may be cancelled before the
  // ring sees it, so the outcome is judged from COPIES.
  task automatic reset_after_last_record(input int offset, input int frame, input bit requested);
    bit [15:0] status;
    bit [15:0] error;
    bit [63:0] records [4];
    bit [63:0] previous [4];
    int copies;
    int base;
    host.read_records(previous, status);
    copies = int'(status[15:8]);
    base = received.size();
    if (!requested) host.request_start(1);
    host.wait_busy();
    source.wait_armed();
    source.send_frame(frame, 0);
    results.wait_records(base + 4, run_budget(), "core reset");
    records_expected += 4;
    results.check_run(base, 0, frame, "core reset");
    wait_until_cycle(received[base+3].offered + offset);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    wait_cycles(10);
    #(clk_period * 0.41);
    rst_n = 1'b1;
    wait_cycles(100);
    host.read_records(records, status);
    host.read(REG_ERROR, error);
    if (status[1:0] != 2'b00) fail($sformatf("core reset: STATUS reads %h after a reset at the end of a start", status));
    if (int'(status[15:8]) == copies + 1) begin
      results.check_ring_records(records, 0, frame, "RECORD after a reset at the end of a start");
      if (error !== 16'h0000) fail($sformatf("ERROR reads %h after a reset of a start whose records were copied", error));
      note($sformatf("core reset %0d cycles after the last record: records copied, ABORT clear", offset));
    end else if (int'(status[15:8]) == copies) begin
      for (int part = 0; part < 4; part++)
        if (records[part] !== previous[part])
          fail($sformatf("RECORD %0d reads %h after a reset that cancelled the copy, expected the previous %h",
                         part, records[part], previous[part]));
      if (error !== 16'h0000 && error !== ERROR_ABORT) fail($sformatf("ERROR reads %h after a reset", error));
      note($sformatf("core reset %0d cycles after the last record: no copy, previous records kept, ERROR %h",
                     offset, error));
    end else begin
      fail($sformatf("COPIES moved from %0d to %0d over one start", copies, status[15:8]));
    end
    host.write(REG_ERROR, 16'h0007, 0);
  endtask

  task automatic test_core_reset();
    bit [15:0] status;
    bit [63:0] records [4];
    int aborts;
    int copies;
    int offsets [10];
    load_case(case_name);
    host.load_pilot();
    host.write_config();

    // reset in the CD sweep of run 0 of three
    host.request_start(3);
    host.wait_busy();
    source.wait_armed();
    source.send_frame(0, 0);
    wait_until_cycle(last_beat_cycle + 1024 + 3000);
    if (received.size() != 0) fail("core reset: a record arrived before the CD sweep could end");
    core_reset_held("mid CD sweep of run 0", ERROR_ABORT);
    host.read_status(status);
    if (status !== 16'h0000) fail($sformatf("core reset: STATUS reads %h, expected no records", status));
    release_with_start(2, 3);
    host.expect_register(REG_ERROR, ERROR_ABORT, "ERROR after the reset");
    host.write(REG_ERROR, ERROR_ABORT, 0);

    // restart, and reset again in run 1 once run 0 has completed
    host.wait_busy();
    source.wait_armed();
    source.send_frame(0, 0);
    results.wait_records(1, run_budget(), "core reset");
    source.send_frame(1, 0);
    results.wait_records(4, run_budget(), "core reset");
    records_expected += 4;
    results.check_run(0, 0, 0, "core reset restart");
    host.wait_copies(1, 2000, status);
    wait_until_cycle(received[3].taken + 1024 + 3000);
    core_reset_held("mid CD sweep of run 1", ERROR_ABORT);
    host.read_records(records, status);
    if (status !== 16'h0100 + STATUS_RECORDS) fail($sformatf("core reset: STATUS reads %h after run 0 and a reset", status));
    results.check_ring_records(records, 0, 0, "RECORD after a reset in run 1");
    release_with_start(1, 1);
    host.expect_register(REG_ERROR, ERROR_ABORT, "ERROR after the reset in run 1");
    host.write(REG_ERROR, ERROR_ABORT, 0);

    // restart twice, and reset just after the last records
    reset_after_last_record(4, 2, 1'b1);
    reset_after_last_record(24, 3, 1'b0);

    // reset at growing delays after a START write
    offsets = '{3, 6, 9, 12, 15, 18, 21, 24, 30, 40};
    aborts = 0;
    foreach (offsets[i]) begin
      bit [15:0] error;
      host.write(REG_ERROR, 16'h0007, 0);
      host.align();
      void'(host.post_write(REG_CONTROL, 16'h0001, 0));
      repeat (3) @(posedge ring_clk);
      #(clk_period * offsets[i]);
      rst_n = 1'b0;
      wait_cycles(8);
      #(clk_period * 0.4);
      rst_n = 1'b1;
      wait_cycles(100);
      host.read(REG_ERROR, error);
      host.read_status(status);
      if (error[2]) begin
        if (status[1:0] != 2'b00) fail($sformatf("core reset %0d cycles after START: ABORT set, STATUS reads %h",
                                                 offsets[i], status));
        wait_cycles(300);
        host.read_status(status);
        if (status[1:0] != 2'b00)
          fail($sformatf("core reset %0d cycles after START: the start was restarted, STATUS reads %h",
                         offsets[i], status));
        aborts++;
        note($sformatf("core reset %0d cycles after the START write: ABORT, not restarted", offsets[i]));
      end else begin
        if (status[1:0] == 2'b00)
          fail($sformatf("core reset %0d cycles after START: the start vanished without ABORT", offsets[i]));
        host.wait_busy();
        note($sformatf("core reset %0d cycles after the START write: request still pending, accepted later",
                       offsets[i]));
        core_reset_held("in the capture wait", ERROR_ABORT);
        rst_n = 1'b1;
        ready_mode = READY_ALWAYS;
        wait_cycles(100);
        host.read_status(status);
        if (status[1:0] != 2'b00) fail($sformatf("core reset: STATUS reads %h after a reset", status));
      end
    end
    if (aborts == 0) fail("core reset: no reset after a START write was seen as an abort");

    // reset during the capture of a frame
    host.write(REG_ERROR, 16'h0007, 0);
    host.request_start(1);
    host.wait_busy();
    source.wait_armed();
    source.send_beats(3, 0, 120, 0);
    core_reset_held("during capture", ERROR_ABORT);
    source.drive_idle();
    rst_n = 1'b1;
    ready_mode = READY_HOLD;
    wait_cycles(100);
    host.write(REG_ERROR, ERROR_ABORT, 0);

    // reset with the records of a completed start waiting on the result port
    host.read_status(status);
    copies = int'(status[15:8]) + 1;
    host.request_start(1);
    host.wait_busy();
    source.wait_armed();
    source.send_frame(1, 0);
    host.wait_copies(copies, run_budget(), status);
    host.wait_idle(2000, status);
    wait_cycles(20);
    if (res_valid !== 1'b1 || received.size() != records_expected)
      fail("core reset: the records of a start with res_ready low are not waiting");
    core_reset_held("with four records waiting", 16'h0000);
    rst_n = 1'b1;
    ready_mode = READY_ALWAYS;
    wait_cycles(200);
    host.read_records(records, status);
    if (status !== {8'(copies), 8'h00} + STATUS_RECORDS)
      fail($sformatf("core reset: STATUS reads %h after the last reset", status));
    results.check_ring_records(records, 0, 1, "RECORD after a reset with records waiting");
    host.expect_register(REG_ERROR, 16'h0000, "ERROR after a reset of a completed start");
    note("a core reset emptied the result queue of a completed start");
    wait_cycles(200);
    if (received.size() != records_expected) fail("core reset: records arrived from an aborted start or an emptied queue");
  endtask

  // Ring resets in mid run
  task automatic test_ring_reset();
    bit [15:0] status;
    bit [63:0] records [4];
    bit [15:0] value;
    int slot;
    load_case(case_name);
    host.load_pilot();
    host.write_config();
    host.request_start(2);
    host.wait_busy();

    // pilot write on the first ring edge after a ring reset
    host.align();
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_queue.push_back(idle_flit());
    slot = host.post_write(REG_PILOT_DATA3, ~case_pilot[0][63:48], 1);
    host.wait_slot(slot, "the pilot write after the ring reset");
    note("a pilot write on the first ring edge after the reset was refused");
    host.expect_register(REG_ERROR, ERROR_REFUSED, "ERROR after the refused pilot write");
    host.read_status(status);
    if (status !== STATUS_BUSY) fail($sformatf("STATUS reads %h after the ring reset", status));
    host.expect_register(REG_PILOT_DATA3, 16'h0000, "PILOT_DATA3 after the refused write");
    host.expect_register(REG_LAG, 16'h0003, "LAG after the ring reset");
    host.write(REG_ERROR, ERROR_REFUSED, 0);
    host.expect_register(REG_ERROR, 16'h0000, "ERROR after clearing");
    source.send_frame(0, 0);

    // ring reset in the CD sweep, an orphan data flit first after it
    wait_until_cycle(last_beat_cycle + 1024 + 3000);
    host.align();
    ring_rst_n = 1'b0;
    ring_queue.push_back(dropped_flit(1'b1, header(1'b0, 1'b0, 1'b0, 5'd0, REG_ID)));
    ring_queue.push_back(dropped_flit(1'b0, 16'h0000));
    repeat (6) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_queue.push_back(idle_flit());
    ring_queue.push_back(dropped_flit(1'b0, header(1'b1, 1'b0, 1'b0, 5'd0, REG_LAG)));
    slot = host.post_read(REG_STATUS);
    host.wait_slot(slot, "STATUS after an orphan flit");
    if (slot_data[slot] !== STATUS_BUSY) fail($sformatf("STATUS reads %h after the second ring reset", slot_data[slot]));
    note("ring reset in the CD sweep: orphan data flit dropped, STATUS read");

    // ring reset held across the end of run 0
    results.wait_records(1, run_budget(), "ring reset");
    source.send_frame(1, 0);
    results.wait_records(2, run_budget(), "ring reset");
    host.align();
    ring_rst_n = 1'b0;
    note("ring reset held across the end of run 0");
    for (int i = 0; i < 8; i++) begin
      ring_queue.push_back(dropped_flit(1'b1, header(1'b0, 1'b0, 1'b0, 5'd0, REG_STATUS)));
      ring_queue.push_back(dropped_flit(1'b0, 16'h0000));
    end
    results.wait_records(4, run_budget(), "ring reset");
    wait_cycles(300);
    host.quiet();
    host.align();
    ring_rst_n = 1'b1;
    ring_queue.push_back(idle_flit());
    slot = host.post_read(REG_STATUS);
    host.wait_slot(slot, "STATUS on the first ring edge after the reset");
    value = slot_data[slot];
    if (!value[1] || value[15:8] > 1)
      fail($sformatf("STATUS reads %h on the first ring edge after the reset, run 1 is in progress", value));
    host.wait_copies(1, 500, status);
    host.read_records(records, status);
    results.check_ring_records(records, 0, 0, "RECORD after a ring reset across run 0's end");
    host.expect_register(REG_ERROR, 16'h0000, "ERROR after the ring reset");
    note("records of the run that ended in the ring reset were copied after it");

    results.wait_records(8, 2 * run_budget(), "ring reset");
    records_expected += 8;
    results.check_run(0, 0, 0, "ring reset");
    results.check_run(4, 1, 1, "ring reset");
    results.check_start_end(2, 1, 1, "ring reset");
  endtask

  // Hold the ring in reset, with no flit in flight
  task automatic ring_reset_hold(input string what);
    host.quiet();
    host.align();
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    note($sformatf("ring reset held %s", what));
  endtask

  // Release the ring reset and read STATUS on the first ring edge after it
  task automatic ring_reset_release(output bit [15:0] status);
    int slot;
    host.align();
    ring_rst_n = 1'b1;
    ring_queue.push_back(idle_flit());
    slot = host.post_read(REG_STATUS);
    host.wait_slot(slot, "STATUS on the first ring edge after the reset");
    status = slot_data[slot];
  endtask

  // Records handed to the ring when ring resets span the end of a run
  task automatic test_handover();
    bit [15:0] status;
    bit [63:0] records [4];
    load_case(case_name);
    if (case_runs < 3) fail($sformatf("handover: case %s has %0d runs, three are needed", case_name, case_runs));
    host.load_pilot();
    host.write_config();
    host.request_start(3);
    host.wait_busy();
    source.wait_armed();
    source.send_frame(0, 0);

    // ring reset from run 0's CD sweep until run 1's CD records have left
    results.wait_records(1, run_budget(), "handover");
    ring_reset_hold("across the end of run 0");
    source.send_frame(1, 0);
    results.wait_records(5, 2 * run_budget(), "handover");
    source.send_frame(2, 0);
    results.wait_records(6, run_budget(), "handover");
    ring_reset_release(status);
    if (!status[1] || status[15:8] > 1)
      fail($sformatf("handover: STATUS reads %h on the first ring edge after the reset, run 1 is in progress", status));

    // the ring must copy run 0's records, held since run 0 ended
    host.wait_copies(1, 1000, status);
    host.read_records(records, status);
    if (status[15:8] != 1 || received.size() != 6)
      fail($sformatf("handover: run 1 ended before run 0's copy was read, STATUS reads %h", status));
    results.check_ring_records(records, 0, 0, "RECORD after a ring reset until run 1's CD sweep ended");
    note("the ring copied run 0's records after run 1's CD sweep had ended");

    // ring reset again before run 1 ends, until run 2 waits with all its records sent
    ring_reset_hold("across the end of runs 1 and 2");
    if (received.size() != 6) fail("handover: run 1's DGD records left before the second ring reset");
    results.wait_records(12, 2 * run_budget(), "handover");
    wait_cycles(300);
    ring_reset_release(status);
    if (!status[1])
      fail($sformatf("handover: STATUS reads %h after the reset, run 2 must wait for run 1's copy", status));

    // runs 1 and 2 are then copied one after the other
    records_expected += 12;
    for (int run = 0; run < 3; run++) results.check_run(4*run, run, run, "handover");
    results.check_start_end(2, 2, 2, "handover");
  endtask

  // Register map and flit handling with no start
  task automatic test_ring();
    bit [15:0] value;
    int slot;
    bit [15:0] hdr;
    bit [15:0] patterns [2];
    bit [7:0] targets [10];
    patterns = '{16'hFFFE, 16'h5A5A};
    targets = '{REG_ID, REG_PARAM, REG_STATUS, REG_ERROR, REG_RECORD, REG_RECORD + 8'd15, 8'h13, 8'h1F, 8'h30, 8'hFF};

    // widths, read-only and unlisted registers
    foreach (patterns[p]) begin
      for (int a = 2; a <= 8'h10; a++) void'(host.post_write(8'(a), patterns[p], 0));
      host.quiet();
      for (int a = 2; a <= 8'h10; a++) begin
        bit [15:0] expected;
        expected = patterns[p] & field_mask(8'(a));
        if (8'(a) == REG_PILOT_ADDR) expected = (expected + 16'd1) & 16'h003F;
        host.expect_register(8'(a), expected, $sformatf("a write of %h", patterns[p]));
      end
    end
    host.read_status(value);
    if (value !== 16'h0000) fail($sformatf("STATUS reads %h after CONTROL writes without START", value));
    foreach (targets[i]) void'(host.post_write(targets[i], 16'hFFFF, 0));
    host.quiet();
    host.expect_register(REG_ID, ID_VALUE, "ID after a write");
    host.expect_register(REG_PARAM, 16'(lanes), "PARAM after a write");
    host.expect_register(REG_STATUS, 16'h0000, "STATUS after a write");
    host.expect_register(REG_ERROR, 16'h0000, "ERROR after a write");
    host.expect_register(REG_RECORD, 16'h0000, "RECORD after a write");
    host.expect_register(REG_RECORD + 8'd15, 16'h0000, "RECORD after a write");
    host.expect_register(8'h13, 16'h0000, "an unlisted address after a write");
    host.expect_register(8'h30, 16'h0000, "an unlisted address after a write");

    // PILOT_ADDR wraps at 64
    host.write(REG_PILOT_ADDR, 16'd63, 0);
    for (int i = 0; i < 4; i++) void'(host.post_write(REG_PILOT_DATA0 + 8'(i), 16'hA5A0 + 16'(i), 0));
    host.quiet();
    host.expect_register(REG_PILOT_ADDR, 16'h0000, "PILOT_ADDR after word 63");
    for (int i = 0; i < 4; i++) host.expect_register(REG_PILOT_DATA0 + 8'(i), 16'hA5A0 + 16'(i), "pilot staging");
    note("register widths, read-only, unlisted and PILOT_ADDR checks passed");

    // headers for other nodes and responses pass through
    host.write(REG_LAG, 16'h0005, 0);
    hdr = header(1'b0, 1'b0, 1'b0, 5'd3, REG_ID);
    ring_queue.push_back(passing_flit(1'b1, hdr, header(1'b0, 1'b0, 1'b0, 5'd2, REG_ID), 16'hFFFF, -1));
    ring_queue.push_back(passing_flit(1'b0, 16'hBEEF, 16'hBEEF, 16'hFFFF, -1));
    hdr = header(1'b1, 1'b0, 1'b0, 5'd1, REG_LAG);
    ring_queue.push_back(passing_flit(1'b1, hdr, header(1'b1, 1'b0, 1'b0, 5'd0, REG_LAG), 16'hFFFF, -1));
    ring_queue.push_back(passing_flit(1'b0, 16'h0002, 16'h0002, 16'hFFFF, -1));
    hdr = header(1'b1, 1'b1, 1'b1, 5'd0, REG_LAG);
    ring_queue.push_back(passing_flit(1'b1, hdr, hdr, 16'hFFFF, -1));
    ring_queue.push_back(passing_flit(1'b0, 16'h0001, 16'h0001, 16'hFFFF, -1));
    hdr = header(1'b0, 1'b1, 1'b0, 5'd7, REG_ID);
    ring_queue.push_back(passing_flit(1'b1, hdr, hdr, 16'hFFFF, -1));
    ring_queue.push_back(passing_flit(1'b0, 16'h1234, 16'h1234, 16'hFFFF, -1));
    host.quiet();
    host.expect_register(REG_LAG, 16'h0005, "LAG after writes addressed elsewhere");
    note("forwarded headers and responses passed unchanged");

    // orphan data flits and headers without data are dropped
    ring_queue.push_back(dropped_flit(1'b0, header(1'b1, 1'b0, 1'b0, 5'd0, REG_LAG)));
    ring_queue.push_back(idle_flit());
    ring_queue.push_back(dropped_flit(1'b1, header(1'b1, 1'b0, 1'b0, 5'd0, REG_LAG)));
    ring_queue.push_back(idle_flit());
    ring_queue.push_back(dropped_flit(1'b0, 16'h0001));
    ring_queue.push_back(dropped_flit(1'b1, header(1'b1, 1'b0, 1'b0, 5'd0, REG_LAG)));
    slot = host.post_read(REG_LAG);
    ring_queue.push_back(dropped_flit(1'b0, 16'h0002));
    ring_queue.push_back(dropped_flit(1'b1, header(1'b0, 1'b0, 1'b0, 5'd0, REG_ID)));
    ring_queue.push_back(dropped_flit(1'b1, header(1'b1, 1'b0, 1'b0, 5'd4, REG_LAG)));
    host.wait_slot(slot, "a read after a dropped header");
    if (slot_data[slot] !== 16'h0005) fail($sformatf("LAG reads %h after dropped flits", slot_data[slot]));
    host.quiet();
    host.expect_register(REG_LAG, 16'h0005, "LAG after dropped flits");
    note("orphan data flits and headers without data were dropped");

    // ring reset pin falling between a header and its data flit, then a read on the first edge
    // The data flit still arrives before the reset acts, so the header leaves and the data flit
    // is cut off in flight.
    host.write(REG_CD_START_LO, 16'h1234, 0);
    host.align();
    void'(host.post_write(REG_LAG, 16'h0001, 0));
    repeat (2) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_queue.push_back(idle_flit());
    slot = host.post_read(REG_LAG);
    host.wait_slot(slot, "LAG on the first edge after a ring reset");
    if (slot_data[slot] !== 16'h0003) fail($sformatf("LAG reads %h after the ring reset", slot_data[slot]));
    host.expect_register(REG_CD_START_LO, 16'h0000, "CD_START_LO after the ring reset");
    host.check_defaults("after a ring reset");
    note("ring reset between a header and its data: read on the first edge after it answered");

    // header in the last reset cycle and data on the first edge after it
    host.align();
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_queue.push_back(dropped_flit(1'b1, header(1'b1, 1'b0, 1'b0, 5'd0, REG_LAG)));
    ring_queue.push_back(dropped_flit(1'b0, 16'h0006));
    host.write(REG_CD_START_HI, 16'h0009, 0);
    host.quiet();
    host.expect_register(REG_LAG, 16'h0003, "LAG after a header in reset");
    host.expect_register(REG_CD_START_HI, 16'h0009, "CD_START_HI after the ring reset");
    note("a data flit on the first edge after a ring reset was dropped");
  endtask

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0.0f us of simulated time", limit_us));
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case2=%s", case2_name));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("ready=%s", ready_name));
    void'($urandom(seed));
    ring_trace = $test$plusargs("ring_trace");
    if (ready_name == "random") ready_mode = READY_RANDOM;
    note($sformatf("test %s, case %s %s, clk %0.3f ns, ring_clk phase %0.2f ns", test_name, case_name,
                   case2_name, clk_period, ring_phase));
    for (int i = 0; i < 4; i++) ring_expect[i] = idle_flit();

    // apply both resets
    source.drive_idle();
    repeat (4) @(posedge ring_clk);
    ring_checks = 1'b1;
    repeat (6) @(posedge clk);
    core_checks = 1'b1;
    #100;
    ring_rst_n = 1'b1;
    #7.3;
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    host.check_identity();
    host.check_defaults("after reset");

    case (test_name)
      "workload":   test_cases(1'b1);
      "cases":      test_cases(1'b0);
      "stall":      test_stall();
      "busy":       test_busy();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "handover":   test_handover();
      "ring":       test_ring();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may arrive
    wait_cycles(500);
    host.quiet();
    if (received.size() != records_expected)
      fail($sformatf("%0d records arrived, expected %0d", received.size(), records_expected));
    if (res_valid !== 1'b0) fail("res_valid is high at the end");
    note($sformatf("%0d records checked, %0d core cycles", received.size(), core_cycle));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
