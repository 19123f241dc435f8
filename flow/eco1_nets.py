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
    eco_nets.roots_main("eco1_nets", functions)


if __name__ == "__main__":
    main()
