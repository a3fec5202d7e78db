// Unknown outputs after reset

`timescale 1ns / 1ps

module x_after_reset_tb;

  localparam int REPORT_LIMIT = 20;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         spec_valid = 1'b0;
  logic         spec_sof = 1'b0;
  logic [255:0] spec_data = '0;
  logic         res_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sop = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic [8:0]   scan_in = '0;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          ring_out_valid;
  wire          ring_out_sop;
  wire  [15:0]  ring_out_data;
  wire  [8:0]   scan_out;

  logic         core_checked = 1'b0;
  logic         ring_checked = 1'b0;
  int           core_samples = 0;
  int           ring_samples = 0;
  int           unknowns = 0;
  int           records = 0;
  int           responses = 0;

  cde dut (
    .clk(clk),
    .rst_n(rst_n),
    .spec_valid(spec_valid),
    .spec_sof(spec_sof),
    .spec_data(spec_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run clk at 1 ns and ring_clk at 10 ns, 3 ns apart
  always #0.5 clk = ~clk;
  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) $display("UNKNOWN %0t ps %s = %s", $time, name, value);
  endfunction

  // Sample the core outputs between clk edges
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(res_valid)) unknown("res_valid", $sformatf("%b", res_valid));
      else if (res_valid && $isunknown(res_data)) unknown("res_data", $sformatf("%h", res_data));
    end
  end

  always @(posedge clk) begin
    if (core_checked && res_valid === 1'b1 && res_ready) begin
      records++;
      $display("%0t ps: record %0d taken, %h", $time, records, res_data);
    end
  end

  // Sample the ring outputs between ring_clk edges
  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_sop)) unknown("ring_out_sop", $sformatf("%b", ring_out_sop));
      if (ring_out_valid && $isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%h", ring_out_data));
      if (ring_out_valid === 1'b1 && ring_out_sop === 1'b0) responses++;
    end
  end

  // Send one ring transaction, a header and its data flit
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_sop = 1'b1;
    ring_in_data = {write, 2'b00, 5'd0, address};
    @(negedge ring_clk);
    ring_in_sop = 1'b0;
    ring_in_data = data;
  endtask

  task automatic ring_idle(input int cycles);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
    repeat (cycles - 1) @(negedge ring_clk);
  endtask

  // Report whether every memory word starts unknown
  task automatic memories_at_start;
    int unknown_words;
    unknown_words = 0;
    for (int address = 0; address < 256; address++) begin
      unknown_words += $isunknown(dut.u_cap_x.u_macro.memory[address]);
      unknown_words += $isunknown(dut.u_cap_y.u_macro.memory[address]);
      unknown_words += $isunknown(dut.u_bank0.u_macro.memory[address]);
      unknown_words += $isunknown(dut.u_bank1.u_macro.memory[address]);
      unknown_words += $isunknown(dut.u_bank2.u_macro.memory[address]);
      unknown_words += $isunknown(dut.u_bank3.u_macro.memory[address]);
    end
    for (int address = 0; address < 64; address++) begin
      unknown_words += $isunknown(dut.u_pilot.u_macro.memory[address]);
    end
    $display("MEMORIES %0d of %0d words unknown at start", unknown_words, 6 * 256 + 64);
  endtask

  // Hold both synchronised resets asserted from time 0 until their synchronisers have filled
  // The synchronisers have no reset, and an RTL "if (rst)" takes its else branch while rst is unknown.
  // That would load a register that the reset only holds with a value that no flop has at power-up.
  initial begin
    force dut.rst = 1'b1;
    force dut.u_ring.rst = 1'b1;
    fork
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        release dut.rst;
      end
      begin
        repeat (2) @(posedge ring_clk);
        @(negedge ring_clk);
        release dut.u_ring.rst;
      end
    join
  end

  // Begin checking each domain once both synchronised resets have asserted
  initial begin
    memories_at_start();
    fork
      repeat (3) @(posedge clk);
      repeat (2) @(posedge ring_clk);
    join
    $display("%0t ps: both resets have acted, checking outputs", $time);
    core_checked = 1'b1;
    ring_checked = 1'b1;
  end

  initial begin
    int words;
    int waited;

    // Hold both resets for eight ring cycles, then release each on its own clock
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("%0t ps: resets released", $time);

    // Read every listed register, a record word and an unlisted address
    repeat (100) @(negedge clk);
    for (int address = 8'h00; address <= 8'h12; address++) ring_access(1'b0, 8'(address), 16'h0000);
    ring_access(1'b0, 8'h20, 16'h0000);
    ring_access(1'b0, 8'h7f, 16'h0000);
    ring_idle(4);
    $display("%0t ps: %0d ring responses after the register reads", $time, responses);

    // Write the pilot memory and a slope step, then start one run
    words = 0;
    for (int word = 0; word < 64; word++) begin
      for (int part = 0; part < 4; part++) ring_access(1'b1, 8'(8'h0d + part), 16'($urandom));
      words++;
    end
    ring_access(1'b1, 8'h06, 16'h0400);
    ring_access(1'b1, 8'h02, 16'h0001);
    ring_idle(4);
    $display("%0t ps: %0d pilot words written, start requested", $time, words);

    // Send one frame once capture is armed
    repeat (200) @(negedge clk);
    for (int beat = 0; beat < 256; beat++) begin
      spec_valid = 1'b1;
      spec_sof = beat == 0;
      for (int part = 0; part < 8; part++) spec_data[32 * part +: 32] = $urandom;
      @(negedge clk);
    end
    spec_valid = 1'b0;
    spec_sof = 1'b0;
    $display("%0t ps: frame sent", $time);

    // Wait for the run's four records, then read them over the ring
    waited = 0;
    while (records < 4 && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    repeat (200) @(negedge clk);
    ring_access(1'b0, 8'h11, 16'h0000);
    for (int address = 8'h20; address < 8'h30; address++) ring_access(1'b0, 8'(address), 16'h0000);
    ring_access(1'b0, 8'h11, 16'h0000);
    ring_idle(4);

    $display("SUMMARY core_samples=%0d ring_samples=%0d records=%0d responses=%0d unknowns=%0d",
             core_samples, ring_samples, records, responses, unknowns);
    $finish;
  end

endmodule
