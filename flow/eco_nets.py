import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from pathlib import Path

# Nets of a flat gate-level netlist are told apart by their function of the registers, the
# input ports and the outputs of macros and slices. Each such source gets the same random
# patterns in every netlist, so equal signatures mean equal functions up to the random sample.
# The revision scripts use this to find the frozen layout's nets that a patch connects to, and
# to compare a patched layout with the resynthesized revision register by register.
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


# cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                pin_body = pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


# a register's name: its flop instance's without the synthesis suffix ($_DFFE_PP_ and the like)
def register_name(instance):
    return re.sub(r"\$_[A-Z_]+_$", "", instance)


def register_instance(netlist, register):
    return next(name for name in netlist.instances if register_name(name) == register)


def compile_function(expression):
    # liberty operators: ! and postfix ' invert, * or & or space is and, + or | is or, ^ is xor
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_unary())
        return left

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            take()
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {expression!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# netlists
def unescape(name):
    return name[1:] if name.startswith("\\") else name


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text] if text else []


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = unescape(name.strip())
                    bits = [f"{name}[{bit}]" for bit in self._range(high, low)] if high else [name]
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=")
                self.instances[f"assign {left.strip()}"] = ("assign", {"Y": unescape(left.strip()), "A": unescape(right.strip())})
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"cannot read statement {statement[:80]!r}")
            master, name, connections = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                nets = [unescape(net) for net in split_connection(pin.group(2))]
                if len(nets) == 1:
                    pins[pin.group(1)] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin.group(1)}[{index}]"] = net
            self.instances[unescape(name)] = (master, pins)

    @staticmethod
    def _range(high, low):
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    # overrides gives nets whose value is set, as a patch would drive them, in place of their gate's
    def signatures(self, overrides=None):
        overrides = overrides or {}
        driver = {}
        sources = {}
        for name in self.inputs:
            sources[name] = source_pattern(name)
        gates = []
        for name, (master, pins) in self.instances.items():
            if master == "assign":
                gates.append((name, master, pins))
                continue
            cell = self.cells.get(master)
            if cell is None or cell["sequential"]:
                # registers, clock gates, macros and slices start new patterns at their outputs
                register = register_name(name)
                for pin, net in pins.items():
                    direction = cell["pins"].get(pin, ("", None))[0] if cell else ""
                    if cell is None and not self._blackbox_output(master, pin):
                        continue
                    if cell is not None and direction != "output":
                        continue
                    value = source_pattern(f"{register}/state")
                    if pin.startswith("QN"):
                        value ^= MASK
                    elif cell is None:
                        value = source_pattern(f"{name}/{pin}")
                    sources[net] = value
                    driver[net] = (name, pin)
                continue
            gates.append((name, master, pins))
        values = dict(sources)
        values["1'b0"] = 0
        values["1'b1"] = MASK
        pending = gates
        while pending:
            waiting = []
            for name, master, pins in pending:
                if master == "assign":
                    if pins["A"] in values:
                        values[pins["Y"]] = values[pins["A"]]
                        driver[pins["Y"]] = (name, "Y")
                    else:
                        waiting.append((name, master, pins))
                    continue
                cell = self.cells[master]
                inputs = {pin: net for pin, net in pins.items() if cell["pins"].get(pin, ("",))[0] == "input"}
                if not all(net in values for net in inputs.values()):
                    waiting.append((name, master, pins))
                    continue
                local = {pin: values[net] for pin, net in inputs.items()}
                for pin, net in pins.items():
                    direction, function = cell["pins"].get(pin, ("", None))
                    if direction == "output" and function is not None:
                        values[net] = overrides.get(net, evaluate(compile_cached(function), local))
                        driver[net] = (name, pin)
            if len(waiting) == len(pending):
                raise ValueError(f"{len(waiting)} gates in a loop or on undriven nets, first {waiting[0][0]}")
            pending = waiting
        self.driver = driver
        return values

    BLACKBOX_OUTPUTS = {}

    def _blackbox_output(self, master, pin):
        outputs = self.BLACKBOX_OUTPUTS.get(master)
        return outputs is not None and re.sub(r"\[\d+\]$", "", pin) in outputs


_compiled = {}


def compile_cached(function):
    if function not in _compiled:
        _compiled[function] = compile_function(function)
    return _compiled[function]


def random_bits(seed, count):
    value = 0
    counter = 0
    while value.bit_length() < count:
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest(), "little")
        counter += 1
    return value & ((1 << count) - 1)


