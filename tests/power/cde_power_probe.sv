// Clock enable probe

`timescale 1ns/1ps

package cde_power_probe_pkg;

  int unsigned counts [string];

endpackage

// Count the clk cycles on which one enable is high
module cde_power_tap #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic enable
);

  initial cde_power_probe_pkg::counts[NAME] = 0;

  // An unknown enable does not count as high
  always @(posedge clk)
    if (enable === 1'b1) cde_power_probe_pkg::counts[NAME]++;

endmodule

// Count the cycles of the run and print every tap at the end
module cde_power_report (
  input logic clk
);

  int unsigned cycles = 0;

  always @(posedge clk)
    cycles++;

  final begin
    $display("POWER cycles %0d", cycles);
    foreach (cde_power_probe_pkg::counts[name])
      $display("POWER enable %s %0d", name, cde_power_probe_pkg::counts[name]);
  end

endmodule

// Macro enables
bind cde cde_power_report u_power_report (.clk(clk));
bind cde cde_power_tap #(.NAME("u_cap_x")) u_power_cap_x (.clk(clk), .enable(mem_write | cap_read));
bind cde cde_power_tap #(.NAME("u_cap_y")) u_power_cap_y (.clk(clk), .enable(mem_write | cap_read));
bind cde cde_power_tap #(.NAME("u_bank0")) u_power_bank0 (.clk(clk), .enable(bank_write[0] | bank_read));
bind cde cde_power_tap #(.NAME("u_bank1")) u_power_bank1 (.clk(clk), .enable(bank_write[1] | bank_read));
bind cde cde_power_tap #(.NAME("u_bank2")) u_power_bank2 (.clk(clk), .enable(bank_write[2] | bank_read));
bind cde cde_power_tap #(.NAME("u_bank3")) u_power_bank3 (.clk(clk), .enable(bank_write[3] | bank_read));
bind cde cde_power_tap #(.NAME("u_pilot")) u_power_pilot (.clk(clk), .enable(strip_pilot_read));

// Unit enables
bind cde_strip cde_power_tap #(.NAME("u_strip")) u_power_strip (
  .clk(clk),
  .enable(rst | start | reading | cap_read | pilot_read | capture_free | fetch_valid | fetch_cap | fetch_pilot
          | word_valid | round_valid | strip_valid | product_valid | sum_valid | (|bank_write) | write_last | done)
);
bind cde_peak cde_power_tap #(.NAME("u_peak")) u_power_peak (
  .clk(clk),
  .enable(rst | sweep_start | pass_done | hold_shift | (|valid_stage) | done)
);
bind cde_result cde_power_tap #(.NAME("u_result")) u_power_result (
  .clk(clk),
  .enable(rst | peak_done | queue_reserve | records_hold)
);
bind cde_bcast cde_power_tap #(.NAME("u_bcast.g_group")) u_power_lanes (.clk(clk), .enable(lane_enable | rst));
bind cde_capture cde_power_tap #(.NAME("u_capture.u_stage_gate")) u_power_capture (.clk(clk), .enable(armed));
