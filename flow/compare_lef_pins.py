#!/usr/bin/env python3
"""Compare the pins of two abstract LEFs: names, directions, uses, layers and shapes.

    python3 flow/compare_lef_pins.py RELEASE.lef ECO.lef
"""
import re
import sys


def pins(path):
    text = open(path).read()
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


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        sys.exit(2)
    release, eco = pins(sys.argv[1]), pins(sys.argv[2])
    differences = []
    for name in sorted(set(release) | set(eco)):
        if name not in eco:
            differences.append(f"{name}: only in {sys.argv[1]}")
        elif name not in release:
            differences.append(f"{name}: only in {sys.argv[2]}")
        elif release[name] != eco[name]:
            differences.append(f"{name}: shapes or attributes differ")
    for line in differences[:20]:
        print(line)
    if differences:
        print(f"FAIL lef-pins: {len(differences)} of {len(release)} pins differ")
        sys.exit(1)
    print(f"PASS lef-pins: {len(release)} pins equal in name, direction, use, layer and shape")


if __name__ == "__main__":
    main()
