#!/usr/bin/env python3
# Bad inputs for the checks

import argparse
import json
import math
import re
import sys
from pathlib import Path

from common import DESIGN, FLOW_BUILD, ROOT, WORK
from slvt_ratio import LIMIT_PERCENT, PHYSICAL

SLVT_EXCESS_PERCENT = 1.0
SLICE_MOVE_UM = 2.0
MOVED_GROUP = "seq0"
GROUP_MOVE_UM = -60.0
REWIRED_PIN = ("spare_seq1_xor0", "A")
FOREIGN_TIE = "spare_seq0_low"
CROSSED_CHAINS = (0, 1)
SWAPPED_PINS = ("spec_data[100]", "spec_data[101]")
FLIPPED_MACRO = "u_bank1.u_macro"
MOVED_PIN = "spec_data[100]"
PIN_MOVE_UM = 0.384
LATE_CLOCK_PS = 5.0
RING_RESET = ("    if (rst) begin\n      flit_valid <= 1'b0;\n", "    if (rst) begin\n")
REVISION_FIELD = re.compile(r"(localparam logic \[3:0\] (BASE|METAL) = 4'd)(\d+);")
RELEASE_2_1_REVISION = {"BASE": 3, "METAL": 0}


def need(path):
    """Give a path of the flow's outputs, or stop when the flow has not made it."""
    if not path.exists():
        sys.exit(f"bad_inputs: no {path}, so the flow has not made it yet")
    return path


def fresh(path):
    """Give a path to write, with any old file or link there removed, so that a write never follows a link
    into the flow's own outputs."""
    path.parent.mkdir(parents=True, exist_ok=True)
    path.unlink(missing_ok=True)
    return path


def rewrite_components(source, target, change):
    """Copy a DEF, passing each COMPONENTS line through change, and give the number of lines changed."""
    changed = 0
    inside = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                new = change(line)
                changed += new != line
                line = new
            out.write(line)
    return changed


def standard_flavour(line):
    """Give the flavour suffix of a component line's master when it is a counted standard cell."""
    match = re.match(r"\s*- \S+ (\S+)", line)
    if not match:
        return None
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", match.group(1))
    if not flavour or match.group(1).startswith(PHYSICAL):
        return None
    return flavour.group(1)


def slvt_excess(final, target):
    # Count the standard cells as the check does
    flavours = []
    with open(final) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                flavours.append(standard_flavour(line))
    total = sum(flavour is not None for flavour in flavours)
    slvt = flavours.count("SL")
    wanted = math.ceil(total * (LIMIT_PERCENT + SLVT_EXCESS_PERCENT) / 100)
    to_move = wanted - slvt

    # Move the first LVT cells to their SLVT twins
    left = to_move

    def change(line):
        nonlocal left
        if left > 0 and standard_flavour(line) == "L":
            left -= 1
            return re.sub(r"^(\s*- \S+ \S+_ASAP7_75t_)L ", r"\1SL ", line, count=1)
        return line

    moved = rewrite_components(final, target, change)
    if moved != to_move or to_move <= 0:
        sys.exit(f"bad_inputs: moved {moved} of {to_move} LVT cells to SLVT")
    print(f"  {moved} LVT cells moved to SLVT, {wanted} of {total} cells ({100 * wanted / total:.1f}%)")


def slice_moved(final, sites, target):
    # Take the first register of the slice placement
    first = next(line for line in sites.read_text().splitlines() if not line.startswith("#"))
    name = first.split("\t")[0]
    with open(final) as text:
        header = text.read(4096)
    step = round(SLICE_MOVE_UM * int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1)))
    pattern = re.compile(r"(\s*- " + re.escape(name) + r" .*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))")

    # Move it east
    def change(line):
        return pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}", line)

    if rewrite_components(final, target, change) != 1:
        sys.exit(f"bad_inputs: slice register {name} not found in {final}")
    print(f"  {name} moved {SLICE_MOVE_UM} um east of its site")


def group_moved(final, target):
    # Move every cell of one control group south, out of its unit
    with open(final) as text:
        header = text.read(4096)
    step = round(GROUP_MOVE_UM * int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1)))
    pattern = re.compile(r"(\s*- spare_" + MOVED_GROUP + r"_\S+ \S+ .*\+ (?:PLACED|FIXED|FIRM) \( -?\d+ )(-?\d+)( \))")

    def change(line):
        return pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}", line)

    moved = rewrite_components(final, target, change)
    if moved == 0:
        sys.exit(f"bad_inputs: no cell of spare group {MOVED_GROUP} in {final}")
    print(f"  {moved} cells of {MOVED_GROUP} moved {-GROUP_MOVE_UM:.0f} um south")


