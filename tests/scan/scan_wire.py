#!/usr/bin/env python3
"""Scan wire of a level's chains: the Manhattan length from each scan input port to the
first flop of its chain, from each flop to the next, and from the last flop to the scan
output port, with flops at the centre of their placed outline and ports at their pins.

The chains' flops in shift order come from the scan flush's trace (--flops, lines
"CHAIN FLOP"), the places from the level's DEF. Chain N runs from scan_in[N] to
scan_out[N]. Prints one line a chain and the sum, and exits 1 on a flop or port that the
DEF does not hold.
"""
import argparse
import re
import sys


def read_def(path):
    units = 1000.0
    sizes = {}
    places = {}
    pins = {}
    section = None
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    pin_block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in pin_block.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        where = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and where:
            pins[name.group(1).replace("\\", "")] = (int(where.group(1)), int(where.group(2)))
    return units, places, pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for the flops' sizes")
    args = parser.parse_args()
    units, places, pins = read_def(args.def_path)
    sizes = read_lef_sizes(args.lef)
    chains = {}
    for line in open(args.flops):
        words = line.split()
        if len(words) == 2:
            chains.setdefault(int(words[0]), []).append(words[1])
    if not chains:
        print(f"FAIL no chains in {args.flops}")
        return 1

    def at_flop(name):
        if name not in places:
            raise KeyError(f"flop {name} not in {args.def_path}")
        master, x, y = places[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / units + width / 2, y / units + height / 2

    def at_pin(name):
        if name not in pins:
            raise KeyError(f"pin {name} not in {args.def_path}")
        x, y = pins[name]
        return x / units, y / units

    total = 0.0
    try:
        for chain in sorted(chains):
            points = [at_pin(f"scan_in[{chain}]")] + [at_flop(f) for f in chains[chain]] + [at_pin(f"scan_out[{chain}]")]
            length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            total += length
            print(f"WIRE chain {chain}: {len(chains[chain])} flops, {length:.0f} um")
    except KeyError as error:
        print(f"FAIL {error.args[0]}")
        return 1
    print(f"WIRE {len(chains)} chains, {total:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
