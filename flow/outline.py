import argparse
import math
import os
import re
from collections import Counter

FLOW = os.path.dirname(os.path.abspath(__file__))


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = float(fields[1]) * float(fields[3])
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--taps", type=float, default=2600,
                        help="taps and end caps of a slice floorplan, from the first run")
    args = parser.parse_args()

    settings = read_settings(os.path.join(FLOW, "settings.tcl"))
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_sizes([os.path.join(lef, f) for f in os.listdir(lef) if f.endswith(".lef") and "tech" not in f])
    text = open(args.netlist).read()
    masters = Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram7_\w+|fakeregfile_\w+)\s+\S+\s*\(", text, re.M))

    swap = lambda m: re.sub(r"^DFFHQNx([123])_", r"SDFHx\1_", m)
    cells = sum(sizes[m] * n for m, n in masters.items() if "_ASAP7_" in m)
    scanned = sum(sizes[swap(m)] * n for m, n in masters.items() if "_ASAP7_" in m)
    macros = sum(sizes[m] * n for m, n in masters.items() if "_ASAP7_" not in m)
    taps = args.taps * sizes[settings["tap_master"]]
    height = int(settings["slice_rows"]) * float(settings["row_height"])
    share = float(settings["slice_utilization"])
    grid = float(settings["x_grid"])
    total = scanned + taps + macros
    width = math.ceil(total / share / height / grid) * grid
    print(f"cells {sum(n for m, n in masters.items() if '_ASAP7_' in m)}, {cells:.1f} um2 as synthesized, "
          f"{scanned:.1f} um2 with scan flops")
    print(f"macros {macros:.1f} um2, taps {taps:.1f} um2, total {total:.1f} um2")
    print(f"core {total / share:.1f} um2 at {share}, height {height:.2f} um, width {width:.3f} um "
          f"on the {grid} um grid, utilization {total / (width * height):.4f}")


if __name__ == "__main__":
    main()
