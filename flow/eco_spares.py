#!/usr/bin/env python3
"""Derive a metal-only change onto spare cells, from a routed netlist and a synthesis of patched RTL.

The cones that changed are found by comparing each endpoint of the new synthesis with the routed
netlist: endpoints that differ from the release's synthesis by random simulation, or in their cells
inside a unit whose RTL changed, are proved equal or unequal with Yosys's SAT solver, over the registers and ports as free inputs. REVISION tie moves are made first,
by which tie of each bit the new synthesis reads. For each changed endpoint, the difference of the
new and the old function is collapsed, optimized and mapped by ABC onto a library of the spare kinds
alone, then joined to the old function by an XOR2 spare. Each mapped gate takes the nearest free
spare of its kind to the places of its inputs.

The change is written as Tcl for the apply step: eco_net NAME creates a net, eco_pin INST PIN NET
moves a pin onto a net (disconnecting it first). Exit 1 when a step can't be done as described.
"""

import argparse
import glob
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_derive  # noqa: E402

PREFIX = "eco141_"
SPARE_CELLS = {"inv": "INVx1_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R",
               "nor2": "NOR2x1_ASAP7_75t_R", "aoi21": "AOI21x1_ASAP7_75t_R", "oai21": "OAI21x1_ASAP7_75t_R",
               "aoi22": "AOI22x1_ASAP7_75t_R", "xor2": "XOR2x1_ASAP7_75t_R"}
KIND_OF_CELL = {cell: kind for kind, cell in SPARE_CELLS.items()}
BUFFER_DISTANCE = 60.0
ABC_SCRIPT = ("strash; collapse; strash; dc2; balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; "
              "refactor -z; rewrite -z; balance; dc2; dch -f; map -a; topo; stime -p; buffer; upsize; dnsize")


def fail(message):
    sys.exit(f"eco_spares: {message}")


def verilog_name(text):
    return "n_" + re.sub(r"\W", "_", text)


# CONES
# A cone runs back from a net to register, macro and clock gate outputs, ports and constants, which
# become the inputs of the emitted module, named by what drives them.
def leaf_of(netlist, net):
    if net.startswith("1'b"):
        return None
    source = netlist.driver.get(net)
    if source is None:
        fail(f"{netlist.path}: net {net} has no driver")
    if source[0] is None:
        return f"port:{net}"
    if netlist.sequential(source[0]):
        return f"pin:{source[0]}/{source[1]}"
    return None


