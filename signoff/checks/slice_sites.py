#!/usr/bin/env python3
# Slice registers at their sites in the routed layout

import argparse
import sys
import time
from pathlib import Path

from common import FLOW_BUILD, ROOT, latest, verdict

sys.path.insert(0, str(ROOT / "flow"))
import check_floorplan  # noqa: E402

REPORT_LIMIT = 10


def main():
    parser = argparse.ArgumentParser(description="Check the slice registers against their sites in a routed DEF.")
    parser.add_argument("def_file", nargs="?", help="routed DEF (default: the latest of route, eco and final)")
    parser.add_argument("--sites", default=FLOW_BUILD / "slice" / "sites.tsv", help="sites that the slice placement wrote")
    options = parser.parse_args()
    began = time.time()

    stage, path = ("given", Path(options.def_file)) if options.def_file else latest(".def", ("route", "eco", "final"))
    sites = Path(options.sites)
    if path is None or not sites.exists():
        return verdict("slice_sites", False, "no routed DEF or no sites file in the build")
    print(f"layout {path} ({stage})")
    print(f"sites  {sites}")
    if sites.stat().st_mtime > path.stat().st_mtime:
        print("note: the sites file is newer than the layout, so the flow may be running")

    # Compare each register's placed origin with its site
    _, _, components, _, _ = check_floorplan.read_def(path)
    result = check_floorplan.Checker()
    moved = check_floorplan.check_slice_sites(result, sites, components)
    offsets = check_floorplan.slice_offsets(sites, components)
    for name in sorted(moved, key=lambda name: -(offsets[name] or float("inf")))[:REPORT_LIMIT]:
        offset = offsets[name]
        print(f"  {name}: " + ("missing from the layout" if offset is None else f"{offset:.3f} um from its site"))

    print(f"{time.time() - began:.1f} s")
    return verdict("slice_sites", result.failures == 0,
                   f"{len(offsets) - len(moved)} of {len(offsets)} registers within 1 um of their sites")


if __name__ == "__main__":
    sys.exit(main())
