"""Writes the made-up levels and sign-off reports on which the target check must fail.

Run from the project's root: python3 tests/cases/targets/make_levels.py
"""
import hashlib
import json
import os

HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)))

# cells of each made-up level: (master, count)
# The slice's 30,000 cells lie within the tolerance of its plan of 32,000, over its estimate of 27,000.
# The top's 18,000 meet its estimate but miss its plan of 29,500, and so does the strip's 138,000.
LEVELS = {
    "scw_slice": [("INVx1_ASAP7_75t_R", 9000), ("NAND2xp5_ASAP7_75t_L", 6000), ("BUFx2_ASAP7_75t_SL", 15000),
                  ("TAPCELL_ASAP7_75t_R", 8)],
    "scw_top": [("INVx1_ASAP7_75t_R", 10800), ("NAND2xp5_ASAP7_75t_L", 5400), ("BUFx2_ASAP7_75t_SL", 1800)],
}

# static drop per level: ir_drop_pct and per-net items
DROPS = {
    "scw_slice": (1.2, [("drop/VDD", "fail", "1.20% (at most 1.0)"), ("drop/VSS", "pass", "0.50% (at most 1.0)")]),
    "scw_top": (2.0, []),
}


def write_def(path, cells):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    total = sum(count for _, count in cells)
    with open(path, "w") as out:
        out.write("# written by tests/cases/targets/make_levels.py\n")
        out.write("VERSION 5.8 ;\nDESIGN made_up ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"COMPONENTS {total} ;\n")
        index = 0
        for master, count in cells:
            for _ in range(count):
                out.write(f"- c{index} {master} ;\n")
                index += 1
        out.write("END COMPONENTS\nEND DESIGN\n")


def sha256(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()


def write_report(path, level, def_path, digest):
    figure, items = DROPS[level]
    failed = any(status == "fail" for _, status, _ in items)
    report = {
        "written_by": "tests/cases/targets/make_levels.py",
        "verdict": "FAIL" if failed else "OPEN",
        "not_run": [],
        "figures": {"ir_drop_pct": figure},
        "inputs": {def_path: digest},
        "checks": {"ir": {"status": "fail" if failed else "pass",
                          "figures": {"ir_drop_pct": {"value": figure}},
                          "items": [{"name": n, "status": s, "text": t} for n, s, t in items]}},
    }
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        json.dump(report, out, indent=1)
        out.write("\n")


def main():
    for level, cells in LEVELS.items():
        def_path = os.path.join(HERE, "levels", level, "6_final.def")
        write_def(def_path, cells)
        # the stale reports name the slice's layout with a digest that no file has
        write_report(os.path.join(HERE, "signoff", level, "report.json"), level, def_path, sha256(def_path))
        stale = "0" * 64 if level == "scw_slice" else sha256(def_path)
        write_report(os.path.join(HERE, "signoff_stale", level, "report.json"), level, def_path, stale)


if __name__ == "__main__":
    main()
