// Result records and queue

module cde_result
  import cde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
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
  input  logic                     best_equal,
  input  logic                     records_hold,
  output logic                     res_valid,
  output logic [RECORD_W-1:0]      res_data,
  output logic                     queue_room,
  output logic [3:0][RECORD_W-1:0] held_records
);

  localparam int DEPTH = 4;

  logic [RECORD_W-1:0]            best_record;
  logic [RECORD_W-1:0]            neighbours_record;
  logic [DEPTH-1:0][RECORD_W-1:0] entry_data;
  logic [1:0]                     write_pointer;
  logic [1:0]                     read_pointer;
  logic [2:0]                     filled;
  logic [2:0]                     reserved;
  logic                           head_valid;
  logic [RECORD_W-1:0]            head_data;
  logic [RECORD_W-1:0]            next_data;
  logic [2:0]                     filled_kept;
  logic [2:0]                     filled_taken;
  logic [1:0]                     read_pointer_kept;
  logic [1:0]                     read_pointer_taken;
  logic [RECORD_W-1:0]            head_kept;
  logic [RECORD_W-1:0]            head_taken;
  logic [RECORD_W-1:0]            next_kept;
  logic [RECORD_W-1:0]            next_taken;
  logic [3:0][RECORD_W-1:0]       run_records;
  logic                           queue_enable;
  logic                           queue_clk;

  // Form the two records of a sweep
  assign best_record = {sweep_dgd, 1'b0, run_number, best_index, best_slope, best_equal, best_magnitude};
  assign neighbours_record = {sweep_dgd, 1'b1, run_number, 2'b00, left_magnitude, right_magnitude};

  // Clock the entries, the reservations and the held records only when a sweep reserves or ends, or
  // when the ring's records are taken
  // The count, the read pointer, the port register and the record behind it stay on the free clock,
  // because res_ready reaches them. A gate held open changes nothing but power.
  assign queue_enable = rst | peak_done | queue_reserve | records_hold;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Find room for a sweep's two records among the queued and reserved ones
  assign queue_room = ({1'b0, filled} + {1'b0, reserved}) <= 4'(DEPTH - 2);

  // Append the sweep's records
  always_ff @(posedge queue_clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
    end else if (peak_done) begin
      write_pointer <= write_pointer + 2'd2;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (peak_done) begin
      entry_data[write_pointer] <= best_record;
      entry_data[write_pointer + 2'd1] <= neighbours_record;
    end
  end

  // Prepare every register that res_ready reaches for a record kept and for a record taken
  // res_ready only selects between the two, since its budget leaves less than half a cycle. The count
  // includes the record on the port, and next_data holds the one behind it, so that a steady ready
  // takes a record every cycle. During a reset both choices are the same.
  always_comb begin
    filled_kept = filled + {peak_done, 1'b0};
    filled_taken = filled_kept - {2'b00, head_valid};
    read_pointer_kept = read_pointer;
    read_pointer_taken = read_pointer + {1'b0, head_valid};
    head_kept = (filled != 3'd0) ? head_data : best_record;
    head_taken = (filled >= 3'd2) ? next_data : best_record;
    next_kept = (filled >= 3'd2) ? next_data : (filled == 3'd1) ? best_record : neighbours_record;
    next_taken = (filled >= 3'd3) ? entry_data[read_pointer + 2'd2]
               : (filled == 3'd2) ? best_record : neighbours_record;
    if (rst) begin
      filled_kept = '0;
      filled_taken = '0;
      read_pointer_kept = '0;
      read_pointer_taken = '0;
      head_taken = head_kept;
      next_taken = next_kept;
    end
  end

  // Let res_ready choose
  always_ff @(posedge clk) begin
    filled <= res_ready ? filled_taken : filled_kept;
    read_pointer <= res_ready ? read_pointer_taken : read_pointer_kept;
    head_valid <= res_ready ? (filled_taken != 3'd0) : (filled_kept != 3'd0);
    head_data <= res_ready ? head_taken : head_kept;
    next_data <= res_ready ? next_taken : next_kept;
  end

  // Offer nothing while in reset
  assign res_valid = head_valid & !rst;
  assign res_data = head_data;

  // Reserve two entries for each sweep
  always_ff @(posedge queue_clk) begin
    if (rst) begin
      reserved <= 3'd0;
    end else if (queue_reserve & !peak_done) begin
      reserved <= reserved + 3'd2;
    end else if (peak_done & !queue_reserve & (reserved != 3'd0)) begin
      reserved <= reserved - 3'd2;
    end
  end

  // Keep the run's records and hold them for the ring
  always_ff @(posedge queue_clk) begin
    if (peak_done) begin
      run_records[{sweep_dgd, 1'b0}] <= best_record;
      run_records[{sweep_dgd, 1'b1}] <= neighbours_record;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (records_hold) begin
      held_records <= run_records;
    end
  end

endmodule
