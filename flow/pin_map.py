#!/usr/bin/env python3
import argparse
import math
import re
import sys

# die of the outline fixed at RTL freeze, in um
DIE_WIDTH = 278.37
DIE_HEIGHT = 232.20
GRID = 0.001

# routing tracks of the pin layers: direction, track offset, pitch, minimum width, minimum area
LAYERS = {
    "M4": ("horizontal", 0.012, 0.048, 0.024, 0.002),
    "M5": ("vertical", 0.012, 0.048, 0.024, 0.002),
    "M6": ("horizontal", 0.016, 0.064, 0.032, 0.0021875),
    "M7": ("vertical", 0.016, 0.064, 0.032, 0.0021875),
}

# Groups in the order of their pins along the edge: west and east from south to
# north, north and south from west to east. Each entry is a port name or bus.
# Handshake and tag bits stand beside their bus.
GROUPS = [
    ("clock", "south", 3.08, 3.08, ("M5",), 1, ["clk"]),
    ("axi", "south", 7.08, 71.31, ("M5", "M7"), 109, [
        "rst_n", "aresetn", "aclk_phase",
        "axi_awvalid", "axi_awready", "axi_awaddr",
        "axi_wvalid", "axi_wready", "axi_wdata", "axi_wstrb",
        "axi_bvalid", "axi_bready", "axi_bresp",
        "axi_arvalid", "axi_arready", "axi_araddr",
        "axi_rvalid", "axi_rready", "axi_rdata", "axi_rresp",
    ]),
    ("scan", "south", 163.81, 242.04, ("M5", "M7"), 17, ["scan_en", "scan_in", "scan_out"]),
    ("pred", "west", 87.08, 145.12, ("M4", "M6"), 269, [
        "pred_valid", "pred_ready", "pred_bank", "pred_cand", "pred_word", "pred_data",
    ]),
    ("source", "north", 148.56, 186.54, ("M5", "M7"), 330, [
        "src_valid", "src_ready", "src_word", "src_data",
        "cmd_valid", "cmd_ready", "cmd_data",
    ]),
    ("result", "east", 87.08, 145.12, ("M4", "M6"), 50, ["res_valid", "res_ready", "res_data"]),
]


def read_ports(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"^module\s+\w+\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"pin_map: no module header in {path}")
    ports = {}
    for declaration in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$", declaration)
        if not match:
            sys.exit(f"pin_map: port declaration not understood: {declaration.strip()}")
        direction, _, high, low, name = match.groups()
        if name in ports:
            sys.exit(f"pin_map: port {name} declared twice")
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports[name] = (direction, width)
    return ports


def on_grid(value):
    return round(round(value / GRID) * GRID, 3)


def nearest_track(position, layer):
    _, offset, pitch, _, _ = LAYERS[layer]
    return on_grid(offset + round((position - offset) / pitch) * pitch)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="top-level RTL whose port list the map covers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="reStructuredText table of the ports for the integration notes")
    args = parser.parse_args()

    ports = read_ports(args.rtl)
    owner = {}
    rows = []
    failed = False
    for group, edge, low, high, layers, expected, order in GROUPS:
        bits = []
        for entry in order:
            if entry not in ports:
                print(f"pin_map: group {group} names {entry}, which the port list does not hold")
                failed = True
                continue
            if entry in owner:
                print(f"pin_map: port {entry} is taken by groups {owner[entry]} and {group}")
                failed = True
            owner[entry] = group
            width = ports[entry][1]
            bits += [entry] if width == 1 else [f"{entry}[{i}]" for i in range(width)]
        if len(bits) != expected:
            print(f"pin_map: group {group} has {len(bits)} pins, the rule gives it {expected}")
            failed = True
        step = (high - low) / len(bits) if bits else 0
        for index, name in enumerate(bits):
            layer = layers[index % len(layers)]
            direction, _, pitch, width, area = LAYERS[layer]
            centre = nearest_track(low + (index + 0.5) * step if len(bits) > 1 else low, layer)
            depth = on_grid(math.ceil(area / width / GRID - 1e-9) * GRID)
            rows.append((name, group, edge, layer, centre, width, depth))

    for name in ports:
        if name not in owner:
            print(f"pin_map: port {name} belongs to no group")
            failed = True
    if failed:
        return 1

    # same-layer neighbours keep one free track between them
    for edge in ("west", "east", "north", "south"):
        for layer in LAYERS:
            centres = sorted(row[4] for row in rows if row[2] == edge and row[3] == layer)
            pitch = LAYERS[layer][2]
            for first, second in zip(centres, centres[1:]):
                if second - first < 2 * pitch - 1e-6:
                    print(f"pin_map: {layer} pins at {first} and {second} um on the {edge} edge leave no free track")
                    failed = True
    if failed:
        return 1

    with open(args.out, "w") as out:
        out.write("# generated by flow/pin_map.py from the port list of the top-level RTL; do not edit\n")
        out.write(f"# die {DIE_WIDTH} x {DIE_HEIGHT} um; centre is along the edge (x on north and south, y on west and east);\n")
        out.write("# width is along the edge and depth into the die, all in um\n")
        out.write("port\tgroup\tedge\tlayer\tcentre\twidth\tdepth\n")
        for name, group, edge, layer, centre, width, depth in rows:
            out.write(f"{name}\t{group}\t{edge}\t{layer}\t{centre:.3f}\t{width:.3f}\t{depth:.3f}\n")
    print(f"pin_map: {len(rows)} pins of {len(ports)} ports written to {args.out}")

    if args.table:
        by_port = {}
        for name, group, edge, layer, centre, width, depth in rows:
            port = name.split("[")[0]
            by_port.setdefault(port, []).append((layer, centre))
        with open(args.table, "w") as table:
            table.write(".. generated by flow/pin_map.py from the pin map; do not edit\n\n")
            table.write(".. list-table:: Signal pins by port, from the pin map\n")
            table.write("   :header-rows: 1\n\n")
            for heading in ("Port", "Pins", "Edge", "Layers (bit 0, bit 1)", "Centre of bit 0 (um)",
                            "Centre of the last bit (um)"):
                table.write(f"   {'*' if heading == 'Port' else ' '} - {heading}\n")
            for port, pins in by_port.items():
                edge = next(row[2] for row in rows if row[0].split("[")[0] == port)
                layers = ", ".join(layer for layer, _ in pins[:2])
                table.write(f"   * - ``{port}``\n     - {len(pins)}\n     - {edge}\n     - {layers}\n")
                table.write(f"     - {pins[0][1]:.3f}\n     - {pins[-1][1]:.3f}\n")
        print(f"pin_map: table of {len(by_port)} ports written to {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
