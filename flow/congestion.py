#!/usr/bin/env python3

import argparse
import os
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BANK = "fakeram_256x64"
EGRESS_QUANTILE = 0.02


def read_map(path):
    data = {"macros": [], "egress": [], "rows": {}}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "dbu":
                data["dbu"] = float(words[1])
            elif key == "core":
                data["core"] = [int(word) for word in words[1:5]]
            elif key == "overflow_report":
                data["overflow_report"] = words[1]
            elif key == "macro":
                data["macros"].append((words[1], words[2], [int(word) for word in words[3:7]], set(words[7:])))
            elif key == "egress":
                data["egress"].append([int(word) for word in words[1:5]])
            elif key == "grid_x":
                data["grid_x"] = [int(word) for word in words[1:]]
            elif key == "grid_y":
                data["grid_y"] = [int(word) for word in words[1:]]
            elif key == "row":
                cells = [tuple(float(value) for value in word.split("/")) for word in words[3:]]
                data["rows"][(words[1], int(words[2]))] = cells
    for key in ("dbu", "core", "overflow_report", "grid_x", "grid_y"):
        if key not in data:
            sys.exit(f"congestion: {path} has no {key}")
    return data


def router_overflow(path):
    if not os.path.exists(path):
        sys.exit(f"congestion: no overflow report {path}")
    overflow = 0
    with open(path) as text:
        for line in text:
            if "congestion:" in line:
                overflow += int(line.split("congestion:")[1].split()[0])
    return overflow


def regions(data):
    banks = [(box, blocked) for _, master, box, blocked in data["macros"] if master == BANK]
    if len(banks) != 8:
        sys.exit(f"congestion: expected 8 banks, found {len(banks)}")
    inner_x = max(box[0] for box, _ in banks)
    outer_x = min(box[0] for box, _ in banks)
    blocked = set.intersection(*[layers for box, layers in banks if box[0] == inner_x])
    inner = [box for box, _ in banks if box[0] == inner_x]
    outer = [box for box, _ in banks if box[0] == outer_x]
    if len(inner) != 4 or len(outer) != 4:
        sys.exit(f"congestion: expected two columns of 4 banks, found {len(outer)} and {len(inner)}")
    column = [min(box[0] for box in inner), min(box[1] for box in inner),
              max(box[2] for box in inner), max(box[3] for box in inner)]

    # A few egress cells are placed out among the lanes, next to their drivers, so the west edge of
    # the egress area is a low quantile of the cells' west edges rather than the smallest.
    if not data["egress"]:
        sys.exit("congestion: no egress cells (u_egress)")
    edges = sorted(box[0] for box in data["egress"])
    egress_x = edges[int(EGRESS_QUANTILE * len(edges))]
    core = data["core"]
    lanes = [column[2], core[1], egress_x, core[3]]
    if lanes[2] <= lanes[0]:
        sys.exit("congestion: the egress area starts west of the inner bank column")

    # The channel runs between the pin edges of the two columns over the full core height. It is
    # judged on every layer that no macro's obstruction covers inside it.
    channel = [max(box[2] for box in outer), core[1], min(box[0] for box in inner), core[3]]
    if channel[2] <= channel[0]:
        sys.exit("congestion: the bank columns leave no channel")
    channel_blocked = set()
    for _, _, box, layers in data["macros"]:
        if box[0] < channel[2] and box[2] > channel[0] and box[1] < channel[3] and box[3] > channel[1]:
            channel_blocked |= layers

    # Over the banks, the layers of their obstructions are full by construction and are not judged.
    return {"rotator and lane region": (lanes, set()), "bank channel": (channel, channel_blocked),
            "inner bank column": (column, blocked)}


# The router counts its reserve on each layer (the global route adjustments) and the blockages as
# used tracks, so these figures are higher than the wires alone would give.
def layer_use(data, box, hot_limit):
    grid_x = data["grid_x"]
    grid_y = data["grid_y"]
    step_x = grid_x[1] - grid_x[0]
    step_y = grid_y[1] - grid_y[0]
    columns = [i for i, x in enumerate(grid_x) if box[0] <= x + step_x / 2 < box[2]]
    rows = [j for j, y in enumerate(grid_y) if box[1] <= y + step_y / 2 < box[3]]
    figures = {}
    for layer in LAYERS:
        capacity = usage = 0.0
        full = hot = 0
        for row in rows:
            cells = data["rows"].get((layer, row))
            if cells is None or len(cells) != len(grid_x):
                sys.exit(f"congestion: no gcells for {layer} row {row}")
            for column in columns:
                cell_capacity, cell_usage = cells[column]
                capacity += cell_capacity
                usage += cell_usage
                full += cell_usage > cell_capacity
                hot += cell_usage > hot_limit / 100.0 * cell_capacity
        figures[layer] = (capacity, usage, full, hot)
    return len(columns) * len(rows), figures


