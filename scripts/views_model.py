"""Writes the late and the early timing model of one corner from the skeleton of write_timing_model and the arcs
measured in the same session."""

import argparse
import math
import re
import sys


class Group:
    def __init__(self, name, arguments):
        self.name = name
        self.arguments = arguments
        self.items = []

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and name in (None, item.name)]

    def attribute(self, name):
        found = [item[2] for item in self.items if isinstance(item, tuple) and item[1] == name]
        return found[0] if found else None

    def set_attribute(self, name, value):
        for index, item in enumerate(self.items):
            if isinstance(item, tuple) and item[1] == name:
                self.items[index] = (item[0], name, value)
                return
        raise ValueError(f"{self.name}({self.arguments}) has no attribute {name}")


# LIBERTY
# write_timing_model puts one statement on a line, and anything else is refused rather than passed on. Its area
# attribute has no semicolon, which Liberty readers accept and which is written back with one.
def read_liberty(path):
    root = Group("", "")
    stack = [root]
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if match := re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", text):
            group = Group(match[1], match[2])
            stack[-1].items.append(group)
            stack.append(group)
        elif text == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}:{number}: unbalanced brace")
        elif match := re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", text):
            stack[-1].items.append(("simple", match[1], match[2]))
        elif match := re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", text):
            stack[-1].items.append(("complex", match[1], match[2]))
        else:
            raise ValueError(f"{path}:{number}: unread line: {text}")
    if len(stack) != 1 or len(root.groups("library")) != 1:
        raise ValueError(f"{path}: not one library")
    return root.groups("library")[0]


def write_liberty(group, file, depth=0):
    indent = "  " * depth
    file.write(f"{indent}{group.name} ({group.arguments}) {{\n")
    for item in group.items:
        if isinstance(item, Group):
            write_liberty(item, file, depth + 1)
        elif item[0] == "simple":
            file.write(f"{indent}  {item[1]} : {item[2]};\n")
        else:
            file.write(f"{indent}  {item[1]} ({item[2]});\n")
    file.write(f"{indent}}}\n")


def numbers(text):
    return [float(value) for value in text.strip('"').split(",")]


def values(figures):
    return '"' + ",".join(f"{figure:.5f}" for figure in figures) + '"'


