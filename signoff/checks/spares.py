#!/usr/bin/env python3
# Spare cells in the routed layout

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from common import FLOW_BUILD, ROOT, verdict

sys.path.insert(0, str(ROOT / "flow"))
import check_floorplan  # noqa: E402

# Cells of a group: name ({} numbered from 0), master, count in a grid group and in a control group
KINDS = (
    ("sdfh{}", "SDFHx1", 1, 2),
    ("xor{}", "XOR2x2", 1, 4),
    ("xnor{}", "XNOR2x2", 1, 4),
    ("nand{}", "NAND2x1", 2, 3),
    ("nor{}", "NOR2x1", 2, 3),
    ("ao22", "AO22x1", 1, 1),
    ("oa21", "OA21x2", 1, 1),
    ("ao32", "AO32x1", 0, 1),
    ("ao211", "AO211x2", 0, 1),
    ("inv{}", "INVx1", 1, 2),
    ("buf4", "BUFx4", 1, 1),
    ("tielo", "TIELOx1", 1, 1),
    ("tiehi", "TIEHIx1", 1, 1),
)
SUFFIX = "_ASAP7_75t_L"
GRID_COLUMNS = 8
GRID_ROWS = 6
# Control units: group prefix, name prefix of the unit's cells, exclusive region
UNITS = {
    "seq": ("u_seq", None),
    "ring": ("u_ring", "ring"),
    "result": ("u_result", "peak_result"),
    "peak": ("u_peak", "peak_result"),
    "strip": ("u_strip", None),
}
REACH_LIMIT_UM = 30.0
CAPACITY_REACH_UM = 25.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REPORT_LIMIT = 5


class Checks(check_floorplan.Checker):
    def __init__(self):
        super().__init__()
        self.count = 0
        self.failed = []

    def check(self, what, passed, detail):
        super().check(what, passed, detail)
        self.count += 1
        if not passed:
            self.failed.append(what)


def planned():
    """Give every planned spare cell's name with its master and group, and the groups by kind of group."""
    groups = {f"grid{column}{row}": "grid" for column in range(GRID_COLUMNS) for row in range(GRID_ROWS)}
    groups.update({f"{unit}{index}": "control" for unit in UNITS for index in range(2)})
    cells = {}
    for group, kind in groups.items():
        for name, master, grid, control in KINDS:
            for index in range(grid if kind == "grid" else control):
                cells[f"spare_{group}_{name.format(index)}"] = (master + SUFFIX, group)
    return cells, groups


def read_regions(path):
    """Give each region's box in um and each group's members, from the REGIONS and GROUPS of a DEF."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    regions = {}
    members = {}
    if "\nREGIONS" in text:
        section = text[text.index("\nREGIONS"):text.index("END REGIONS")]
        for match in re.finditer(r"- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section):
            regions[match.group(1)] = tuple(int(value) / scale for value in match.groups()[1:])
    if "\nGROUPS" in text:
        section = text[text.index("\nGROUPS"):text.index("END GROUPS")]
        for block in section.split(";")[1:]:
            words = block.split()
            if words[:1] == ["-"]:
                names = []
                for word in words[2:]:
                    if word == "+":
                        break
                    names.append(word.replace("\\", ""))
                members[words[1]] = set(names)
    return regions, members


def read_netlist(path):
    """Give the master and pin connections of every spare instance in a Verilog netlist."""
    instances = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(spare_\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", match.group(3)))
        instances[match.group(2)] = (match.group(1), pins)
    return instances


def read_used(path):
    """Give each used spare's master, label and nets by pin, from a metal change's record."""
    used = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, master, label, pin, net = line.split("\t")
        entry = used.setdefault(name, (master, label, {}))
        entry[2][pin] = None if net == "-" else net
    return used


def plain(net):
    """Give a net's name without the escapes of DEF and Verilog, so that both can be compared."""
    return None if net is None else net.replace("\\", "")


def box_of(place, masters):
    master, _, x, y, orient = place
    width, height = masters[master]["size"]
    return x, y, x + width, y + height


