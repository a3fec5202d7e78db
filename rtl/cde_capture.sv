// Spectra capture

module cde_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         spec_valid,
  input  logic         spec_sof,
  input  logic [255:0] spec_data,
  input  logic         arm,
  output logic         frame_done,
  output logic         mem_write,
  output logic [7:0]   mem_address,
  output logic [127:0] mem_x_data,
  output logic [127:0] mem_y_data
);

  logic         beat_valid;
  logic         beat_sof;
  logic [255:0] beat_data;
  logic         waiting;
  logic         filling;
  logic         armed;
  logic [7:0]   beat_count;
  logic         frame_start;
  logic         store;
  logic         store_last;
  logic         mem_last;
  logic         stage_clk;
  logic [255:0] stage_data;

  // Register the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
    end else begin
      beat_valid <= spec_valid;
      beat_sof <= spec_sof;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= spec_data;
  end

  // Select the beats to store
  assign armed = waiting | filling;
  assign frame_start = !arm & beat_valid & beat_sof & armed;
  assign store = frame_start | (!arm & beat_valid & filling);
  assign store_last = !arm & beat_valid & !beat_sof & filling & (beat_count == 8'd255);

  // Track the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      filling <= 1'b0;
    end else if (arm) begin
      waiting <= 1'b1;
      filling <= 1'b0;
    end else if (frame_start) begin
      waiting <= 1'b0;
      filling <= 1'b1;
    end else if (store_last) begin
      filling <= 1'b0;
    end
  end

  // Count the beats of the frame
  always_ff @(posedge clk) begin
    if (frame_start) begin
      beat_count <= 8'd1;
    end else if (store) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // Launch the memory write
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_write <= 1'b0;
      mem_last <= 1'b0;
    end else begin
      mem_write <= store;
      mem_last <= store_last;
    end
  end

  always_ff @(posedge clk) begin
    mem_address <= frame_start ? 8'd0 : beat_count;
  end

  // Mark the frame complete as beat 255 is written
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
    end else if (arm) begin
      frame_done <= 1'b0;
    end else if (mem_last) begin
      frame_done <= 1'b1;
    end
  end

  // Stage the write data on the gated clock
  cde_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (armed),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= beat_data;
  end

  // Split each bin into its polarizations
  always_comb begin
    for (int bin = 0; bin < 4; bin++) begin
      mem_x_data[32*bin +: 32] = stage_data[64*bin +: 32];
      mem_y_data[32*bin +: 32] = stage_data[64*bin + 32 +: 32];
    end
  end

endmodule
