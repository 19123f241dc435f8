import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter

# targets of the specification
CELL_ESTIMATES = {"scw_slice": 27000, "scw_top": 18000, "design": 126000}
CELL_TOLERANCE = 0.10
SLVT_SHARE_MAX = 0.35
IR_DROP_MAX_PCT = 3.0
CORE_PERIOD_PS = 937.0
# the slice port budgets take 20 ps off each promise for the offset between any two levels' clocks
LEVEL_SPREAD_MAX_PS = 20.0
SLICE_COPIES = 4
CORNERS = ("SS", "FF")

# planned placed cells, corrected from the estimates by the breakdown of the final layouts
CELL_PLAN = {"scw_slice": 32000, "scw_top": 29500}
CELL_PLAN["design"] = CELL_PLAN["scw_top"] + SLICE_COPIES * CELL_PLAN["scw_slice"]

KIT_CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def logic_cells(masters):
    """Kit cells without taps, fill and decap, by threshold voltage."""
    vts = Counter()
    for master, count in masters.items():
        match = KIT_CELL.match(master)
        if match and not master.startswith(PHYSICAL_ONLY):
            vts[match.group(1)] += count
    return vts


def def_masters(path):
    masters = Counter()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                fields = line.split()
                if fields[:1] == ["-"]:
                    masters[fields[2]] += 1
    raise ValueError(f"{path}: no COMPONENTS section")


