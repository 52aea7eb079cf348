#!/usr/bin/env python3
"""Where the write rotator and the held registers stand, along the bank channel.

For each routed DEF given, the channel is cut along y into zones: below the band, the band,
beside the banks above the band, and above the banks. The report gives, per zone, the cell area
placed in the channel, the write rotator's pins and the ingress flops, and then the rotator's
wire: how much of it lies inside the channel and the mean length and y-span of its nets by
fanout. The nets' kinds are channel_nets.py's, so the figures add to its tables.
"""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel_nets as cn  # noqa: E402

ZONES = ["below the band", "the band", "above the band, beside the banks", "above the banks"]
FANOUTS = [("1", 1, 1), ("2-4", 2, 4), ("5-16", 5, 16), ("over 16", 17, 10 ** 9)]
SKIP = ("TAP", "FILL", "DECAP")


def layout(path, masters, vias, sites, band):
    bank_width, bank_height = masters[cn.BANK]["size"]

    def box_of(x, y, orient, dbu):
        width, height = round(bank_width * dbu), round(bank_height * dbu)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    content, dbu, rows, _, vias, components, banks = cn.read_def(path, vias, box_of)
    box = cn.channel_box(banks, rows, sites, dbu, path)
    bank_top = max(bank[3] for bank in banks)
    low, high = (round(value * dbu) for value in sorted(band))
    if not box[1] < low < high < bank_top:
        cn.fail(f"{path}: the band {band[0]:g} to {band[1]:g} um is not inside the bank columns")

    def zone(y):
        if y < low:
            return ZONES[0]
        if y < high:
            return ZONES[1]
        return ZONES[2] if y < bank_top else ZONES[3]

    places = {}
    for tokens in cn.statements(cn.section(content, "COMPONENTS", path)):
        if tokens[0] != "-":
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM"):
                places[tokens[1].replace("\\", "")] = (int(tokens[index + 2]), int(tokens[index + 3]))
                break
    unplaced = [name for name in components if name not in places]
    if unplaced:
        cn.fail(f"{path}: {len(unplaced)} components are not placed, {unplaced[0]} first")

    def inside(name):
        x, y = places[name]
        return box[0] <= x < box[2] and box[1] <= y < box[3]

    everywhere = [-10 ** 12, -10 ** 12, 10 ** 12, 10 ** 12]
    nets, in_channel, _, _ = cn.read_nets(content, path, cn.Wiring(vias, box, False), cn.Wiring(vias, box, True))
    _, overall, _, _ = cn.read_nets(content, path, cn.Wiring(vias, everywhere, False),
                                   cn.Wiring(vias, everywhere, True))
    del content
    kinds = cn.classify(nets, components, masters)

    figures = {"box": [value / dbu for value in box], "bank_top": bank_top / dbu,
               "area": defaultdict(float), "rotator_pins": defaultdict(int), "ingress_flops": defaultdict(int),
               "fanout": {name: [0, 0.0, 0.0] for name, _, _ in FANOUTS},
               "crossing": {name: [0, 0.0] for name, _, _ in FANOUTS}}
    for name, master in components.items():
        if master == cn.BANK or master.startswith(SKIP) or not inside(name):
            continue
        size = masters.get(master, {}).get("size")
        if size is None:
            cn.fail(f"{path}: no size for {master}")
        figures["area"][zone(places[name][1])] += size[0] * size[1]
        if name.startswith("u_ingress.") and "CLK" in masters[master]["pins"]:
            figures["ingress_flops"][zone(places[name][1])] += 1

    rotator_inside = rotator_all = 0.0
    for index, kind in enumerate(kinds):
        if kind != "write rotator":
            continue
        cells = [instance for instance, _ in nets[index][1]
                 if instance != "PIN" and components.get(instance) != cn.BANK]
        for instance in cells:
            if inside(instance):
                figures["rotator_pins"][zone(places[instance][1])] += 1
        rotator_inside += sum(in_channel[index].values()) / dbu
        length = sum(overall[index].values()) / dbu
        rotator_all += length
        ends = [places[instance][1] for instance, _ in nets[index][1] if instance != "PIN"]
        fanout = len(nets[index][1]) - 1
        for name, least, most in FANOUTS:
            if least <= fanout <= most:
                row = figures["fanout"][name]
                row[0] += 1
                row[1] += length
                row[2] += (max(ends) - min(ends)) / dbu if ends else 0.0
                if ends and min(ends) < low and max(ends) >= high:
                    figures["crossing"][name][0] += 1
                    figures["crossing"][name][1] += length
    if rotator_all == 0:
        cn.fail(f"{path}: no routed write-rotator wire")
    figures["rotator"] = (rotator_inside, rotator_all)
    return figures


def report(paths, labels, results):
    width = max(len(label) for label in labels) + 2
    lines = []
    for label, path, figures in zip(labels, paths, results):
        x0, y0, x1, y1 = figures["box"]
        lines.append(f"{label}: {path}")
        lines.append(f"  channel {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um, banks end at y {figures['bank_top']:.2f} um")
    lines += ["", "cells placed in the channel by zone: cell area um2 / write-rotator pins / ingress flops"]
    lines.append(f"  {'zone':34s}" + "".join(f"{label:>24s}" for label in labels))
    for zone in ZONES:
        cells = "".join(f"{figures['area'][zone]:>10.1f} / {figures['rotator_pins'][zone]:5d} / "
                        f"{figures['ingress_flops'][zone]:4d}" for figures in results)
        lines.append(f"  {zone:34s}{cells}")
    lines += ["", "write rotator wire (um): inside the channel, whole layout, share inside"]
    for label, figures in zip(labels, results):
        inside, whole = figures["rotator"]
        lines.append(f"  {label:{width}s} {inside:9.1f} {whole:9.1f} {100 * inside / whole:6.1f}%")
    lines += ["", "write rotator nets by fanout: nets, wire um, mean wire um, mean y-span of their pins um"]
    for name, _, _ in FANOUTS:
        cells = []
        for figures in results:
            count, length, span = figures["fanout"][name]
            cells.append(f"{count:5d} {length:8.1f} {length / count if count else 0:5.1f} "
                         f"{span / count if count else 0:5.1f}")
        lines.append(f"  {name:8s}  " + "   ".join(cells))
    lines += ["", "of which nets with pins both below and above the band: nets, wire um"]
    for name, _, _ in FANOUTS:
        lines.append(f"  {name:8s}  " + "   ".join(f"{figures['crossing'][name][0]:5d} {figures['crossing'][name][1]:8.1f}"
                                             for figures in results))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("defs", nargs="+", help="routed DEFs, LABEL=PATH")
    parser.add_argument("--band", nargs=2, type=float, metavar=("Y0", "Y1"), required=True,
                        help="the band kept clear of cells (um)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--report", help="write the report here too")
    args = parser.parse_args()

    labels, paths = [], []
    for item in args.defs:
        label, _, path = item.partition("=")
        if not path:
            cn.fail(f"give each DEF as LABEL=PATH, not {item}")
        if not os.path.isfile(path):
            cn.fail(f"no DEF {path}")
        labels.append(label)
        paths.append(path)
    if not os.path.isdir(args.lef_dir):
        cn.fail(f"no LEF directory {args.lef_dir}")
    masters, _, vias, sites = cn.read_lefs(args.lef_dir)
    results = [layout(path, masters, vias, sites, args.band) for path in paths]
    lines = report(paths, labels, results)
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as text:
            text.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
