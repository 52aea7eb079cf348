#!/usr/bin/env python3
"""Hold the placed aru and the flow's settings to the floorplan and scan plan; exit 1 on any miss."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import outline  # noqa: E402

ROW = 0.27
SITE = 0.054
GRID_Y = 2.16
CHANNEL = 15.12
NORTH_STRIP = 25.0
TALL_STRIP = 30.0            # over a pairs memory taller than the north strip
CHAINS = 16
TOP_SIGNAL_LAYER = "M7"

# Planned edge and layers of each port group
PORT_PLAN = [
    ("in_", "west", {"M6"}),
    ("out_", "east", {"M4", "M6"}),
    ("ahb_", "north", {"M5", "M7"}),
    ("scan_", "north", {"M5", "M7"}),
    ("clk_", "north", {"M5", "M7"}),
    ("rst_", "north", {"M5", "M7"}),
]


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "supplies": {}, "rows": [], "nets": defaultdict(dict)}
    with open(path) as text:
        content = text.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
        x, y, columns, rows, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + columns * step_x, y + round(ROW * design["units"])))

    components = content[content.index("\nCOMPONENTS"):content.index("END COMPONENTS")]
    for item in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)

    pins = content[content.index("\nPINS"):content.index("END PINS")]
    for item in pins.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not name:
            continue
        if use and use.group(1) in ("POWER", "GROUND"):
            design["supplies"].setdefault(name.group(1), set()).update(layers)
        else:
            design["pins"][name.group(1)] = (layers[0] if layers else None,
                                             tuple(int(v) for v in place.groups()) if place else None)

    nets = content[content.index("\nNETS"):content.index("END NETS")]
    for item in nets.split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", item)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]):
            design["nets"][net][(inst.replace("\\", ""), pin)] = True
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="synthesized netlist the outline comes from")
    parser.add_argument("--settings", nargs="+", required=True, help="flow config and outline make files")
    parser.add_argument("--chains", required=True, help="scan chain list of the stitch step")
    parser.add_argument("--spares", help="name prefix of spare flops, which must be on no chain")
    parser.add_argument("--utilization", type=float, default=100 * outline.UTILIZATION,
                        help="planned starting utilization in percent, where the outline is another netlist's")
    args = parser.parse_args()

    failures = []

    def check(condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            failures.append(text)

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    units = design["units"]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    blocks = set()
    sizes = outline.lef_sizes(outline.platform_lefs(platform), blocks)

    # OUTLINE
    rows = design["rows"]
    row_box = [min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
               max(r[2] for r in rows) / units, max(r[3] for r in rows) / units]
    check(all(abs(a - b) < 0.01 for a, b in zip(row_box, core)),
          f"rows fill the core {core} (rows span {[round(v, 3) for v in row_box]})")
    check(abs(core_height - outline.ASPECT * core_width) <= ROW + 1e-6,
          f"height {core_height:.2f} um is 1.3 x width {core_width:.2f} um within a row")
    check(abs(core_height / ROW - round(core_height / ROW)) < 1e-6 and
          abs(core_width / SITE - round(core_width / SITE)) < 1e-6, "core on the row and site grid")

    cell_area = scan_area = macro_area = 0.0
    for master, _ in outline.netlist_instances(args.netlist):
        width, height = sizes[master]
        if master in blocks:
            macro_area += width * height
            continue
        cell_area += width * height
        twin = outline.scan_twin(master)
        if twin:
            scan_area += (sizes[twin][0] - width) * height
    utilization = (cell_area + scan_area + macro_area) / (core_width * core_height)
    check(abs(utilization - args.utilization / 100) < 0.005,
          f"starting utilization {100 * utilization:.2f}% against a planned {args.utilization:.2f}% (cells with scan {cell_area + scan_area:.0f} um2, "
          f"macros {macro_area:.0f} um2)")

    # MACROS
    # The banks are the g_bank instances, all of one master. The pairs memory is the other block.
    macros = {name: value for name, value in design["components"].items() if value[0] in blocks}
    banks = sorted((name for name in macros if name.startswith("g_bank")),
                   key=lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)])
    scalars = [name for name in macros if name not in banks]
    bank_masters = {macros[name][0] for name in banks}
    check(len(banks) == 8 and len(bank_masters) == 1 and len(scalars) == 1,
          f"{len(banks)} banks of {' '.join(sorted(bank_masters))} and {len(scalars)} scalar memory"
          f" ({' '.join(macros[name][0] for name in scalars)})")
    bank_width, bank_height = sizes[macros[banks[0]][0]] if banks else (0.0, 0.0)
    outer = [macros[name] for name in banks[:4]]
    inner = [macros[name] for name in banks[4:]]
    check(all(m[1] / units == core[0] and m[3] == "FN" for m in outer),
          "banks 0-3 flush with the west core edge, pins east (MY)")
    inner_x = [m[1] / units for m in inner]
    gap = inner_x[0] - core[0] - bank_width if inner_x else 0
    check(all(m[3] == "N" for m in inner) and len(set(inner_x)) == 1 and abs(gap - CHANNEL) < SITE,
          f"banks 4-7 in one column, pins west (R0), channel {gap:.2f} um")
    check(all(a[2] == b[2] for a, b in zip(outer, inner)), "bank k beside bank k + 4")
    top = max(m[2] for m in outer + inner) / units + bank_height if banks else 0
    check(top <= core[3] - float(settings["MACRO_ROWS_HALO_Y"]), f"bank columns end at {top:.2f} um, inside the core")
    for name in scalars:
        master, x, y, orient = macros[name]
        width, height = sizes[master]
        strip = NORTH_STRIP if height <= NORTH_STRIP else TALL_STRIP
        check(orient == "FN" and y / units + height <= core[3] and core[3] - y / units <= strip
              and abs(x / units - (inner_x[0] + bank_width)) < SITE,
              f"scalar memory heads the north strip ({strip:.0f} um deep for its {height:.2f} um) east of the"
              f" inner column, pins east (MY)")
    check(all(abs((m[2] / units) / GRID_Y - round(m[2] / units / GRID_Y)) < 1e-6 and
              abs((m[1] / units - core[0]) / SITE - round((m[1] / units - core[0]) / SITE)) < 1e-6
              for m in macros.values()), "macros on the site grid and the 2.16 um row and track grid")

    # KEEP-OUTS
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    keepouts = []
    for master, x, y, _ in macros.values():
        width, height = sizes[master]
        keepouts.append((x / units - halo_x, y / units - halo_y, x / units + width + halo_x, y / units + height + halo_y))
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if master in blocks:
            continue
        width, height = sizes[master]
        box = (x / units, y / units, x / units + width, y / units + height)
        for keepout in keepouts:
            if box[0] < keepout[2] - 1e-6 and box[2] > keepout[0] + 1e-6 and \
               box[1] < keepout[3] - 1e-6 and box[3] > keepout[1] + 1e-6:
                intruders.append(name)
    check(not intruders, f"macro halos ({halo_x} x {halo_y} um) clear of cells {intruders[:5]}")

    # PORTS
    die = [value / units for value in design["die"]]
    misplaced = []
    for port, (layer, place) in design["pins"].items():
        plan = [(edge, layers) for prefix, edge, layers in PORT_PLAN if port.startswith(prefix)]
        if place is None or not plan:
            misplaced.append(f"{port} (unplaced or unplanned)")
            continue
        x, y = place[0] / units, place[1] / units
        distance, edge = min((x - die[0], "west"), (die[2] - x, "east"), (die[3] - y, "north"), (y - die[1], "south"))
        if distance > 1.0:
            edge = "inside"
        if edge != plan[0][0] or layer not in plan[0][1]:
            misplaced.append(f"{port} on {edge} {layer}")
    check(not misplaced, f"{len(design['pins'])} ports on their planned edges and layers {misplaced[:5]}")

    supply_layers = {name: layers for name, layers in design["supplies"].items()}
    check(set(supply_layers) == {"VDD", "VSS"} and all(layers == {"M9"} for layers in supply_layers.values()),
          f"supply pins on M9 alone {supply_layers}")

    # ROUTING LAYERS
    layer_number = lambda name: int(name[1:])
    check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
          f"signal routing M2..M7 (flow sets {settings.get('MIN_ROUTING_LAYER')}..{settings.get('MAX_ROUTING_LAYER')})")
    check(all(layer and layer_number(layer) <= layer_number(TOP_SIGNAL_LAYER) for layer, _ in design["pins"].values()),
          "no port above M7")

    # SCAN CHAINS
    chains = defaultdict(list)
    with open(args.chains) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            chain, _, cell, kind = line.split()
            chains[int(chain)].append((cell, kind))
    flops = {i: [cell for cell, kind in chain if kind not in ("port", "lockup", "and")] for i, chain in chains.items()}
    lengths = [len(cells) for cells in flops.values()]
    check(len(chains) == CHAINS and lengths and max(lengths) - min(lengths) <= 1,
          f"{len(chains)} scan chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    scan_flops = {name for name, value in design["components"].items() if value[0].startswith("SDFH")}
    listed = {cell for cells in flops.values() for cell in cells}
    if args.spares:
        spares = {name for name in scan_flops if name.startswith(args.spares)}
        check(not spares & listed, f"no spare flop on a chain ({len(spares)} spare flops, {args.spares}*)")
        scan_flops -= spares
    check(listed == scan_flops, f"every scan flop on one chain ({len(scan_flops)} placed, {len(listed)} listed)")
    check(all(not cells[-1].split(".")[-1].startswith("sync_meta") for cells in flops.values() if cells),
          "no chain ends on a synchronizer's first stage")

    # Connections, followed through any buffers and inverters that the repair added
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def reaches(net):
        found, todo = {net}, [net]
        while todo:
            for inst, pin in design["nets"][todo.pop()]:
                master = design["components"].get(inst, ("",))[0]
                if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    out = net_of.get((inst, "Y"))
                    if out and out not in found:
                        found.add(out)
                        todo.append(out)
        return found

    broken = []
    for i, chain in chains.items():
        source = net_of.get(("PIN", chain[0][0]))
        for cell, kind in chain[1:]:
            if kind == "port":
                sink = net_of.get(("PIN", cell))
                pin_in, pin_out = None, None
            elif kind == "and":
                sink, pin_out = net_of.get((cell, "A")), "Y"
            elif kind == "lockup":
                sink, pin_out = net_of.get((cell, "D")), "Q"
            else:
                sink, pin_out = net_of.get((cell, "SI")), "QN"
            if source is None or sink not in reaches(source):
                broken.append(f"chain {i} at {cell}")
                break
            source = net_of.get((cell, pin_out)) if pin_out else None
    check(not broken, f"chains connected from scan_in to scan_out in the layout {broken[:3]}")

    if failures:
        print(f"{len(failures)} floorplan checks failed")
        sys.exit(1)
    print("floorplan checks passed")


if __name__ == "__main__":
    main()
