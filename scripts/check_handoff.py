#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# corner conditions of the timing views, as volts and degrees
CORNERS = {"ss": (0.63, 100.0), "ff": (0.77, 0.0)}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIZE_TOLERANCE = 0.0005


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, good, message):
        print(f"{'PASS' if good else 'FAIL'} {name}: {message}")
        if not good:
            self.failures += 1

    def ports(self, name, expected, found):
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        turned = sorted(p for p in set(expected) & set(found) if expected[p] != found[p])
        faults = [f"missing {', '.join(missing[:5])}" if missing else "",
                  f"not in the RTL {', '.join(extra[:5])}" if extra else "",
                  f"wrong direction {', '.join(turned[:5])}" if turned else ""]
        faults = [f for f in faults if f]
        self.result(name, not faults,
                    "; ".join(faults) if faults else f"{len(found)} ports, each with its direction")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{i}]" for i in range(low, high + 1)]


def rtl_ports(path, top):
    text = re.sub(r"//.*", "", Path(path).read_text())
    header = re.search(rf"\bmodule\s+{top}\b(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"{path} has no module {top}")
    ports = {}
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*",
                             declaration)
        if not match:
            raise ValueError(f"{path}: port '{declaration.strip()}' is not a plain declaration")
        direction, msb, lsb, name = match.groups()
        for bit in expand(name, msb, lsb):
            ports[bit] = direction
    return ports


def netlist_ports(path, top):
    text = Path(path).read_text()
    body = re.search(rf"^module\s+{top}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path} has no module {top}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w\\\[\]$.]+)\s*;", body.group(1), re.M):
        for bit in expand(name, msb or None, lsb or None):
            ports[bit] = direction
    return ports


def read_lef(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    block = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        rectangles = [tuple(float(v) for v in r) for r in
                      re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin)]
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "rectangles": rectangles}
    return {"size": tuple(float(v) for v in size.groups()) if size else None,
            "class": block.group(1) if block else None, "pins": pins}


# each group as its kind, name, own attributes and the kind of its parent
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stack = []
    for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);", text):
        if token.group(1):
            stack.append([token.group(1), token.group(2).strip().strip('"'), {}])
        elif token.group(0) == "}":
            kind, name, attributes = stack.pop()
            yield kind, name, attributes, stack[-1][0] if stack else None
        elif stack:
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')


def read_liberty(path):
    library = {"name": None, "cells": [], "pins": {}, "voltage": None, "temperature": None}
    for kind, name, attributes, parent in liberty_groups(Path(path).read_text()):
        if kind == "library":
            library["name"] = name
            library["voltage"] = float(attributes.get("nom_voltage", "nan"))
            library["temperature"] = float(attributes.get("nom_temperature", "nan"))
        elif kind == "cell":
            library["cells"].append(name)
        elif kind == "pin" and parent in ("cell", "bus"):
            library["pins"][name] = attributes.get("direction")
    return library


def check_lef(check, path, top, ports, die):
    lef = read_lef(path, top)
    check.result("lef class", lef["class"] == "BLOCK", f"MACRO {top} is CLASS {lef['class']}")
    size = lef["size"]
    check.result("lef size", size is not None and all(abs(a - b) < SIZE_TOLERANCE for a, b in zip(size, die)),
                 f"SIZE {size[0]} BY {size[1]} against a die of {die[0]} x {die[1]} um" if size else "no SIZE")
    signals = {n: p["direction"] for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    check.ports("lef pins", ports, signals)
    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply)
        check.result(f"lef {supply}", pin is not None and pin["use"] == use and pin["rectangles"],
                     f"USE {pin['use']} with {len(pin['rectangles'])} shapes" if pin else "missing")
    outside = [n for n, p in lef["pins"].items()
               if not p["rectangles"] or any(r[0] < 0 or r[1] < 0 or r[2] > die[0] + SIZE_TOLERANCE
                                             or r[3] > die[1] + SIZE_TOLERANCE for r in p["rectangles"])]
    check.result("lef shapes", not outside,
                 f"without a shape or outside the die: {', '.join(outside[:5])}" if outside
                 else "every pin has shapes within the die")


def check_liberty(check, path, top, ports):
    library = read_liberty(path)
    corner = (library["name"] or "").rpartition("_")[2]
    label = f"liberty {library['name'] or path}"
    check.result(f"{label} cell", library["cells"] == [top], f"cells {', '.join(library['cells']) or 'none'}")
    conditions = CORNERS.get(corner)
    check.result(f"{label} corner", conditions == (library["voltage"], library["temperature"]),
                 f"library {library['name']} at {library['voltage']} V and {library['temperature']} C"
                 + (f", {conditions[0]} V and {conditions[1]} C expected" if conditions else ", no such corner"))
    check.ports(f"{label} pins", ports, library["pins"])
    return library["name"]


def check_gds(check, path, top, die):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    check.result("gds top", names == [top], f"top cells {', '.join(names)}")
    if names == [top]:
        box = layout.top_cell().dbbox()
        inside = box.left >= 0 and box.bottom >= 0 and box.right <= die[0] + SIZE_TOLERANCE \
            and box.top <= die[1] + SIZE_TOLERANCE
        check.result("gds extent", inside, f"{box.width():.3f} x {box.height():.3f} um from ({box.left}, {box.bottom})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file that holds the top module")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds")
    args = parser.parse_args()

    check = Check()
    ports = rtl_ports(args.rtl, args.top)
    check.ports("netlist ports", ports, netlist_ports(args.netlist, args.top))
    check_lef(check, args.lef, args.top, ports, args.die)
    corners = [check_liberty(check, path, args.top, ports) for path in args.liberty]
    check.result("liberty corners", len(set(corners)) == len(corners), f"libraries {', '.join(map(str, corners))}")
    if args.gds:
        check_gds(check, args.gds, args.top, args.die)

    print(f"handoff: {check.failures} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
