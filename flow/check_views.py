#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("ss", "tt", "ff")
MODES = ("", "shift_")    # file name prefix of each mode's timing models: func, shift
SCAN_CHAINS = 16
CLOCKS = ("clk_core", "clk_fab")
SUPPLIES = {"VDD", "VSS"}


def def_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / dbu, (y1 - y0) / dbu
    raise SystemExit(f"{path}: no DIEAREA")


def lef_macro(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    pin_layers = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pin_layers[name] = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
    obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", text, re.M | re.S)
    obs_layers = set(re.findall(r"LAYER\s+(M\d+)\s*;", obs.group(1))) if obs else set()
    # rectangles under each LAYER statement of the obstructions
    obs_rects = {}
    if obs:
        for layer, body in re.findall(r"LAYER\s+(M\d+)\s*;(.*?)(?=LAYER|\Z)", obs.group(1), re.S):
            obs_rects.setdefault(layer, []).extend(
                tuple(float(v) for v in rect) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body))
    return (float(size.group(1)), float(size.group(2))), pins, pin_layers, obs_layers, obs_rects


def def_special_wires(path, layer):
    """Wire segments (two points, not vias) of the special nets on one layer."""
    text = open(path).read()
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    return len(re.findall(r"(?:ROUTED|NEW)[ \t]+" + layer + r"[ \t]+[1-9]\d*[^;\n]*?\([ \t]*\S+[ \t]+\S+[ \t]*\)[ \t]*"
                          r"\([ \t]*\S+[ \t]+\S+[ \t]*\)", section.group(0)))


def netlist_ports(path, module):
    text = open(path).read()
    body = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise SystemExit(f"{path}: no module {module}")
    ports = set()
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            name = name.lstrip("\\")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def liberty_clock_pins(text):
    return set(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true;', text))


def clock_to_output(text):
    """Largest cell_rise or cell_fall of any clock-to-output arc, in the library's time unit."""
    worst = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;(.*?)\n    \}', text, re.S):
        for timing in re.findall(r"timing\(\)\s*\{(.*?)\n        \}\n      \}", body, re.S):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            if not related or related.group(1) not in CLOCKS or "rising_edge" not in timing:
                continue
            for table in re.findall(r"cell_(?:rise|fall)\(\w+\)\s*\{.*?values\(\"([^\"]+)\"\)", timing, re.S):
                delay = max(float(value) for value in table.split(","))
                worst[pin] = max(worst.get(pin, 0.0), delay)
    return worst