def netlist_masters(path):
    masters = Counter()
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(")
    with open(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(1)] += 1
    return masters


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def within(value, estimate):
    return abs(value - estimate) <= CELL_TOLERANCE * estimate


def check_cells(report, folders, stage):
    placed = {level: logic_cells(def_masters(os.path.join(folders[level], f"{stage}.def")))
              for level in ("scw_slice", "scw_top")}
    synthesized = {}
    for level in ("scw_slice", "scw_top"):
        path = os.path.join(folders[level], "synth.v")
        synthesized[level] = sum(logic_cells(netlist_masters(path)).values()) if os.path.exists(path) else None

    def whole(counts):
        return counts["scw_top"] + SLICE_COPIES * counts["scw_slice"]

    totals = {level: sum(vts.values()) for level, vts in placed.items()}
    totals["design"] = whole(totals)
    if None not in synthesized.values():
        synthesized["design"] = whole(synthesized)
    for level in ("scw_slice", "scw_top", "design"):
        plan = CELL_PLAN[level]
        estimate = CELL_ESTIMATES[level]
        count = totals[level]
        synth = synthesized.get(level)
        synth_text = f"{synth:,} synthesized ({(synth - estimate) / estimate:+.1%} on the estimate)" \
            if synth is not None else "no synthesized netlist"
        report.check(f"cells {level}", within(count, plan),
                     f"{count:,} placed at {stage}, {(count - plan) / plan:+.1%} on the plan of {plan:,} "
                     f"(within {CELL_TOLERANCE:.0%}), against about {estimate:,} in the statement of work "
                     f"({(count - estimate) / estimate:+.1%}), {synth_text}")
    return placed


def check_slvt(report, placed, stage):
    # at placement each level's share is held by the floorplan check
    if stage != "2_place":
        for level, vts in placed.items():
            share = vts["SL"] / max(sum(vts.values()), 1)
            report.check(f"SLVT share {level}", share <= SLVT_SHARE_MAX,
                         f"{vts['SL']:,} of {sum(vts.values()):,} cells, {share:.3f}, at most {SLVT_SHARE_MAX}")
    slvt = placed["scw_top"]["SL"] + SLICE_COPIES * placed["scw_slice"]["SL"]
    cells = sum(placed["scw_top"].values()) + SLICE_COPIES * sum(placed["scw_slice"].values())
    report.check("SLVT share design", cells > 0 and slvt / cells <= SLVT_SHARE_MAX,
                 f"{slvt:,} of {cells:,} cells with four slices, {slvt / max(cells, 1):.3f}, at most {SLVT_SHARE_MAX}")


def figure_value(figure):
    return figure["value"] if isinstance(figure, dict) else figure


def level_drops(path, def_path):
    """Static drop of each supply net in percent, or a reason why there is none."""
    if not os.path.exists(path):
        return None, f"no figure: {path} does not exist"
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        return None, f"no figure: {path} has no ir check"
    inputs = report.get("inputs", {})
    recorded = inputs.get(os.path.relpath(def_path, os.getcwd())) or inputs.get(def_path)
    if recorded is None:
        return None, f"no figure: {path} does not name {def_path} among its inputs"
    if recorded != sha256(def_path):
        return None, f"no figure: {path} was made from another {def_path}"
    drops = {}
    for item in check.get("items", []):
        match = re.search(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        net = re.search(r"(VDD|VSS)\w*", item.get("name", ""))
        if match and net:
            drops[net.group(0)] = max(drops.get(net.group(0), 0.0), float(match.group(1)))
    if drops:
        return drops, "per net"
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if figure is None:
        return None, f"no figure: {path} gives no ir_drop_pct"
    return {"*": float(figure_value(figure))}, "worst net of the level, taken for each rail"


def check_ir(report, folders, reports):
    drops = {}
    for level in ("scw_slice", "scw_top"):
        path = os.path.join(reports[level], "report.json")
        drops[level], basis = level_drops(path, os.path.join(folders[level], "6_final.def"))
        if drops[level] is None:
            report.check("IR drop per rail", False, f"{level}: {basis}")
            return
        print(f"note: {level} drop {basis}: " + ", ".join(f"{n} {v:.2f}%" for n, v in sorted(drops[level].items())))
    rails = sorted({net for values in drops.values() for net in values if net != "*"}) or ["VDD", "VSS"]
    for rail in rails:
        parts = [drops[level].get(rail, drops[level].get("*")) for level in ("scw_slice", "scw_top")]
        if None in parts:
            report.check(f"IR drop {rail}", False, f"no figure for {rail} at one level")
            continue
        total = sum(parts)
        report.check(f"IR drop {rail}", total <= IR_DROP_MAX_PCT,
                     f"slice {parts[0]:.2f}% + top {parts[1]:.2f}% = {total:.2f}%, at most {IR_DROP_MAX_PCT}%")


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["arrival"]:
            clock, group, count, mean, low, high = fields[1:7]
            arrivals[(clock, group)] = (int(count), float(mean), float(low), float(high))
    return arrivals


def check_clocks(report, flat, stage):
    if stage == "2_place":
        report.check("clock across levels", False, "no figure: clocks are ideal before the tree")
        return
    for corner in CORNERS:
        path = os.path.join(flat, f"flat_func_{corner}.txt")
        if not os.path.exists(path):
            report.check(f"clock across levels {corner}", False, f"no figure: {path} does not exist")
            continue
        arrivals = {group: values for (clock, group), values in read_arrivals(path).items() if clock == "core_clk"}
        slices = [f"u_slice{k}" for k in range(SLICE_COPIES)]
        if "top" not in arrivals or any(s not in arrivals for s in slices):
            report.check(f"clock across levels {corner}", False, f"no figure: {path} lacks a level's arrivals")
            continue
        top_mean = arrivals["top"][1]
        offsets = {s: arrivals[s][1] - top_mean for s in slices}
        spread = max(0.0, *offsets.values()) - min(0.0, *offsets.values())
        insertion = max(values[3] for values in arrivals.values())
        report.check(f"clock across levels {corner}", spread <= LEVEL_SPREAD_MAX_PS,
                     f"slice registers' mean arrival against the top's {top_mean:.1f} ps: "
                     + ", ".join(f"{s} {offsets[s]:+.1f}" for s in slices)
                     + f" ps, {spread:.1f} ps between the earliest and latest level, at most {LEVEL_SPREAD_MAX_PS:.1f};"
                     + f" insertion {insertion:.1f} ps over {sum(v[0] for v in arrivals.values()):,} registers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="6_final", choices=["2_place", "6_final"])
    parser.add_argument("--signoff", default="build/signoff", help="folder of each level's sign-off run")
    parser.add_argument("--flat", help="flat timing results of the stage")
    parser.add_argument("--top-build", help="the top's build folder, for a revision of the top alone")
    parser.add_argument("--top-signoff", help="the top's sign-off run, for a revision of the top alone")
    args = parser.parse_args()

    folders = {level: os.path.join(args.build, level) for level in ("scw_slice", "scw_top")}
    reports = {level: os.path.join(args.signoff, level) for level in ("scw_slice", "scw_top")}
    if args.top_build or args.top_signoff:
        folders["scw_top"] = args.top_build or folders["scw_top"]
        reports["scw_top"] = args.top_signoff or reports["scw_top"]
        print(f"note: top from {folders['scw_top']} and {reports['scw_top']}, "
              f"slice from {folders['scw_slice']} and {reports['scw_slice']}")

    report = Report()
    placed = check_cells(report, folders, args.stage)
    check_slvt(report, placed, args.stage)
    check_ir(report, folders, reports)
    check_clocks(report, args.flat or os.path.join(args.build, "checks", f"flat_{args.stage}"), args.stage)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
