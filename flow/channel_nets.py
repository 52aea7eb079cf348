#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BANK = "fakeram_256x64"
KINDS = ["clock", "bank write data", "bank address and enables", "bank read data", "read bundle", "scan",
         "ingress ports", "ingress registers", "write rotator", "hold and repair buffers", "spares", "other"]
WRITE_PINS = {"wd_in"}
ADDRESS_PINS = {"addr_in", "we_in", "ce_in", "w_mask_in"}
READ_PINS = {"rd_out"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
REPEATER = re.compile(r"(BUF|INV|HB)")
REPAIR_NAME = re.compile(r"(hold|rebuffer|split)\d*$")


def fail(message):
    sys.exit(f"channel_nets: {message}")


# LEF
def read_lefs(directory):
    paths = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not paths:
        fail(f"no LEF files in {directory}")
    masters = {}
    directions = {}
    vias = {}
    sites = {}
    for path in paths:
        block = name = pin = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("LAYER", "VIA", "MACRO", "SITE", "VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                        block, name = words[0], words[1]
                        if block == "MACRO":
                            masters[name] = {"size": None, "pins": {}, "block": False}
                        elif block == "VIA":
                            vias[name] = set()
                    elif words[0] == "PROPERTYDEFINITIONS":
                        block, name = words[0], words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == name:
                    block = name = pin = None
                elif block == "LAYER" and words[0] == "DIRECTION":
                    directions[name] = words[1]
                elif block == "VIA" and words[0] == "LAYER":
                    vias[name].add(words[1])
                elif block == "SITE" and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                elif block == "MACRO":
                    if words[0] == "SIZE":
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "CLASS" and not pin:
                        masters[name]["block"] = words[1] == "BLOCK"
                    elif words[0] == "PIN":
                        pin = words[1]
                    elif words[0] == "DIRECTION" and pin:
                        masters[name]["pins"][pin] = words[1]
    if BANK not in masters or masters[BANK]["size"] is None:
        fail(f"no LEF of {BANK} with a SIZE in {directory}")
    missing = [layer for layer in LAYERS if layer not in directions]
    if missing:
        fail(f"no routing direction for {' '.join(missing)} in the LEFs of {directory}")
    return masters, directions, vias, sites


# DEF
def section(text, keyword, path):
    start = re.search(rf"^{keyword}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {keyword}\b", text, re.M)
    if not start or not end:
        fail(f"{path} has no complete {keyword} section")
    return text[start.end():end.start()]


def statements(body):
    for statement in body.split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


def clip(x0, y0, x1, y1, box):
    """Length of a segment inside the box; the box is closed below and open above."""
    if y0 == y1:
        if not box[1] <= y0 < box[3]:
            return 0
        return max(0, min(max(x0, x1), box[2]) - max(min(x0, x1), box[0]))
    if x0 == x1:
        if not box[0] <= x0 < box[2]:
            return 0
        return max(0, min(max(y0, y1), box[3]) - max(min(y0, y1), box[1]))
    low, high = 0.0, 1.0
    dx, dy = x1 - x0, y1 - y0
    for delta, start, lower, upper in ((dx, x0, box[0], box[2]), (dy, y0, box[1], box[3])):
        if delta == 0:
            if not lower <= start < upper:
                return 0
            continue
        first, second = (lower - start) / delta, (upper - start) / delta
        low, high = max(low, min(first, second)), min(high, max(first, second))
    return max(0.0, high - low) * (dx * dx + dy * dy) ** 0.5


class Wiring:
    """Reads the wiring of one net statement and adds the length inside the box per layer."""

    def __init__(self, vias, box, special):
        self.vias = vias
        self.box = box
        self.special = special

    def unparsed(self, net, tokens, index, why):
        shown = " ".join(tokens[max(0, index - 6):index + 6])
        fail(f"net {net}: cannot read the wiring near '{shown}' ({why})")

    def read(self, net, tokens, index, lengths, areas):
        """Reads from the layer after ROUTED (or the like) up to the next + or the end. Returns the index."""
        count = len(tokens)
        while index < count:
            layer = tokens[index]
            index += 1
            width = 0
            if self.special:
                try:
                    width = int(tokens[index])
                except (IndexError, ValueError):
                    self.unparsed(net, tokens, index, "no wire width")
                index += 1
                while index + 1 < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
            else:
                while index < count and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    index += 1 if tokens[index] == "TAPER" else 2
            previous = None
            while index < count:
                token = tokens[index]
                if token == "(":
                    try:
                        close = tokens.index(")", index)
                    except ValueError:
                        self.unparsed(net, tokens, index, "no closing parenthesis")
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                        self.unparsed(net, tokens, index, "a point needs x, y and at most an extension")
                    try:
                        x = previous[0] if values[0] == "*" else int(values[0])
                        y = previous[1] if values[1] == "*" else int(values[1])
                    except ValueError:
                        self.unparsed(net, tokens, index, "coordinates are not integers")
                    if previous is not None:
                        if layer is None:
                            self.unparsed(net, tokens, index, "a wire after a via whose layers are unknown")
                        inside = clip(previous[0], previous[1], x, y, self.box)
                        if inside:
                            lengths[layer] += inside
                            if self.special:
                                areas[layer] += inside * width
                    previous = (x, y)
                    index = close + 1
                elif token == "NEW":
                    index += 1
                    break
                elif token == "+":
                    return index
                elif token == "MASK":
                    index += 2
                elif token == "RECT" and not self.special:
                    # A patch relative to the last point, which the router adds at a pin; it adds no length.
                    if index + 6 >= count or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        self.unparsed(net, tokens, index, "RECT needs four offsets")
                    index += 7
                elif token == "VIRTUAL":
                    try:
                        previous = (int(tokens[index + 2]), int(tokens[index + 3]))
                    except (IndexError, ValueError):
                        self.unparsed(net, tokens, index, "VIRTUAL needs a point")
                    index += 5
                elif token in self.vias:
                    if previous is None:
                        self.unparsed(net, tokens, index, "a via with no point")
                    metals = self.vias[token]
                    layer = (metals - {layer}).pop() if layer in metals and len(metals) == 2 else None
                    index += 1
                    if index < count and tokens[index] in ORIENTS:
                        index += 1
                    if self.special and index < count and tokens[index] == "DO":
                        index += 7
                else:
                    self.unparsed(net, tokens, index, f"unknown word {token}")
        return index


def read_def(path, vias, box_of):
    try:
        with open(path) as text:
            content = text.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", content, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    head = content[:content.find("\nCOMPONENTS")]

    # Rows, tracks and the via definitions of the DEF
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      head, re.M)
    tracks = defaultdict(set)
    for axis, start, count, step, layers in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", head, re.M):
        for layer in layers.split():
            tracks[(layer, axis)].update(int(start) + index * int(step) for index in range(int(count)))
    vias = dict(vias)
    if re.search(r"^VIAS\s+\d+", content, re.M):
        for tokens in statements(section(content, "VIAS", path)):
            if tokens[0] != "-":
                continue
            metals = set()
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    metals.update((tokens[index + 1], tokens[index + 3]))
                elif token == "RECT":
                    metals.add(tokens[index + 1])
            vias[tokens[1]] = metals
    for name in vias:
        vias[name] = {layer for layer in vias[name] if re.fullmatch(r"M\d+|Pad", layer)}

    # Components
    components = {}
    banks = []
    for tokens in statements(section(content, "COMPONENTS", path)):
        if tokens[0] != "-":
            continue
        name, master = tokens[1].replace("\\", ""), tokens[2]
        components[name] = master
        if master == BANK:
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM"):
                    x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                    banks.append(box_of(x, y, orient, dbu))
                    break
            else:
                fail(f"{path}: bank {name} is not placed")

    return content, dbu, rows, tracks, vias, components, banks


def channel_box(banks, rows, sites, dbu, path):
    if not banks:
        fail(f"no {BANK} banks in {path}")
    if len(banks) != 8:
        fail(f"expected 8 banks in {path}, found {len(banks)}")
    outer_x = min(box[0] for box in banks)
    inner_x = max(box[0] for box in banks)
    outer = [box for box in banks if box[0] == outer_x]
    inner = [box for box in banks if box[0] == inner_x]
    if len(outer) != 4 or len(inner) != 4:
        fail(f"expected two columns of 4 banks, found {len(outer)} and {len(inner)}")
    if not rows:
        fail(f"no ROW in {path}")

    # The core is the rows' extent, as the floorplan made it.
    tops = []
    for site, _, y, _, count_y, _, step_y in rows:
        if site not in sites:
            fail(f"no SITE {site} in the LEFs")
        tops.append(int(y) + (int(count_y) - 1) * int(step_y) + round(sites[site][1] * dbu))
    box = [max(box[2] for box in outer), min(int(row[2]) for row in rows),
           min(box[0] for box in inner), max(tops)]
    if box[2] <= box[0]:
        fail("the bank columns leave no channel")
    return box


def read_nets(content, path, wiring, special_wiring):
    nets = []
    lengths_of = []
    for tokens in statements(section(content, "NETS", path)):
        if tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        index = 2
        connections = []
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index = close + 1
        use = None
        routed = False
        lengths = defaultdict(float)
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                wiring.unparsed(name, tokens, index, "expected + and a keyword")
            keyword = tokens[index + 1]
            if keyword in WIRE_KEYWORDS:
                routed = True
                index = wiring.read(name, tokens, index + 2, lengths, None)
            elif keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword in ("SUBNET", "VPIN"):
                wiring.unparsed(name, tokens, index, f"{keyword} is not read")
            else:
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
        nets.append((name, connections, use, routed))
        lengths_of.append(lengths)

    supply = defaultdict(float)
    supply_area = defaultdict(float)
    for tokens in statements(section(content, "SPECIALNETS", path)):
        if tokens[0] != "-":
            continue
        name = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            index = tokens.index(")", index) + 1
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                special_wiring.unparsed(name, tokens, index, "expected + and a keyword")
            keyword = tokens[index + 1]
            if keyword in WIRE_KEYWORDS:
                index = special_wiring.read(name, tokens, index + 2, supply, supply_area)
            elif keyword == "RECT":
                layer = tokens[index + 2]
                try:
                    x0, y0 = int(tokens[index + 4]), int(tokens[index + 5])
                    x1, y1 = int(tokens[index + 8]), int(tokens[index + 9])
                except (IndexError, ValueError):
                    special_wiring.unparsed(name, tokens, index, "RECT needs two points")
                box = special_wiring.box
                width = max(0, min(max(x0, x1), box[2]) - max(min(x0, x1), box[0]))
                height = max(0, min(max(y0, y1), box[3]) - max(min(y0, y1), box[1]))
                supply[layer] += max(width, height) if width and height else 0
                supply_area[layer] += width * height
                index += 11
            elif keyword == "POLYGON":
                special_wiring.unparsed(name, tokens, index, "POLYGON shapes are not measured")
            else:
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
    return nets, lengths_of, supply, supply_area


# KINDS
def classify(nets, components, masters):
    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        master = masters.get(components.get(instance, ""))
        if master is None:
            fail(f"instance {instance} has no master in the LEFs")
        return master["pins"].get(pin)

    # A macro's clock pins may have any name (the two-port memory's rclk and wclk).
    def sequential(instance):
        master = masters.get(components.get(instance, ""))
        return master is not None and ("CLK" in master["pins"] or "clk" in master["pins"] or master["block"])

    by_instance = defaultdict(list)
    drivers = {}
    for index, (_, connections, _, _) in enumerate(nets):
        for instance, pin in connections:
            if instance == "PIN":
                continue
            by_instance[instance].append((pin, index))
            if direction(instance, pin) == "OUTPUT":
                drivers[index] = (instance, pin)

    def bank_pins(connections):
        return {pin.split("[")[0] for instance, pin in connections if components.get(instance) == BANK}

    # The read bundle: word registers' outputs and the repeaters after them
    bundle = set()
    frontier = [index for index, (instance, pin) in drivers.items()
                if instance.startswith("u_bank_sched.g_word") and pin in ("Q", "QN") and sequential(instance)]
    while frontier:
        index = frontier.pop()
        if index in bundle:
            continue
        bundle.add(index)
        for instance, pin in nets[index][1]:
            if instance == "PIN" or not REPEATER.match(components.get(instance, "")):
                continue
            if direction(instance, pin) == "INPUT":
                frontier.extend(net for other, net in by_instance[instance] if direction(instance, other) == "OUTPUT")

    # The write rotator: the logic between registers and the banks' write data pins
    rotator = set()
    frontier = [index for index, net in enumerate(nets) if bank_pins(net[1]) & WRITE_PINS]
    while frontier:
        index = frontier.pop()
        if index in rotator:
            continue
        rotator.add(index)
        driver = drivers.get(index)
        if driver is None or sequential(driver[0]) or components.get(driver[0]) == BANK:
            continue
        frontier.extend(net for pin, net in by_instance[driver[0]] if direction(driver[0], pin) == "INPUT")

    kinds = []
    for index, (name, connections, use, _) in enumerate(nets):
        pins = bank_pins(connections)
        sinks = [(instance, pin) for instance, pin in connections
                 if instance != "PIN" and direction(instance, pin) == "INPUT"]
        # A spare flop's clock pin is tied off, so a tie cell's net is no clock.
        driver = drivers.get(index)
        tied = driver is not None and components.get(driver[0], "").startswith("TIE")
        if (use == "CLOCK" or name.lower().startswith("clk")
                or not tied and any(pin in ("CLK", "clk") and (sequential(instance) or components.get(instance) == BANK)
                                    for instance, pin in sinks)):
            kind = "clock"
        elif pins & WRITE_PINS:
            kind = "bank write data"
        elif pins & ADDRESS_PINS:
            kind = "bank address and enables"
        elif pins & READ_PINS:
            kind = "bank read data"
        elif index in bundle:
            kind = "read bundle"
        elif name.startswith("scan") or (sinks and all(pin in ("SI", "SE") for _, pin in sinks)):
            kind = "scan"
        elif any(instance == "PIN" and pin.startswith("in_") for instance, pin in connections):
            kind = "ingress ports"
        elif any(instance.startswith("u_ingress.") for instance, _ in connections):
            kind = "ingress registers"
        elif index in rotator:
            kind = "write rotator"
        elif any(instance != "PIN" and (components.get(instance, "").startswith("HB") or REPAIR_NAME.match(instance))
                 for instance, _ in connections):
            kind = "hold and repair buffers"
        elif any(instance.startswith("spare_") for instance, _ in connections):
            kind = "spares"
        else:
            kind = "other"
        kinds.append(kind)
    return kinds


# REPORT
def capacity(tracks, directions, box):
    figures = {}
    for layer in LAYERS:
        horizontal = directions[layer] == "HORIZONTAL"
        positions = tracks.get((layer, "Y" if horizontal else "X"))
        if not positions:
            figures[layer] = None
            continue
        low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
        count = sum(1 for position in positions if low <= position < high)
        span = box[2] - box[0] if horizontal else box[3] - box[1]
        figures[layer] = (count, count * span)
    return figures


def table(nets, lengths_of, kinds, supply, supply_area, figures, directions, box, dbu, note):
    totals = {kind: defaultdict(float) for kind in KINDS}
    counts = defaultdict(int)
    extra = defaultdict(float)
    for net, lengths, kind in zip(nets, lengths_of, kinds):
        if not any(lengths.values()):
            continue
        counts[kind] += 1
        for layer, length in lengths.items():
            if layer in LAYERS:
                totals[kind][layer] += length / dbu
            else:
                extra[layer] += length / dbu
    layer_total = {layer: sum(totals[kind][layer] for kind in KINDS) for layer in LAYERS}
    grand = sum(layer_total.values())
    if grand == 0:
        fail("no signal wire on M2 to M7 inside the channel")

    corners = " ".join(f"{value / dbu:.2f}" for value in box)
    lines = [f"bank channel{note}: {corners} um (x0 y0 x1 y1), {(box[2] - box[0]) / dbu:.2f} by "
             f"{(box[3] - box[1]) / dbu:.2f} um",
             "",
             "signal wire inside the channel by kind (um), over the nets with wire inside; each net counts once,",
             "in the first kind that it matches"]
    header = f"  {'kind':26s} {'nets':>6s}" + "".join(f" {layer:>8s}" for layer in LAYERS) + f" {'M2-M7':>9s}"
    lines.append(header)
    for kind in KINDS:
        row = totals[kind]
        lines.append(f"  {kind:26s} {counts[kind]:6d}" + "".join(f" {row[layer]:8.1f}" for layer in LAYERS)
                     + f" {sum(row.values()):9.1f}")
    lines.append(f"  {'all signal nets':26s} {sum(counts.values()):6d}"
                 + "".join(f" {layer_total[layer]:8.1f}" for layer in LAYERS) + f" {grand:9.1f}")
    if extra:
        lines.append("  signal wire on other layers: " + ", ".join(f"{layer} {length:.1f} um"
                                                                  for layer, length in sorted(extra.items())))

    lines += ["", "share of each layer's signal wire inside the channel (%)",
              f"  {'kind':26s}" + "".join(f" {layer:>6s}" for layer in LAYERS) + f" {'M2-M7':>6s}"]
    for kind in KINDS:
        row = totals[kind]
        shares = "".join(f" {100 * row[layer] / layer_total[layer]:6.1f}" if layer_total[layer] else f" {'-':>6s}"
                         for layer in LAYERS)
        lines.append(f"  {kind:26s}{shares} {100 * sum(row.values()) / grand:6.1f}")

    lines += ["", "tracks and supply inside the channel (track length = preferred-direction tracks x box length)",
              f"  {'layer':6s} {'dir':>4s} {'tracks':>7s} {'track um':>10s} {'signal um':>10s} {'use %':>6s} "
              f"{'supply um':>10s} {'supply um2':>11s} {'cover %':>8s}"]
    area = (box[2] - box[0]) * (box[3] - box[1])
    for layer in LAYERS:
        figure = figures[layer]
        signal = layer_total[layer]
        if figure and figure[0]:
            tracks_text = f"{figure[0]:7d} {figure[1] / dbu:10.1f} {signal:10.1f} {100 * signal * dbu / figure[1]:6.1f}"
        else:
            tracks_text = f"{'-':>7s} {'-':>10s} {signal:10.1f} {'-':>6s}"
        lines.append(f"  {layer:6s} {directions[layer][0]:>4s} {tracks_text} {supply[layer] / dbu:10.1f} "
                     f"{supply_area[layer] / dbu / dbu:11.2f} {100 * supply_area[layer] / area:8.1f}")
    lines.append("  use % counts every signal wire on the layer, jogs against the preferred direction included")
    lines.append("  supply is the VDD and VSS wiring (centre line and area), cover % its area over the box's")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"),
                        help="directory of the technology, cell and macro LEFs")
    parser.add_argument("--report", help="write the table here too")
    parser.add_argument("--slice", nargs=2, type=float, metavar=("Y0", "Y1"),
                        help="only the band of the channel from Y0 to Y1 (um)")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        fail(f"no DEF {args.def_file}")
    if not os.path.isdir(args.lef_dir):
        fail(f"no LEF directory {args.lef_dir}")
    masters, directions, vias, sites = read_lefs(args.lef_dir)
    bank_width, bank_height = masters[BANK]["size"]

    def box_of(x, y, orient, dbu):
        width, height = round(bank_width * dbu), round(bank_height * dbu)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    content, dbu, rows, tracks, vias, components, banks = read_def(args.def_file, vias, box_of)
    box = channel_box(banks, rows, sites, dbu, args.def_file)
    note = ""
    if args.slice:
        low, high = sorted(round(value * dbu) for value in args.slice)
        box = [box[0], max(box[1], low), box[2], min(box[3], high)]
        if box[3] <= box[1]:
            fail(f"the slice {args.slice[0]:g} to {args.slice[1]:g} um misses the channel")
        note = f", slice y {args.slice[0]:g} to {args.slice[1]:g} um"

    nets, lengths_of, supply, supply_area = read_nets(content, args.def_file, Wiring(vias, box, False),
                                                      Wiring(vias, box, True))
    del content
    if not any(routed for _, _, _, routed in nets):
        fail(f"no routed nets in {args.def_file}")
    kinds = classify(nets, components, masters)
    lines = table(nets, lengths_of, kinds, supply, supply_area, capacity(tracks, directions, box), directions, box,
                  dbu, note)
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
