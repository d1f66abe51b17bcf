import argparse
import re
import sys


def settings_of(path):
    return {name: float(value) for name, value in re.findall(r"^set (\w+) ([-\d.]+)", open(path).read(), re.M)}


def points(net, rows, columns, layer):
    return "sources.%s = [%s]" % (net, ", ".join('["%s", %.3f, %.3f]' % (layer, x, y) for y in rows for x in columns))


def replace_sources(toml_text, lines):
    # The [power] table's source lines give way to the new ones; all else stays.
    found = {line.split(" = ")[0] for line in lines}
    kept = [line for line in toml_text.split("\n") if line.split(" = ")[0] not in found]
    at = kept.index("[power]") + 1
    return "\n".join(kept[:at] + lines + kept[at:])


def lane_sites(lane_def, top):
    # The lane is fed where the top's M7 straps cross its own M6 straps. The top's M7
    # pairs start with VSS at core_margin + m7_offset, and VDD follows half a pitch later.
    text = open(lane_def).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width = float(re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", text).group(1)) / units
    pitch = top["m7_pitch"]
    first = top["core_margin"] + top["m7_offset"] - top["lane_west"]
    lines = []
    for net, start in (("VDD", first + pitch / 2), ("VSS", first)):
        pin = re.search(r"- %s \+ NET %s .*?FIXED \( (\S+) (\S+) \) N ;" % (net, net), text, re.S)
        origin = float(pin.group(2)) / units
        rows = sorted({origin + (float(low) + float(high)) / 2 / units
                       for layer, low, high in re.findall(r"LAYER (M\d+) \( \S+ (\S+) \) \( \S+ (\S+) \)", pin.group(0))
                       if layer == "M6"})
        columns = [x for x in (start % pitch + k * pitch for k in range(int(width / pitch) + 1)) if x < width]
        lines.append(points(net, rows, columns, "M6"))
    return lines


def bump_sites(top):
    # Each bump feeds the M9 straps of its own rail under its 16 um pad, VDD where i + j is
    # even. The M9 pairs start with VSS at core_margin + m9_offset.
    pitch = top["bump_pitch"]
    strap = top["bump_strap_pitch"]
    first = top["core_margin"] + top["m9_offset"]
    lines = []
    for net, start, parity in (("VDD", first + strap / 2, 0), ("VSS", first, 1)):
        found = []
        for i in range(int(top["die_width"] / pitch)):
            for j in range(int(top["die_height"] / pitch)):
                if (i + j) % 2 != parity:
                    continue
                x0, y0 = pitch / 2 + i * pitch, pitch / 2 + j * pitch
                for k in range(int(top["die_width"] / strap) + 1):
                    x = start + k * strap
                    if abs(x - x0) <= 8.0 - top["bump_strap_width"] / 2:
                        found.append('["M9", %.3f, %.3f]' % (x, y0))
        lines.append("sources.%s = [%s]" % (net, ", ".join(found)))
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--lane_def")
parser.add_argument("--top_vars", required=True)
parser.add_argument("--toml", required=True)
parser.add_argument("--write", action="store_true")
arguments = parser.parse_args()
top = settings_of(arguments.top_vars)
lines = lane_sites(arguments.lane_def, top) if arguments.lane_def else bump_sites(top)
text = open(arguments.toml).read()
new_text = replace_sources(text, lines)
if arguments.write:
    open(arguments.toml, "w").write(new_text)
    print("POWER %s: %d source points written" % (arguments.toml, sum(line.count("[\"") for line in lines)))
elif new_text != text:
    print("POWER FAIL %s: the sign-off sources differ from the grid's" % arguments.toml)
    sys.exit(1)
else:
    print("POWER %s: %d source points match the grid" % (arguments.toml, sum(line.count("[\"") for line in lines)))
