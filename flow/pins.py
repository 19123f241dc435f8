import argparse
import math
import os
import re
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))

SLICE_EDGE_ORDER = [
    "lane0_target", "lane0_key", "lane0_psum",
    "lane1_target", "lane1_key", "lane1_psum",
    "credit", "busy", "spill_hold",
    "drain_req_target", "drain_req_set", "drain_req_way",
    "scan", "scan_ret",
    "drain_valid", "drain_spill", "drain_hit", "drain_origin", "drain_set", "drain_tag", "drain_line",
]

TOP_SOUTH_ORDER = [f"contrib{p}_{f}" for p in (0, 1) for f in ("valid", "ready", "key", "psum")]
TOP_NORTH_ORDER = [f"axi_{f}" for f in ("awvalid", "awready", "awaddr", "awlen", "awuser", "wvalid",
                                        "wready", "wdata", "wlast", "bvalid", "bready", "bresp")]
TOP_WEST_ORDER = ["scan_en", "scan_mode", "scan_in", "scan_out", "core_rst_n",
                  "seq_done_valid", "seq_done_ready", "seq_flush_done", "seq_idle",
                  "fabric_rst_n", "fabric_clk",
                  "ahb_hsel", "ahb_hready", "ahb_hwrite", "ahb_htrans", "ahb_hsize", "ahb_haddr",
                  "ahb_hwdata", "ahb_hrdata", "ahb_hreadyout", "ahb_hresp"]


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_tracks(path):
    tracks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 10 and fields[0] == "make_tracks":
            opts = dict(zip(fields[2::2], fields[3::2]))
            tracks.setdefault(fields[1], (float(opts["-x_offset"]), float(opts["-x_pitch"]),
                                          float(opts["-y_offset"]), float(opts["-y_pitch"])))
    return tracks


def split_bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


class Grid:
    """Track slots along the die edges, clear of supply shapes that reach an edge."""

    def __init__(self, tracks, supply, width, height):
        self.tracks = tracks
        self.width = width
        self.height = height
        self.shapes = {}
        for line in open(supply):
            _, layer, *box = line.split()
            self.shapes.setdefault(layer, []).append(tuple(float(v) for v in box))

    def free(self, layer, coordinate, vertical):
        margin = 2 * self.tracks[layer][1 if vertical else 3]
        for x_low, y_low, x_high, y_high in self.shapes.get(layer, []):
            if vertical:
                near_edge = y_low < 2.0 or y_high > self.height - 2.0
                low, high = x_low, x_high
            else:
                near_edge = x_low < 2.0 or x_high > self.width - 2.0
                low, high = y_low, y_high
            if near_edge and low - margin < coordinate < high + margin:
                return False
        return True

    def slots(self, layer, low, high, step, vertical):
        x_offset, x_pitch, y_offset, y_pitch = self.tracks[layer]
        offset, pitch = (x_offset, x_pitch) if vertical else (y_offset, y_pitch)
        first = math.ceil((low - offset) / pitch)
        last = math.floor((high - offset) / pitch)
        return [(round(offset + n * pitch, 4), layer) for n in range(first, last + 1, step)
                if self.free(layer, offset + n * pitch, vertical)]


def order_ports(ports, order, key):
    def rank(name):
        base, bit = split_bit(name)
        group = key(base)
        if group not in order:
            sys.exit(f"pins: {name} has no place in the edge order")
        return order.index(group), bit
    return sorted(ports, key=rank)


