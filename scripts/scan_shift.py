#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
OR_GATE = re.compile(r"^OR2")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

# ns, far inside the 10 ns shift period
CLOCK_TO_OUTPUT = "0.05"

MARKER_ONES = 3
PATTERN = (0, 0, 1, 1)
FLUSH_EXTRA = 16


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5 and current is None:
                index = int(words[1])
                if words[2] != f"scan_in[{index}]" or words[3] != f"scan_out[{index}]":
                    fail(f"{path}:{number}: chain {index} names ports {words[2]} and {words[3]}")
                current = {"index": index, "length": int(words[4]), "flops": []}
            elif words[0] == "end" and len(words) == 1 and current is not None:
                if len(current["flops"]) != current["length"]:
                    fail(f"{path}:{number}: chain {current['index']} lists {len(current['flops'])} flops, "
                         f"its header says {current['length']}")
                chains.append(current)
                current = None
            elif len(words) == 1 and current is not None:
                current["flops"].append(words[0].replace("\\", ""))
            else:
                fail(f"{path}:{number}: can't read '{line.rstrip()}'")
    if current is not None:
        fail(f"{path}: chain {current['index']} has no end line")
    if not chains:
        fail(f"{path} defines no chains")
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        fail(f"{path} numbers its chains {indices}")
    names = [name for chain in chains for name in chain["flops"]]
    if len(set(names)) != len(names):
        fail(f"{path} puts a flop on two chains or twice on one")
    return sorted(chains, key=lambda chain: chain["index"])


def net_name(tokens, position):
    name = tokens[position]
    if name.startswith("\\"):
        return name[1:], position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return f"{name}[{tokens[position + 2]}]", position + 4
    return name, position + 1


