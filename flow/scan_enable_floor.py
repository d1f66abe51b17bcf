#!/usr/bin/env python3
"""Hold from the scan enable at FF against a floor.

The figure comes from sign-off's endpoint table of shift at FF (--tsv: the worst hold of
the scan enable pins whose worst path starts at the port), or from a line of flat timing
or of the hand-off timing (--log: "... scan enable hold SLACK at END" or "SCAN_ENABLE ...
hold SLACK at END"). Prints one line, "SCAN_ENABLE LABEL hold SLACK ps at END, floor F:
PASS" or FAIL, and exits 1 on a figure under the floor, or on any input that can't be
read or holds no figure.
"""
import argparse
import re
import sys


def from_tsv(path, port):
    worst = None
    count = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"] or len(fields) < 7:
                continue
            if fields[6] != port:
                continue
            slack = float(fields[4]) * 1000.0
            count += 1
            if worst is None or slack < worst[0]:
                worst = (slack, fields[5])
    if worst is None:
        raise ValueError(f"{path}: no hold end whose path starts at {port}")
    return worst[0], worst[1], count


def from_log(path):
    pattern = re.compile(r"scan.enable\b.*?\bhold (-?\d+(?:\.\d+)?) at (\S+)", re.IGNORECASE)
    found = None
    with open(path) as log:
        for line in log:
            match = pattern.search(line)
            if match:
                if found is not None:
                    raise ValueError(f"{path}: more than one scan enable figure")
                found = (float(match.group(1)), match.group(2), None)
    if found is None:
        raise ValueError(f"{path}: no scan enable figure")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--floor", type=float, required=True, help="ps")
    parser.add_argument("--port", default="scan_en")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--tsv")
    source.add_argument("--log")
    args = parser.parse_args()
    try:
        slack, end, count = from_tsv(args.tsv, args.port) if args.tsv else from_log(args.log)
    except (OSError, ValueError) as error:
        print(f"SCAN_ENABLE {args.label} FAIL {error}")
        return 1
    ends = f" ({count} ends)" if count is not None else ""
    verdict = "PASS" if slack >= args.floor else "FAIL"
    print(f"SCAN_ENABLE {args.label} hold {slack:.1f} ps at {end}{ends}, floor {args.floor:.1f}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
