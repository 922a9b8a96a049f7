#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

CHAIN_COUNT = 16
TOP = "tx_scoreboard"
BENCH_TOP = "scan_shift_tb"
CLOCKS = ("core_clk", "reg_clk")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(R|L|SL)$")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")

started = time.monotonic()
report_lines = []


def say(text):
    line = f"scan [{time.monotonic() - started:5.1f} s] {text}"
    report_lines.append(line)
    print(line, flush=True)


class CheckError(Exception):
    pass


# Read pin directions from the cell models
def read_cell_pins(model_files):
    pins = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", text, flags=re.S):
            directions = {}
            direction = None
            for word in re.findall(r"\[[^\]]*\]|\w+|[;)]", body):
                if word in ("input", "output", "inout"):
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif direction and word not in ("logic", "wire", "reg") and not word.startswith("["):
                    directions[word] = direction
            pins[name] = directions
    return pins


# Parse the flat gate-level netlist
class Netlist:
    def __init__(self, text):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.tokens = [escaped or word or number or mark for escaped, word, number, mark in TOKEN.findall(text)]
        self.position = 0
        self.read()

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise CheckError(f"netlist: '{expected}' expected, '{token}' found (token {self.position})")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return parts
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise CheckError(f"netlist: part select of {name} is not read")
            self.take("]")
            return f"{name}[{index}]"
        return name

    def read(self):
        modules = 0
        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise CheckError("netlist: more than one module, and the check reads a flat netlist")
                if self.take() != TOP:
                    raise CheckError(f"netlist: the module is not {TOP}")
                while self.take() != ";":
                    pass
            elif word in ("input", "output", "inout"):
                bits = [None]
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    bits = range(min(high, low), max(high, low) + 1)
                group = self.inputs if word == "input" else self.outputs
                while self.peek() != ";":
                    name = self.take()
                    if name != ",":
                        group.update(name if bit is None else f"{name}[{bit}]" for bit in bits)
                self.take(";")
            elif word in ("wire", "supply0", "supply1"):
                while self.take() != ";":
                    pass
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if isinstance(target, list) or isinstance(source, list):
                    raise CheckError("netlist: an assign of a concatenation is not read")
                self.assigns.append((target, source))
            elif word != "endmodule":
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    if self.peek() != ")":
                        connections[pin] = self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if name in self.instances:
                    raise CheckError(f"netlist: instance {name} appears twice")
                self.instances[name] = (word, connections)
        del self.tokens


