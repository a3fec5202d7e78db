#!/usr/bin/env python3
# Clevedon-CDE abstract against the slot

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILT = ROOT / "build" / "flow" / "views" / "cde.lef"
REFERENCE = ROOT / "views" / "release_1_2" / "cde.lef"
SHOWN = 20


def read_abstract(path):
    """Give the block's size and the shapes of each pin, as (layer, kind, coordinates in nm), from a LEF."""
    size = None
    pins = {}
    pin = layer = None
    complete = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = set()
            elif words[0] == "END" and pin and words[1:] == [pin]:
                pin = layer = None
            elif words == ["END", "LIBRARY"]:
                complete = True
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] in ("RECT", "POLYGON"):
                numbers = [word for word in words[1:] if word not in ("MASK", "ITERATE")]
                pins[pin].add((layer, words[0], tuple(round(float(value) * 1000) for value in numbers)))
        except (IndexError, ValueError):
            raise ValueError(f"line {number} cannot be read: {line.strip()}")
    if size is None or not pins or not complete:
        raise ValueError("no SIZE, no pins or no END LIBRARY")
    return size, pins


def shown(path):
    """Give a path as the reader knows it: from the repository's root where it lies inside."""
    path = Path(path).absolute()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def main():
    parser = argparse.ArgumentParser(description="Hold the built abstract to the slot's reference abstract.")
    parser.add_argument("built", nargs="?", default=BUILT, help="abstract to check (default: make views' own)")
    parser.add_argument("--reference", default=REFERENCE, help="abstract of the slot (default: release 1.2's)")
    options = parser.parse_args()

    # Read both abstracts
    abstracts = {}
    for role, path in (("reference", options.reference), ("built", options.built)):
        try:
            abstracts[role] = read_abstract(path)
        except (OSError, ValueError) as error:
            print(f"abstract: FAIL ({role} {shown(path)}: {error})")
            return 1
        size, pins = abstracts[role]
        print(f"{role} {shown(path)}: {size[0]} x {size[1]} um, {len(pins)} pins")
    (size, pins), (reference_size, reference_pins) = abstracts["built"], abstracts["reference"]

    # Compare the outline and each pin
    faults = []
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]} um, not {reference_size[0]} x {reference_size[1]}")
    for name in sorted(reference_pins.keys() - pins.keys()):
        faults.append(f"pin {name} lost")
    for name in sorted(pins.keys() - reference_pins.keys()):
        faults.append(f"pin {name} added")
    for name in sorted(pins.keys() & reference_pins.keys()):
        shapes, reference_shapes = pins[name], reference_pins[name]
        if shapes == reference_shapes:
            continue
        layers = sorted({shape[0] for shape in shapes})
        reference_layers = sorted({shape[0] for shape in reference_shapes})
        if layers != reference_layers:
            faults.append(f"pin {name} on {', '.join(layers)}, not {', '.join(reference_layers)}")
        else:
            faults.append(f"pin {name} moved: {len(shapes - reference_shapes)} of {len(shapes)} shapes differ")
    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if len(faults) > SHOWN:
        print(f"  and {len(faults) - SHOWN} more")

    if faults:
        plural = "" if len(faults) == 1 else "s"
        print(f"abstract: FAIL ({len(faults)} difference{plural} from {shown(options.reference)})")
        return 1
    print(f"abstract: PASS ({len(pins)} pins and the outline equal to {shown(options.reference)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
