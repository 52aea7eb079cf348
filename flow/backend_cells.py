#!/usr/bin/env python3
"""Count the cells that the back end added to a routed aru, by kind, with their area.

Compares the routed netlist with the synthesized one and places each cell with the routed DEF:
- kinds: hold cells (every HB* delay cell and every cell that hold repair named hold*, split by
  master and by the step that named it), clock-tree buffers and
  inverters, setup and design repair buffers, port buffers, other added cells, and cells that kept
  their synthesized name but changed master (resized, Vt swaps included);
- hold cells by region of the floorplan (from the macros' places) and by the endpoints they protect,
  found by following each hold cell's output through buffers to the pins that end the path: SRAM
  input pins, port registers (reached from a data input port through logic alone), scan inputs
  (SI pins), output ports, and other registers; and by the unit of that endpoint.

Exit 1 when an input can't be read in full, or when a bound given by --max-hold-cells is exceeded.
"""

import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
DATA_PORTS = ("in_", "out_", "ahb_")
KIND_ORDER = ["hold cells", "clock buffers and inverters", "setup and design repair buffers", "port buffers",
              "spare cells", "other added cells", "resized cells", "taps and fill"]
ENDPOINT_ORDER = ["SRAM input pins", "port registers", "scan inputs", "output ports", "other registers"]


