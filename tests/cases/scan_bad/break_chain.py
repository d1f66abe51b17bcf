import argparse
import re
import sys

FLOP = re.compile(r"^ (SDFH\w+) (\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def flops(text):
    found = []
    for match in FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if "[" not in pins.get("SI", "[") and "[" not in pins.get("QN", "["):
            found.append((match, pins))
    return found


def set_input(text, match, net):
    body = re.sub(r"\.SI\([^()]*\)", f".SI({net})", match.group(0))
    return text[: match.start()] + body + text[match.end():]


# NETLIST FAULTS
# The flop picked is the middle one of those linked by plain nets, so each run of the
# same netlist breaks the same place.
def cut(text):
    linked = flops(text)
    match, pins = linked[len(linked) // 2]
    print(f"cut: {match.group(2)} loses its scan input {pins['SI']}", file=sys.stderr)
    return set_input(text, match, "")


def bypass(text):
    linked = flops(text)
    by_input = {pins["SI"]: (match, pins) for match, pins in linked}
    for match, pins in linked[len(linked) // 2:]:
        if pins["QN"] in by_input:
            after, _ = by_input[pins["QN"]]
            print(f"bypass: {after.group(2)} takes {pins['SI']}, skipping {match.group(2)}", file=sys.stderr)
            return set_input(text, after, pins["SI"])
    sys.exit("bypass: no two flops linked by a plain net")


# REPORT FAULTS
def change_report(text, chain, column, change):
    lines = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words and words[0] == str(chain):
            words[column] = str(int(words[column]) + change)
            line = " ".join(words) + "\n"
        lines.append(line)
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut", "bypass", "invert", "shorten"])
    args = parser.parse_args()
    text = sys.stdin.read()
    if args.fault == "cut":
        text = cut(text)
    elif args.fault == "bypass":
        text = bypass(text)
    elif args.fault == "invert":
        text = change_report(text, 1, 3, 1)
    else:
        text = change_report(text, 2, 2, -1)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
