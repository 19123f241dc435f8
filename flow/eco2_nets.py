import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import eco_nets
from eco_nets import MASK, source_pattern

# the nets and pins of the frozen top that the padding drop joins, found by their function
# Each skid buffer's valid, skid and ready registers take "skid valid or accepted" (or its
# inverse) in the gate in front of their data input; the data registers take the same net for
# their enables. The drop gives the three registers "skid valid or kept" in its place.
KEY_BITS = 32


def state(register):
    return source_pattern(f"{register}/state")


def pick(netlist, by_value, value, ports):
    nets = [net for net in by_value.get(value, []) if net not in ports]
    members = set(nets)
    for net in sorted(nets):
        instance, _ = netlist.driver.get(net, (None, None))
        if netlist.instances.get(instance, (None, {}))[1].get("A") not in members:
            return net
    return None


def data_gate(netlist, register):
    # the first gate in front of the register's data input, past hold buffers
    instance = next(name for name in netlist.instances if re.sub(r"\$_[A-Z_]+_$", "", name) == register)
    net = netlist.instances[instance][1]["D"]
    while True:
        gate, _ = netlist.driver[net]
        master, pins = netlist.instances[gate]
        if not master.startswith("BUF"):
            return gate, pins
        net = pins["A"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist, values = eco_nets.load(arguments.netlist, eco_nets.read_liberty(arguments.liberty), arguments.lef)
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    ports = set(netlist.inputs)

    lines = []
    failed = []
    for port in (0, 1):
        skid = f"u_skid{port}"
        held = state(f"{skid}.skid_valid")
        # The accept is formed again from its terms, because the frozen accept net heads the
        # top's latest path (a port's valid to its data enables) and takes no extra load.
        found = {
            "held_n": pick(netlist, by_value, MASK ^ held, ports) or "",
            "valid": pick(netlist, by_value, source_pattern(f"contrib{port}_valid"), ports) or "",
            "ready": pick(netlist, by_value, state(f"{skid}.ready_q"), ports) or "",
        }
        keys = [pick(netlist, by_value, source_pattern(f"contrib{port}_key[{bit}]"), ports) for bit in range(KEY_BITS)]
        for name, net in list(found.items()) + [(f"key[{bit}]", net) for bit, net in enumerate(keys)]:
            if not net:
                failed.append(f"port {port} {name}")
        either = held | (source_pattern(f"contrib{port}_valid") & state(f"{skid}.ready_q"))
        moves = []
        for register in ("main_valid", "skid_valid", "ready_q"):
            gate, pins = data_gate(netlist, f"{skid}.{register}")
            for pin, net in pins.items():
                if values.get(net) == either:
                    moves.append(f"{{{gate} {pin} 1}}")
                elif values.get(net) == MASK ^ either:
                    moves.append(f"{{{gate} {pin} 0}}")
        if len(moves) != 3:
            failed.append(f"port {port}: {len(moves)} register gates take skid valid or accepted, 3 expected")
        print(f"eco2_nets: port {port}: {found}, moves {moves}")
        for name, net in found.items():
            lines.append(f"set eco_{name}({port}) {net}")
        lines.append(f"set eco_key({port}) {{{' '.join(net or '' for net in keys)}}}")
        lines.append(f"set eco_moves({port}) {{{' '.join(moves)}}}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    if failed:
        print(f"eco2_nets: not found: {'; '.join(failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