def read_netlist(path):
    tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("//", "/*"))]
    if "module" not in tokens:
        fail(f"{path} holds no module")
    instances = {}
    aliases = []
    position = tokens.index("module")
    while tokens[position] != ";":
        position += 1
    position += 1
    while position < len(tokens) and tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            while tokens[position] != ";":
                position += 1
            position += 1
        elif word == "assign":
            left, position = net_name(tokens, position + 1)
            if tokens[position] != "=":
                fail(f"{path}: can't read the assignment to {left}")
            right, position = net_name(tokens, position + 1)
            if tokens[position] != ";":
                fail(f"{path}: can't read the assignment to {left}")
            aliases.append((left, right))
            position += 1
        else:
            cell = word
            name = tokens[position + 1].lstrip("\\")
            if tokens[position + 2] != "(":
                fail(f"{path}: can't read instance {name} of {cell}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"{path}: can't read the pins of {name}")
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    fail(f"{path}: can't read pin {pin} of {name}")
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                if tokens[position] == "{":
                    nets = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = net_name(tokens, position)
                        nets.append(net)
                    net = tuple(nets)
                    position += 1
                else:
                    net, position = net_name(tokens, position)
                if tokens[position] != ")":
                    fail(f"{path}: pin {pin} of {name} is not a single net")
                pins[pin] = net
                position += 1
            if tokens[position + 1] != ";":
                fail(f"{path}: can't read the end of instance {name}")
            position += 2
            instances[name] = (cell, pins)
    if position >= len(tokens):
        fail(f"{path} has no endmodule")
    return instances, aliases


class Connectivity:
    def __init__(self, instances, aliases):
        self.instances = instances
        self.parent = {}
        for left, right in aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if isinstance(net, tuple):
                    continue
                self.loads.setdefault(self.find(net), []).append((name, pin))
                if pin == "Y":
                    self.drivers[self.find(net)] = name

    def low_while_shifting(self, net):
        # NOT scan_en through buffers and inverters, which is 0 in shift mode
        inversions = 0
        net = self.find(net)
        for _ in range(64):
            if net == self.find("scan_en"):
                return inversions % 2 == 1
            name = self.drivers.get(net)
            if name is None:
                return False
            cell, pins = self.instances[name]
            base = CELL.match(cell)
            if not base or "A" not in pins:
                return False
            if INVERTER.match(base.group(1)):
                inversions += 1
            elif not BUFFER.match(base.group(1)):
                return False
            net = self.find(pins["A"])
        return False

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def trace(self, net, target):
        # breadth first through buffers and inverters, counting inversions
        frontier = [(self.find(net), 0)]
        seen = set()
        while frontier:
            following = []
            for current, inversions in frontier:
                if current == target:
                    return inversions
                if current in seen:
                    continue
                seen.add(current)
                for name, pin in self.loads.get(current, []):
                    if (name, pin) == target:
                        return inversions
                    cell, pins = self.instances[name]
                    base = CELL.match(cell)
                    if base and OR_GATE.match(base.group(1)) and pin in ("A", "B") and "Y" in pins:
                        # an OR gate passes the link while its other input is NOT scan_en
                        other = pins.get("B" if pin == "A" else "A")
                        if other is not None and self.low_while_shifting(other):
                            following.append((self.find(pins["Y"]), inversions))
                        continue
                    if pin != "A" or not base or "Y" not in pins:
                        continue
                    if BUFFER.match(base.group(1)):
                        following.append((self.find(pins["Y"]), inversions))
                    elif INVERTER.match(base.group(1)):
                        following.append((self.find(pins["Y"]), inversions + 1))
            frontier = following
        return None


def trace_chains(chains, instances, aliases):
    connectivity = Connectivity(instances, aliases)
    faults = []
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        inversions = []
        source = f"scan_in[{index}]"
        count = 0
        for position, flop in enumerate(flops):
            if flop not in instances:
                fail(f"chain {index} flop {position} ({flop}) is not in the netlist")
            cell, pins = instances[flop]
            if not cell.startswith("SDFH") or "QN" not in pins:
                fail(f"chain {index} flop {position} ({flop}) is a {cell}, not an SDFH flop")
            found = connectivity.trace(source, (flop, "SI"))
            if found is None:
                faults.append(f"chain {index}: no path from {source} to SI of flop {position} ({flop})")
                found = 0
            count += found
            inversions.append(count)
            source = pins["QN"]
        found = connectivity.trace(source, connectivity.find(f"scan_out[{index}]"))
        if found is None:
            faults.append(f"chain {index}: no path from the last flop to scan_out[{index}]")
            found = 0
        chain["inversions"] = inversions
        chain["output_inversions"] = count + found
    return faults


def split_models(paths):
    modules = {}
    primitives = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def write_cell_models(instances, kit_dir, project_models, path):
    provided = set()
    for model in project_models:
        provided.update(re.findall(r"^module\s+(\w+)", Path(model).read_text(), re.M))
    kit_files = sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")) + [Path(kit_dir) / "empty.v"]
    for kit_file in kit_files:
        if not kit_file.is_file():
            fail(f"the cell model {kit_file} is missing")
    modules, primitives = split_models(kit_files)
    used = sorted({cell for cell, pins in instances.values()} - provided)
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for cell in used:
            match = CELL.match(cell)
            if not match or f"{match.group(1)}_ASAP7_75t_R" not in modules:
                fail(f"no model of the cell {cell}")
            text = modules[f"{match.group(1)}_ASAP7_75t_R"]
            text = re.sub(r"^module\s+\w+", f"module {cell}", text, count=1)

            # Give every flop a small clock-to-output delay. The kit's models switch in zero time, so a flop
            # on a deeper clock branch could take its neighbour's new value in the same time step.
            if "altos_dff" in text:
                text, count = re.subn(r"\bbuf\s*\((QN?),", rf"buf #{CLOCK_TO_OUTPUT} (\1,", text)
                if count == 0:
                    fail(f"can't give the output of {cell} a delay")
            out.write(text + "\n\n")


# the marker carries the chain number, so a chain fed from its neighbour shows
def stream(chain_index, cycles):
    code = [(chain_index >> bit) & 1 for bit in (2, 1, 0)]
    marker = [1] * MARKER_ONES + code + [0, 0]
    return [marker[t] if t < len(marker) else PATTERN[t % len(PATTERN)] for t in range(cycles)]


def write_inputs(chains, cycles, out_dir):
    longest = max(chain["length"] for chain in chains)
    streams = [stream(chain["index"], cycles) for chain in chains]

    # scan_out after edge e shows the bit taken at edge e - N, inverted by every flop and inverter on the way
    expected = []
    for cycle in range(cycles):
        bits = []
        for chain, bits_in in zip(chains, streams):
            taken = cycle - chain["length"] + 1
            if taken < 0:
                bits.append("x")
            else:
                bits.append(str(bits_in[taken] ^ ((chain["length"] + chain["output_inversions"]) & 1)))
        expected.append("".join(reversed(bits)))
    (out_dir / "expected.mem").write_text("\n".join(expected) + "\n")
    stimulus = ["".join(str(s[cycle]) for s in reversed(streams)) for cycle in range(cycles)]
    (out_dir / "stimulus.mem").write_text("\n".join(stimulus) + "\n")

    # a flop holds its SI bit inverted by itself and by every inverter ahead of it
    parity = []
    for chain in chains:
        bits = [(position + 1 + inversions) & 1 for position, inversions in enumerate(chain["inversions"])]
        bits += [0] * (longest - len(bits))
        parity.append("".join(str(b) for b in reversed(bits)))
    (out_dir / "parity.mem").write_text("\n".join(parity) + "\n")
    return sum(1 for line in expected for bit in line if bit != "x")


def reference(name):
    if SIMPLE_NAME.match(name):
        return f"dut.{name}.QN"
    return f"dut.\\{name} .QN"


def write_chains_include(chains, cycles, path):
    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LONGEST = {longest};\n")
        out.write(f"localparam int CYCLES = {cycles};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n\n")
        out.write("wire [LONGEST-1:0] chain_state [CHAINS];\n\n")
        for chain in chains:
            padding = longest - chain["length"]
            terms = [f"{padding}'b0"] if padding else []
            terms += [reference(name) for name in reversed(chain["flops"])]
            out.write(f"assign chain_state[{chain['index']}] = {{\n    ")
            out.write(",\n    ".join(terms))
            out.write("\n};\n\n")


def parse_log(log, chains, known_outputs):
    text = log.read_text(errors="replace") if log.exists() else ""
    lines = [line for line in text.splitlines() if line.startswith("scan_shift:")]
    for line in lines[:40]:
        match = re.match(r"scan_shift: chain (\d+) flop (\d+) ", line)
        if match:
            index, position = int(match.group(1)), int(match.group(2))
            if index < len(chains) and position < chains[index]["length"]:
                line += f" ({chains[index]['flops'][position]})"
        print(line)
    results = {}
    for line in lines:
        match = re.match(r"scan_shift: chain (\d+) length (\d+) output checks (\d+) output errors (\d+) "
                         r"flop checks (\d+) flop errors (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(v) for v in match.groups()[1:]]
    problems = []
    checked = 0
    for chain in chains:
        result = results.get(chain["index"])
        if result is None:
            problems.append(f"no result for chain {chain['index']}")
            continue
        length, output_checks, output_errors, flop_checks, flop_errors = result
        if length != chain["length"]:
            problems.append(f"chain {chain['index']} ran with {length} flops, not {chain['length']}")
        if output_errors or flop_errors:
            problems.append(f"chain {chain['index']}: {output_errors} scan_out errors, {flop_errors} flop errors")
        if flop_checks == 0:
            problems.append(f"chain {chain['index']}: no flop was checked")
        checked += output_checks
    if checked != known_outputs:
        problems.append(f"{checked} scan_out bits were checked, {known_outputs} were expected")
    if "scan_shift: pass" not in lines:
        problems.append("the bench reported no pass")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's standard cell models")
    parser.add_argument("--models", nargs="+", required=True, help="the project's SRAM and clock gate models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="script that runs the simulator in the output folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.monotonic()
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log", "files.f", "cells.v", "expected.mem", "stimulus.mem", "parity.mem",
                  "scan_shift_chains.svh"):
        (out_dir / stale).unlink(missing_ok=True)
    for path in [args.chains, args.netlist, args.bench] + args.models:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # chains and netlist
    chains = read_chains(args.chains)
    instances, aliases = read_netlist(args.netlist)
    faults = trace_chains(chains, instances, aliases)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + FLUSH_EXTRA
    print(f"scan_shift: {args.netlist}: {len(instances)} instances, "
          f"{sum(c['length'] for c in chains)} flops in {len(chains)} chains of "
          f"{min(c['length'] for c in chains)} to {longest}, {cycles} shift cycles")
    for chain in chains:
        inverters = chain["output_inversions"]
        print(f"scan_shift: chain {chain['index']}: {chain['length']} flops, {inverters} inverters, "
              f"scan_out {'inverted' if (chain['length'] + inverters) & 1 else 'true'}")

    # simulation inputs
    write_cell_models(instances, args.cell_models, args.models, out_dir / "cells.v")
    known_outputs = write_inputs(chains, cycles, out_dir)
    write_chains_include(chains, cycles, out_dir / "scan_shift_chains.svh")
    files = [out_dir / "cells.v"] + [Path(m).resolve() for m in args.models]
    files += [Path(args.netlist).resolve(), Path(args.bench).resolve()]
    (out_dir / "files.f").write_text("".join(f"{f}\n" for f in files))
    prepared = time.monotonic()

    # run
    run = subprocess.Popen([args.simulate, str(out_dir)], start_new_session=True)
    try:
        status = run.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        run.wait()
        fail(f"the simulation took more than {args.timeout} s")
    finished = time.monotonic()

    problems = parse_log(out_dir / "sim.log", chains, known_outputs)
    if status != 0:
        problems.insert(0, f"the simulation ended with exit code {status}, see {out_dir / 'sim.log'}")
    problems += faults
    print(f"scan_shift: preparation {prepared - start:.1f} s, simulation {finished - prepared:.1f} s")
    if problems:
        for problem in problems[:20]:
            print(f"scan_shift: {problem}")
        fail(f"{len(problems)} problems on {args.netlist}")
    print(f"scan_shift: PASS {args.netlist}")


if __name__ == "__main__":
    main()
