#!/usr/bin/env python3
# SRAM view consistency check

import argparse
import pathlib
import re
import sys

NAME = "ram_128x64_1r1w"
CORNERS = ("SS", "TT", "FF")
PIN_LAYER = "M4"
MIN_PITCH = 144
TRACK_PITCH = 48
TRACK_OFFSET = 12
M4_SPACING = 24


class CheckError(Exception):
    pass


def nm(text):
    return round(float(text) * 1000)


def read_lef(path):
    """Return the macro size and, per pin, its direction, use and (layer, rect) shapes."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            if words[1] in pins:
                raise CheckError(f"{path}:{number}: pin {words[1]} defined twice")
            pins[words[1]] = pin
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif keyword == "END" and pin is not None and len(words) == 2 and words[1] in pins:
            pin = None
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and pin is not None and not in_obs:
            pin["shapes"].append((layer, tuple(nm(value) for value in words[1:5])))
    if size is None:
        raise CheckError(f"{path}: no SIZE statement")
    return size, pins


def parse_liberty(text):
    """Return the group tree of a Liberty file as nested dictionaries."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(
        r"\s*(?:(?P<open>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{"
        r"|(?P<close>\})"
        r"|(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>[^;]*);"
        r"|(?P<complex>[A-Za-z_]\w*)\s*\([^)]*\)\s*;?)"
    )
    root = {"type": None, "args": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if match is None:
            if text[position:].strip():
                context = text[position:position + 40].strip()
                raise CheckError(f"cannot parse Liberty text near '{context}'")
            break
        position = match.end()
        if match.group("open"):
            group = {
                "type": match.group("open"),
                "args": match.group("args").strip().strip('"'),
                "attributes": {},
                "groups": [],
            }
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise CheckError("unbalanced '}' in Liberty text")
            stack.pop()
        elif match.group("name"):
            value = match.group("value").strip().strip('"')
            stack[-1]["attributes"][match.group("name")] = value
    if len(stack) != 1:
        raise CheckError("unclosed group in Liberty text")
    return root


def read_liberty(path):
    """Return the library name and, per bus or pin, its direction and width."""
    root = parse_liberty(path.read_text())
    libraries = [g for g in root["groups"] if g["type"] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group")
    library = libraries[0]
    types = {}
    for group in library["groups"]:
        if group["type"] == "type":
            types[group["args"]] = int(group["attributes"]["bit_width"])
    cells = [g for g in library["groups"] if g["type"] == "cell" and g["args"] == NAME]
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell {NAME}")
    ports = {}
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            width = None
        elif group["type"] == "bus":
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise CheckError(f"{path}: bus {group['args']} has unknown bus_type {bus_type}")
            width = types[bus_type]
        else:
            continue
        direction = group["attributes"].get("direction", "").upper()
        ports[group["args"]] = (direction, width)
    return library["args"], ports


def lef_ports(pins):
    """Fold the LEF signal pins into buses by name and check that each bus is complete."""
    indices = {}
    ports = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        if base in ports and ports[base][0] != pin["direction"]:
            raise CheckError(f"LEF: bits of {base} differ in direction")
        ports[base] = (pin["direction"], None)
        if match:
            indices.setdefault(base, []).append(int(match.group(2)))
    for base, bits in indices.items():
        missing = sorted(set(range(len(bits))) - set(bits))
        if missing:
            raise CheckError(f"LEF: bus {base} of {len(bits)} pins lacks bits {missing}")
        ports[base] = (ports[base][0], len(bits))
    return ports


def check_geometry(size, pins):
    width, height = size
    signals = []
    stripes = []
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise CheckError(f"LEF: pin {name} has no shape")
        for layer, rect in pin["shapes"]:
            if pin["use"] != "SIGNAL":
                stripes.append(rect)
                continue
            left, bottom, right, top = rect
            if layer != PIN_LAYER:
                raise CheckError(f"LEF: pin {name} is on {layer}, not {PIN_LAYER}")
            if left != 0:
                raise CheckError(f"LEF: pin {name} starts at x = {left / 1000:.3f} um, not on the left edge")
            if not (0 <= bottom < top <= height and 0 < right <= width):
                raise CheckError(f"LEF: pin {name} lies outside the {width / 1000:.3f} x {height / 1000:.3f} um macro")
            centre = (bottom + top) / 2
            if (centre - TRACK_OFFSET) % TRACK_PITCH != 0:
                raise CheckError(f"LEF: pin {name} at y = {centre / 1000:.3f} um is off the M4 track grid")
            signals.append((bottom, top, name))

    # Keep every pin clear of the power stripes
    for bottom, top, name in signals:
        for stripe in stripes:
            if bottom < stripe[3] + M4_SPACING and stripe[1] < top + M4_SPACING:
                raise CheckError(f"LEF: pin {name} is within {M4_SPACING} nm of a power stripe")

    # Compare neighbouring pins along the edge
    signals.sort()
    for (bottom, top, name), (next_bottom, next_top, next_name) in zip(signals, signals[1:]):
        if next_bottom < top:
            raise CheckError(f"LEF: pins {name} and {next_name} overlap")
        pitch = (next_bottom + next_top - bottom - top) / 2
        if pitch < MIN_PITCH:
            raise CheckError(
                f"LEF: pins {name} and {next_name} are {pitch / 1000:.3f} um apart "
                f"(minimum {MIN_PITCH / 1000:.3f} um)"
            )
    return len(signals)


def run(views, lef_path):
    print(f"check_views: reading {lef_path}")
    size, pins = read_lef(lef_path)
    reference = lef_ports(pins)
    print(f"check_views: {len(reference)} ports, macro {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um")

    for corner in CORNERS:
        path = views / f"{NAME}_{corner}.lib"
        print(f"check_views: reading {path}")
        if not path.is_file():
            raise CheckError(f"missing Liberty file {path}")
        library, ports = read_liberty(path)
        if library != f"{NAME}_{corner}":
            raise CheckError(f"{path}: library is named {library}, not {NAME}_{corner}")
        for port in sorted(set(reference) | set(ports)):
            if port not in ports:
                raise CheckError(f"{path}: LEF port {port} is missing")
            if port not in reference:
                raise CheckError(f"{path}: port {port} is not in the LEF")
            if ports[port] != reference[port]:
                raise CheckError(
                    f"{path}: port {port} is {ports[port]} in Liberty but {reference[port]} in LEF"
                )
        print(f"check_views: {corner} agrees with the LEF on names, directions and widths")

    count = check_geometry(size, pins)
    print(f"check_views: {count} signal pins on {PIN_LAYER} at the left edge, at least "
          f"{MIN_PITCH / 1000:.3f} um apart and clear of the power stripes")


def main():
    parser = argparse.ArgumentParser(description=f"Check the {NAME} LEF against its Liberty files.")
    parser.add_argument("--views", type=pathlib.Path, default=pathlib.Path("views"),
                        help="folder holding the views (default: views)")
    parser.add_argument("--lef", type=pathlib.Path, help="LEF to check instead of the one in the views folder")
    arguments = parser.parse_args()
    lef_path = arguments.lef or arguments.views / f"{NAME}.lef"

    try:
        if not lef_path.is_file():
            raise CheckError(f"missing LEF file {lef_path}")
        run(arguments.views, lef_path)
    except (CheckError, ValueError, KeyError, IndexError) as error:
        print(f"check_views: FAIL: {error}")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
