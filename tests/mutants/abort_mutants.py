#!/usr/bin/env python3
# ABORT mutants of metal revision 1

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PROOF = "tests/abort/prove_abort.sh"
ABORT_BENCH = "tb/cde_abort_tb.sv"
ABORT_PARTS = ["core", "ring", "restart"]
PROOF_LINE = re.compile(r"^prove_abort: (PASS|FAIL) \((.*)\)$", re.M)
PROOF_FAILED = re.compile(r": (\w+) fails in cycle (\d+)$")

# Wall-clock limits of one run, in seconds. Each bench has a watchdog of its own, which prints BENCH
# FAIL, so a run that reaches these limits has hung and is counted as a run that could not run.
LOCKED_SECONDS = 300
ABORT_SECONDS = 900
PROOF_SECONDS = 1000


class Run:
    def __init__(self, mutant, kind, label, words, log, seconds, environment=None):
        self.mutant = mutant
        self.kind = kind
        self.label = label
        self.words = words
        self.log = log
        self.seconds = seconds
        self.environment = environment
        self.outcome = ""
        self.line = ""
        self.elapsed = 0.0

    def run(self):
        start = time.monotonic()
        environment = dict(os.environ, **(self.environment or {}))
        with open(self.log, "w") as log:
            log.write(" ".join(self.words) + "\n")
            log.flush()
            try:
                status = subprocess.run(self.words, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                        env=environment, timeout=self.seconds).returncode
            except subprocess.TimeoutExpired:
                status = None
        self.elapsed = time.monotonic() - start
        text = Path(self.log).read_text(errors="replace")
        if self.kind == "proof":
            self.judge_proof(status, text)
        else:
            self.judge_bench(status, text)
        return self

    def judge_bench(self, status, text):
        lines = text.splitlines()
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        if status is None:
            self.outcome, self.line = "error", f"no end in {self.seconds} s"
        elif failures:
            self.outcome, self.line = "caught", failures[0]
        elif status == 0 and "BENCH PASS" in lines:
            self.outcome = "pass"
        else:
            self.outcome, self.line = "error", f"exit {status} without BENCH PASS or BENCH FAIL"

    def judge_proof(self, status, text):
        verdicts = PROOF_LINE.findall(text)
        if status is None or not verdicts:
            self.outcome, self.line = "error", f"no prove_abort line (exit {status})"
            return
        verdict, reason = verdicts[-1]
        failed = PROOF_FAILED.search(reason)
        if verdict == "PASS" and status == 0:
            self.outcome = "proves"
        elif verdict == "FAIL" and failed:
            self.outcome, self.line = "fails", f"{failed.group(1)} fails in cycle {failed.group(2)}"
        else:
            self.outcome, self.line = "error", f"prove_abort: {verdict} ({reason})"


def runs_of(name, rtl, cells, design, work, simulation):
    """Give the runs of one copy: the locked bench's entries, the ABORT bench's parts and two proofs."""
    macros = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/macros").glob("*.sv"))
    locked = macros + design["bench"]["files"]
    runs = []
    for part in ABORT_PARTS:
        words = simulation + ["cde_abort_tb", cells] + rtl + macros + [ABORT_BENCH, f"+part={part}"]
        runs.append(Run(name, "abort", part, words, work / f"abort_{part}.log", ABORT_SECONDS))
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        words = simulation + [design["bench"]["top"], cells] + rtl + locked + shlex.split(plusargs)
        runs.append(Run(name, "locked", plusargs, words, work / f"locked{index}.log", LOCKED_SECONDS))
    ring = os.path.relpath(work / "rtl/cde_ring.sv", ROOT)
    runs.append(Run(name, "proof", "full", ["bash", PROOF, ring], work / "proof.log", PROOF_SECONDS,
                    {"PROOF_WORK": str(work / "proof")}))
    runs.append(Run(name, "proof", "rule", ["bash", PROOF, ring], work / "proof_rule.log", PROOF_SECONDS,
                    {"PROOF_WORK": str(work / "proof_rule"), "ABORT_RULE_ONLY": "1"}))
    return runs


def copy_of(source, patch, work):
    """Copy the patched copy's RTL into work and apply a mutant; give an error or nothing."""
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    shutil.copytree(source / "rtl", work / "rtl")
    if patch is None:
        return ""
    applied = subprocess.run(["patch", "-s", "-p1", "-d", str(work), "-i", str(ROOT / patch)],
                             capture_output=True, text=True)
    if applied.returncode != 0:
        return f"{patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}"
    if (work / "rtl/cde_ring.sv").read_bytes() == (source / "rtl/cde_ring.sv").read_bytes():
        return f"{patch} leaves cde_ring.sv as it was"
    return ""


