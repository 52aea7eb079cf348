#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

PERIOD_NS = 5.0
# Flop and latch outputs change 10 ps after the clock, so that a flop behind
# a deeper clock tree still samples its neighbour's old value in zero-delay
# simulation.
OUTPUT_DELAY_NS = 0.01


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            parse_liberty(handle, wanted, cells)
    return cells


def parse_liberty(handle, wanted, cells):
    depth = 0
    cell = None
    group = None
    group_depth = 0
    for line in handle:
        text = line.strip()
        if depth == 1 and text.startswith("cell"):
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            name = match.group(1) if match else None
            cell = None
            if name in wanted and name not in cells:
                cell = {"pins": {}, "ff": None, "latch": None, "icg": False}
                cells[name] = cell
        elif cell is not None and depth == 2:
            match = re.match(r'(pin|ff|latch)\s*\(([^)]*)\)', text)
            if match:
                kind, arguments = match.group(1), match.group(2).replace('"', "").split(",")
                if kind == "pin":
                    group = {"name": arguments[0].strip()}
                    cell["pins"][group["name"]] = group
                else:
                    group = {"vars": [argument.strip() for argument in arguments]}
                    cell[kind] = group
                group_depth = depth + 1
            elif text.startswith("clock_gating_integrated_cell"):
                cell["icg"] = True
        if cell is not None and group is not None and depth == group_depth:
            match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if match:
                group.setdefault(match.group(1), match.group(2).strip())
        depth += text.count("{") - text.count("}")
        if depth < group_depth:
            group = None
            group_depth = 0
        if depth <= 1:
            cell = None


def tokens(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)


def to_verilog(expression):
    result = []
    previous = None
    for token in tokens(expression):
        operand_start = token not in "*&+|^)'"
        if previous is not None and operand_start and previous not in "!*&+|^(":
            result.append("&")
        if token == "'":
            result.append("^1'b1")
        else:
            result.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(result)


def evaluate(expression, values):
    python = to_verilog(expression).replace("~", " not ").replace("&", " and ")
    python = python.replace("|", " or ").replace("^1'b1", "^ True").replace("1'b0", "False")
    python = python.replace("1'b1", "True")
    return bool(eval(python, {}, dict(values)))


def scan_inversion(cell):
    """True when the cell's output is the complement of the bit shifted in."""
    outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
    if not outputs or not outputs[0].get("function"):
        return None
    pins = {name: False for name in cell["pins"]}
    results = []
    for bit in (False, True):
        values = dict(pins, SE=True, SI=bit, D=bit)
        state = {}
        if cell["ff"]:
            first, second = cell["ff"]["vars"]
            state[first] = evaluate(cell["ff"]["next_state"], values)
        elif cell["latch"]:
            first, second = cell["latch"]["vars"]
            state[first] = evaluate(cell["latch"]["data_in"], values)
        else:
            return None
        state[second] = not state[first]
        results.append(evaluate(outputs[0]["function"], dict(values, **state)))
    if results == [False, True]:
        return False
    if results == [True, False]:
        return True
    return None


