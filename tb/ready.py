#!/usr/bin/env python3
# Ready pattern runs

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK_FILE = "tb/cde_ready.sv"
BLOCK_CONFIG = "signoff/cde_block.toml"

# The checker inside the result unit prints this line when it has judged a run
UNIT_LINE = "ready: result unit:"


def simulate(command, rtl, cells, bench, plusargs, log_path):
    """Run one bench run; give True when it ends with BENCH PASS and no BENCH FAIL, the first FAIL line and the log."""
    words = shlex.split(command) + ["cde_tb", str(cells)] + rtl + bench + shlex.split(plusargs)
    with open(log_path, "w") as log:
        log.write(" ".join(words) + "\n")
        log.flush()
        status = subprocess.run(words, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = Path(log_path).read_text().splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = status == 0 and "BENCH PASS" in lines and not failures
    return passed, failures[0] if failures else "", lines


def patched(patch, files, copy):
    """Apply a patch to a copy of rtl/; give the copy's sources, or nothing when it does not apply."""
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    applied = subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(ROOT / patch)])
    if applied.returncode != 0:
        return []
    return [str((copy / file).relative_to(ROOT)) for file in files]


def main():
    parser = argparse.ArgumentParser(description="Run the ready patterns of the result port on the RTL or a patched copy")
    parser.add_argument("--cells", required=True, help="the kit's cell models with the clock gates")
    parser.add_argument("--work", default="build/ready", help="folder for the logs and the patched copy")
    parser.add_argument("--patch", help="run on a copy of the RTL with this patch applied")
    parser.add_argument("--bench", action="store_true", help="also run the main bench on the patched copy")
    args = parser.parse_args()

    command = os.environ.get("SIMULATION")
    if not command:
        sys.exit("SIMULATION is not set: run this through make")
    design = json.loads((ROOT / "design.json").read_text())
    macros = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/macros").glob("*.sv"))
    config = tomllib.loads((ROOT / BLOCK_CONFIG).read_text())
    entries = [entry for entry in config.get("extra_bench", []) if CHECK_FILE in entry["files"]]
    if len(entries) != 1:
        sys.exit(f"{BLOCK_CONFIG} lists {len(entries)} extra benches with {CHECK_FILE}, expected 1")
    ready_bench = macros + entries[0]["files"]
    runs = entries[0]["plusargs"]
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)

    # Take the RTL, or a patched copy
    rtl = design["files"]
    if args.patch:
        rtl = patched(args.patch, design["files"], work / Path(args.patch).stem)
        if not rtl:
            print(f"ready: FAIL ({args.patch} does not apply)")
            return 1
        print(f"== {args.patch} applied to a copy in {rtl[0].rsplit('/', 2)[0]}", flush=True)

    # Run the main bench on the copy, which a mutant of the port's timing alone may pass
    if args.patch and args.bench:
        failed = 0
        for index, plusargs in enumerate(design["bench"]["plusargs"]):
            passed, failure, _ = simulate(command, rtl, args.cells, macros + design["bench"]["files"], plusargs,
                                          work / f"bench{index}.log")
            print(f"== main bench {plusargs}: {'pass' if passed else 'FAIL'} {failure}", flush=True)
            failed += not passed
        print(f"== main bench: {len(design['bench']['plusargs']) - failed} of {len(design['bench']['plusargs'])} "
              "runs pass", flush=True)

    # Run every pattern; on the RTL the checker inside the result unit must have judged each run
    failed = []
    for index, plusargs in enumerate(runs):
        start = time.monotonic()
        passed, failure, lines = simulate(command, rtl, args.cells, ready_bench, plusargs, work / f"run{index}.log")
        seconds = time.monotonic() - start
        if passed and not any(UNIT_LINE in line for line in lines):
            passed, failure = False, "the result unit's checker did not report"
        print(f"== {plusargs}: {'pass' if passed else 'FAIL'} in {seconds:.1f} s {failure}", flush=True)
        for line in lines:
            if "ready: " in line and "reservation at" not in line:
                print("   " + line.split("ready: ", 1)[1])
        if not passed:
            failed.append(plusargs)
    if failed:
        print(f"ready: FAIL ({len(failed)} of {len(runs)} runs failed, logs in {args.work})")
        return 1
    print(f"ready: PASS ({len(runs)} runs, logs in {args.work})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
