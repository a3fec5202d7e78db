#!/usr/bin/env python3
# Clock check runs and gate mutants

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK_FILE = "tb/cde_clocks.sv"
GATE_NAME = re.compile(r"u_\w+(?:\[\d+\])?(?:\.[gu]_\w+(?:\[\d+\])?)*?\.u_\w*gate")


def simulate(command, rtl, cells, bench, plusargs, log_path):
    """Run one bench run; give True when it ends with BENCH PASS and no BENCH FAIL, and the first FAIL line."""
    words = shlex.split(command) + ["cde_tb", str(cells)] + rtl + bench + shlex.split(plusargs)
    with open(log_path, "w") as log:
        log.write(" ".join(words) + "\n")
        log.flush()
        status = subprocess.run(words, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = Path(log_path).read_text().splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = status == 0 and "BENCH PASS" in lines and not failures
    return passed, failures[0] if failures else ""


def extra_benches(path):
    """Give the extra benches of a sign-off file and of every file that it includes."""
    config = tomllib.loads((ROOT / path).read_text())
    benches = list(config.get("extra_bench", []))
    for included in config.get("include", []):
        benches += extra_benches(included)
    return benches


def patched(patch, files, copy):
    """Apply a patch to a copy of rtl/; give the copy's sources, or nothing when it does not apply."""
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    applied = subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(ROOT / patch)])
    if applied.returncode != 0:
        return []
    return [str((copy / file).relative_to(ROOT)) for file in files]


def main():
    parser = argparse.ArgumentParser(description="Run the clock check on the RTL, or on stuck-open gate mutants")
    parser.add_argument("--cells", required=True, help="the kit's cell models with the clock gates")
    parser.add_argument("--work", default="build/clocks", help="folder for the logs and the mutated copies")
    parser.add_argument("--patch", help="run the check on a copy of the RTL with this patch applied")
    parser.add_argument("--mutants", nargs="+", default=[], help="patches, each of which the clock check must catch")
    parser.add_argument("--bench", action="store_true", help="also run the main bench on each mutant, which must pass")
    args = parser.parse_args()

    command = os.environ.get("SIMULATION")
    if not command:
        sys.exit("SIMULATION is not set: run this through make")
    design = json.loads((ROOT / "design.json").read_text())
    bench = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/macros").glob("*.sv"))
    main_bench = bench + design["bench"]["files"]
    entries = [entry for entry in extra_benches("signoff/cde.toml") if CHECK_FILE in entry["files"]]
    if len(entries) != 1:
        sys.exit(f"signoff/cde.toml and its includes list {len(entries)} extra benches with {CHECK_FILE}, expected 1")
    clock_bench = bench + entries[0]["files"]
    runs = entries[0]["plusargs"]
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)

    # Check the RTL, or a patched copy
    if not args.mutants:
        rtl = design["files"]
        if args.patch:
            rtl = patched(args.patch, design["files"], work / Path(args.patch).stem)
            if not rtl:
                print(f"clocks: FAIL ({args.patch} does not apply)")
                return 1
            print(f"== {args.patch} applied to a copy in {rtl[0].rsplit('/', 2)[0]}", flush=True)
        failed = []
        for index, plusargs in enumerate(runs):
            passed, failure = simulate(command, rtl, args.cells, clock_bench, plusargs, work / f"run{index}.log")
            print(f"== {plusargs}: {'pass' if passed else 'FAIL'} {failure}", flush=True)
            if not passed:
                failed.append(plusargs)
        totals = [line for line in (work / "run0.log").read_text().splitlines() if line.startswith("clocks: u_")]
        print("\n".join(totals))
        if failed:
            print(f"clocks: FAIL ({len(failed)} of {len(runs)} runs failed, logs in {args.work})")
            return 1
        print(f"clocks: PASS ({len(runs)} runs, logs in {args.work})")
        return 0

    # Apply each patch to a copy of the RTL, and run the clock check until a run fails
    missed = []
    loud = []
    for patch in args.mutants:
        name = Path(patch).stem
        gates = set(GATE_NAME.findall(Path(patch).read_text().splitlines()[0]))
        copy = work / name
        rtl = patched(patch, design["files"], copy)
        if not rtl or not gates:
            print(f"== {name}: the patch does not apply or names no gate")
            missed.append(name)
            continue
        print(f"== {name}: gates {' '.join(sorted(gates))}", flush=True)

        if args.bench:
            bench_failed = 0
            for index, plusargs in enumerate(design["bench"]["plusargs"]):
                passed, failure = simulate(command, rtl, args.cells, main_bench, plusargs, copy / f"bench{index}.log")
                if not passed:
                    bench_failed += 1
                    print(f"   main bench {plusargs}: FAIL {failure}", flush=True)
            print(f"   main bench: {len(design['bench']['plusargs']) - bench_failed} of "
                  f"{len(design['bench']['plusargs'])} runs pass", flush=True)
            if bench_failed:
                loud.append(name)

        caught = ""
        for index, plusargs in enumerate(runs):
            passed, failure = simulate(command, rtl, args.cells, clock_bench, plusargs, copy / f"run{index}.log")
            if not passed:
                named = set(GATE_NAME.findall(failure))
                if named & gates:
                    caught = f"{plusargs}: {failure}"
                else:
                    print(f"   {plusargs}: failed without naming the gate: {failure}", flush=True)
                break
        if caught:
            print(f"   caught in {caught}", flush=True)
        else:
            print("   MISSED", flush=True)
            missed.append(name)

    if loud:
        print(f"gate_mutants: FAIL (the main bench failed on {' '.join(loud)})")
    if missed:
        print(f"gate_mutants: FAIL ({len(missed)} of {len(args.mutants)} missed: {' '.join(missed)})")
    if loud or missed:
        return 1
    print(f"gate_mutants: PASS ({len(args.mutants)} of {len(args.mutants)} caught)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
