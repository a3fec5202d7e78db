// Result records and queue

module cde_result
  import cde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     res_ready,
  input  logic                     queue_reserve,
  input  logic                     peak_done,
  input  logic                     sweep_dgd,
  input  logic [3:0]               run_number,
  input  logic [8:0]               best_index,
  input  logic [SLOPE_W-1:0]       best_slope,
  input  logic [ACC_W-1:0]         best_magnitude,
  input  logic [ACC_W-1:0]         left_magnitude,
  input  logic [ACC_W-1:0]         right_magnitude,
  input  logic                     records_hold,
  output logic                     res_valid,
  output logic [RECORD_W-1:0]      res_data,
  output logic                     queue_room,
  output logic [3:0][RECORD_W-1:0] held_records
);

  localparam int DEPTH = 4;

  logic [RECORD_W-1:0]            best_record;
  logic [RECORD_W-1:0]            neighbours_record;
  logic [DEPTH-1:0]               entry_valid;
  logic [DEPTH-1:0][RECORD_W-1:0] entry_data;
  logic [DEPTH-1:0]               next_valid;
  logic [DEPTH-1:0][RECORD_W-1:0] next_data;
  logic                           take;
  logic [2:0]                     filled;
  logic [2:0]                     kept;
  logic [2:0]                     reserved;
  logic [3:0][RECORD_W-1:0]       run_records;

  // Form the two records of a sweep
  assign best_record = {sweep_dgd, 1'b0, run_number, best_index, best_slope, 1'b0, best_magnitude};
  assign neighbours_record = {sweep_dgd, 1'b1, run_number, 2'b00, left_magnitude, right_magnitude};

  // Count the queued entries
  always_comb begin
    filled = 3'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      filled = filled + {2'b00, entry_valid[entry]};
    end
  end

  assign take = res_valid & res_ready;
  assign kept = filled - {2'b00, take};
  assign queue_room = ({1'b0, filled} + {1'b0, reserved}) <= 4'(DEPTH - 2);

  // Shift out the head and append the sweep's records
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (take) begin
        next_valid[entry] = (entry < DEPTH - 1) ? entry_valid[(entry + 1) % DEPTH] : 1'b0;
        next_data[entry] = entry_data[(entry + 1) % DEPTH];
      end else begin
        next_valid[entry] = entry_valid[entry];
        next_data[entry] = entry_data[entry];
      end
      if (peak_done & (3'(entry) == kept)) begin
        next_valid[entry] = 1'b1;
        next_data[entry] = best_record;
      end
      if (peak_done & (3'(entry) == kept + 3'd1)) begin
        next_valid[entry] = 1'b1;
        next_data[entry] = neighbours_record;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= next_data;
  end

  // Offer nothing while in reset
  assign res_valid = entry_valid[0] & !rst;
  assign res_data = entry_data[0];

  // Reserve two entries for each sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 3'd0;
    end else if (queue_reserve & !peak_done) begin
      reserved <= reserved + 3'd2;
    end else if (peak_done & !queue_reserve & (reserved != 3'd0)) begin
      reserved <= reserved - 3'd2;
    end
  end

  // Keep the run's records and hold them for the ring
  always_ff @(posedge clk) begin
    if (peak_done) begin
      run_records[{sweep_dgd, 1'b0}] <= best_record;
      run_records[{sweep_dgd, 1'b1}] <= neighbours_record;
    end
  end

  always_ff @(posedge clk) begin
    if (records_hold) begin
      held_records <= run_records;
    end
  end

endmodule
