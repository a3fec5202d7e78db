#!/usr/bin/env python3
# Clevedon-CDE floorplan and scan check

import argparse
import os
import re
import sys
from pathlib import Path

ORIENT_PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
# Pin side of each macro, as the floorplan table of the specification gives it
MACRO_PIN_SIDE = {"u_cap_x": "east", "u_cap_y": "west", "u_bank0": "east", "u_bank2": "east", "u_bank1": "west",
                  "u_bank3": "west", "u_pilot": "west"}
WEST_PORTS = ("clk", "rst_n", "ring_", "scan_")
# Orientations as the database names them and as DEF does
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"export (\w+) \??= (.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    platform = os.environ.get("PLATFORM_DIR") or settings["PLATFORM_DIR"].replace(
        "$(FLOW_HOME)", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    settings["PLATFORM_DIR"] = platform
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and words[:1] == ["DIRECTION"]:
                masters[name]["pins"][pin] = words[1]
    return masters


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for block in section.split(";")[1:]:
        match = re.match(r"\s*- (\S+) (\S+)", block)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\w+)", block)
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        components[match.group(1).replace("\\", "")] = (match.group(2), status, int(x) / scale, int(y) / scale, orient)
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for block in section.split(";")[1:]:
        match = re.search(r"- (\S+) .*?LAYER (\w+) .*?(?:FIXED|PLACED) \( (\S+) (\S+) \)", block, re.S)
        if match and "USE SIGNAL" in block:
            name, layer, x, y = match.groups()
            pins[name] = (layer, int(x) / scale, int(y) / scale)
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for block in section.split(";")[1:]:
        match = re.match(r"\s*- (\S+)", block)
        if match:
            ends = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
            nets[match.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in ends]
    return die, rows, components, pins, nets


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, what, passed, detail):
        print(f"{'ok  ' if passed else 'FAIL'} {what}: {detail}")
        self.failures += not passed


def macro_boxes(components, masters):
    boxes = {}
    for name, (master, status, x, y, orient) in components.items():
        if masters.get(master, {}).get("class") == "BLOCK":
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orient)
    return boxes


def trace_chain(chain, nets, components, masters):
    """Follow scan_in[chain] through SI and QN pins, buffers and inverters, to scan_out[chain]; return the flops in order."""
    pin_nets = {}
    for net, ends in nets.items():
        for end in ends:
            pin_nets[end] = net

    def reached(net):
        """Give the pins that a net reaches through buffers and inverters, which repair adds after placement."""
        pins = []
        for inst, pin in nets.get(net, []):
            if pin == "A" and components.get(inst, ("",))[0].startswith(("BUF", "INV")):
                pins += reached(pin_nets.get((inst, "Y")))
            else:
                pins.append((inst, pin))
        return pins

    order = []
    net = pin_nets.get(("PIN", f"scan_in[{chain}]"))
    while net is not None and len(order) <= len(components):
        pins = reached(net)
        if order and ("PIN", f"scan_out[{chain}]") in pins:
            return order, True
        loads = [inst for inst, pin in pins if pin == "SI"]
        if len(loads) != 1:
            break
        order.append(loads[0])
        net = pin_nets.get((loads[0], "QN"))
    return order, False


def slice_offsets(sites_path, components):
    """Give each slice register's distance from its site in um, |dx| + |dy|, or None where it is missing."""
    offsets = {}
    for line in Path(sites_path).read_text().splitlines():
        if line.startswith("#"):
            continue
        name, x, y, _ = line.split("\t")
        name = name.replace("\\", "")
        place = components.get(name)
        offsets[name] = None if place is None else abs(place[2] - float(x)) + abs(place[3] - float(y))
    return offsets


def spare_places(path):
    """Give the place and orientation of each spare cell as the spare stage wrote them, or nothing."""
    places = {}
    if not path.exists():
        return places
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            name, _, _, x, y, orient = line.split("\t")
            places[name] = (float(x), float(y), DEF_ORIENT.get(orient, orient))
    return places


def used_spares(path):
    """Give the instances of a metal change's record of used spares, by master."""
    used = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("#"):
            name, master, *_ = line.split("\t")
            used[name] = master
    return used


