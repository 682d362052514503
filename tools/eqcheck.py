#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCAN_OUTPUTS = "scan_out"


def kit_libraries():
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("SIMPLE", "INVBUF", "AO", "OA", "SEQ"):
            found = sorted(glob.glob(str(lib_dir / f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not found:
                sys.exit(f"no {group} {vt} library in {lib_dir}")
            libraries.append(found[-1])
    libraries += [str(lib_dir / "fakeram7_256x256.lib"), str(lib_dir / "fakeram7_64x256.lib")]
    return libraries


def without_port(text, port):
    header_end = text.index(");", text.index("module "))
    header = re.sub(rf",\s*{port}\b|\b{port}\s*,", "", text[:header_end])
    body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", text[header_end:], flags=re.M)
    if count != 1:
        sys.exit(f"the netlist declares the output {port} {count} times")
    return header + body


def job_text(top, libraries, hints, budget, golden_x):
    quoted = ", ".join(f"'{path}'" for path in libraries)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0, aresetn: 0}",
        "reset_cycles: 8",
        "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']",
        f"hints: ['{hints}']",
        f"budget_wall_s: {budget}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    return "\n".join(lines) + "\n"


# Two netlists with the same registers, as after a functional ECO on a routed
# database, are compared register by register. A library clock gate stands
# for the enable of its flops, since the ECO's next state may differ from the
# synthesized one where the gate is shut.
def paired_job_text(top, libraries, budget):
    quoted = ", ".join(f"'{path}'" for path in libraries)
    lines = [
        "input_paths: ['in/golden.v', 'in/net.v']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{quoted}]",
        "registers: paired",
        "clock: ['clk']",
        "control_rule: off",
        "clock_gates: as_enables",
        "constants: {scan_en: 0}",
        "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']",
        f"budget_wall_s: {budget}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--golden-netlist", help="compare with this netlist, register by register, instead of the RTL")
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("rtl", nargs="*")
    args = parser.parse_args()
    if not args.golden_netlist and not (args.stages and args.rtl):
        parser.error("the RTL and --stages are needed unless --golden-netlist is given")

    # The checker refuses paths through links and inputs in its own folder, so it runs in the
    # resolved folder with every input copied one level below.
    work = Path(args.out).resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    libraries = kit_libraries()

    if args.golden_netlist:
        for source, name in ((args.golden_netlist, "golden.v"), (args.netlist, "net.v")):
            (inputs / name).write_text(without_port(Path(source).read_text(), SCAN_OUTPUTS))
        (work / "job.yaml").write_text(paired_job_text(args.top, libraries, args.budget))
        return subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode

    # reference
    command = ["gatesyn", "ref", "--top", args.top, "--remove-port", SCAN_OUTPUTS,
               "--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")]
    for library in libraries:
        command += ["--lib", library]
    subprocess.run(command + args.rtl, check=True)
    # Where the RTL leaves a value open, the netlist may take any value there.
    golden_x = "free"
    for line in (inputs / "ref.findings").read_text().splitlines():
        kind = line.split()[0]
        if kind in ("x", "undriven", "full_case", "parallel_case", "z", "latch", "stop"):
            print(f"reference: {line}")
        if kind in ("x", "undriven", "full_case", "parallel_case"):
            golden_x = "dont_care"

    # netlist
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(without_port(netlist, SCAN_OUTPUTS))
    shutil.copytree(args.stages, inputs / "stages")

    (work / "job.yaml").write_text(job_text(args.top, libraries, "in/stages", args.budget, golden_x))
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
