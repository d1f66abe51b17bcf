#!/usr/bin/env python3
"""Threshold mix of the routed netlists against the SLVT bound.

Reads the lane's and the top's routed netlists (--lane and --top, Verilog as the router
writes it, with the modules named by --lane-module and --top-module) and counts their
standard cells by the threshold flavour at the end of the ASAP7 cell name: _R regular, _L
low and _SL super-low. Gates, flops, clock gates, tie cells and the buffers of the clock
tree and of every repair are counted alike. Macros (--macro, fakeram* and fakeregfile*)
are left out, and so are fill, tap and decap cells, should a netlist hold any. They carry
no logic and the router writes none of them into its netlists. In the routed DEF they hold
a smaller SLVT share than the logic cells do, so leaving them out is also the stricter
reading of the bound. The top's own count leaves out its lane instances, which are found
by their cell name, and the block's count adds the lane's cells once for each of them.

Prints a line that names the cells counted and left out, one line a level, "VT LEVEL: N
cells, R n (p%), L n (p%), SL n (p%), bound B%: PASS" or FAIL, and a verdict line. Exits 1
when the SLVT share of any level is above the bound (--bound, percent), and on an instance
whose cell has no flavour, a netlist without the module or without cells, a top without a
lane instance, or a file that can't be read.
"""
import argparse
import collections
import fnmatch
import re
import sys

FLAVOURS = ("R", "L", "SL")
FLAVOUR = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\S", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}


def read_modules(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except UnicodeDecodeError:
        raise ValueError(f"{path}: not a text file")
    modules = {}
    module = None
    head = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith(("//", "/*")):
            continue
        if token == "endmodule":
            if module is None or head:
                raise ValueError(f"{path}: endmodule outside a module or after an open statement")
            module = None
            continue
        if token != ";":
            if len(head) < 2:
                head.append(token)
            continue
        if not head:
            continue
        if head[0] == "module":
            if module is not None or len(head) < 2:
                raise ValueError(f"{path}: module {head[-1]} inside another or without a name")
            module = modules.setdefault(head[1], {})
        elif module is None:
            raise ValueError(f"{path}: '{' '.join(head)}' outside a module")
        elif head[0] not in DECLARATIONS:
            entry = module.setdefault(head[0], [0, head[1] if len(head) > 1 else "?"])
            entry[0] += 1
        head = []
    if module is not None:
        raise ValueError(f"{path}: module without endmodule")
    return modules


def module_cells(path, name):
    modules = read_modules(path)
    if name not in modules:
        held = f"it holds {', '.join(sorted(modules))}" if modules else "it holds none"
        raise ValueError(f"{path}: no module {name}, {held}")
    if not modules[name]:
        raise ValueError(f"{path}: module {name} holds no instance")
    return modules[name]


def tally(path, cells, macros, lane=None):
    counts = collections.Counter()
    unknown = []
    for cell, (count, instance) in sorted(cells.items()):
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
            counts["macro"] += count
            continue
        if cell == lane:
            counts["lane"] += count
            continue
        match = FLAVOUR.match(cell)
        if not match:
            unknown.append((cell, count, instance))
            continue
        counts["physical" if PHYSICAL.match(cell) else match.group(1)] += count
    if unknown:
        cell, count, instance = unknown[0]
        others = sum(count for _, count, _ in unknown) - 1
        more = f" ({others:,} more without one)" if others else ""
        raise ValueError(f"{path}: {instance} ({cell}) has no threshold flavour R, L or SL{more}")
    if not sum(counts[flavour] for flavour in FLAVOURS):
        raise ValueError(f"{path}: no standard cell")
    return counts


def level_line(label, counts, bound):
    cells = sum(counts[flavour] for flavour in FLAVOURS)
    shares = {flavour: 100.0 * counts[flavour] / cells for flavour in FLAVOURS}
    verdict = "FAIL" if shares["SL"] > bound else "PASS"
    mix = ", ".join(f"{flavour} {counts[flavour]:,} ({shares[flavour]:.1f}%)" for flavour in FLAVOURS)
    print(f"VT {label}: {cells:,} cells, {mix}, bound {bound:g}%: {verdict}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lane", required=True, help="the lane's routed netlist")
    parser.add_argument("--top", required=True, help="the top's routed netlist")
    parser.add_argument("--lane-module", default="ulfh_lane")
    parser.add_argument("--top-module", default="ulfh_top")
    parser.add_argument("--bound", type=float, default=25.0, help="highest SLVT share, percent")
    parser.add_argument("--macro", action="append", help="cell name pattern of a macro (default fakeram*, fakeregfile*)")
    args = parser.parse_args()
    macros = args.macro or ["fakeram*", "fakeregfile*"]

    try:
        lane = tally(args.lane, module_cells(args.lane, args.lane_module), macros)
        top = tally(args.top, module_cells(args.top, args.top_module), macros, args.lane_module)
    except (OSError, ValueError) as error:
        print(f"VT FAIL {error}")
        return 1
    if not top["lane"]:
        print(f"VT FAIL {args.top}: no instance of {args.lane_module}")
        return 1

    lanes = top["lane"]
    block = collections.Counter({flavour: top[flavour] + lanes * lane[flavour] for flavour in FLAVOURS})
    physical = lane["physical"] + top["physical"]
    print(f"VT counted: every logic, clock and buffer cell of the netlists. Left out: macros ({lane['macro']} in "
          f"{args.lane_module}, {top['macro']} in {args.top_module}), fill, tap and decap cells "
          f"({physical:,} in the netlists), and the {lanes} {args.lane_module} instances in "
          f"{args.top_module}'s own count")

    failed = []
    for label, counts in ((args.lane_module, lane), (args.top_module, top),
                          (f"block ({args.top_module} with {lanes} x {args.lane_module})", block)):
        if not level_line(label, counts, args.bound):
            failed.append(label.split()[0])
    if failed:
        print(f"VT SLVT share above {args.bound:g}% at {', '.join(failed)}: FAIL")
        return 1
    print(f"VT SLVT share within {args.bound:g}% at every level: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