def sta_ports(path, library):
    script = (f"read_liberty {path}\n"
              f"puts \"PORTS [llength [get_lib_pins {library}/aru/*]]\"\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=300)
    finally:
        os.unlink(handle.name)
    match = re.search(r"^PORTS (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not match or "Error" in result.stdout + result.stderr:
        return None, (result.stdout + result.stderr).strip().splitlines()[-3:]
    return int(match.group(1)), []


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the layout and each other.")
    parser.add_argument("views", help="folder holding aru.lef, aru.v, aru_CORNER.lib and aru_CORNER_early.lib")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout the views were written from")
    args = parser.parse_args()

    failures = []

    def check(ok, message):
        print(("PASS " if ok else "FAIL ") + message)
        if not ok:
            failures.append(message)

    # ABSTRACT
    die = def_die(args.def_file)
    size, lef_pins, pin_layers, obs_layers, obs_rects = lef_macro(os.path.join(args.views, "aru.lef"))
    check(all(abs(a - b) < 1e-3 for a, b in zip(size, die)),
          f"LEF size {size[0]} x {size[1]} um equals the die {die[0]} x {die[1]} um")
    ports = netlist_ports(os.path.join(args.views, "aru.v"), "aru")
    signal_pins = set(lef_pins) - SUPPLIES
    check(len(lef_pins) == len(set(lef_pins)), f"{len(lef_pins)} LEF pins, none repeated")
    check(signal_pins == ports,
          f"LEF signal pins match the netlist's {len(ports)} ports"
          f" (only in LEF: {sorted(signal_pins - ports)[:5]}, only in netlist: {sorted(ports - signal_pins)[:5]})")
    check(all(pin_layers.get(net) == {"M9"} for net in SUPPLIES),
          f"supply pins on M9 ({', '.join(f'{net} {sorted(pin_layers.get(net, []))}' for net in sorted(SUPPLIES))})")
    expected_obs = {f"M{layer}" for layer in range(1, 9)}
    check(obs_layers == expected_obs, f"obstructions on {sorted(obs_layers)}, expected M1 to M8")
    straps = def_special_wires(args.def_file, "M8")
    m8 = obs_rects.get("M8", [])
    inside = all(0 <= x1 < x2 <= size[0] and 0 <= y1 < y2 <= size[1] for x1, y1, x2, y2 in m8)
    check(straps > 0 and len(m8) == straps and inside,
          f"M8 obstructions: {len(m8)} rectangles inside the block for the layout's {straps} M8 strap segments")

    # TIMING MODELS, ONE SET FOR EACH MODE
    for prefix in MODES:
        worst = {}
        for corner in CORNERS:
            name = f"aru_{prefix}{corner}"
            path = os.path.join(args.views, f"{name}.lib")
            if not os.path.exists(path):
                check(False, f"{path} exists")
                continue
            text = open(path).read()
            count, errors = sta_ports(path, name)
            check(count is not None, f"{name}.lib reads in OpenSTA {' '.join(errors)}")
            lib_pins = set(re.findall(r'pin\("([^"]+)"\)', text))
            check(lib_pins == set(lef_pins),
                  f"{name}.lib has the LEF's {len(lef_pins)} pins"
                  f" (missing {sorted(set(lef_pins) - lib_pins)[:5]}, extra {sorted(lib_pins - set(lef_pins))[:5]})")
            clocks = liberty_clock_pins(text)
            check(clocks == set(CLOCKS), f"{name}.lib clock pins {sorted(clocks)}")
            worst[corner] = clock_to_output(text)
            check(bool(worst[corner]), f"{name}.lib has {len(worst[corner])} clock-to-output arcs")
            if prefix:
                scan_outs = {pin for pin in worst[corner] if pin.startswith("scan_out")}
                check(len(scan_outs) == SCAN_CHAINS,
                      f"{name}.lib has clock-to-output arcs on {len(scan_outs)} of {SCAN_CHAINS} scan outputs")

            # The early model, for min analysis, has the same pins and no clock-to-output arc above the late one.
            early_path = os.path.join(args.views, f"{name}_early.lib")
            if not os.path.exists(early_path):
                check(False, f"{early_path} exists")
                continue
            early_text = open(early_path).read()
            count, errors = sta_ports(early_path, f"{name}_early")
            check(count is not None, f"{name}_early.lib reads in OpenSTA {' '.join(errors)}")
            early_pins = set(re.findall(r'pin\("([^"]+)"\)', early_text))
            early = clock_to_output(early_text)
            later = sorted(pin for pin in set(early) & set(worst[corner]) if early[pin] > worst[corner][pin])
            check(early_pins == lib_pins and set(early) == set(worst[corner]) and not later,
                  f"{name}_early.lib has the late model's pins and {len(early)} clock-to-output arcs, none above"
                  f" the late ones" + (f" (above on {later[:5]})" if later else ""))

        # CORNERS
        # Views written with several corners loaded all carry the slow delays, so every fast arc must be quicker.
        if all(worst.get(corner) for corner in CORNERS):
            for fast, slow in (("ff", "tt"), ("tt", "ss")):
                common = set(worst[fast]) & set(worst[slow])
                slower = sorted(pin for pin in common if worst[fast][pin] >= worst[slow][pin])
                check(len(common) == len(worst[slow]) and not slower,
                      f"{prefix}{fast.upper()} clock-to-output below {slow.upper()} on all {len(common)} outputs"
                      f" (worst {max(worst[fast].values()):.1f} against {max(worst[slow].values()):.1f} ps)"
                      + (f", not on {slower[:5]}" if slower else ""))

    # HAND-OFF SDC, ONE FOR EACH MODE AND CORNER
    # Each must stand alone: no helper sourced, no reference pin, and the arrival it counts from stated.
    for mode in ("func", "shift"):
        for corner in CORNERS:
            path = os.path.join(args.views, f"aru_{mode}_{corner}.sdc")
            if not os.path.exists(path):
                check(False, f"{path} exists")
                continue
            lines = open(path).read().splitlines()
            commands = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
            foreign = [line for line in commands
                       if re.search(r"-reference_pin|^\s*source\b|at_mean_arrival|mean_clock_arrival|\$", line)
                       and not re.search(r"get_(pins|cells|ports|nets) \{[^}]*\$", line)]
            inputs = sum(line.startswith("set_input_delay ") for line in commands)
            outputs = sum(line.startswith("set_output_delay ") for line in commands)
            stated = {clock for clock in CLOCKS
                      if any(re.match(rf"#\s+{clock} at \S+: early [\d.]+, late [\d.]+", line) for line in lines)}
            check(not foreign and inputs > 0 and outputs > 0 and stated == set(CLOCKS),
                  f"aru_{mode}_{corner}.sdc stands alone: {inputs} input and {outputs} output delays, arrivals stated"
                  f" for {sorted(stated)}" + (f", not plain: {foreign[:2]}" if foreign else ""))

    print("VIEWS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