# CELL MODELS
def cell_model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin in pins if pins[pin].get("direction") == "input"]
    outputs = [pin for pin in pins if pins[pin].get("direction") == "output"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    if cell["icg"]:
        clock = next(pin for pin in pins if pins[pin].get("clock_gate_clock_pin") == "true")
        enable = next(pin for pin in pins if pins[pin].get("clock_gate_enable_pin") == "true")
        test = [pin for pin in pins if pins[pin].get("clock_gate_test_pin") == "true"]
        output = next(pin for pin in pins if pins[pin].get("clock_gate_out_pin") == "true")
        gate = " | ".join([enable] + test)
        lines += ["  reg enable_latch;",
                  f"  always @* if (!{clock}) enable_latch = {gate};",
                  f"  assign {output} = {clock} & enable_latch;"]
    elif cell["ff"] or cell["latch"]:
        group = cell["ff"] or cell["latch"]
        first, second = group["vars"]
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        if cell["ff"]:
            edge = to_verilog(group["clocked_on"])
            clock = edge.replace("~", "").strip()
            event = f"negedge {clock}" if edge.startswith("~") else f"posedge {clock}"
            controls = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in group:
                    controls.append((to_verilog(group[key]), value))
            asynchronous = "".join(f" or posedge ({condition})" for condition, _ in controls)
            lines.append(f"  always @({event}{asynchronous})")
            branches = [f"if ({condition}) {first} <= {value};" for condition, value in controls]
            branches.append(f"{first} <= {to_verilog(group['next_state'])};")
            lines.append("    " + "\n    else ".join(branches))
        else:
            lines.append(f"  always @* if ({to_verilog(group['enable'])}) {first} = {to_verilog(group['data_in'])};")
        for pin in outputs:
            lines.append(f"  assign #{OUTPUT_DELAY_NS} {pin} = {to_verilog(pins[pin]['function'])};")
    else:
        for pin in outputs:
            function = pins[pin].get("function")
            if function:
                lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def library_paths(library_dir, flavors):
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    paths = []
    for flavor in sorted(flavors):
        pattern = os.path.join(library_dir, f"asap7sc7p5t_*_{names.get(flavor, flavor)}_TT_nldm_*.lib*")
        paths += sorted(glob.glob(pattern))
    return paths


# NETLIST
def strip_name(name):
    return name.lstrip("\\").strip()


def read_netlist(path, top):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(2)
    if top not in modules:
        fail(f"netlist {path} has no module {top}")

    ports = []
    instances = {}
    statement_pattern = re.compile(r"((?:\\\S+\s)|[^;])*?;", re.S)
    for statement in statement_pattern.finditer(modules[top]):
        body = statement.group(0).strip().rstrip(";").strip()
        declaration = re.match(r"(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.*)", body, re.S)
        if declaration:
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 0
            for name in declaration.group(5).split(","):
                ports.append((declaration.group(1), width, name.strip()))
            continue
        instance = re.match(r"(\\\S+|[A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", body, re.S)
        if instance and instance.group(1) not in ("assign", "wire", "reg", "module", "supply0", "supply1"):
            instances[strip_name(instance.group(2))] = (instance.group(1), instance.group(3))
    return modules, ports, instances


# CHAINS
def chain_lines(path, instances, cells):
    with open(path) as handle:
        rows = [(number, line.split("#")[0].split()) for number, line in enumerate(handle, 1)]
    rows = [(number, words) for number, words in rows if words]
    if not rows or not rows[0][1][0].isdigit():
        yield from rows
        return

    # layout flow's table: chain, position, port or instance, clock ("port" or "and" for the output gate)
    table = {}
    for number, words in rows:
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            fail(f"{path}:{number}: cannot read '{' '.join(words)}'")
        table.setdefault(int(words[0]), []).append((int(words[1]), number, words[2], words[3]))
    for chain in sorted(table):
        elements = sorted(table[chain])
        for index, (_, number, name, kind) in enumerate(elements):
            if kind == "port":
                words = ["chain", str(chain), name] if index == 0 else ["out", name]
            elif kind == "and":
                words = ["gate", name]
            else:
                cell = cells.get(instances.get(strip_name(name), ("", ""))[0])
                words = ["lockup" if cell and cell["latch"] else "flop", name]
            yield number, words


def read_chains(path, instances, cells, spare_prefix=None):
    chains = []
    for number, words in chain_lines(path, instances, cells):
        where = f"{path}:{number}"
        if words[0] == "chain" and len(words) == 3:
            chains.append({"name": words[1], "in": words[2], "out": None, "flops": [], "inverted": False})
            continue
        if not chains or chains[-1]["out"] is not None:
            fail(f"{where}: element outside a chain")
        chain = chains[-1]
        if words[0] == "out" and len(words) == 2:
            chain["out"] = words[1]
        elif words[0] == "gate" and len(words) == 2:
            if strip_name(words[1]) not in instances:
                fail(f"{where}: no instance {strip_name(words[1])} in the netlist")
        elif words[0] in ("flop", "lockup") and len(words) == 2:
            name = strip_name(words[1])
            if name not in instances:
                fail(f"{where}: no instance {name} in the netlist")
            cell = cells.get(instances[name][0])
            inversion = scan_inversion(cell) if cell else None
            scan_cell = cell and (cell["latch"] or (cell["ff"] and {"SI", "SE"} <= set(cell["pins"])))
            if inversion is None or not scan_cell or (words[0] == "flop") != bool(cell["ff"]):
                fail(f"{where}: {name} ({instances[name][0]}) is not a scan {words[0]}")
            chain["inverted"] ^= inversion
            if words[0] == "flop":
                chain["flops"].append(name)
        else:
            fail(f"{where}: cannot read '{' '.join(words)}'")
    for chain in chains:
        if chain["out"] is None:
            fail(f"chain {chain['name']} has no scan output")

    # A scan flop left off the list would go unchecked.
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(listed) != len(set(listed)):
        fail("a flop is listed twice")
    scan_flops = {name for name, (cell, _) in instances.items()
                  if cells.get(cell) and cells[cell]["ff"] and {"SI", "SE"} <= set(cells[cell]["pins"])}
    if spare_prefix:
        spares = {name for name in scan_flops if name.startswith(spare_prefix)}
        if set(listed) & spares:
            fail(f"spare flops are on a chain, such as {', '.join(sorted(set(listed) & spares)[:5])}")
        print(f"{len(spares)} spare flops ({spare_prefix}*) are on no chain, as they must be")
        scan_flops -= spares
    unlisted = sorted(scan_flops - set(listed))
    if unlisted:
        fail(f"{len(unlisted)} scan flops are on no chain, such as {', '.join(unlisted[:5])}")
    return chains


# TESTBENCH
def port_bit(port):
    match = re.match(r"(\w+)(?:\[(\d+)\])?$", port)
    return match.group(1), int(match.group(2) or 0)


def write_testbench(path, top, ports, chains, clocks, high, cycles, stimulus_path):
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        value = "1'b1" if name in high or name in ("scan_mode", "scan_en") else "'0"
        initial = f" = {value}" if direction == "input" and name not in clocks else ""
        lines.append(f"  {kind} {vector}{name}{initial};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")

    lines.append(f"  reg [{len(chains) - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append(f'    $readmemb("{stimulus_path}", stimulus);')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #{PERIOD_NS / 2};")
    observed = ", ".join(chain["out"] for chain in reversed(chains))
    lines.append(f'      $display("OUT %0d %b", cycle, {{{observed}}});')
    for index, chain in enumerate(chains):
        lines.append(f"      {chain['in']} = stimulus[cycle][{index}];")
    lines.append(f"      #{PERIOD_NS / 2};")
    lines.append("      " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    lines.append(f"      #{PERIOD_NS / 2};")
    lines.append("      " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    lines.append("    end")
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CHECK
def diagnose(expected_stream, observed, length, inverted, window):
    def matches(shift, flip):
        return all(observed[cycle] == str(int(expected_stream[cycle - shift] ^ flip))
                   for cycle in window(shift))
    if any(bit not in "01" for bit in observed[length:]):
        return "gives unknown bits"
    for shift in range(max(0, length - 4), length + 5):
        for flip in (inverted, not inverted):
            if (shift, flip) != (length, inverted) and matches(shift, flip):
                what = []
                if shift < length:
                    what.append(f"drops {length - shift} bit(s)")
                elif shift > length:
                    what.append(f"adds {shift - length} bit(s)")
                if flip != inverted:
                    what.append("inverts the stream")
                return " and ".join(what)
    return "does not pass the pattern"


HELP = """Shift a pseudo-random pattern through every scan chain of a gate-level netlist.

The chain list holds one element a line, in shift order, and a blank line or
'#' comment is ignored:

    chain 0 scan_in[0]     start of chain 0 at its scan input port
    flop u_x/reg_q         scan flop instance (its SI is fed by the element above)
    lockup u_lockup_3      lockup latch instance
    gate scan_out_gate_0   gate that passes the bit to the output (AND with scan_mode)
    out scan_out[0]        scan output port that ends the chain

The table that the layout flow writes is read as well, one element a line:
chain, position, port or instance name, and its clock ("port" for the scan
ports, "and" for the output gate). A latch in it is taken as a lockup latch.

Shift mode holds scan_mode and scan_en at 1 and runs every clock with the same
5 ns waveform. A flop whose only output is QN inverts the bit it passes on, a
lockup latch passes it unchanged, and the expected stream of a chain follows
from that. Every chain takes a pattern of (longest chain + 8) bits, then enough
further bits to flush it, and each pattern bit is compared at its scan output.
Cell models come from the Liberty functions of the cells that the
netlist uses, and the hand-written models (clock gates, lockup latches) and
macro models are read as they are given.
"""


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--top", default="aru")
    parser.add_argument("--work", default="build/verify/scan")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("sim/*.sv")),
                        help="hand-written cell and macro models (default: sim/*.sv)")
    parser.add_argument("--library-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--count", type=int, default=16, help="number of chains the list must hold")
    parser.add_argument("--spares", help="name prefix of spare flops, which must be on no chain")
    parser.add_argument("--clocks", default="clk_core,clk_fab")
    parser.add_argument("--high", default="rst_core_n,rst_fab_n", help="inputs held at 1 besides scan_mode and scan_en")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="icarus (default) builds the whole netlist in seconds, verilator takes many minutes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for build and run")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # CELLS
    modules, ports, instances = read_netlist(arguments.netlist, arguments.top)
    given = set()
    for model in arguments.models:
        with open(model) as handle:
            given |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    used = {cell for cell, _ in instances.values()} - set(modules)
    flavors = {match.group(1) for cell in used for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match}
    cells = read_liberty(library_paths(arguments.library_dir, flavors), used)
    models = []
    for name in sorted(used - given):
        if name in cells:
            models.append(cell_model(name, cells[name]))
        elif all(not connections.strip() for cell, connections in instances.values() if cell == name):
            models.append(f"module {name};\nendmodule")
        else:
            fail(f"no Liberty cell or model for {name}")
    models_path = os.path.join(work, "cells.v")
    with open(models_path, "w") as handle:
        handle.write("// Generated by flow/scan_shift_sim.py from the Liberty files.\n`timescale 1ns / 1ps\n")
        handle.write("\n\n".join(models) + "\n")

    # CHAINS AND STIMULUS
    chains = read_chains(arguments.chains, instances, cells, arguments.spares)
    if len(chains) != arguments.count:
        fail(f"the list holds {len(chains)} chains, not {arguments.count}")
    port_names = {name for _, _, name in ports}
    clocks = [clock for clock in arguments.clocks.split(",") if clock in port_names]
    if not clocks:
        fail(f"none of the clocks {arguments.clocks} is a port of {arguments.top}")
    for chain in chains:
        for port in (chain["in"], chain["out"]):
            if port_bit(port)[0] not in port_names:
                fail(f"chain {chain['name']}: no port {port}")
    lengths = [len(chain["flops"]) for chain in chains]
    pattern = max(lengths) + 8
    cycles = pattern + max(lengths) + 1
    generator = random.Random(arguments.seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
    stimulus_path = os.path.join(work, "stimulus.mem")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stream[cycle]) for stream in reversed(streams)) + "\n")
    bench_path = os.path.join(work, "scan_shift_tb.v")
    write_testbench(bench_path, arguments.top, ports, chains, clocks, arguments.high.split(","), cycles, stimulus_path)

    # SIMULATION
    sources = [models_path] + [os.path.abspath(model) for model in arguments.models] + \
              [os.path.abspath(arguments.netlist), bench_path]
    log_path = os.path.join(work, "simulation.log")
    if arguments.simulator == "verilator":
        build = os.path.join(work, "obj")
        shutil.rmtree(build, ignore_errors=True)
        commands = [["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
                     "--Mdir", build, "-o", "scan_shift", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                     "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique"] + sources,
                    [os.path.join(build, "scan_shift"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"]]
    else:
        binary = os.path.join(work, "scan_shift.vvp")
        commands = [["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources, ["vvp", "-n", binary]]
    output = ""
    with open(log_path, "w") as log:
        for command in commands:
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                        timeout=arguments.timeout)
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(f"{command[0]} did not run: {error}")
            log.write(result.stdout)
            output = result.stdout
            if result.returncode != 0:
                fail(f"{command[0]} exited with {result.returncode}, see {log_path}")

    # COMPARISON
    observed = {}
    for line in output.splitlines():
        match = re.match(r"OUT (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            observed[int(match.group(1))] = match.group(2)[::-1]
    if "DONE" not in output or len(observed) != cycles:
        fail(f"simulation stopped early, see {log_path}")
    failures = []
    for index, chain in enumerate(chains):
        length = lengths[index]
        bits = "".join(observed[cycle][index] for cycle in range(cycles))

        def window(shift):
            return range(max(shift, 0), min(cycles, shift + pattern))
        expected = [bit ^ chain["inverted"] for bit in streams[index]]
        if any(bits[cycle] != str(expected[cycle - length]) for cycle in window(length)):
            reason = diagnose(streams[index], bits, length, chain["inverted"], window)
            failures.append(f"chain {chain['name']} ({chain['in']} to {chain['out']}, {length} flops) {reason}")
    summary = ", ".join(f"{chain['name']}:{length}" for chain, length in zip(chains, lengths))
    if failures:
        for failure in failures:
            print(f"SCAN FAIL {failure}")
        sys.exit(1)
    print(f"SCAN PASS {len(chains)} chains, {pattern} pattern bits, flops per chain {summary}")


if __name__ == "__main__":
    main()
