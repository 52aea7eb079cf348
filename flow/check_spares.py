#!/usr/bin/env python3
"""Check the spare cells of a routed layout and write their list.

Reads the layout's DEF and the cell LEFs. Spare cells are the components named spare_cNN_KIND_I,
cluster NN, with the cluster's tie cell spare_cNN_tielo. Checked, each a PASS or FAIL line:

- every cluster holds at least two inverters, two buffers, two NAND2, two NOR2, one AOI21, OAI21,
  AOI22 and XOR2 (or XNOR2), two scan flip-flops and its tie cell, all RVT or LVT at drive x1 or x2;
- every input of an unused spare (the flops' clock, data, scan input and enable too) is on its
  cluster's tie net and nothing else is, and no output of an unused spare is connected; spares named
  with --used are left out of this, since an ECO has wired them;
- the spares are at least --min-share percent of the placed standard cells (fill and taps aside);
- no placed standard cell lies further than --max-distance um from a cluster's centre (the centre of
  its cells' bounding box), measured from the cell's centre.

--list writes one line a spare: name, cluster, kind, cell, x and y of its lower left corner (um) and
its orientation. --revision also reports each ID.REVISION tie cell's distance to the cell it drives
and to its opposite tie, and fails above --revision-distance um; with --revision-value N it also
fails unless the ties read N. --write-bad DIR writes two bad
layouts for the check's own test: the clusters within 30 um of the core's centre taken out, and
one spare's input moved onto a logic net.

Exit 1 on any FAIL, or when the DEF or a LEF can't be read in full.
"""

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

REQUIRED = {"inv": 2, "buf": 2, "nand2": 2, "nor2": 2, "aoi21": 1, "oai21": 1, "aoi22": 1, "xor2": 1,
            "sdff": 2, "tielo": 1}
KIND_MASTER = {"inv": r"INVx[12]_", "buf": r"BUFx[12]_", "nand2": r"NAND2x[12]_", "nor2": r"NOR2x[12]_",
               "aoi21": r"AOI21x[12]_", "oai21": r"OAI21x[12]_", "aoi22": r"AOI22x[12]_",
               "xor2": r"X(N)?OR2x[12]_", "sdff": r"SDFHx[12]_", "tielo": r"TIELOx1_"}
