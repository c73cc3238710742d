#!/usr/bin/env python3
"""Longest scan link that SDFHx1 can drive within the slew limit at the slow corner."""
import argparse
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
SET_RC = f"{FLOW_HOME}/platforms/asap7/setRC.tcl"


def cell_text(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"FAIL: {cell} not in the Liberty file")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def pin_text(text, pin):
    start = text.find(f"pin ({pin})")
    if start < 0:
        sys.exit(f"FAIL: pin {pin} not found")
    end = text.find("\n    pin (", start + 1)
    return text[start:end if end > 0 else len(text)]


def table(text, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                      r"\s*values\s*\(([^;]*)\);", text)
    if not match:
        sys.exit(f"FAIL: no {name} table")
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
    return loads, rows


def transition(loads, rows, load):
    # worst over the clock's input slew, linear in the load
    worst = 0.0
    for row in rows:
        for index in range(len(loads) - 1):
            if load <= loads[index + 1] or index == len(loads) - 2:
                low, high = loads[index], loads[index + 1]
                value = row[index] + (row[index + 1] - row[index]) * (load - low) / (high - low)
                break
        worst = max(worst, value)
    return worst


def wire_rc():
    match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", open(SET_RC).read())
    if not match:
        sys.exit("FAIL: no signal wire RC in the platform")
    return float(match.group(1)), float(match.group(2))


def far_slew(length, functional, detour, rise, fall, pin_cap, resistance, capacitance):
    wire = length * detour
    wire_cap = capacitance * wire
    near = max(transition(*rise, functional + wire_cap + pin_cap), transition(*fall, functional + wire_cap + pin_cap))
    elmore = resistance * wire * (wire_cap / 2 + pin_cap)
    return math.hypot(near, math.log(9) * elmore)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--functional", type=float, required=True, help="functional load on QN, fF")
    parser.add_argument("--detour", type=float, required=True, help="routed length over Manhattan length")
    parser.add_argument("--limit", type=float, default=None, help="slew limit, ps (default: the SI pin's)")
    parser.add_argument("--check", type=float, nargs=2, metavar=("LENGTH", "FUNCTIONAL"),
                        help="also print the far-end slew of one link")
    arguments = parser.parse_args()

    text = open(LIBERTY).read()
    cell = cell_text(text, "SDFHx1_ASAP7_75t_L")
    output = pin_text(cell, "QN")
    rise = table(output, "rise_transition")
    fall = table(output, "fall_transition")
    scan_in = pin_text(cell, "SI")
    pin_cap = float(re.search(r"\n\s*capacitance : ([0-9.]+);", scan_in).group(1))
    limit = arguments.limit or float(re.search(r"max_transition : ([0-9.]+);", scan_in).group(1))
    resistance, capacitance = wire_rc()
    electrical = (rise, fall, pin_cap, resistance, capacitance)

    length = 0.0
    while far_slew(length + 0.5, arguments.functional, arguments.detour, *electrical) <= limit:
        length += 0.5
        if length > 1000:
            sys.exit("FAIL: no bound below 1 mm")
    print(f"driver SDFHx1_ASAP7_75t_L QN, slow corner; SI pin {pin_cap:.3f} fF; limit {limit:.0f} ps")
    print(f"wire {resistance * 1000:.1f} ohm/um, {capacitance:.4f} fF/um; detour {arguments.detour}; "
          f"functional load {arguments.functional} fF")
    if arguments.check:
        check_length, check_functional = arguments.check
        print(f"far-end slew at {check_length} um with {check_functional} fF: "
              f"{far_slew(check_length, check_functional, arguments.detour, *electrical):.1f} ps")
    print(f"link bound {length:.1f} um")


if __name__ == "__main__":
    main()
