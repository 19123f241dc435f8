import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import eco_nets
from eco_nets import source_pattern

# the cone of the frozen top that the padding drop changes, found by its function
# Each skid buffer's valid, skid and ready registers take the port's valid through the accept logic.
# The drop gives these three registers the valid with padding keys taken out, and leaves the data
# enables on the plain valid. Gates of the cone that feed only the three registers take the new
# valid in place, and gates that also feed the rest are copied for the registers' side.
KEY_BITS = 32
REGISTERS = ("main_valid", "skid_valid", "ready_q")


def pick(netlist, by_value, value, ports):
    nets = [net for net in by_value.get(value, []) if net not in ports]
    members = set(nets)
    for net in sorted(nets):
        instance, _ = netlist.driver.get(net, (None, None))
        if netlist.instances.get(instance, (None, {}))[1].get("A") not in members:
            return net
    return None


def main():
    arguments = eco_nets.patch_parser().parse_args()

    netlist, values = eco_nets.load(arguments.netlist, eco_nets.read_liberty(arguments.liberty), arguments.lef)
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    ports = set(netlist.inputs)

    # gates, their inputs and outputs, and the loads of every net
    inputs = {}
    outputs = {}
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        for pin, net in pins.items():
            direction = cell["pins"].get(pin, ("",))[0] if cell else ("output" if netlist.driver.get(net) == (name, pin) else "input")
            if direction == "output":
                outputs.setdefault(name, []).append((pin, net))
            else:
                loads.setdefault(net, []).append((name, pin))
                inputs.setdefault(name, []).append((pin, net))

    def is_gate(name):
        master = netlist.instances[name][0]
        cell = netlist.cells.get(master)
        return master != "assign" and cell is not None and not cell["sequential"]

    lines = []
    failed = []
    for port in (0, 1):
        skid = f"u_skid{port}"
        valid = pick(netlist, by_value, source_pattern(f"contrib{port}_valid"), ports)
        keys = [pick(netlist, by_value, source_pattern(f"contrib{port}_key[{bit}]"), ports) for bit in range(KEY_BITS)]
        if not valid:
            failed.append(f"port {port} valid")
        failed.extend(f"port {port} key[{bit}]" for bit, net in enumerate(keys) if not net)
        if not valid:
            continue

        # gates between the valid and the three registers
        targets = {(eco_nets.register_instance(netlist, f"{skid}.{register}"), "D") for register in REGISTERS}
        forward = set()
        pending = [valid]
        while pending:
            for name, _ in loads.get(pending.pop(), []):
                if name not in forward and is_gate(name):
                    forward.add(name)
                    pending.extend(net for _, net in outputs.get(name, []))
        backward = set()
        pending = [netlist.instances[name][1][pin] for name, pin in targets]
        while pending:
            name, _ = netlist.driver.get(pending.pop(), (None, None))
            if name is not None and name not in backward and name in netlist.instances and is_gate(name):
                backward.add(name)
                pending.extend(net for _, net in inputs.get(name, []))
        cone = forward & backward
        if not cone:
            failed.append(f"port {port}: no gate between the valid and the registers")
            continue

        # a gate is copied where it, or a gate after it in the cone, also feeds the rest
        def outside(name):
            return any(load not in cone and (load, pin) not in targets
                       for _, net in outputs.get(name, []) for load, pin in loads.get(net, []))
        shared = {name for name in cone if outside(name)}
        changed = True
        while changed:
            changed = False
            for name in cone - shared:
                if any(load in shared for _, net in outputs.get(name, []) for load, _ in loads.get(net, [])):
                    shared.add(name)
                    changed = True

        # cone gates in order from the valid, each with the inputs that change
        order = []
        placed = set()
        while len(order) < len(cone):
            for name in sorted(cone - placed):
                sources = [netlist.driver.get(net, (None,))[0] for _, net in inputs.get(name, [])]
                if all(source not in cone or source in placed for source in sources):
                    order.append(name)
                    placed.add(name)
        entries = []
        for name in order:
            changes = []
            for pin, net in inputs.get(name, []):
                source = netlist.driver.get(net, (None,))[0]
                if net == valid:
                    changes.append(f"{pin} valid")
                elif source in shared:
                    changes.append(f"{pin} copy:{source}")
            if not changes:
                continue
            mode = "copy" if name in shared else "rewire"
            entries.append(f"{{{name} {mode} {{{' '.join(changes)}}}}}")
        copies = [f"{{{name} {pin}}}" for name, pin in sorted(targets)
                  if netlist.driver.get(netlist.instances[name][1][pin], (None,))[0] in shared]
        print(f"eco2_nets: port {port}: valid {valid}, {len(cone)} cone gates, {len(shared)} copied, "
              f"registers on copies {len(copies)}")
        lines.append(f"set eco_valid({port}) {valid}")
        lines.append(f"set eco_key({port}) {{{' '.join(net or '' for net in keys)}}}")
        lines.append(f"set eco_cone({port}) {{{' '.join(entries)}}}")
        lines.append(f"set eco_registers({port}) {{{' '.join(copies)}}}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    if failed:
        print(f"eco2_nets: not found: {'; '.join(failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