# Half the patterns are uniform. In the other half each bus, in each pattern, is either uniform,
# or ones with odds of 31 in 32, or zeros with those odds, so that wide gates over a bus (such
# as a 32-bit compare) switch in the sample while other buses stay random.
def source_pattern(name):
    seed = hashlib.sha256(name.encode()).digest()
    bus = hashlib.sha256(re.sub(r"\[\d+\]", "", name).encode()).digest()
    half = PATTERNS // 2
    full = (1 << half) - 1
    ones = full
    zeros = 0
    for draw in range(5):
        ones &= random_bits(seed + b"o" + bytes([draw]), half)
        zeros |= random_bits(seed + b"z" + bytes([draw]), half)
    biased = random_bits(bus + b"b", half)
    high = random_bits(bus + b"h", half)
    second = ((full ^ biased) & random_bits(seed + b"v", half)) | (biased & high & (full ^ ones)) | (biased & (full ^ high) & (full ^ zeros))
    return random_bits(seed + b"u", half) | (second << half)


def blackbox_outputs(lef_paths):
    outputs = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            names = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    names.add(re.sub(r"\[\d+\]$", "", pin.group(1)))
            outputs[macro.group(1)] = names
    return outputs


def load(netlist_path, liberty, lefs):
    Netlist.BLACKBOX_OUTPUTS = blackbox_outputs(lefs)
    netlist = Netlist(netlist_path, liberty)
    return netlist, netlist.signatures()


# nets of given functions in a frozen netlist, for a patch script
# A root is a net of the function, or of its inverse, that is not a buffer or inverter of
# another such net. A patch goes in at each root, so every copy below it follows. Each function
# gives Tcl lines with its roots and all its nets, as {net polarity} with 0 where the net holds
# the inverse, and the names of functions with no net.
def roots_lines(label, functions, netlist, values, found=None):
    found = {} if found is None else found
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    lines = []
    missing = []
    for name, value in functions.items():
        nets = [(net, 1) for net in by_value.get(value, [])] + [(net, 0) for net in by_value.get(MASK ^ value, [])]
        members = {net for net, _ in nets}
        roots = []
        for net, polarity in nets:
            instance, _ = netlist.driver.get(net, (None, None))
            master, pins = netlist.instances.get(instance, (None, {}))
            inputs = [pin_net for pin, pin_net in pins.items() if pin in ("A",)]
            if not (inputs and inputs[0] in members):
                roots.append((net, polarity))
        found[name] = roots
        print(f"{label}: {name}: {len(nets)} nets, roots {roots}")
        if not roots:
            missing.append(name)
        lines.append(f"set eco_roots({name}) {{{' '.join(f'{{{net} {polarity}}}' for net, polarity in roots)}}}")
        lines.append(f"set eco_nets({name}) {{{' '.join(f'{{{net} {polarity}}}' for net, polarity in nets)}}}")
    return lines, missing


# the arguments of a patch script's net finder: the frozen netlist, the cells' Liberty, the LEFs of
# the macros and slices, and the Tcl file to write; a script adds its own
def patch_parser():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    return parser


def roots_main(label, functions):
    arguments = patch_parser().parse_args()
    netlist, values = load(arguments.netlist, read_liberty(arguments.liberty), arguments.lef)
    lines, missing = roots_lines(label, functions(), netlist, values)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    if missing:
        print(f"{label}: no net found for {', '.join(missing)}")
    return missing


# comparison of a patched layout with the resynthesized revision
def endpoint_signatures(netlist, values):
    endpoints = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if master == "assign":
            continue
        register = register_name(name)
        if cell is None:
            for pin, net in pins.items():
                if not netlist._blackbox_output(master, pin) and net in values:
                    endpoints[f"{name}/{pin}"] = values[net]
        elif cell["sequential"] and "D" in pins and pins["D"] in values:
            endpoints[f"{register}/D"] = values[pins["D"]]
    for name in netlist.outputs:
        if name in values:
            endpoints[name] = values[name]
    return endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--compare", nargs=2, metavar=("PATCHED", "REFERENCE"))
    parser.add_argument("--ignore", nargs="*", default=[], help="endpoints left out, as shell patterns")
    arguments = parser.parse_args()
    liberty = read_liberty(arguments.liberty)
    if arguments.compare:
        patched, patched_values = load(arguments.compare[0], liberty, arguments.lef)
        reference, reference_values = load(arguments.compare[1], liberty, arguments.lef)
        left = endpoint_signatures(patched, patched_values)
        right = endpoint_signatures(reference, reference_values)
        ignored = {name for name in set(left) | set(right) if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.ignore)}
        common = sorted((set(left) & set(right)) - ignored)
        differ = [name for name in common if left[name] != right[name]]
        missing = sorted(set(right) - set(left) - ignored)
        print(f"eco_nets: {len(common)} endpoints compared, {len(differ)} differ, {len(missing)} missing in the patched netlist")
        for name in differ[:40] + missing[:40]:
            print(f"eco_nets: differs or missing: {name}")
        sys.exit(1 if differ or missing else 0)


if __name__ == "__main__":
    main()