def summary(runs):
    """Give the columns of one copy's row from its runs."""
    locked = [run for run in runs if run.kind == "locked"]
    abort = [run for run in runs if run.kind == "abort"]
    proof = {run.label: run for run in runs if run.kind == "proof"}
    caught = [run for run in locked if run.outcome == "caught"]
    if caught:
        names = ", ".join("/".join(re.findall(r"\+(?:test|case)=(\w+)", run.label)) for run in caught)
        locked_text = f"caught by {len(caught)} of {len(locked)}: {names}"
    else:
        locked_text = f"missed ({len(locked)} of {len(locked)} pass)"
    abort_caught = [run for run in abort if run.outcome == "caught"]
    parts = [run.label for run in abort_caught]
    abort_text = "missed"
    if parts:
        abort_text = "caught by " + (parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1])
    full = proof["full"]
    rule = proof["rule"]
    full_text = "proves" if full.outcome == "proves" else full.line
    rule_text = "proves" if rule.outcome == "proves" else rule.line
    return [locked_text, abort_text, full_text, rule_text], bool(caught), bool(abort_caught), rule.outcome == "proves"


def main():
    parser = argparse.ArgumentParser(description="Run the locked bench, the ABORT bench and the ABORT proof on "
                                     "mutants of metal revision 1's patched copy")
    parser.add_argument("--cells", required=True, help="the kit's cell models with the clock gate")
    parser.add_argument("--source", default="build/rev1/src", help="the patched copy that make metal-src writes")
    parser.add_argument("--work", default="build/mutants/abort", help="folder for the mutated copies and logs")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side, each on one thread")
    parser.add_argument("mutants", nargs="+", help="patches of the patched copy's rtl/cde_ring.sv")
    args = parser.parse_args()

    simulation = shlex.split(os.environ.get("SIMULATION", ""))
    if not simulation:
        sys.exit("SIMULATION is not set: run this through make")
    source = ROOT / args.source
    design_file = source / "design.json"
    if not design_file.is_file():
        print(f"abort_mutants: FAIL (no {args.source}/design.json: run make metal-src first)")
        return 1
    design = json.loads(design_file.read_text())
    prefix = args.source.rstrip("/") + "/"
    if not all(file.startswith(prefix) for file in design["files"]):
        print(f"abort_mutants: FAIL ({args.source}/design.json lists files outside {args.source})")
        return 1
    if len(design["bench"]["plusargs"]) != 12:
        print(f"abort_mutants: FAIL ({len(design['bench']['plusargs'])} entries in the bench, expected 12)")
        return 1
    work = ROOT / args.work
    started = time.monotonic()

    # Make the copies, the patched copy itself first
    copies = [("patched copy", None)] + [(Path(patch).stem.removeprefix("cde_ring_abort_"), patch)
                                         for patch in args.mutants]
    runs = []
    for name, patch in copies:
        folder = work / ("reference" if patch is None else name)
        problem = copy_of(source, patch, folder)
        if problem:
            print(f"abort_mutants: FAIL ({problem})")
            return 1
        rtl = [os.path.relpath(folder / file[len(prefix):], ROOT) for file in design["files"]]
        runs += runs_of(name, rtl, args.cells, design, folder, simulation)
        print(f"== {name}: {patch or 'no mutant'}, copy in {os.path.relpath(folder, ROOT)}", flush=True)

    # Run everything, the long ABORT runs first
    print(f"== {len(runs)} runs, {args.jobs} at a time", flush=True)
    order = sorted(runs, key=lambda run: {"abort": 0, "locked": 1, "proof": 2}[run.kind])
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for done in as_completed([pool.submit(run.run) for run in order]):
            run = done.result()
            detail = f": {run.line}" if run.line else ""
            print(f"   {run.mutant}, {run.kind} {run.label}: {run.outcome} ({run.elapsed:.0f} s){detail}", flush=True)

    # Judge each copy
    errors = [run for run in runs if run.outcome == "error"]
    rows = []
    problems = []
    caught = equivalent = 0
    for name, patch in copies:
        own = [run for run in runs if run.mutant == name]
        if any(run.outcome == "error" for run in own):
            rows.append([name, "could not run", "", "", ""])
            continue
        columns, locked_caught, abort_caught, proved = summary(own)
        rows.append([name] + columns)
        if patch is None:
            if locked_caught or abort_caught or columns[2] != "proves":
                problems.append("the patched copy itself fails a run")
            else:
                rows[-1][1:3] = ["12 of 12 pass", "all three parts pass"]
        elif proved:
            equivalent += 1
            if locked_caught or abort_caught:
                problems.append(f"{name} is caught although ABORT's rule holds on it, so a bench leaves the proof's "
                                f"constraints")
        elif locked_caught or abort_caught:
            caught += 1
        else:
            problems.append(f"{name} is missed by both benches and ABORT's rule fails on it")

    # Print the table and the ABORT bench's failure lines
    header = ["Mutant", "Locked bench", "ABORT bench", "Proof", "ABORT's rule alone"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print()
    for run in runs:
        if run.kind == "abort" and run.outcome == "caught":
            print(f"{run.mutant}, ABORT bench {run.label}: {run.line}")
    for run in errors:
        print(f"{run.mutant}, {run.kind} {run.label}: could not run ({run.line}), see {os.path.relpath(run.log, ROOT)}")

    elapsed = time.monotonic() - started
    mutants = len(copies) - 1
    if errors:
        problems.append(f"{len(errors)} runs could not run")
    if problems:
        print(f"abort_mutants: FAIL ({'; '.join(problems)})")
        return 1
    print(f"abort_mutants: PASS ({mutants} mutants: {caught} caught, {equivalent} equivalent under the proof's "
          f"constraints, in {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
