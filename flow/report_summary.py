import argparse
import sys

MODES = ("func", "shift")
PATH_KEYS = ("setup_wns", "hold_wns", "input_setup", "input_hold", "output_setup", "output_hold")
COLUMNS = ("setup_wns", "setup_tns", "hold_wns", "input_setup", "input_hold", "output_setup", "output_hold")


class ReportError(Exception):
    pass


def parse_line(line):
    words = line.split()
    if len(words) < 4 or words[0] != "report:":
        raise ReportError(f"unparsed line: {line!r}")
    mode, corner, key, fields = words[1], words[2], words[3], words[4:]
    try:
        if key == "clocks":
            if not fields:
                raise ValueError
            value = fields
        elif key == "setup_tns":
            if len(fields) != 1:
                raise ValueError
            value = float(fields[0])
        elif key in PATH_KEYS:
            if len(fields) != 3:
                raise ValueError
            value = (float(fields[0]), fields[1], fields[2])
        elif key == "reference":
            if len(fields) != 4:
                raise ValueError
            value = (fields[0], fields[1], float(fields[2]), float(fields[3]))
            key = f"reference {fields[0]}"
        elif key == "port_skew":
            if len(fields) != 6:
                raise ValueError
            value = (fields[0], float(fields[1]), fields[2], float(fields[3]), float(fields[4]), int(fields[5]))
            key = f"port_skew {fields[0]}"
        else:
            raise ReportError(f"unknown key {key!r}: {line!r}")
    except ValueError:
        raise ReportError(f"unparsed line: {line!r}") from None
    return mode, corner, key, value


def read_report(path):
    sections = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            mode, corner, key, value = parse_line(line.rstrip("\n"))
            section = sections.setdefault((mode, corner), {})
            if key in section:
                raise ReportError(f"{path}: {key} given twice for {mode} {corner}")
            section[key] = value
    corners = {corner for _, corner in sections}
    if len(corners) != 1:
        raise ReportError(f"{path}: one corner expected, found {sorted(corners) or 'none'}")
    corner = corners.pop()
    for mode in MODES:
        section = sections.get((mode, corner))
        if section is None:
            raise ReportError(f"{path}: no {mode} section")
        needed = ["clocks", *COLUMNS]
        needed += [f"{kind} {clock}" for clock in section.get("clocks", []) for kind in ("reference", "port_skew")]
        missing = [key for key in needed if key not in section]
        if missing:
            raise ReportError(f"{path}: {mode} {corner} lacks {', '.join(missing)}")
    return corner, sections


def slack_text(value):
    return f"{value[0]:.1f}" if isinstance(value, tuple) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Check and tabulate the final timing reports of one database.")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    rows = []
    try:
        for path in arguments.reports:
            corner, sections = read_report(path)
            for mode in MODES:
                rows.append((mode, corner, sections[(mode, corner)]))
    except (OSError, ReportError) as error:
        print(f"report: {error}", file=sys.stderr)
        return 1

    print(f"{'mode':6} {'corner':6} " + " ".join(f"{column:>12}" for column in COLUMNS) + "  (ps)")
    for mode, corner, section in rows:
        print(f"{mode:6} {corner:6} " + " ".join(f"{slack_text(section[column]):>12}" for column in COLUMNS))
    print()
    print(f"{'mode':6} {'corner':6} {'clock':10} {'port skew':>9} {'register':45} {'reference':45} {'mean':>7}")
    for mode, corner, section in rows:
        for clock in section["clocks"]:
            _, skew, register, _, mean, count = section[f"port_skew {clock}"]
            reference = section[f"reference {clock}"][1]
            print(f"{mode:6} {corner:6} {clock:10} {skew:9.1f} {register:45} {reference:45} {mean:7.1f}  ({count} port registers)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
