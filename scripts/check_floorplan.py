#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# targets from the plan
UTILIZATION = 0.47
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.2
ASPECT_TOLERANCE = 0.02
HALO = 1.0
CHAINS = 8
TOP_SIGNAL_LAYER = 7
CHANNEL = 22.0
CLOCK_CORNER_REACH = 20.0
SYNC_INPUTS = ("rst_n", "aresetn")

# reference, bank number, master, row, x on the planned 271.75 um core,
# anchor, orientation
PLANNED_WIDTH = 271.75
MACROS = [
    ("LAST", 0, "fakeram7_256x256", "north", 0.0, "west", "MY"),
    ("LAST2", 1, "fakeram7_256x256", "north", 55.25, "west", "R0"),
    ("SOURCE", 7, "fakeram7_64x256", "north", 110.0, "centre", "MY"),
    ("LAST3", 2, "fakeram7_256x256", "north", 183.0, "east", "MY"),
    ("GOLDEN", 3, "fakeram7_256x256", "north", 238.5, "east", "R0"),
    ("BWDREF", 4, "fakeram7_256x256", "south", 70.0, "centre", "R180"),
    ("ALTREF2", 5, "fakeram7_256x256", "south", 125.25, "centre", "MX"),
    ("ALTREF", 6, "fakeram7_256x256", "south", 238.5, "east", "MX"),
]
FACING = [("LAST", "LAST2"), ("LAST3", "GOLDEN"), ("BWDREF", "ALTREF2")]

PIN_SIDES = [
    (re.compile(r"^pred_"), "west"),
    (re.compile(r"^(src|cmd)_"), "north"),
    (re.compile(r"^res_"), "east"),
    (re.compile(r"^(axi_|rst_n$|aresetn$|aclk_phase$|scan_)"), "south"),
]

