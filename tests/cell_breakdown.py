import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_targets import KIT_CELL, PHYSICAL_ONLY, SLICE_COPIES

BUFFER = re.compile(r"^(BUF|INV|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile|scw_slice)")
REGISTER = re.compile(r"^(DFF|SDF)")
SHIFT_DATA = re.compile(r"scan_(ret_)?(in|out)\b")

# name prefixes of the layout stages
PORT_PREFIXES = ("input", "output", "scan_en_port", "scan_mode_port")
CLOCK_PREFIXES = ("clkbuf_", "cts", "sram_clock", "slice_clock")
REPAIR_PREFIXES = ("rebuffer", "split", "repair", "load_slew", "wire", "max_cap", "max_length", "gate_clone")
SPARE_PREFIX = "spare_"
PORT_REGISTER_REACH = 10.0

# units of the top by the first part of a register's name
RESET_UNITS = re.compile(r"^(u_core_reset_sync|u_fabric_reset_sync|u_core_reset_to_fabric|u_fabric_reset_to_core|"
                         r"g_slice_reset\[\d+\])$")
SKID_UNITS = re.compile(r"^u_skid\d$")
# units behind the top's output ports and the slices' input pins, as the top's RTL wires them
PIN_UNITS = [
    (re.compile(r"lane\d_target"), "u_router"),
    (re.compile(r"lane\d_(key|psum)|^contrib\d_ready"), "u_skid0, u_skid1"),
    (re.compile(r"drain_req_|spill_hold"), "u_flush"),
    (re.compile(r"^axi_"), "u_axi_writer"),
    (re.compile(r"^seq_"), "u_seq_port"),
    (re.compile(r"^ahb_"), "u_ahb_slave"),
    (re.compile(r"core_rst"), "reset synchronizers, slice resets"),
]

ROWS = [
    ("synthesis", "synthesis cells kept"),
    ("port", "port buffers"),
    ("clock", "clock tree"),
    ("scan_enable", "scan-enable tree"),
    ("hold_functional", "hold repair, functional paths"),
    ("hold_shift", "hold repair, shift paths"),
    ("hold_both", "hold repair, functional and shift"),
    ("repair", "setup, slew and load repair"),
    ("tie", "tie cells"),
    ("spare", "spare gates and their ties"),
    ("other", "unclassified"),
]
NOT_COUNTED = [("tap", "taps"), ("filler", "fillers"), ("decap", "decaps"), ("block", "macros and partitions")]


def plain(name):
    return name.replace("\\", "")


