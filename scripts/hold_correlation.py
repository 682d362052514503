#!/usr/bin/env python3
import argparse
import math
import re
import statistics
import sys
from pathlib import Path

FLOW_COLUMNS = ["endpoint", "startpoint", "start_is_port", "slack", "capture_clock", "launch_clock", "launch_pin",
                "crpr", "library_hold", "uncertainty", "launch_delay", "hold_cells", "other_cells", "wire"]
CLASSES = ["scan", "SRAM", "port", "register"]
PORT_GROUPS = [
    ("pred_*", re.compile(r"pred_")),
    ("src_*", re.compile(r"src_")),
    ("cmd_*", re.compile(r"cmd_")),
    ("res_ready", re.compile(r"res_ready$")),
    ("axi_*, aclk_phase, resets", re.compile(r"(axi_|aclk_phase$|rst_n$|aresetn$)")),
    ("scan_*", re.compile(r"scan_")),
]


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_masters(def_path):
    masters = {}
    declared = None
    inside = False
    try:
        handle = open(def_path)
    except OSError as error:
        raise CheckError(str(error))
    with handle:
        for line in handle:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.strip().startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[unescape(match.group(1))] = match.group(2)
    if declared is None or len(masters) != declared:
        raise CheckError(f"{def_path}: read {len(masters)} components of {declared}")
    return masters


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{text}' is not a finite number")
    return value


def read_flow(path):
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(str(error))
    if not lines or lines[0].split("\t") != FLOW_COLUMNS:
        raise CheckError(f"{path}: unexpected header")
    for index, line in enumerate(lines[1:], start=2):
        where = f"{path}:{index}"
        fields = line.split("\t")
        if len(fields) != len(FLOW_COLUMNS) or fields[2] not in ("0", "1"):
            raise CheckError(f"{where}: unparsed line")
        row = {"endpoint": fields[0], "startpoint": fields[1], "start_is_port": fields[2] == "1",
               "slack": number(fields[3], where), "decomposed": fields[4] != "-"}
        if row["decomposed"]:
            for name, text in zip(FLOW_COLUMNS[4:], fields[4:]):
                row[name] = text if name == "launch_pin" else number(text, where)
            total = (row["launch_clock"] + row["launch_delay"] + row["hold_cells"] + row["other_cells"] + row["wire"]
                     - row["capture_clock"] - row["crpr"] - row["library_hold"] - row["uncertainty"])
            if abs(total - row["slack"]) > 0.05:
                raise CheckError(f"{where}: the delays add to {total:.3f} ps, the slack is {row['slack']:.3f} ps")
        elif set(fields[5:]) != {"-"}:
            raise CheckError(f"{where}: unparsed line")
        if row["endpoint"] in rows:
            raise CheckError(f"{where}: {row['endpoint']} listed twice")
        rows[row["endpoint"]] = row
    return rows


# slack, reference and sink lines alone, in ns
def read_signoff(path):
    slacks = {}
    references = {}
    sinks = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(str(error))
    with handle:
        for index, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{index}"
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("min", "max") or fields[3] not in ("0", "1") or not fields[5]:
                    raise CheckError(f"{where}: unparsed slack line")
                slack = number(fields[4], where) * 1000
                if fields[1] != "min" or fields[2] not in ("hold", "output hold"):
                    continue
                if fields[5] in slacks:
                    raise CheckError(f"{where}: {fields[5]} has a second hold slack")
                slacks[fields[5]] = slack
            elif kind in ("reference", "sink"):
                if len(fields) != 4 or not fields[1] or not fields[2]:
                    raise CheckError(f"{where}: unparsed {kind} line")
                arrival = number(fields[3], where) * 1000
                if kind == "reference":
                    references[fields[1]] = (fields[2], arrival)
                else:
                    sinks[fields[2]] = (fields[1], arrival)
    if not slacks:
        raise CheckError(f"{path}: no hold slack")
    return slacks, references, sinks


# classes by the margin that the ECO gives an end: a path from a port takes
# the port's wherever it ends
def end_class(row, masters):
    end = row["endpoint"]
    if row["start_is_port"]:
        return "port"
    if "/" in end:
        instance, pin = end.rsplit("/", 1)
        if instance not in masters:
            raise CheckError(f"{end}: instance not in the DEF")
        master = masters[instance]
        if pin == "SI" and master.startswith("SDF"):
            return "scan"
        if master.startswith("fakeram7"):
            return "SRAM"
    return "register"


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if pattern.match(name):
            return group
    return "other"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def spread(values, fold=max):
    if not values:
        return "-"
    return f"{statistics.median(values):.1f}/{fold(values):.1f}"


