import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import eco_nets
from eco_nets import MASK, source_pattern

# the frozen top's nets that the round-robin patch connects to, found by their function
KEY_LSB = 384
SLICES = 4


def state(register):
    return source_pattern(f"{register}/state")


def key_bit(port, bit):
    return state(f"u_skid{port}.main_data[{KEY_LSB + bit}]")


def slice_onehot(port):
    low = key_bit(port, 0) ^ key_bit(port, 10) ^ key_bit(port, 20)
    high = key_bit(port, 1) ^ key_bit(port, 11) ^ key_bit(port, 21)
    return [(high if j & 2 else MASK ^ high) & (low if j & 1 else MASK ^ low) for j in range(SLICES)]


def functions():
    onehot = [slice_onehot(0), slice_onehot(1)]
    valid = [state(f"u_skid{port}.main_valid") for port in (0, 1)]
    available = []
    for j in range(SLICES):
        credits = 0
        for bit in range(4):
            credits |= state(f"u_router.credit_count[{j}][{bit}]")
        available.append(credits | source_pattern(f"u_slice0/west_credit[{j}]"))
    head_available = [0, 0]
    for port in (0, 1):
        for j in range(SLICES):
            head_available[port] |= onehot[port][j] & available[j]
    same = 0
    for j in range(SLICES):
        same |= onehot[0][j] & onehot[1][j]
    send0 = valid[0] & head_available[0]
    send1 = valid[1] & head_available[1] & (MASK ^ (send0 & same))
    found = {"send0": send0, "send1": send1, "valid1": valid[1]}
    for port in (0, 1):
        found[f"low{port}"] = key_bit(port, 0) ^ key_bit(port, 10) ^ key_bit(port, 20)
        found[f"high{port}"] = key_bit(port, 1) ^ key_bit(port, 11) ^ key_bit(port, 21)
    return found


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

    # A root is a net of the function, or of its inverse, that is not a buffer or inverter of
    # another such net. The patch goes in at each root, so every copy below it follows.
    lines = []
    missing = []
    for name, value in functions().items():
        nets = [(net, 1) for net in by_value.get(value, [])] + [(net, 0) for net in by_value.get(MASK ^ value, [])]
        members = {net for net, _ in nets}
        roots = []
        for net, polarity in nets:
            instance, _ = netlist.driver.get(net, (None, None))
            master, pins = netlist.instances.get(instance, (None, {}))
            inputs = [pin_net for pin, pin_net in pins.items() if pin in ("A",)]
            if not (inputs and inputs[0] in members):
                roots.append((net, polarity))
        print(f"eco1_nets: {name}: {len(nets)} nets, roots {roots}")
        if not roots:
            missing.append(name)
        lines.append(f"set eco_roots({name}) {{{' '.join(f'{{{net} {polarity}}}' for net, polarity in roots)}}}")
        lines.append(f"set eco_nets({name}) {{{' '.join(f'{{{net} {polarity}}}' for net, polarity in nets)}}}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    if missing:
        print(f"eco1_nets: no net found for {', '.join(missing)}")


if __name__ == "__main__":
    main()
