import argparse
import mmap
import os
import re
import struct
import sys

CORNERS = ("SS", "TT", "FF")


class ViewError(Exception):
    pass


def split_corner(stem):
    name, _, corner = stem.rpartition("_")
    if corner not in CORNERS:
        raise ViewError(f"no corner in the name (one of {', '.join(CORNERS)})")
    return name, corner


def check_gds(path, stem):
    # The top structure's STRNAME record is searched for as bytes, and the stream must end
    # with ENDLIB and at most zero padding, so that a file cut short fails.
    name = stem.encode()
    if len(name) % 2:
        name += b"\0"
    strname = struct.pack(">HBB", 4 + len(name), 0x06, 0x06) + name
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[2:4] != b"\x00\x02":
            raise ViewError("no HEADER record at the start")
        if data.find(strname) < 0:
            raise ViewError(f"no structure {stem}")
        endlib = data.rfind(b"\x00\x04\x04\x00")
        if endlib < 0 or data[endlib + 4:].count(0) != len(data) - endlib - 4:
            raise ViewError("no ENDLIB record at the end")
    return f"structure {stem}"


def check_lef(path, stem):
    text = open(path).read()
    if not re.search(rf"^\s*MACRO\s+{stem}\s*$", text, re.M):
        raise ViewError(f"no MACRO {stem}")
    if not re.search(rf"^\s*END\s+{stem}\s*$", text, re.M):
        raise ViewError(f"macro {stem} has no END")
    pins = len(re.findall(r"^\s*PIN\s+\S+", text, re.M))
    if pins == 0:
        raise ViewError(f"macro {stem} has no pins")
    return f"macro {stem}, {pins} pins"


def check_liberty(path, stem):
    cell, corner = split_corner(stem)
    text = open(path).read()
    if not re.search(rf"^\s*library\s*\(\s*\"?{stem}\"?\s*\)", text, re.M):
        raise ViewError(f"no library {stem}")
    if not re.search(rf"^\s*cell\s*\(\s*\"?{cell}\"?\s*\)", text, re.M):
        raise ViewError(f"no cell {cell}")
    if not text.rstrip().endswith("}"):
        raise ViewError("cut short, no closing brace")
    pins = len(re.findall(r"^\s*pin\s*\(", text, re.M))
    return f"cell {cell} at {corner}, {pins} pins"


def check_netlist(path, stem):
    text = open(path).read()
    if not re.search(rf"^\s*module\s+{stem}\b", text, re.M):
        raise ViewError(f"no module {stem}")
    if text.count("endmodule") < text.count("\nmodule ") + text.startswith("module "):
        raise ViewError("a module has no endmodule")
    return f"module {stem}"


def check_spef(path, stem):
    design, corner = split_corner(stem)
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        header = data[:4096].decode(errors="replace")
        if not re.search(rf'^\*DESIGN\s+"{design}"', header, re.M):
            raise ViewError(f"no *DESIGN {design}")
        nets = 0
        position = data.find(b"\n*D_NET ")
        while position >= 0:
            nets += 1
            position = data.find(b"\n*D_NET ", position + 1)
    if nets == 0:
        raise ViewError("no *D_NET")
    return f"design {design} at {corner}, {nets} nets"


def check_sdc(path, stem):
    text = open(path).read()
    clocks = len(re.findall(r"^\s*create_clock\b", text, re.M))
    if clocks == 0:
        raise ViewError("no create_clock")
    return f"{clocks} clock{'s' if clocks > 1 else ''}"


CHECKS = {
    ".gds": check_gds,
    ".lef": check_lef,
    ".lib": check_liberty,
    ".v": check_netlist,
    ".spef": check_spef,
    ".sdc": check_sdc,
}


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views of one design")
    parser.add_argument("views", nargs="+", help="every view that the folder must hold")
    args = parser.parse_args()

    failures = 0
    for path in args.views:
        name = os.path.basename(path)
        stem, suffix = os.path.splitext(name)
        passed = False
        if suffix not in CHECKS:
            detail = f"no check for {suffix or 'a file without suffix'}"
        elif not os.path.isfile(path):
            detail = "missing"
        elif os.path.getsize(path) == 0:
            detail = "empty"
        else:
            try:
                detail = CHECKS[suffix](path, stem)
                passed = True
            except ViewError as error:
                detail = str(error)
            except (OSError, ValueError) as error:
                detail = f"unreadable: {error}"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed

    print(f"views: {len(args.views)} checked, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