class Cone:
    """Instances of the cones behind some nets of one netlist, as Verilog lines, each cell once."""

    def __init__(self, netlist, tag, leaves, lines):
        self.netlist, self.tag, self.leaves, self.lines = netlist, tag, leaves, lines
        self.done = set()

    def name(self, net):
        if net.startswith("1'b"):
            return net
        leaf = leaf_of(self.netlist, net)
        if leaf is not None:
            self.leaves.add(leaf)
            return verilog_name(leaf)
        return f"{self.tag}_{verilog_name(net)}"

    def root(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack.pop()
            if current.startswith("1'b") or leaf_of(netlist, current) is not None:
                continue
            inst, _ = netlist.driver[current]
            if inst in self.done:
                continue
            self.done.add(inst)
            master, pins = netlist.instances[inst]
            cell = netlist.library[master]
            connections = []
            for input_pin in cell["inputs"]:
                input_net = pins.get(input_pin)
                if input_net is None:
                    fail(f"{netlist.path}: {inst}/{input_pin} is open")
                connections.append(f".{input_pin}({self.name(input_net)})")
                stack.append(input_net)
            for output_pin in cell["outputs"]:
                if output_pin in pins:
                    connections.append(f".{output_pin}({self.name(pins[output_pin])})")
                    self.lines.append(f"  wire {self.name(pins[output_pin])};")
            self.lines.append(f"  {master} {self.tag}_{verilog_name(inst)} ({', '.join(connections)});")
        return self.name(net)


def module_text(module, leaves, outputs, body):
    ports = [verilog_name(leaf) for leaf in sorted(leaves)] + [name for name, _ in outputs]
    text = [f"module {module} ({', '.join(ports)});"]
    text += [f"  input {verilog_name(leaf)};" for leaf in sorted(leaves)]
    text += [f"  output {name};" for name, _ in outputs]
    seen = set()
    for line in body:
        if line.startswith("  wire "):
            if line in seen:
                continue
            seen.add(line)
        text.append(line)
    text += [f"  assign {name} = {expression};" for name, expression in outputs]
    text.append("endmodule")
    return "\n".join(text) + "\n"


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys failed ({log}): {result.stderr.strip()[-400:]}")
    with open(log) as handle:
        return handle.read()


# SPARE LIBRARY
# ABC maps onto a Liberty file of the spare kinds alone, cut from the kit's typical RVT files.
def spare_liberty(liberty_dir, path):
    files = sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_RVT_TT_nldm_*.lib*")))
    header = None
    groups = {}
    for file in files:
        text = eco_derive.gzip.open(file, "rt").read() if file.endswith(".gz") else open(file).read()
        first = re.search(r"\n\s*cell\s*\(", text)
        if header is None and "SIMPLE" in file:
            header = text[:first.start()]
        for cell in SPARE_CELLS.values():
            match = re.search(r"\n\s*cell\s*\(\s*\"?" + cell + r"\"?\s*\)\s*\{", text)
            if match:
                following = re.compile(r"\n\s*cell\s*\(").search(text, match.end())
                body = text[match.start():following.start() if following else text.rindex("}")]
                groups[cell] = body
    missing = [cell for cell in SPARE_CELLS.values() if cell not in groups]
    if header is None or missing:
        fail(f"spare cells not found in {liberty_dir}: {missing}")
    with open(path, "w") as out:
        out.write(header + "".join(groups[cell] for cell in SPARE_CELLS.values()) + "\n}\n")


# PLACES
def read_places(def_path):
    places = {}
    with open(def_path) as text:
        content = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    section = content[content.index("\nCOMPONENTS"):content.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    section = content[content.index("\nPINS"):content.index("END PINS")]
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if match:
            places["port:" + match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def read_spares(path):
    spares = []
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            name, cluster, kind, cell, x, y, orient = line.split()
            spares.append({"name": name, "cluster": int(cluster), "kind": kind, "cell": cell, "x": float(x), "y": float(y)})
    return spares


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True, help="routed netlist of the release")
    parser.add_argument("--old-synthesis", required=True, help="the release's synthesis")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release, for places")
    parser.add_argument("--spares", required=True, help="spare list of the release")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--rtl-old", required=True, help="the release's RTL folder")
    parser.add_argument("--rtl-new", required=True, help="the patched RTL folder")
    parser.add_argument("--work", required=True, help="folder for the Yosys and ABC files")
    parser.add_argument("--change", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="list of the spares used, one name a line")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    report = []

    paths = [path for path in sorted(glob.glob(os.path.join(arguments.liberty, "asap7sc7p5t_*_[LRS]*VT_TT_nldm_*.lib*")))
             if "FAKE" not in path]
    library = eco_derive.read_liberty(paths)
    library.update(eco_derive.read_lef_macros([os.path.join(arguments.platform, lef) for lef in eco_derive.LEFS]))
    routed = eco_derive.read_netlist(arguments.old, library)
    old = eco_derive.read_netlist(arguments.old_synthesis, library)
    new = eco_derive.read_netlist(arguments.new, library)
    new = eco_derive.match_register_names(old, new, library)
    for netlist in (routed, old, new):
        netlist.evaluate({"scan_en": 0})
    if set(new.ports) != set(routed.ports):
        fail("the ports differ between the netlists")
    changes = []
    new_nets = []

    # REVISION TIES
    # Each bit's load moves to the tie that the new synthesis reads for it.
    moved = []
    for bit in range(8):
        ties = {level: f"u_regs.g_revision[{bit}].u_tie_{level}" for level in ("high", "low")}
        pin_of = {"high": "H", "low": "L"}

        def reading(netlist):
            found = [level for level, name in ties.items() if name in netlist.instances
                     and netlist.loads.get(netlist.instances[name][1].get(pin_of[level]), [])]
            if len(found) != 1:
                fail(f"REVISION bit {bit}: {len(found)} tie cells read in {netlist.path}")
            return found[0]

        before, after = reading(routed), reading(new)
        if before == after:
            continue
        source_net = routed.instances[ties[before]][1][pin_of[before]]
        target_net = routed.instances[ties[after]][1].get(pin_of[after])
        if target_net is None:
            target_net = PREFIX + f"revision_{bit}"
            new_nets.append(target_net)
            changes.append(("pin", ties[after], pin_of[after], target_net))
        for load, pin in list(routed.loads[source_net]):
            changes.append(("pin", load, pin, target_net))
            routed.instances[load][1][pin] = target_net
            routed.loads[source_net].remove((load, pin))
            routed.loads[target_net].append((load, pin))
        routed.driver[target_net] = (ties[after], pin_of[after])
        routed.instances[ties[after]][1][pin_of[after]] = target_net
        moved.append(f"bit {bit}: {before} to {after} ({ties[after]})")
    report.append(f"REVISION ties moved: {len(moved)}")
    report += [f"  {line}" for line in moved]

    # CHANGED ENDPOINTS
    # Candidates: endpoints whose cone in the new synthesis differs in its cells from the release's
    # synthesis, or whose value by random simulation differs. Each is then proved against the routed
    # netlist, with the tie moves made.
    new_ends = new.endpoints([r"scan_out\["])
    old_ends = old.endpoints([r"scan_out\["])
    routed_ends = routed.endpoints([r"scan_out\["])
    changed_units = eco_derive.changed_instances(arguments.rtl_old, arguments.rtl_new)
    candidates = []
    for end, net in sorted(new_ends.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        if end not in old_ends or end not in routed_ends:
            fail(f"endpoint {end} is new: new registers or ports need more than spare gates")
        if new.value(net, new.signature) != old.value(old_ends[end], old.signature):
            candidates.append(end)
        elif new.value(net, new.shape) != old.value(old_ends[end], old.shape) \
                and eco_derive.unit_of(end[0] or "") in changed_units:
            candidates.append(end)
    report.append(f"changed units: {', '.join(sorted(changed_units))}")
    report.append(f"endpoints: {len(new_ends)}; {len(candidates)} differ by simulation, or in cells inside a changed"
                  " unit, and are proved one by one")

    leaves = set()
    body = []
    outputs = []
    new_cone, old_cone = Cone(new, "n", leaves, body), Cone(routed, "o", leaves, body)
    for number, end in enumerate(candidates):
        outputs.append((f"diff_{number}", f"{new_cone.root(new_ends[end])} ^ {old_cone.root(routed_ends[end])}"))
    check_path = os.path.join(arguments.work, "check.v")
    with open(check_path, "w") as out:
        out.write(module_text("check", leaves, outputs, body))
    script = os.path.join(arguments.work, "check.ys")
    with open(script, "w") as out:
        for path in paths:
            out.write(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {path}\n")
        out.write(f"read_verilog {check_path}\nhierarchy -top check\nflatten\nopt_clean\n")
        for number, _ in enumerate(candidates):
            out.write(f"tee -o {arguments.work}/sat_{number}.txt sat -prove diff_{number} 0 check\n")
    run_yosys(script, os.path.join(arguments.work, "check.log"))
    changed = []
    for number, end in enumerate(candidates):
        with open(os.path.join(arguments.work, f"sat_{number}.txt")) as text:
            result = text.read()
        if "SUCCESS!" in result:
            continue
        if "FAIL!" not in result:
            fail(f"no verdict for endpoint {end}")
        changed.append(end)
    report.append(f"changed endpoints (proved unequal): {len(changed)}")
    report += [f"  {end[0]}/{end[1]}" for end in changed]
    if not changed:
        fail("no endpoint changed")

    # DIFFERENCE, MAPPED ONTO THE SPARE KINDS
    library_path = os.path.join(arguments.work, "spares.lib")
    spare_liberty(arguments.liberty, library_path)
    leaves = set()
    body = []
    outputs = []
    roots = {}
    new_cone, old_cone = Cone(new, "n", leaves, body), Cone(routed, "o", leaves, body)
    for number, end in enumerate(changed):
        outputs.append((f"delta_{number}", f"{new_cone.root(new_ends[end])} ^ {old_cone.root(routed_ends[end])}"))
        roots[f"delta_{number}"] = end
    # An input port with no buffer is read after one of its inverters, so that no port net, whose pin
    # lies on the upper layers, is routed again.
    inverted = {}
    for leaf in sorted(leaves):
        kind, what = leaf.split(":", 1)
        if kind != "port":
            continue
        loads = [load for load, _ in routed.loads.get(what, [])]
        if any(eco_derive.kind_of(routed.instances[load][0]).startswith(("BUF", "HB")) for load in loads):
            continue
        inverters = sorted(load for load in loads if eco_derive.kind_of(routed.instances[load][0]).startswith("INV"))
        if not inverters:
            fail(f"input port {what} has neither a buffer nor an inverter to read it after")
        inverted[leaf] = f"inv:{inverters[0]}/Y"
    for leaf, replacement in inverted.items():
        leaves.discard(leaf)
        leaves.add(replacement)
        body.append(f"  wire {verilog_name(leaf)} = ~{verilog_name(replacement)};")
    delta_path = os.path.join(arguments.work, "delta.v")
    with open(delta_path, "w") as out:
        out.write(module_text("delta", leaves, outputs, body))
    abc_path = os.path.join(arguments.work, "delta.abc")
    with open(abc_path, "w") as out:
        out.write(ABC_SCRIPT + "\n")
    mapped_path = os.path.join(arguments.work, "delta_mapped.v")
    script = os.path.join(arguments.work, "delta.ys")
    with open(script, "w") as out:
        for path in paths:
            out.write(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {path}\n")
        out.write(f"read_verilog {delta_path}\nhierarchy -top delta\nflatten\ntechmap\nopt -fast\n")
        out.write(f"abc -liberty {library_path} -script {abc_path}\nopt_clean -purge\n")
        out.write(f"tee -o {arguments.work}/delta_stat.txt stat -liberty {library_path}\n")
        out.write(f"write_verilog -noattr -noexpr {mapped_path}\n")
    run_yosys(script, os.path.join(arguments.work, "delta.log"))

    # MAPPED GATES
    with open(mapped_path) as text:
        mapped = text.read()
    gates = []
    assigns = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", mapped, re.M | re.S):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in KIND_OF_CELL:
            fail(f"the mapped difference holds {cell}, which is no spare kind")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        gates.append({"cell": cell, "kind": KIND_OF_CELL[cell], "pins": {pin: net.strip() for pin, net in pins.items()}})
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", mapped, re.M):
        assigns[match.group(1)] = match.group(2)

    # Nets of the mapped module: its inputs are leaves of the routed netlist. An input port is read
    # after a buffer where it has one, so that its budget sees no new load.
    leaf_by_name = {verilog_name(leaf): leaf for leaf in leaves}

    def routed_net_of_leaf(leaf):
        kind, what = leaf.split(":", 1)
        if kind == "pin" or kind == "inv":
            inst, pin = what.rsplit("/", 1)
            return routed.instances[inst][1][pin]
        buffers = sorted(load for load, _ in routed.loads.get(what, [])
                         if eco_derive.kind_of(routed.instances[load][0]).startswith(("BUF", "HB")))
        if not buffers:
            return what
        return routed.instances[buffers[0]][1]["Y"]

    def source_place(net):
        source = routed.driver.get(net)
        if source is None:
            return None
        return places.get(source[0]) if source[0] is not None else places.get("port:" + net)

    places = read_places(arguments.def_file)
    spares = read_spares(arguments.spares)
    free = defaultdict(list)
    for spare in spares:
        free[spare["kind"]].append(spare)
    net_place = {}
    net_name = {}
    for name, leaf in leaf_by_name.items():
        net_name[name] = routed_net_of_leaf(leaf)
        net_place[name] = source_place(net_name[name])
    output_of = {}
    for gate in gates:
        for pin, net in gate["pins"].items():
            if pin == "Y":
                output_of[net] = gate

    # Topological order from the inputs; each gate goes to the free spare of its kind nearest to the
    # mean place of its inputs' drivers, the XOR2 that joins the old function to its endpoint.
    order = []
    done = set()

    def visit(gate):
        if id(gate) in done:
            return
        done.add(id(gate))
        for pin, net in gate["pins"].items():
            if pin != "Y" and net in output_of:
                visit(output_of[net])
        order.append(gate)

    for gate in gates:
        visit(gate)

    def take(kind, x, y):
        if not free[kind]:
            fail(f"no free spare {kind} left")
        best = min(free[kind], key=lambda spare: math.hypot(spare["x"] - x, spare["y"] - y))
        free[kind].remove(best)
        return best, math.hypot(best["x"] - x, best["y"] - y)

    used = []
    mapping = []
    for gate in order:
        points = [net_place.get(net) for pin, net in gate["pins"].items() if pin != "Y"]
        points = [point for point in points if point]
        if not points:
            fail(f"a mapped {gate['cell']} has no placed input")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        spare, distance = take(gate["kind"], x, y)
        gate["spare"] = spare
        output = gate["pins"]["Y"]
        net_name[output] = PREFIX + f"net_{len(new_nets)}"
        new_nets.append(net_name[output])
        net_place[output] = (spare["x"], spare["y"])
        used.append(spare)
        mapping.append((gate, spare, distance))

    # IMPROVEMENT
    # The greedy choice takes the near spares for the first gates and sends the last ones far. Each
    # gate then moves to a free spare of its kind, or swaps with a gate of its kind, wherever that
    # lowers the sum of the squared Manhattan spans of its nets (drivers, loads and the endpoint
    # register of the difference), until no move helps.
    loads_by_net = defaultdict(list)
    for gate in gates:
        for pin, net in gate["pins"].items():
            if pin != "Y":
                loads_by_net[net].append(gate)
    fixed_loads = defaultdict(list)
    for output, end in roots.items():
        fixed_loads[assigns.get(output, output)].append(places[end[0]])
    nets_of = {id(gate): [net for net in gate["pins"].values()] for gate in gates}

    def place_of_gate(gate):
        return (gate["spare"]["x"], gate["spare"]["y"])

    def span(net):
        points = [place_of_gate(gate) for gate in loads_by_net[net]] + fixed_loads[net]
        driver = output_of.get(net)
        points.append(place_of_gate(driver) if driver is not None else net_place[net])
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) ** 2

    def local_cost(gates_moved):
        nets = {net for gate in gates_moved for net in nets_of[id(gate)]}
        return sum(span(net) for net in nets)

    by_kind = defaultdict(list)
    for gate in gates:
        by_kind[gate["kind"]].append(gate)
    for _ in range(30):
        moved = 0
        for gate in order:
            kind = gate["kind"]
            best = (0.0, None)
            before = local_cost([gate])
            current = gate["spare"]
            for spare in list(free[kind]):
                gate["spare"] = spare
                gain = before - local_cost([gate])
                if gain > best[0] + 1e-9:
                    best = (gain, ("free", spare))
            gate["spare"] = current
            for other in by_kind[kind]:
                if other is gate:
                    continue
                pair_before = local_cost([gate, other])
                gate["spare"], other["spare"] = other["spare"], gate["spare"]
                gain = pair_before - local_cost([gate, other])
                gate["spare"], other["spare"] = other["spare"], gate["spare"]
                if gain > best[0] + 1e-9:
                    best = (gain, ("swap", other))
            if best[1] is None:
                continue
            action, target = best[1]
            if action == "free":
                free[kind].remove(target)
                free[kind].append(current)
                free[kind].sort(key=lambda spare: spare["name"])
                gate["spare"] = target
            else:
                gate["spare"], target["spare"] = target["spare"], gate["spare"]
            moved += 1
        if not moved:
            break
    used = [gate["spare"] for gate in order]
    mapping = []
    for gate in order:
        net_place[gate["pins"]["Y"]] = place_of_gate(gate)
    for gate in order:
        points = [net_place[net] for pin, net in gate["pins"].items() if pin != "Y" and net_place.get(net)]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        mapping.append((gate, gate["spare"], math.hypot(gate["spare"]["x"] - x, gate["spare"]["y"] - y)))
    spans = sorted((math.sqrt(span(net)), net) for net in set(loads_by_net) | set(fixed_loads))
    report.append(f"placement of the gates improved by moves and swaps; longest net span {spans[-1][0]:.1f} um"
                  f" (Manhattan), median {spans[len(spans) // 2][0]:.1f} um")

    # BUFFERS
    # A net whose new loads lie more than BUFFER_DISTANCE from its driver (Manhattan) gets the free
    # spare buffer nearest the driver, which alone drives those loads, so that neither a register's
    # output nor a spare x1 gate drives the long wire (both broke the slew limit at SS over 100 um).
    # A buffer further than half that distance from the driver would not help, and is not taken.
    loads_of = defaultdict(list)
    for gate, spare, _ in mapping:
        for pin, net in gate["pins"].items():
            if pin == "Y":
                continue
            if net not in net_name:
                fail(f"net {net} of the mapped difference is neither an input nor a gate's output")
            loads_of[net].append((gate, pin))
    buffered = []
    unbuffered = []
    for net, loads in sorted(loads_of.items()):
        start = net_place.get(net)
        if start is None:
            continue
        far = max(abs(gate["spare"]["x"] - start[0]) + abs(gate["spare"]["y"] - start[1]) for gate, _ in loads)
        if far <= BUFFER_DISTANCE:
            continue
        nearest = min(free["buf"], key=lambda spare: abs(spare["x"] - start[0]) + abs(spare["y"] - start[1]), default=None)
        if nearest is None or abs(nearest["x"] - start[0]) + abs(nearest["y"] - start[1]) > BUFFER_DISTANCE / 2:
            unbuffered.append(f"  {net_name[net]}: loads up to {far:.1f} um away, no free spare buffer within"
                              f" {BUFFER_DISTANCE / 2:.0f} um of the driver")
            continue
        spare, distance = take("buf", *start)
        output = PREFIX + f"net_{len(new_nets)}"
        new_nets.append(output)
        changes += [("pin", spare["name"], "A", net_name[net]), ("pin", spare["name"], "Y", output)]
        used.append(spare)
        for gate, pin in loads:
            gate.setdefault("moved", {})[pin] = output
        buffered.append(f"  {net_name[net]}: {len(loads)} loads up to {far:.1f} um away, {spare['name']}"
                        f" {distance:.1f} um from the driver")
    for gate, spare, _ in mapping:
        for pin, net in gate["pins"].items():
            target = gate.get("moved", {}).get(pin, net_name[net])
            changes.append(("pin", spare["name"], pin, target))

    # JOIN
    joins = []
    for output, end in roots.items():
        delta_net = assigns.get(output, output)
        if delta_net not in net_name:
            fail(f"difference {output} is not driven by a mapped gate")
        inst, pin = end
        old_net = routed.instances[inst][1][pin]
        target = places.get(inst)
        spare, distance = take("xor2", *target)
        joined = PREFIX + f"net_{len(new_nets)}"
        new_nets.append(joined)
        changes += [("pin", spare["name"], "A", old_net), ("pin", spare["name"], "B", net_name[delta_net]),
                    ("pin", spare["name"], "Y", joined), ("pin", inst, pin, joined)]
        used.append(spare)
        joins.append(f"  {inst}/{pin}: {old_net} XOR difference -> {spare['name']} ({distance:.1f} um from the register)")

    # CHANGE FILE
    with open(arguments.change, "w") as out:
        out.write("# Written by flow/eco_spares.py: connections only, onto the spare cells.\n")
        for net in new_nets:
            out.write(f"eco_net {{{net}}}\n")
        for _, inst, pin, net in changes:
            out.write(f"eco_pin {{{inst}}} {pin} {{{net}}}\n")
    with open(arguments.used, "w") as out:
        for spare in used:
            out.write(spare["name"] + "\n")

    counts = defaultdict(int)
    for spare in used:
        counts[spare["kind"]] += 1
    left = {kind: len(items) for kind, items in free.items()}
    report.append(f"mapped difference: {len(gates)} gates; joins: {len(joins)}")
    report += joins
    report.append(f"spare buffers on nets whose new loads lie over {BUFFER_DISTANCE:.0f} um (Manhattan) from the driver: {len(buffered)}")
    report += buffered
    report.append(f"long nets left without a buffer: {len(unbuffered)}")
    report += unbuffered
    report.append("spares used by kind: " + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(left)))
    report.append("spares left by kind: " + ", ".join(f"{kind} {left[kind]}" for kind in sorted(left)))
    report.append("gate to spare (distance from the mean place of its inputs' drivers, um):")
    for gate, spare, distance in mapping:
        report.append(f"  {gate['cell']:<22} {spare['name']:<22} {distance:6.1f}")
    report.append(f"new nets: {len(new_nets)}; pin moves: {len(changes)}")
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:12]))
    print(f"{len(gates)} gates mapped onto spares, {len(used)} spares used, {len(changes)} pin moves")


if __name__ == "__main__":
    main()