def synthesized_names(path):
    names = {}
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\S+)\s*\(")
    with open(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names[plain(match.group(2))] = match.group(1)
    return names


class Layout:
    def __init__(self, path):
        self.master = {}
        self.location = {}
        self.pins = defaultdict(list)
        self.terms = defaultdict(list)
        self.ports = {}
        with open(path) as text:
            for line in text:
                fields = line.split()
                if fields[0] == "I":
                    name = plain(fields[1])
                    self.master[name] = fields[2]
                    self.location[name] = (float(fields[3]), float(fields[4]))
                elif fields[0] == "P":
                    name = plain(fields[1])
                    self.pins[name].append((fields[2], fields[3], fields[4]))
                    self.terms[fields[4]].append((name, fields[2], fields[3]))
                elif fields[0] == "B":
                    port = plain(fields[1])
                    self.ports[port] = (fields[2], fields[3], float(fields[4]), float(fields[5]))
                    # a port drives its net when it is an input
                    direction = "OUTPUT" if fields[2] == "INPUT" else "INPUT"
                    self.terms[fields[3]].append((None, port, direction))
                else:
                    raise ValueError(f"{path}: unparsed line {line.strip()}")
        if not self.master:
            raise ValueError(f"{path}: no instances")

    def net_of(self, inst, direction):
        nets = [net for _, pin_direction, net in self.pins[inst] if pin_direction == direction]
        return nets[0] if nets else None

    def output_nets(self, inst):
        return [net for _, direction, net in self.pins[inst] if direction == "OUTPUT"]

    def loads(self, net):
        return [(inst, pin) for inst, pin, direction in self.terms[net] if direction == "INPUT"]

    def driver(self, net):
        for inst, pin, direction in self.terms[net]:
            if direction == "OUTPUT":
                return inst, pin
        return None

    def clock_net(self, inst):
        for pin, _, net in self.pins[inst]:
            if pin == "CLK":
                return net
        return None


def prefix_of(name):
    match = re.match(r"^([A-Za-z_]+?)_?\d", name)
    return match.group(1) if match else name


class Breakdown:
    def __init__(self, layout, synthesized):
        self.layout = layout
        self.synthesized = synthesized
        self.prefixes = defaultdict(Counter)
        self.details = defaultdict(Counter)

    def added_buffer(self, inst):
        return inst is not None and inst not in self.synthesized and BUFFER.match(self.layout.master[inst])

    def sinks(self, inst):
        """Pins reached from a buffer's output through buffers added by the layout."""
        found = []
        pending = [self.layout.net_of(inst, "OUTPUT")]
        while pending:
            net = pending.pop()
            for load, pin in self.layout.loads(net) if net else []:
                if self.added_buffer(load):
                    pending.append(self.layout.net_of(load, "OUTPUT"))
                else:
                    found.append((load, pin))
        return found

    def source(self, inst):
        """Driver in front of a buffer, through buffers added by the layout."""
        net = self.layout.net_of(inst, "INPUT")
        while net:
            driver = self.layout.driver(net)
            if driver is None or not self.added_buffer(driver[0]):
                return driver
            net = self.layout.net_of(driver[0], "INPUT")
        return None

    def is_register(self, inst):
        return inst is not None and REGISTER.match(self.layout.master[inst])

    def is_block(self, inst):
        return inst is not None and self.layout.master[inst] == "scw_slice"

    def shift_pin(self, inst, pin):
        if inst is None or self.is_block(inst):
            return bool(SHIFT_DATA.search(pin))
        return pin == "SI"

    def enable_tree(self, port):
        found = set()
        if port not in self.layout.ports:
            return found
        pending = [self.layout.ports[port][1]]
        while pending:
            net = pending.pop()
            for load, _ in self.layout.loads(net):
                if self.added_buffer(load) and load not in found:
                    found.add(load)
                    pending.append(self.layout.net_of(load, "OUTPUT"))
        return found

    def classify(self):
        layout = self.layout
        enable = self.enable_tree("scan_en") | self.enable_tree("scan_mode")
        for inst, master in layout.master.items():
            prefix = prefix_of(inst)
            if master.startswith("TAPCELL"):
                kind = "tap"
            elif master.startswith("FILLER"):
                kind = "filler"
            elif master.startswith("DECAP"):
                kind = "decap"
            elif not KIT_CELL.match(master):
                kind, prefix = "block", master
            elif inst in self.synthesized:
                kind, prefix = "synthesis", "(synthesis names)"
            elif inst.startswith(SPARE_PREFIX):
                kind = "spare"
            elif inst in enable and not inst.startswith(PORT_PREFIXES):
                kind = "scan_enable"
            elif inst.startswith(CLOCK_PREFIXES):
                kind = "clock"
            elif inst.startswith(PORT_PREFIXES):
                kind = "port"
                self.port_buffer(inst)
            elif re.match(r"^hold\d+$", inst):
                kind = self.hold(inst)
            elif inst.startswith(REPAIR_PREFIXES):
                kind = "repair"
            elif master.startswith("TIE"):
                # a tie is named after its load
                kind = "tie"
                prefix = re.sub(r"_\d+$", "", inst)
                prefix = "(gate)_N" if re.fullmatch(r"_\d+_", prefix) else prefix + "_N"
            else:
                kind = "other"
            self.prefixes[kind][prefix] += 1
        self.shift_links()

    def hold(self, inst):
        sinks = self.sinks(inst)
        shift = [self.shift_pin(load, pin) for load, pin in sinks]
        source = self.source(inst)
        if sinks and all(shift):
            launch = source[0] if source else None
            if launch is None or self.is_block(launch):
                self.details["hold_shift"]["at scan ports"] += 1
            elif self.is_register(launch):
                leaves = {self.layout.clock_net(load) for load, _ in sinks if self.is_register(load)}
                if leaves == {self.layout.clock_net(launch)}:
                    self.details["hold_shift"]["between flops on one clock leaf"] += 1
                else:
                    self.details["hold_shift"]["between flops on different clock leaves"] += 1
            else:
                self.details["hold_shift"]["from logic"] += 1
            return "hold_shift"
        if any(shift):
            return "hold_both"
        launch = source[0] if source else None
        if source and launch is None:
            self.details["hold_functional"]["from an input port"] += 1
        elif any(load is None for load, _ in sinks):
            self.details["hold_functional"]["to an output port"] += 1
        elif self.is_block(launch) or any(self.is_block(load) for load, _ in sinks):
            self.details["hold_functional"]["at partition pins"] += 1
        elif self.is_register(launch):
            self.details["hold_functional"]["from a register"] += 1
        else:
            self.details["hold_functional"]["from logic"] += 1
        return "hold_functional"

    def port_buffer(self, inst):
        """A port buffer with only a register, or a register and its inverter, on the far side."""
        layout = self.layout
        if not inst.startswith("output"):
            source = self.source(inst)
            port = source[1] if source and source[0] is None else None
            sinks = self.sinks(inst)
            far = sinks[0][0] if len(sinks) == 1 else None
            if far is not None and layout.master[far].startswith("INV"):
                loads = layout.loads(layout.net_of(far, "OUTPUT"))
                far = loads[0][0] if len(loads) == 1 else None
        else:
            sinks = self.sinks(inst)
            port = sinks[0][1] if len(sinks) == 1 and sinks[0][0] is None else None
            source = self.source(inst)
            far = source[0] if source else None
            if far is not None and layout.master[far].startswith("INV"):
                driver = layout.driver(layout.net_of(far, "INPUT"))
                far = driver[0] if driver else None
        if port is None or not self.is_register(far):
            self.details["port"]["with logic between pin and register"] += 1
            return
        px, py = layout.ports[port][2], layout.ports[port][3]
        rx, ry = layout.location[far]
        if abs(px - rx) + abs(py - ry) <= PORT_REGISTER_REACH:
            self.details["port"][f"at a register within {PORT_REGISTER_REACH:.0f} um of the pin"] += 1
        else:
            self.details["port"]["driving the wire to a distant register"] += 1

    def shift_links(self):
        """Chain links between scan flops, and how many of them join two clock leaves."""
        links = Counter()
        for inst, master in self.layout.master.items():
            if not master.startswith("SDF"):
                continue
            net = next((n for pin, _, n in self.layout.pins[inst] if pin == "SI"), None)
            driver = self.layout.driver(net) if net else None
            while driver and self.added_buffer(driver[0]):
                driver = self.layout.driver(self.layout.net_of(driver[0], "INPUT"))
            if driver and self.is_register(driver[0]):
                same = self.layout.clock_net(driver[0]) == self.layout.clock_net(inst)
                links["one leaf" if same else "two leaves"] += 1
        self.links = links

    def count(self, kind):
        return sum(self.prefixes[kind].values())


def unit_of(name):
    head = name.split(".")[0]
    if RESET_UNITS.match(head):
        return "reset synchronizers, slice resets"
    if SKID_UNITS.match(head):
        return "u_skid0, u_skid1"
    if "." not in name:
        return "top level"
    return head


def pin_unit(pin):
    for pattern, unit in PIN_UNITS:
        if pattern.search(pin):
            return unit
    return None


def top_units(layout, synthesized):
    """Synthesized cells of the top by unit: a register by its name, a gate by the registers it feeds."""
    sys.setrecursionlimit(100000)
    forward = {}
    backward = {}

    def sequential(inst):
        return inst is None or SEQUENTIAL.match(layout.master[inst])

    def fed(net):
        if net in forward:
            return forward[net]
        forward[net] = frozenset()
        units = set()
        for load, pin in layout.loads(net):
            if load is None or layout.master[load] == "scw_slice":
                unit = pin_unit(pin)
                if unit:
                    units.add(unit)
            elif sequential(load):
                units.add(unit_of(load))
            else:
                for out in layout.output_nets(load):
                    units |= fed(out)
        forward[net] = frozenset(units)
        return forward[net]

    def feeding(inst):
        if inst in backward:
            return backward[inst]
        backward[inst] = frozenset()
        units = set()
        for _, direction, net in layout.pins[inst]:
            if direction != "INPUT":
                continue
            driver = layout.driver(net)
            if driver is None or driver[0] is None or layout.master[driver[0]] == "scw_slice":
                continue
            if sequential(driver[0]):
                units.add(unit_of(driver[0]))
            else:
                units |= feeding(driver[0])
        backward[inst] = frozenset(units)
        return backward[inst]

    counts = Counter()
    registers = Counter()
    shared = 0
    unfed = 0
    for inst in synthesized:
        master = layout.master.get(inst)
        if master is None or not KIT_CELL.match(master) or master.startswith(PHYSICAL_ONLY):
            continue
        if SEQUENTIAL.match(master):
            counts[unit_of(inst)] += 1
            registers[unit_of(inst)] += bool(REGISTER.match(master))
            continue
        units = set()
        for net in layout.output_nets(inst):
            units |= fed(net)
        if not units:
            units = set(feeding(inst))
            unfed += 1
        if not units:
            units = {"between ports only"}
        if len(units) > 1:
            shared += 1
        for unit in units:
            counts[unit] += 1 / len(units)
    return counts, registers, shared, unfed


def level_table(level, breakdown, synthesized_count):
    print(f"{level}")
    kept = breakdown.count("synthesis")
    print(f"  {'synthesized':<44}{synthesized_count:>9,}")
    print(f"  {'synthesis cells removed by repair':<44}{kept - synthesized_count:>+9,}")
    for kind, label in ROWS[1:]:
        count = breakdown.count(kind)
        prefixes = ", ".join(f"{p} {n:,}" for p, n in breakdown.prefixes[kind].most_common())
        print(f"  {label:<44}{count:>+9,}  {prefixes}")
        for detail, number in breakdown.details[kind].most_common():
            print(f"    {detail:<42}{number:>9,}")
    counted = sum(breakdown.count(kind) for kind, _ in ROWS)
    print(f"  {'placed, as the target check counts':<44}{counted:>9,}")
    for kind, label in NOT_COUNTED:
        count = breakdown.count(kind)
        if count:
            prefixes = ", ".join(f"{p} {n:,}" for p, n in breakdown.prefixes[kind].most_common())
            print(f"  {label + ', not counted':<44}{count:>9,}  {prefixes}")
    links = breakdown.links
    print(f"  scan chain links between flops: {sum(links.values()):,}, of them {links['two leaves']:,} "
          f"between two clock leaves")
    return counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--cells", required=True, help="folder of the cell lists written from each level's database")
    args = parser.parse_args()

    status = 0
    totals = {}
    added = {}
    for level in ("scw_slice", "scw_top"):
        layout = Layout(os.path.join(args.cells, f"{level}.cells"))
        synthesized = synthesized_names(os.path.join(args.build, level, "synth.v"))
        synthesized_count = sum(1 for master in synthesized.values()
                                if KIT_CELL.match(master) and not master.startswith(PHYSICAL_ONLY))
        breakdown = Breakdown(layout, synthesized)
        breakdown.classify()
        totals[level] = level_table(f"{level} at {args.stage}", breakdown, synthesized_count)
        added[level] = (synthesized_count, breakdown)
        expected = sum(1 for master in layout.master.values()
                       if KIT_CELL.match(master) and not master.startswith(PHYSICAL_ONLY))
        if totals[level] != expected or breakdown.count("other"):
            print(f"  FAIL: {breakdown.count('other')} unclassified, {totals[level]:,} classified "
                  f"against {expected:,} counted")
            status = 1
        if level == "scw_top":
            units, registers, shared, unfed = top_units(layout, synthesized)
            print("  synthesized cells by unit (registers by name, gates by the registers they feed)")
            print(f"    {'unit':<42}{'cells':>9}{'registers':>11}")
            for unit, count in sorted(units.items(), key=lambda item: -item[1]):
                print(f"    {unit:<42}{round(count):>9,}{registers[unit]:>11,}")
            print(f"    {'all':<42}{round(sum(units.values())):>9,}{sum(registers.values()):>11,}")
            print(f"    {shared:,} gates feed several units and are split evenly between them, and {unfed:,} that "
                  f"feed no register go to the registers that feed them")
        print()

    print(f"strip, {SLICE_COPIES} slices and the top")
    slice_synth, slice_breakdown = added["scw_slice"]
    top_synth, top_breakdown = added["scw_top"]
    print(f"  {'synthesized':<44}{SLICE_COPIES * slice_synth + top_synth:>9,}")
    for kind, label in ROWS:
        count = SLICE_COPIES * slice_breakdown.count(kind) + top_breakdown.count(kind)
        if kind == "synthesis":
            count -= SLICE_COPIES * slice_synth + top_synth
            label = "synthesis cells removed by repair"
        print(f"  {label:<44}{count:>+9,}")
    print(f"  {'placed, as the target check counts':<44}{SLICE_COPIES * totals['scw_slice'] + totals['scw_top']:>9,}")
    sys.exit(status)


if __name__ == "__main__":
    main()
