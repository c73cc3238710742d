"""Compares the pins of the hand-off LEF and Liberty views with the ports of the hand-off netlist."""

import argparse
import re
import sys

import views_lef


def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    header_end = text.index(";", start.end())
    names = [name.strip() for name in text[start.end():header_end].strip().strip("()").split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text[header_end:], re.MULTILINE):
        bits = [name] if not msb else [f"{name}[{index}]" for index in range(min(int(msb), int(lsb)),
                                                                            max(int(msb), int(lsb)) + 1)]
        for bit in bits:
            ports[bit] = direction
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if declared != set(names):
        raise ValueError(f"{path}: header and declarations differ in {sorted(declared ^ set(names))}")
    return ports


def liberty_pins(path):
    text = open(path).read()
    pins = {name: direction for name, direction in
            re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text)}
    supplies = {name: kind for name, kind in
                re.findall(r'\bpg_pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{[^}]*pg_type\s*:\s*(\w+)\s*;', text)}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins, supplies


arguments = argparse.ArgumentParser(description=__doc__)
arguments.add_argument("--lef", required=True)
arguments.add_argument("--netlist", required=True)
arguments.add_argument("--liberty", nargs="*", default=[])
options = arguments.parse_args()

macro = views_lef.read_macro(options.lef)
ports = netlist_ports(options.netlist, macro["name"])
failures = []

# LEF AGAINST NETLIST
# The netlist leaves out the supplies, which the LEF and the Liberty give.
supplies = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
if not supplies:
    failures.append("the LEF has no supply pin")
lef_pins = {name: pin["direction"].lower() for name, pin in macro["pins"].items() if name not in supplies}
for name in sorted(set(ports) - set(lef_pins)):
    failures.append(f"netlist port {name} has no LEF pin")
for name in sorted(set(lef_pins) - set(ports)):
    failures.append(f"LEF pin {name} is no netlist port")
for name in sorted(set(ports) & set(lef_pins)):
    if ports[name] != lef_pins[name]:
        failures.append(f"{name}: {ports[name]} in the netlist, {lef_pins[name]} in the LEF")

# LIBERTY AGAINST NETLIST
for path in options.liberty:
    pins, pg_pins = liberty_pins(path)
    for name in sorted(supplies):
        expected = "primary_power" if macro["pins"][name]["use"] == "POWER" else "primary_ground"
        if pg_pins.get(name) != expected:
            failures.append(f"{path}: supply {name} is {pg_pins.get(name, 'no pg_pin')}, not {expected}")
    for name in sorted(set(pg_pins) - supplies):
        failures.append(f"{path}: pg_pin {name} is no LEF supply pin")
    signals = ports
    for name in sorted(set(signals) ^ set(pins)):
        failures.append(f"{path}: {name} is {'missing' if name in signals else 'no netlist port'}")
    for name in sorted(set(signals) & set(pins)):
        if signals[name] != pins[name]:
            failures.append(f"{path}: {name} is {pins[name]}, {signals[name]} in the netlist")

for failure in failures:
    print(f"FAIL ports: {failure}")
print(f"ports: {len(ports)} netlist ports, {len(lef_pins)} LEF signal pins and {len(supplies)} supplies, "
      f"{len(options.liberty)} Liberty views")
if failures:
    print(f"FAIL ports: {len(failures)} differences")
    sys.exit(1)
print("PASS ports: LEF pins and Liberty pins match the netlist ports by name and direction")
