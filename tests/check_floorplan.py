import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_targets import CELL_PLAN, logic_cells

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# targets of the specification and the floorplan plan
SLICE_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = {"scw_slice": 0.60, "scw_top": 0.70}
CHANNEL_MAX = 12.0
STRIP_ASPECT = (4.5, 5.5)
TOP_SIGNAL_LAYER = {"scw_slice": "M6", "scw_top": "M7"}
SUPPLY_PIN_LAYER = {"scw_slice": "M6", "scw_top": "M9"}
SLVT_SHARE_MAX = 0.35
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CHAIN_SPREAD_MAX = 1.10


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"note: {name}: {detail}")


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def statements(text):
    for statement in text.split(";"):
        yield " ".join(statement.split())


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, status, int(x) / self.dbu, int(y) / self.dbu, orient)
            elif statement.startswith("- "):
                name, master = statement.split()[1:3]
                self.components[unescape(name)] = (master, "UNPLACED", 0.0, 0.0, "N")
        self.pins = {}
        self.pin_statements = {}
        for statement in statements(section(text, "PINS")):
            if not statement.startswith("- "):
                continue
            name = unescape(statement.split()[1])
            self.pin_statements[name] = statement
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[name] = (layer.group(1) if layer else None,
                               int(place.group(2)) / self.dbu if place else None,
                               int(place.group(3)) / self.dbu if place else None,
                               use.group(1) if use else "SIGNAL")
        self.row_sites = sum(int(n) for n in re.findall(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY 1", text, re.M))
        blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
        self.placement_blockages = [tuple(int(v) / self.dbu for v in box) for box in re.findall(
            r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1))] if blockages else []
        self.nets = {}
        for statement in statements(section(text, "NETS")):
            if statement.startswith("- "):
                name = unescape(statement.split()[1])
                self.nets[name] = [tuple(unescape(t) for t in pair.split())
                                   for pair in re.findall(r"\( ([^()]+?) \)", statement.split(" + ")[0])]


def box(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def is_macro(master, macro_masters):
    return master in macro_masters


def utilization(design, sizes, macro_masters, level, settings):
    """Slice: cells, taps and macros over the core. Top: cells and taps over its rows, since the
    slices, staging macros and channels hold none."""
    x0, y0, x1, y1 = design.die
    core = (x1 - x0) * (y1 - y0)
    cells = sum(sizes[m][0] * sizes[m][1] for m, *_ in design.components.values() if m not in macro_masters)
    macros = sum(sizes[m][0] * sizes[m][1] for m, *_ in design.components.values() if m in macro_masters)
    if level == "scw_slice":
        return (cells + macros) / core
    return cells / (design.row_sites * float(settings["site_width"]) * float(settings["row_height"]))


def trace_chains(design, sources, report, spare_prefix="spare_"):
    """Follows each chain from its source over SI and QN, through buffers and inverters, to its sink."""
    loads_of_net = defaultdict(list)
    output_net = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            master = design.components.get(inst, ("",))[0]
            if master.startswith("SDFH") and pin == "SI":
                loads_of_net[net].append(("flop", inst))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                loads_of_net[net].append(("buffer", inst))
            elif pin in ("QN", "Y"):
                output_net[inst] = net
    net_of_term = {}
    for net, terms in design.nets.items():
        for term in terms:
            net_of_term[term] = net

    def reach(net):
        """Scan inputs and nets reachable from a net through buffers and inverters."""
        flops, nets, pending = [], [net], [net]
        while pending:
            current = pending.pop()
            for kind, inst in loads_of_net.get(current, []):
                if kind == "flop":
                    flops.append(inst)
                elif inst in output_net:
                    nets.append(output_net[inst])
                    pending.append(output_net[inst])
        return flops, nets

    # spare flops stay off the chains until a revision uses one
    scan_flops = {n for n, c in design.components.items() if c[0].startswith("SDFH") and not n.startswith(spare_prefix)}
    visited = set()
    lengths = {}
    for source, sink in sources:
        net = net_of_term.get(source)
        length = 0
        reached = False
        while net is not None:
            flops, nets = reach(net)
            if any(sink in design.nets.get(n, []) for n in nets):
                reached = not flops
            if len(flops) != 1:
                if len(flops) > 1:
                    report.check(f"chain {source[1]}", False, f"net {net} feeds {len(flops)} SI pins")
                break
            flop = flops[0]
            if flop in visited:
                report.check(f"chain {source[1]}", False, f"loops at {flop}")
                break
            visited.add(flop)
            length += 1
            net = output_net.get(flop)
        report.check(f"chain {source[1]} -> {sink[1]}", reached and length > 0,
                     f"{length} flops, {'ends' if reached else 'does not end'} at {' '.join(sink)}")
        lengths[source] = length
    off_chain = scan_flops - visited
    report.check("scan flops on chains", not off_chain,
                 f"{len(visited)} of {len(scan_flops)} scan flops stitched"
                 + (f", first missing {sorted(off_chain)[0]}" if off_chain else ""))
    return lengths


def check_slice(design, floorplan, settings, sizes, report, reference=None):
    width, height = design.die[2], design.die[3]
    expected_height = int(settings["slice_rows"]) * float(settings["row_height"])
    report.check("slice outline", abs(width - float(settings["slice_width"])) < 1e-3
                 and abs(height - expected_height) < 1e-3, f"{width:.3f} x {height:.3f} um")
    acc, tag = settings["acc_master"], settings["tag_master"]
    macros = {n: c for n, c in design.components.items() if c[0] in (acc, tag)}
    report.check("slice macros", sum(c[0] == acc for c in macros.values()) == 4
                 and sum(c[0] == tag for c in macros.values()) == 1, f"{len(macros)} macros")

    # accumulator banks: bank 0 on the west edge mirrored, bank 1 on the east edge, both in the north
    band_top = float(settings["slice_band_m4_top"])
    for name, component in macros.items():
        master, status, x, y, orient = component
        x0, y0, x1, y1 = box(component, sizes)
        if master == acc:
            bank = re.search(settings["acc_bank_regexp"], name)
            if not bank:
                report.check(f"macro {name}", False, "no bank in its name")
                continue
            if bank.group(1) == "0":
                good = abs(x0) < 1e-3 and orient == "FN"
            else:
                good = abs(x1 - width) < 1e-3 and orient == "N"
            good = good and y0 >= band_top and status in ("FIXED", "PLACED")
            report.check(f"macro {name}", good, f"bank {bank.group(1)} at ({x0:.2f}, {y0:.2f}) {orient}")
        else:
            report.check(f"macro {name}", y0 < 1e-3 and y1 <= band_top, f"tag table at ({x0:.2f}, {y0:.2f}) {orient}")

    # pins: west and east ports on the edge of their name, one order on both, controls in the north
    north_ports = settings["slice_north_ports"].split()
    sides = Counter()
    mirror_faults = []
    for name, (layer, x, y, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        if base in north_ports:
            good = abs(y - height) < 0.1 and layer == "M5"
            side = "north"
        elif base.startswith("west_"):
            good = x < 0.1 and layer in ("M4", "M6") and (layer == "M6" or y <= band_top)
            side = "west"
        elif base.startswith("east_"):
            good = x > width - 0.1 and layer in ("M4", "M6") and (layer == "M6" or y <= band_top)
            side = "east"
        else:
            good, side = False, "none"
        sides[side if good else "misplaced"] += 1
        if base.startswith("west_"):
            partner = "east_" + name[5:]
            partner = {"east_scan_in": "east_scan_out", "east_scan_ret_out": "east_scan_ret_in"}.get(
                re.sub(r"\[\d+\]$", "", partner), re.sub(r"\[\d+\]$", "", partner)) + name[len(base):]
            other = design.pins.get(partner)
            if other is None or other[0] != layer or abs(other[2] - y) > 1e-3:
                mirror_faults.append(name)
    report.check("slice pin sides", sides["misplaced"] == 0, ", ".join(f"{k} {v}" for k, v in sorted(sides.items())))
    report.check("slice pin order", not mirror_faults,
                 "every west pin faces its east twin" if not mirror_faults
                 else f"{len(mirror_faults)} west pins without a twin at their height, first {mirror_faults[0]}")

    masters = {acc, tag}
    planned = utilization(floorplan, sizes, masters, "scw_slice", settings)
    if reference is None:
        report.check("slice utilization at the floorplan", abs(planned - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{planned:.3f} of the core, target {SLICE_UTILIZATION} +/- {UTILIZATION_TOLERANCE}")
    else:
        base_planned = utilization(reference.floorplan, sizes, masters, "scw_slice", settings)
        report.note("slice utilization at the floorplan",
                    f"{planned:.3f} of the core, against the base's {base_planned:.3f} and the "
                    f"{SLICE_UTILIZATION} that fixed the outline, reported and not held")
    placed = utilization(design, sizes, masters, "scw_slice", settings)
    if reference is not None:
        report.note("slice utilization after placement",
                    f"{placed:.3f}, the base's {utilization(reference.design, sizes, masters, 'scw_slice', settings):.3f}")
    report.check("slice utilization after placement", placed <= PLACED_UTILIZATION_MAX["scw_slice"],
                 f"{placed:.3f} of the core, at most {PLACED_UTILIZATION_MAX['scw_slice']}")
    return masters


def check_top(design, settings, sizes, report, reference=None):
    width, height = design.die[2], design.die[3]
    report.check("strip aspect", STRIP_ASPECT[0] <= width / height <= STRIP_ASPECT[1],
                 f"{width:.3f} x {height:.3f} um, {width / height:.2f}:1")
    slices = sorted((n, c) for n, c in design.components.items() if c[0] == "scw_slice")
    report.check("slices", [n for n, _ in slices] == [f"u_slice{k}" for k in range(4)],
                 " ".join(n for n, _ in slices))
    boxes = [box(c, sizes) for _, c in slices]
    for (name, component), extent in zip(slices, boxes):
        report.check(f"slice {name}", component[4] == "N" and abs(extent[1]) < 1e-3,
                     f"at ({extent[0]:.3f}, {extent[1]:.3f}) {component[4]}")
    channels = [boxes[k + 1][0] - boxes[k][2] for k in range(len(boxes) - 1)]
    report.check("slice channels", bool(channels) and all(0 < c <= CHANNEL_MAX for c in channels),
                 " ".join(f"{c:.2f}" for c in channels) + f" um, at most {CHANNEL_MAX}")
    west_region = boxes[0][0] if boxes else 0.0
    spine = height - max((b[3] for b in boxes), default=height)
    report.check("north spine", spine >= 8.0, f"{spine:.2f} um above the slices")

    staging = sorted(((n, c) for n, c in design.components.items() if c[0] == settings["staging_master"]),
                     key=lambda item: item[1][2])
    report.check("staging macros", len(staging) == 2, f"{len(staging)} macros")
    for index, (name, component) in enumerate(staging):
        extent = box(component, sizes)
        orient = "FN" if index == 0 else "N"
        if index == 0 and not re.search(settings["staging_west_regexp"], name):
            orient = "west half"
        north = height - extent[3] <= float(settings["staging_north_margin"]) + 0.5
        report.check(f"macro {name}", component[4] == orient and extent[2] <= west_region and north,
                     f"at ({extent[0]:.2f}, {extent[1]:.2f}) {component[4]}")

    sides = Counter()
    for name, (layer, x, y, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith("contrib"):
            good = y < 0.1 and x <= west_region and layer in ("M5", "M7")
        elif base.startswith("axi_"):
            good = y > height - 0.1 and x <= west_region and layer in ("M5", "M7")
        elif base == "core_clk":
            good = y > height - 0.1 and abs(x - width / 2) < 5.0
        else:
            good = x < 0.1 and layer in ("M4", "M6")
        if x is not None and x > width - 0.1:
            good = False
            sides["east"] += 1
        sides["placed" if good else "misplaced"] += 1
    report.check("top pin sides", sides["misplaced"] == 0 and sides["east"] == 0,
                 ", ".join(f"{k} {v}" for k, v in sorted(sides.items())))

    # channels hold wires only
    in_channels = [n for n, c in design.components.items() if c[0] not in ("scw_slice",)
                   and any(boxes[k][2] - 1e-3 <= c[2] < boxes[k + 1][0] - 1e-3 for k in range(len(boxes) - 1))
                   and c[3] < boxes[0][3]]
    report.check("empty channels", not in_channels,
                 f"{len(in_channels)} cells between slices" + (f", first {in_channels[0]}" if in_channels else ""))

    masters = {"scw_slice", settings["staging_master"]}
    placed = utilization(design, sizes, masters, "scw_top", settings)
    if reference is not None:
        report.note("top utilization after placement",
                    f"{placed:.3f} of the rows, the base's {utilization(reference.design, sizes, masters, 'scw_top', settings):.3f}")
    report.check("top utilization after placement", placed <= PLACED_UTILIZATION_MAX["scw_top"],
                 f"{placed:.3f} of the rows, at most {PLACED_UTILIZATION_MAX['scw_top']}")
    return masters


class Base:
    """The base's floorplan and placement of a level, which a speed grade keeps."""

    def __init__(self, build):
        self.design = Def(os.path.join(build, "2_place.def"))
        self.floorplan = Def(os.path.join(build, "1_floorplan.def"))


def first(names):
    return f", first {names[0]}" if names else ""


def check_grade(design, floorplan, base, macro_masters, level, report):
    for stage, grade, reference in (("floorplan", floorplan, base.floorplan), ("placement", design, base.design)):
        width, height = grade.die[2] - grade.die[0], grade.die[3] - grade.die[1]
        report.check(f"outline at the {stage}", grade.die == reference.die,
                     f"{width:.3f} x {height:.3f} um at ({grade.die[0]:.3f}, {grade.die[1]:.3f}), "
                     f"the base's {reference.die[2] - reference.die[0]:.3f} x {reference.die[3] - reference.die[1]:.3f} "
                     f"at ({reference.die[0]:.3f}, {reference.die[1]:.3f})")
        names = set(grade.pin_statements) | set(reference.pin_statements)
        differing = sorted(n for n in names if grade.pin_statements.get(n) != reference.pin_statements.get(n))
        report.check(f"pins at the {stage}", not differing,
                     f"{len(grade.pin_statements)} pins against the base's {len(reference.pin_statements)}, "
                     f"{len(differing)} differ in name, direction, layer, shape or place{first(differing)}")

    macros = {n: c for n, c in design.components.items() if c[0] in macro_masters}
    base_macros = {n: c for n, c in base.design.components.items() if c[0] in macro_masters}
    moved = sorted(n for n in set(macros) | set(base_macros) if macros.get(n) != base_macros.get(n))
    report.check("macro places", not moved,
                 f"{len(macros)} macros against the base's {len(base_macros)}, "
                 f"{len(moved)} differ in master, place or orientation{first(moved)}")

    placed = sum(logic_cells(Counter(c[0] for c in design.components.values())).values())
    base_placed = sum(logic_cells(Counter(c[0] for c in base.design.components.values())).values())
    plan = CELL_PLAN[level]
    report.note(f"placed cells {level}",
                f"{placed:,} at placement, {(placed - base_placed) / base_placed:+.1%} on the base's {base_placed:,}, "
                f"against the plan's {plan:,} for the final layout ({(placed - plan) / plan:+.1%}), reported and not held")


def check_spares(design, settings, level, report):
    prefix = settings["spare_prefix"]
    tie_prefix = prefix + "tie"
    spares = {n: c for n, c in design.components.items() if n.startswith(prefix) and not n.startswith(tie_prefix)}
    needed = int(settings[f"spare_count_min_{'slice' if level == 'scw_slice' else 'top'}"])
    report.check("spare cells", len(spares) >= needed, f"{len(spares)} spare cells, at least {needed}")

    # every spare input on a tie within reach, every spare clock pin on a clock net
    reach = float(settings["spare_tie_reach"])
    far, loose = [], []
    pins = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pins[(inst, pin)] = net
    for net, terms in design.nets.items():
        if not net.startswith(prefix + "tie_net"):
            continue
        ties = [inst for inst, _ in terms if inst.startswith(tie_prefix)]
        for inst, pin in terms:
            if inst in spares and ties:
                tie = design.components[ties[0]]
                if abs(tie[2] - spares[inst][2]) + abs(tie[3] - spares[inst][3]) > reach:
                    far.append(inst)
    # spare flops are clocked from the port until the tree is built
    for name, component in spares.items():
        if component[0].startswith("SDF") and pins.get((name, "CLK"), "").startswith(prefix):
            loose.append(name)
        for pin in ("A", "B", "D", "SI", "SE", "A1"):
            net = pins.get((name, pin))
            if net is not None and not net.startswith(prefix + "tie_net"):
                loose.append(name)
    report.check("spare ties", not far, f"{len(far)} spare inputs farther than {reach} um from their tie"
                 + (f", first {far[0]}" if far else ""))
    report.check("spare pins", not loose, f"{len(loose)} spare cells with an input off a tie or a clock on a tie"
                 + (f", first {loose[0]}" if loose else ""))

    if level == "scw_top":
        router = [c for n, c in design.components.items() if re.match(settings["router_regexp"], n)]
        router_x = sum(c[2] for c in router) / len(router)
        router_y = sum(c[3] for c in router) / len(router)
        reach = float(settings["spare_router_reach"])
        near = [n for n, c in spares.items() if abs(c[2] - router_x) + abs(c[3] - router_y) <= reach]
        flops = [n for n in near if spares[n][0].startswith("SDF")]
        report.check("spares beside the router", len(near) >= 60 and len(flops) >= 8,
                     f"{len(near)} spare cells, {len(flops)} of them flops, within {reach} um of the router's centre")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["scw_slice", "scw_top"])
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--slice-build", default="build/scw_slice")
    parser.add_argument("--settings", action="append",
                        help="settings files, later ones override; default the flow's")
    parser.add_argument("--base-build",
                        help="for a speed grade, the base's build folder of the level: the grade's outline, pins and "
                             "macro places must equal the base's, and its utilization and cell count are reported")
    args = parser.parse_args()

    report = Report()
    settings = {}
    for path in args.settings or [os.path.join(ROOT, "flow", "settings.tcl")]:
        settings.update(read_settings(path))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f) for f in os.listdir(platform) if f.endswith(".lef") and "tech" not in f]
    if args.level == "scw_top":
        lefs.append(os.path.join(args.slice_build, "scw_slice.lef"))
    sizes = read_lef_sizes(lefs)
    design = Def(os.path.join(args.build, "2_place.def"))
    floorplan = Def(os.path.join(args.build, "1_floorplan.def"))
    base = Base(args.base_build) if args.base_build else None

    # routing layers of the settings and the pins
    signal = settings[f"{'slice' if args.level == 'scw_slice' else 'top'}_signal_layers"].split("-")[-1]
    report.check("signal layers", signal == TOP_SIGNAL_LAYER[args.level],
                 f"settings route signals up to {signal}, target {TOP_SIGNAL_LAYER[args.level]}")
    high = [n for n, p in design.pins.items() if p[3] not in ("POWER", "GROUND")
            and LAYER_ORDER.index(p[0]) > LAYER_ORDER.index(TOP_SIGNAL_LAYER[args.level])]
    report.check("signal pin layers", not high, f"{len(high)} signal pins above {TOP_SIGNAL_LAYER[args.level]}")
    supply = {p[0] for p in design.pins.values() if p[3] in ("POWER", "GROUND")}
    report.check("supply pin layer", supply == {SUPPLY_PIN_LAYER[args.level]},
                 f"supply pins on {' '.join(sorted(supply)) or 'no layer'}")

    # placement status
    unplaced = [n for n, c in design.components.items() if c[1] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances")

    if args.level == "scw_slice":
        macro_masters = check_slice(design, floorplan, settings, sizes, report, base)
    else:
        macro_masters = check_top(design, settings, sizes, report, base)
    if base is not None:
        check_grade(design, floorplan, base, macro_masters, args.level, report)

    check_spares(design, settings, args.level, report)

    # keep-outs around every macro
    halo = float(settings["macro_halo"])
    keepouts = []
    for name, component in design.components.items():
        if component[0] in macro_masters:
            x0, y0, x1, y1 = box(component, sizes)
            keepouts.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    intruders = [n for n, c in design.components.items() if c[0] not in macro_masters
                 and any(overlaps(box(c, sizes), k) for _, k in keepouts)]
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo} um of a macro" + (f", first {intruders[0]}" if intruders else ""))

    # scan flops, clock gates and Vt
    masters = Counter(c[0] for c in design.components.values())
    plain = sum(v for m, v in masters.items() if re.match(r"DFFH|DFFL", m))
    scan = sum(v for m, v in masters.items() if m.startswith("SDFH"))
    kept = sum(v for m, v in masters.items() if m.startswith("DFFASRHQN"))
    report.check("scan flops", plain == 0 and scan > 0,
                 f"{scan} SDFH, {plain} plain flops, {kept} asynchronous reset flops left off the chains")
    gates = sum(v for m, v in masters.items() if m.startswith("ICG"))
    report.check("clock gates", gates > 0, f"{gates} ICG cells")
    logic = sum(v for m, v in masters.items() if m.endswith(("_R", "_L", "_SL"))
                and not m.startswith(("TAPCELL", "FILLER", "DECAP")))
    slvt = sum(v for m, v in masters.items() if m.endswith("_SL"))
    report.check("SLVT share", logic > 0 and slvt / logic <= SLVT_SHARE_MAX,
                 f"{slvt} of {logic} cells, {slvt / max(logic, 1):.3f}, at most {SLVT_SHARE_MAX}")

    if args.level == "scw_slice":
        sources = [(("PIN", f"west_scan_in[{i}]"), ("PIN", f"east_scan_out[{i}]")) for i in range(4)]
        sources += [(("PIN", f"east_scan_ret_in[{i}]"), ("PIN", f"west_scan_ret_out[{i}]")) for i in range(4)]
    else:
        sources = [(("u_slice0", f"west_scan_ret_out[{i}]"), ("PIN", f"scan_out[{i}]")) for i in range(4)]
        sources += [(("PIN", "scan_in[4]"), ("PIN", "scan_out[4]"))]
    lengths = trace_chains(design, sources, report, settings["spare_prefix"])
    core = [v for k, v in lengths.items() if k[1] != "scan_in[4]"]
    if core:
        spread = max(core) / max(min(core), 1)
        report.check("chain balance", spread <= CHAIN_SPREAD_MAX,
                     f"core chains of {min(core)} to {max(core)} flops, at most {CHAIN_SPREAD_MAX}:1")

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
