#!/usr/bin/env python3
# Unknown outputs after reset

import argparse
import json
import re
import sys
import time
from pathlib import Path

from common import ROOT, WORK, kit_models, simulate, verdict

RECORDS_PER_RUN = 4


def main():
    parser = argparse.ArgumentParser(description="Look for unknown outputs after reset in a four-state simulation.")
    parser.add_argument("--source", action="append", default=[], help="file to use in place of the RTL file of its name")
    options = parser.parse_args()
    began = time.time()
    design = json.loads((ROOT / "design.json").read_text())
    replacements = {Path(source).name: Path(source).resolve() for source in options.source}
    for name in replacements:
        print(f"{name} replaced by {replacements[name]}")

    # Simulate the RTL top in four states, with the SRAM models and the kit's clock gate
    work = WORK / "x_after_reset"
    work.mkdir(parents=True, exist_ok=True)
    files = [ROOT / "signoff" / "checks" / "x_after_reset_tb.sv"]
    files += [replacements.get(Path(name).name, ROOT / name) for name in design["files"]]
    files += sorted((ROOT / "tb" / "macros").glob("*.sv")) + kit_models()
    print(f"four-state simulation of {design['top']}: resets, register reads, pilot writes, one run")
    status, lines = simulate("x_after_reset_tb", files, [], work / "simulation.log", lambda line: True)

    # Read the bench's counts
    summary = next((line for line in lines if line.startswith("SUMMARY")), None)
    memories = next((line for line in lines if line.startswith("MEMORIES")), "")
    if status != 0 or summary is None:
        return verdict("x_after_reset", False, f"simulation ended with {status} before its summary, "
                                               f"see {work / 'simulation.log'}")
    counts = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", summary)}
    match = re.search(r"(\d+) of (\d+) words", memories)
    memories_unknown = bool(match) and match.group(1) == match.group(2)

    # Judge the run
    problems = []
    if not memories_unknown:
        problems.append("the memories did not all start unknown")
    if counts["unknowns"]:
        problems.append(f"{counts['unknowns']} unknown output samples")
    if counts["records"] != RECORDS_PER_RUN:
        problems.append(f"{counts['records']} of {RECORDS_PER_RUN} records seen, so result data went unchecked")
    if counts["responses"] == 0:
        problems.append("no ring response, so ring data went unchecked")
    print(f"{counts['core_samples']} clk and {counts['ring_samples']} ring_clk samples, "
          f"{counts['records']} records, {counts['responses']} ring responses")
    print(f"{time.time() - began:.1f} s")
    return verdict("x_after_reset", not problems, "; ".join(problems) or "no output unknown after both resets")


if __name__ == "__main__":
    sys.exit(main())
