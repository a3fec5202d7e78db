#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

from common import latest, verdict

LIMIT_PERCENT = 35.0
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_masters(path):
    """Give the master of every component in a DEF."""
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Check the share of SLVT cells in a DEF.")
    parser.add_argument("def_file", nargs="?", help="DEF to read (default: the latest stage's)")
    options = parser.parse_args()
    began = time.time()

    stage, path = ("given", Path(options.def_file)) if options.def_file else latest(".def")
    if path is None:
        return verdict("slvt_ratio", False, "no DEF in the build")
    print(f"layout {path} ({stage})")
    masters = read_masters(path)

    # Count the cells by threshold flavour, leaving out macros, taps and fill, which have no function
    cells = Counter()
    left_out = Counter()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            left_out["macro"] += 1
        elif master.startswith(PHYSICAL):
            kind = next(prefix for prefix in PHYSICAL if master.startswith(prefix))
            left_out[f"{kind} {FLAVOURS[match.group(1)]}"] += 1
        else:
            cells[FLAVOURS[match.group(1)]] += 1
    total = sum(cells.values())
    if total == 0:
        return verdict("slvt_ratio", False, "no standard cells found")
    for flavour in ("LVT", "SLVT", "RVT"):
        print(f"{flavour:5} {cells[flavour]:7d} cells  {100 * cells[flavour] / total:5.1f}%")
    print("left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))

    share = 100 * cells["SLVT"] / total
    print(f"{time.time() - began:.1f} s")
    return verdict("slvt_ratio", share <= LIMIT_PERCENT,
                   f"SLVT {share:.1f}% of {total} cells, limit {LIMIT_PERCENT:.0f}%")


if __name__ == "__main__":
    sys.exit(main())
