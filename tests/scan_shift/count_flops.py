"""Count the scan flops of a netlist that are on a chain: every scan flop but the spares whose scan
input is still on a spare tie."""

import argparse
import re

FLOP = re.compile(r"\bSDFHx\d+_ASAP7_75t_(?:R|L|SL)\s+(\S+)\s*\((.*?)\);", re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--tie-prefix", default="spare_tie_net")
    args = parser.parse_args()
    text = open(args.netlist).read()
    chained = 0
    for match in FLOP.finditer(text):
        scan_in = re.search(r"\.SI\(\s*\\?(\S+?)\s*\)", match.group(2))
        if scan_in and scan_in.group(1).startswith(args.tie_prefix):
            continue
        chained += 1
    print(chained)


if __name__ == "__main__":
    main()
