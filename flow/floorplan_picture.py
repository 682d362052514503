import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

REFERENCES = ["LAST", "LAST2", "LAST3", "GOLDEN", "BWDREF", "ALTREF2", "ALTREF"]

# first match wins, so the pipes come ahead of the rest of the lane
UNITS = [
    ("prediction load path", 0x1F77B4, r"prediction_path\."),
    ("source load path", 0x17BECF, r"source_path\."),
    ("bank channels", 0x9EC9E2, r"(prediction_bank\[\d\]\.bank|source_bank)\."),
    ("command queue", 0xFFBB78, r"command_queue\."),
    ("sequencer", 0xFF7F0E, r"(sequencer|weights)\."),
    ("crossbar", 0xD62728, r"crossbar\."),
    ("shared blend stage", 0xE377C2, r"lane\.(?!pipe\[)"),
    ("pipe 0", 0x2CA02C, r"lane\.pipe\[0\]\."),
    ("pipe 1", 0xA6D854, r"lane\.pipe\[1\]\."),
    ("rate unit", 0x9467BD, r"rate\."),
    ("selector and result queue", 0x8C564B, r"(select|result_queue)\."),
    ("configuration registers", 0xBCBD22, r"config_registers\.(?!slave\.)"),
    ("AXI slave, clock generator", 0x1B4F4F, r"(config_registers\.slave|clkgen)\."),
]

# cells that belong to no unit, by the names that the flow gives them, and whether they are drawn
NO_UNIT = [
    ("tap cells", r"(TAP_|PHY_EDGE_)", False),
    ("fill cells", r"FILLER_", False),
    ("clock tree", r"(clkbuf_|clkload|macro_clock_buffer_)", True),
    ("port buffers", r"(input|output)\d+$", True),
    ("repair buffers", r"(rebuffer|load_slew|split|wire|max_length|hold|eco_hold_)\d+$", True),
]

NO_UNIT_COLOUR = 0xC8C8C8
MACRO_COLOUR = 0xEDEDED
OUTLINE_COLOUR = 0x303030
CORE_COLOUR = 0x909090
TEXT_COLOUR = "#202020"


def read_lefs(paths):
    sizes = {}
    blocks = set()
    outputs = defaultdict(set)
    macro = None
    site = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    site = None
                    pin = None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                    macro = None
                    site = None
                elif words[0] == "SIZE" and (macro or site):
                    sizes[macro or site] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
    return sizes, blocks, outputs


def def_statements(path, section):
    inside = False
    statement = ""
    with open(path) as design:
        for line in design:
            if not inside:
                inside = line.startswith(section + " ")
                if inside:
                    yield line.split()
                continue
            if line.startswith("END " + section):
                return
            statement += line
            if statement.rstrip().endswith(";"):
                yield statement.split()
                statement = ""


def read_def(path):
    header = {}
    rows = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                header["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                header["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                             int(words[11]), int(words[12])))
            elif words[0] == "COMPONENTS":
                break

    components = []
    placement = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    statements = def_statements(path, "COMPONENTS")
    expected = int(next(statements)[1])
    for words in statements:
        found = placement.search(" ".join(words))
        if words[0] != "-" or not found:
            sys.exit(f"floorplan_picture: unplaced or unparsed component: {' '.join(words)[:120]}")
        components.append((words[1].replace("\\", ""), words[2], int(found.group(2)), int(found.group(3)),
                           found.group(4)))
    if len(components) != expected:
        sys.exit(f"floorplan_picture: read {len(components)} components of {expected}")
    return header, rows, components


def read_nets(path, outputs, masters):
    fanin = defaultdict(set)
    fanout = defaultdict(set)
    for words in def_statements(path, "NETS"):
        if words[0] != "-":
            continue
        end = words.index("+") if "+" in words else len(words)
        drivers = []
        loads = []
        for i in range(2, end - 3):
            if words[i] != "(" or words[i + 3] != ")" or words[i + 1] in ("PIN", "*"):
                continue
            cell = words[i + 1].replace("\\", "")
            if cell not in masters:
                sys.exit(f"floorplan_picture: net {words[1]} names an unknown component {cell}")
            if words[i + 2] in outputs[masters[cell]]:
                drivers.append(cell)
            else:
                loads.append(cell)
        for load in loads:
            fanin[load].update(drivers)
        for driver in drivers:
            fanout[driver].update(loads)
    return fanin, fanout