SPARE = re.compile(r"spare_c(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
NOT_PLACED_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lefs(lef_dir):
    masters = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        fail(f"no LEF in {lef_dir}")
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}}
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and not pin and words[0] == "CLASS" and len(words) > 1:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = {"direction": words[1]}
                elif name and pin and words[0] == "USE" and pin in masters[name]["pins"]:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    try:
        with open(path) as text:
            content = text.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    if not units or "\nCOMPONENTS" not in content or "\nNETS" not in content:
        fail(f"{path} lacks its units, COMPONENTS or NETS")
    units = int(units.group(1))
    core = None
    rows = [tuple(int(v) for v in row.groups())
            for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M)]
    if rows:
        core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
                max(r[0] + r[2] * r[4] for r in rows) / units, max(r[1] for r in rows) / units)
    components = {}
    section = content[content.index("\nCOMPONENTS"):content.index("END COMPONENTS")]
    for item in section.split(";")[1:]:
        if not item.strip():
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          item, re.S)
        if not match:
            fail(f"unparsed component in {path}: {item.strip()[:80]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    nets = {}
    section = content[content.index("\nNETS"):content.index("END NETS")]
    for item in section.split(";\n")[1:]:
        head = re.match(r"\s*-\s+(\S+)", item)
        if not head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        nets[head.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return content, units, core, components, nets


def write_bad(path, out_dir, components, masters, clusters, nets):
    with open(path) as text:
        content = text.read()
    # Case 1: the clusters within 30 um of the core's centre taken out, components and net pins.
    xs = [x for _, x, _, _ in components.values()]
    ys = [y for _, _, y, _ in components.values()]
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    removed = {number for number, (cx, cy) in clusters.items() if math.hypot(cx - centre[0], cy - centre[1]) < 30}
    if not removed:
        fail("no cluster lies within 30 um of the core's centre to take out")
    names = {name for name in components if SPARE.match(name) and int(SPARE.match(name).group(1)) in removed}
    lines = []
    for line in content.split("\n"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if match and match.group(1).replace("\\", "") in names and " + " in line:
            continue
        lines.append(line)
    text = "\n".join(lines)
    for name in names:
        text = re.sub(r"\(\s*" + re.escape(name) + r"\s+\S+\s*\)", "", text)
    count = len(names)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - count} ;", text, flags=re.M)
    with open(os.path.join(out_dir, "clusters_removed.def"), "w") as out:
        out.write(text)
    # Case 2: the A input of the first NAND2 spare moved from its tie net onto a logic net.
    spare = sorted(name for name in components if SPARE.match(name) and SPARE.match(name).group(2) == "nand2")[0]
    logic = next(net for net, pins in sorted(nets.items())
                 if not net.startswith("spare_") and len(pins) >= 2 and not any(SPARE.match(i) for i, _ in pins)
                 and all(i in components for i, _ in pins))
    text = re.sub(r"\(\s*" + re.escape(spare) + r"\s+A\s*\)", "", content)
    pattern = re.compile(r"^(\s*- " + re.escape(logic) + r" )", re.M)
    if not pattern.search(text):
        fail(f"logic net {logic} not found in NETS")
    text = pattern.sub(lambda m: m.group(1) + f"( {spare} A ) ", text, count=1)
    with open(os.path.join(out_dir, "input_on_logic.def"), "w") as out:
        out.write(text)
    print(f"bad layouts written to {out_dir}: clusters {sorted(removed)} taken out; {spare}/A moved onto {logic}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--list", help="spare list to write")
    parser.add_argument("--max-distance", type=float, default=25.0)
    parser.add_argument("--min-share", type=float, default=1.0, help="percent of the placed standard cells")
    parser.add_argument("--used", help="file of spare names that an ECO has wired, one a line")
    parser.add_argument("--revision", action="store_true", help="report the ID.REVISION tie cells")
    parser.add_argument("--revision-distance", type=float, default=3.0)
    parser.add_argument("--revision-value", type=int, help="the value that the REVISION ties must read")
    parser.add_argument("--write-bad", help="folder for the two bad layouts")
    args = parser.parse_args()

    masters = read_lefs(args.lef_dir)
    content, units, core, components, nets = read_def(args.def_file)
    failures = []

    def check(condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            failures.append(text)

    for name, (master, *_rest) in components.items():
        if master not in masters or masters[master]["size"] is None:
            fail(f"no LEF size for {master} ({name})")

    def centre(name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    used = set()
    if args.used:
        with open(args.used) as text:
            used = {line.split()[0] for line in text if line.strip() and not line.startswith("#")}

    # CLUSTERS
    spares = {}
    for name, (master, x, y, orient) in components.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (int(match.group(1)), match.group(2))
    check(bool(spares), f"spare cells found: {len(spares)}")
    if not spares:
        sys.exit(1)
    members = defaultdict(list)
    for name, (number, kind) in spares.items():
        members[number].append(name)
    clusters = {}
    kinds_total = Counter()
    bad_kinds = []
    for number, names in sorted(members.items()):
        boxes = []
        for name in names:
            master, x, y, orient = components[name]
            width, height = masters[master]["size"]
            boxes.append((x, y, x + width, y + height))
        clusters[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        counts = Counter(spares[name][1] for name in names)
        kinds_total.update(counts)
        for kind, least in REQUIRED.items():
            if counts[kind] < least:
                bad_kinds.append(f"cluster {number} has {counts[kind]} {kind} of {least}")
        for name in names:
            kind = spares[name][1]
            master = components[name][0]
            if kind not in KIND_MASTER or not re.match(KIND_MASTER[kind], master) \
                    or not re.search(r"_ASAP7_75t_(R|L)$", master):
                bad_kinds.append(f"{name} is {master}, not an RVT or LVT {kind} of drive x1 or x2")
    check(not bad_kinds, f"every one of {len(clusters)} clusters holds the required kinds, RVT or LVT, x1 or x2"
          + ("" if not bad_kinds else ": " + "; ".join(bad_kinds[:5])))
    print("spares by kind: " + ", ".join(f"{kind} {kinds_total[kind]}" for kind in REQUIRED))

    # TIES AND OPEN OUTPUTS
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    tie_net = {}
    wiring = []
    for number, names in members.items():
        tie = f"spare_c{number:02d}_tielo"
        if tie not in components:
            continue
        tie_net[number] = net_of.get((tie, "L"))
        if tie_net[number] is None:
            wiring.append(f"{tie} drives no net")
    for name, (number, kind) in sorted(spares.items()):
        if kind == "tielo" or name in used:
            continue
        master = components[name][0]
        for pin, info in masters[master]["pins"].items():
            if info.get("use") in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if info["direction"] == "INPUT" and (net is None or net != tie_net.get(number)):
                wiring.append(f"{name}/{pin} is on {net}, not its cluster's tie net")
            if info["direction"] == "OUTPUT" and net is not None:
                wiring.append(f"{name}/{pin} drives {net}")
    for number, net in tie_net.items():
        for inst, pin in nets.get(net, []) if net else []:
            if inst not in spares or spares[inst][0] != number:
                wiring.append(f"tie net {net} of cluster {number} reaches {inst}/{pin}")
    check(not wiring, f"unused spares: every input on its cluster's tie net, every output open, tie nets reach"
          f" only their clusters ({len(used)} spares named as used left out)" + ("" if not wiring else ": " + "; ".join(wiring[:5])))

    # SHARE
    placed = [name for name, (master, *_r) in components.items()
              if not NOT_PLACED_CELLS.match(master) and not masters[master].get("block")]
    share = 100.0 * len(spares) / len(placed)
    check(share >= args.min_share, f"spares {len(spares)} of {len(placed)} placed standard cells = {share:.2f}%"
          f" (at least {args.min_share}%)")
    area = sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1] for name in spares)
    print(f"spare area {area:.1f} um2")

    # DISTANCE
    centres = list(clusters.values())
    worst = (0.0, None)
    for name in placed:
        if name in spares:
            continue
        x, y = centre(name)
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if distance > worst[0]:
            worst = (distance, name)
    where = f" ({worst[1]} at {centre(worst[1])[0]:.1f}, {centre(worst[1])[1]:.1f})" if worst[1] else ""
    check(worst[0] <= args.max_distance, f"largest distance from a placed standard cell to a cluster's centre"
          f" {worst[0]:.2f} um{where} (at most {args.max_distance} um)")

    # REVISION TIES
    if args.revision:
        bits = {}
        for bit in range(8):
            high = f"u_regs.g_revision[{bit}].u_tie_high"
            low = f"u_regs.g_revision[{bit}].u_tie_low"
            if high not in components or low not in components:
                check(False, f"REVISION bit {bit} has both tie cells")
                continue
            def loads_of(tie, pin):
                return [inst for inst, _ in nets.get(net_of.get((tie, pin)), []) if inst != tie]
            driver = high if loads_of(high, "H") else low
            opposite = low if driver == high else high
            loads = loads_of(driver, "H" if driver == high else "L")
            if loads_of(opposite, "L" if driver == high else "H"):
                check(False, f"REVISION bit {bit}: only one of its tie cells drives a load")
                continue
            if not loads or loads[0] not in components:
                check(False, f"REVISION bit {bit}: {driver} drives a placed load")
                continue
            bits[bit] = int(driver == high)
            dx, dy = centre(driver)
            lx, ly = centre(loads[0])
            ox, oy = centre(opposite)
            to_load = math.hypot(dx - lx, dy - ly)
            to_opposite = math.hypot(dx - ox, dy - oy)
            check(to_load <= args.revision_distance and to_opposite <= args.revision_distance,
                  f"REVISION bit {bit} = {int(driver == high)}: {driver.split('.')[-1]} at ({dx:.2f}, {dy:.2f}),"
                  f" {to_load:.2f} um from {loads[0]}, opposite tie {to_opposite:.2f} um away")
        if args.revision_value is not None:
            value = sum(bit_value << bit for bit, bit_value in bits.items()) if len(bits) == 8 else None
            check(value == args.revision_value, f"REVISION ties read {value} (expected {args.revision_value})")

    if args.list:
        with open(args.list, "w") as out:
            out.write(f"# Spare cells of {os.path.basename(args.def_file)}, written by flow/check_spares.py:"
                      " name cluster kind cell x y orientation (lower left, um)\n")
            for name in sorted(spares, key=lambda n: (spares[n][0], n)):
                master, x, y, orient = components[name]
                out.write(f"{name} {spares[name][0]} {spares[name][1]} {master} {x:.3f} {y:.3f} {orient}\n")
        print(f"spare list written to {args.list}")

    if args.write_bad:
        write_bad(args.def_file, args.write_bad, components, masters, clusters, nets)

    if failures:
        print(f"SPARES FAIL: {len(failures)} checks failed")
        sys.exit(1)
    print("SPARES PASS")


if __name__ == "__main__":
    main()