def correlation(mode, flow, signoff, bound, near, report):
    slacks, references, sinks = signoff
    report.append(f"{mode}: flow's hold slack at FF minus the sign-off timer's, ps")
    report.append(f"{'class':<9} {'ends':>6} {'no entry':>8} {'largest':>8} {'99%':>7} {'median':>7} "
                  f"{'smallest':>8} {'s/o worse >2':>12} {'sign-off worst':>14} {f'ends <{near:g}':>9} {f'largest <{near:g}':>11}")
    for name in CLASSES:
        rows = [row for row in flow.values() if row["class"] == name]
        joined = [row for row in rows if row["endpoint"] in slacks]
        missing = len(rows) - len(joined)
        if not joined:
            report.append(f"{name:<9} {0:>6} {missing:>8}")
            continue
        differences = [row["slack"] - slacks[row["endpoint"]] for row in joined]
        worse = sum(1 for value in differences if value > 2)
        worst = min(slacks[row["endpoint"]] for row in joined)
        # Only ends near a margin decide padding, so their own largest difference sets it.
        close = [row["slack"] - slacks[row["endpoint"]] for row in joined if row["slack"] < near]
        report.append(f"{name:<9} {len(joined):>6} {missing:>8} {max(differences):>8.1f} "
                      f"{percentile(differences, 0.99):>7.1f} {statistics.median(differences):>7.1f} "
                      f"{min(differences):>8.1f} {worse:>12} {worst:>14.1f} {len(close):>9} "
                      f"{max(close) if close else float('nan'):>11.1f}")
    unlisted = [slack for end, slack in slacks.items() if slack < bound and end not in flow]
    line = f"sign-off ends under {bound:g} ps that the flow's table lacks: {len(unlisted)}"
    if unlisted:
        line += f", worst {min(unlisted):.1f} ps"
    report.append(line)
    report.append("")

    # SRAM pins by macro
    report.append(f"{mode}: SRAM pins at FF, ps (lead = launching register minus macro clock arrival, "
                  f"median/min/max; hold cells median/max; slack median/min)")
    report.append(f"{'macro':<20} {'pins':>5} {'required':>8} {'lead':>20} {'crpr':>6} {'hold cells':>11} "
                  f"{'slack':>11}")
    macros = {}
    for row in flow.values():
        if row["class"] == "SRAM":
            if not row["decomposed"]:
                raise CheckError(f"{row['endpoint']}: SRAM pin without its decomposition")
            macros.setdefault(row["endpoint"].rsplit("/", 1)[0], []).append(row)
    for macro in sorted(macros):
        rows = macros[macro]
        required = statistics.median(row["library_hold"] + row["uncertainty"] for row in rows)
        leads = [row["launch_clock"] - row["capture_clock"] for row in rows]
        crpr = statistics.median(row["crpr"] for row in rows)
        lead = f"{statistics.median(leads):.1f}/{min(leads):.1f}/{max(leads):.1f}"
        report.append(f"{macro.split('.')[0]:<20} {len(rows):>5} {required:>8.1f} {lead:>20} {crpr:>6.1f} "
                      f"{spread([row['hold_cells'] for row in rows]):>11} "
                      f"{spread([row['slack'] for row in rows], min):>11}")
    report.append("")

    # port groups
    report.append(f"{mode}: ends from input ports at FF, ps (median/max; clock = reference minus capture arrival "
                  f"less pessimism removal; margin median/min)")
    report.append(f"{'group':<26} {'ends':>5} {'required':>8} {'clock':>11} {'input':>9} {'logic':>11} "
                  f"{'wire':>9} {'hold cells':>11} {'margin':>11}")
    groups = {}
    for row in flow.values():
        if row["start_is_port"]:
            if not row["decomposed"]:
                raise CheckError(f"{row['endpoint']}: port path without its decomposition")
            groups.setdefault(port_group(row["startpoint"]), []).append(row)
    for group in [name for name, _ in PORT_GROUPS] + ["other"]:
        rows = groups.get(group, [])
        if not rows:
            continue
        required = statistics.median(row["library_hold"] + row["uncertainty"] for row in rows)
        clocks = [row["launch_clock"] - row["capture_clock"] - row["crpr"] for row in rows]
        report.append(f"{group:<26} {len(rows):>5} {required:>8.1f} {spread(clocks):>11} "
                      f"{spread([row['launch_delay'] for row in rows]):>9} "
                      f"{spread([row['other_cells'] for row in rows]):>11} "
                      f"{spread([row['wire'] for row in rows]):>9} {spread([row['hold_cells'] for row in rows]):>11} "
                      f"{spread([row['slack'] for row in rows], min):>11}")
    report.append("")

    # The sign-off timer lists its clock arrivals on a basis of its own, so the
    # two references are compared only within its list.
    report.append(f"{mode}: port reference registers, arrivals as the sign-off timer lists them, ps")
    flow_references = {}
    for row in flow.values():
        if row["start_is_port"]:
            flow_references.setdefault(row["launch_pin"], set()).add(round(row["launch_clock"], 2))
    for pin in sorted(flow_references):
        if pin not in sinks:
            raise CheckError(f"{mode}: the flow's reference {pin} has no sign-off clock arrival")
        clock, arrival = sinks[pin]
        if clock not in references:
            raise CheckError(f"{mode}: the sign-off timer gives no reference for {clock}")
        signoff_pin, signoff_arrival = references[clock]
        flow_arrival = "/".join(f"{value:.1f}" for value in sorted(flow_references[pin]))
        report.append(f"{clock:<8} flow {pin} ({flow_arrival} at FF in the flow) {arrival:.1f}, "
                      f"sign-off {signoff_pin} {signoff_arrival:.1f}, offset {arrival - signoff_arrival:+.1f}")
    report.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the masters of the end pins")
    parser.add_argument("--flow", nargs=2, action="append", metavar=("MODE", "TABLE"), required=True,
                        help="the flow's hold slack table of a mode")
    parser.add_argument("--signoff-dir", required=True, help="sign-off timing folder, holding MODE/FF/sta.tsv")
    parser.add_argument("--bound", type=float, required=True, help="slack bound of the flow's tables, ps")
    parser.add_argument("--near", type=float, default=25.0, help="flow slack under which an end is near a margin, ps")
    parser.add_argument("--out", required=True, help="report, written only when every input reads")
    args = parser.parse_args()

    report = []
    try:
        masters = read_masters(args.def_path)
        for mode, table in args.flow:
            flow = read_flow(table)
            for row in flow.values():
                row["class"] = end_class(row, masters)
            signoff = read_signoff(Path(args.signoff_dir) / mode / "FF" / "sta.tsv")
            correlation(mode, flow, signoff, args.bound, args.near, report)
    except CheckError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
