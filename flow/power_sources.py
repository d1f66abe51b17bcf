import argparse
import re


def settings_of(path):
    return {name: float(value) for name, value in re.findall(r"^set (\w+) ([-\d.]+)", open(path).read(), re.M)}


def points(net, rows, columns, layer):
    return "sources.%s = [%s]" % (net, ", ".join('["%s", %.3f, %.3f]' % (layer, x, y) for y in rows for x in columns))


def lane_sites(lane_def, top):
    # The lane is fed where the top's M7 straps cross its own M6 straps. The top's M7
    # pairs start with VSS at core_margin + m7_offset, and VDD follows half a pitch later.
    text = open(lane_def).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width = float(re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", text).group(1)) / units
    pitch = top["m7_pitch"]
    first = top["core_margin"] + top["m7_offset"] - top["lane_west"]
    print("[power]")
    for net, start in (("VDD", first + pitch / 2), ("VSS", first)):
        pin = re.search(r"- %s \+ NET %s .*?FIXED \( (\S+) (\S+) \) N ;" % (net, net), text, re.S)
        origin = float(pin.group(2)) / units
        rows = sorted({origin + (float(low) + float(high)) / 2 / units
                       for layer, low, high in re.findall(r"LAYER (M\d+) \( \S+ (\S+) \) \( \S+ (\S+) \)", pin.group(0))
                       if layer == "M6"})
        columns = [x for x in (start % pitch + k * pitch for k in range(int(width / pitch) + 1)) if x < width]
        print(points(net, rows, columns, "M6"))


def bump_sites(top):
    # Each bump feeds the M9 straps of its own rail under its 16 um pad, VDD where i + j is
    # even. The M9 pairs start with VSS at core_margin + m9_offset.
    pitch = top["bump_pitch"]
    strap = top["bump_strap_pitch"]
    first = top["core_margin"] + top["m9_offset"]
    print("[power]")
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
        print("sources.%s = [%s]" % (net, ", ".join(found)))


parser = argparse.ArgumentParser()
parser.add_argument("--lane_def")
parser.add_argument("--top_vars", required=True)
arguments = parser.parse_args()
if arguments.lane_def:
    lane_sites(arguments.lane_def, settings_of(arguments.top_vars))
else:
    bump_sites(settings_of(arguments.top_vars))