def input_rewired(final, target):
    # Move one spare input from its own tie to another group's
    text = final.read_text()
    pin = f"( {REWIRED_PIN[0]} {REWIRED_PIN[1]} ) "
    text, found = re.subn(re.escape(pin.strip()) + r"\s", "", text)
    if found != 1:
        sys.exit(f"bad_inputs: no single pin {pin.strip()} in {final}")
    start = text.index("\nNETS")
    head = re.compile(r"\n\s*- " + re.escape(FOREIGN_TIE) + r" ").search(text, start)
    if not head:
        sys.exit(f"bad_inputs: no net {FOREIGN_TIE} in {final}")
    target.write_text(text[:head.end()] + pin + text[head.end():])
    print(f"  {REWIRED_PIN[0]}/{REWIRED_PIN[1]} moved to {FOREIGN_TIE}")


def chains_crossed(netlist, record, target):
    # Find the middle flop of each of the two chains
    chains = {}
    for line in record.read_text().splitlines():
        if not line.startswith("#"):
            chain, position, instance, _ = line.split("\t")
            chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", "")))
    middle = min(len(chains[chain]) for chain in CROSSED_CHAINS) // 2
    flops = [sorted(chains[chain])[middle][1] for chain in CROSSED_CHAINS]

    # Swap their scan inputs
    text = netlist.read_text()
    spans = []
    for flop in flops:
        block = re.search(r"\\" + re.escape(flop) + r"\s+\((.*?)\);", text, re.S)
        scan_in = block and re.search(r"\.SI\(\s*(\\\S+ |[^\s()]+)\s*\)", block.group(1))
        if not scan_in:
            sys.exit(f"bad_inputs: no SI pin on {flop} in {netlist}")
        spans.append((block.start(1) + scan_in.start(1), block.start(1) + scan_in.end(1), scan_in.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    target.write_text(text)
    print(f"  SI of {flops[0]} (chain {CROSSED_CHAINS[0]}) and {flops[1]} (chain {CROSSED_CHAINS[1]}), "
          f"position {middle}, swapped")


def ring_unreset(source, target):
    # Drop flit_valid from the reset branch, so the ring output register holds its power-up value in reset
    text = source.read_text()
    if text.count(RING_RESET[0]) != 1:
        sys.exit(f"bad_inputs: the reset of flit_valid not found in {source}")
    target.write_text(text.replace(*RING_RESET))
    print("  flit_valid left out of the reset branch")


def revision_back(source, target):
    # Give the revision wrapper the code of release 2.1
    text = source.read_text()
    fields = {match.group(2): int(match.group(3)) for match in REVISION_FIELD.finditer(text)}
    if len(REVISION_FIELD.findall(text)) != 2 or set(fields) != set(RELEASE_2_1_REVISION):
        sys.exit(f"bad_inputs: no single BASE and METAL value found in {source}")
    if fields == RELEASE_2_1_REVISION:
        sys.exit(f"bad_inputs: {source} already holds the code of release 2.1")
    target.write_text(REVISION_FIELD.sub(
        lambda match: f"{match.group(1)}{RELEASE_2_1_REVISION[match.group(2)]};", text))
    print(f"  base {fields['BASE']}, metal {fields['METAL']} turned into base {RELEASE_2_1_REVISION['BASE']}, "
          f"metal {RELEASE_2_1_REVISION['METAL']}")


def pin_moved(abstract, target):
    # Move one pin of the abstract a pin pitch east
    text = abstract.read_text()
    match = re.search(r"\n  PIN " + re.escape(MOVED_PIN) + r"\n.*?\n  END ", text, re.S)
    rect = match and re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(0))
    if not rect:
        sys.exit(f"bad_inputs: no pin {MOVED_PIN} in {abstract}")
    x_low, y_low, x_high, y_high = (float(value) for value in rect.groups())
    moved = f"RECT  {x_low + PIN_MOVE_UM:g} {y_low:g} {x_high + PIN_MOVE_UM:g} {y_high:g} ;"
    start = match.start(0) + rect.start(0)
    target.write_text(text[:start] + moved + text[start + len(rect.group(0)):])
    print(f"  {MOVED_PIN} moved {PIN_MOVE_UM} um east")


def clock_late(reports, target):
    """Copy the clock reports with the mean arrival of all clk registers at SS made later than the
    insertion check allows."""
    with open(target, "w") as out:
        for report in reports:
            for line in open(report):
                if line.startswith("insertion slow clk "):
                    head, mean = re.match(r"(.*all registers\s+\d+, mean\s+)([-\d.]+)( ps)$", line.rstrip()).group(1, 2)
                    line = f"{head}{float(mean) + LATE_CLOCK_PS:6.1f} ps\n"
                out.write(line)


def link_inputs(target, sources):
    """Link the unchanged inputs of the floorplan check into a build folder of its own."""
    for source in sources:
        fresh(target / source.parent.name / source.name).symlink_to(source.resolve())


def pins_swapped(placed, target):
    # Swap the places of two neighbouring north pins
    text = placed.read_text()
    spans = []
    for pin in SWAPPED_PINS:
        match = re.search(r"\n\s*- " + re.escape(pin) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) (\( \S+ \S+ \))", text)
        if not match:
            sys.exit(f"bad_inputs: no pin {pin} in {placed}")
        spans.append((match.start(1), match.end(1), match.group(1)))
    (first_start, first_end, first_place), (second_start, second_end, second_place) = sorted(spans)
    text = text[:first_start] + second_place + text[first_end:second_start] + first_place + text[second_end:]
    fresh(target / placed.parent.name / placed.name).write_text(text)
    print(f"  {SWAPPED_PINS[0]} and {SWAPPED_PINS[1]} swapped in place")


def macro_flipped(floorplan, target):
    # Mirror one bank in place, so that its pins face away from its channel
    text = floorplan.read_text()
    pattern = re.compile(r"(\n\s*- " + re.escape(FLIPPED_MACRO) + r" \S+ \+ FIXED \( \S+ \S+ \) )(N|FN) ;")
    match = pattern.search(text)
    if not match:
        sys.exit(f"bad_inputs: no macro {FLIPPED_MACRO} in {floorplan}")
    flipped = "FN" if match.group(2) == "N" else "N"
    text = text[:match.start(2)] + flipped + text[match.end(2):]
    fresh(target / floorplan.parent.name / floorplan.name).write_text(text)
    print(f"  {FLIPPED_MACRO} turned from {match.group(2)} to {flipped}")


def run_dropped(design, target):
    """Drop the last bench run from the 1.1 GHz grade's design file."""
    content = json.loads(need(design).read_text())
    content["bench"]["plusargs"].pop()
    target.write_text(json.dumps(content, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write a bad input for each check from the flow's latest outputs.")
    parser.add_argument("folder", nargs="?", default=WORK / "bad", help="folder for the bad inputs")
    options = parser.parse_args()
    folder = Path(options.folder)
    folder.mkdir(parents=True, exist_ok=True)

    final = need(FLOW_BUILD / "final" / f"{DESIGN}.def")
    sites = need(FLOW_BUILD / "slice" / "sites.tsv")
    record = need(FLOW_BUILD / "scan_stitch" / "chains.tsv")

    print(f"slvt_ratio: {folder / 'final_slvt.def'} from {final}")
    slvt_excess(final, fresh(folder / "final_slvt.def"))

    print(f"slice_sites: {folder / 'final_slice_moved.def'} from {final}")
    slice_moved(final, sites, fresh(folder / "final_slice_moved.def"))

    print(f"spares: {folder / 'final_spares_moved.def'} from {final}")
    group_moved(final, fresh(folder / "final_spares_moved.def"))

    print(f"spares: {folder / 'final_spares_rewired.def'} from {final}")
    input_rewired(final, fresh(folder / "final_spares_rewired.def"))

    stitched = need(FLOW_BUILD / "scan_stitch" / f"{DESIGN}.v")
    print(f"scan_shift: {folder / 'stitched_crossed.v'} from {stitched}")
    chains_crossed(stitched, record, fresh(folder / "stitched_crossed.v"))

    ring = ROOT / "rtl" / "cde_ring.sv"
    print(f"x_after_reset: {folder / 'rtl' / ring.name} from {ring}")
    ring_unreset(ring, fresh(folder / "rtl" / ring.name))

    wrapper = ROOT / "rtl" / "cde_revision.sv"
    print(f"revision: {folder / 'revision' / wrapper.name} from {wrapper}")
    revision_back(wrapper, fresh(folder / "revision" / wrapper.name))

    grade = ROOT / "design_1100.json"
    print(f"grades: {folder / grade.name} from {grade}")
    run_dropped(grade, fresh(folder / grade.name))

    floorplan = need(FLOW_BUILD / "pdn" / f"{DESIGN}.def")
    placed = need(FLOW_BUILD / "scan_stitch" / f"{DESIGN}.def")
    print(f"check_floorplan: {folder / 'flow_pins'} from {placed}")
    link_inputs(folder / "flow_pins", (floorplan, sites))
    pins_swapped(placed, folder / "flow_pins")

    print(f"check_floorplan: {folder / 'flow_macro'} from {floorplan}")
    link_inputs(folder / "flow_macro", (placed, sites))
    macro_flipped(floorplan, folder / "flow_macro")

    abstract = need(FLOW_BUILD / "views" / f"{DESIGN}.lef")
    print(f"abstract: {folder / 'cde_pin_moved.lef'} from {abstract}")
    pin_moved(abstract, fresh(folder / "cde_pin_moved.lef"))

    reports = [need(FLOW_BUILD / f"clock_report_{corner}.log") for corner in ("slow", "fast")]
    print(f"insertion: {folder / 'clock_report_late.log'} from {reports[0]} and {reports[1]}")
    clock_late(reports, fresh(folder / "clock_report_late.log"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
