// Strip and patched strip side by side

// The patched copy is renamed cde_strip_patched by prove_strip.sh. Both run on the strip's own clock,
// so a cycle here is an edge that the strip's clock gate passes.
module cde_strip_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [2:0]   new_lag,
  input  logic [127:0] cap_x_data,
  input  logic [127:0] cap_y_data,
  input  logic [63:0]  pilot_data
);

  logic         original_cap_read;
  logic [7:0]   original_cap_address;
  logic         original_pilot_read;
  logic [5:0]   original_pilot_address;
  logic         original_capture_free;
  logic         original_done;
  logic [3:0]   original_bank_write;
  logic [7:0]   original_bank_address;
  logic [63:0]  original_bank_data;

  logic         patched_cap_read;
  logic [7:0]   patched_cap_address;
  logic         patched_pilot_read;
  logic [5:0]   patched_pilot_address;
  logic         patched_capture_free;
  logic         patched_done;
  logic [3:0]   patched_bank_write;
  logic [7:0]   patched_bank_address;
  logic [63:0]  patched_bank_data;

  logic [2:0]   lag_code;
  logic [2:0]   previous_lag;
  logic         idle;
  logic         early_kept;
  logic [14:0]  history_held;
  logic [14:0]  history_rest;

  cde_strip u_original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .start         (start),
    .lag_code      (lag_code),
    .cap_x_data    (cap_x_data),
    .cap_y_data    (cap_y_data),
    .pilot_data    (pilot_data),
    .cap_read      (original_cap_read),
    .cap_address   (original_cap_address),
    .pilot_read    (original_pilot_read),
    .pilot_address (original_pilot_address),
    .capture_free  (original_capture_free),
    .done          (original_done),
    .bank_write    (original_bank_write),
    .bank_address  (original_bank_address),
    .bank_data     (original_bank_data)
  );

  cde_strip_patched u_patched (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .start         (start),
    .lag_code      (lag_code),
    .cap_x_data    (cap_x_data),
    .cap_y_data    (cap_y_data),
    .pilot_data    (pilot_data),
    .cap_read      (patched_cap_read),
    .cap_address   (patched_cap_address),
    .pilot_read    (patched_pilot_read),
    .pilot_address (patched_pilot_address),
    .capture_free  (patched_capture_free),
    .done          (patched_done),
    .bank_write    (patched_bank_write),
    .bank_address  (patched_bank_address),
    .bank_data     (patched_bank_data)
  );

  // Take a new lag code only while the strip is idle
  // This is the strip's input protocol, which cde_lag_check.sv checks in the block in every run of the main bench.
  assign idle = !(u_original.reading | u_original.fetch_valid | u_original.word_valid
                  | u_original.round_valid | u_original.strip_valid);
  assign lag_code = idle ? new_lag : previous_lag;

  always_ff @(posedge clk) begin
    previous_lag <= lag_code;
  end

  // Compare what the block reads: every output, and the bank data on a bank write
  always_comb
    outputs_equal: assert (original_cap_read == patched_cap_read
                           && original_cap_address == patched_cap_address
                           && original_pilot_read == patched_pilot_read
                           && original_pilot_address == patched_pilot_address
                           && original_capture_free == patched_capture_free
                           && original_done == patched_done
                           && original_bank_write == patched_bank_write
                           && original_bank_address == patched_bank_address
                           && (original_bank_write == 4'd0 || original_bank_data == patched_bank_data));

  // Strengthen the induction
  // Every register outside the fan-out of late_x_q is equal in both, and so are the fields of history and
  // early that do not hold it.
  `define SAME(name) (u_original.name == u_patched.name)

  always_comb begin
    read_equal: assert (`SAME(reading) && `SAME(read_bin) && `SAME(cap_read) && `SAME(pilot_read)
                        && `SAME(capture_free));
    fetch_equal: assert (`SAME(fetch_valid) && `SAME(fetch_first) && `SAME(fetch_last) && `SAME(fetch_bin)
                         && `SAME(fetch_cap) && `SAME(fetch_pilot));
    word_equal: assert (`SAME(word_valid) && `SAME(word_first) && `SAME(word_last) && `SAME(word_bin)
                        && `SAME(word_x) && `SAME(word_y) && `SAME(word_pilot));
    round_equal: assert (`SAME(round_valid) && `SAME(round_first) && `SAME(round_last) && `SAME(round_x_i)
                         && `SAME(round_x_q) && `SAME(round_y_i) && `SAME(round_y_q) && `SAME(code_x)
                         && `SAME(code_y));
    strip_equal: assert (`SAME(strip_valid) && `SAME(strip_last) && `SAME(strip_bin) && `SAME(late_x_i)
                         && `SAME(late_y_i) && `SAME(late_y_q));
    early_rest_equal: assert (`SAME(early[9:0]) && `SAME(early[39:20]));
    product_rest_equal: assert (`SAME(product_valid) && `SAME(product_last) && `SAME(product_keep)
                                && `SAME(product_bin) && `SAME(x_ii_high) && `SAME(x_ii_low)
                                && `SAME(y_ii_high) && `SAME(y_ii_low) && `SAME(y_qq_high) && `SAME(y_qq_low)
                                && `SAME(y_qi_high) && `SAME(y_qi_low) && `SAME(y_iq_high) && `SAME(y_iq_low)
                                && `SAME(c_ii_high) && `SAME(c_ii_low) && `SAME(c_iq_high) && `SAME(c_iq_low));
    sum_rest_equal: assert (`SAME(sum_valid) && `SAME(sum_last) && `SAME(sum_keep) && `SAME(sum_bin));
    write_equal: assert (`SAME(bank_write) && `SAME(write_last) && `SAME(done) && `SAME(bank_address));
  end

  always_comb begin
    for (int entry = 0; entry < 15; entry++) begin
      history_rest[entry] = `SAME(history[entry][9:0]) && `SAME(history[entry][39:20]);
    end
  end

  always_comb
    history_rest_equal: assert (&history_rest);

  // A bin enters the pipeline with its first flag after every gap, so a run's stripped bins follow
  // one another without a gap.
  always_comb begin
    first_after_read: assert (!u_original.reading || u_original.read_bin == 10'd0 || u_original.fetch_valid);
    first_after_fetch: assert (!u_original.fetch_valid || u_original.fetch_first || u_original.word_valid);
    first_after_word: assert (!u_original.word_valid || u_original.word_first || u_original.round_valid);
    first_after_round: assert (!u_original.round_valid || u_original.round_first || u_original.strip_valid);
  end

  // Hold the late bin equal while it is valid
  always_comb
    late_equal: assert (!u_original.strip_valid || u_original.late_x_q == u_patched.late_x_q);

  // Hold the history equal back to the run's first bin
  always_comb begin
    for (int entry = 0; entry < 15; entry++) begin
      history_held[entry] = 10'(entry) >= u_original.strip_bin
                            || u_original.history[entry] == u_patched.history[entry];
    end
  end

  always_comb
    history_equal: assert (&history_held);

  // Hold the early bin equal when its product is kept
  assign early_kept = u_original.strip_valid && u_original.strip_bin >= 10'({previous_lag, 1'b0}) + 10'd2;

  always_comb
    early_equal: assert (!early_kept || u_original.early == u_patched.early);

  // Hold the kept products and sums equal
  always_comb begin
    product_equal: assert (!(u_original.product_valid && u_original.product_keep)
                           || (u_original.x_qq_high == u_patched.x_qq_high
                               && u_original.x_qq_low == u_patched.x_qq_low
                               && u_original.x_iq_high == u_patched.x_iq_high
                               && u_original.x_iq_low == u_patched.x_iq_low
                               && u_original.x_qi_high == u_patched.x_qi_high
                               && u_original.x_qi_low == u_patched.x_qi_low
                               && u_original.c_qq_high == u_patched.c_qq_high
                               && u_original.c_qq_low == u_patched.c_qq_low
                               && u_original.c_qi_high == u_patched.c_qi_high
                               && u_original.c_qi_low == u_patched.c_qi_low));
    sum_equal: assert (!(u_original.sum_valid && u_original.sum_keep)
                       || (u_original.sum_s_i == u_patched.sum_s_i
                           && u_original.sum_s_q == u_patched.sum_s_q
                           && u_original.sum_c_i == u_patched.sum_c_i
                           && u_original.sum_c_q == u_patched.sum_c_q));
  end

  `undef SAME

endmodule
