import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S,
)
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.by_name = {}
        self.drivers = {}


class ChainError(Exception):
    pass


# PARSING
def cell_outputs(paths):
    """Output pins of every cell and macro model, by module name."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {name for kind, name in DIRECTION.findall(match.group(2)) if kind == "output"}
            outputs[match.group(1)] = pins
    return outputs


def bits(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Reader:
    def __init__(self, text):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ChainError(f"netlist: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def identifier(self):
        return self.take().lstrip("\\")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def names(self):
        found = [self.identifier()]
        while self.peek() == ",":
            self.take(",")
            found.append(self.identifier())
        self.take(";")
        return found

    def reference(self, ranges):
        """The bits of one expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            found = self.reference(ranges)
            while self.peek() == ",":
                self.take(",")
                found += self.reference(ranges)
            self.take("}")
            return found
        if "'" in token:
            self.take()
            return [token]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            self.take("]")
            return [f"{name}[{index}]"]
        return bits(name, ranges)


def read_netlist(path, modules):
    reader = Reader(open(path).read())
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.identifier())
        reader.skip_to(";")
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout"):
                span = reader.range()
                for name in reader.names():
                    module.directions[name] = word
                    if span:
                        module.ranges[name] = span
            elif word == "wire":
                span = reader.range()
                for name in reader.names():
                    if span:
                        module.ranges[name] = span
            elif word == "assign":
                target = reader.reference(module.ranges)
                reader.take("=")
                source = reader.reference(module.ranges)
                reader.take(";")
                for left, right in zip(target, source):
                    module.drivers[left] = ("assign", right)
            else:
                master, name = word, reader.identifier()
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.identifier()
                    reader.take("(")
                    pins[pin] = reader.reference(module.ranges) if reader.peek() != ")" else []
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((master, name, pins))
        reader.take("endmodule")
        modules[module.name] = module


def connect(modules, outputs):
    """Pin bits to nets for every instance, and the driver of every net."""
    for module in modules.values():
        for index, (master, name, pins) in enumerate(module.instances):
            sub = modules.get(master)
            connected = {}
            for pin, nets in pins.items():
                if sub is not None:
                    pin_bits = bits(pin, sub.ranges)
                    is_output = sub.directions.get(pin) == "output"
                else:
                    pin_bits = [pin] if len(nets) == 1 else bits(pin, {pin: (len(nets) - 1, 0)})
                    is_output = pin in outputs.get(master, ())
                for pin_bit, net in zip(pin_bits, nets):
                    connected[pin_bit] = net
                    if is_output:
                        module.drivers[net] = ("pin", master, name, pin_bit, connected)
            module.instances[index] = (master, name, connected)
            module.by_name[name] = module.instances[index]


