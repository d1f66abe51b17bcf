import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) in (\S+) out (\S+) clock (\S+) flops (\d+) inverting (\d+)$")


class Unread(Exception):
    pass


def read_description(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        match = HEADER.match(line)
        if match:
            port = int(match.group(1))
            if port in chains:
                raise Unread(f"{path}:{number}: chain {port} described twice")
            current = chains[port] = {
                "in": match.group(2), "out": match.group(3), "clock": match.group(4),
                "length": int(match.group(5)), "inverting": int(match.group(6)), "flops": [],
            }
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            current["flops"].append(line.strip())
        else:
            raise Unread(f"{path}:{number}: unread line: {line}")
    return chains


def read_report(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            raise Unread(f"{path}:{number}: unread line: {line.rstrip()}")
        rows[int(words[0])] = (words[1], int(words[2]), int(words[3]))
    return rows


def read_flops(path):
    order = {}
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if len(words) != 2:
            raise Unread(f"{path}:{number}: unread line: {line.rstrip()}")
        order.setdefault(int(words[0]), []).append(words[1].strip())
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True)
    parser.add_argument("--report", required=True, help="the chain report of tests/scan/chains.py")
    parser.add_argument("--flops", required=True, help="the flop order of tests/scan/chains.py")
    args = parser.parse_args()

    try:
        described = read_description(args.description)
        report = read_report(args.report)
        traced = read_flops(args.flops)
    except (OSError, Unread) as error:
        print(f"CHAINS FAIL {error}")
        return 1

    faults = []
    if not described:
        faults.append("the description holds no chain")
    for port in sorted(set(described) | set(report)):
        if port not in described:
            faults.append(f"chain {port}: traced but not described")
            continue
        if port not in report:
            faults.append(f"chain {port}: described but not traced")
            continue
        chain = described[port]
        clock, length, inverting = report[port]
        if (chain["in"], chain["out"]) != (f"scan_in[{port}]", f"scan_out[{port}]"):
            faults.append(f"chain {port}: ports {chain['in']} and {chain['out']}")
        if chain["clock"] != clock:
            faults.append(f"chain {port}: clock {chain['clock']}, traced on {clock}")
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {port}: {chain['length']} flops in its header, {len(chain['flops'])} listed")
        if chain["length"] != length:
            faults.append(f"chain {port}: {chain['length']} flops, traced with {length}")
        if chain["inverting"] != inverting:
            faults.append(f"chain {port}: {chain['inverting']} inverting stages, traced with {inverting}")
        order = traced.get(port, [])
        if chain["flops"] != order:
            where = next((index for index, (a, b) in enumerate(zip(chain["flops"], order)) if a != b), min(len(order), len(chain["flops"])))
            faults.append(f"chain {port}: order differs from the trace at flop {where}")

    for fault in faults:
        print(f"CHAINS FAIL {fault}")
    if faults:
        return 1
    flops = sum(len(chain["flops"]) for chain in described.values())
    print(f"CHAINS PASS {len(described)} chains, {flops} flops, as traced from the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
