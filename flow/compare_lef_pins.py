#!/usr/bin/env python3
"""Compare the pins of two abstract LEFs: names, directions, uses, layers and shapes.

    python3 flow/compare_lef_pins.py RELEASE.lef ECO.lef
    python3 flow/compare_lef_pins.py --order RELEASE.lef DERIVATIVE.lef
    python3 flow/compare_lef_pins.py --write-swapped OUT.lef DERIVATIVE.lef
"""
import argparse
import re
import sys

EDGE_TOLERANCE = 0.01
WIDTH_TOLERANCE = 0.001
EDGES = ["west", "east", "south", "north"]


def pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL lef-pins: cannot read {path} ({error.strerror})")
        sys.exit(1)
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = []
        for line in match.group(2).splitlines():
            line = " ".join(line.split())
            if line:
                body.append(line)
        found[match.group(1)] = body
    if not found:
        print(f"FAIL lef-pins: no PIN in {path}")
        sys.exit(1)
    return found


def exact(release_path, eco_path):
    release, eco = pins(release_path), pins(eco_path)
    differences = []
    for name in sorted(set(release) | set(eco)):
        if name not in eco:
            differences.append(f"{name}: only in {release_path}")
        elif name not in release:
            differences.append(f"{name}: only in {eco_path}")
        elif release[name] != eco[name]:
            differences.append(f"{name}: shapes or attributes differ")
    for line in differences[:20]:
        print(line)
    if differences:
        print(f"FAIL lef-pins: {len(differences)} of {len(release)} pins differ")
        sys.exit(1)
    print(f"PASS lef-pins: {len(release)} pins equal in name, direction, use, layer and shape")


