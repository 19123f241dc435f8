#!/usr/bin/env python3
"""Print a copy of a flat gate netlist in which the named output ports become plain wires."""
import re
import sys


def drop_ports(text, ports):
    for port in ports:
        name = re.escape(port)
        text, declared = re.subn(r"\boutput\b(\s*(\[[^\]]*\])?\s*)" + name + r"\s*;", r"wire\1" + port + ";", text, count=1)
        if not declared:
            sys.exit(f"drop_ports: no output declaration of {port}")
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        names = [item.strip() for item in header.group(1).split(",")]
        kept = ", ".join(item for item in names if item != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    return text


if __name__ == "__main__":
    netlist, *ports = sys.argv[1:]
    with open(netlist) as source:
        sys.stdout.write(drop_ports(source.read(), ports))
