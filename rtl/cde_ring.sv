// Register ring node

module cde_ring
  import cde_pkg::*;
(
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_in_valid,
  input  logic             ring_in_sop,
  input  logic [15:0]      ring_in_data,
  input  logic             busy,
  input  logic             final_run,
  input  logic             done_request,
  input  logic [3:0][63:0] held_records,
  output logic             ring_out_valid,
  output logic             ring_out_sop,
  output logic [15:0]      ring_out_data,
  output logic             start_request,
  output logic             done_acknowledge,
  output logic [3:0]       cfg_runs,
  output logic [2:0]       cfg_lag,
  output logic [19:0]      cfg_cd_start,
  output logic [19:0]      cfg_cd_step,
  output logic [19:0]      cfg_dgd_start,
  output logic [19:0]      cfg_dgd_step,
  output logic             pilot_write,
  output logic [5:0]       pilot_address,
  output logic [63:0]      pilot_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_PARAM = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_LAG = 8'h03;
  localparam logic [7:0] ADDRESS_CD_START_LO = 8'h04;
  localparam logic [7:0] ADDRESS_CD_START_HI = 8'h05;
  localparam logic [7:0] ADDRESS_CD_STEP_LO = 8'h06;
  localparam logic [7:0] ADDRESS_CD_STEP_HI = 8'h07;
  localparam logic [7:0] ADDRESS_DGD_START_LO = 8'h08;
  localparam logic [7:0] ADDRESS_DGD_START_HI = 8'h09;
  localparam logic [7:0] ADDRESS_DGD_STEP_LO = 8'h0A;
  localparam logic [7:0] ADDRESS_DGD_STEP_HI = 8'h0B;
  localparam logic [7:0] ADDRESS_PILOT_ADDR = 8'h0C;
  localparam logic [7:0] ADDRESS_PILOT_DATA0 = 8'h0D;
  localparam logic [7:0] ADDRESS_PILOT_DATA1 = 8'h0E;
  localparam logic [7:0] ADDRESS_PILOT_DATA2 = 8'h0F;
  localparam logic [7:0] ADDRESS_PILOT_DATA3 = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_ERROR = 8'h12;
  localparam logic [7:0] ADDRESS_REVISION = 8'h14;
  localparam logic [15:0] IDENTIFIER = 16'hCDE1;

  logic             rst;
  logic             busy_sync;
  logic             final_sync;
  logic             request_sync;

  logic             in_valid;
  logic             in_sop;
  logic [15:0]      in_data;
  logic             in_header;
  logic             in_payload;
  logic             data_follows;
  logic             header_forward;
  logic             header_response;
  logic [4:0]       header_hops;
  logic             header_here;
  logic             header_config;
  logic             header_refused;
  logic [15:0]      header_out;

  logic             header_taken;
  logic             access_active;
  logic             access_write;
  logic             access_refused;
  logic [7:0]       access_address;
  logic             payload_forward;
  logic             write_accepted;
  logic             write_refused;
  logic [15:0]      read_value;
  logic [15:0]      payload_out;

  logic             pending;
  logic [15:0]      pilot_data0;
  logic [15:0]      pilot_data1;
  logic [15:0]      pilot_data2;
  logic [15:0]      pilot_data3;
  logic             records_valid;
  logic [7:0]       copies;
  logic [3:0][63:0] records;
  logic             error_refused;
  logic             error_start_ignored;
  logic             error_abort;
  logic             start_accepted;
  logic             start_ignored;

  logic             busy_previous;
  logic             final_previous;
  logic             final_seen;
  logic             final_noted;
  logic             busy_fall;

  // Synchronise the reset and the core levels
  cde_rst_sync #(
    .STAGES (2)
  ) u_rst_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (rst)
  );

  cde_sync #(
    .STAGES (2),
    .RESET  (1'b0)
  ) u_busy_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (busy),
    .q   (busy_sync)
  );

  cde_sync #(
    .STAGES (2),
    .RESET  (1'b0)
  ) u_final_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (final_run),
    .q   (final_sync)
  );

  cde_sync #(
    .STAGES (2),
    .RESET  (1'b1)
  ) u_request_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (done_request),
    .q   (request_sync)
  );

  // Register the incoming flit
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_sop <= ring_in_sop;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Decode the header
  assign in_header = in_valid & in_sop;
  assign in_payload = in_valid & !in_sop;
  assign data_follows = ring_in_valid & !ring_in_sop;
  assign header_forward = in_header & data_follows;
  assign header_response = in_data[14];
  assign header_hops = in_data[12:8];
  assign header_here = !header_response & (header_hops == 5'd0);
  assign header_config = (in_data[7:0] >= ADDRESS_CONTROL) & (in_data[7:0] <= ADDRESS_PILOT_DATA3);
  assign header_refused = in_data[15] & header_config & (pending | busy_sync);

  always_comb begin
    if (header_response) begin
      header_out = in_data;
    end else if (!header_here) begin
      header_out = {in_data[15:13], header_hops - 5'd1, in_data[7:0]};
    end else begin
      header_out = {in_data[15], 1'b1, header_refused, in_data[12:0]};
    end
  end

  // Hold the access for its data flit
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      header_taken <= 1'b0;
      access_active <= 1'b0;
    end else begin
      header_taken <= header_forward;
      access_active <= header_forward & header_here;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_forward) begin
      access_write <= in_data[15];
      access_refused <= header_refused;
      access_address <= in_data[7:0];
    end
  end

  assign payload_forward = header_taken & in_payload;
  assign write_accepted = payload_forward & access_active & access_write & !access_refused;
  assign write_refused = payload_forward & access_active & access_write & access_refused;
  assign start_accepted = write_accepted & (access_address == ADDRESS_CONTROL) & in_data[0];
  assign start_ignored = write_refused & (access_address == ADDRESS_CONTROL) & in_data[0];

  // Revision code, from tie cells that a metal change can swap
  logic [7:0]       revision_code;
  cde_revision u_revision (
    .code(revision_code)
  );

  // Read the addressed register
  always_comb begin
    read_value = 16'h0000;
    case (access_address)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_PARAM: read_value = 16'(LANES);
      ADDRESS_CONTROL: read_value = {8'h00, cfg_runs, 4'h0};
      ADDRESS_LAG: read_value = {13'h0000, cfg_lag};
      ADDRESS_CD_START_LO: read_value = cfg_cd_start[15:0];
      ADDRESS_CD_START_HI: read_value = {12'h000, cfg_cd_start[19:16]};
      ADDRESS_CD_STEP_LO: read_value = cfg_cd_step[15:0];
      ADDRESS_CD_STEP_HI: read_value = {12'h000, cfg_cd_step[19:16]};
      ADDRESS_DGD_START_LO: read_value = cfg_dgd_start[15:0];
      ADDRESS_DGD_START_HI: read_value = {12'h000, cfg_dgd_start[19:16]};
      ADDRESS_DGD_STEP_LO: read_value = cfg_dgd_step[15:0];
      ADDRESS_DGD_STEP_HI: read_value = {12'h000, cfg_dgd_step[19:16]};
      ADDRESS_PILOT_ADDR: read_value = {10'h000, pilot_address};
      ADDRESS_PILOT_DATA0: read_value = pilot_data0;
      ADDRESS_PILOT_DATA1: read_value = pilot_data1;
      ADDRESS_PILOT_DATA2: read_value = pilot_data2;
      ADDRESS_PILOT_DATA3: read_value = pilot_data3;
      ADDRESS_STATUS: read_value = {copies, 5'h00, records_valid, busy_sync, pending};
      ADDRESS_ERROR: read_value = {13'h0000, error_abort, error_start_ignored, error_refused};
      ADDRESS_REVISION: read_value = {8'h00, revision_code};
      default: begin
        if (access_address[7:4] == 4'h2) begin
          read_value = records[access_address[3:2]][16*access_address[1:0] +: 16];
        end
      end
    endcase
  end

  assign payload_out = (access_active & !access_write) ? read_value : in_data;

  // Send the flit on
  // The output is gated by the reset as well, so that it falls on the edge where the synchronised
  // reset asserts and not one edge later.
  logic flit_valid;
  logic flit_sop;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
      flit_sop <= 1'b0;
      ring_out_data <= 16'h0000;
    end else if (header_forward) begin
      flit_valid <= 1'b1;
      flit_sop <= 1'b1;
      ring_out_data <= header_out;
    end else if (payload_forward) begin
      flit_valid <= 1'b1;
      flit_sop <= 1'b0;
      ring_out_data <= payload_out;
    end else begin
      flit_valid <= 1'b0;
      flit_sop <= 1'b0;
    end
  end

  assign ring_out_valid = flit_valid & !rst;
  assign ring_out_sop = flit_sop & !rst;

  // Write the configuration registers
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_runs <= 4'h0;
      cfg_lag <= 3'd3;
      cfg_cd_start <= 20'h00000;
      cfg_cd_step <= 20'h00000;
      cfg_dgd_start <= 20'h00000;
      cfg_dgd_step <= 20'h00000;
      pilot_data0 <= 16'h0000;
      pilot_data1 <= 16'h0000;
      pilot_data2 <= 16'h0000;
      pilot_data3 <= 16'h0000;
    end else if (write_accepted) begin
      case (access_address)
        ADDRESS_CONTROL: cfg_runs <= in_data[7:4];
        ADDRESS_LAG: cfg_lag <= in_data[2:0];
        ADDRESS_CD_START_LO: cfg_cd_start[15:0] <= in_data;
        ADDRESS_CD_START_HI: cfg_cd_start[19:16] <= in_data[3:0];
        ADDRESS_CD_STEP_LO: cfg_cd_step[15:0] <= in_data;
        ADDRESS_CD_STEP_HI: cfg_cd_step[19:16] <= in_data[3:0];
        ADDRESS_DGD_START_LO: cfg_dgd_start[15:0] <= in_data;
        ADDRESS_DGD_START_HI: cfg_dgd_start[19:16] <= in_data[3:0];
        ADDRESS_DGD_STEP_LO: cfg_dgd_step[15:0] <= in_data;
        ADDRESS_DGD_STEP_HI: cfg_dgd_step[19:16] <= in_data[3:0];
        ADDRESS_PILOT_DATA0: pilot_data0 <= in_data;
        ADDRESS_PILOT_DATA1: pilot_data1 <= in_data;
        ADDRESS_PILOT_DATA2: pilot_data2 <= in_data;
        ADDRESS_PILOT_DATA3: pilot_data3 <= in_data;
        default: ;
      endcase
    end
  end

  // Write the pilot word, then step the address
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      pilot_write <= 1'b0;
    end else begin
      pilot_write <= write_accepted & (access_address == ADDRESS_PILOT_DATA3);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      pilot_address <= 6'd0;
    end else if (pilot_write) begin
      pilot_address <= pilot_address + 6'd1;
    end else if (write_accepted & (access_address == ADDRESS_PILOT_ADDR)) begin
      pilot_address <= in_data[5:0];
    end
  end

  assign pilot_data = {pilot_data3, pilot_data2, pilot_data1, pilot_data0};

  // Track the start request
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (start_accepted) begin
      pending <= 1'b1;
    end else if (busy_sync) begin
      pending <= 1'b0;
    end
  end

  assign start_request = pending;

  // Copy the records on the rising request
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      done_acknowledge <= 1'b0;
      records_valid <= 1'b0;
      copies <= 8'h00;
      records <= '0;
    end else if (request_sync & !done_acknowledge) begin
      done_acknowledge <= 1'b1;
      records_valid <= 1'b1;
      copies <= copies + 8'h01;
      records <= held_records;
    end else if (!request_sync & done_acknowledge) begin
      done_acknowledge <= 1'b0;
    end
  end

  // Note the final level rising while busy
  // The final level counts only after busy was already high a cycle, because at a start
  // busy rises and the old final falls together and may resolve a cycle apart.
  always_ff @(posedge ring_clk) begin
    busy_previous <= busy_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      final_previous <= 1'b0;
      final_seen <= 1'b0;
    end else begin
      final_previous <= final_sync;
      final_seen <= busy_sync & final_noted;
    end
  end

  assign final_noted = final_seen | (final_sync & !final_previous & busy_previous);
  assign busy_fall = busy_previous & !busy_sync;

  // Set and clear the error flags
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      error_refused <= 1'b0;
      error_start_ignored <= 1'b0;
      error_abort <= 1'b0;
    end else begin
      if (write_refused) begin
        error_refused <= 1'b1;
      end else if (write_accepted & (access_address == ADDRESS_ERROR) & in_data[0]) begin
        error_refused <= 1'b0;
      end
      if (start_ignored) begin
        error_start_ignored <= 1'b1;
      end else if (write_accepted & (access_address == ADDRESS_ERROR) & in_data[1]) begin
        error_start_ignored <= 1'b0;
      end
      if (busy_fall & !final_noted) begin
        error_abort <= 1'b1;
      end else if (write_accepted & (access_address == ADDRESS_ERROR) & in_data[2]) begin
        error_abort <= 1'b0;
      end
    end
  end

endmodule
