// Late handshake runs

`timescale 1ns/1ps

// Hold the ring in reset from run 0's first record of the bench's first start until a set number of
// core cycles after run 1's last record has been taken. Run 0's handshake cannot finish while the
// ring is held, so the sequencer waits at run 1's end while run 2's strip runs. The bench's own
// checks then judge the start: every record in order, and COPIES 3 with run 2's records and ERROR
// clear at the end.
module cde_late_handshake (
  input logic clk,
  input logic ring_clk
);

  localparam int RUN_RECORDS = 4;

  int release_cycles = -1;
  bit released = 1'b0;

  function automatic void fail(input string reason);
    cde_tb.fail({"late handshake: ", reason});
  endfunction

  function automatic void note(input string text);
    cde_tb.note({"late handshake: ", text});
  endfunction

  // Read the release and hold the ring across the ends of runs 0 and 1
  initial begin
    string test_name;
    string case_name;
    test_name = "";
    case_name = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("late_release=%d", release_cycles) || release_cycles < 0)
      fail("+late_release=N, the core cycles from run 1's last record to the release, is missing");
    if (test_name != "cases" || case_name != "workload")
      fail($sformatf("the runs need +test=cases +case=workload, not %s and %s", test_name, case_name));

    // hold from run 0's first record, with no flit in flight
    while (cde_tb.received.size() < 1) @(posedge clk);
    if (cde_tb.ring_queue.size() != 0) fail("a flit was queued when the hold began");
    @(posedge ring_clk);
    #1;
    cde_tb.ring_rst_n = 1'b0;
    note($sformatf("ring reset held from core cycle %0d", cde_tb.core_cycle));

    // release the set number of cycles after run 1's last record
    while (cde_tb.received.size() < 2 * RUN_RECORDS) @(posedge clk);
    repeat (release_cycles) @(posedge clk);
    @(posedge ring_clk);
    #1;
    cde_tb.ring_rst_n = 1'b1;
    released = 1'b1;
    note($sformatf("ring reset released at core cycle %0d, %0d cycles after run 1's last record", cde_tb.core_cycle,
                   release_cycles));
  end

  // Fail a run that ends before the release
  final begin
    if (!released && !cde_tb.failed) $display("BENCH FAIL late handshake: the run ended with the ring still held");
  end

endmodule

bind cde_tb cde_late_handshake u_late_handshake (.clk(clk), .ring_clk(ring_clk));
