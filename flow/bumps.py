import argparse
import os
import re

FLOW = os.path.dirname(os.path.abspath(__file__))


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--supply", required=True, help="supply shapes written by the floorplan")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's floorplan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(os.path.join(FLOW, "settings.tcl"))
    pitch = float(settings["bump_pitch"])
    pad = float(settings["bump_pad"])
    with open(args.def_file) as def_file:
        head = def_file.read(20000)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()
    width, height = int(die[2]) / dbu, int(die[3]) / dbu
    straps = {"VDD": [], "VSS": []}
    for line in open(args.supply):
        net, layer, *box = line.split()
        if layer == "M9" and net in straps:
            straps[net].append(tuple(float(v) for v in box))

    # bumps on a square pitch, VDD and VSS alternating, each feeding its net's M9 straps under the pad
    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    columns = int((width - pitch / 2) // pitch) + 1
    rows = int((height - pitch / 2) // pitch) + 1
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = pitch / 2 + column * pitch
            y = pitch / 2 + row * pitch
            fed = 0
            for x_low, y_low, x_high, y_high in straps[net]:
                # a point on the part of the strap that lies under the pad
                under_low, under_high = max(x_low, x - pad / 2), min(x_high, x + pad / 2)
                middle = (under_low + under_high) / 2
                if under_low < under_high:
                    for offset in (-0.375, -0.125, 0.125, 0.375):
                        point_y = y + offset * pad
                        if y_low <= point_y <= y_high:
                            sources[net].append((middle, point_y))
                            fed += 1
            if fed == 0:
                raise SystemExit(f"bumps: no {net} strap under the bump at ({x:.1f}, {y:.1f})")
            bumps[net] += 1

    with open(args.out, "w") as out:
        out.write(f"# written by flow/bumps.py from the top's floorplan: {rows} x {columns} bumps at {pitch} um, "
                  f"{pad} um pads over the M9 straps\n")
        out.write("[power]\n")
        for net, points in sources.items():
            listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
            out.write(f"sources.{net} = [{listed}]\n")
    print(f"bumps: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} source points, in {args.out}")


if __name__ == "__main__":
    main()
