#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys
from pathlib import Path

GROUPS = ["pred", "src", "cmd", "res", "axi", "aclk_phase", "scan"]
QUANTITIES = {
    "setup": ("setup at the inputs", max),
    "hold": ("hold at the inputs", max),
    "late": ("clock to output, late", max),
    "early": ("clock to output, early", min),
}
LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*([^;]*);|(\}))')


def group_of(port):
    for group in GROUPS:
        if port == group or port.startswith(group + "_"):
            return group
    return None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+\d.eE]+", text)]


def liberty_tree(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    stack = [("root", "", {}, [])]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"{path}: no Liberty syntax at '{text[position:position + 60].strip()}'")
            break
        position = match.end()
        if match.group(1) and match.group(3) == "{":
            stack.append((match.group(1), match.group(2).strip().strip('"'), {}, []))
        elif match.group(1):
            stack[-1][2].setdefault(match.group(1), []).append(match.group(2))
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        else:
            node = stack.pop()
            stack[-1][3].append(node)
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return stack[0][3]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = max(1, min(len(axis) - 1, bisect.bisect_left(axis, point)))
    low, high = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (point - low) / (high - low)


# Each port's arcs at zero slew on the data and clock pins, as in the
# block's own timing without a driving cell; outputs at their own pin
# capacitance plus the external load.
def view_arcs(path, top, load):
    libraries = [node for node in liberty_tree(path) if node[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    templates = {node[1]: node[2] for node in library[3] if node[0] == "lu_table_template"}
    cells = [node for node in library[3] if node[0] == "cell" and node[1] == top]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {top}")

    pins = []
    pending = [cells[0]]
    while pending:
        node = pending.pop()
        for child in node[3]:
            if child[0] == "pin":
                pins.append(child)
            elif child[0] == "bus":
                pending.append(child)

    arcs = {}
    for pin in pins:
        name = pin[1]
        capacitance = float(pin[2].get("capacitance", "0"))
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            if timing[2].get("related_pin") != "clk":
                continue
            for table in timing[3]:
                if table[0] not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                template = templates.get(table[1], {})
                axis = numbers((table[2].get("index_2") or template.get("index_2") or [""])[0])
                first_row = numbers(re.findall(r'"([^"]*)"', table[2]["values"][0])[0])
                if kind in ("setup_rising", "hold_rising"):
                    quantity, value = kind.split("_")[0], first_row[0]
                elif kind == "rising_edge":
                    quantity = "early" if "sdf_cond" in timing[2] else "late"
                    value = interpolate(axis, first_row, capacitance + load) if axis else first_row[0]
                else:
                    continue
                worst = QUANTITIES[quantity][1]
                arcs.setdefault(name, {})[quantity] = worst(arcs.get(name, {}).get(quantity, value), value)
    return arcs


def block_arcs(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup", "hold", "late", "early"]:
        raise ValueError(f"{path}: not a port timing table")
    arcs = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}: unparsed line '{line}'")
        arcs[fields[0]] = {quantity: float(value) for quantity, value in zip(QUANTITIES, fields[2:]) if value}
    return arcs


def output_load(sdc):
    match = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", Path(sdc).read_text(), re.M)
    if not match:
        raise ValueError(f"{sdc}: no set_load on all outputs")
    return float(match.group(1))


def readback(path):
    text = Path(path).read_text()
    match = re.search(r"^readback: (\w+) (\w+) setup (\S+) ps hold (\S+) ps unconstrained (\d+) unmatched (\d+)$",
                      text, re.M)
    if not match:
        raise ValueError(f"{path}: no readback line")
    warnings = [line for line in text.splitlines()
                if re.search(r"WARNING|ERROR", line) and re.search(r"not found|no match|matches nothing|unmatched|is empty", line, re.I)]
    return {"setup": float(match.group(3)), "hold": float(match.group(4)),
            "unconstrained": int(match.group(5)), "unmatched": int(match.group(6)) + len(warnings),
            "warnings": warnings}


def signoff_figures(path):
    if path is None:
        return {}
    if path.endswith(".json"):
        return json.loads(Path(path).read_text())["figures"]
    figures = {}
    for line in Path(path).read_text().splitlines()[1:]:
        _, name, value = line.split(",")
        figures[name] = float(value)
    return figures


def clock_figures(paths):
    rows = []
    for path in sorted(paths):
        text = Path(path).read_text()
        corner = re.search(r"^corner (\w+)", text, re.M)
        for clock, sinks, insertion, limit, skew, skew_limit in re.findall(
                r"^(\w+)\s+sinks\s+(\d+)\s+insertion\s+([\d.]+) ps \(limit (\d+)\)\s+earliest\s+[\d.]+ ps\s+"
                r"skew\s+([\d.]+) ps \(limit (\d+)\)", text, re.M):
            rows.append([corner.group(1) if corner else Path(path).stem, clock, sinks,
                         f"{insertion} ({limit})", f"{skew} ({skew_limit})"])
        if not rows or rows[-1][0] != (corner.group(1) if corner else Path(path).stem):
            raise ValueError(f"{path}: no clock line")
    return rows


def power_straps(lef, top):
    text = Path(lef).read_text()
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{lef}: no MACRO {top}")
    height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", macro.group(1)).group(1))
    rows = []
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN\s+{net}\s*$(.*?)^\s*END\s+{net}\s*$", macro.group(1), re.M | re.S)
        if not pin:
            raise ValueError(f"{lef}: no pin {net}")
        straps = {}
        for layer, body in re.findall(r"LAYER\s+(\w+)\s*;(.*?)(?=LAYER|\bEND\b)", pin.group(1), re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
                left, bottom, right, top_edge = map(float, rect)
                if top_edge - bottom >= height - 0.001:
                    straps.setdefault(layer, []).append((left, right))
        for layer, spans in straps.items():
            spans = sorted(set(spans))
            widths = sorted({round(right - left, 3) for left, right in spans})
            pitches = sorted({round(b[0] - a[0], 3) for a, b in zip(spans, spans[1:])})
            rows.append([net, layer, str(len(spans)), "/".join(f"{w:g}" for w in widths),
                         f"{spans[0][0]:g} to {spans[-1][1]:g}", "/".join(f"{p:g}" for p in pitches)])
    if not rows:
        raise ValueError(f"{lef}: no supply strap over the full height")
    return rows


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder of the readback logs and port timing tables")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--clock-reports", nargs="*", default=[])
    parser.add_argument("--signoff", help="sign-off report.json or runs/signoff.csv")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    sections = []
    figures = signoff_figures(args.signoff)

    # standalone constraints read back
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            result = readback(Path(args.work) / f"readback_{mode}_{corner}.log")
            if result["unconstrained"] or result["unmatched"]:
                failures.append(f"{mode} {corner}: {result['unconstrained']} unconstrained endpoints, "
                                f"{result['unmatched']} unmatched objects {result['warnings'][:3]}")
            signoff = [figures.get(f"{kind}_slack_{mode}_{corner.upper()}_ns") for kind in ("setup", "hold")]
            rows.append([mode, corner.upper(), f"{result['setup']:.1f}", f"{result['hold']:.1f}"]
                        + [f"{value * 1000:.1f}" if value is not None else "not given" for value in signoff]
                        + [str(result["unconstrained"]), str(result["unmatched"])])
    sections.append(("Standalone constraints on the hand-off netlist and SPEF (slack in ps)", simple_table(
        ["mode", "corner", "setup", "hold", "sign-off setup", "sign-off hold", "unconstrained", "unmatched"], rows)))

    # timing views against the block
    rows = []
    for mode in args.modes:
        load = output_load(Path(args.views) / f"{args.top}_{mode}.sdc")
        for corner in args.corners:
            view = view_arcs(Path(args.views) / f"{args.top}_{mode}_{corner}.lib", args.top, load)
            block = block_arcs(Path(args.work) / f"ports_{mode}_{corner}.tsv")
            for port in set(block) - set(view):
                if group_of(port) and block[port]:
                    failures.append(f"{mode} {corner}: {port} has no arcs in the view")
            for group in GROUPS:
                ports = sorted(port for port in block if group_of(port) == group)
                if not ports:
                    failures.append(f"{mode} {corner}: no port of group {group}")
                for quantity, (label, worst) in QUANTITIES.items():
                    pairs = []
                    for port in ports:
                        ours, theirs = block[port].get(quantity), view.get(port, {}).get(quantity)
                        if (ours is None) != (theirs is None):
                            failures.append(f"{mode} {corner}: {port} {label} only in the "
                                            f"{'block' if theirs is None else 'view'}")
                        elif ours is not None:
                            pairs.append((theirs - ours, port, theirs, ours))
                    if not pairs:
                        continue
                    largest = max(pairs, key=lambda pair: abs(pair[0]))
                    if abs(largest[0]) > args.tolerance:
                        failures.append(f"{mode} {corner}: {largest[1]} {label}: view {largest[2]:.1f} ps, "
                                        f"block {largest[3]:.1f} ps")
                    rows.append([mode, corner.upper(), group, quantity, str(len(pairs)),
                                 f"{worst(pair[2] for pair in pairs):.1f}", f"{worst(pair[3] for pair in pairs):.1f}",
                                 f"{largest[0]:+.1f}", largest[1]])
    sections.append((f"Timing views against the block, port by port (ps; worst over the group's ports, and "
                     f"the largest difference of one port's arc, at most {args.tolerance:g})", simple_table(
                         ["mode", "corner", "group", "arc", "ports", "view", "block", "difference", "at"], rows)))

    # clock and power
    if args.clock_reports:
        sections.append(("Clock at the block's clk pin (ps, limit in brackets)", simple_table(
            ["corner", "clock", "sinks", "insertion", "skew"], clock_figures(args.clock_reports))))
    else:
        failures.append("no clock check report was given")
    sections.append(("Supply straps that the LEF gives as pins (um)", simple_table(
        ["net", "layer", "straps", "width", "span of x", "pitch"], power_straps(args.lef, args.top))))
    if "ir_drop_pct" in figures:
        sections.append(("Static IR drop of the block (sign-off)", simple_table(
            ["drop (mV)", "drop (% of supply)", "share of the 3% limit"],
            [[f"{figures['ir_drop_mv']:.2f}", f"{figures['ir_drop_pct']:.2f}",
              f"{figures['ir_drop_pct'] / 3 * 100:.0f}%"]])))

    sources = [f"views and constraints in {args.views}", f"readback and port timing in {args.work}"]
    sources.append(f"sign-off figures from {args.signoff}" if args.signoff else "no sign-off figures given")
    text = [f"Hand-off views of {args.top}: {'; '.join(sources)}.", ""]
    for title, table in sections:
        text += [title, "", table, ""]
    text += [f"FAIL {failure}" for failure in failures]
    text.append(f"handoff views: {len(failures)} failures")
    Path(args.report).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
