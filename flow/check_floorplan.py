import argparse
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
UPRIGHT = {"R0", "MY", "MX", "R180"}


def read_vars(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def number(settings, name):
    return float(settings[name])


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


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for statement in parts.get("COMPONENTS", "").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units,
                         ORIENTATIONS.get(words[index + 5], words[index + 5]))
        components[unescape(words[1])] = (words[2], place)

    pins = {}
    for statement in parts.get("PINS", "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[unescape(words[1])] = (layers, place)

    nets = {}
    for statement in parts.get("NETS", "").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]

    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", parts.get("SPECIALNETS", "")))
    supply_layers |= {layer for name, (layers, _) in pins.items() if name in ("VDD", "VSS") for layer in layers}
    return die, components, pins, nets, supply_layers


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            self.faults += 1


def layer_range(text):
    low, high = text.split("-")
    return int(low[1:]), int(high[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--vars", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--build", default="build")
    parser.add_argument("--utilization_tolerance", type=float, default=3.0)
    arguments = parser.parse_args()

    settings = read_vars(arguments.vars)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, macro + ".lef") for macro in settings["macro_masters"].split()]
    lefs += [os.path.join(arguments.build, block, block + ".lef") for block in settings.get("block_masters", "").split()]
    missing = [path for path in lefs + arguments.lef if not os.path.exists(path)]
    if missing:
        sys.exit("FAIL missing LEF: %s" % " ".join(missing))
    sizes = read_lef_sizes(lefs + arguments.lef)

    die, components, pins, nets, supply_layers = read_def(arguments.def_file)
    report = Report()
    width, height = die[2], die[3]
    margin = number(settings, "core_margin")
    core = (margin, margin, width - margin, height - margin)
    blocks = set(settings["macro_masters"].split()) | set(settings.get("block_masters", "").split())

    # MACROS
    macros = {name: (master, place) for name, (master, place) in components.items() if master in blocks}
    report.check(all(place and place[2] in UPRIGHT for _, place in macros.values()),
                 "%d macros placed upright" % len(macros))

    def box(name):
        master, (x, y, orientation) = components[name]
        w, h = sizes[master]
        return (x, y, x + w, y + h)

    def pair(names, label):
        names = sorted(names, key=lambda name: components[name][1][0])
        if len(names) != 2:
            report.check(False, "%s: two macros, found %d" % (label, len(names)))
            return
        west, east = names
        report.check(components[west][1][2] == "MY" and components[east][1][2] == "R0",
                     "%s: MY on the west, R0 on the east, pins facing the channel" % label)

    if arguments.level == "ulfh_lane":
        rams = [name for name, (master, _) in macros.items() if master == "fakeram_256x128"]
        pattern = settings["map_bank_pattern"].replace(".", r"\.").replace("*", ".*").replace("?", ".")
        map_banks = [name for name in rams if re.fullmatch(pattern, name)]
        staging = [name for name in rams if name not in map_banks]
        pair(map_banks, "map banks")
        pair(staging, "staging")
        report.check(map_banks and staging and max(box(n)[2] for n in map_banks) <= min(box(n)[0] for n in staging),
                     "map banks west of staging")
        bottoms = {round(box(name)[1], 3) for name in rams}
        report.check(len(bottoms) == 1, "the four RAMs in one band")
        descriptors = [name for name, (master, _) in macros.items() if master == "fakeram7_64x28"]
        report.check(descriptors and min(box(n)[1] for n in descriptors) >= max(box(n)[3] for n in rams),
                     "descriptor macro in the band above")
    else:
        lanes = sorted((name for name, (master, _) in macros.items() if master == "ulfh_lane"), key=lambda n: box(n)[0])
        pitch = number(settings, "lane_pitch")
        report.check(len(lanes) == 4 and all(abs(box(b)[0] - box(a)[0] - pitch) < 0.01 for a, b in zip(lanes, lanes[1:])),
                     "four lanes west to east at %.0f um" % pitch)
        report.check(all(components[name][1][2] == "R0" for name in lanes), "lanes in R0")
        gaps = [box(b)[0] - box(a)[2] for a, b in zip(lanes, lanes[1:])]
        report.check(all(gap <= 12.0 for gap in gaps), "channels between lanes at most 12 um (%s)" % ", ".join("%.1f" % g for g in gaps))
        sequence = [name for name, (master, _) in macros.items() if master == "fakeram_256x128"]
        pair(sequence, "sequence memory")
        queues = [name for name, (master, _) in macros.items() if master == "fakeregfile_128x64"]
        lane_top = max(box(n)[3] for n in lanes) if lanes else core[3]
        report.check(sequence and queues and min(box(n)[0] for n in sequence) >= max(box(n)[2] for n in queues)
                     and min(box(n)[1] for n in sequence) >= lane_top,
                     "sequence memory in the strip, east of the register files")

    inside = all(core[0] - 0.001 <= box(n)[0] and box(n)[2] <= core[2] + 0.001 and core[1] - 0.001 <= box(n)[1]
                 and box(n)[3] <= core[3] + 0.001 for n in macros)
    report.check(inside, "macros inside the core")

    # KEEP-OUTS
    halo = number(settings, "macro_halo")
    intruders = []
    cell_area = 0.0
    for name, (master, place) in components.items():
        if master in blocks or place is None or master not in sizes:
            continue
        w, h = sizes[master]
        if master.startswith(("FILLER", "DECAP")):
            continue
        cell_area += w * h
        x, y = place[0], place[1]
        for macro in macros:
            left, bottom, right, top = box(macro)
            if x < right + halo - 0.001 and x + w > left - halo + 0.001 and y < top + halo - 0.001 and y + h > bottom - halo + 0.001:
                intruders.append(name)
                break
    report.check(not intruders, "no cell within %.1f um of a macro%s" % (halo, (" (%s ...)" % intruders[0]) if intruders else ""))

    # UTILIZATION
    if "cell_utilization" in settings:
        macro_area = sum((box(n)[2] - box(n)[0]) * (box(n)[3] - box(n)[1]) for n in macros)
        free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
        utilization = 100 * cell_area / free
        target = 100 * number(settings, "cell_utilization")
        report.check(target - 1.0 <= utilization <= target + arguments.utilization_tolerance,
                     "utilization %.1f%% of the core outside the macros, target %.0f%%" % (utilization, target))
        width_ok = 88.0 <= width <= 100.0
        report.check(width_ok, "lane width %.3f um within 88 to 100 um" % width)

    # PIN SIDES
    def side(name):
        layers, place = pins[name]
        if place is None:
            return "none"
        x, y = place
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        return min(distances, key=distances.get)

    signal_pins = [name for name in pins if name not in ("VDD", "VSS")]
    expected = {}
    for name in signal_pins:
        if re.match(r"iq\d?_", name) or (arguments.level == "ulfh_top" and name == "rst_core_n"):
            expected[name] = "south"
        elif re.match(r"(dl_in|dl_west)\[", name):
            expected[name] = "west"
        elif re.match(r"(dl_out|dl_east)\[", name):
            expected[name] = "east"
        else:
            expected[name] = "north"
    wrong = [name for name in signal_pins if side(name) != expected[name]]
    report.check(not wrong, "%d pins on their edges%s" % (len(signal_pins), (" (%s on %s)" % (wrong[0], side(wrong[0]))) if wrong else ""))

    passthrough = settings["passthrough_layer"]
    if arguments.level == "ulfh_lane":
        bits = sum(1 for name in pins if name.startswith("dl_in["))
        pairs = [(pins.get("dl_in[%d]" % i), pins.get("dl_out[%d]" % i)) for i in range(bits)]
        report.check(all(a and b and a[1] and b[1] and abs(a[1][1] - b[1][1]) < 0.001 and a[0] == [passthrough] and b[0] == [passthrough]
                         for a, b in pairs), "dl_in and dl_out on %s at the same heights" % passthrough)
    else:
        lane_boxes = sorted((box(n) for n, (m, _) in macros.items() if m == "ulfh_lane"), key=lambda b: b[0])
        outside = [name for name in signal_pins if re.match(r"iq(\d)_", name) and pins[name][1]
                   and not (lane_boxes[int(name[2])][0] <= pins[name][1][0] <= lane_boxes[int(name[2])][2])]
        report.check(not outside, "IQ pins of each lane under that lane%s" % ((" (%s)" % outside[0]) if outside else ""))

    # SCAN CHAINS
    driver = {}
    loads = defaultdict(list)
    net_of = {}
    pins_of = defaultdict(list)
    for net, terms in nets.items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
            pins_of[instance].append((pin, net))
            if pin in ("QN", "Y", "GCLK", "Q") or instance == "PIN":
                driver.setdefault(net, (instance, pin))
    for net, terms in nets.items():
        for instance, pin in terms:
            loads[net].append((instance, pin))

    def net_driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN" and pins.get(pin) and not pin.startswith("scan_out") and pin not in ("VDD", "VSS"):
                return ("PIN", pin)
            if instance in components and pin in ("QN", "Y", "GCLK", "Q", "CON", "SN"):
                return (instance, pin)
        return None

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            source = net_driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]][0]
            if master.startswith("ICG"):
                net = net_of.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    def is_register(instance):
        return (instance, "CLK") in net_of

    # Flops and ports that a net reaches through some levels of logic, forward or back.
    def cone(net, forward, levels):
        ends = set()
        front = [net]
        for _ in range(levels):
            following = []
            for current in front:
                for instance, pin in nets.get(current, []):
                    if instance == "PIN":
                        ends.add("port")
                        continue
                    output = pin in ("QN", "Y", "Q", "CON", "SN", "GCLK")
                    if output == forward:
                        continue
                    if is_register(instance) or components[instance][0] in blocks:
                        ends.add(instance)
                        continue
                    following += [n for p, n in pins_of[instance] if (p in ("QN", "Y", "Q", "CON", "SN")) == forward]
            front = following
        return ends

    def first_stage(instance):
        clock = clock_root(instance)
        sources = cone(net_of.get((instance, "D")), False, 12)
        if not any(s != "port" and is_register(s) and clock_root(s) != clock for s in sources):
            return False
        sinks = cone(net_of.get((instance, "QN")), True, 4)
        return len(sinks) == 1 and next(iter(sinks)) != "port"

    # The loads of a net, through the buffers and inverters that repair put in.
    def reach(net):
        found = []
        pending = [net]
        while pending:
            for instance, pin in loads.get(pending.pop(), []):
                master = components.get(instance, ("",))[0]
                if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    pending.append(net_of.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return found

    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    chained = set()
    chains = [item.strip("{} ").split() for item in re.findall(r"\{[^{}]*\}", settings["scan_chains"])]
    lengths = defaultdict(list)
    for clock, port in chains:
        net = net_of.get(("PIN", "scan_in[%s]" % port))
        members = []
        ends = False
        for _ in range(len(flops) + 1):
            reached = reach(net)
            successors = [instance for instance, pin in reached if pin == "SI"]
            if ("PIN", "scan_out[%s]" % port) in reached and not successors:
                ends = True
                break
            if len(successors) != 1:
                break
            members.append(successors[0])
            net = net_of.get((successors[0], "QN"))
        clocks = {clock_root(member) for member in members}
        report.check(ends and members, "chain %s runs from scan_in to scan_out through %d flops" % (port, len(members)))
        report.check(clocks == {clock}, "chain %s stays on %s (%s)" % (port, clock, ", ".join(sorted(str(c) for c in clocks))))
        report.check(not members or not first_stage(members[-1]), "chain %s does not end on a synchronizer's first stage" % port)
        chained.update(members)
        lengths[clock].append(len(members))
    report.check(chained == flops, "%d of %d scan flops on the chains" % (len(chained & flops), len(flops)))

    # A clock's flops are balanced over its chains: none is longer than their share, rounded up.
    for clock, counts in sorted(lengths.items()):
        share = -(-sum(counts) // len(counts))
        report.check(max(counts) <= share, "%d chains on %s, the longest of %d flops, at most %d" % (len(counts), clock, max(counts), share))
    if "scan_max_flops" in settings:
        longest = max((max(counts) for counts in lengths.values()), default=0)
        report.check(0 < longest <= number(settings, "scan_max_flops"),
                     "longest chain %d flops, at most %d" % (longest, number(settings, "scan_max_flops")))
    enable = [instance for instance, pin in loads.get(net_of.get(("PIN", settings["scan_enable"])), []) if pin == "SE"]
    enable_reached = [instance for instance, pin in reach(net_of.get(("PIN", settings["scan_enable"]))) if pin == "SE"]
    report.check(len(enable_reached) == len(flops), "scan enable reaches %d of %d scan flops" % (len(enable_reached), len(flops)))
    report.check(len(enable) < len(flops) or len(flops) < 64, "scan enable buffered (%d flops on the port's own net)" % len(enable))
    # The scan enable's tree is planned level by level, so every scan enable pin stands the
    # same number of buffers from the port.
    depths = defaultdict(int)
    pending = [(net_of.get(("PIN", settings["scan_enable"])), 0)]
    while pending:
        net, depth = pending.pop()
        for instance, pin in loads.get(net, []):
            master = components.get(instance, ("",))[0]
            if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                pending.append((net_of.get((instance, "Y")), depth + 1))
            elif pin == "SE":
                depths[depth] += 1
    report.check(len(depths) == 1, "scan enable pins by buffers from the port: %s" %
                 ", ".join("%d at %d" % (depths[depth], depth) for depth in sorted(depths)))

    # ROUTING LAYERS
    low, high = layer_range(settings["routing_layers"])
    top_signal = 6 if arguments.level == "ulfh_lane" else 7
    # The top leaves M1 to the cells' pins, which the router still reaches by vias.
    report.check(low in (1, 2) and high == top_signal, "signal layers %s, up to M%d" % (settings["routing_layers"], top_signal))
    supply = sorted(int(layer[1:]) for layer in supply_layers)
    if arguments.level == "ulfh_lane":
        report.check(supply and max(supply) <= 6, "supply within M1-M6 (M%s)" % ",M".join(map(str, supply)))
        report.check(settings["grid_pin_layers"].split() == ["M6"], "supply pins on M6")
    else:
        report.check(8 in supply and 9 in supply, "supply reaches M8 and M9 (M%s)" % ",M".join(map(str, supply)))

    print("%d faults" % report.faults)
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
