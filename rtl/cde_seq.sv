// Core sequencer

module cde_seq
  import cde_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start_request,
  input  logic        done_acknowledge,
  input  logic [3:0]  cfg_runs,
  input  logic [2:0]  cfg_lag,
  input  logic [19:0] cfg_cd_start,
  input  logic [19:0] cfg_cd_step,
  input  logic [19:0] cfg_dgd_start,
  input  logic [19:0] cfg_dgd_step,
  input  logic        frame_done,
  input  logic        capture_free,
  input  logic        strip_done,
  input  logic        peak_done,
  input  logic [19:0] peak_best_slope,
  input  logic        queue_room,
  output logic        busy,
  output logic        final_run,
  output logic        done_request,
  output logic        capture_arm,
  output logic        strip_start,
  output logic [2:0]  lag_code,
  output logic        bank_read,
  output logic [7:0]  bank_read_address,
  output logic        read_first,
  output logic        read_last,
  output logic        sweep_start,
  output logic        sweep_dgd,
  output logic [19:0] sweep_base,
  output logic [19:0] sweep_step,
  output logic [19:0] sweep_stride,
  output logic        lane_enable,
  output logic        queue_reserve,
  output logic [3:0]  run_number,
  output logic        records_hold
);

  localparam int QUIET_CYCLES = 64;
  localparam int BUSY_TAIL = 32;
  localparam int LANE_TAIL = 15;
  localparam int LANE_COUNT_W = $clog2(LANE_TAIL + 1);
  localparam int PASS_W = $clog2(CD_PASSES + 1);
  localparam logic [PASS_W-1:0] CD_LAST_PASS = PASS_W'(CD_PASSES - 1);
  localparam logic [PASS_W-1:0] DGD_LAST_PASS = PASS_W'(DGD_PASSES - 1);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_FRAME,
    FRONT_STRIP
  } front_state_t;

  typedef enum logic [3:0] {
    SWEEP_IDLE,
    SWEEP_STRIP,
    SWEEP_ROOM,
    SWEEP_ENABLE,
    SWEEP_READ,
    SWEEP_PEAK,
    SWEEP_HANDSHAKE,
    SWEEP_REQUEST,
    SWEEP_END
  } sweep_state_t;

  logic              request_sync;
  logic              acknowledge_sync;
  logic [6:0]        quiet_count;
  logic              quiet;
  logic              accept;

  logic [3:0]        last_run;
  logic [19:0]       cd_start;
  logic [19:0]       cd_step;
  logic [19:0]       dgd_start;
  logic [19:0]       dgd_step;

  front_state_t      front_state;
  logic [3:0]        front_run;
  logic              banks_free;
  logic              banks_ready;

  sweep_state_t      sweep_state;
  logic [7:0]        read_address;
  logic [PASS_W-1:0] pass_count;
  logic              last_read;
  logic [LANE_COUNT_W-1:0] lane_count;
  logic [4:0]        end_count;

  // Synchronise the ring levels
  cde_sync #(
    .STAGES (3),
    .RESET  (1'b1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (start_request),
    .q   (request_sync)
  );

  cde_sync #(
    .STAGES (3),
    .RESET  (1'b1)
  ) u_acknowledge_sync (
    .clk (clk),
    .rst (rst),
    .d   (done_acknowledge),
    .q   (acknowledge_sync)
  );

  // Ignore the request for a while after reset
  // The ring clears its request only once it sees busy, so a request acknowledged just
  // before a core reset must be given time to fall before it can be taken again.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= 7'd0;
    end else if (quiet) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  assign quiet = (quiet_count != 7'(QUIET_CYCLES));
  assign accept = !quiet & request_sync & (sweep_state == SWEEP_IDLE) & (front_state == FRONT_IDLE);

  // Copy the configuration on acceptance
  always_ff @(posedge clk) begin
    if (accept) begin
      last_run <= cfg_runs;
      lag_code <= cfg_lag;
      cd_start <= cfg_cd_start;
      cd_step <= cfg_cd_step;
      dgd_start <= cfg_dgd_start;
      dgd_step <= cfg_dgd_step;
    end
  end

  // Capture and strip each frame
  always_ff @(posedge clk) begin
    if (rst) begin
      front_state <= FRONT_IDLE;
      front_run <= 4'd0;
      capture_arm <= 1'b0;
      strip_start <= 1'b0;
    end else begin
      capture_arm <= 1'b0;
      strip_start <= 1'b0;
      case (front_state)
        FRONT_IDLE: begin
          if (accept) begin
            front_state <= FRONT_FRAME;
            front_run <= 4'd0;
            capture_arm <= 1'b1;
          end
        end
        FRONT_FRAME: begin
          if (frame_done & !capture_arm & banks_free) begin
            front_state <= FRONT_STRIP;
            strip_start <= 1'b1;
          end
        end
        FRONT_STRIP: begin
          if (capture_free) begin
            if (front_run == last_run) begin
              front_state <= FRONT_IDLE;
            end else begin
              front_state <= FRONT_FRAME;
              front_run <= front_run + 4'd1;
              capture_arm <= 1'b1;
            end
          end
        end
        default: front_state <= FRONT_IDLE;
      endcase
    end
  end

  // Hand the banks between strip and sweeps
  always_ff @(posedge clk) begin
    if (rst) begin
      banks_free <= 1'b0;
      banks_ready <= 1'b0;
    end else begin
      if (accept | (last_read & sweep_dgd)) begin
        banks_free <= 1'b1;
      end else if (strip_start) begin
        banks_free <= 1'b0;
      end
      if (accept) begin
        banks_ready <= 1'b0;
      end else if (strip_done) begin
        banks_ready <= 1'b1;
      end else if ((sweep_state == SWEEP_STRIP) & banks_ready) begin
        banks_ready <= 1'b0;
      end
    end
  end

  // Run the sweeps and hand over the records
  assign last_read = (sweep_state == SWEEP_READ) & (read_address == 8'd255) & (pass_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SWEEP_IDLE;
      busy <= 1'b0;
      done_request <= 1'b0;
      sweep_start <= 1'b0;
      sweep_dgd <= 1'b0;
      queue_reserve <= 1'b0;
      records_hold <= 1'b0;
      run_number <= 4'd0;
    end else begin
      sweep_start <= 1'b0;
      queue_reserve <= 1'b0;
      records_hold <= 1'b0;
      if (done_request & acknowledge_sync) begin
        done_request <= 1'b0;
      end
      case (sweep_state)
        SWEEP_IDLE: begin
          if (accept) begin
            sweep_state <= SWEEP_STRIP;
            busy <= 1'b1;
            run_number <= 4'd0;
          end
        end
        SWEEP_STRIP: begin
          if (banks_ready) begin
            sweep_state <= SWEEP_ROOM;
            sweep_dgd <= 1'b0;
            sweep_base <= cd_start;
          end
        end
        SWEEP_ROOM: begin
          if (queue_room) begin
            sweep_state <= SWEEP_ENABLE;
            queue_reserve <= 1'b1;
            sweep_step <= sweep_dgd ? dgd_step : cd_step;
            sweep_stride <= 20'(LANES) * (sweep_dgd ? dgd_step : cd_step);
          end
        end
        SWEEP_ENABLE: begin
          sweep_state <= SWEEP_READ;
          sweep_start <= 1'b1;
        end
        SWEEP_READ: begin
          if (last_read) begin
            sweep_state <= SWEEP_PEAK;
          end
        end
        SWEEP_PEAK: begin
          if (peak_done) begin
            if (sweep_dgd) begin
              sweep_state <= SWEEP_HANDSHAKE;
            end else begin
              sweep_state <= SWEEP_ROOM;
              sweep_dgd <= 1'b1;
              sweep_base <= peak_best_slope + dgd_start;
            end
          end
        end
        SWEEP_HANDSHAKE: begin
          if (!done_request & !acknowledge_sync) begin
            sweep_state <= SWEEP_REQUEST;
            records_hold <= 1'b1;
          end
        end
        SWEEP_REQUEST: begin
          done_request <= 1'b1;
          if (run_number == last_run) begin
            sweep_state <= SWEEP_END;
          end else begin
            sweep_state <= SWEEP_STRIP;
            run_number <= run_number + 4'd1;
          end
        end
        SWEEP_END: begin
          if (end_count == 5'd0) begin
            sweep_state <= SWEEP_IDLE;
            busy <= 1'b0;
          end
        end
        default: sweep_state <= SWEEP_IDLE;
      endcase
    end
  end

  // Raise final with the last request
  // Final has no reset, so a core reset just after the last request cannot cut the level
  // shorter than the ring's synchroniser needs to see that the start completed.
  always_ff @(posedge clk) begin
    if (accept) begin
      final_run <= 1'b0;
    end else if (!rst & (sweep_state == SWEEP_REQUEST) & (run_number == last_run)) begin
      final_run <= 1'b1;
    end
  end

  // Count the wait for busy to fall
  always_ff @(posedge clk) begin
    if (sweep_state == SWEEP_REQUEST) begin
      end_count <= 5'(BUSY_TAIL - 1);
    end else if (end_count != 5'd0) begin
      end_count <= end_count - 5'd1;
    end
  end

  // Issue the bank reads of every pass back to back
  always_ff @(posedge clk) begin
    if (sweep_state == SWEEP_ENABLE) begin
      read_address <= 8'd0;
      pass_count <= sweep_dgd ? DGD_LAST_PASS : CD_LAST_PASS;
    end else if (sweep_state == SWEEP_READ) begin
      read_address <= read_address + 8'd1;
      if (read_address == 8'd255) begin
        pass_count <= pass_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      bank_read <= (sweep_state == SWEEP_READ);
      read_first <= (sweep_state == SWEEP_READ) & (read_address == 8'd0);
      read_last <= (sweep_state == SWEEP_READ) & (read_address == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    bank_read_address <= read_address;
  end

  // Keep the lanes clocked until the last hold load
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= 1'b0;
      lane_count <= '0;
    end else if ((sweep_state == SWEEP_ROOM) & queue_room) begin
      lane_enable <= 1'b1;
      lane_count <= '0;
    end else if (last_read) begin
      lane_count <= LANE_COUNT_W'(LANE_TAIL);
    end else if (lane_count == LANE_COUNT_W'(1)) begin
      lane_enable <= 1'b0;
      lane_count <= '0;
    end else if (lane_count != '0) begin
      lane_count <= lane_count - 1'b1;
    end
  end

endmodule