# ORDER MODE
def size(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL lef-pins: cannot read {path} ({error.strerror})")
        sys.exit(1)
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if not match:
        print(f"FAIL lef-pins: no SIZE in {path}")
        sys.exit(1)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        print(f"FAIL lef-pins: the macro's ORIGIN in {path} is not 0 0")
        sys.exit(1)
    return float(match.group(1)), float(match.group(2))


def rect_edges(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = []
    if abs(x0) <= EDGE_TOLERANCE:
        edges.append("west")
    if abs(x1 - width) <= EDGE_TOLERANCE:
        edges.append("east")
    if abs(y0) <= EDGE_TOLERANCE:
        edges.append("south")
    if abs(y1 - height) <= EDGE_TOLERANCE:
        edges.append("north")

    # A shape in a corner touches two edges. It belongs to the one that its long side runs into.
    if len(edges) > 1:
        across = "west east" if x1 - x0 >= y1 - y0 else "south north"
        edges = [edge for edge in edges if edge in across.split()] or edges
    return edges


def geometry(path):
    width, height = size(path)
    found = {}
    for name, body in pins(path).items():
        pin = {"direction": None, "use": None, "layers": set(), "rects": []}
        for line in body:
            words = line.rstrip(" ;").split()
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                pin["layers"].add(words[1])
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                try:
                    x0, y0, x1, y1 = (float(value) for value in values)
                except ValueError:
                    print(f"FAIL lef-pins: {name}: cannot read '{line}' in {path}")
                    sys.exit(1)
                pin["rects"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("POLYGON", "VIA"):
                print(f"FAIL lef-pins: {name}: {words[0]} shapes are not measured ({path})")
                sys.exit(1)
        if not pin["rects"]:
            print(f"FAIL lef-pins: {name}: no RECT in {path}")
            sys.exit(1)

        # The pin's edge and its place along it, from every shape that touches an edge
        edges = set()
        places = []
        for rect in pin["rects"]:
            touched = rect_edges(rect, width, height)
            edges.update(touched)
            if touched:
                along = (rect[1] + rect[3]) / 2 if touched[0] in ("west", "east") else (rect[0] + rect[2]) / 2
                places.append(round(along * 1000))
        pin["edge"] = "+".join(edge for edge in EDGES if edge in edges) if edges else "interior"
        pin["place"] = min(places) if places else None
        pin["widths"] = sorted({round(min(rect[2] - rect[0], rect[3] - rect[1]), 4) for rect in pin["rects"]})
        found[name] = pin
    return found


def ordinal(number):
    suffix = "th" if 10 <= number % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix}"


def same_widths(first, second):
    return len(first) == len(second) and all(abs(a - b) <= WIDTH_TOLERANCE for a, b in zip(first, second))


def edge_lists(geometry_of, names):
    lists = {}
    for name in names:
        pin = geometry_of[name]
        if pin["edge"] in EDGES:
            lists.setdefault(pin["edge"], []).append((pin["place"], name))
    return {edge: [name for _, name in sorted(items)] for edge, items in lists.items()}


def order(release_path, new_path):
    release, new = geometry(release_path), geometry(new_path)
    differences = []
    for name in sorted(set(release) - set(new)):
        differences.append(f"{name}: only in {release_path}")
    for name in sorted(set(new) - set(release)):
        differences.append(f"{name}: only in {new_path}")

    common = sorted(set(release) & set(new))
    placed = []
    for name in common:
        before, after = release[name], new[name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                differences.append(f"{name}: {key.upper()} {after[key]}, {before[key]} in {release_path}")
        if before["layers"] != after["layers"]:
            differences.append(f"{name}: on {' '.join(sorted(after['layers']))}, "
                               f"on {' '.join(sorted(before['layers']))} in {release_path}")
        if not same_widths(before["widths"], after["widths"]):
            differences.append(f"{name}: {' '.join(f'{value:g}' for value in after['widths'])} um wide, "
                               f"{' '.join(f'{value:g}' for value in before['widths'])} in {release_path}")
        if before["edge"] != after["edge"]:
            differences.append(f"{name}: on the {after['edge']} edge, {before['edge']} in {release_path}")
        else:
            placed.append(name)

    # Ranks along each edge, among the pins that sit on the same edge in both
    release_lists = edge_lists(release, placed)
    new_lists = edge_lists(new, placed)
    for edge in EDGES:
        release_rank = {name: rank for rank, name in enumerate(release_lists.get(edge, []), 1)}
        for rank, name in enumerate(new_lists.get(edge, []), 1):
            if release_rank[name] != rank:
                differences.append(f"{name}: {ordinal(rank)} on the {edge} edge of {new_path}, "
                                   f"{ordinal(release_rank[name])} in {release_path}")

    for line in differences[:20]:
        print(line)
    if differences:
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"FAIL lef-pins: {len(differences)} {noun} in {len(release)} pins")
        sys.exit(1)
    print(f"PASS lef-pins: {len(release)} pins equal in name, direction, use, layer and width, "
          "each on the same edge and in the same order")


# A copy with two west pins' shapes exchanged, for the check of the order mode
def write_swapped(path, out_path):
    geometry_of = geometry(path)
    west = edge_lists(geometry_of, geometry_of).get("west", [])
    pair = ["in_data[0]", "in_data[1]"]
    if not all(name in west for name in pair):
        pair = west[:2]
    if len(pair) < 2:
        print(f"FAIL lef-pins: fewer than two pins on the west edge of {path}")
        sys.exit(1)

    text = open(path).read()
    blocks = {}
    for name in pair:
        match = re.search(rf"^\s*PIN\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
        blocks[name] = match
    rects = {name: re.findall(r"^\s*RECT\b.*$", blocks[name].group(1), re.M) for name in pair}
    if any(len(rects[name]) != 1 for name in pair):
        print(f"FAIL lef-pins: {pair[0]} and {pair[1]} must have one RECT each to be swapped")
        sys.exit(1)

    # Replace from the end of the file so that the earlier block's offsets stay valid.
    for name, other in sorted(zip(pair, reversed(pair)), key=lambda item: -blocks[item[0]].start(1)):
        start, end = blocks[name].span(1)
        text = text[:start] + text[start:end].replace(rects[name][0], rects[other][0]) + text[end:]
    with open(out_path, "w") as out:
        out.write(text)
    print(f"lef-pins: {out_path} has {pair[0]} and {pair[1]} swapped on the west edge")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().split("\n\n")[1])
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--order", action="store_true",
                        help="compare direction, use, layer, width, edge and order along the edge, not the shapes")
    parser.add_argument("--write-swapped", metavar="OUT",
                        help="write a copy of the LEF with two neighbouring west pins swapped")
    args = parser.parse_args()

    if args.write_swapped:
        if len(args.lefs) != 1:
            parser.error("--write-swapped takes one LEF")
        write_swapped(args.lefs[0], args.write_swapped)
    elif len(args.lefs) != 2:
        print(__doc__.strip())
        sys.exit(2)
    elif args.order:
        order(*args.lefs)
    else:
        exact(*args.lefs)


if __name__ == "__main__":
    main()
