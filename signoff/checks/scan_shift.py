#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import sys
import time
from pathlib import Path

from common import FLOW_BUILD, ROOT, WORK, kit_models, simulate, verdict

sys.path.insert(0, str(ROOT / "flow"))
import check_floorplan  # noqa: E402

CHAINS = 9
MAX_CYCLES = 16384
REPORT_LIMIT = 5


def read_chains(path):
    """Give each chain's flop count and clock, and the spare flops that it lists, from a chain record."""
    lengths = [0] * CHAINS
    clocks = [""] * CHAINS
    spares = set()
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        chain, _, name, clock = line.split("\t")
        lengths[int(chain)] += 1
        clocks[int(chain)] = clock
        if name.startswith("spare_"):
            spares.add(name)
    return lengths, clocks, spares


def wired_spare_flops(text):
    """Give the spare flops of a netlist that have a pin off their group's tie, which a metal change has used."""
    wired = set()
    for match in re.finditer(r"^\s*SDFH\w+\s+(spare_([a-z]+\d+)_\w+)\s*\((.*?)\);", text, re.M | re.S):
        name, group, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", body))
        if any(pins.get(pin) != f"spare_{group}_low" for pin in ("CLK", "D", "SE", "SI")):
            wired.add(name)
    return wired


def chain_pattern(chain, length):
    """Give a chain's pattern: alternating bits, a walking one, a walking zero, then random bits."""
    draw = random.Random(chain + 1)
    bits = [index % 2 for index in range(64)]
    bits += [1] + [0] * 63
    bits += [0] + [1] * 63
    bits += [draw.getrandbits(1) for _ in range(max(0, length - len(bits)))]
    return bits


