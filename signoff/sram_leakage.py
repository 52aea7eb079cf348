#!/usr/bin/env python3
"""The SRAMs' leakage that the cell-leakage goal of signoff/aru.toml subtracts.

Sign-off's leakage_power_mw is the whole block's leakage at TT: the standard cells' and the
nine SRAMs'. The SRAMs have a typical view only, and their leakage is the view's
cell_leakage_power, the same at every corner and for every layout. The goal cell_leakage_mw is
written as leakage_power_mw less that figure, so that it bounds the standard cells alone.

This script takes the figure from the SRAMs' Liberty views and the instance counts from the
netlist, prints it, and fails if a view is missing or unparsed, an SRAM count differs from the
architecture's (by default eight 256x64 and one 128x64; a derivative names its own memories with
--macros), or the constant in the goal's formula differs from the views' figure.

    python3 signoff/sram_leakage.py --lib-dir LIBDIR --netlist NETLIST [--config signoff/aru.toml]
        [--macros fakeram_256x64=8 fakeram7_128x64=1]
"""
import argparse
import os
import re
import sys
import tomllib

# The SRAM views and how many of each the architecture places.
SRAMS = {"fakeram_256x64": 8, "fakeram7_128x64": 1}
GOAL = "cell_leakage_mw"
UNITS_MW = {"1pW": 1e-9, "1nW": 1e-6, "1uW": 1e-3, "1mW": 1.0, "1W": 1e3}
TOLERANCE_MW = 5e-5


def fail(message):
    print(f"FAIL sram-leakage: {message}")
    sys.exit(1)


def cell_leakage_mw(path, cell):
    if not os.path.isfile(path):
        fail(f"no Liberty view {path}")
    text = open(path).read()
    if not re.search(r"^\s*library\s*\(\s*" + re.escape(cell) + r"\s*\)", text, re.M):
        fail(f"{path}: no library({cell})")
    units = re.findall(r'^\s*leakage_power_unit\s*:\s*"([^"]+)"\s*;', text, re.M)
    if len(units) != 1 or units[0] not in UNITS_MW:
        fail(f"{path}: leakage_power_unit unparsed ({units})")
    # State-dependent leakage groups would make the figure depend on the workload.
    if re.search(r"^\s*leakage_power\s*\(", text, re.M):
        fail(f"{path}: state-dependent leakage_power groups, which this script does not sum")
    cells = re.findall(r"^\s*cell\s*\(\s*([\w]+)\s*\)", text, re.M)
    if cells != [cell]:
        fail(f"{path}: expected the one cell {cell}, found {cells}")
    values = re.findall(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;", text, re.M)
    if len(values) != 1:
        fail(f"{path}: expected one cell_leakage_power, found {len(values)}")
    return float(values[0]) * UNITS_MW[units[0]], units[0], values[0]


def instance_counts(netlist, srams):
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    counts = dict.fromkeys(srams, 0)
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, srams)) + r")\s+\\?\S+\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match:
            counts[match.group(1)] += 1
    return counts


def goal_constant(config):
    if not os.path.isfile(config):
        fail(f"no configuration {config}")
    with open(config, "rb") as handle:
        goals = [g for g in tomllib.load(handle).get("goal", []) if g.get("figure") == GOAL]
    if len(goals) != 1:
        fail(f"{config}: expected one goal {GOAL}, found {len(goals)}")
    match = re.fullmatch(r"\s*leakage_power_mw\s*-\s*([0-9.]+)\s*", goals[0].get("value", ""))
    if not match:
        fail(f"{config}: goal {GOAL} is not 'leakage_power_mw - CONSTANT': {goals[0].get('value')!r}")
    return float(match.group(1))


def sram_counts(items):
    srams = {}
    for item in items:
        match = re.fullmatch(r"(\w+)=(\d+)", item)
        if not match or match.group(1) in srams:
            fail(f"--macros takes distinct NAME=COUNT items, not {item!r}")
        srams[match.group(1)] = int(match.group(2))
    return srams


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", default="signoff/aru.toml")
    parser.add_argument("--macros", nargs="+", metavar="NAME=COUNT",
                        default=[f"{name}={count}" for name, count in SRAMS.items()],
                        help="the memories' masters and how many of each the architecture places")
    args = parser.parse_args()

    srams = sram_counts(args.macros)
    counts = instance_counts(args.netlist, srams)
    total = 0.0
    for cell, expected in srams.items():
        path = os.path.join(args.lib_dir, cell + ".lib")
        each, unit, raw = cell_leakage_mw(path, cell)
        if counts[cell] != expected:
            fail(f"{args.netlist}: {counts[cell]} instances of {cell}, the architecture has {expected}")
        print(f"{cell}: {counts[cell]} x {raw} ({unit}) = {counts[cell] * each:.4f} mW")
        total += counts[cell] * each
    print(f"SRAM leakage: {total:.4f} mW")

    constant = goal_constant(args.config)
    if abs(constant - total) > TOLERANCE_MW:
        fail(f"the goal {GOAL} subtracts {constant} mW, the views give {total:.4f} mW")
    print(f"PASS sram-leakage: the goal {GOAL} subtracts {constant} mW, equal to the views' figure")


if __name__ == "__main__":
    main()