def spread(ports, slots, edge):
    slots = sorted(slots)
    if len(slots) < len(ports):
        sys.exit(f"pins: {len(ports)} pins on the {edge} edge but only {len(slots)} slots")
    return [(port, slots[(i * len(slots)) // len(ports)]) for i, port in enumerate(ports)]


def place(assignments, edge, width, height):
    lines = []
    for port, (coordinate, layer) in assignments:
        x, y = {"west": (0.0, coordinate), "east": (width, coordinate),
                "south": (coordinate, 0.0), "north": (coordinate, height)}[edge]
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                     f"-force_to_die_boundary")
    return lines


def slice_pins(ports, settings, grid, width, height):
    def key(base):
        suffix = base.split("_", 1)[1]
        return {"scan_in": "scan", "scan_out": "scan",
                "scan_ret_in": "scan_ret", "scan_ret_out": "scan_ret"}.get(suffix, suffix)

    north_names = settings["slice_north_ports"].strip("{}").split()
    edges = {"west": [], "east": [], "north": []}
    for port in ports:
        base, _ = split_bit(port)
        if base in north_names:
            edges["north"].append(port)
        elif base.startswith("west_"):
            edges["west"].append(port)
        elif base.startswith("east_"):
            edges["east"].append(port)
        else:
            sys.exit(f"pins: slice port {port} has no edge")

    # lanes and drain on M4 in the southern band and M6 along the whole edge, in one order on both edges
    inset = float(settings["pin_edge_inset"])
    band_top = float(settings["slice_band_m4_top"])
    slots = (grid.slots("M4", inset, band_top, int(settings["slice_m4_step"]), False)
             + grid.slots("M6", inset, height - inset, int(settings["slice_m6_step"]), False))
    lines = []
    west = order_ports(edges["west"], SLICE_EDGE_ORDER, key)
    east = order_ports(edges["east"], SLICE_EDGE_ORDER, key)
    if [key(split_bit(p)[0]) + str(split_bit(p)[1]) for p in west] != \
       [key(split_bit(p)[0]) + str(split_bit(p)[1]) for p in east]:
        sys.exit("pins: west and east edges of the slice differ")
    lines += place(spread(west, slots, "west"), "west", width, height)
    lines += place(spread(east, slots, "east"), "east", width, height)

    # clock, reset and scan controls at the middle of the north edge, under the top's spine
    middle = width / 2
    north = grid.slots("M5", middle - 4.0, middle + 4.0, 4, True)
    north_ports = sorted(edges["north"], key=north_names.index)
    lines += place(spread(north_ports, north, "north"), "north", width, height)
    return lines


def top_pins(ports, settings, grid, width, height):
    step = int(settings["top_pin_step"])
    inset = float(settings["pin_edge_inset"])
    west_width = float(settings["top_west_width"])
    edges = {"south": [], "north": [], "west": [], "clock": []}
    for port in ports:
        base, _ = split_bit(port)
        if base.startswith("contrib"):
            edges["south"].append(port)
        elif base.startswith("axi_"):
            edges["north"].append(port)
        elif base == "core_clk":
            edges["clock"].append(port)
        elif base in TOP_WEST_ORDER:
            edges["west"].append(port)
        else:
            sys.exit(f"pins: top port {port} has no edge")

    lines = []
    vertical = lambda: (grid.slots("M5", inset, west_width - inset, step, True)
                        + grid.slots("M7", inset, west_width - inset, step, True))
    south = order_ports(edges["south"], TOP_SOUTH_ORDER, lambda b: b)
    lines += place(spread(south, vertical(), "south"), "south", width, height)
    north = order_ports(edges["north"], TOP_NORTH_ORDER, lambda b: b)
    lines += place(spread(north, vertical(), "north"), "north", width, height)
    west_slots = (grid.slots("M4", inset, height - inset, step, False)
                  + grid.slots("M6", inset, height - inset, step, False))
    west = order_ports(edges["west"], TOP_WEST_ORDER, lambda b: b)
    lines += place(spread(west, west_slots, "west"), "west", width, height)

    # the clock enters at the middle of the north edge, over the spine
    clock = grid.slots("M7", width / 2 - 2.0, width / 2 + 2.0, 1, True)
    lines += place(spread(edges["clock"], clock, "north"), "north", width, height)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["scw_slice", "scw_top"])
    parser.add_argument("--ports", required=True)
    parser.add_argument("--supply", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(os.path.join(FLOW, "settings.tcl"))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tracks = read_tracks(os.path.join(platform, "openRoad", "make_tracks.tcl"))
    width, height = args.die
    grid = Grid(tracks, args.supply, width, height)
    ports = [line.split()[0] for line in open(args.ports) if line.strip()]
    if args.level == "scw_slice":
        lines = slice_pins(ports, settings, grid, width, height)
    else:
        lines = top_pins(ports, settings, grid, width, height)
    if len(lines) != len(ports):
        sys.exit(f"pins: {len(lines)} pins placed of {len(ports)} ports")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pins: {len(lines)} pins for {args.level} in {args.out}")


if __name__ == "__main__":
    main()