def centre(boxes):
    return (sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes), sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes))


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a routed layout.")
    parser.add_argument("def_file", nargs="?", default=FLOW_BUILD / "final" / "cde.def", help="routed DEF")
    parser.add_argument("--netlist", default=FLOW_BUILD / "final" / "cde.v", help="netlist of the same layout")
    parser.add_argument("--used", help="a metal change's record of the spares that it used")
    options = parser.parse_args()
    began = time.time()

    path, netlist = Path(options.def_file), Path(options.netlist)
    for needed in (path, netlist) + ((Path(options.used),) if options.used else ()):
        if not needed.exists():
            return verdict("spares", False, f"no {needed}")
    print(f"layout  {path}")
    print(f"netlist {netlist}")
    used = read_used(options.used) if options.used else {}
    if options.used:
        print(f"used    {options.used}")
    settings = check_floorplan.read_settings(ROOT / "flow" / "config.mk")
    platform = Path(settings["PLATFORM_DIR"])
    masters = check_floorplan.read_lef([platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
                                       + [platform / "lef" / f"{macro}.lef" for macro in
                                          ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")])
    _, _, components, _, nets = check_floorplan.read_def(path)
    regions, members = read_regions(path)
    cells, groups = planned()
    result = Checks()

    # Count every kind in every group against the plan
    found = {name: place for name, place in components.items() if name.startswith("spare_")}
    missing = sorted(name for name in cells if name not in found)
    wrong = sorted(name for name in cells if name in found and found[name][0] != cells[name][0])
    extra = sorted(name for name in found if name not in cells)
    by_kind = Counter(place[0].removesuffix(SUFFIX) for place in found.values())
    print("spare cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    by_unit = Counter(cells[name][1].rstrip("01") for name in found if name in cells and groups[cells[name][1]] == "control")
    print("control group cells by unit: " + ", ".join(f"{unit} {by_unit[unit]}" for unit in UNITS))
    problems = [f"{name} missing" for name in missing] + [f"{name} is {found[name][0]}" for name in wrong] + \
        [f"{name} is not planned" for name in extra]
    for problem in problems[:REPORT_LIMIT]:
        print(f"  {problem}")
    result.check("spare cells as planned", not problems,
                 f"{len(found)} found, {len(cells)} planned in {len(groups)} groups; {len(missing)} missing, "
                 f"{len(wrong)} of another master, {len(extra)} not planned")

    # Find the nets on each pin
    pin_net = {}
    for net, ends in nets.items():
        for end in ends:
            pin_net[end] = net
    directions = {name: masters[place[0]]["pins"] for name, place in found.items() if place[0] in masters}
    tie_nets = {}
    for group in groups:
        for tie, pin in ((f"spare_{group}_tielo", "L"), (f"spare_{group}_tiehi", "H")):
            tie_nets[(group, tie[-2:])] = pin_net.get((tie, pin))

    # Used spares on the nets that the change's record gives, each with at least one pin off its tie
    if options.used:
        written = read_netlist(netlist)
        mismatches = []
        for name, (master, label, recorded) in sorted(used.items()):
            nets_by_pin = " ".join(f"{pin} {net or '-'}" for pin, net in recorded.items())
            print(f"used {name} ({master.removesuffix(SUFFIX)}, {label}): {nets_by_pin}")
            if name not in cells or name not in found or found[name][0] != master:
                mismatches.append(f"{name} is no planned spare {master} of the layout")
                continue
            if written.get(name, ("",))[0] != master:
                mismatches.append(f"{name} ({master}) is not in the netlist")
                continue
            low = f"spare_{cells[name][1]}_low"
            pins = {pin for pin in directions.get(name, {}) if pin not in ("VDD", "VSS")}
            if set(recorded) != pins:
                mismatches.append(f"{name} has pins {sorted(pins)}, the record {sorted(recorded)}")
            for pin in sorted(pins & set(recorded)):
                in_layout, in_netlist = pin_net.get((name, pin)), written[name][1].get(pin) or None
                if plain(in_layout) != plain(recorded[pin]) or plain(in_netlist) != plain(recorded[pin]):
                    mismatches.append(f"{name}/{pin} on {in_layout} in the layout and {in_netlist} in the netlist, "
                                      f"{recorded[pin]} in the record")
            if all(pin_net.get((name, pin)) in (low, None) for pin in pins):
                mismatches.append(f"{name} is recorded as used and is still on its tie")
        for problem in mismatches[:REPORT_LIMIT]:
            print(f"  {problem}")
        result.check("used spares as recorded", used and not mismatches,
                     f"{len(used)} used spares, {len(mismatches)} differences from the layout and netlist")

    # Every input on its own group's TIELO, every output open, and no other cell on the ties
    inputs = 0
    off_tie = []
    driven = []
    for name, pins in directions.items():
        if name not in cells or name in used:
            continue
        group = cells[name][1]
        low = tie_nets[(group, "lo")]
        for pin, direction in pins.items():
            if pin in ("VDD", "VSS"):
                continue
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                inputs += 1
                if net is None or net != low:
                    off_tie.append(f"{name}/{pin} on {net}")
            elif direction == "OUTPUT" and not name.endswith(("_tielo", "_tiehi")):
                if net is not None and len(nets[net]) > 1:
                    driven.append(f"{name}/{pin} drives {net}")
    strangers = []
    for (group, side), net in tie_nets.items():
        if net is None:
            if f"spare_{group}_tie{side}" in found:
                strangers.append(f"spare_{group}_tie{side} drives no net")
            continue
        if net != f"spare_{group}_{'low' if side == 'lo' else 'high'}":
            strangers.append(f"spare_{group}_tie{side} drives {net}")
        strangers += [f"{inst}/{pin} on {net}" for inst, pin in nets[net]
                      if not inst.startswith(f"spare_{group}_")]
    for problem in (off_tie + strangers)[:REPORT_LIMIT]:
        print(f"  {problem}")
    result.check("inputs on their own ties", inputs > 0 and not off_tie and not strangers,
                 f"{inputs - len(off_tie)} of {inputs} inputs on their group's TIELO, "
                 f"{len(strangers)} other pins or nets on the ties")
    for problem in driven[:REPORT_LIMIT]:
        print(f"  {problem}")
    result.check("outputs open", not driven, f"{len(driven)} spare outputs drive a net")

    # The netlist holds the same spares, wired alike
    written = read_netlist(netlist)
    differences = []
    for name, (master, pins) in written.items():
        if name not in found or found[name][0] != master:
            differences.append(f"{name} ({master}) differs from the layout")
            continue
        if name in used:
            continue
        group = cells[name][1] if name in cells else None
        for pin, direction in directions.get(name, {}).items():
            net = pins.get(pin) or None
            if direction == "INPUT" and net != f"spare_{group}_low":
                differences.append(f"{name}/{pin} on {net} in the netlist")
            elif direction == "OUTPUT" and not name.endswith(("_tielo", "_tiehi")) and net is not None:
                differences.append(f"{name}/{pin} on {net} in the netlist")
    differences += [f"{name} missing from the netlist" for name in found if name not in written]
    for problem in differences[:REPORT_LIMIT]:
        print(f"  {problem}")
    result.check("netlist as the layout", written and not differences,
                 f"{len(written)} spares in the netlist, {len(differences)} differences")

    # Every control group inside its unit, and inside the unit's region where it has one
    boxes = defaultdict(list)
    for name, place in found.items():
        if name in cells and place[0] in masters:
            boxes[cells[name][1]].append(box_of(place, masters))
    outside = []
    for unit, (prefix, region) in UNITS.items():
        own = [box_of(place, masters) for name, place in components.items()
               if name.startswith(prefix + ".") and place[0] in masters]
        if not own:
            outside.append(f"{unit}: no cells named {prefix}.*")
            continue
        limits = [(min(b[0] for b in own), min(b[1] for b in own), max(b[2] for b in own), max(b[3] for b in own))]
        if region:
            limits.append(regions.get(region, (0, 0, 0, 0)))
        for index in range(2):
            group = f"{unit}{index}"
            cell_boxes = boxes.get(group, [])
            escaped = sum(1 for b in cell_boxes for x0, y0, x1, y1 in limits
                          if b[0] < x0 - 1e-3 or b[1] < y0 - 1e-3 or b[2] > x1 + 1e-3 or b[3] > y1 + 1e-3)
            strays = [name for name in found if name in cells and cells[name][1] == group
                      and region and name not in members.get(region, set())]
            if cell_boxes:
                x, y = centre(cell_boxes)
                where = f"at {x:.1f}, {y:.1f} um"
            else:
                where = "not placed"
            print(f"{group:8} {where}, {len(cell_boxes)} cells, unit {prefix} in x {limits[0][0]:.1f} .. {limits[0][2]:.1f}, "
                  f"y {limits[0][1]:.1f} .. {limits[0][3]:.1f} um" + (f", region {region}" if region else ""))
            if not cell_boxes or escaped or strays:
                outside.append(f"{group}: {escaped} cells outside {prefix} or its region, {len(strays)} not in its group")
    for problem in outside[:REPORT_LIMIT]:
        print(f"  {problem}")
    result.check("control groups in their units", not outside, f"{10 - len(outside)} of 10 groups")

    # Reach: the farthest standard cell from its nearest group
    centres = {group: centre(group_boxes) for group, group_boxes in boxes.items()}
    farthest = (0.0, None, None)
    counted = 0
    for name, place in components.items():
        master = place[0]
        if name.startswith("spare_") or master.startswith(PHYSICAL) or masters.get(master, {}).get("class") != "CORE":
            continue
        x0, y0, x1, y1 = box_of(place, masters)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items()) \
            if centres else (float("inf"), None)
        counted += 1
        if distance > farthest[0]:
            farthest = (distance, name, group)
    reach, cell, group = farthest
    print(f"reach: {counted} cells, farthest {cell} at {reach:.1f} um from {group}")
    result.check(f"reach within {REACH_LIMIT_UM:.0f} um", counted > 0 and reach <= REACH_LIMIT_UM,
                 f"{reach:.1f} um ({cell}, nearest group {group})")

    # Capacity of each control unit: its own groups and the grid groups within reach of them, ties aside
    # Used spares no longer count, so after a metal change this is what the unit has left.
    kinds = [(name.format(""), master + SUFFIX) for name, master, _, _ in KINDS if not name.startswith("tie")]
    print("capacity, in cells by kind: " + " ".join(name for name, _ in kinds))
    for unit in UNITS:
        own = [f"{unit}{index}" for index in range(2) if f"{unit}{index}" in centres]
        near = sorted(group for group, kind in groups.items() if kind == "grid" and group in centres and any(
            abs(centres[group][0] - centres[mine][0]) + abs(centres[group][1] - centres[mine][1]) <= CAPACITY_REACH_UM
            for mine in own))
        within = [name for name in found if name in cells and cells[name][1] in own + near]
        masters_in = Counter(found[name][0] for name in within if name not in used)
        print(f"capacity {unit:7} {len(near)} grid groups ({', '.join(near) or 'none'}): "
              + " ".join(f"{name} {masters_in[master]}" for name, master in kinds))
        taken = Counter(found[name][0] for name in within if name in used)
        if taken:
            print(f"used     {unit:7} " + " ".join(f"{name} {taken[master]}" for name, master in kinds if taken[master]))

    print(f"{time.time() - began:.1f} s")
    if result.failures:
        return verdict("spares", False, f"{result.failures} of {result.count} checks failed: {', '.join(result.failed)}")
    return verdict("spares", True, f"{len(found)} spare cells in {len(boxes)} groups, reach {reach:.1f} um, "
                                   f"limit {REACH_LIMIT_UM:.0f} um")


if __name__ == "__main__":
    sys.exit(main())