def best_lag(sent, seen, start, count):
    """Find the lag and polarity under which the output best follows the input, for a report."""
    best = None
    for lag in range(max(1, start - 64), start + 65):
        for inverted in (0, 1):
            matches = sum(1 for cycle in range(count)
                          if cycle + lag < len(seen) and seen[cycle + lag] == str(sent[cycle] ^ inverted))
            if best is None or matches > best[0]:
                best = (matches, lag, inverted)
    return best


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", help="netlist to simulate (default: the final one, else the stitched one)")
    parser.add_argument("--chains", default=FLOW_BUILD / "scan_stitch" / "chains.tsv",
                        help="chain record of the stitch, or of a metal change")
    options = parser.parse_args()
    began = time.time()

    # Pick the netlist and the record of the chains
    record = Path(options.chains)
    if not record.exists():
        return verdict("scan_shift", False, f"no stitch record {record}")
    if options.netlist:
        netlist = Path(options.netlist)
    else:
        final = FLOW_BUILD / "final" / "cde.v"
        stitched = FLOW_BUILD / "scan_stitch" / "cde.v"
        netlist = final if final.exists() and final.stat().st_mtime >= record.stat().st_mtime else stitched
    print(f"netlist {netlist}")
    print(f"chains  {record}")
    lengths, clocks, listed = read_chains(record)

    # Map LVT and SLVT cells onto the kit's RVT models, which have the same functions
    work = WORK / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)
    text = netlist.read_text()
    mapped = re.subn(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text)
    (work / "netlist.v").write_text(mapped[0])
    names = re.findall(r"^\s*SDFH\w+\s+(\S+)", text, re.M)
    spares = sum(name.startswith("spare_") for name in names)
    flops = len(names) - spares
    planned = int(check_floorplan.read_settings(ROOT / "flow" / "config.mk")["SPARE_FLOPS"])
    print(f"{mapped[1]} cell references mapped to RVT models, {flops} scan flops and {spares} spare flops in the netlist")
    if spares != planned:
        return verdict("scan_shift", False, f"the netlist has {spares} spare flops, planned {planned}")

    # Count the spare flops that a metal change wired as chain members
    # A used spare keeps its name, so it is told from a free one by its pins, and the record must chain it.
    wired = wired_spare_flops(text)
    if wired or listed:
        print(f"used spare flops: {', '.join(sorted(wired)) or 'none'} in the netlist, "
              f"{', '.join(sorted(listed)) or 'none'} in the record")
    if wired - listed:
        return verdict("scan_shift", False, f"spare flops off their ties and on no chain of the record: "
                                            f"{', '.join(sorted(wired - listed))}")
    if listed - wired:
        return verdict("scan_shift", False, f"the record chains spare flops that are still tied: "
                                            f"{', '.join(sorted(listed - wired))}")
    flops += len(wired)
    if flops != sum(lengths):
        return verdict("scan_shift", False, f"the record lists {sum(lengths)} flops, the netlist has {flops}")

    # Write one scan_in word per cycle, long enough for every pattern to come out of its chain
    longest = max(lengths)
    patterns = [chain_pattern(chain, longest) for chain in range(CHAINS)]
    cycles = 2 * longest + 8
    if cycles > MAX_CYCLES:
        return verdict("scan_shift", False, f"{cycles} cycles exceed the bench's {MAX_CYCLES}")
    stimulus = work / "stimulus.txt"
    with stimulus.open("w") as out:
        for cycle in range(cycles):
            bits = [patterns[chain][cycle] if cycle < longest else 0 for chain in range(CHAINS)]
            out.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")

    # Simulate the shift
    print(f"shifting {longest} pattern bits through each chain, {cycles} cycles of 10 ns with scan_en = 1")
    files = [ROOT / "signoff" / "checks" / "scan_shift_tb.sv", work / "netlist.v"]
    files += sorted((ROOT / "tb" / "macros").glob("*.sv")) + kit_models()
    status, lines = simulate("scan_shift_tb", files, [f"+stimulus={stimulus}", f"+cycles={cycles}"],
                             work / "simulation.log", lambda line: not line.startswith("SCAN"))
    seen = {}
    for line in lines:
        match = re.match(r"SCAN (\d+) ([01xXzZ]{9})$", line)
        if match:
            seen[int(match.group(1))] = match.group(2).lower()
    if status != 0 or len(seen) != cycles:
        return verdict("scan_shift", False, f"simulation ended with {status} after {len(seen)} of {cycles} cycles, "
                                            f"see {work / 'simulation.log'}")

    # Compare each chain's output with its input, delayed by the chain length and inverted at odd lengths
    # Every stage's QN drives the next SI, so an odd number of stages inverts the chain.
    failed = []
    for chain in range(CHAINS):
        length = lengths[chain]
        inverted = length % 2
        output = ["x"] + [seen[cycle][CHAINS - 1 - chain] for cycle in range(1, cycles + 1)]
        first_known = next((cycle for cycle in range(1, cycles + 1) if output[cycle] in "01"), None)
        wrong = [cycle for cycle in range(longest)
                 if output[cycle + length] != str(patterns[chain][cycle] ^ inverted)]
        print(f"chain {chain}: {length} flops on {clocks[chain]}, {'inverting' if inverted else 'not inverting'}, "
              f"first known bit at cycle {first_known}, {len(wrong)} of {longest} bits wrong")
        if wrong or first_known != length:
            failed.append(chain)
            for cycle in wrong[:REPORT_LIMIT]:
                print(f"  bit {cycle} in: {patterns[chain][cycle]}, expected {patterns[chain][cycle] ^ inverted} "
                      f"at cycle {cycle + length}, seen {output[cycle + length]}")
            matches, lag, flipped = best_lag(patterns[chain], output, length, longest - 64)
            print(f"  the output best follows the input after {lag} cycles, "
                  f"{'inverted' if flipped else 'not inverted'} ({matches} of {longest - 64} bits)")

    print(f"{time.time() - began:.1f} s")
    detail = f"{CHAINS - len(failed)} of {CHAINS} chains shift correctly"
    return verdict("scan_shift", not failed, detail)


if __name__ == "__main__":
    sys.exit(main())
