#!/usr/bin/env python3
# Counterexample table of the ABORT proof

import argparse
import sys

COLUMNS = [
    ("reset", "rst"),
    ("request", "request"),
    ("final", "final_level"),
    ("busy", "busy_level"),
    ("acknowledge", "acknowledge"),
    ("noted", "noted"),
    ("copied", "copied"),
    ("last_copied", "u_ring.last_copied"),
    ("clear", "abort_clear"),
    ("ABORT", "abort"),
    ("expected", "abort_expected"),
]


def read_vcd(path):
    """Give the value of every named signal in each step of a trace from SBY."""
    names = {}
    scope = []
    steps = []
    values = {}
    step_changed = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
            elif words[0].startswith("#"):
                if step_changed:
                    steps.append(dict(values))
                    step_changed = False
            elif words[0].startswith("b") and len(words) == 2:
                for name in names.get(words[1], []):
                    values[name] = words[0][1:]
                    if name == "smt_step":
                        step_changed = True
    if step_changed:
        steps.append(dict(values))
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    arguments = parser.parse_args()

    steps = read_vcd(arguments.vcd)
    if not steps:
        sys.exit(f"show_trace: no steps in {arguments.vcd}")

    # Print one row a cycle, leaving out columns that the trace lacks
    columns = [(label, name) for label, name in COLUMNS if name in steps[0]]
    print("cycle " + " ".join(f"{label:>{len(label)}}" for label, _ in columns))
    for cycle, values in enumerate(steps):
        cells = [f"{values[name]:>{len(label)}}" for label, name in columns]
        print(f"{cycle:>5} " + " ".join(cells))


if __name__ == "__main__":
    main()
