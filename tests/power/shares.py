#!/usr/bin/env python3
"""Clock enable shares of the workload run"""

import re
import sys

ENABLES = [
    ("u_cap_x", "macro", "mem_write | cap_read"),
    ("u_cap_y", "macro", "mem_write | cap_read"),
    ("u_bank0", "macro", "bank_write[0] | bank_read"),
    ("u_bank1", "macro", "bank_write[1] | bank_read"),
    ("u_bank2", "macro", "bank_write[2] | bank_read"),
    ("u_bank3", "macro", "bank_write[3] | bank_read"),
    ("u_pilot", "macro", "strip_pilot_read (read side)"),
    ("u_strip", "unit", "strip pipeline valids, rst"),
    ("u_peak", "unit", "sweep_start, pass_done, hold_shift, valid_stage, done, rst"),
    ("u_result", "unit", "peak_done, queue_reserve, records_hold, rst"),
    ("u_bcast.g_group", "unit", "lane_enable | rst"),
    ("u_capture.u_stage_gate", "unit", "armed"),
]


def fail(reason):
    print(f"power-shares: FAIL ({reason})")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: shares.py LOG TSV")
    log_name, table_name = sys.argv[1:]

    # Read the run's closing lines
    try:
        lines = open(log_name).read().splitlines()
    except OSError as error:
        fail(f"no log: {error}")
    if "BENCH PASS" not in lines:
        fail("the workload run did not end with BENCH PASS")
    cycles = None
    counts = {}
    for line in lines:
        if match := re.fullmatch(r"POWER cycles (\d+)", line):
            cycles = int(match.group(1))
        elif match := re.fullmatch(r"POWER enable (\S+) (\d+)", line):
            counts[match.group(1)] = int(match.group(2))
    if not cycles:
        fail("no cycle count from the probe")
    missing = [name for name, _, _ in ENABLES if name not in counts]
    if missing:
        fail("no count for " + ", ".join(missing))
    extra = sorted(set(counts) - {name for name, _, _ in ENABLES})
    if extra:
        fail("counts nobody asked for: " + ", ".join(extra))
    for name, count in counts.items():
        if count > cycles:
            fail(f"{name} counts {count} of {cycles} cycles")

    # Print and keep the table
    print(f"Clock enable shares over {cycles} clk cycles (tests/power/shares.py)")
    print()
    rule = "=" * 24 + " " + "=" * 6 + " " + "=" * 8 + " " + "=" * 6 + " " + "=" * 58
    print(rule)
    print(f"{'Instance':24} {'Kind':6} {'Enabled':>8} {'Share':>6} Enable")
    print(rule)
    with open(table_name, "w") as table:
        table.write(f"cycles\t{cycles}\n")
        for name, kind, enable in ENABLES:
            share = counts[name] / cycles
            print(f"{name:24} {kind:6} {counts[name]:8d} {100 * share:5.1f}% {enable}")
            table.write(f"{name}\t{counts[name]}\n")
    print(rule)
    print(f"power-shares: PASS ({len(ENABLES)} enables counted)")


if __name__ == "__main__":
    main()
