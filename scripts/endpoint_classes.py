#!/usr/bin/env python3
import argparse
import csv
import sys

# classes in the order of the closure plan; the first that matches wins
CLASSES = [
    "ports",
    "rate tables, clk and axi_clk",
    "SRAM read",
    "SRAM write",
    "crossbar",
    "adders, lane and pipes",
    "selector and result",
    "rate unit",
    "weights and sequencer",
    "bank channels and load paths",
    "configuration and clocks",
    "other",
]


def unit(name):
    return name.split(".")[0].split("/")[0]


def classify(row):
    start, end = row["start"], row["end"]
    if row["start_master"] == "port" or row["end_master"] == "port":
        return "ports"
    if row["launch"] != row["capture"]:
        return "rate tables, clk and axi_clk"
    if start.startswith("config_registers.slave") and end.startswith("rate."):
        return "rate tables, clk and axi_clk"
    if start.startswith("rate.entry") and end.startswith("config_registers"):
        return "rate tables, clk and axi_clk"
    if row["start_master"].startswith("fakeram"):
        return "SRAM read"
    if row["end_master"].startswith("fakeram"):
        return "SRAM write"
    end_unit = unit(end)
    if end_unit == "crossbar":
        return "crossbar"
    if end_unit == "lane":
        return "adders, lane and pipes"
    if end_unit in ("select", "result_queue"):
        return "selector and result"
    if end_unit == "rate":
        return "rate unit"
    if end_unit in ("weights", "sequencer"):
        return "weights and sequencer"
    if end_unit.startswith(("prediction_bank", "source_bank", "prediction_path", "source_path", "command_queue")):
        return "bank channels and load paths"
    if end_unit in ("config_registers", "clkgen"):
        return "configuration and clocks"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True, help="table of endpoints with their worst path")
    parser.add_argument("--bound", type=float, default=0.0, help="count endpoints with less slack than this, in ps")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    counts = {name: [0, None, ""] for name in CLASSES}
    try:
        with open(args.endpoints) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if rows and set(rows[0]) != {"slack_ps", "start", "start_master", "launch", "end", "end_master", "capture"}:
        print("FAIL unexpected columns")
        return 1
    for row in rows:
        slack = float(row["slack_ps"])
        if slack >= args.bound:
            continue
        entry = counts[classify(row)]
        entry[0] += 1
        if entry[1] is None or slack < entry[1]:
            entry[1] = slack
            entry[2] = f"{row['start']} -> {row['end']}"

    print(args.title)
    print(f"{'class':32s} {'endpoints':>9s} {'worst_ps':>9s}  worst path")
    total = 0
    for name in CLASSES:
        number, worst, path = counts[name]
        total += number
        worst_text = f"{worst:9.1f}" if worst is not None else f"{'-':>9s}"
        print(f"{name:32s} {number:9d} {worst_text}  {path}")
    print(f"{'all':32s} {total:9d}")

    # port endpoints by the group of the port at either end
    groups = {}
    for row in rows:
        slack = float(row["slack_ps"])
        if slack >= args.bound or classify(row) != "ports":
            continue
        port = row["start"] if row["start_master"] == "port" else row["end"]
        group = "aclk_phase" if port == "aclk_phase" else port.split("_")[0]
        entry = groups.setdefault(group, [0, slack])
        entry[0] += 1
        entry[1] = min(entry[1], slack)
    print("ports by group: " + (", ".join(f"{group} {number} ({worst:+.1f})"
                                          for group, (number, worst) in sorted(groups.items())) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
