#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
FLOP_DATA_PINS = {"D"}
ROOTS = ("clk", "ring_clk")
PLANNED_UNITS = ("u_strip", "u_peak", "u_result")


def cell_kind(cell, macros):
    if cell in macros:
        return "macro"
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if base.startswith("ICG"):
        return "gate"
    if re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", base):
        return "flop"
    if re.match(r"(BUF|INV|HB)", base):
        return "buffer"
    return "logic"


def read_instances(name):
    rows = {}
    with open(name) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                     float(row["leakage_w"]), float(row["total_w"]))
    return rows


def read_netlist(name):
    """Return {instance: (cell, {pin: net})}, with escaped names unescaped."""
    text = open(name).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    for statement in text.split(";"):
        match = pattern.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)):
            if net:
                pins[pin] = net.lstrip("\\").strip()
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


def unit_of(instance):
    if "." in instance:
        return instance.split(".")[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="/var/cache/cde-release/signoff/cde")
    parser.add_argument("--limits", default="signoff/cde.limits.toml")
    parser.add_argument("--shares", default="build/power/shares.tsv")
    arguments = parser.parse_args()

    # Read the inputs
    print(f"reading {arguments.signoff}/power/instances.tsv", file=sys.stderr)
    power = read_instances(f"{arguments.signoff}/power/instances.tsv")
    print(f"reading {arguments.signoff}/layout/final.v", file=sys.stderr)
    netlist = read_netlist(f"{arguments.signoff}/layout/final.v")
    report = json.load(open(f"{arguments.signoff}/report.json"))["figures"]
    with open(arguments.limits, "rb") as limits:
        sheet_mw = tomllib.load(limits)["power"]["macro_mw"]
    macros = set(sheet_mw)
    missing = [name for name in power if power[name][4] > 0 and name not in netlist]
    if missing:
        sys.exit(f"breakdown: FAIL ({len(missing)} instances with power are not in the netlist, {missing[0]})")

    # Index the nets
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    # Trace the clock trees from the clock ports through buffers, inverters and gates
    tree = {}
    sinks = collections.defaultdict(list)
    frontier = [(root, root, None) for root in ROOTS]
    seen = set()
    while frontier:
        net, root, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins = netlist[name]
            kind = cell_kind(cell, macros)
            if kind in ("buffer", "gate") and pin in ("A", "CLK"):
                tree[name] = (root, gate, kind)
                output = pins.get("Y") or pins.get("GCLK")
                frontier.append((output, root, name if kind == "gate" else gate))
            elif (kind == "flop" and pin == "CLK") or (kind == "macro" and pin in MACRO_CLOCK_PINS):
                sinks[driver.get(net, net)].append(name)
            else:
                sys.exit(f"breakdown: FAIL (clock net {net} reaches {name} pin {pin})")

    # Classify every instance
    def classify(name):
        cell = power[name][0]
        kind = cell_kind(cell, macros)
        if kind == "macro":
            return "SRAM Liberty"
        if kind == "flop":
            return "Flops"
        if kind == "gate":
            return "Clock gates"
        if name in tree:
            return "Clock tree"
        return "Other logic"

    classes = collections.defaultdict(float)
    counts = collections.Counter()
    for name, row in power.items():
        if row[4] == 0 and cell_kind(row[0], macros) == "logic":
            continue
        classes[classify(name)] += row[4] * 1e3
        counts[classify(name)] += 1
    for name, row in power.items():
        if row[0] in macros:
            classes["SRAM sheet"] += sheet_mw[row[0]]
            counts["SRAM sheet"] += 1
    total = sum(classes.values())

    # Attribute unnamed logic to the unit of the nearest register it feeds, else that it is fed by
    owner = {name: unit_of(name) for name in netlist if unit_of(name)}
    for name in tree:
        if tree[name][2] == "buffer":
            owner[name] = "clock tree"
    hold = re.compile(r"hold\d+$")
    repair = re.compile(r"(rebuffer|load_slew|split|wire)\d+$")
    ports = re.compile(r"(input|output)\d+$")
    for name in netlist:
        if name in owner:
            continue
        if hold.match(name):
            owner[name] = "hold buffers"
        elif repair.match(name):
            owner[name] = "repair buffers"
        elif ports.match(name):
            owner[name] = "port buffers"
    level = [name for name in netlist if unit_of(name)]
    while level:
        following = []
        for name in level:
            cell, pins = netlist[name]
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or cell_kind(cell, macros) == "flop" and pin not in FLOP_DATA_PINS:
                    continue
                source = driver.get(net)
                if source and source not in owner:
                    owner[source] = owner[name]
                    following.append(source)
        level = following
    level = [name for name in netlist if unit_of(name)]
    while level:
        following = []
        for name in level:
            cell, pins = netlist[name]
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for load, _ in loads[net]:
                    if load not in owner:
                        owner[load] = owner[name]
                        following.append(load)
        level = following

    # Sum each unit by class
    columns = ("Flops", "Clock gates", "Logic", "Named logic", "SRAM Liberty", "SRAM sheet")
    units = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    attributed = 0.0
    for name, row in power.items():
        kind = classify(name)
        unit = owner.get(name, "unattributed")
        if kind == "Other logic":
            column = "Named logic" if unit_of(name) else "Logic"
            if not unit_of(name) and unit not in ("hold buffers", "repair buffers", "port buffers", "unattributed"):
                attributed += row[4] * 1e3
        elif kind == "Clock tree":
            column = "Logic"
        else:
            column = kind
        units[unit][column] += row[4] * 1e3
        if row[0] in macros:
            units[unit]["SRAM sheet"] += sheet_mw[row[0]]

    # Share the leaf buffers of the tree among the units of their flops
    leaf = collections.defaultdict(float)
    sink_gate = {}
    for buffer, loaded in sinks.items():
        if buffer not in tree:
            continue
        gate = buffer if tree[buffer][2] == "gate" else tree[buffer][1]
        for sink in loaded:
            sink_gate[sink] = gate
            if tree[buffer][2] == "buffer":
                leaf[(unit_of(sink), gate)] += power[buffer][4] * 1e3 / len(loaded)

    # Print the class table
    source = "tests/power/breakdown.py"
    print(f"Release power by class ({source})\n")
    rule = "=" * 16 + " " + "=" * 7 + " " + "=" * 7 + " " + "=" * 6
    print(rule)
    print(f"{'Class':16} {'Cells':>7} {'mW':>7} {'Share':>6}")
    print(rule)
    for name in ("SRAM Liberty", "SRAM sheet", "Flops", "Clock gates", "Clock tree", "Other logic"):
        print(f"{name:16} {counts[name]:7d} {classes[name]:7.2f} {100 * classes[name] / total:5.1f}%")
    print(rule)
    print(f"{'Total':16} {'':7} {total:7.2f} {'':6}")
    print(rule)
    print(f"\nSign-off power_mw {report['power_mw']:.2f}, difference {total - report['power_mw']:+.4f} mW")
    print(f"Clock tree: {sum(1 for t in tree.values() if t[2] == 'buffer')} buffers and inverters,"
          f" {sum(1 for t in tree.values() if t[2] == 'gate')} gates traced from {', '.join(ROOTS)}")
    names = [name for name in tree if tree[name][2] == "buffer"]
    unusual = [name for name in names if not re.match(r"(clkbuf_|macro_clock_buffer_)", name)]
    print(f"Tree cells without a clock tree name: {len(unusual)} {' '.join(unusual[:5])}")
    print(f"Unnamed logic attributed to units through the netlist: {attributed:.2f} mW")

    # Print the unit table
    print(f"\nRelease power by unit ({source})\n")
    rule = " ".join(["=" * 18] + ["=" * 7] * 6)
    print(rule)
    print(f"{'Unit':18} {'Flops':>7} {'Gates':>7} {'Logic':>7} {'Macro':>7} {'Sheet':>7} {'Total':>7}")
    print(rule)
    order = sorted(units, key=lambda unit: (unit in ("clock tree", "hold buffers", "repair buffers", "port buffers",
                                                       "unattributed"), unit))
    for unit in order:
        row = units[unit]
        logic = row["Logic"] + row["Named logic"]
        total_unit = sum(row.values())
        if total_unit < 5e-4:
            continue
        print(f"{unit:18} {row['Flops']:7.2f} {row['Clock gates']:7.3f} {logic:7.2f} "
              f"{row['SRAM Liberty']:7.2f} {row['SRAM sheet']:7.2f} {total_unit:7.2f}")
    print(rule)

    # Expected savings from the shares of the workload run
    try:
        shares = dict(line.split("\t") for line in open(arguments.shares).read().splitlines())
    except OSError:
        sys.exit(f"breakdown: FAIL (no {arguments.shares}, run make power-shares first)")
    cycles = int(shares.pop("cycles"))
    period_ns = report["period_clk_ns"]
    energy = {}
    for index, macro in enumerate(sorted(macros, key=lambda m: ["fakeram_256x128", "fakeram_256x64",
                                                                "fakeregfile_64x64"].index(m))):
        text = open(f"{arguments.signoff}/power/macro{index}.lib").read()
        assert f"library({macro})" in text
        clock = re.search(r"pin\((r?clk)\)\s*\{.*?rise_power\(\w+\)\s*\{[^}]*values\s*\(\"([\d.]+)",
                          text, re.S)
        energy[macro] = float(clock.group(2))
    print(f"\nClock pin energy per transition (pJ): " +
          ", ".join(f"{m} {e}" for m, e in sorted(energy.items())))
    print(f"\nExpected savings over {cycles} cycles ({source})\n")
    rule = "=" * 24 + " " + "=" * 6 + " " + "=" * 7 + " " + "=" * 7 + " " + "=" * 7 + " " + "=" * 7
    print(rule)
    print(f"{'Change':24} {'Busy':>6} {'Flops':>7} {'Leaves':>7} {'Clock':>7} {'Saved':>7}")
    print(rule)
    saved_total = 0.0
    for macro_unit in ("u_cap_x", "u_cap_y", "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_pilot"):
        busy = int(shares[macro_unit]) / cycles
        cell = power[f"{macro_unit}.u_macro"][0]
        clock_mw = 2 * energy[cell] / period_ns
        saved = clock_mw * (1 - busy)
        saved_total += saved
        print(f"{macro_unit + ' clock':24} {100 * busy:5.1f}% {'':7} {'':7} {clock_mw:7.3f} {saved:7.3f}")
    flop_internal = collections.defaultdict(list)
    for name, row in power.items():
        if classify(name) == "Flops" and not sink_gate.get(name):
            flop_internal[unit_of(name)].append(row[1] * 1e3)
    for unit in PLANNED_UNITS:
        busy = int(shares[unit]) / cycles
        flops = sum(flop_internal[unit])
        leaves = leaf[(unit, None)]
        saved = (flops + leaves) * (1 - busy)
        saved_total += saved
        print(f"{unit + ' gate':24} {100 * busy:5.1f}% {flops:7.3f} {leaves:7.3f} {flops + leaves:7.3f} "
              f"{saved:7.3f}")
    print(rule)
    print(f"{'Total':24} {'':6} {'':7} {'':7} {'':7} {saved_total:7.3f}")
    print(rule)
    print(f"\nExpected power {report['power_mw']:.2f} - {saved_total:.2f} = {report['power_mw'] - saved_total:.2f} mW")

    # Flop internal power per flop, as a check that idle flops spend it on the clock
    print("\nFlop internal power per flop on the ungated clock (uW): " + ", ".join(
        f"{unit} {1e3 * sum(values) / len(values):.3f} ({len(values)})"
        for unit, values in sorted(flop_internal.items(), key=lambda item: str(item[0])) if values))
    below = collections.Counter(gate for gate in sink_gate.values() if gate)
    print("Sinks below the release's gates: " + ", ".join(f"{gate} {count}" for gate, count in sorted(below.items())))
    print(f"Leaf buffers shared out: {sum(leaf.values()):.3f} mW")


if __name__ == "__main__":
    main()
