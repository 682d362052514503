#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 0.0005


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, faults, good_message):
        if faults:
            print(f"FAIL {name}: {len(faults)} faults: {'; '.join(faults[:5])}")
            self.failures += 1
        else:
            print(f"PASS {name}: {good_message}")


def read_map(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("port\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise ValueError(f"{path}: line not understood: {line}")
        name, group, edge, layer, centre, width, depth = fields
        rows[name] = (group, edge, layer, float(centre), float(width), float(depth))
    return rows


def map_box(row, die):
    _, edge, _, centre, width, depth = row
    half = width / 2
    if edge == "west":
        return (0.0, centre - half, depth, centre + half)
    if edge == "east":
        return (die[0] - depth, centre - half, die[0], centre + half)
    if edge == "south":
        return (centre - half, 0.0, centre + half, depth)
    if edge == "north":
        return (centre - half, die[1] - depth, centre + half, die[1])
    raise ValueError(f"edge {edge}")


def same_box(first, second):
    return all(abs(a - b) < TOLERANCE for a, b in zip(first, second))


def bit_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_map_order(check, pins):
    # every bus rises along its edge: south to north on west and east, west to east on north and south
    faults = []
    buses = {}
    for name, row in pins.items():
        bus, index = bit_of(name)
        if index is not None:
            buses.setdefault(bus, []).append((index, row[3], row[0], row[1]))
    for bus, bits in buses.items():
        bits.sort()
        if len({(group, edge) for _, _, group, edge in bits}) != 1:
            faults.append(f"{bus} spans more than one group or edge")
        for (index, centre, _, _), (next_index, next_centre, _, _) in zip(bits, bits[1:]):
            if next_centre <= centre:
                faults.append(f"{bus}[{next_index}] at {next_centre} is not past {bus}[{index}] at {centre}")
    check.result("map order", faults, f"{len(buses)} buses in bit order along their edges")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = tuple(int(v) / scale for v in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        boxes = []
        for (layer, *corners), (status, x, y, orientation) in zip(shapes, places):
            if orientation != "N":
                raise ValueError(f"{path}: pin {name.group(1)} has orientation {orientation}")
            x0, y0, x1, y1 = (int(v) for v in corners)
            boxes.append((layer, status, ((int(x) + x0) / scale, (int(y) + y0) / scale,
                                          (int(x) + x1) / scale, (int(y) + y1) / scale)))
        pins[name.group(1)] = (use.group(1) if use else "SIGNAL", boxes, len(shapes), len(places))
    return die, pins


def check_def(check, path, pins, die):
    placed_die, placed = read_def(path)
    faults = []
    if not same_box(placed_die, (0.0, 0.0) + tuple(die)):
        faults.append(f"die {placed_die}, the map's is 0 0 {die[0]} {die[1]}")
    for name, (use, boxes, shapes, places) in placed.items():
        if use != "SIGNAL":
            continue
        if name not in pins:
            faults.append(f"{name} is not in the map")
            continue
        if len(boxes) != 1 or shapes != 1 or places != 1:
            faults.append(f"{name} has {shapes} shapes and {places} places, not one of each")
            continue
        layer, status, box = boxes[0]
        wanted = map_box(pins[name], die)
        if layer != pins[name][2]:
            faults.append(f"{name} on {layer}, mapped on {pins[name][2]}")
        elif not same_box(box, wanted):
            faults.append(f"{name} at {' '.join(f'{v:.3f}' for v in box)}, mapped at {' '.join(f'{v:.3f}' for v in wanted)}")
        elif status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
    for name in pins:
        if name not in placed:
            faults.append(f"{name} is missing")
    check.result(f"placed pins {path}", faults, f"{len(pins)} pins where the map puts them, at its sizes")


def lef_macro(path):
    text = Path(path).read_text()
    name = re.search(r"^MACRO\s+(\S+)\s*$", text, re.M)
    if not name:
        raise ValueError(f"{path} has no MACRO")
    body = re.search(rf"^MACRO\s+{re.escape(name.group(1))}\s*$(.*?)^END\s+{re.escape(name.group(1))}\s*$",
                     text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: MACRO {name.group(1)} has no END")
    return name.group(1), text, body.group(1)


def check_lef(check, path, pins, die):
    _, _, body = lef_macro(path)
    faults = []
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    if not size or not same_box(tuple(float(v) for v in size.groups()), die):
        faults.append(f"size {size.groups() if size else 'missing'}, the map's die is {die[0]} x {die[1]}")
    if origin and not same_box(tuple(float(v) for v in origin.groups()), (0.0, 0.0)):
        faults.append(f"origin {origin.groups()}")
    found = set()
    supplies = set()
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        found.add(name)
        if name not in pins:
            faults.append(f"{name} is not in the map")
            continue
        shapes = re.findall(r"^\s*LAYER\s+(\S+)\s*;\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;",
                            pin, re.M)
        if len(shapes) != 1 or len(re.findall(r"\bRECT\b", pin)) != 1:
            faults.append(f"{name} has {len(re.findall(r'RECT', pin))} shapes, not one")
            continue
        layer, *box = shapes[0]
        wanted = map_box(pins[name], die)
        if layer != pins[name][2]:
            faults.append(f"{name} on {layer}, mapped on {pins[name][2]}")
        elif not same_box(tuple(float(v) for v in box), wanted):
            faults.append(f"{name} at {' '.join(box)}, mapped at {' '.join(f'{v:.3f}' for v in wanted)}")
    for name in pins:
        if name not in found:
            faults.append(f"{name} is missing")
    if supplies != {"VDD", "VSS"}:
        faults.append(f"supply pins {sorted(supplies)}, not VDD and VSS")
    check.result(f"abstract {path}", faults, f"{len(pins)} pins and the size as the map gives them, supplies VDD and VSS")


def check_lef_pair(check, first, second):
    normal = []
    for path in (first, second):
        name, text, _ = lef_macro(path)
        text = re.sub(rf"(?<![\w$]){re.escape(name)}(?![\w$])", "CELL", text)
        normal.append([line for line in text.splitlines() if not line.startswith("#")])
    faults = []
    for number, (line, other) in enumerate(zip(*normal), start=1):
        if line != other:
            faults.append(f"line {number}: '{line.strip()}' against '{other.strip()}'")
    if len(normal[0]) != len(normal[1]):
        faults.append(f"{len(normal[0])} lines against {len(normal[1])}")
    check.result(f"abstracts {first} and {second}", faults,
                 f"equal line for line ({len(normal[0])} lines) but for the cell name and comments: size, pins, obstructions, supplies")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--def", dest="defs", nargs="*", default=[], help="placed or final DEFs")
    parser.add_argument("--lef", nargs="*", default=[], help="hand-off abstracts; two or more are also compared")
    args = parser.parse_args()

    check = Check()
    try:
        pins = read_map(args.map)
        die = tuple(args.die)
        check_map_order(check, pins)
        for path in args.defs:
            check_def(check, path, pins, die)
        for path in args.lef:
            check_lef(check, path, pins, die)
        for other in args.lef[1:]:
            check_lef_pair(check, args.lef[0], other)
    except (OSError, ValueError) as error:
        print(f"FAIL footprint: {error}")
        return 1
    if not args.defs and not args.lef:
        print("FAIL footprint: no DEF or abstract to check")
        return 1
    print(f"footprint: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
