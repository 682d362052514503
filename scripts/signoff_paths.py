#!/usr/bin/env python3
import argparse
import pathlib
import sys


def slacks(table, kind):
    rows = []
    lines = table.read_text().splitlines()
    if not lines or lines[-1] != "end":
        sys.exit(f"{table} does not end with its end line")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2:3] not in ([kind], [f"output {kind}"]):
            continue
        if len(fields) != 7:
            sys.exit(f"{table}:{number}: unreadable {kind} line: {line}")
        try:
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
        except ValueError:
            sys.exit(f"{table}:{number}: unreadable slack: {line}")
    if not rows:
        sys.exit(f"{table}: no {kind} slack")
    return sorted(rows)


def show(title, rows, count):
    print(title)
    for slack, end, start in rows[:count]:
        print(f"  {slack:8.1f}  {start} -> {end}")


parser = argparse.ArgumentParser(description="worst paths of the sign-off timer's tables, by mode")
parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--count", type=int, default=3)
parser.add_argument("--macro", default=".macro/", help="text that names a macro pin")
args = parser.parse_args()

for mode in args.modes:
    for corner, kind in (("SS", "setup"), ("FF", "hold")):
        table = pathlib.Path(args.timing) / mode / corner / "sta.tsv"
        if not table.is_file():
            sys.exit(f"{table} is missing")
        rows = slacks(table, kind)
        show(f"{mode} {corner} {kind}, worst", rows, args.count)
        if kind == "setup":
            show(f"{mode} {corner} setup into a macro", [row for row in rows if args.macro in row[1]], 1)
            show(f"{mode} {corner} setup out of a macro", [row for row in rows if args.macro in row[2]], 1)
