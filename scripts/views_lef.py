"""Reads the abstract of one macro from a LEF file: outline, pins and obstructions."""

import re


def read_macro(path):
    """Returns {name, origin, size, pins: {name: {direction, use, shapes}}, obstructions}, shapes as (layer, box)."""
    words = re.sub(r"#[^\n]*", "", open(path).read()).split()
    macro = None
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    while position < len(words):
        word = words[position]
        if word == "MACRO":
            if macro is not None:
                raise ValueError(f"{path}: more than one MACRO")
            macro = {"name": words[position + 1], "origin": (0.0, 0.0), "size": None, "pins": {}, "obstructions": []}
            position += 2
        elif macro is None or word in ("END",):
            position += 1 if word != "END" else 2
        elif word == "SIZE":
            found = statement()
            macro["size"] = (float(found[1]), float(found[3]))
        elif word == "ORIGIN":
            found = statement()
            macro["origin"] = (float(found[1]), float(found[2]))
        elif word == "PIN":
            name = words[position + 1]
            position += 2
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            position = read_pin(words, position, name, pin, path)
            macro["pins"][name] = pin
        elif word == "OBS":
            position = read_shapes(words, position + 1, macro["obstructions"], path)
        else:
            statement()
    if macro is None or macro["size"] is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro


def read_pin(words, position, name, pin, path):
    while True:
        word = words[position]
        if word == "END":
            if words[position + 1] != name:
                raise ValueError(f"{path}: PIN {name} ends as {words[position + 1]}")
            return position + 2
        if word == "PORT":
            position = read_shapes(words, position + 1, pin["shapes"], path)
            continue
        end = words.index(";", position)
        if word == "DIRECTION":
            pin["direction"] = words[position + 1]
        elif word == "USE":
            pin["use"] = words[position + 1]
        position = end + 1


def read_shapes(words, position, shapes, path):
    layer = None
    while words[position] != "END":
        end = words.index(";", position)
        found = words[position:end]
        if found[0] == "LAYER":
            layer = found[1]
        elif found[0] == "RECT":
            if layer is None or len(found) != 5:
                raise ValueError(f"{path}: unread shape {' '.join(found)}")
            shapes.append((layer, tuple(float(value) for value in found[1:])))
        else:
            raise ValueError(f"{path}: unread statement {' '.join(found)}")
        position = end + 1
    return position + 1