def fail(message):
    sys.exit(f"backend_cells: {message}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no LEF {path}")
        name = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}, "block": False}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and not pin and words[0] == "CLASS":
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1].upper()
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if masters[name]["size"] is None:
                        fail(f"{path}: {name} has no SIZE")
                    name = pin = None
    return masters


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, masters):
    """Instances {name: (master, {pin: net})} and ports {name: direction}; every master must be known."""
    with open(path) as text:
        content = re.sub(r"//[^\n]*", "", text.read())
    content = re.sub(r"/\*.*?\*/", "", content, flags=re.S)
    if "endmodule" not in content:
        fail(f"{path} has no endmodule (cut short?)")
    instances = {}
    ports = {}
    for statement in content.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)
        word = head[0]
        if word in ("input", "output", "inout"):
            rest = head[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = (width.group(3) if width else rest).replace(",", " ").split()
            for port in names:
                port = strip_escape(port)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{port}[{bit}]"] = word
                else:
                    ports[port] = word
            continue
        if word in ("module", "wire", "assign", "endmodule") or word.startswith("endmodule"):
            continue
        if word not in masters:
            if "(" in statement:
                fail(f"{path}: instance of unknown master {word}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: can't read the instance statement '{statement[:80]}'")
        name = strip_escape(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin of a macro, most significant bit first.
                bits = [bit.strip() for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = strip_escape(bit)
            elif net:
                pins[pin] = strip_escape(net)
        instances[name] = (word, pins)
    if not instances:
        fail(f"{path} holds no instances")
    return instances, ports


def read_def(path):
    with open(path) as text:
        content = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    if not units or "\nCOMPONENTS" not in content or "END COMPONENTS" not in content:
        fail(f"{path} has no units or no complete COMPONENTS section")
    units = float(units.group(1))
    places = {}
    section = content[content.index("\nCOMPONENTS"):content.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section):
        name, master, x, y, orient = match.groups()
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    declared = re.search(r"\nCOMPONENTS (\d+) ;", content)
    if not declared or int(declared.group(1)) != len(places):
        fail(f"{path}: {len(places)} placed components read, the DEF declares "
             f"{declared.group(1) if declared else 'none'}")
    if not places:
        fail(f"{path}: no placed components")
    return places


def regions(places, masters):
    """Boxes of the floorplan's regions from the eight banks' places (um)."""
    banks = [(x, y, x + masters[m]["size"][0], y + masters[m]["size"][1])
             for name, (m, x, y, _) in places.items() if name.startswith("g_bank") and masters[m]["block"]]
    if len(banks) != 8:
        fail(f"expected 8 banks in the DEF, found {len(banks)}")
    outer_x = min(box[0] for box in banks)
    outer = [box for box in banks if box[0] == outer_x]
    inner = [box for box in banks if box[0] != outer_x]
    if len(outer) != 4 or len(inner) != 4:
        fail("expected two columns of four banks")
    channel_west = max(box[2] for box in outer)
    channel_east = min(box[0] for box in inner)
    inner_east = max(box[2] for box in inner)
    column_top = max(box[3] for box in inner)
    return channel_west, channel_east, inner_east, column_top


def region_of(x, y, bounds):
    channel_west, channel_east, inner_east, column_top = bounds
    if x < channel_west:
        return "outer bank column"
    if x < channel_east:
        return "bank channel"
    if x < inner_east:
        return "inner bank column" if y < column_top else "north strip"
    return "north strip" if y >= column_top else "lane region"


def is_buffer(master):
    return bool(re.match(r"(BUF|INV|HB)", master))


def is_register(master):
    return bool(re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master))


def unit_of(name):
    match = re.match(r"(g_\w+\[\d+\]|u_\w+)", name)
    return match.group(1) if match else "top"


def kind_of(name, master, synth):
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "taps and fill"
    if re.match(r"spare_c\d+_", name):
        return "spare cells"
    if master.startswith("HB") or re.match(r"hold\d+$", name):
        return "hold cells"
    if name in synth:
        return "resized cells" if synth[name] != master else None
    if re.match(r"(clkbuf|clkinv|clkload|delaybuf|clk_core_root)", name):
        return "clock buffers and inverters"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if re.match(r"(rebuffer|split|wire|buffer|place|gate|max_cap|max_length|hold)", name) and is_buffer(master):
        return "setup and design repair buffers"
    return "other added cells"


def hold_origin(name):
    match = re.match(r"([a-z_]+?)_?\d+$", name)
    return match.group(1) if match else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="routed DEF (6_final.def)")
    parser.add_argument("netlist", help="routed netlist (6_final.v)")
    parser.add_argument("synth", help="synthesized netlist (1_2_yosys.v)")
    parser.add_argument("--lef", nargs="*", help="LEF files with the masters' sizes and pins")
    parser.add_argument("--max-hold-cells", type=int, help="fail above this many hold cells")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    masters = read_lefs(args.lef or LEFS)
    instances, ports = read_netlist(args.netlist, masters)
    synth, _ = read_netlist(args.synth, masters)
    synth = {name: master for name, (master, _) in synth.items()}
    places = read_def(args.def_file)
    bounds = regions(places, masters)

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    # Kinds of added and changed cells.
    kinds = defaultdict(lambda: [0, 0.0])
    hold_kinds = Counter()
    hold_names = []
    for name, (master, _) in instances.items():
        if name not in places:
            fail(f"{name} of the netlist is not placed in the DEF")
        kind = kind_of(name, master, synth)
        if kind is None:
            continue
        kinds[kind][0] += 1
        kinds[kind][1] += area(master)
        if kind == "hold cells":
            hold_kinds[(master, hold_origin(name))] += 1
            hold_names.append(name)
    total_area = sum(area(master) for name, (master, _) in instances.items()
                     if not re.match(r"(TAPCELL|FILLER|DECAP)", master) and not masters[master]["block"])

    # Connectivity: each net's driver and loads.
    loads = defaultdict(list)
    drivers = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                fail(f"{name} ({master}) has no pin {pin} in the LEF")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))

    def output_nets(name):
        master, pins = instances[name]
        return [net for pin, net in pins.items() if masters[master]["pins"].get(pin) == "OUTPUT"]

    # Port registers: registers reached from a data input port through logic alone (D or SI pins
    # count only through D), as sign-off's port-register skew takes them.
    port_registers = set()
    seen = set()
    queue = [port for port, direction in ports.items() if direction == "input" and port.startswith(DATA_PORTS)]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == "port":
                continue
            master = instances[name][0]
            if is_register(master) or masters[master]["block"] or master.startswith("ICG"):
                if is_register(master) and pin == "D":
                    port_registers.add(name)
                continue
            queue.extend(output_nets(name))

    # Hold cells by region and by the endpoints behind them.
    def endpoints(name):
        found = []
        stack = list(output_nets(name))
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for load, pin in loads.get(net, []):
                if load == "port":
                    found.append(("output ports", pin))
                    continue
                master = instances[load][0]
                if is_buffer(master):
                    stack.extend(output_nets(load))
                elif masters[master]["block"]:
                    found.append(("SRAM input pins", load))
                elif is_register(master) and pin == "SI":
                    found.append(("scan inputs", load))
                elif is_register(master) and load in port_registers:
                    found.append(("port registers", load))
                else:
                    # A register's D pin, or logic: follow logic to its registers.
                    if is_register(master) or master.startswith("ICG"):
                        found.append(("other registers", load))
                    else:
                        stack.extend(output_nets(load))
        return found

    by_region = Counter()
    by_endpoint = Counter()
    by_endpoint_region = Counter()
    by_unit = Counter()
    for name in hold_names:
        _, x, y, _ = places[name]
        region = region_of(x, y, bounds)
        by_region[region] += 1
        found = endpoints(name)
        if not found:
            fail(f"hold cell {name} reaches no endpoint")
        classes = {cls for cls, _ in found}
        cls = next(cls for cls in ENDPOINT_ORDER if cls in classes)
        by_endpoint[cls] += 1
        by_endpoint_region[(cls, region)] += 1
        unit = next(unit_of(target) for c, target in found if c == cls)
        by_unit[unit if cls != "output ports" else "output ports"] += 1

    lines = []
    lines.append(f"cells {len(instances)}, cell area {total_area:.2f} um2 without macros, taps and fill")
    lines.append("added or changed by the back end:")
    for kind in KIND_ORDER:
        count, kind_area = kinds.get(kind, [0, 0.0])
        lines.append(f"  {kind:34s} {count:7d} {kind_area:10.2f} um2")
    lines.append("hold cells by master and naming step:")
    for (master, origin), count in sorted(hold_kinds.items(), key=lambda item: -item[1]):
        lines.append(f"  {master:22s} {origin:12s} {count:7d}")
    lines.append("hold cells by region:")
    for region in ("bank channel", "outer bank column", "inner bank column", "north strip", "lane region"):
        lines.append(f"  {region:34s} {by_region[region]:7d}")
    lines.append("hold cells by endpoint (region):")
    for cls in ENDPOINT_ORDER:
        split = ", ".join(f"{region} {count}" for (c, region), count in sorted(by_endpoint_region.items())
                          if c == cls)
        lines.append(f"  {cls:34s} {by_endpoint[cls]:7d}  ({split})" if split else f"  {cls:34s} {by_endpoint[cls]:7d}")
    lines.append("hold cells by unit of the endpoint:")
    for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        lines.append(f"  {unit:34s} {count:7d}")
    hold_count = len(hold_names)
    lines.append(f"hold cells: {hold_count}")
    status = 0
    if args.max_hold_cells is not None:
        if hold_count > args.max_hold_cells:
            lines.append(f"FAIL hold cells {hold_count} above {args.max_hold_cells}")
            status = 1
        else:
            lines.append(f"PASS hold cells {hold_count} within {args.max_hold_cells}")
    print("\n".join(lines))
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"hold_cells": hold_count, "cell_area_um2": total_area,
                       "kinds": {kind: {"cells": value[0], "area_um2": value[1]} for kind, value in kinds.items()},
                       "hold_by_region": by_region, "hold_by_endpoint": by_endpoint, "hold_by_unit": by_unit},
                      out, indent=1, sort_keys=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
