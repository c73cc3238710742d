#!/usr/bin/env python3
"""Sign-off power by part and by macro, with each macro port's enable rate in the workload.

Reads a sign-off output folder (report.json, power/instances.tsv, activity/activity.tcl) and prints two
reStructuredText tables. Usage: scripts/power_parts.py build/signoff/full [label]
Any missing file, figure or macro row stops the script with an error.
"""
import json
import re
import sys
from pathlib import Path

MACROS = ("fakeram", "fakeregfile")
ENABLES = ("ce_in", "we_in", "wen_in", "ren_in")
CLOCKS = ("clk", "wclk", "rclk")


def fail(message):
    sys.exit(f"power_parts: {message}")


def main():
    if len(sys.argv) < 2:
        fail("usage: power_parts.py SIGNOFF_FOLDER [LABEL]")
    folder = Path(sys.argv[1])
    label = sys.argv[2] if len(sys.argv) > 2 else folder.name
    report = json.loads((folder / "report.json").read_text())
    power = report["checks"].get("power")
    if not power or power.get("status") != "pass":
        fail(f"no passed power check in {folder / 'report.json'}")
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if name not in figures:
            fail(f"figure {name} missing")

    # Liberty power of each macro instance.
    macros = {}
    with open(folder / "power" / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"] or header[-1] != "total_w":
            fail("instances.tsv has an unexpected header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in instances.tsv: {line.strip()}")
            if fields[1].startswith(MACROS):
                macros[fields[0]] = (fields[1], float(fields[-1]) * 1e3)
    if len(macros) != 9:
        fail(f"{len(macros)} macro rows in instances.tsv, expected 9")

    # Toggle rate and duty of each macro pin.
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(folder / "activity" / "activity.tcl") as lines:
        for line in lines:
            # The table of set commands ends where the command's own loop that applies it begins.
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"unparsed activity line: {line.strip()[:100]}")
            name = match.group(1).replace("\\", "")
            instance, _, pin = name.rpartition(".")
            if instance in macros or name == "clk":
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail("no activity on clk")
    clk_toggles = activity["clk"][0]

    liberty = sum(mw for _, mw in macros.values())
    fixed = figures["macro_power_mw"] - liberty
    print(f"Sign-off power by part, {label} (mW)")
    print()
    rows = [
        ("Macros, Liberty (clock pins, ports, leakage)", liberty),
        ("Macros, fixed figure of the specification", fixed),
        ("Clock network", figures["clock_power_mw"]),
        ("Registers", figures["sequential_power_mw"]),
        ("Logic", figures["combinational_power_mw"]),
        ("Total", figures["power_mw"]),
    ]
    width = max(len(name) for name, _ in rows)
    print("=" * width + "  " + "=" * 8)
    print(f"{'Part':<{width}}  {'mW':>8}")
    print("=" * width + "  " + "=" * 8)
    for name, value in rows:
        print(f"{name:<{width}}  {value:8.2f}")
    print("=" * width + "  " + "=" * 8)
    print()

    print(f"Macros, {label}: Liberty power, clock edges as a share of clk's, and enable duty")
    print()
    rows = []
    for instance in sorted(macros):
        cell, mw = macros[instance]
        clocks = []
        enables = []
        for pin in CLOCKS:
            if f"{instance}.{pin}" in activity:
                clocks.append(f"{pin} {100 * activity[f'{instance}.{pin}'][0] / clk_toggles:.1f}%")
        for pin in ENABLES:
            if f"{instance}.{pin}" in activity:
                enables.append(f"{pin} {100 * activity[f'{instance}.{pin}'][1]:.2f}%")
        if not clocks or not enables:
            fail(f"no clock or enable activity for {instance}")
        rows.append((instance, cell, f"{mw:.2f}", ", ".join(clocks), ", ".join(enables)))
    header = ("Instance", "Cell", "mW", "Clock pins", "Enables")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(5)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[i].rjust(widths[i]) if i == 2 else row[i].ljust(widths[i]) for i in range(5)]
        return "  ".join(cells).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)

if __name__ == "__main__":
    main()