# Index nets by driver and loads
class Connectivity:
    def __init__(self, netlist, cell_pins):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for name, (cell, connections) in netlist.instances.items():
            pins = cell_pins.get(cell)
            if pins is None:
                raise CheckError(f"netlist: no model for {cell} ({name})")
            for pin, net in connections.items():
                if pin not in pins:
                    raise CheckError(f"netlist: {name} ({cell}) has no pin {pin}")
                for bit in (net if isinstance(net, list) else [net]):
                    if pins[pin] == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for target, source in netlist.assigns:
            self.drivers[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pin(self, name, pin):
        return self.netlist.instances[name][1].get(pin)

    # Find the scan inputs and scan outputs behind buffers and inverters
    def scan_targets(self, net):
        targets = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.netlist.outputs and net.startswith("scan_out["):
                targets.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    pending.append((pin, inverted))
                    continue
                cell = self.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    targets.append(("flop", name, inverted))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and self.pin(name, "Y"):
                    pending.append((self.pin(name, "Y"), inverted ^ bool(INVERTER.match(cell))))
        return targets

    # Trace a net back to its port
    def source(self, net, through_gates):
        inverted = 0
        for _ in range(1000):
            if net is None:
                return "no connection", inverted
            if net in self.netlist.inputs:
                return net, inverted
            if re.fullmatch(r"\d*'[bB][01xXzZ]", net):
                return f"the constant {net}", inverted
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}", inverted
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell = self.cell(name)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.pin(name, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pin(name, "CLK")
            else:
                return f"{name} ({cell})", inverted
        return "a loop", inverted


# Trace each chain from scan_in through SI and QN pins
# A broken path ends the trace. A wrong enable or clock is only noted, and the simulation still
# shifts the chain with its traced length.
def trace_chains(connectivity):
    netlist = connectivity.netlist
    for port in ("scan_in", "scan_out"):
        width = sum(1 for name in netlist.inputs | netlist.outputs if name.startswith(port + "["))
        if width != CHAIN_COUNT:
            raise CheckError(f"netlist: {port} has {width} bits for {CHAIN_COUNT} chains")
    owner = {}
    chains = []
    for index in range(CHAIN_COUNT):
        chain = {"index": index, "flops": [], "parity": 0, "end": None, "clock": None, "errors": [], "findings": []}
        chains.append(chain)
        net = f"scan_in[{index}]"
        if net not in netlist.inputs:
            chain["errors"].append(f"no input port {net}")
            continue
        while True:
            targets = connectivity.scan_targets(net)
            if len(targets) != 1:
                where = chain["flops"][-1] if chain["flops"] else net
                found = ", ".join(target[1] for target in targets[:3]) or "nothing"
                chain["errors"].append(f"after {where} the chain reaches {found}")
                break
            kind, name, inverted = targets[0]
            chain["parity"] ^= inverted
            if kind == "port":
                chain["end"] = name
                if name != f"scan_out[{index}]":
                    chain["errors"].append(f"the chain ends at {name}")
                break
            if name in owner:
                chain["errors"].append(f"{name} is reached twice (chain {owner[name]})")
                break
            owner[name] = index
            chain["flops"].append(name)
            chain["parity"] ^= 1
            net = connectivity.pin(name, "QN")
            if net is None:
                chain["errors"].append(f"{name} has no QN net")
                break

        # Check the clock edge and enable of each flop
        clocks = {}
        for name in chain["flops"]:
            clock, inverted = connectivity.source(connectivity.pin(name, "CLK"), True)
            falling = inverted ^ connectivity.cell(name).startswith("SDFL")
            clocks.setdefault(clock + (" falling" if falling else ""), name)
            enable, inverted = connectivity.source(connectivity.pin(name, "SE"), False)
            if enable != "scan_en" or inverted:
                chain["findings"].append(f"SE of {name} comes from {enable}{' inverted' if inverted else ''}")
        if clocks:
            chain["clock"] = next(iter(clocks))
        if chain["flops"] and (len(clocks) != 1 or chain["clock"] not in CLOCKS):
            chain["findings"].append("clocked by " + ", ".join(f"{clock} ({name})" for clock, name in clocks.items()))

    flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    outside = [name for name in flops if name not in owner]
    return chains, flops, outside


# Apply the edits of a case file
# Edits name flops by chain and position from scan_in, so that a case outlives a new placement.
def apply_case(case_path, text, chains):
    replacements = []
    expected = None

    def flop_at(chain_text, position_text):
        chain = chains[int(chain_text)]
        position = int(position_text)
        if not 0 < position <= len(chain["flops"]):
            raise CheckError(f"case: chain {chain_text} has no flop {position}")
        return chain["flops"][position - 1]

    def pin_span(name, pin):
        form = re.escape(name) + r"[\s(]" if PLAIN_NAME.fullmatch(name) else re.escape("\\" + name) + r"\s"
        match = re.compile(r"\s" + form).search(text)
        if match is None:
            raise CheckError(f"case: instance {name} not found in the netlist text")
        end = text.find(";", match.end())
        connection = re.compile(r"\." + pin + r"\(\s*([^()]*?)\s*\)").search(text, match.end(), end)
        if connection is None:
            raise CheckError(f"case: {name} has no {pin} connection")
        return connection.start(1), connection.end(1)

    for line in open(case_path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "tie" and len(words) == 5 and words[4] in ("0", "1"):
            name = flop_at(words[1], words[2])
            start, end = pin_span(name, words[3])
            replacements.append((start, end, f"1'b{words[4]}"))
            say(f"case: {name} (chain {words[1]}, flop {words[2]}) gets {words[3]} tied to {words[4]}")
        elif words[0] == "swap" and len(words) == 6:
            first = flop_at(words[1], words[2])
            second = flop_at(words[3], words[4])
            first_span = pin_span(first, words[5])
            second_span = pin_span(second, words[5])
            replacements.append((*first_span, text[second_span[0]:second_span[1]]))
            replacements.append((*second_span, text[first_span[0]:first_span[1]]))
            say(f"case: {first} (chain {words[1]}, flop {words[2]}) and {second} (chain {words[3]}, "
                f"flop {words[4]}) exchange their {words[5]} nets")
        elif words[0] == "fails" and len(words) > 1:
            expected = sorted(int(word) for word in words[1:])
        else:
            raise CheckError(f"case: line not read: {line.strip()}")
    if not replacements or expected is None:
        raise CheckError(f"case: {case_path} needs an edit and a 'fails' line")
    # An escaped name ends at white space, so one moved in front of a parenthesis keeps a space.
    for start, end, replacement in sorted(replacements, reverse=True):
        if replacement.startswith("\\"):
            replacement += " "
        text = text[:start] + replacement + text[end:]
    return text, expected


# Write wrappers around the platform's models
# The L and SL cells wrap the R cell of the same name. Each scan flop gets a 10 ps clock-to-output
# delay, because the clock tree has no delay here and a flop on a later branch of it could
# otherwise take its neighbour's new value in the same time step.
def write_models(netlist, cell_pins, path):
    lines = ["`timescale 1ns/1ps", "// Models for the scan shift simulation, written by scripts/scan_shift.py"]

    def wrapper(name, base, pins, delayed):
        lines.append(f"module {name} ({', '.join(pins)});")
        lines.extend(f"  {direction} {pin};" for pin, direction in pins.items())
        if delayed:
            lines.append("  wire flop_qn;")
        connections = ", ".join(f".{pin}({'flop_qn' if delayed and pin == 'QN' else pin})" for pin in pins)
        lines.append(f"  {base} model ({connections});")
        if delayed:
            lines.append("  assign #0.01 QN = flop_qn;")
        lines.append("endmodule")

    for cell in sorted({cell for cell, _ in netlist.instances.values()}):
        base = cell
        if cell not in cell_pins:
            match = re.match(r"^(\w+_ASAP7_75t_)(L|SL)$", cell)
            base = f"{match.group(1)}R" if match else None
            if base not in cell_pins:
                raise CheckError(f"netlist: no model for {cell}")
            cell_pins[cell] = cell_pins[base]
            if not SCAN_FLOP.match(cell):
                wrapper(cell, base, cell_pins[base], False)
        if SCAN_FLOP.match(cell):
            if "QN" not in cell_pins[cell]:
                raise CheckError(f"netlist: {cell} has no QN pin")
            wrapper(f"{cell}_shift", base, cell_pins[cell], True)
    open(path, "w").write("\n".join(lines) + "\n")


# Run the chain groups side by side
def simulate(arguments, build, sources, table, groups):
    if arguments.simulator == "icarus":
        image = os.path.join(build, "shift.vvp")
        log = os.path.join(build, "compile.log")
        say(f"compiling {len(sources)} files")
        compile_command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", image, *sources]
        with open(log, "w") as handle:
            try:
                status = subprocess.run(compile_command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
            except (OSError, subprocess.TimeoutExpired) as error:
                raise CheckError(f"the simulator did not compile: {error}")
        if status != 0:
            for line in [line.rstrip() for line in open(log) if "sorry: ifnone" not in line][:10]:
                print("    " + line)
            raise CheckError(f"compilation failed with {status}, log {log}")
        command = ["vvp", "-n", image]
    else:
        file_list = os.path.join(build, "sources.f")
        open(file_list, "w").write("\n".join(sources) + "\n")
        command = shlex.split(arguments.simulator.format(files=file_list, top=BENCH_TOP, build=build))

    say(f"shifting the chains in {len(groups)} process{'es' if len(groups) > 1 else ''}")
    runs = []
    for number, group in enumerate(groups):
        mask = sum(1 << index for index in group)
        log = os.path.join(build, f"shift_{number}.log")
        handle = open(log, "w")
        try:
            process = subprocess.Popen(command + [f"+chains={table}", f"+active={mask:04x}"], stdout=handle,
                                       stderr=subprocess.STDOUT)
        except OSError as error:
            for process, _, _ in runs:
                process.kill()
            raise CheckError(f"the simulator did not start: {error}")
        runs.append((process, handle, log))

    # Wait for every run, echoing the first one's progress
    deadline = time.monotonic() + arguments.timeout
    shown = 0
    while any(process.poll() is None for process, _, _ in runs):
        if time.monotonic() > deadline:
            for process, _, _ in runs:
                process.kill()
            raise CheckError(f"the simulation ran past {arguments.timeout} s")
        time.sleep(1)
        lines = open(runs[0][2]).read().split("\n")[:-1]
        for line in lines[shown:]:
            if line.startswith("SHIFT cycle"):
                say(line)
        shown = len(lines)

    results = {}
    statuses = []
    for process, handle, log in runs:
        handle.close()
        statuses.append(process.returncode)
        lines = open(log).read().splitlines()
        for line in lines:
            match = re.match(r"^CHAIN\s+(\d+)\s+((PASS|FAIL).*)$", line)
            if match:
                results[int(match.group(1))] = match.group(2)
        if not any(line.startswith("CHAIN") for line in lines):
            say(f"no chain results in {log}, which ends:")
            for line in lines[-3:]:
                say("    " + line)
    return results, statuses


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--cells", required=True, help="folder of the platform's Verilog cell models")
    parser.add_argument("--macro", required=True, help="simulation model of the register file")
    parser.add_argument("--bench", required=True, help="testbench source")
    parser.add_argument("--case", help="case file whose edits must make the check fail")
    parser.add_argument("--simulator", default="icarus",
                        help="icarus, or a command that compiles and runs, with {files}, {top} and {build}")
    parser.add_argument("--groups", type=int, default=4, help="runs side by side, one process each")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each step")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)
    try:
        status = check(arguments)
    except CheckError as error:
        say(f"FAIL: {error}")
        status = 1
    open(os.path.join(arguments.build, "report.txt"), "w").write("\n".join(report_lines) + "\n")
    return status


def check(arguments):
    build = arguments.build
    models = sorted(glob.glob(os.path.join(arguments.cells, "asap7sc7p5t_*.v")))
    models.append(os.path.join(arguments.cells, "empty.v"))
    for path in models + [arguments.netlist, arguments.macro, arguments.bench] + [arguments.case or arguments.bench]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    if len(models) < 6:
        raise CheckError(f"no cell models in {arguments.cells}")

    # Read the netlist and trace the chains
    cell_pins = read_cell_pins(models + [arguments.macro])
    say(f"reading {arguments.netlist}")
    text = open(arguments.netlist).read()
    netlist = Netlist(text)
    write_models(netlist, cell_pins, os.path.join(build, "models.v"))
    connectivity = Connectivity(netlist, cell_pins)
    chains, flops, outside = trace_chains(connectivity)
    say(f"{len(netlist.instances)} instances, {len(flops)} scan flops")

    expected = None
    if arguments.case:
        text, expected = apply_case(arguments.case, text, chains)
        netlist = Netlist(text)
        connectivity = Connectivity(netlist, cell_pins)
        chains, flops, outside = trace_chains(connectivity)

    for chain in chains:
        notes = chain["errors"] + chain["findings"]
        say(f"chain {chain['index']:2d}: {len(chain['flops']):5d} flops, {chain['clock'] or '-':8s} "
            f"{'inverting' if chain['parity'] else 'non-inverting':13s} {'; '.join(notes[:3]) or 'traced'}"
            + (f" (and {len(notes) - 3} more)" if len(notes) > 3 else ""))
    if outside:
        say(f"{len(outside)} scan flops on no chain, first {outside[0]}")

    # Copy the netlist for the simulation
    # The fill, tap and decap cells have no pins and are left out, which shortens loading.
    text, renamed = re.subn(r"(?m)^(\s*)(SDF[HL]x\d+_ASAP7_75t_(?:R|L|SL))(?=\s)", r"\1\2_shift", text)
    if renamed != len(flops):
        raise CheckError(f"netlist: {renamed} scan flop statements renamed for {len(flops)} scan flops")
    empty = "|".join(sorted(cell for cell, pins in cell_pins.items() if not pins))
    text, removed = re.subn(r"(?m)^\s*(?:" + empty + r")\s+\S+\s*\(\s*\)\s*;\n", "", text)
    say(f"{removed} cells without pins left out of the simulation")
    netlist_copy = os.path.join(build, "netlist.v")
    open(netlist_copy, "w").write(text)

    # Write the chain table
    # A chain that reaches no scan output gets length 0, which the bench never passes. Each pattern
    # is 16 bits longer than its chain.
    longest = max(len(chain["flops"]) for chain in chains)
    table = os.path.join(build, "chains.txt")
    with open(table, "w") as handle:
        for chain in chains:
            length = len(chain["flops"]) if chain["end"] else 0
            clock = CLOCKS.index(chain["clock"]) if chain["clock"] in CLOCKS else 0
            handle.write(f"{length} {chain['parity']} {clock} {2 * (length or longest) + 16}\n")

    # Shift every chain
    sources = models + [os.path.join(build, "models.v"), arguments.macro, netlist_copy, arguments.bench]
    groups = [list(range(CHAIN_COUNT))[start::arguments.groups] for start in range(arguments.groups)]
    results, statuses = simulate(arguments, build, sources, table, [group for group in groups if group])
    for index in range(CHAIN_COUNT):
        say(f"chain {index:2d}: simulation {results.get(index, 'FAIL no result')}")

    # Judge the trace and the shift
    problems = []
    traced = [chain["index"] for chain in chains if chain["errors"] or chain["findings"]]
    shifted = [index for index in range(CHAIN_COUNT) if not results.get(index, "").startswith("PASS")]
    if traced:
        problems.append("trace findings on chains " + " ".join(map(str, traced)))
    if outside:
        problems.append(f"{len(outside)} scan flops on no chain")
    if shifted:
        problems.append("simulation fails on chains " + " ".join(map(str, shifted)))
    missing = [index for index in range(CHAIN_COUNT) if index not in results]
    if missing or (not shifted and any(statuses)):
        problems.append(f"the simulation gave no result for {len(missing)} chains, exit codes {statuses}")

    if expected is not None:
        missed = [index for index in expected if index not in shifted]
        if problems and not missed and not missing:
            say(f"the case fails as it must: {'; '.join(problems)}")
            return 0
        reason = f"chains {' '.join(map(str, missed))} shifted cleanly" if missed else "results are missing"
        say(f"the case was not caught, {reason}: {'; '.join(problems) or 'no finding'}")
        return 1
    if problems:
        say("FAIL: " + "; ".join(problems))
        return 1
    total = sum(len(chain["flops"]) for chain in chains)
    say(f"PASS: {CHAIN_COUNT} chains, {total} flops, every pattern back after exactly its chain's length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
