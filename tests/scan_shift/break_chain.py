import argparse
import re
import sys

FLOP = re.compile(r"^\s*(SDFHx\d+_ASAP7_75t_\w+)\s+(\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def net_text(net):
    # an escaped name ends at white space
    return net + " " if net.startswith("\\") else net


def read_flops(lines):
    """Scan flops by name: first and last line of the instance and its pin nets."""
    flops = {}
    index = 0
    while index < len(lines):
        match = FLOP.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(");"):
            index += 1
        text = "".join(lines[first:index + 1])
        flops[match.group(2)] = {"first": first, "last": index, "pins": dict(PIN.findall(text))}
        index += 1
    return flops


def reconnect(lines, flop, pin, net):
    for index in range(flop["first"], flop["last"] + 1):
        changed = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net_text(net)})", lines[index])
        if changed != lines[index]:
            lines[index] = changed
            return
    raise ValueError(f"no pin {pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=["skip", "cut"], required=True,
                        help="skip: the next flop takes this flop's SI net; cut: this flop's SI takes its D net")
    parser.add_argument("--instance", help="flop to break at; default the middle one of those between two flops")
    args = parser.parse_args()

    lines = open(args.netlist).readlines()
    flops = read_flops(lines)
    if not flops:
        sys.exit(f"break_chain: no scan flops in {args.netlist}")
    by_output = {f["pins"].get("QN"): name for name, f in flops.items()}
    by_input = {}
    for name, flop in flops.items():
        by_input.setdefault(flop["pins"].get("SI"), []).append(name)

    # flops whose SI comes straight from a flop and whose QN feeds exactly one SI
    inner = sorted(name for name, flop in flops.items()
                   if flop["pins"].get("SI") in by_output and len(by_input.get(flop["pins"].get("QN"), [])) == 1)
    name = args.instance or (inner[len(inner) // 2] if inner else None)
    if name not in flops or name not in inner:
        sys.exit(f"break_chain: {name} is not a flop between two flops of a chain")
    flop = flops[name]

    if args.mode == "skip":
        successor = by_input[flop["pins"]["QN"]][0]
        reconnect(lines, flops[successor], "SI", flop["pins"]["SI"])
        print(f"break_chain: {successor} SI now on {flop['pins']['SI']}, so {name} leaves its chain")
    else:
        reconnect(lines, flop, "SI", flop["pins"]["D"])
        print(f"break_chain: {name} SI now on its D net {flop['pins']['D']}")

    with open(args.out, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