# TRACING
def single(pins, pin, name):
    if pin not in pins:
        raise ChainError(f"{name}: pin {pin} is not connected")
    return pins[pin]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.paths = {}

    def path(self, module_name, port_bit):
        """From an output bit back to the input bit that feeds it through the chain."""
        key = (module_name, port_bit)
        if key in self.paths:
            return self.paths[key]
        module = self.modules[module_name]
        flops, inverting, buffers = [], 0, 0
        net = port_bit
        visited = set()
        while module.directions.get(net.split("[")[0]) != "input":
            if net in visited:
                raise ChainError(f"{module_name}: the chain through {net} closes on itself")
            visited.add(net)
            if "'" in net:
                raise ChainError(f"{module_name}: the chain is tied to {net}")
            driver = module.drivers.get(net)
            if driver is None:
                raise ChainError(f"{module_name}: {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, master, name, pin, pins = driver
            if master in self.modules:
                inside = self.path(master, pin)
                flops += [f"{name}/{flop}" for flop in reversed(inside["flops"])]
                inverting += inside["inverting"]
                buffers += inside["buffers"]
                net = single(pins, inside["input"], name)
                continue
            if SCAN_FLOP.match(master):
                flops.append(name)
                inverting += 1
                net = single(pins, "SI", name)
            elif BUFFER.match(master):
                buffers += 1
                net = single(pins, "A", name)
            elif INVERTER.match(master):
                inverting += 1
                net = single(pins, "A", name)
            else:
                raise ChainError(f"{module_name}: {net} is driven by {master} {name}, not a scan stage")
        result = {"input": net, "flops": flops[::-1], "inverting": inverting, "buffers": buffers}
        self.paths[key] = result
        return result

    def clock(self, module_name, net):
        """The clock input behind a clock pin, through buffers, inverters and clock gates."""
        module = self.modules[module_name]
        while True:
            base = net.split("[")[0]
            if module.directions.get(base) == "input":
                return net
            driver = module.drivers.get(net)
            if driver is None:
                return f"undriven {net}"
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, master, name, pin, pins = driver
            if CLOCK_GATE.match(master):
                net = single(pins, "CLK", name)
            elif BUFFER.match(master) or INVERTER.match(master):
                net = single(pins, "A", name)
            else:
                return f"{master} {name}"

    def flop_clock(self, module_name, path):
        """A flop's clock, by its instance path, seen at the ports of module_name."""
        head, _, rest = path.partition("/")
        master, _, pins = self.modules[module_name].by_name[head]
        if not rest:
            return self.clock(module_name, single(pins, "CLK", head))
        inner = self.flop_clock(master, rest)
        if self.modules[master].directions.get(inner.split("[")[0]) != "input":
            return inner
        return self.clock(module_name, single(pins, inner, head))


def scan_flops(modules, top, prefix=""):
    found = []
    for master, name, _ in modules[top].instances:
        if SCAN_FLOP.match(master):
            found.append(prefix + name)
        elif master in modules:
            found += scan_flops(modules, master, f"{prefix}{name}/")
    return found


# STITCH LOG
def stitched_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"SCAN chain (\d+) on (\S+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


def expected_lengths(logs, ports):
    """Chains a level stitches itself come from its own log, the rest from its block's log."""
    own = stitched_lengths(logs[0])
    block = stitched_lengths(logs[1]) if len(logs) > 1 else {}
    expected = {}
    for port in ports:
        if port in own:
            expected[port] = own[port]
        elif block:
            expected[port] = block[port % len(block)]
    return expected


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--log", action="append", default=[], help="the level's stitch log, then its block's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flops", help="every chain's flops, from scan_in to scan_out")
    args = parser.parse_args()

    outputs = cell_outputs(args.cells)
    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    connect(modules, outputs)
    top = modules[args.top]
    tracer = Tracer(modules)

    width = top.ranges["scan_out"][0] - top.ranges["scan_out"][1] + 1
    ports = list(range(width))
    expected = expected_lengths(args.log, ports) if args.log else {}
    faults, rows, order, seen = [], [], [], defaultdict(list)

    for port in ports:
        try:
            chain = tracer.path(args.top, f"scan_out[{port}]")
        except ChainError as error:
            faults.append(f"chain {port}: {error}")
            continue
        if chain["input"] != f"scan_in[{port}]":
            faults.append(f"chain {port}: starts at {chain['input']}")
        clocks = sorted({tracer.flop_clock(args.top, flop) for flop in chain["flops"]})
        if len(clocks) != 1:
            faults.append(f"chain {port}: mixes clocks {', '.join(clocks)}")
        for flop in chain["flops"]:
            seen[flop].append(port)
        if port in expected:
            clock, length = expected[port]
            if length != len(chain["flops"]):
                faults.append(f"chain {port}: {len(chain['flops'])} flops, stitched with {length}")
            if clocks != [clock]:
                faults.append(f"chain {port}: on {', '.join(clocks)}, stitched on {clock}")
        rows.append((port, clocks[0] if clocks else "-", len(chain["flops"]), chain["inverting"], chain["buffers"]))
        order += [f"{port} {flop}\n" for flop in chain["flops"]]

    for flop, chains in seen.items():
        if len(chains) > 1:
            faults.append(f"{flop} is on chains {chains}")
    missing = [flop for flop in scan_flops(modules, args.top) if flop not in seen]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    with open(args.out, "w") as report:
        report.write("# chain clock flops inverting buffers\n")
        for row in rows:
            report.write("%d %s %d %d %d\n" % row)
    if args.flops:
        with open(args.flops, "w") as listing:
            listing.write("".join(order))

    for row in rows:
        print("CHAIN %2d on %s: %d flops, %d inverting stages, %d buffers" % row)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {len(rows)} chains, {len(seen)} scan flops")


if __name__ == "__main__":
    main()
