#!/usr/bin/env python3
"""Put the routed wiring of the touched nets into the patched DEF.

The patched DEF holds every net, the touched ones without wires. The router's DEF holds the touched
nets with their new wires (the held nets are special there). Each touched net's entry in the NETS
section of the patched DEF is replaced by the router's; every other line stays. Exit 1 when a
touched net is missing from either file or lost its pins.
"""

import argparse
import re
import sys


def entries(path):
    with open(path) as handle:
        content = handle.read()
    start = content.index("\nNETS ")
    end = content.index("\nEND NETS", start)
    body = content[content.index("\n", start + 1) + 1:end + 1]
    items = {}
    order = []
    for item in re.split(r"(?m)^(?=\s*- )", body):
        match = re.match(r"\s*- (\S+)", item)
        if match:
            name = match.group(1).replace("\\", "")
            items[name] = item
            order.append(name)
    return content, start, end, body, items, order


def pins(item):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("--branches", help="pairs of a net that kept its wires and its branch net")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    with open(arguments.nets) as listing:
        touched = [line.strip() for line in listing if line.strip()]
    content, start, end, body, patched, order = entries(arguments.patched)
    _, _, _, _, routed, _ = entries(arguments.routed)
    branch_of = {}
    if arguments.branches:
        with open(arguments.branches) as listing:
            branch_of = dict(line.split() for line in listing if line.strip())
    unrouted = []
    for name, branch in branch_of.items():
        if branch not in routed or "ROUTED" not in routed[branch]:
            sys.exit(f"eco_metal_splice: branch {branch} of {name} is not routed")
        wiring = routed[branch][routed[branch].index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()
        entry = patched[name].rstrip()
        if not entry.endswith(";") or "+ ROUTED" not in entry:
            sys.exit(f"eco_metal_splice: net {name} has no wires to add its branch to")
        patched[name] = entry[:-1].rstrip() + "\n      NEW" + wiring + " ;\n"
    for name in touched:
        if name in branch_of:
            continue
        if name not in patched or name not in routed:
            sys.exit(f"eco_metal_splice: net {name} is missing from a DEF")
        if pins(patched[name]) != pins(routed[name]):
            sys.exit(f"eco_metal_splice: net {name} has other pins in the router's DEF")
        if len(pins(patched[name])) > 1 and "ROUTED" not in routed[name]:
            unrouted.append(name)
        patched[name] = routed[name]
    if unrouted:
        sys.exit(f"eco_metal_splice: {len(unrouted)} touched nets left unrouted, such as {unrouted[:5]}")
    new_body = "".join(patched[name] for name in order)
    with open(arguments.output, "w") as out:
        out.write(content[:content.index("\n", start + 1) + 1] + new_body + content[end + 1:])
    print(f"ECO SPLICE: {len(touched)} nets put back routed into {arguments.output}")


if __name__ == "__main__":
    main()
