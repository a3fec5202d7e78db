// Pilot strip and lag products

module cde_strip (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   lag_code,
  input  logic [127:0] cap_x_data,
  input  logic [127:0] cap_y_data,
  input  logic [63:0]  pilot_data,
  output logic         cap_read,
  output logic [7:0]   cap_address,
  output logic         pilot_read,
  output logic [5:0]   pilot_address,
  output logic         capture_free,
  output logic         done,
  output logic [3:0]   bank_write,
  output logic [7:0]   bank_address,
  output logic [63:0]  bank_data
);

  // Read stage
  logic               reading;
  logic [9:0]         read_bin;

  // Memory output stage
  logic               fetch_valid;
  logic               fetch_first;
  logic               fetch_last;
  logic [3:0]         fetch_bin;
  logic               fetch_cap;
  logic               fetch_pilot;

  // Word stage
  logic               word_valid;
  logic               word_first;
  logic               word_last;
  logic [3:0]         word_bin;
  logic [127:0]       word_x;
  logic [127:0]       word_y;
  logic [63:0]        word_pilot;
  logic signed [15:0] bin_x_i;
  logic signed [15:0] bin_x_q;
  logic signed [15:0] bin_y_i;
  logic signed [15:0] bin_y_q;
  logic [3:0]         bin_code;

  // Rounding stage
  logic               round_valid;
  logic               round_first;
  logic               round_last;
  logic signed [10:0] round_x_i;
  logic signed [10:0] round_x_q;
  logic signed [10:0] round_y_i;
  logic signed [10:0] round_y_q;
  logic [1:0]         code_x;
  logic [1:0]         code_y;
  logic signed [10:0] turn_x_i;
  logic signed [10:0] turn_x_q;
  logic signed [10:0] turn_y_i;
  logic signed [10:0] turn_y_q;

  // Stripped bin and delay line
  logic               strip_valid;
  logic               strip_last;
  logic [9:0]         strip_bin;
  logic signed [9:0]  late_x_i;
  logic signed [9:0]  late_x_q;
  logic signed [9:0]  late_y_i;
  logic signed [9:0]  late_y_q;
  logic [39:0]        history [0:14];
  logic [39:0]        early;
  logic signed [9:0]  early_x_i;
  logic signed [9:0]  early_x_q;
  logic signed [9:0]  early_y_i;
  logic signed [9:0]  early_y_q;

  // Product stage
  logic               product_valid;
  logic               product_last;
  logic               product_keep;
  logic [9:0]         product_bin;
  // Each product is kept as two partial products, split at bit 5 of the late factor
  logic signed [14:0] x_ii_high;
  logic signed [14:0] x_qq_high;
  logic signed [14:0] x_qi_high;
  logic signed [14:0] x_iq_high;
  logic signed [14:0] y_ii_high;
  logic signed [14:0] y_qq_high;
  logic signed [14:0] y_qi_high;
  logic signed [14:0] y_iq_high;
  logic signed [14:0] c_ii_high;
  logic signed [14:0] c_qq_high;
  logic signed [14:0] c_qi_high;
  logic signed [14:0] c_iq_high;
  logic signed [15:0] x_ii_low;
  logic signed [15:0] x_qq_low;
  logic signed [15:0] x_qi_low;
  logic signed [15:0] x_iq_low;
  logic signed [15:0] y_ii_low;
  logic signed [15:0] y_qq_low;
  logic signed [15:0] y_qi_low;
  logic signed [15:0] y_iq_low;
  logic signed [15:0] c_ii_low;
  logic signed [15:0] c_qq_low;
  logic signed [15:0] c_qi_low;
  logic signed [15:0] c_iq_low;

  // Sum stage
  logic               sum_valid;
  logic               sum_last;
  logic               sum_keep;
  logic [9:0]         sum_bin;
  logic signed [21:0] sum_s_i;
  logic signed [21:0] sum_s_q;
  logic signed [20:0] sum_c_i;
  logic signed [20:0] sum_c_q;
  logic [15:0]        narrow_s_i;
  logic [15:0]        narrow_s_q;
  logic [15:0]        narrow_c_i;
  logic [15:0]        narrow_c_q;

  // Write stage
  logic               write_last;

  logic               strip_enable;
  logic               strip_clk;

  // Round to nearest even, dropping six bits
  function automatic logic signed [10:0] round_pilot(input logic signed [15:0] value);
    logic up;
    up = value[5] & ((|value[4:0]) | value[6]);
    return 11'($signed(value[15:6])) + 11'(up);
  endfunction

  // Negate when asked
  function automatic logic signed [10:0] negate(input logic signed [10:0] value, input logic flip);
    return flip ? -value : value;
  endfunction

  // Clip to ten bits
  function automatic logic signed [9:0] clip10(input logic signed [10:0] value);
    if (value[10] != value[9]) begin
      return value[10] ? -10'sd512 : 10'sd511;
    end
    return value[9:0];
  endfunction

  // Round to nearest even and clip to sixteen bits
  function automatic logic [15:0] round_clip(input logic [16:0] quotient, input logic half, input logic rest);
    logic up;
    logic [16:0] rounded;
    up = half & (rest | quotient[0]);
    rounded = quotient + 17'(up);
    if (rounded[16] != rounded[15]) begin
      return rounded[16] ? 16'h8000 : 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  // Clock the strip from its start until its last bank write is done
  // The reads run for 1024 edges and the pipeline behind them is 7 deep, so reading and the bank
  // write strobes together cover every edge on which a register changes, and done adds its own
  // clearing edge. The one exception is a new lag code between runs, which product_keep and
  // product_bin take at the start edge instead, eight edges before the first bank write uses them.
  // A gate held open changes nothing but power.
  assign strip_enable = rst | start | reading | (|bank_write) | done;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (strip_enable),
    .test_enable (scan_en),
    .gated_clk   (strip_clk)
  );

  // Step through the bins
  always_ff @(posedge strip_clk) begin
    if (rst) begin
      reading <= 1'b0;
      cap_read <= 1'b0;
      pilot_read <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      cap_read <= 1'b1;
      pilot_read <= 1'b1;
    end else begin
      reading <= reading & (read_bin != 10'd1023);
      cap_read <= reading & (read_bin[1:0] == 2'd3) & (read_bin != 10'd1023);
      pilot_read <= reading & (read_bin[3:0] == 4'd15) & (read_bin != 10'd1023);
    end
  end

  always_ff @(posedge strip_clk) begin
    if (start) begin
      read_bin <= 10'd0;
    end else if (reading) begin
      read_bin <= read_bin + 10'd1;
    end
  end

  assign cap_address = read_bin[9:2];
  assign pilot_address = read_bin[9:4];

  // Free the capture memories after their last read
  always_ff @(posedge strip_clk) begin
    if (rst) begin
      capture_free <= 1'b0;
    end else begin
      capture_free <= cap_read & (cap_address == 8'd255);
    end
  end

  // Follow the reads through the memories
  always_ff @(posedge strip_clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_cap <= 1'b0;
      fetch_pilot <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetch_valid <= reading;
      fetch_cap <= cap_read;
      fetch_pilot <= pilot_read;
      word_valid <= fetch_valid;
    end
  end

  always_ff @(posedge strip_clk) begin
    fetch_first <= read_bin == 10'd0;
    fetch_last <= read_bin == 10'd1023;
    fetch_bin <= read_bin[3:0];
    word_first <= fetch_first;
    word_last <= fetch_last;
    word_bin <= fetch_bin;
  end

  // Register the memory words
  always_ff @(posedge strip_clk) begin
    if (fetch_cap) begin
      word_x <= cap_x_data;
      word_y <= cap_y_data;
    end
    if (fetch_pilot) begin
      word_pilot <= pilot_data;
    end
  end

  // Select the bin and its pilot codes
  assign bin_x_i = word_x[32*word_bin[1:0] +: 16];
  assign bin_x_q = word_x[32*word_bin[1:0] + 16 +: 16];
  assign bin_y_i = word_y[32*word_bin[1:0] +: 16];
  assign bin_y_q = word_y[32*word_bin[1:0] + 16 +: 16];
  assign bin_code = word_pilot[4*word_bin +: 4];

  // Narrow before the strip
  // Rounding comes ahead of the swap and negation so that the negation works on 11 bits. RNE is symmetric,
  // and -(-32768) ends as 511 in either order, so the result is the same.
  always_ff @(posedge strip_clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= word_valid;
    end
  end

  always_ff @(posedge strip_clk) begin
    round_first <= word_first;
    round_last <= word_last;
    round_x_i <= round_pilot(bin_x_i);
    round_x_q <= round_pilot(bin_x_q);
    round_y_i <= round_pilot(bin_y_i);
    round_y_q <= round_pilot(bin_y_q);
    code_x <= bin_code[1:0];
    code_y <= bin_code[3:2];
  end

  // Strip the pilots
  assign turn_x_i = negate(code_x[0] ? round_x_q : round_x_i, code_x[1]);
  assign turn_x_q = negate(code_x[0] ? round_x_i : round_x_q, code_x[1] ^ code_x[0]);
  assign turn_y_i = negate(code_y[0] ? round_y_q : round_y_i, code_y[1]);
  assign turn_y_q = negate(code_y[0] ? round_y_i : round_y_q, code_y[1] ^ code_y[0]);

  always_ff @(posedge strip_clk) begin
    if (rst) begin
      strip_valid <= 1'b0;
    end else begin
      strip_valid <= round_valid;
    end
  end

  always_ff @(posedge strip_clk) begin
    if (round_valid) begin
      strip_last <= round_last;
      strip_bin <= round_first ? 10'd0 : strip_bin + 10'd1;
      late_x_i <= clip10(turn_x_i);
      late_x_q <= clip10(turn_x_q);
      late_y_i <= clip10(turn_y_i);
      late_y_q <= clip10(turn_y_q);
    end
  end

  // Delay the stripped bins
  always_ff @(posedge strip_clk) begin
    if (round_valid) begin
      history[0] <= {late_y_q, late_y_i, late_x_q, late_x_i};
      for (int entry = 1; entry < 15; entry++) begin
        history[entry] <= history[entry - 1];
      end
    end
  end

  // Pick the partner L bins back as the new bin arrives
  // It is selected a cycle ahead, from one entry nearer, to keep the lag multiplexer out of the multiplier stage.
  always_ff @(posedge strip_clk) begin
    if (round_valid) begin
      early <= history[{lag_code, 1'b0}];
    end
  end

  assign early_x_i = early[9:0];
  assign early_x_q = early[19:10];
  assign early_y_i = early[29:20];
  assign early_y_q = early[39:30];

  // Name the output bin k, L bins back
  // Bins below L have no partner yet. Their cycles write the zero words of bins 1024-L to 1023, so every lag
  // takes 1024 writes in 1024 cycles.
  always_ff @(posedge strip_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= strip_valid;
    end
  end

  always_ff @(posedge strip_clk) begin
    product_last <= strip_last;
    product_keep <= strip_bin[9:1] > {6'd0, lag_code};
    product_bin <= strip_bin - {6'd0, lag_code, 1'b0} - 10'd2;
  end

  // Multiply early by the upper and lower parts of late
  // A whole 10 x 10 product in one cycle missed timing by 21 ps after placement, so the
  // partial products are added in the sum stage instead.
  always_ff @(posedge strip_clk) begin
    x_ii_high <= early_x_i * $signed(late_x_i[9:5]);
    x_qq_high <= early_x_q * $signed(late_x_q[9:5]);
    x_qi_high <= early_x_q * $signed(late_x_i[9:5]);
    x_iq_high <= early_x_i * $signed(late_x_q[9:5]);
    y_ii_high <= early_y_i * $signed(late_y_i[9:5]);
    y_qq_high <= early_y_q * $signed(late_y_q[9:5]);
    y_qi_high <= early_y_q * $signed(late_y_i[9:5]);
    y_iq_high <= early_y_i * $signed(late_y_q[9:5]);
    c_ii_high <= early_x_i * $signed(late_y_i[9:5]);
    c_qq_high <= early_x_q * $signed(late_y_q[9:5]);
    c_qi_high <= early_x_q * $signed(late_y_i[9:5]);
    c_iq_high <= early_x_i * $signed(late_y_q[9:5]);
    x_ii_low <= early_x_i * $signed({1'b0, late_x_i[4:0]});
    x_qq_low <= early_x_q * $signed({1'b0, late_x_q[4:0]});
    x_qi_low <= early_x_q * $signed({1'b0, late_x_i[4:0]});
    x_iq_low <= early_x_i * $signed({1'b0, late_x_q[4:0]});
    y_ii_low <= early_y_i * $signed({1'b0, late_y_i[4:0]});
    y_qq_low <= early_y_q * $signed({1'b0, late_y_q[4:0]});
    y_qi_low <= early_y_q * $signed({1'b0, late_y_i[4:0]});
    y_iq_low <= early_y_i * $signed({1'b0, late_y_q[4:0]});
    c_ii_low <= early_x_i * $signed({1'b0, late_y_i[4:0]});
    c_qq_low <= early_x_q * $signed({1'b0, late_y_q[4:0]});
    c_qi_low <= early_x_q * $signed({1'b0, late_y_i[4:0]});
    c_iq_low <= early_x_i * $signed({1'b0, late_y_q[4:0]});
  end

  // Add the products
  always_ff @(posedge strip_clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge strip_clk) begin
    sum_last <= product_last;
    sum_keep <= product_keep;
    sum_bin <= product_bin;
    sum_s_i <= (22'(x_ii_high) <<< 5) + 22'(x_ii_low) + (22'(x_qq_high) <<< 5) + 22'(x_qq_low)
             + (22'(y_ii_high) <<< 5) + 22'(y_ii_low) + (22'(y_qq_high) <<< 5) + 22'(y_qq_low);
    sum_s_q <= (22'(x_qi_high) <<< 5) + 22'(x_qi_low) - ((22'(x_iq_high) <<< 5) + 22'(x_iq_low))
             + (22'(y_qi_high) <<< 5) + 22'(y_qi_low) - ((22'(y_iq_high) <<< 5) + 22'(y_iq_low));
    sum_c_i <= (21'(c_ii_high) <<< 5) + 21'(c_ii_low) + (21'(c_qq_high) <<< 5) + 21'(c_qq_low);
    sum_c_q <= (21'(c_qi_high) <<< 5) + 21'(c_qi_low) - ((21'(c_iq_high) <<< 5) + 21'(c_iq_low));
  end

  // Round and clip the products
  assign narrow_s_i = round_clip(sum_s_i[21:5], sum_s_i[4], |sum_s_i[3:0]);
  assign narrow_s_q = round_clip(sum_s_q[21:5], sum_s_q[4], |sum_s_q[3:0]);
  assign narrow_c_i = round_clip(sum_c_i[20:4], sum_c_i[3], |sum_c_i[2:0]);
  assign narrow_c_q = round_clip(sum_c_q[20:4], sum_c_q[3], |sum_c_q[2:0]);

  // Write bin k to bank k mod 4
  always_ff @(posedge strip_clk) begin
    if (rst) begin
      bank_write <= 4'd0;
      write_last <= 1'b0;
      done <= 1'b0;
    end else begin
      bank_write <= sum_valid ? 4'd1 << sum_bin[1:0] : 4'd0;
      write_last <= sum_valid & sum_last;
      done <= write_last;
    end
  end

  always_ff @(posedge strip_clk) begin
    bank_address <= sum_bin[9:2];
    bank_data <= sum_keep ? {narrow_c_q, narrow_c_i, narrow_s_q, narrow_s_i} : 64'd0;
  end

endmodule
