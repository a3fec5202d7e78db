// Sweep sequencer and result queue

module cde_queue_control
  import cde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start_request,
  input  logic                     done_acknowledge,
  input  logic [3:0]               cfg_runs,
  input  logic [2:0]               cfg_lag,
  input  logic [19:0]              cfg_cd_start,
  input  logic [19:0]              cfg_cd_step,
  input  logic [19:0]              cfg_dgd_start,
  input  logic [19:0]              cfg_dgd_step,
  input  logic                     frame_done,
  input  logic                     capture_free,
  input  logic                     strip_done,
  input  logic                     peak_done,
  input  logic [8:0]               best_index,
  input  logic [SLOPE_W-1:0]       best_slope,
  input  logic [ACC_W-1:0]         best_magnitude,
  input  logic [ACC_W-1:0]         left_magnitude,
  input  logic [ACC_W-1:0]         right_magnitude,
  input  logic                     res_ready,
  output logic                     busy,
  output logic                     final_run,
  output logic                     done_request,
  output logic                     capture_arm,
  output logic                     strip_start,
  output logic [2:0]               lag_code,
  output logic                     bank_read,
  output logic [7:0]               bank_read_address,
  output logic                     read_first,
  output logic                     read_last,
  output logic                     sweep_start,
  output logic                     sweep_dgd,
  output logic [19:0]              sweep_base,
  output logic [19:0]              sweep_step,
  output logic                     lane_enable,
  output logic                     queue_reserve,
  output logic [3:0]               run_number,
  output logic                     records_hold,
  output logic                     res_valid,
  output logic [RECORD_W-1:0]      res_data,
  output logic [3:0][RECORD_W-1:0] held_records
);

  logic queue_room;

  cde_result u_result (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .res_ready       (res_ready),
    .queue_reserve   (queue_reserve),
    .peak_done       (peak_done),
    .sweep_dgd       (sweep_dgd),
    .run_number      (run_number),
    .best_index      (best_index),
    .best_slope      (best_slope),
    .best_magnitude  (best_magnitude),
    .left_magnitude  (left_magnitude),
    .right_magnitude (right_magnitude),
    .records_hold    (records_hold),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .queue_room      (queue_room),
    .held_records    (held_records)
  );

  cde_seq u_seq (
    .clk               (clk),
    .rst               (rst),
    .start_request     (start_request),
    .done_acknowledge  (done_acknowledge),
    .cfg_runs          (cfg_runs),
    .cfg_lag           (cfg_lag),
    .cfg_cd_start      (cfg_cd_start),
    .cfg_cd_step       (cfg_cd_step),
    .cfg_dgd_start     (cfg_dgd_start),
    .cfg_dgd_step      (cfg_dgd_step),
    .frame_done        (frame_done),
    .capture_free      (capture_free),
    .strip_done        (strip_done),
    .peak_done         (peak_done),
    .peak_best_slope   (best_slope),
    .queue_room        (queue_room),
    .busy              (busy),
    .final_run         (final_run),
    .done_request      (done_request),
    .capture_arm       (capture_arm),
    .strip_start       (strip_start),
    .lag_code          (lag_code),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .read_first        (read_first),
    .read_last         (read_last),
    .sweep_start       (sweep_start),
    .sweep_dgd         (sweep_dgd),
    .sweep_base        (sweep_base),
    .sweep_step        (sweep_step),
    .lane_enable       (lane_enable),
    .queue_reserve     (queue_reserve),
    .run_number        (run_number),
    .records_hold      (records_hold)
  );

  // Check that the sequencer tests for room only with no entries reserved
  // Its third state, SWEEP_ROOM, is the only one that reads queue_room.
  always_comb
    room_unreserved: assert (u_seq.sweep_state != 4'd2 || u_result.reserved == 3'd0);

endmodule
