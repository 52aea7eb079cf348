#!/usr/bin/env python3
"""Hold the routed layout to the targets that sign-off does not measure."""

import argparse
import re
import sys

SLVT_SHARE_LIMIT = 28.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                yield words[1], words[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    # CELL FLAVOURS
    flavours = {}
    for _, master in components(args.def_file):
        match = re.match(r"^(\w+?)_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            continue
        if PHYSICAL.match(match.group(1)):
            continue
        flavours[match.group(2)] = flavours.get(match.group(2), 0) + 1
    cells = sum(flavours.values())
    if cells == 0:
        print("FAIL no standard cells found in", args.def_file)
        return 1

    failures = 0
    share = 100.0 * flavours.get("SL", 0) / cells
    verdict = "PASS" if share <= SLVT_SHARE_LIMIT else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} slvt_share {share:.1f}% of {cells} cells (limit {SLVT_SHARE_LIMIT}%), "
          f"LVT {flavours.get('L', 0)}, SLVT {flavours.get('SL', 0)}, RVT {flavours.get('R', 0)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
