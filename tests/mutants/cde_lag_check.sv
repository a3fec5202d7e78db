// Lag code check

// Bound into the strip beside the main bench. The strip reads lag_code on the edges that its gate
// passes and holds its state between them, so a new code must find the strip idle.
module cde_lag_check (
  input logic       clk,
  input logic       rst,
  input logic [2:0] lag_code,
  input logic       reading,
  input logic       fetch_valid,
  input logic       word_valid,
  input logic       round_valid,
  input logic       strip_valid
);

  logic [2:0] previous_lag;
  logic       started = 1'b0;
  int         changes = 0;
  int         misses = 0;

  // Count each new code and the ones that find the strip busy
  always @(posedge clk) begin
    previous_lag <= lag_code;
    started <= 1'b1;
    if (started && lag_code !== previous_lag) begin
      changes++;
      if (reading !== 1'b0 || fetch_valid !== 1'b0 || word_valid !== 1'b0 || round_valid !== 1'b0
          || strip_valid !== 1'b0) begin
        misses++;
        $display("lag check: FAIL at %0t, lag_code %0d after %0d while the strip is busy", $time, lag_code,
                 previous_lag);
      end
    end
  end

  final begin
    $display("lag check: %0d new lag codes, %0d with the strip busy", changes, misses);
  end

endmodule

bind cde_strip cde_lag_check u_lag_check (
  .clk         (clk),
  .rst         (rst),
  .lag_code    (lag_code),
  .reading     (reading),
  .fetch_valid (fetch_valid),
  .word_valid  (word_valid),
  .round_valid (round_valid),
  .strip_valid (strip_valid)
);
