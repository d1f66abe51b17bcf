#!/usr/bin/env python3
"""Sign-off hold at every end behind a hold buffer that the ECO stage's trim took off.

The ECO log (--log) names each buffer it takes off with the end of the worst hold path
through it ("ECO holdN off, ... end END") and each one it puts back ("ECO round R: holdN
back, ..."). An end with at least one buffer still off is held to the floor (--floor, ps)
at the worst hold that sign-off's endpoint tables (--tsv, one per mode at FF) give it.
Prints one line an end and a verdict line, "TRIM N ends behind M buffers, worst S ps at END
(TABLE), floor F: PASS" or FAIL, and exits 1 on an end under the floor, an end that a table
does not hold, a log with no trim, or any file that can't be read.
"""
import argparse
import re
import sys

OFF = re.compile(r"^ECO (\S+) off, .* end (\S+)\s*$")
BACK = re.compile(r"^ECO round \d+: (\S+) back,")
TRIM = re.compile(r"^ECO (\d+) of (\d+) hold buffers on paths under")


def read_log(path):
    ends = {}
    back = set()
    trimmed = None
    with open(path) as log:
        for line in log:
            match = TRIM.match(line)
            if match:
                trimmed = int(match.group(1))
            match = OFF.match(line)
            if match:
                ends.setdefault(match.group(2), set()).add(match.group(1))
            match = BACK.match(line)
            if match:
                back.add(match.group(1))
    if trimmed is None:
        raise ValueError(f"{path}: no trim line")
    taken = sum(len(buffers) for buffers in ends.values())
    if taken != trimmed:
        raise ValueError(f"{path}: the trim takes off {trimmed} buffers, {taken} are named")
    unknown = back - set().union(*ends.values()) if ends else back
    if unknown:
        raise ValueError(f"{path}: {sorted(unknown)[0]} put back but never taken off")
    return {end: buffers - back for end, buffers in ends.items() if buffers - back}


def read_table(path):
    holds = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}: short hold row")
            slack = float(fields[4]) * 1000.0
            if fields[5] not in holds or slack < holds[fields[5]]:
                holds[fields[5]] = slack
    if not holds:
        raise ValueError(f"{path}: no hold rows")
    return holds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the ECO stage's log")
    parser.add_argument("--tsv", action="append", required=True, help="sign-off's endpoint table of a mode at FF")
    parser.add_argument("--floor", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        ends = read_log(args.log)
        tables = [(path, read_table(path)) for path in args.tsv]
    except (OSError, ValueError) as error:
        print(f"TRIM FAIL {error}")
        return 1
    if not ends:
        print(f"TRIM FAIL {args.log}: no end has a hold buffer taken off")
        return 1

    worst = None
    faults = []
    for end in sorted(ends):
        found = [(table[end], path) for path, table in tables if end in table]
        missing = [path for path, table in tables if end not in table]
        if missing:
            faults.append(f"{end} is not in {missing[0]}")
            continue
        slack, path = min(found)
        print(f"TRIM {end}: {slack:.1f} ps ({', '.join(sorted(ends[end]))} off)")
        if worst is None or slack < worst[0]:
            worst = (slack, end, path)
        if slack < args.floor:
            faults.append(f"{end} at {slack:.1f} ps")

    buffers = sum(len(buffers) for buffers in ends.values())
    if worst is None:
        print(f"TRIM FAIL no end found in the tables: {faults[0]}")
        return 1
    verdict = "FAIL" if faults else "PASS"
    print(f"TRIM {len(ends)} ends behind {buffers} buffers, worst {worst[0]:.1f} ps at {worst[1]} "
          f"({worst[2]}), floor {args.floor:g}: {verdict}")
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
