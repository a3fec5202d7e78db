// Clevedon-CDE top

module cde
  import cde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         spec_valid,
  input  logic         spec_sof,
  input  logic [255:0] spec_data,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                             rst;

  logic                             frame_done;
  logic                             mem_write;
  logic [7:0]                       mem_address;
  logic [127:0]                     mem_x_data;
  logic [127:0]                     mem_y_data;
  logic [127:0]                     cap_x_data;
  logic [127:0]                     cap_y_data;

  logic                             cap_read;
  logic [7:0]                       cap_address;
  logic                             strip_pilot_read;
  logic [5:0]                       strip_pilot_address;
  logic [63:0]                      strip_pilot_data;
  logic                             capture_free;
  logic                             strip_done;
  logic [3:0]                       bank_write;
  logic [7:0]                       bank_address;
  logic [63:0]                      bank_data;
  logic [3:0][63:0]                 bank_read_data;

  logic                             busy;
  logic                             final_run;
  logic                             done_request;
  logic                             capture_arm;
  logic                             strip_start;
  logic [2:0]                       lag_code;
  logic                             bank_read;
  logic [7:0]                       bank_read_address;
  logic                             read_first;
  logic                             read_last;
  logic                             sweep_start;
  logic                             sweep_dgd;
  logic [19:0]                      sweep_base;
  logic [19:0]                      sweep_step;
  logic [19:0]                      sweep_stride;
  logic                             lane_enable;
  logic                             queue_reserve;
  logic [3:0]                       run_number;
  logic                             records_hold;

  logic [GROUPS-1:0]                lane_clk;
  logic [GROUPS-1:0][BCAST_W-1:0]   broadcast;
  logic [GROUPS-1:0]                term_valid;
  logic [GROUPS-1:0]                term_first;
  logic [GROUPS-1:0]                term_last;
  logic [GROUPS-1:0]                ahead_valid;
  logic [GROUPS-1:0]                ahead_first;
  logic [LANES:0][HOLD_W-1:0]       hold_chain;
  logic [LANES-1:0]                 lane_pass_done;

  logic                             hold_shift;
  logic                             peak_done;
  logic [8:0]                       best_index;
  logic [19:0]                      best_slope;
  logic [27:0]                      best_magnitude;
  logic [27:0]                      left_magnitude;
  logic [27:0]                      right_magnitude;
  logic                             best_equal;

  logic                             queue_room;
  logic [3:0][63:0]                 held_records;

  logic                             start_request;
  logic                             done_acknowledge;
  logic [3:0]                       cfg_runs;
  logic [2:0]                       cfg_lag;
  logic [19:0]                      cfg_cd_start;
  logic [19:0]                      cfg_cd_step;
  logic [19:0]                      cfg_dgd_start;
  logic [19:0]                      cfg_dgd_step;
  logic                             pilot_write;
  logic [5:0]                       pilot_address;
  logic [63:0]                      pilot_data;

  // Synchronise the core reset
  cde_rst_sync #(
    .STAGES (3)
  ) u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  // Capture the frame
  cde_capture u_capture (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .spec_valid  (spec_valid),
    .spec_sof    (spec_sof),
    .spec_data   (spec_data),
    .arm         (capture_arm),
    .frame_done  (frame_done),
    .mem_write   (mem_write),
    .mem_address (mem_address),
    .mem_x_data  (mem_x_data),
    .mem_y_data  (mem_y_data)
  );

  cde_sram_cap u_cap_x (
    .clk           (clk),
    .write_enable  (mem_write),
    .write_address (mem_address),
    .write_data    (mem_x_data),
    .read_enable   (cap_read),
    .read_address  (cap_address),
    .read_data     (cap_x_data)
  );

  cde_sram_cap u_cap_y (
    .clk           (clk),
    .write_enable  (mem_write),
    .write_address (mem_address),
    .write_data    (mem_y_data),
    .read_enable   (cap_read),
    .read_address  (cap_address),
    .read_data     (cap_y_data)
  );

  // Strip the pilots into the lag product banks
  cde_sram_pilot u_pilot (
    .write_clk     (ring_clk),
    .write_enable  (pilot_write),
    .write_address (pilot_address),
    .write_data    (pilot_data),
    .read_clk      (clk),
    .read_enable   (strip_pilot_read),
    .read_address  (strip_pilot_address),
    .read_data     (strip_pilot_data)
  );

  cde_strip u_strip (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (strip_start),
    .lag_code      (lag_code),
    .cap_x_data    (cap_x_data),
    .cap_y_data    (cap_y_data),
    .pilot_data    (strip_pilot_data),
    .cap_read      (cap_read),
    .cap_address   (cap_address),
    .pilot_read    (strip_pilot_read),
    .pilot_address (strip_pilot_address),
    .capture_free  (capture_free),
    .done          (strip_done),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .bank_data     (bank_data)
  );

  cde_sram_bank u_bank0 (
    .clk           (clk),
    .write_enable  (bank_write[0]),
    .write_address (bank_address),
    .write_data    (bank_data),
    .read_enable   (bank_read),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[0])
  );

  cde_sram_bank u_bank1 (
    .clk           (clk),
    .write_enable  (bank_write[1]),
    .write_address (bank_address),
    .write_data    (bank_data),
    .read_enable   (bank_read),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[1])
  );

  cde_sram_bank u_bank2 (
    .clk           (clk),
    .write_enable  (bank_write[2]),
    .write_address (bank_address),
    .write_data    (bank_data),
    .read_enable   (bank_read),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[2])
  );

  cde_sram_bank u_bank3 (
    .clk           (clk),
    .write_enable  (bank_write[3]),
    .write_address (bank_address),
    .write_data    (bank_data),
    .read_enable   (bank_read),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[3])
  );

  // Broadcast the constant products
  cde_bcast u_bcast (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sweep_dgd   (sweep_dgd),
    .lane_enable (lane_enable),
    .bank_data   (bank_read_data),
    .bank_read   (bank_read),
    .read_first  (read_first),
    .read_last   (read_last),
    .lane_clk    (lane_clk),
    .broadcast   (broadcast),
    .term_valid  (term_valid),
    .term_first  (term_first),
    .term_last   (term_last),
    .ahead_valid (ahead_valid),
    .ahead_first (ahead_first)
  );

  // Test one hypothesis per lane
  // Lane LANES-1 starts the hold chain, so it shifts in zeros.
  assign hold_chain[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane_gen
    cde_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (clk),
      .lane_clk    (lane_clk[lane / 4]),
      .rst         (rst),
      .scan_en     (scan_en),
      .broadcast   (broadcast[lane / 4]),
      .term_valid  (term_valid[lane / 4]),
      .term_first  (term_first[lane / 4]),
      .term_last   (term_last[lane / 4]),
      .ahead_valid (ahead_valid[lane / 4]),
      .ahead_first (ahead_first[lane / 4]),
      .sweep_base  (sweep_base),
      .sweep_step  (sweep_step),
      .sweep_stride(sweep_stride),
      .hold_in     (hold_chain[lane + 1]),
      .hold_shift  (hold_shift),
      .hold_out    (hold_chain[lane]),
      .pass_done   (lane_pass_done[lane])
    );
  end

  // Search the peak
  cde_peak u_peak (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sweep_start     (sweep_start),
    .sweep_dgd       (sweep_dgd),
    .sweep_base      (sweep_base),
    .sweep_step      (sweep_step),
    .pass_done       (lane_pass_done[0]),
    .hold_in         (hold_chain[0]),
    .hold_shift      (hold_shift),
    .done            (peak_done),
    .best_index      (best_index),
    .best_slope      (best_slope),
    .best_magnitude  (best_magnitude),
    .left_magnitude  (left_magnitude),
    .right_magnitude (right_magnitude),
    .best_equal      (best_equal)
  );

  // Queue the records
  cde_result u_result (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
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
    .best_equal      (best_equal),
    .records_hold    (records_hold),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .queue_room      (queue_room),
    .held_records    (held_records)
  );

  // Sequence the runs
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
    .sweep_stride      (sweep_stride),
    .lane_enable       (lane_enable),
    .queue_reserve     (queue_reserve),
    .run_number        (run_number),
    .records_hold      (records_hold)
  );

  // Serve the register ring
  cde_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_sop      (ring_in_sop),
    .ring_in_data     (ring_in_data),
    .busy             (busy),
    .final_run        (final_run),
    .done_request     (done_request),
    .held_records     (held_records),
    .ring_out_valid   (ring_out_valid),
    .ring_out_sop     (ring_out_sop),
    .ring_out_data    (ring_out_data),
    .start_request    (start_request),
    .done_acknowledge (done_acknowledge),
    .cfg_runs         (cfg_runs),
    .cfg_lag          (cfg_lag),
    .cfg_cd_start     (cfg_cd_start),
    .cfg_cd_step      (cfg_cd_step),
    .cfg_dgd_start    (cfg_dgd_start),
    .cfg_dgd_step     (cfg_dgd_step),
    .pilot_write      (pilot_write),
    .pilot_address    (pilot_address),
    .pilot_data       (pilot_data)
  );

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Hold the checks off until the reset has been high on three edges in a row
  // The registers and the reset synchroniser itself start undefined, so the reset can pulse for up
  // to two edges before it holds.
  bit [2:0] reset_history = '0;
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst === 1'b1};
    if (&reset_history) reset_seen <= 1'b1;
  end

  // Check the sweep pipeline
  // The bank address register launches at edge 0, the accumulators load at edge 10 and the hold
  // registers at edge 11, so a token sampled with the read is sampled at the accumulator nine cycles
  // later and at the hold load ten. A core reset clears the tokens in flight, and since it lasts at
  // least four cycles, the samples 4 and 8 cycles back see it.
  first_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    $past(read_first, 9) && !$past(rst, 4) && !$past(rst, 8) |-> u_lane_gen[0].u_lane.first_edge[9]);
  first_source: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    u_lane_gen[0].u_lane.first_edge[9] |-> $past(read_first, 9));
  last_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    $past(read_last, 10) && !$past(rst, 4) && !$past(rst, 8) |-> lane_pass_done[0]);
  last_source: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    lane_pass_done[0] |-> $past(read_last, 10));
  lanes_together: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    lane_pass_done == {LANES{lane_pass_done[0]}});
`endif

endmodule
