// Strip end probe

`timescale 1ns/1ps

// Print where each strip after the first of a start ends against the sequencer's return to the
// state that waits for it. The codes are cde_seq's: 1 waits for the strip, 7 raises the done request.
module cde_strip_probe (
  input logic       clk,
  input logic       rst,
  input logic       strip_done,
  input logic [3:0] sweep_state,
  input logic [3:0] run_number
);

  localparam logic [3:0] WAIT_STRIP = 4'd1;
  localparam logic [3:0] REQUEST = 4'd7;

  longint edge_count = 0;
  longint return_edge = -1;
  longint done_edge = -1;
  logic [3:0] previous_state = 4'd0;

  // Sample both events on every edge
  always @(posedge clk) begin
    edge_count++;
    if (rst) begin
      return_edge = -1;
      done_edge = -1;
    end else begin
      if (sweep_state == WAIT_STRIP && previous_state == REQUEST) begin
        return_edge = edge_count;
        if (done_edge >= 0) begin
          $display("strip probe: run %0d's strip ended %0d cycles before the sequencer's return", run_number,
                   return_edge - done_edge);
          done_edge = -1;
          return_edge = -1;
        end
      end
      if (strip_done) begin
        if (return_edge >= 0) begin
          $display("strip probe: run %0d's strip ended %0d cycles after the sequencer's return", run_number,
                   edge_count - return_edge);
          return_edge = -1;
        end else if (sweep_state != WAIT_STRIP) begin
          done_edge = edge_count;
        end
      end
    end
    previous_state = sweep_state;
  end

endmodule

bind cde_seq cde_strip_probe u_strip_probe (
  .clk         (clk),
  .rst         (rst),
  .strip_done  (strip_done),
  .sweep_state (sweep_state),
  .run_number  (run_number)
);
