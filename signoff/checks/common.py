# Build files and simulation for the checks

import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_BUILD = ROOT / "build" / "flow"
WORK = Path(os.environ.get("CHECK_WORK", ROOT / "build" / "checks"))
DESIGN = "cde"
STAGES = ("floorplan", "pins", "scan_swap", "pdn", "slice", "global_place", "scan_stitch", "cts", "route", "eco",
          "final")
STDCELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"


def latest(suffix, stages=STAGES):
    """Give the file of the last stage in flow order that has one, with the stage's name."""
    for stage in reversed(stages):
        path = FLOW_BUILD / stage / f"{DESIGN}{suffix}"
        if path.exists():
            return stage, path
    return None, None


def kit_models():
    """Give the kit's RVT cell models, which include the clock gate."""
    return sorted(STDCELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))


def simulate(top, files, plusargs, log_path, echo):
    """Run a bench with the simulator that make passes in SIMULATION; give the exit code and the output lines."""
    command = os.environ.get("SIMULATION")
    if not command:
        sys.exit("SIMULATION is not set: run this check through make")
    words = shlex.split(command) + [top] + [str(path) for path in files] + plusargs
    lines = []
    with open(log_path, "w") as log, subprocess.Popen(words, cwd=ROOT, stdout=subprocess.PIPE,
                                                      stderr=subprocess.STDOUT, text=True) as process:
        log.write(" ".join(words) + "\n")
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo(line):
                print("  " + line.rstrip(), flush=True)
    return process.returncode, lines


def verdict(name, passed, detail):
    """Print the closing line and give the exit code."""
    print(f"{name}: {'PASS' if passed else 'FAIL'} ({detail})")
    return 0 if passed else 1