# Use per layer in horizontal slices of a region, so that a band shows that the region's average hides.
def slice_use(data, box, height_um):
    dbu = data["dbu"]
    grid_x = data["grid_x"]
    grid_y = data["grid_y"]
    step_x = grid_x[1] - grid_x[0]
    step_y = grid_y[1] - grid_y[0]
    columns = [i for i, x in enumerate(grid_x) if box[0] <= x + step_x / 2 < box[2]]
    height = height_um * dbu
    slices = {}
    for row, y in enumerate(grid_y):
        centre = y + step_y / 2
        if not box[1] <= centre < box[3]:
            continue
        index = int((centre - box[1]) // height)
        for layer in LAYERS:
            cells = data["rows"].get((layer, row))
            if cells is None or len(cells) != len(grid_x):
                sys.exit(f"congestion: no gcells for {layer} row {row}")
            figures = slices.setdefault(index, {}).setdefault(layer, [0.0, 0.0])
            for column in columns:
                figures[0] += cells[column][0]
                figures[1] += cells[column][1]
    result = []
    for index in sorted(slices):
        low = box[1] / dbu + index * height_um
        high = min(low + height_um, box[3] / dbu)
        result.append((low, high, {layer: 100.0 * usage / capacity if capacity else 0.0
                                   for layer, (capacity, usage) in slices[index].items()}))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map", help="congestion map written after global routing")
    parser.add_argument("--limit", type=float, default=float(os.environ.get("CONGESTION_LIMIT", 85)),
                        help="highest track use per layer in percent")
    parser.add_argument("--report", help="write the table here too")
    parser.add_argument("--slice", type=float, default=4.6, help="height of the bank channel's slices in um")
    parser.add_argument("--slice-limit", type=float,
                        default=float(os.environ["CONGESTION_SLICE_LIMIT"]) if os.environ.get("CONGESTION_SLICE_LIMIT")
                        else None, help="highest track use per layer in any slice of the bank channel, in percent")
    args = parser.parse_args()

    data = read_map(args.map)
    overflow = router_overflow(data["overflow_report"])
    dbu = data["dbu"]
    lines = []
    failures = []
    for name, (box, blocked) in regions(data).items():
        count, figures = layer_use(data, box, args.limit)
        if count == 0:
            sys.exit(f"congestion: the {name} holds no gcells")
        corners = " ".join(f"{value / dbu:.2f}" for value in box)
        lines.append(f"{name}: {corners} um, {count} gcells")
        lines.append(f"  {'layer':6s} {'tracks':>10s} {'used':>10s} {'use %':>7s} {'full gcells':>12s} "
                     f"{'gcells over ' + format(args.limit, 'g') + '%':>16s}")
        for layer in LAYERS:
            capacity, usage, full, hot = figures[layer]
            percent = 100.0 * usage / capacity if capacity else 0.0
            note = "  under the macros' obstruction" if layer in blocked else ""
            lines.append(f"  {layer:6s} {capacity:10.0f} {usage:10.0f} {percent:7.2f} {full:12d} "
                         f"{100.0 * hot / count:15.1f}%{note}")
            if percent > args.limit and layer not in blocked:
                failures.append(f"{layer} at {percent:.2f}% over the {name} (limit {args.limit:g}%)")
    # The bank channel in slices: the highest slice of each layer, and every slice over the limit.
    channel_box, channel_blocked = regions(data)["bank channel"]
    slices = slice_use(data, channel_box, args.slice)
    limit = args.slice_limit if args.slice_limit is not None else args.limit
    lines.append(f"bank channel in {args.slice:g} um slices: highest use per layer"
                 f"{'' if args.slice_limit is not None else ' (not judged)'}")
    for layer in LAYERS:
        if layer in channel_blocked:
            continue
        low, high, figures = max(slices, key=lambda item: item[2][layer])
        over = [item for item in slices if item[2][layer] > limit]
        lines.append(f"  {layer:6s} {figures[layer]:7.2f} at y {low:.1f} to {high:.1f} um, "
                     f"{len(over)} of {len(slices)} slices over {limit:g}%")
        if args.slice_limit is not None and over:
            failures.append(f"{layer} at {figures[layer]:.2f}% in the bank channel's slice y {low:.1f} to "
                            f"{high:.1f} um (limit {limit:g}%)")
    lines.append(f"global route overflow: {overflow}")
    if overflow:
        failures.append(f"global route overflow {overflow}")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("FAIL" if failures else "PASS")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
