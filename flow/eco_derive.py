#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

WIDTH = 1024
MASK = (1 << WIDTH) - 1
SUPPORT_WIDTH = 1024
PREFIX = "eco13_"
LEFS = ["lef/fakeram_256x64.lef", "lef/fakeram7_128x64.lef"]
BUFFER_KINDS = ("BUF", "HB")


def fail(message):
    sys.exit(f"eco_derive: {message}")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            following = re.compile(r"\n\s*cell\s*\(").search(text, start)
            body = text[start:following.start() if following else len(text)]
            cell = {"inputs": [], "outputs": {}, "state": None, "clocks": set(), "icg": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                    if re.search(r"\bclock\s*:\s*true|clock_gate_clock_pin\s*:\s*true", pin.group(2)):
                        cell["clocks"].add(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            state = re.search(r"\n\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
            if state:
                fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", state.group(4)))
                cell["state"] = {"kind": state.group(1), "vars": (state.group(2), state.group(3)), **fields}
                for key in ("clocked_on", "enable"):
                    if key in fields:
                        cell["clocks"] |= set(re.findall(r"[A-Za-z_]\w*", fields[key]))
            if cell["icg"]:
                cell["state"] = {"kind": "icg"}
                cell["clocks"] |= {pin for pin in cell["inputs"] if pin == "CLK"}
            cells[name] = cell
    return cells


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"inputs": [], "outputs": {}, "state": {"kind": "macro"}, "clocks": set(), "icg": False}
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    if words[1] == "OUTPUT":
                        macros[name]["outputs"][pin] = None
                    elif words[1] == "INPUT":
                        macros[name]["inputs"].append(pin)
                    pin = None
    for macro in macros.values():
        macro["clocks"] = {pin for pin in macro["inputs"] if pin in ("clk", "CLK")}
    return macros


# Liberty expressions become Python on bit vectors: ' and ! are not, then ^, then & * and a
# space, then + and |.
def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(M ^ {primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    code = disjunction()
    return eval(f"lambda v, M: {code}")


# NETLIST
def tokenize(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:,;.]", text)


def read_netlist(path, library):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = tokenize(text)
    ports = {}
    vectors = {}
    instances = {}
    index = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(start):
        """Bits of a net expression, most significant first, and the index after it."""
        token = tokens[start]
        if token == "{":
            bits = []
            start += 1
            while tokens[start] != "}":
                more, start = expression(start)
                bits += more
                if tokens[start] == ",":
                    start += 1
            return bits, start + 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], start + 1
        name = name_of(token)
        start += 1
        if start < len(tokens) and tokens[start] == "[":
            high = int(tokens[start + 1])
            if tokens[start + 2] == ":":
                low = int(tokens[start + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 5
            return [f"{name}[{high}]"], start + 3
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start
        return [name], start

    while index < len(tokens):
        token = tokens[index]
        if token in ("module", "assign"):
            if token == "assign":
                fail(f"{path}: assign statements are not read")
            while tokens[index] != ";":
                index += 1
            index += 1
            continue
        if token == "endmodule":
            index += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            index += 1
            bounds = None
            if tokens[index] == "[":
                bounds = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = name_of(tokens[index])
                    if bounds:
                        vectors[name] = bounds
                    if token != "wire":
                        high, low = bounds or (None, None)
                        bits = [name] if bounds is None else [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                        for bit in bits:
                            ports[bit] = token
                index += 1
            index += 1
            continue
        master = token
        name = name_of(tokens[index + 1])
        if master not in library:
            fail(f"{path}: instance {name} of unknown master {master}")
        index += 2
        if tokens[index] != "(":
            fail(f"{path}: can't read instance {name}")
        index += 1
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                fail(f"{path}: instance {name}: by-order connections are not read")
            pin = name_of(tokens[index + 1])
            index += 3
            if tokens[index] == ")":
                index += 1
                continue
            bits, index = expression(index)
            index += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for number, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - number}]"] = bit
        index += 2
        instances[name] = (master, pins)
    return Netlist(path, ports, instances, library)


def kind_of(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_\w+$", "", master)


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


class Netlist:
    def __init__(self, path, ports, instances, library):
        self.path = path
        self.ports = ports
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            cell = library[master]
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if pin in cell["outputs"]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        self.signature = {}
        self.shape = {}
        self.support = {}
        self.hybrid = {}

    def cell(self, name):
        return self.library[self.instances[name][0]]

    def sequential(self, name):
        return self.cell(name)["state"] is not None

    # Nets are valued in topological order, from ports, registers, macros, clock gates and ties.
    def evaluate(self, constants):
        functions = {}
        order = []
        seen = set()
        for start in list(self.driver) + [net for net in self.loads if net not in self.driver]:
            if start in seen:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                stack.append((net, True))
                source = self.driver.get(net)
                if source is None or source[0] is None or self.sequential(source[0]):
                    continue
                master, pins = self.instances[source[0]]
                for pin in self.library[master]["inputs"]:
                    if pin in pins and pins[pin] not in seen and not pins[pin].startswith("1'b"):
                        stack.append((pins[pin], False))
        for net in order:
            source = self.driver.get(net)
            if source is None:
                self.signature[net] = 0
                self.shape[net] = digest(("undriven",))
                self.support[net] = 0
            elif source[0] is None:
                leaf = constants.get(net)
                self.signature[net] = random_vector(net) if leaf is None else (MASK if leaf else 0)
                self.shape[net] = digest(("port", net)) if leaf is None else digest(("const", leaf))
                self.support[net] = support_bits(net) if leaf is None else 0
            else:
                name, pin = source
                master, pins = self.instances[name]
                cell = self.library[master]
                if cell["state"] is not None:
                    leaf = name if cell["state"]["kind"] in ("ff", "latch") else f"{name}/{pin}"
                    self.signature[net] = random_vector(leaf)
                    self.shape[net] = digest(("leaf", leaf))
                    self.support[net] = support_bits(leaf)
                    continue
                key = (master, pin)
                if key not in functions:
                    function = cell["outputs"][pin]
                    if function is None:
                        fail(f"{self.path}: {master} pin {pin} has no function")
                    functions[key] = compile_function(function)
                values = {}
                shapes = []
                support = 0
                for input_pin in cell["inputs"]:
                    input_net = pins.get(input_pin)
                    if input_net is None:
                        values[input_pin] = 0
                    elif input_net.startswith("1'b"):
                        values[input_pin] = MASK if input_net == "1'b1" else 0
                    else:
                        values[input_pin] = self.signature[input_net]
                        support |= self.support[input_net]
                    shapes.append((input_pin, input_net if input_net is None or input_net.startswith("1'b")
                                   else self.shape[input_net]))
                signature = functions[key](values, MASK)
                self.signature[net] = signature
                self.support[net] = support
                self.shape[net] = shape_of(kind_of(master), pin, shapes, support)
                # A net that random values set about as often as not is also known by its function
                # and its leaves. A rarely set one (an address decode, a constant) is not told apart
                # from its neighbours by random values, so it is known by its cells alone.
                ones = bin(signature).count("1")
                if WIDTH // 16 < ones < WIDTH - WIDTH // 16:
                    self.hybrid[net] = digest(("function", signature, support))
                else:
                    hybrid_inputs = [(name, self.hybrid.get(input_net, shape)) for (name, shape), input_net
                                     in zip(shapes, [pins.get(input_pin) for input_pin in cell["inputs"]])]
                    self.hybrid[net] = shape_of(kind_of(master), pin, hybrid_inputs, support)

    # Data endpoints: register and macro inputs but the clocks and the scan pins, clock gate
    # enables, and output ports.
    def endpoints(self, skip_ports):
        result = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if cell["state"] is None or cell["state"]["kind"] == "latch":
                continue
            for pin in cell["inputs"]:
                if pin in cell["clocks"] or pin in ("SE", "SI"):
                    continue
                bits = [key for key in pins if key == pin or key.startswith(pin + "[")]
                for bit in bits or [pin]:
                    result[(name, bit)] = pins.get(bit)
        for port, direction in self.ports.items():
            if direction == "output" and not any(re.match(pattern, port) for pattern in skip_ports):
                result[(None, port)] = port
        return result

    def value(self, net, table):
        if net is None or net.startswith("1'b"):
            level = net == "1'b1"
            return (MASK if level else 0) if table is self.signature else digest(("const", level))
        return table[net]

    def clock_source(self, name):
        """The port or clock gate output behind a register's clock pin, through buffers and inverters."""
        master, pins = self.instances[name]
        clocks = [pin for pin in self.library[master]["clocks"] if pin in pins]
        if not clocks:
            return None
        net = pins[clocks[0]]
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] is None:
                return net
            kind = kind_of(self.instances[source[0]][0])
            if self.sequential(source[0]):
                return f"{source[0]}/{source[1]}"
            if not kind.startswith(("BUF", "INV", "HB", "CKINV")):
                return f"{source[0]}/{source[1]}"
            net = self.instances[source[0]][1]["A"]
        return None


def digest(item):
    return hashlib.blake2b(repr(item).encode(), digest_size=16).hexdigest()


def random_vector(name):
    seed = hashlib.blake2b(name.encode(), digest_size=64).digest()
    value = int.from_bytes(seed, "little")
    for round_number in range(1, WIDTH // 512):
        more = hashlib.blake2b(name.encode() + bytes([round_number]), digest_size=64).digest()
        value |= int.from_bytes(more, "little") << (512 * round_number)
    return value & MASK


# Cells are known by their kind, so sizes and thresholds don't count. A buffer is its input, an
# inverter of an inverter is the net before both, and the inputs of a gate that may be swapped are
# sorted.
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|FA|HA)\d*$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
INVERTERS = {}


def shape_of(kind, pin, inputs, support):
    if kind in ("BUF", "HB") and len(inputs) == 1:
        return inputs[0][1]
    if kind == "INV" and len(inputs) == 1:
        inner = INVERTERS.get(inputs[0][1])
        if inner is not None:
            return inner
    if SYMMETRIC.match(kind):
        inputs = [("", shape) for shape in sorted(str(shape) for _, shape in inputs)]
    elif GROUPED.match(kind):
        groups = defaultdict(list)
        for name, shape in inputs:
            groups[name.rstrip("0123456789")].append(str(shape))
        inputs = sorted((len(group), tuple(sorted(group))) for group in groups.values())
    result = digest((kind, pin, tuple(inputs), support))
    if kind == "INV" and len(inputs) == 1:
        INVERTERS[result] = inputs[0][1]
    return result


def support_bits(name):
    seed = hashlib.blake2b(name.encode(), digest_size=6).digest()
    return sum(1 << (int.from_bytes(seed[index:index + 2], "little") % SUPPORT_WIDTH) for index in (0, 2, 4))


# Units of changed modules are matched by their cells alone, since a rare case that the change
# adds (a new address, say) is not seen by random values.
def changed_instances(old_folder, new_folder):
    modules = set()
    texts = {}
    for path in sorted(glob.glob(os.path.join(new_folder, "*.sv"))):
        with open(path) as handle:
            texts[path] = handle.read()
        old_path = os.path.join(old_folder, os.path.basename(path))
        old_text = open(old_path).read() if os.path.exists(old_path) else None
        if old_text != texts[path]:
            modules |= set(re.findall(r"^\s*module\s+(\w+)", texts[path], re.M))
    units = set()
    for text in texts.values():
        for module, instance in re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^;]*?)\)\s*)?(\w+)\s*\(", text, re.M | re.S):
            if module in modules:
                units.add(instance)
    if "aru" in modules:
        units.add("top")
    return units


def tcl_word(text):
    return "{" + text + "}"


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# REGISTER NAMES
# Synthesis names a register after the cell it maps to, so a register whose next-state logic
# changes may come back under another suffix (a constant register that gains a synchronous reset
# turns from $_DFF_P_ into $_SDFF_PP0_). Such a register keeps the release's name when exactly one
# register of the release has the same name before the suffix and the new synthesis lacks it.
def register_stem(name):
    return re.sub(r"\$_\w+_$", "", name)


def match_register_names(old, new, library):
    old_missing = defaultdict(list)
    for name in old.instances:
        if old.sequential(name) and name not in new.instances:
            old_missing[register_stem(name)].append(name)
    renames = {}
    for name in new.instances:
        if new.sequential(name) and name not in old.instances:
            candidates = old_missing.get(register_stem(name), [])
            if len(candidates) == 1:
                renames[name] = candidates[0]
    if not renames:
        return new
    for name, old_name in sorted(renames.items()):
        print(f"eco_derive: register {name} of the new synthesis is the release's {old_name}")
    instances = {renames.get(name, name): cell for name, cell in new.instances.items()}
    return Netlist(new.path, new.ports, instances, library)


# CHANGE
def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Derive release 1.3's netlist change against the routed release 1.2.1.")
    parser.add_argument("--old", required=True, help="routed netlist of the release")
    parser.add_argument("--old-synthesis", help="the release's synthesis (default: 1_2_yosys.v beside --old)")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--rtl-old", required=True, help="the release's RTL folder")
    parser.add_argument("--rtl-new", required=True, help="the patched RTL folder")
    parser.add_argument("--change", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.liberty, "asap7sc7p5t_*_[LRS]*VT_TT_nldm_*.lib*")))
    paths = [path for path in paths if "FAKE" not in path]
    if not paths:
        fail(f"no Liberty files in {arguments.liberty}")
    library = read_liberty(paths)
    library.update(read_lef_macros([os.path.join(arguments.platform, lef) for lef in LEFS]))

    old_synthesis_path = arguments.old_synthesis or os.path.join(os.path.dirname(arguments.old), "1_2_yosys.v")
    routed = read_netlist(arguments.old, library)
    old = read_netlist(old_synthesis_path, library)
    new = read_netlist(arguments.new, library)
    new = match_register_names(old, new, library)
    # Functional mode: scan_en is 0.
    constants = {"scan_en": 0}
    for netlist in (routed, old, new):
        netlist.evaluate(constants)

    changed_units = changed_instances(arguments.rtl_old, arguments.rtl_new)
    if set(old.ports) != set(new.ports) or set(old.ports) != set(routed.ports):
        fail("the ports differ between the netlists")

    # ENDPOINTS
    skip = [r"scan_out\["]
    new_ends = new.endpoints(skip)
    old_ends = old.endpoints(skip)
    kept, restructured, changed, added = [], [], [], []
    for end, net in sorted(new_ends.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        name, pin = end
        if name is not None and name not in old.instances:
            added.append(end)
            continue
        if end not in old_ends:
            fail(f"endpoint {name}/{pin} is new on an old cell")
        old_net = old_ends[end]
        if new.value(net, new.shape) == old.value(old_net, old.shape):
            kept.append(end)
        elif new.value(net, new.signature) != old.value(old_net, old.signature):
            changed.append(end)
        elif unit_of(name or "") not in changed_units:
            kept.append(end)
        else:
            restructured.append(end)
    removed_registers = [name for name in old.instances if old.sequential(name) and name not in new.instances]
    if removed_registers:
        fail(f"registers removed by the change are not handled: {removed_registers[:5]}")

    # Clock sources of kept cells must not change.
    for name, (master, pins) in new.instances.items():
        if name in old.instances and new.sequential(name):
            if new.clock_source(name) != old.clock_source(name):
                fail(f"{name} changes clock: {old.clock_source(name)} to {new.clock_source(name)}")

    # RELEASE NETS
    # A net of the release's synthesis is found in the routed database at its driver's output pin,
    # or, where the flow removed the driver, at a load's pin; its signature there must agree.
    def routed_reference(net):
        source = old.driver.get(net)
        candidates = []
        if source is not None and source[0] is not None and source[0] in routed.instances:
            routed_net = routed.instances[source[0]][1].get(source[1])
            if routed_net:
                candidates.append((("pin", source[0], source[1]), routed_net))
        for load, pin in old.loads.get(net, []):
            if load in routed.instances and not routed.sequential(load):
                routed_net = routed.instances[load][1].get(pin)
                if routed_net:
                    candidates.append((("pin", load, pin), routed_net))
            elif load in routed.instances and pin not in ("SE", "SI"):
                routed_net = routed.instances[load][1].get(pin)
                if routed_net:
                    candidates.append((("pin", load, pin), routed_net))
        for reference, routed_net in candidates:
            if routed.signature.get(routed_net) == old.signature[net]:
                return reference, routed_net
        return None, None

    shape_to_old = {}
    for net in old.signature:
        shape_to_old.setdefault(old.shape[net], net)
    for net in old.signature:
        if net in old.hybrid:
            shape_to_old.setdefault(old.hybrid[net], net)

    # PATCH
    added_cells = {}
    new_nets = {}
    net_reference = {}
    owner = {}

    def reference_for(net, end_unit):
        if net in net_reference:
            return net_reference[net]
        source = new.driver.get(net)
        if source is not None and source[0] is not None and new.sequential(source[0]) and source[0] in old.instances:
            # An existing register, macro or clock gate: its output in the routed database.
            name, pin = source
            if name not in routed.instances:
                fail(f"{name} is not in the routed netlist")
            reference = ("pin", name, pin)
        elif source is not None and source[0] is None:
            old_match = net if net in old.signature else None
            reference, _ = routed_reference(old_match) if old_match else (None, None)
            if reference is None:
                reference = ("port", net)
        else:
            reference = None
            match = shape_to_old.get(new.shape.get(net))
            if match is None and net in new.hybrid:
                match = shape_to_old.get(new.hybrid[net])
            if match is not None and old.driver.get(match) and old.driver[match][0] is not None \
                    and not kind_of(old.instances[old.driver[match][0]][0]).startswith("TIE"):
                reference, _ = routed_reference(match)
            if reference is None:
                if source is None:
                    fail(f"net {net} of the new synthesis has no driver")
                copy(source[0], end_unit)
                reference = ("new", new_nets[net])
        net_reference[net] = reference
        return reference

    def new_net_name(net):
        if net not in new_nets:
            new_nets[net] = PREFIX + re.sub(r"\W", "_", net).strip("_")
        return new_nets[net]

    def copy(name, end_unit):
        if name in added_cells:
            return
        master, pins = new.instances[name]
        cell = new.library[master]
        instance = name if cell["state"] is not None else PREFIX + re.sub(r"\W", "_", name).strip("_")
        added_cells[name] = {"instance": instance, "master": master, "pins": {}, "unit": end_unit}
        for pin in cell["outputs"]:
            if pin in pins:
                new_net_name(pins[pin])
                net_reference[pins[pin]] = ("new", new_nets[pins[pin]])
        for pin in cell["inputs"]:
            net = pins.get(pin)
            if net is None or pin in cell["clocks"]:
                continue
            if net.startswith("1'b"):
                fail(f"{name}/{pin} is tied to a constant; the change list takes tie cells only")
            added_cells[name]["pins"][pin] = reference_for(net, end_unit)
        for pin in cell["outputs"]:
            if pin in pins:
                added_cells[name]["pins"][pin] = ("new", new_nets[pins[pin]])

    reconnects = []
    flops = []
    for end in added:
        name, pin = end
        master = new.instances[name][0]
        if new.library[master]["state"]["kind"] != "ff":
            fail(f"new {master} {name}: only new registers are handled")
        copy(name, unit_of(name))
        source = new.clock_source(name)
        if source not in ("clk_core", "clk_fab"):
            fail(f"new register {name} is clocked from {source}, not straight from a clock port")
        flops.append((name, source))
    unchanged_net = []
    for end in changed + restructured:
        name, pin = end
        net = new_ends[end]
        if name is None:
            reference = reference_for(net, "ports")
            reconnects.append((("port", pin), reference, "ports"))
        else:
            reference = reference_for(net, unit_of(name))
            # The new cone may come back to the very net that the pin has.
            if reference[0] == "pin" and routed.instances[reference[1]][1].get(reference[2]) == routed.instances[name][1].get(pin):
                unchanged_net.append(end)
                continue
            reconnects.append((("pin", name, pin), reference, unit_of(name)))
    for name, _ in flops:
        pins = new.instances[name][1]
        added_cells[name]["pins"]["D"] = reference_for(pins["D"], unit_of(name))

    # SWEEP
    # After the endpoints move to the new logic, the release's cells that drive nothing go, back
    # through their inputs. Registers, macros and clock gates stay.
    dropped_loads = Counter()
    targets = []
    for target, reference, unit in reconnects:
        if target[0] == "port":
            source = routed.driver.get(target[1])
            if source is None or source[0] is None or not kind_of(routed.instances[source[0]][0]).startswith(BUFFER_KINDS):
                fail(f"output port {target[1]} has no buffer to reconnect")
            target = ("pin", source[0], "A")
        dropped_loads[routed.instances[target[1]][1][target[2]]] += 1
        targets.append((target, reference, unit))
    reconnects = targets

    used_routed = set()
    for info in added_cells.values():
        for reference in info["pins"].values():
            if reference[0] == "pin":
                used_routed.add(routed.instances[reference[1]][1].get(reference[2]))
    for _, reference, _ in reconnects:
        if reference[0] == "pin":
            used_routed.add(routed.instances[reference[1]][1].get(reference[2]))

    removed = set()
    remaining = {net: len(routed.loads.get(net, [])) for net in dropped_loads}
    for net, count in dropped_loads.items():
        remaining[net] -= count
    work = [net for net in dropped_loads]
    while work:
        net = work.pop()
        if remaining.get(net, 1) > 0 or net in used_routed or routed.ports.get(net) == "output":
            continue
        source = routed.driver.get(net)
        if source is None or source[0] is None or source[0] in removed or routed.sequential(source[0]):
            continue
        name = source[0]
        master, pins = routed.instances[name]
        outputs = [pins[pin] for pin in routed.library[master]["outputs"] if pin in pins]
        if any(remaining.get(out, len(routed.loads.get(out, []))) > 0 or out in used_routed
               or routed.ports.get(out) == "output" for out in outputs):
            continue
        removed.add(name)
        for pin in routed.library[master]["inputs"]:
            input_net = pins.get(pin)
            if input_net is None or input_net.startswith("1'b"):
                continue
            remaining.setdefault(input_net, len(routed.loads.get(input_net, [])))
            remaining[input_net] -= 1
            work.append(input_net)

    # Sweep units follow the endpoint that dropped the cone.
    removed_unit = {}
    for target, _, unit in reconnects:
        stack = [routed.instances[target[1]][1][target[2]]]
        while stack:
            net = stack.pop()
            source = routed.driver.get(net)
            if source is None or source[0] is None or source[0] not in removed or source[0] in removed_unit:
                continue
            removed_unit[source[0]] = unit
            master, pins = routed.instances[source[0]]
            stack += [pins[pin] for pin in routed.library[master]["inputs"] if pin in pins]

    # CHANGE LIST
    def reference_text(reference):
        if reference[0] == "pin":
            return f"{{pin {tcl_word(database_name(reference[1]))} {reference[2]}}}"
        return f"{{{reference[0]} {tcl_word(database_name(reference[1]))}}}"

    clock_of = dict(flops)
    with open(arguments.change, "w") as out:
        out.write(f"# {len(added_cells)} cells to add, {len(reconnects)} pins to reconnect, {len(removed)} cells to remove\n")
        out.write("\n# REGISTERS\n")
        for name, clock in flops:
            info = added_cells[name]
            pins = " ".join(f"{pin} {reference_text(reference)}" for pin, reference in sorted(info["pins"].items()))
            out.write(f"add_register {tcl_word(database_name(name))} {info['master']} {clock} {{{pins}}}\n")
        out.write("\n# GATES\n")
        for name, info in sorted(added_cells.items(), key=lambda item: item[1]["instance"]):
            if name in clock_of:
                continue
            pins = " ".join(f"{pin} {reference_text(reference)}" for pin, reference in sorted(info["pins"].items()))
            out.write(f"add_gate {tcl_word(info['instance'])} {info['master']} {{{pins}}}\n")
        out.write("\n# ENDPOINTS\n")
        for target, reference, _ in reconnects:
            out.write(f"reconnect {tcl_word(database_name(target[1]))} {target[2]} {reference_text(reference)}\n")
        out.write("\n# SWEEP\n")
        for name in sorted(removed):
            out.write(f"remove_cell {tcl_word(database_name(name))}\n")

    # REPORT
    def table(title, counter):
        lines = [title]
        for key, count in sorted(counter.items()):
            lines.append(f"  {key:<40} {count:>5}")
        lines.append(f"  {'total':<40} {sum(counter.values()):>5}")
        return lines

    lines = [
        f"Changed units (matched by cells alone): {', '.join(sorted(changed_units))}",
        f"Release netlist: {arguments.old} ({len(routed.instances)} cells), its synthesis {old_synthesis_path}",
        f"New synthesis: {arguments.new} ({len(new.instances)} cells)",
        f"Endpoints of the new synthesis: {len(new_ends)}: {len(kept)} kept (same cells, or outside the changed units equal by simulation), {len(restructured)} "
        f"restructured in changed units (equal by {WIDTH}-bit simulation, taken as changed), {len(changed)} changed, {len(added)} new registers",
        "",
    ]
    lines += table("New registers by unit and clock", Counter(f"{unit_of(name)} {clock}" for name, clock in flops))
    lines += table("Cells added by kind", Counter(kind_of(info["master"]) for info in added_cells.values()))
    lines += table("Cells added by unit", Counter(info["unit"] for info in added_cells.values()))
    lines += table("Cells removed by kind", Counter(kind_of(routed.instances[name][0]) for name in removed))
    lines += table("Cells removed by unit", Counter(removed_unit.get(name, "?") for name in removed))
    lines += table("Pins reconnected by unit", Counter(unit for _, _, unit in reconnects))
    lines.append(f"Endpoints whose new cone ends on the net they already have: {len(unchanged_net)}")
    lines.append("")
    lines.append("New registers")
    lines += [f"  {name} {clock}" for name, clock in flops]
    lines.append("Changed endpoints")
    lines += [f"  {name or 'port'} {pin}" for name, pin in changed]
    lines.append("Restructured endpoints")
    lines += [f"  {name or 'port'} {pin}" for name, pin in restructured]
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))
    print(f"{len(added_cells)} cells to add ({len(flops)} registers), {len(reconnects)} pins to reconnect, {len(removed)} cells to remove")


if __name__ == "__main__":
    main()
