// Clevedon-CDE revision read
`timescale 1ns/1ps
module cde_revision_tb;

  localparam bit [7:0] REG_ID       = 8'h00;
  localparam bit [7:0] REG_PARAM    = 8'h01;
  localparam bit [7:0] REG_ERROR    = 8'h12;
  localparam bit [7:0] REG_REVISION = 8'h14;

  localparam bit [15:0] ID_VALUE    = 16'hCDE1;
  localparam bit [15:0] PARAM_VALUE = 16'h0009;

  // REVISION fields of release 2.2 and its metal revisions
  localparam bit [3:0] BASE_REVISION = 4'd4;
  bit [3:0]  metal_revision = 4'd0;
  bit [15:0] revision_value;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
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

  cde dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .spec_valid     (spec_valid),
    .spec_sof       (spec_sof),
    .spec_data      (spec_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks at 1 GHz and 100 MHz, never on a common edge
  always #0.5 clk = ~clk;

  initial begin
    #2.3;
    forever #5 ring_clk = ~ring_clk;
  end

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns: %s", $realtime, reason);
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #20000;
    fail("watchdog: 20 us of simulated time");
  end

  // Drive the ring inputs at a falling edge, after sampling the outputs that the last rising edge launched
  logic        seen_valid;
  logic        seen_sop;
  logic [15:0] seen_data;

  task automatic ring_cycle(input logic valid, input logic sop, input logic [15:0] data);
    @(negedge ring_clk);
    seen_valid = ring_out_valid;
    seen_sop = ring_out_sop;
    seen_data = ring_out_data;
    ring_in_valid = valid;
    ring_in_sop = sop;
    ring_in_data = data;
  endtask

  // Send a read header with HOPS 0 and a data flit, then wait for the response pair
  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] response;
    response = {1'b0, 1'b1, 1'b0, 5'd0, address};
    ring_cycle(1'b1, 1'b1, {1'b0, 1'b0, 1'b0, 5'd0, address});
    ring_cycle(1'b1, 1'b0, 16'hA5A5);
    for (int cycle = 0; cycle < 6; cycle++) begin
      ring_cycle(1'b0, 1'b0, 16'h0000);
      if (seen_valid === 1'b1 && seen_sop === 1'b1) begin
        if (seen_data !== response)
          fail($sformatf("read of 0x%02h: response header %h, expected %h", address, seen_data, response));
        ring_cycle(1'b0, 1'b0, 16'h0000);
        if (seen_valid !== 1'b1 || seen_sop !== 1'b0)
          fail($sformatf("read of 0x%02h: no data flit after the response header", address));
        value = seen_data;
        $display("%0.3f ns: register 0x%02h reads %h", $realtime, address, value);
        return;
      end
      if (seen_valid !== 1'b0) fail($sformatf("read of 0x%02h: ring_out_valid is %b", address, seen_valid));
    end
    fail($sformatf("read of 0x%02h: no response", address));
  endtask

  // Send a write header with HOPS 0 and its data flit, then check that the node answers it unrefused
  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] response;
    response = {1'b1, 1'b1, 1'b0, 5'd0, address};
    ring_cycle(1'b1, 1'b1, {1'b1, 1'b0, 1'b0, 5'd0, address});
    ring_cycle(1'b1, 1'b0, value);
    for (int cycle = 0; cycle < 6; cycle++) begin
      ring_cycle(1'b0, 1'b0, 16'h0000);
      if (seen_valid === 1'b1 && seen_sop === 1'b1) begin
        if (seen_data !== response)
          fail($sformatf("write of 0x%02h: response header %h, expected %h", address, seen_data, response));
        ring_cycle(1'b0, 1'b0, 16'h0000);
        if (seen_valid !== 1'b1 || seen_sop !== 1'b0 || seen_data !== value)
          fail($sformatf("write of 0x%02h: data flit %h, expected %h as written", address, seen_data, value));
        $display("%0.3f ns: register 0x%02h written with %h", $realtime, address, value);
        return;
      end
      if (seen_valid !== 1'b0) fail($sformatf("write of 0x%02h: ring_out_valid is %b", address, seen_valid));
    end
    fail($sformatf("write of 0x%02h: no response", address));
  endtask

  // Name every REVISION field that differs from the expected value
  function automatic string revision_fields(input logic [15:0] value);
    string fields [$];
    string text;
    if (value[3:0] !== BASE_REVISION)
      fields.push_back($sformatf("base revision [3:0] is %h, expected %h", value[3:0], BASE_REVISION));
    if (value[7:4] !== metal_revision)
      fields.push_back($sformatf("metal revision [7:4] is %h, expected %h", value[7:4], metal_revision));
    if (value[15:8] !== 8'h00)
      fields.push_back($sformatf("bits [15:8] are %h, expected 00", value[15:8]));
    text = "";
    foreach (fields[i]) text = {text, i == 0 ? " (" : "; ", fields[i]};
    return fields.size() == 0 ? "" : {text, ")"};
  endfunction

  initial begin
    logic [15:0] id;
    logic [15:0] param;
    logic [15:0] revision;
    logic [15:0] error;
    string       metal_text;
    int          metal_number;

    // take the metal revision from +metal_revision=N, 0 by default
    if ($value$plusargs("metal_revision=%s", metal_text)) begin
      metal_number = metal_text.atoi();
      if (metal_text.len() == 0 || $sformatf("%0d", metal_number) != metal_text ||
          metal_number < 0 || metal_number > 15)
        fail($sformatf("+metal_revision=%s is not a metal revision from 0 to 15", metal_text));
      metal_revision = metal_number[3:0];
    end
    revision_value = {8'h00, metal_revision, BASE_REVISION};
    $display("expecting REVISION %h (base %0d, metal %0d)", revision_value, BASE_REVISION, metal_revision);

    // apply both resets with their clocks running
    #100;
    ring_rst_n = 1'b1;
    #7.3;
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // read the three registers
    read_register(REG_ID, id);
    read_register(REG_PARAM, param);
    read_register(REG_REVISION, revision);

    if (id !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", id, ID_VALUE));
    if (param !== PARAM_VALUE) fail($sformatf("PARAM reads %h, expected %h", param, PARAM_VALUE));
    if (revision !== revision_value)
      fail($sformatf("REVISION reads %h, expected %h%s", revision, revision_value, revision_fields(revision)));
    $display("%0.3f ns: REVISION base %0d, metal %0d", $realtime, revision[3:0], revision[7:4]);

    // write every bit of the read-only register, which must keep its value and raise no error
    write_register(REG_REVISION, 16'hFFFF);
    read_register(REG_REVISION, revision);
    read_register(REG_ERROR, error);
    if (revision !== revision_value)
      fail($sformatf("REVISION reads %h after a write of ffff, expected %h%s", revision, revision_value,
                     revision_fields(revision)));
    if (error !== 16'h0000) fail($sformatf("ERROR reads %h after a write of REVISION, expected 0000", error));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
