#!/usr/bin/env python3
# Clock insertion delay against release 2.0's

import argparse
import re
import sys
import time
from pathlib import Path

from common import FLOW_BUILD, verdict

# Mean arrival at all registers of each clock, from the clock edge at the constraints' driver, in ps.
# A top level balances its trees to these figures of release 2.0 (layout of commit 07fdc10).
REFERENCE = {
    ("slow", "clk"): 316.2,
    ("fast", "clk"): 184.2,
    ("slow", "ring_clk"): 123.3,
    ("fast", "ring_clk"): 67.5,
}
TOLERANCE_PS = 4.0

LINE = re.compile(r"^insertion (slow|fast) (clk|ring_clk)\s+port registers\s+\d+, mean\s+[-\d.]+ ps, "
                  r"from\s+[-\d.]+ to\s+[-\d.]+; all registers\s+(\d+), mean\s+([-\d.]+) ps$")


def read_report(path):
    """Give the mean arrival of all registers of each clock in a clock report, by corner and clock."""
    means = {}
    with open(path) as text:
        for line in text:
            if not line.startswith("insertion ") or " port registers " not in line:
                continue
            match = LINE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"insertion: cannot read this line of {path}: {line.rstrip()}")
            corner, clock, registers, mean = match.groups()
            means[(corner, clock)] = (float(mean), int(registers))
    return means


def main():
    parser = argparse.ArgumentParser(description="Hold the clock insertion delays to release 2.0's.")
    parser.add_argument("reports", nargs="*", help="clock reports (default: the flow's slow and fast ones)")
    options = parser.parse_args()
    began = time.time()

    reports = [Path(path) for path in options.reports] or \
        [FLOW_BUILD / f"clock_report_{corner}.log" for corner in ("slow", "fast")]
    means = {}
    for path in reports:
        if not path.exists():
            return verdict("insertion", False, f"no clock report {path}; run make clock-report")
        print(f"reading {path}")
        means.update(read_report(path))

    # Compare each clock and corner, failing on any figure that is missing
    failures = 0
    for (corner, clock), reference in REFERENCE.items():
        if (corner, clock) not in means:
            print(f"FAIL {clock} at {corner}: no figure in the reports")
            failures += 1
            continue
        mean, registers = means[(corner, clock)]
        off = mean - reference
        state = "ok" if abs(off) <= TOLERANCE_PS else "FAIL"
        print(f"{state} {clock} at {corner}: mean {mean:.1f} ps over {registers} registers, "
              f"release 2.0 {reference:.1f} ps, off by {off:+.1f} ps (limit {TOLERANCE_PS:.0f} ps)")
        failures += state != "ok"
    print(f"took {time.time() - began:.1f} s")
    return verdict("insertion", failures == 0,
                   f"{len(REFERENCE) - failures} of {len(REFERENCE)} means within {TOLERANCE_PS:.0f} ps of release 2.0's")


if __name__ == "__main__":
    sys.exit(main())