# MEASURED ARCS
def read_arcs(path):
    """Returns {(kind, port, clock): [figures]} and, for late and early, {(kind, port, clock): {load: [figures]}}."""
    scalars, tables = {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind in ("setup", "hold", "min_clock_tree_path", "max_clock_tree_path") and len(fields) == 5:
            scalars[(kind, fields[1], fields[2])] = fields[3:]
        elif kind in ("late", "early") and len(fields) == 8:
            tables.setdefault((kind, fields[1], fields[2]), {})[float(fields[3])] = fields[4:]
        else:
            raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
    return scalars, tables


def finite(figures, where):
    found = [float(figure) for figure in figures]
    if not all(math.isfinite(figure) for figure in found):
        raise ValueError(f"{where}: no path for {'rise' if not math.isfinite(found[0]) else 'fall'}")
    return found


def build_model(skeleton_path, scalars, tables, delay, name):
    """Fills the skeleton with the measured arcs, the clock-to-output tables taken from the late or early set."""
    library = read_liberty(skeleton_path)
    library.arguments = name
    used = set()

    # SUPPLY PINS
    # The skeleton lists VDD and VSS as signal inputs, which a top would leave floating.
    voltage = library.attribute("nom_voltage")
    if voltage is None:
        raise ValueError(f"{skeleton_path}: no nom_voltage")
    position = next(index for index, item in enumerate(library.items)
                    if isinstance(item, tuple) and item[1] == "nom_voltage")
    library.items[position:position] = [("complex", "voltage_map", f"VDD, {voltage}"),
                                        ("complex", "voltage_map", "VSS, 0.0")]
    cells = library.groups("cell")
    if len(cells) != 1:
        raise ValueError(f"{skeleton_path}: {len(cells)} cells")
    cell = cells[0]
    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        found = [pin for pin in cell.groups("pin") if pin.arguments.strip('"') == supply]
        if len(found) != 1:
            raise ValueError(f"{skeleton_path}: no signal pin {supply}")
        found[0].name = "pg_pin"
        found[0].items = [("simple", "voltage_name", supply), ("simple", "pg_type", kind)]

    # ARCS
    pins = cell.groups("pin") + [pin for bus in cell.groups("bus") for pin in bus.groups("pin")]
    for pin in pins:
        port = pin.arguments.strip('"')
        # The tables count the block's own output net, so the pin adds no load of its own.
        if pin.attribute("direction") == "output":
            pin.set_attribute("capacitance", "0.0000")
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type")
            clock = (timing.attribute("related_pin") or f'"{port}"').strip('"')
            where = f"{port} {kind} {clock}"
            if kind in ("setup_rising", "hold_rising", "min_clock_tree_path", "max_clock_tree_path"):
                key = (kind.replace("_rising", ""), port, clock)
                if key not in scalars:
                    raise ValueError(f"{where}: not measured")
                measured = finite(scalars[key], where)
                used.add(key)
                if kind.endswith("_rising"):
                    tables_of_arc = {"rise_constraint": 0, "fall_constraint": 1}
                else:
                    tables_of_arc = {"cell_rise": 0, "cell_fall": 1}
            elif kind == "rising_edge":
                key = (delay, port, clock)
                if key not in tables:
                    raise ValueError(f"{where}: not measured")
                used.add(key)
                tables_of_arc = {"cell_rise": 0, "cell_fall": 1, "rise_transition": 2, "fall_transition": 3}
            else:
                raise ValueError(f"{where}: timing type not known to this script")
            found = set()
            for table in timing.groups():
                if table.name not in tables_of_arc:
                    raise ValueError(f"{where}: unexpected table {table.name}")
                column = tables_of_arc[table.name]
                if kind == "rising_edge":
                    loads = numbers(table.attribute("index_1"))
                    if sorted(loads) != sorted(tables[key]):
                        raise ValueError(f"{where}: loads {loads} in the model, {sorted(tables[key])} measured")
                    figures = [finite(tables[key][load], f"{where} at {load} fF")[column] for load in loads]
                else:
                    figures = [measured[column]]
                table.set_attribute("values", values(figures))
                found.add(table.name)
            if found != set(tables_of_arc):
                raise ValueError(f"{where}: tables {sorted(found)}, expected {sorted(tables_of_arc)}")

    # A measured arc missing from the skeleton means that write_timing_model and the slack queries saw different
    # paths, so neither can be trusted.
    for key, figures in scalars.items():
        if key not in used and any(figure != "INF" for figure in figures):
            raise ValueError(f"{' '.join(key)}: measured, but no such arc in {skeleton_path}")
    for key in tables:
        if key[0] == delay and key not in used and any(
                figure != "INF" for figures in tables[key].values() for figure in figures[:2]):
            raise ValueError(f"{' '.join(key)}: measured, but no such arc in {skeleton_path}")
    return library


arguments = argparse.ArgumentParser(description=__doc__)
arguments.add_argument("--skeleton", required=True)
arguments.add_argument("--arcs", required=True)
arguments.add_argument("--late", required=True)
arguments.add_argument("--early", required=True)
options = arguments.parse_args()

scalars, tables = read_arcs(options.arcs)
for delay, path in (("late", options.late), ("early", options.early)):
    name = re.sub(r"\.lib$", "", path.rsplit("/", 1)[-1])
    try:
        library = build_model(options.skeleton, scalars, tables, delay, name)
    except ValueError as error:
        sys.exit(f"views_model: {error}")
    with open(path, "w") as file:
        write_liberty(library, file)
    print(f"views_model: {path} written, clock-to-output tables {delay}")
