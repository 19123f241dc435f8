import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import eco_nets
from eco_nets import MASK, source_pattern

# the frozen top's nets that the slave's reset fix connects to, found by their function: the
# slave's old reset, fabric_rst && !transfer && state != ERROR_FIRST, and its three terms


def state(register):
    return source_pattern(f"{register}/state")


def functions():
    scan_mode = source_pattern("scan_mode")
    # the synchronizer's output, fabric_rst's inverse: the pin in scan mode and stage 2's QN otherwise
    synchronized = (scan_mode & source_pattern("fabric_rst_n")) | ((MASK ^ scan_mode) & (MASK ^ state("u_fabric_reset_sync.u_stage2")))
    transfer = source_pattern("ahb_hsel") & source_pattern("ahb_hready") & source_pattern("ahb_htrans[1]")
    # READY, ERROR_FIRST, ERROR_SECOND, CORE_ISSUE, CORE_WAIT in binary order
    bits = [state(f"u_ahb_slave.state[{bit}]") for bit in range(3)]
    error_first = bits[0] & (MASK ^ bits[1]) & (MASK ^ bits[2])
    hold = (MASK ^ synchronized) & (MASK ^ transfer) & (MASK ^ error_first)
    return {"hold": hold, "synchronized": synchronized, "transfer": transfer, "error_first": error_first}


if __name__ == "__main__":
    sys.exit(1 if eco_nets.roots_main("eco_reset_nets", functions) else 0)