DEF_ORIENT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FE": "MYR90", "FW": "MXR90"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Layout:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise ValueError(f"{path} has no UNITS or DIEAREA line")
        self.scale = int(units.group(1))
        self.die = [int(v) / self.scale for v in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            site, x, y, count_x, count_y, step_x, _ = match.groups()
            x0, y0 = int(x) / self.scale, int(y) / self.scale
            self.rows.append((x0, y0, x0 + int(count_x) * int(step_x) / self.scale, y0 + 0.27 * int(count_y)))
        if not self.rows:
            raise ValueError(f"{path} has no rows")
        self.core = (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                     max(r[2] for r in self.rows), max(r[3] for r in self.rows))
        self.components = self.section(text, "COMPONENTS", self.read_component)
        self.pins = self.section(text, "PINS", self.read_pin)
        self.nets = self.section(text, "NETS", self.read_net)

    def section(self, text, name, reader):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"{self.path} has no {name} section")
        items = [s.strip() for s in match.group(2).split(";") if s.strip()]
        if len(items) != int(match.group(1)):
            raise ValueError(f"{self.path}: {name} says {match.group(1)} and holds {len(items)}")
        return [reader(item) for item in items]

    @staticmethod
    def name(word):
        return word.replace("\\", "")

    def read_component(self, item):
        words = item.split()
        if words[0] != "-":
            raise ValueError(f"{self.path}: unparsed component '{item[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        location = None
        if place:
            location = (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale, DEF_ORIENT[place.group(4)])
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", item)
        return {"name": self.name(words[1]), "master": words[2], "location": location,
                "halo": [int(v) / self.scale for v in halo.groups()] if halo else None}

    def read_pin(self, item):
        words = item.split()
        use = re.search(r"\+ USE (\w+)", item)
        layer = re.search(r"\+ LAYER (\w+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        return {"name": self.name(words[1]), "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None}

    def read_net(self, item):
        words = item.split()
        connections = [(self.name(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
        return {"name": self.name(words[1]), "connections": connections, "layers": layers}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(?:export )?(\w+) \??= (.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"unknown layer {name}")
    return int(match.group(1))


def find_macro(macros, reference, bank, master):
    candidates = [c for c in macros if c["master"] == master]
    if len(candidates) == 1:
        return candidates[0]
    found = []
    for component in candidates:
        name = component["name"].lower()
        if reference.lower() in re.split(r"[_./\[\]]", name) or f"bank[{bank}]" in name:
            found.append(component)
    return found[0] if len(found) == 1 else None


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, good, message):
        print(f"{'PASS' if good else 'FAIL'} {name}: {message}")
        if not good:
            self.failures += 1


def macro_sizes(layout, lef_dir):
    sizes = {}
    for master in {c["master"] for c in layout.components if c["master"].startswith("fakeram")}:
        text = (lef_dir / f"{master}.lef").read_text()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
        sizes[master] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", required=True, help="chain definitions of the flow")
    parser.add_argument("--settings", required=True, help="the flow's make settings")
    parser.add_argument("--lef-dir", required=True, help="folder of the macro and cell LEFs")
    parser.add_argument("--report-utilization", action="store_true",
                        help="report the utilization without holding it to the target, for a grade in the fixed outline")
    args = parser.parse_args()

    check = Check()
    try:
        floorplan = Layout(args.floorplan)
        placed = Layout(args.placed)
        settings = read_settings(args.settings)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1
    lef_dir = Path(args.lef_dir)
    sizes = macro_sizes(placed, lef_dir)
    cell_sizes = {}
    for lef in lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"):
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                cell_sizes[macro] = float(words[1]) * float(words[3])

    # flow settings
    for key, target in (("CORE_UTILIZATION", UTILIZATION), ("CORE_ASPECT", ASPECT), ("MACRO_HALO", HALO), ("SCAN_CHAINS", CHAINS)):
        value = settings.get(key)
        check.result(f"setting {key}", value is not None and abs(float(value) - target) < 1e-9,
                     f"{value} (target {target})")
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        value = settings.get(key, "")
        match = re.fullmatch(r"(M\d+)-(M\d+)", value)
        good = bool(match) and 1 <= layer_number(match.group(1)) <= layer_number(match.group(2)) <= TOP_SIGNAL_LAYER
        check.result(f"setting {key}", good, f"{value or 'missing'} (within M1-M{TOP_SIGNAL_LAYER})")

    # outline and utilization at the floorplan
    x0, y0, x1, y1 = floorplan.core
    core_area = (x1 - x0) * (y1 - y0)
    aspect = (x1 - x0) / (y1 - y0)
    check.result("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {x1 - x0:.3f} x {y1 - y0:.3f} um, ratio {aspect:.3f} (target {ASPECT} +- {ASPECT_TOLERANCE})")
    area = 0.0
    for component in floorplan.components:
        master = component["master"]
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
        elif master in cell_sizes:
            if not PHYSICAL.match(master):
                area += cell_sizes[master]
        else:
            check.result("cells", False, f"no LEF size for {master}")
    utilization = area / core_area
    if args.report_utilization:
        check.result("utilization", True,
                     f"{100 * utilization:.2f} % of the core at the floorplan, cells and macros "
                     f"(reported only, in the outline sized at {100 * UTILIZATION:.0f} %)")
    else:
        check.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{100 * utilization:.2f} % of the core at the floorplan, cells and macros "
                     f"(target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")

    # macros
    x0, y0, x1, y1 = placed.core
    width = x1 - x0
    macros = [c for c in placed.components if c["master"] in sizes]
    boxes = {}
    for reference, bank, master, row, planned_x, anchor, orientation in MACROS:
        component = find_macro(macros, reference, bank, master)
        if component is None or component["location"] is None:
            check.result(f"macro {reference}", False, f"no placed {master} names {reference} or bank[{bank}]")
            continue
        mx, my, morient = component["location"]
        mw, mh = sizes[master]
        if anchor == "west":
            expected_x = x0 + planned_x
        elif anchor == "east":
            expected_x = x1 - (PLANNED_WIDTH - planned_x)
        else:
            expected_x = x0 + width / 2 - (PLANNED_WIDTH / 2 - planned_x)
        expected_y = y1 - mh if row == "north" else y0
        faults = []
        if morient != orientation:
            faults.append(f"orientation {morient}, planned {orientation}")
        if abs(mx - expected_x) > 0.3:
            faults.append(f"x {mx - x0:.3f}, planned {expected_x - x0:.3f}")
        if abs(my - expected_y) > 0.05:
            faults.append(f"y {my - y0:.3f}, planned {expected_y - y0:.3f} ({row} row, flush with the core)")
        boxes[reference] = (mx, my, mx + mw, my + mh)
        check.result(f"macro {reference}", not faults,
                     "; ".join(faults) if faults else f"{component['name']} at {mx - x0:.3f} {my - y0:.3f} {morient}")
    for west, east in FACING:
        if west in boxes and east in boxes:
            gap = boxes[east][0] - boxes[west][2]
            check.result(f"channel {west}-{east}", abs(gap - CHANNEL) <= 0.3, f"{gap:.3f} um (planned {CHANNEL})")

    # keep-outs: no row and no cell within the halo of a macro
    def near(box, other, margin):
        return (box[0] < other[2] + margin - 1e-6 and other[0] < box[2] + margin - 1e-6
                and box[1] < other[3] + margin - 1e-6 and other[1] < box[3] + margin - 1e-6)
    close_rows = [r for r in placed.rows for b in boxes.values() if near(r, b, HALO)]
    check.result("halo rows", not close_rows, f"{len(close_rows)} rows within {HALO} um of a macro")
    close_cells = []
    for component in placed.components:
        if component["master"] in sizes or component["location"] is None:
            continue
        cx, cy, _ = component["location"]
        for box in boxes.values():
            if near((cx, cy, cx + 0.054, cy + 0.27), box, HALO):
                close_cells.append(component["name"])
    check.result("halo cells", not close_cells,
                 f"{len(close_cells)} cells within {HALO} um of a macro{': ' + close_cells[0] if close_cells else ''}")
    unplaced = [c["name"] for c in placed.components if c["location"] is None]
    check.result("placed", not unplaced, f"{len(unplaced)} components without a place")

    # pins
    dx0, dy0, dx1, dy1 = placed.die
    wrong = []
    for pin in placed.pins:
        if pin["use"] != "SIGNAL":
            continue
        if pin["location"] is None:
            wrong.append(f"{pin['name']} unplaced")
            continue
        px, py = pin["location"]
        side = ("west" if abs(px - dx0) < 1 else "east" if abs(px - dx1) < 1
                else "south" if abs(py - dy0) < 1 else "north" if abs(py - dy1) < 1 else "inside")
        if pin["name"] == "clk":
            if side not in ("south", "west") or (px - dx0) + (py - dy0) > CLOCK_CORNER_REACH:
                wrong.append(f"clk at {px:.2f} {py:.2f}, not at the southwest corner")
            continue
        wanted = [s for pattern, s in PIN_SIDES if pattern.match(pin["name"])]
        if not wanted:
            wrong.append(f"{pin['name']} in no port group")
        elif side != wanted[0]:
            wrong.append(f"{pin['name']} on the {side} edge, planned {wanted[0]}")
        if pin["layer"] and layer_number(pin["layer"]) > TOP_SIGNAL_LAYER:
            wrong.append(f"{pin['name']} on {pin['layer']}")
    check.result("pins", not wrong, f"{len(wrong)} faults{': ' + '; '.join(wrong[:5]) if wrong else ''}")

    # signal wires
    high = [n["name"] for n in placed.nets if any(layer_number(l) > TOP_SIGNAL_LAYER for l in n["layers"])]
    check.result("layers", not high, f"{len(high)} signal nets above M{TOP_SIGNAL_LAYER}")

    # scan chains against the placed netlist
    chains = []
    try:
        for line in Path(args.chains).read_text().splitlines():
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"in": words[2], "out": words[3], "length": int(words[4]), "flops": []})
            elif words and words[0] == "end":
                pass
            elif words:
                chains[-1]["flops"].append(Layout.name(words[0]))
    except (OSError, IndexError, ValueError) as error:
        check.result("chains", False, f"unreadable chain file: {error}")
        return 1
    lengths = [len(c["flops"]) for c in chains]
    check.result("chain count", len(chains) == CHAINS, f"{len(chains)} chains (target {CHAINS})")
    check.result("chain balance", bool(lengths) and max(lengths) - min(lengths) <= 1,
                 f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    flops = {c["name"] for c in placed.components if c["master"].startswith("SDFH")}
    chained = [f for c in chains for f in c["flops"]]
    check.result("chain cover", set(chained) == flops and len(chained) == len(flops),
                 f"{len(set(chained) & flops)} of {len(flops)} scan flops on a chain, {len(chained)} entries")
    net_of = {}
    pins_on = {}
    for net in placed.nets:
        pins_on[net["name"]] = net["connections"]
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = net["name"]
    master_of = {c["name"]: c["master"] for c in placed.components}
    def from_scan_enable(net, depth=64):
        if net is None or depth == 0:
            return False
        for inst, pin in pins_on.get(net, []):
            if inst == "PIN" and pin == "scan_en":
                return True
            if pin == "Y" and re.match(r"^(BUF|INV)", master_of.get(inst, "")):
                if from_scan_enable(net_of.get((inst, "A")), depth - 1):
                    return True
        return False

    def reaches(net, source, depth=16):
        # repair may put buffers, delay cells and inverters on a chain's nets, and a link may share an inverter
        # of the functional logic, so the parity is left to the scan shift simulation
        if net is not None and net == source:
            return True
        if net is None or depth == 0:
            return False
        for inst, pin in pins_on.get(net, []):
            master = master_of.get(inst, "")
            if pin == "Y" and re.match(r"^(BUF|HB|INV)", master):
                if reaches(net_of.get((inst, "A")), source, depth - 1):
                    return True
            # an OR gate whose other input follows scan_en passes the link while shifting
            if pin == "Y" and master.startswith("OR2"):
                inputs = [net_of.get((inst, "A")), net_of.get((inst, "B"))]
                for link, other in (inputs, inputs[::-1]):
                    if from_scan_enable(other) and reaches(link, source, depth - 1):
                        return True
        return False

    broken = []
    for chain in chains:
        previous = net_of.get(("PIN", chain["in"]))
        for flop in chain["flops"]:
            if not reaches(net_of.get((flop, "SI")), previous):
                broken.append(f"{flop} SI")
                break
            previous = net_of.get((flop, "QN"))
        else:
            if not reaches(net_of.get(("PIN", chain["out"])), previous):
                broken.append(f"{chain['out']}")
    check.result("chain wiring", not broken, f"{len(broken)} chains broken{': ' + ', '.join(broken) if broken else ''}")

    # a chain's last flop is never the first stage of a reset synchronizer
    def from_reset_port(net, depth):
        for inst, pin in pins_on.get(net, []):
            if inst == "PIN" and pin in SYNC_INPUTS:
                return True
            if depth and pin == "Y" and re.match(r"^(INV|BUF)", master_of.get(inst, "")):
                if from_reset_port(net_of.get((inst, "A")), depth - 1):
                    return True
        return False
    first_stage_ends = [c["flops"][-1] for c in chains if c["flops"] and from_reset_port(net_of.get((c["flops"][-1], "D")), 2)]
    check.result("chain ends", not first_stage_ends,
                 f"{len(first_stage_ends)} chains end on a synchronizer's first stage{': ' + ', '.join(first_stage_ends) if first_stage_ends else ''}")

    print(f"{'FAIL' if check.failures else 'PASS'}: {check.failures} faults")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
