#!/usr/bin/env python3
import argparse
import pathlib
import sys


def hold_slacks(table):
    slacks = {}
    lines = table.read_text().splitlines()
    if not lines or lines[-1] != "end":
        sys.exit(f"{table} does not end with its end line")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
            sys.exit(f"{table}:{number}: unreadable hold line: {line}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            sys.exit(f"{table}:{number}: unreadable slack: {line}")
        end = fields[5]
        slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        sys.exit(f"{table}: no hold slack")
    return slacks


parser = argparse.ArgumentParser(description="hold ends that the sign-off timer finds short at the fast corner")
parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corner", default="FF")
parser.add_argument("--margin", type=float, default=0.0, help="ps")
parser.add_argument("--out", required=True)
args = parser.parse_args()

rows = []
for mode in args.modes:
    table = pathlib.Path(args.timing) / mode / args.corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"{table} is missing")
    slacks = hold_slacks(table)
    short = sorted((slack, end) for end, slack in slacks.items() if slack < args.margin)
    worst = min(slacks.values())
    print(f"{mode} {args.corner}: {len(slacks)} hold ends, worst {worst:.1f} ps, {len(short)} under {args.margin:g} ps")
    for slack, end in short:
        rows.append(f"{mode}\t{end}\t{slack:.1f}\n")
        print(f"  {end} {slack:.1f} ps")

pathlib.Path(args.out).write_text("".join(rows))