def nearest_unit(cell, neighbours, unit_of, transparent):
    found = Counter()
    visited = {cell}
    frontier = [cell]
    while frontier:
        following = []
        for current in frontier:
            for other in neighbours.get(current, ()):
                if other in visited:
                    continue
                visited.add(other)
                if other in unit_of:
                    found[unit_of[other]] += 1
                elif other in transparent:
                    following.append(other)
        frontier = following
    if not found:
        return None
    return max(found, key=lambda unit: (found[unit], -unit))


def text(shapes, string, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--max-unassigned", type=float, default=2.0,
                        help="percent of the logic cells that may match no unit")
    args = parser.parse_args()

    sizes, blocks, outputs = read_lefs(args.lef)
    header, rows, components = read_def(args.design)
    units = header["units"]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    unit_layers = [layout.layer(index + 10, 0) for index in range(len(UNITS))]
    no_unit_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    core_layer = layout.layer(3, 0)
    die_layer = layout.layer(4, 0)
    text_layer = layout.layer(5, 0)

    # cells by unit
    unit_patterns = [re.compile(pattern) for _, _, pattern in UNITS]
    no_unit_patterns = [re.compile(pattern) for _, pattern, _ in NO_UNIT]
    unit_count = [0] * len(UNITS)
    no_unit_count = [0] * len(NO_UNIT)
    unassigned = []
    unit_of = {}
    transparent = set()
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"floorplan_picture: no LEF size for {master} ({name})")
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)

        unit = next((index for index, pattern in enumerate(unit_patterns) if pattern.match(name)), None)
        if unit is not None:
            unit_of[name] = unit

        if master in blocks:
            macros.append((name, box))
            continue

        if unit is not None:
            unit_count[unit] += 1
            top.shapes(unit_layers[unit]).insert(box)
            continue

        kind = next((index for index, pattern in enumerate(no_unit_patterns) if pattern.match(name)), None)
        if kind is not None:
            no_unit_count[kind] += 1
            transparent.add(name)
            if NO_UNIT[kind][2]:
                top.shapes(no_unit_layer).insert(box)
        else:
            unassigned.append((name, box))

    # top-level cells by their connections
    # synthesis leaves the inverters on flop QN outputs and some glue between units at the top level.
    # such a cell takes the unit that drives it, else that of its loads, looking through buffers and
    # other top-level cells. the unit with the most cells wins, and a tie goes to the one listed first.
    by_connection = 0
    if unassigned:
        masters = {name: master for name, master, *_ in components}
        fanin, fanout = read_nets(args.design, outputs, masters)
        transparent.update(name for name, _ in unassigned)
        leftover = []
        for name, box in unassigned:
            unit = nearest_unit(name, fanin, unit_of, transparent)
            if unit is None:
                unit = nearest_unit(name, fanout, unit_of, transparent)
            if unit is None:
                leftover.append(name)
                top.shapes(no_unit_layer).insert(box)
                continue
            by_connection += 1
            unit_count[unit] += 1
            top.shapes(unit_layers[unit]).insert(box)
        unassigned = leftover

    logic_cells = sum(unit_count) + len(unassigned)
    print(f"{'unit':<28}{'cells':>8}")
    for (unit, _, _), count in zip(UNITS, unit_count):
        print(f"{unit:<28}{count:>8}")
    for (kind, _, _), count in zip(NO_UNIT, no_unit_count):
        print(f"{'no unit, ' + kind:<28}{count:>8}")
    print(f"{'unassigned':<28}{len(unassigned):>8}")
    print(f"{'macros':<28}{len(macros):>8}")
    share = 100.0 * len(unassigned) / max(logic_cells, 1)
    print(f"floorplan_picture: {sum(unit_count)} of {logic_cells} logic cells have a unit, "
          f"{by_connection} of them by connection, and {len(unassigned)} ({share:.2f}%) have none")
    shown = sorted({re.sub(r"\d+", "N", name.split(".")[0]) for name in unassigned})
    if shown:
        print("floorplan_picture: unassigned names look like " + ", ".join(shown[:10]))
    if share > args.max_unassigned:
        sys.exit(f"floorplan_picture: {share:.2f}% of the logic cells match no unit, "
                 f"more than {args.max_unassigned}%")

    # outlines and macros by reference
    die = db.Box(*header["die"])
    top.shapes(die_layer).insert(die)
    core = db.Box()
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_width, site_height = (round(value * units) for value in sizes[site])
        core += db.Box(x, y, x + max(count_x - 1, 0) * step_x + site_width,
                       y + max(count_y - 1, 0) * step_y + site_height)
    top.shapes(core_layer).insert(core)

    for name, box in macros:
        bank = re.match(r"prediction_bank\[(\d)\]\.", name)
        if bank:
            title, subtitle = REFERENCES[int(bank.group(1))], f"bank {bank.group(1)}"
        elif name.startswith("source_bank."):
            title, subtitle = "SOURCE", None
        else:
            sys.exit(f"floorplan_picture: macro {name} is neither a prediction bank nor the source bank")
        top.shapes(macro_layer).insert(box)
        centre = box.center().to_dtype(layout.dbu)
        text(top.shapes(text_layer), title, centre.x, centre.y + 3.5, 5.4, db.HAlign.HAlignCenter)
        if subtitle:
            text(top.shapes(text_layer), subtitle, centre.x, centre.y - 4.0, 4.4, db.HAlign.HAlignCenter)

    # legend
    die_um = die.to_dtype(layout.dbu)
    legend_x = die_um.right + 8.0
    label_x = legend_x + 7.5
    pitch = 8.5
    size = 4.6
    entries = [([unit], layer) for (unit, _, _), layer in zip(UNITS, unit_layers)]
    entries.append((["port and repair buffers", "and top-level glue"], no_unit_layer))
    lines = [line for label, _ in entries for line in label] + ["tap and fill cells not drawn"]
    y = die_um.center().y + pitch * (len(lines) - 1) / 2
    for label, layer in entries:
        top.shapes(layer).insert(db.DBox(legend_x, y - 2.5, legend_x + 5.0, y + 2.5))
        for line in label:
            text(top.shapes(text_layer), line, label_x, y, size)
            y -= pitch
    text(top.shapes(text_layer), lines[-1], legend_x, y, size)

    # image
    # The width of a label is estimated at 0.8 of the text size per character,
    # which is what the view's sans-serif font takes.
    legend_right = label_x + 0.8 * size * max(len(line) for line in lines)
    canvas = db.DBox(die_um.left - 3.0, die_um.bottom - 3.0, legend_right + 4.0, die_um.top + 3.0)
    height = round(args.width * canvas.height() / canvas.width())
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", TEXT_COLOUR)
    view.show_layout(layout, False)
    view.clear_layers()

    # layer, fill, frame, dither pattern (0 solid, 1 hollow), frame width
    styles = [(no_unit_layer, NO_UNIT_COLOUR, NO_UNIT_COLOUR, 0, 0)]
    styles += [(layer, colour, colour, 0, 0) for layer, (_, colour, _) in zip(unit_layers, UNITS)]
    styles += [(macro_layer, MACRO_COLOUR, OUTLINE_COLOUR, 0, 2),
               (core_layer, CORE_COLOUR, CORE_COLOUR, 1, 1),
               (die_layer, OUTLINE_COLOUR, OUTLINE_COLOUR, 1, 2),
               (text_layer, OUTLINE_COLOUR, OUTLINE_COLOUR, 1, 0)]
    for layer, fill, frame, pattern, width in styles:
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, canvas, False)
    print(f"floorplan_picture: wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
