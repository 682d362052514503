#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose signal pins are copied")
    parser.add_argument("--out", required=True, help="Tcl file of place_pin commands")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        print(f"pins_from_def: {args.def_file} has no UNITS or PINS section")
        return 1
    scale = float(units.group(1))
    commands = []
    for entry in section.group(2).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or "USE SIGNAL" not in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            print(f"pins_from_def: pin {name.group(1)} has no layer shape or place")
            return 1
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x, y = (int(value) for value in place.groups())
        width = (x1 - x0) / scale
        height = (y1 - y0) / scale
        centre_x = (x + (x0 + x1) / 2) / scale
        centre_y = (y + (y0 + y1) / 2) / scale
        pin = name.group(1).replace("[", "\\[").replace("]", "\\]")
        commands.append(f"place_pin -pin_name {pin} -layer {layer.group(1)} "
                        f"-location {{{centre_x:.4f} {centre_y:.4f}}} -pin_size {{{width:.4f} {height:.4f}}}")
    if len(commands) != int(section.group(1)) - 2:
        print(f"pins_from_def: {len(commands)} signal pins of {section.group(1)}")
    with open(args.out, "w") as out:
        out.write("\n".join(commands) + "\n")
    print(f"pins_from_def: {len(commands)} pins from {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
