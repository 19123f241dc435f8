import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import eco_nets
from eco_nets import MASK, source_pattern

# the frozen top's nets that the slave's reset fix connects to, found by their function: the
# slave's old reset, fabric_rst && !transfer && state != ERROR_FIRST, and its three terms
SLAVE = "u_ahb_slave."


def state(register):
    return source_pattern(f"{register}/state")


def functions():
    scan_mode = source_pattern("scan_mode")
    # the synchronizer's output, fabric_rst's inverse: the pin in scan mode and stage 2's QN otherwise
    synchronized = (scan_mode & source_pattern("fabric_rst_n")) | ((MASK ^ scan_mode) & (MASK ^ state("u_fabric_reset_sync.u_stage2")))
    transfer = source_pattern("ahb_hsel") & source_pattern("ahb_hready") & source_pattern("ahb_htrans[1]")
    # READY, ERROR_FIRST, ERROR_SECOND, CORE_ISSUE, CORE_WAIT in binary order
    bits = [state(f"{SLAVE}state[{bit}]") for bit in range(3)]
    error_first = bits[0] & (MASK ^ bits[1]) & (MASK ^ bits[2])
    hold = (MASK ^ synchronized) & (MASK ^ transfer) & (MASK ^ error_first)
    return {"hold": hold, "synchronized": synchronized, "transfer": transfer, "error_first": error_first}


# Synthesis may form a register's next state from ERROR_FIRST without the old reset's net,
# because that reset never acted there. The frozen netlist is evaluated with the old reset's
# inverse driven as the patch drives it, !fabric_rst || transfer || ERROR_FIRST && !window_idle_q, and every
# register input and output but the scan outputs is compared with the synthesis of the fixed RTL. A slave register that
# differs takes a gate in front of its D: an AND with the new reset's inverse where that gives the
# reference, an OR with the new reset where that does. Any other difference stops the patch.
def patch_plan(netlist, root, found, reference):
    window = state(f"{SLAVE}window_idle_q")
    root_new = found["synchronized"] | found["transfer"] | (found["error_first"] & (MASK ^ window))
    hold_new = MASK ^ root_new
    patched = eco_nets.endpoint_signatures(netlist, netlist.signatures({root: root_new}))
    expected = eco_nets.endpoint_signatures(*reference)
    failed = []
    window_data = expected.get(f"{SLAVE}window_idle_q/D")
    if window_data != MASK ^ ((MASK ^ found["synchronized"]) & found["transfer"]):
        failed.append("the reference's window_idle_q does not load !(fabric_rst && transfer)")
    gates = []
    for name in sorted(set(patched) & set(expected)):
        if patched[name] == expected[name] or name.startswith("scan_out"):
            continue
        register, _, pin = name.rpartition("/")
        if not register.startswith(SLAVE) or pin != "D":
            failed.append(f"{name} differs outside the slave's registers")
        elif root_new & patched[name] == expected[name]:
            gates.append((eco_nets.register_instance(netlist, register), 0))
        elif hold_new | patched[name] == expected[name]:
            gates.append((eco_nets.register_instance(netlist, register), 1))
        else:
            failed.append(f"{name} differs and no gate with the new reset mends it")
    missing = sorted(set(expected) - set(patched) - {f"{SLAVE}window_idle_q/D"})
    failed.extend(f"{name} has no counterpart" for name in missing if not name.startswith("scan_out"))
    return gates, failed


def main():
    parser = eco_nets.patch_parser()
    parser.add_argument("--reference", required=True, help="the synthesis of the fixed RTL")
    arguments = parser.parse_args()
    liberty = eco_nets.read_liberty(arguments.liberty)
    netlist, values = eco_nets.load(arguments.netlist, liberty, arguments.lef)
    found = functions()
    roots = {}
    lines, missing = eco_nets.roots_lines("eco_reset_nets", found, netlist, values, roots)
    if missing:
        print(f"eco_reset_nets: no net found for {', '.join(missing)}")
        return 1
    if len(roots["hold"]) != 1 or roots["hold"][0][1] != 0:
        print(f"eco_reset_nets: the old reset has roots {roots['hold']}, and the patch expects one of its inverse")
        return 1
    gates, failed = patch_plan(netlist, roots["hold"][0][0], found, eco_nets.load(arguments.reference, liberty, arguments.lef))
    for message in failed:
        print(f"eco_reset_nets: {message}")
    for register, reset in gates:
        print(f"eco_reset_nets: {register} takes its next state without the reset, and gets a gate to {reset} in front of its D")
    print(f"eco_reset_nets: with {len(gates)} gates the patched netlist equals the reference at every other register and output")
    lines.append(f"set eco_unreset {{{' '.join(f'{{{{{register}}} {reset}}}' for register, reset in gates)}}}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
