#!/usr/bin/env python3
# Design files of the two speed grades

import argparse
import json
import sys
from pathlib import Path

from common import ROOT, verdict

GRADES = {"design.json": 1.0, "design_1100.json": 0.909}


def read(path):
    """Give a design file's content, or None with the reason."""
    try:
        return json.loads(Path(path).read_text()), None
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"


def main():
    parser = argparse.ArgumentParser(description="Hold the 1.1 GHz design file to the 1.0 GHz one but for the core period.")
    parser.add_argument("slow", nargs="?", default=ROOT / "design.json")
    parser.add_argument("fast", nargs="?", default=ROOT / "design_1100.json")
    options = parser.parse_args()

    # Read both files and their core periods
    designs = {}
    for path, period in ((options.slow, GRADES["design.json"]), (options.fast, GRADES["design_1100.json"])):
        design, error = read(path)
        if design is None:
            return verdict("grades", False, error)
        clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
        if len(clocks) != 1:
            return verdict("grades", False, f"{path}: {len(clocks)} clk entries")
        for key in ("period_ns", "target_ns"):
            if clocks[0].get(key) != period:
                return verdict("grades", False, f"{path}: clk {key} is {clocks[0].get(key)}, not {period}")
            clocks[0][key] = None
        designs[path] = design
        print(f"grades: {path} has clk at {period} ns")

    # Compare the rest key by key
    slow, fast = designs[options.slow], designs[options.fast]
    differing = sorted(key for key in set(slow) | set(fast) if slow.get(key) != fast.get(key))
    return verdict("grades", not differing,
                   f"keys that differ besides the core period: {', '.join(differing)}" if differing
                   else "the files differ only in the core period")


if __name__ == "__main__":
    sys.exit(main())