def check_slice_sites(result, sites_path, components):
    """Check that every slice register lies within 1 um of its site; return the names of those that don't."""
    offsets = slice_offsets(sites_path, components)
    moved = [name for name, offset in offsets.items() if offset is None or offset > 1.0]
    placed = [offset for offset in offsets.values() if offset is not None]
    result.check("slice registers within 1 um of their sites", bool(offsets) and not moved,
                 f"{len(offsets) - len(moved)} of {len(offsets)}, largest offset {max(placed, default=0):.3f} um")
    return moved


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan, the placement and the scan chains.")
    parser.add_argument("build", nargs="?", default="build/flow", help="build folder of the flow")
    parser.add_argument("--placed", help="placed or routed DEF to check in place of the scan stitch's")
    parser.add_argument("--used", help="a metal change's record of used spares, whose flops may stand on chains")
    options = parser.parse_args()
    build = Path(options.build)
    root = Path(__file__).resolve().parent
    settings = read_settings(root / "config.mk")
    platform = Path(settings["PLATFORM_DIR"])
    design = settings["DESIGN"]
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")]
    masters = read_lef(lefs)
    result = Checker()

    # Outline
    print(f"floorplan {build / 'pdn' / (design + '.def')}")
    die, rows, components, pins, nets = read_def(build / "pdn" / f"{design}.def")
    width, height = die[2] - die[0], die[3] - die[1]
    result.check("outline near 2:1, long edge north", 1.8 <= width / height <= 2.2,
                 f"die {width:.3f} x {height:.3f} um, ratio {width / height:.2f}")
    margin = float(settings["CORE_MARGIN"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    on_grid = all(abs(v / 0.054 - round(v / 0.054)) < 1e-3 for v in (core[2] - core[0], margin)) and \
        all(abs(v / 0.27 - round(v / 0.27)) < 1e-3 for v in (core[3] - core[1], margin))
    result.check("core on the site and row grid", on_grid,
                 f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um at {margin} um from the die edge")

    # Utilization at the floorplan: cells after scan swap, taps and macros over the core
    area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master, *_ in components.values())
    target = float(settings["TARGET_UTILIZATION"])
    utilization = 100 * area / core_area
    result.check(f"utilization near {target:.0f}% at the floorplan", abs(utilization - target) <= 3,
                 f"{utilization:.1f}% of {core_area:.0f} um2")

    # Macros face their logic across channels of 20 um or more, and rows keep out of their halos
    boxes = macro_boxes(components, masters)
    result.check("seven macros placed", len(boxes) == 7, ", ".join(sorted(boxes)))
    for name, (x0, y0, x1, y1, orient) in sorted(boxes.items()):
        side = ORIENT_PIN_SIDE.get(orient)
        if side == "west":
            edges = [b[2] for other, b in boxes.items() if other != name and b[2] <= x0 and b[1] < y1 and b[3] > y0]
            channel = x0 - max(edges + [core[0]])
        else:
            edges = [b[0] for other, b in boxes.items() if other != name and b[0] >= x1 and b[1] < y1 and b[3] > y0]
            channel = min(edges + [core[2]]) - x1
        wanted = MACRO_PIN_SIDE.get(name.split(".")[0])
        result.check(f"{name} pins face logic", side is not None and side == wanted and channel >= 20,
                     f"{orient}, pins {side}" + (f" where the floorplan has them {wanted}" if side != wanted else "")
                     + f", channel {channel:.1f} um")
    halo = float(settings["MACRO_HALO"])
    intrusions = [(row, name) for row in rows for name, (x0, y0, x1, y1, _) in boxes.items()
                  if row[0] < x1 + halo - 1e-3 and row[2] > x0 - halo + 1e-3
                  and row[1] < y1 + halo - 1e-3 and row[1] + 0.27 > y0 - halo + 1e-3]
    result.check(f"rows keep {halo} um from macros", not intrusions, f"{len(intrusions)} rows inside a halo")

    # Placed design
    placed = Path(options.placed) if options.placed else build / "scan_stitch" / f"{design}.def"
    print(f"placed {placed}")
    die, rows, components, pins, nets = read_def(placed)
    unplaced = [name for name, (master, status, *_) in components.items() if status not in ("PLACED", "FIXED", "FIRM")]
    result.check("every instance placed", not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced")
    boxes = macro_boxes(components, masters)
    overlaps = 0
    for name, (master, status, x, y, orient) in components.items():
        if name in boxes:
            continue
        width, height = masters[master]["size"]
        overlaps += any(x < x1 - 1e-3 and x + width > x0 + 1e-3 and y < y1 - 1e-3 and y + height > y0 + 1e-3
                        for x0, y0, x1, y1, _ in boxes.values())
    result.check("no cell on a macro", overlaps == 0, f"{overlaps} cells overlap a macro")

    # Slice registers stay at the sites that the slice placement wrote
    check_slice_sites(result, build / "slice" / "sites.tsv", components)

    # Pins: north in the neighbours' order on one layer at a fixed pitch, west in the upper band
    north = ["spec_valid", "spec_sof"] + [f"spec_data[{n}]" for n in range(256)]
    results = ["res_ready", "res_valid"] + [f"res_data[{n}]" for n in range(64)]
    pitch = float(settings["NORTH_PIN_PITCH"])
    for group, start in ((north, float(settings["SPECTRA_PIN_START"])), (results, float(settings["RESULT_PIN_START"]))):
        placed = [pins.get(name) for name in group]
        missing = [name for name, pin in zip(group, placed) if pin is None]
        steps = [b[1] - a[1] for a, b in zip(placed, placed[1:])] if not missing else [0]
        good = (not missing and all(p[0] == settings["NORTH_PIN_LAYER"] and abs(p[2] - die[3]) < 0.1 for p in placed)
                and all(abs(step - pitch) < 1e-3 for step in steps) and abs(placed[0][1] - start) < 1)
        result.check(f"north pins {group[0]} .. {group[-1]}", good,
                     f"{len(group) - len(missing)} on {settings['NORTH_PIN_LAYER']} from x {placed[0][1] if placed[0] else 0:.3f},"
                     f" steps {min(steps):.3f} .. {max(steps):.3f} um")
    west = [name for name in pins if name.startswith(WEST_PORTS) and name not in north + results]
    band = float(settings["WEST_PIN_BAND"])
    layers = settings["WEST_PIN_LAYERS"].split()
    good = [name for name in west if pins[name][0] in layers and pins[name][1] < 0.1
            and pins[name][2] >= die[3] - margin - band]
    result.check("west pins in the upper band", len(west) == 59 and len(good) == len(west),
                 f"{len(good)} of {len(west)} on {'/'.join(layers)} within {band} um of the top")
    result.check("every port on its side", len(pins) == len(north) + len(results) + len(west),
                 f"{len(pins)} ports")

    # Spare cells where the spare stage put them, and the revision code's ties fixed
    places = spare_places(build / "spares" / "spares.tsv")
    moved = [name for name, place in places.items()
             if name not in components or components[name][1] not in ("FIRM", "FIXED") or components[name][2:] != place]
    result.check("spare cells at their places", bool(places) and not moved,
                 f"{len(places) - len(moved)} of {len(places)}" + (f", first moved {moved[0]}" if moved else ""))
    ties = [name for name, (master, status, *_) in components.items()
            if name.startswith("u_ring.u_revision.") and master.startswith("TIE") and status == "FIXED"]
    result.check("revision code fixed", len(ties) == 16, f"{len(ties)} of 16 ties")

    # Scan chains: eight balanced on clk and one on ring_clk, covering every scan flop once, spares aside
    # A spare flop that a metal change used keeps its name and stands on a chain, as its record of used
    # spares lists it.
    spares = {name for name, (master, *_) in components.items() if master.startswith("SDFH") and name.startswith("spare_")}
    used = {name for name, master in used_spares(options.used).items() if master.startswith("SDFH")} if options.used else set()
    chains = [trace_chain(chain, nets, components, masters) for chain in range(9)]
    chained = {name for order, _ in chains for name in order} & spares
    detail = f"{len(spares)} spare flops, planned {settings['SPARE_FLOPS']}"
    if used:
        detail += f", {len(chained & used)} of {len(used)} used on chains ({', '.join(sorted(used))})"
    if chained - used:
        detail += f", {len(chained - used)} on a chain without a record of their use ({', '.join(sorted(chained - used))})"
    result.check("spare flops out of the chains", len(spares) == int(settings["SPARE_FLOPS"]) and chained == used, detail)
    flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")} - (spares - used)
    complete = [ok for _, ok in chains]
    lengths = [len(order) for order, _ in chains]
    result.check("nine chains from scan_in to scan_out", all(complete),
                 f"lengths {lengths}, complete {sum(complete)}")
    result.check("clk chains balanced", max(lengths[:8]) - min(lengths[:8]) <= 1,
                 f"{min(lengths[:8])} .. {max(lengths[:8])} flops")
    stitched = [name for order, _ in chains for name in order]
    result.check("every scan flop on one chain", len(stitched) == len(set(stitched)) and set(stitched) == flops,
                 f"{len(set(stitched))} of {len(flops)} scan flops")

    # Routing layers: signals on M1 to M7, M8 and M9 for supply only
    layer_number = lambda name: int(name[1:])
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    pin_layers = {pin[0] for pin in pins.values()}
    result.check("signal layers within M1 .. M7", 1 <= layer_number(low) <= layer_number(high) <= 7
                 and all(layer_number(layer) <= 7 for layer in pin_layers),
                 f"routing {low} .. {high}, pins on {', '.join(sorted(pin_layers))}")

    print(f"{result.failures} checks failed" if result.failures else "all checks passed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
