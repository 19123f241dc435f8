import argparse
import os
import sys

VIEWS = ("flat", "abstract")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps")


def read_result(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[0] in FIGURES:
            figures[fields[0]] = float(fields[1])
        elif len(fields) == 3 and fields[0] in ("worst_setup", "worst_hold"):
            figures[fields[0]] = f"{fields[1]} -> {fields[2]}"
    missing = [f for f in FIGURES if f not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the flat timing runs")
    args = parser.parse_args()

    failures = 0
    worst = {}
    print(f"{'mode':6} {'corner':6} {'flat WNS':>9} {'TNS':>9} {'hold':>8}   {'abstract WNS':>12} {'TNS':>9} {'hold':>8}"
          f"   {'flat - abstract':>17}")
    for mode in MODES:
        for corner in CORNERS:
            results = {}
            for view in VIEWS:
                path = os.path.join(args.dir, f"{view}_{mode}_{corner}.txt")
                try:
                    results[view] = read_result(path)
                except (OSError, ValueError) as error:
                    print(f"FAIL {view} {mode} {corner}: {error}")
                    failures += 1
            if "flat" not in results:
                continue
            flat = results["flat"]
            line = f"{mode:6} {corner:6} {flat['setup_wns_ps']:9.1f} {flat['setup_tns_ps']:9.1f} {flat['hold_wns_ps']:8.1f}"
            if "abstract" in results:
                abstract = results["abstract"]
                line += (f"   {abstract['setup_wns_ps']:12.1f} {abstract['setup_tns_ps']:9.1f} {abstract['hold_wns_ps']:8.1f}"
                         f"   {flat['setup_wns_ps'] - abstract['setup_wns_ps']:+8.1f} {flat['hold_wns_ps'] - abstract['hold_wns_ps']:+8.1f}")
            print(line)
            for figure in ("setup_wns_ps", "hold_wns_ps"):
                if figure not in worst or flat[figure] < worst[figure][0]:
                    worst[figure] = (flat[figure], f"{mode} {corner}")
            for label in ("worst_setup", "worst_hold"):
                if label in flat:
                    print(f"    {label.replace('_', ' ')}: {flat[label]}")
            if flat["setup_wns_ps"] < 0 or flat["hold_wns_ps"] < 0:
                print(f"FAIL flat {mode} {corner}: negative slack")
                failures += 1
    for figure, label in (("setup_wns_ps", "setup"), ("hold_wns_ps", "hold")):
        if figure in worst:
            print(f"worst flat {label}: {worst[figure][0]:.1f} ps, {worst[figure][1]}")
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
