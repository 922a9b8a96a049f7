#!/usr/bin/env python3
# Functional patch of a routed netlist

import argparse
import collections
import concurrent.futures
import gzip
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Patch a routed netlist to a new synthesis of changed RTL.")
parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--routed", required=True, help="netlist written from the routed database")
parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries of one corner")
parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF views of the macros")
parser.add_argument("--top", default="tx_scoreboard")
parser.add_argument("--prefix", required=True, help="prefix of added cell and net names")
parser.add_argument("--changed", nargs="*", default=[], help="instances whose RTL changed, proved point by point")
parser.add_argument("--patterns", type=int, default=1024, help="random patterns of the signatures")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=4, help="solver runs side by side")
parser.add_argument("--timeout", type=int, default=20, help="seconds for each proof")
parser.add_argument("--retry-timeout", type=int, default=60, help="seconds for an undecided proof, tried alone")
parser.add_argument("--work", required=True, help="folder for the solver's files")
parser.add_argument("--edits", required=True, help="edit list written for the layout stage")
parser.add_argument("--report", required=True, help="summary of the patch")
parser.add_argument("--removed", help="sign-off configuration part that lists the removed cells")
parser.add_argument("--netlist", help="write the patched netlist, flat, for a routed netlist that is a synthesis")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)


def say(text):
    print(f"eco patch: {text}", flush=True)


# Cell libraries
# Only what the patch needs: pin directions, output functions, and whether a cell holds state.
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = False
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with opener(path, "rt") as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                match = re.match(r"pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                if cell is not None:
                    if re.match(r"(ff|latch|statetable)\s*\(", text):
                        cell.state = True
                    if text.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                        cell.state = True
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                    if match and pin is not None:
                        cell.pins[pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match and pin is not None:
                        cell.functions[pin] = re.sub(r"\s+", "", match.group(1))
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


def read_macro_lef(paths, cells):
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = cells.setdefault(words[1], Cell(words[1]))
                    macro.state = True
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None


# Structural Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_verilog(path):
    with open(path) as stream:
        words = tokens(stream.read())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        word = words[position]
        position += 1
        if expected is not None and word != expected:
            raise SystemExit(f"eco patch: {path}: expected {expected!r}, found {word!r} at token {position}")
        return word

    def expression():
        # A list of bit references, most significant first
        word = take()
        if word == "{":
            bits = []
            while True:
                bits.extend(expression())
                separator = take()
                if separator == "}":
                    return bits
        if "'" in word:
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [("const", (number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = plain(word)
        if position < len(words) and words[position] == "[":
            take("[")
            high = int(take())
            if words[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)]
            take("]")
            return [("net", f"{name}[{high}]")]
        return [("net", name)]

    while position < len(words):
        word = take()
        if word != "module":
            continue
        module = Module(plain(take()))
        modules[module.name] = module
        take("(")
        while words[position] != ")":
            word = take()
            if word != ",":
                module.ports.append(plain(word))
        take(")")
        take(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                bits = None
                if words[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    bits = (high, low)
                while True:
                    name = plain(take())
                    if word != "wire":
                        module.directions[name] = word
                    if bits is not None:
                        module.ranges[name] = bits
                    separator = take()
                    if separator == ";":
                        break
                continue
            if word == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns.append((left, right))
                continue
            kind = plain(word)
            name = plain(take())
            take("(")
            pins = {}
            while words[position] != ")":
                take(".")
                pin = plain(take())
                take("(")
                bits = [] if words[position] == ")" else expression()
                take(")")
                pins[pin] = bits
                if words[position] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((kind, name, pins))
    return modules


def expand(module, name):
    # Bits of a whole name, most significant first
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.kinds = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def flatten(modules, top, library, label):
    netlist = Netlist(label)
    root = modules[top]
    for port in root.ports:
        for bit in expand(root, port):
            netlist.ports[bit] = root.directions[port]

    def resolve(binding, prefix, reference):
        kind, name = reference
        if kind == "const":
            return f"1'b{name}"
        return binding.get(name, prefix + name)

    def visit(module, prefix, binding):
        for left, right in module.assigns:
            for target, source in zip(left, right):
                a = resolve(binding, prefix, target)
                b = resolve(binding, prefix, source)
                if a != b:
                    netlist.alias[a] = b
        for kind, name, pins in module.instances:
            full = prefix + name
            if kind in modules:
                child = modules[kind]
                inner = {}
                for pin, bits in pins.items():
                    names = expand(child, pin)
                    if len(names) != len(bits):
                        raise SystemExit(f"eco patch: {label}: {full}.{pin} has {len(bits)} bits for {len(names)}")
                    for inner_name, reference in zip(names, bits):
                        inner[inner_name] = resolve(binding, prefix, reference)
                visit(child, full + "/", inner)
                continue
            if kind not in library and not pins:
                continue
            if kind not in library:
                raise SystemExit(f"eco patch: {label}: cell {kind} of {full} is in no library")
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = resolve(binding, prefix, bits[0])
                else:
                    for index, reference in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = resolve(binding, prefix, reference)
            netlist.cells[full] = connections
            netlist.kinds[full] = kind

    visit(root, "", {})
    for cell, connections in netlist.cells.items():
        kind = library[netlist.kinds[cell]]
        for pin, net in list(connections.items()):
            net = netlist.find(net)
            connections[pin] = net
            direction = kind.pins.get(pin.split("[")[0] if pin not in kind.pins else pin)
            if direction == "output":
                netlist.driver[net] = (cell, pin)
            else:
                netlist.loads[net].append((cell, pin))
    return netlist


# Cell libraries and the three netlists
library = read_liberty(args.liberty)
read_macro_lef(args.macro_lef, library)
say(f"{len(library)} cells read from {len(args.liberty)} libraries")
new = flatten(read_verilog(args.new), args.top, library, "new")
routed = flatten(read_verilog(args.routed), args.top, library, "routed")
for netlist in (new, routed):
    say(f"{netlist.label}: {len(netlist.cells)} cells, {len(netlist.driver)} driven nets")


# Registers keep their names, but synthesis may name one after another kind of inferred cell
# (a4_ack$_SDFF_PP0_ against a4_ack$_DFF_P_), so the new netlist takes the frozen names.
def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def take_names(netlist, reference):
    frozen = {}
    for cell in reference.cells:
        if library[reference.kinds[cell]].state:
            frozen[register_base(cell)] = cell
    renamed = {}
    for cell in list(netlist.cells):
        if not library[netlist.kinds[cell]].state or cell in reference.cells:
            continue
        name = frozen.get(register_base(cell))
        if name is not None and name not in netlist.cells:
            renamed[cell] = name
    for cell, name in renamed.items():
        netlist.cells[name] = netlist.cells.pop(cell)
        netlist.kinds[name] = netlist.kinds.pop(cell)
    for net, (cell, pin) in list(netlist.driver.items()):
        if cell in renamed:
            netlist.driver[net] = (renamed[cell], pin)
    for net, loads in netlist.loads.items():
        netlist.loads[net] = [(renamed.get(cell, cell), pin) for cell, pin in loads]
    return len(renamed)


def constant(netlist, net):
    if net.startswith("1'b"):
        return int(net[3])
    driver = netlist.driver.get(net)
    if driver is None:
        return None
    cell = library[netlist.kinds[driver[0]]]
    function = cell.functions.get(driver[1])
    if function in ("1", "0") and not cell.inputs():
        return int(function)
    return None


def leaf(netlist, cell):
    kind = library[netlist.kinds[cell]]
    return kind.state or not kind.functions


def cell_class(kind):
    cell = library[kind]
    return (tuple(sorted(cell.functions.items())), tuple(sorted(cell.inputs())))


# Cell functions
# A function of the library becomes a tree of ('not', x), ('and', ...), ('or', ...), ('xor', ...), pins and
# constants, evaluated on bit vectors for signatures and written out for the solver.
def parse_function(text):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def unary():
        word = take()
        if word == "!":
            return ("not", unary())
        if word == "(":
            value = disjunction()
            take()
            result = value
        elif word in ("0", "1"):
            result = ("const", int(word))
        else:
            result = ("pin", word)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def conjunction():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor",) + tuple(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = disjunction()
    if position != len(words):
        raise SystemExit(f"eco patch: can't read the function {text!r}")
    return tree


trees = {}


def tree_of(kind, pin):
    if (kind, pin) not in trees:
        trees[(kind, pin)] = parse_function(library[kind].functions[pin])
    return trees[(kind, pin)]


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    parts = [evaluate(part, values, mask) for part in tree[1:]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {' '.join(smt(part, names) for part in tree[1:])})"


def inputs_of(netlist, cell):
    return [(name, netlist.cells[cell][name]) for name in sorted(library[netlist.kinds[cell]].inputs())]


def leaf_name(netlist, net):
    # Name of a cone input, shared by both netlists: a port, a register or macro pin, a constant
    value = constant(netlist, net)
    if value is not None:
        return ("const", value)
    driver = netlist.driver.get(net)
    if driver is None:
        return ("port", net) if net in netlist.ports else ("open", netlist.label, net)
    if leaf(netlist, driver[0]):
        return ("leaf", driver[0], driver[1])
    return None


# Walk a cone in order, inputs first
def cone_order(netlist, nets, stop=None):
    order = []
    seen = set()
    for start in nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if leaf_name(netlist, net) is not None or (stop is not None and stop(net)):
                order.append(net)
                continue
            stack.append((net, True))
            for _, net_in in inputs_of(netlist, netlist.driver[net][0]):
                if net_in not in seen:
                    stack.append((net_in, False))
    return order


# Signatures on random patterns
# Both netlists see the same value on every register, port and macro output of one name.
generator = random.Random(args.seed)
mask = (1 << args.patterns) - 1
leaf_values = {}


def leaf_value(name):
    if name[0] == "const":
        return mask if name[1] else 0
    if name not in leaf_values:
        leaf_values[name] = generator.getrandbits(args.patterns)
    return leaf_values[name]


def signatures(netlist):
    values = {}
    nets = list(netlist.driver) + [port for port, direction in netlist.ports.items() if direction == "input"]
    for net in cone_order(netlist, nets):
        name = leaf_name(netlist, net)
        if name is not None:
            values[net] = leaf_value(name)
            continue
        cell, pin = netlist.driver[net]
        pins = {pin_name: values[net_in] for pin_name, net_in in inputs_of(netlist, cell)}
        values[net] = evaluate(tree_of(netlist.kinds[cell], pin), pins, mask)
    return values


say(f"{take_names(new, routed)} registers of the new synthesis take their routed names")
routed_value = signatures(routed)
new_value = signatures(new)
say(f"signatures of {args.patterns} patterns: {len(routed_value)} routed nets, {len(new_value)} new nets")


# Structural keys
# Two nets with one key compute one function, since their cones hold the same cells joined the same way
# on the same inputs.
keys = {}


def structure(netlist):
    found = {}

    def key_of(net):
        if net in found:
            return found[net]
        for current in cone_order(netlist, [net], stop=lambda other: other in found):
            if current in found:
                continue
            name = leaf_name(netlist, current)
            if name is not None:
                found[current] = keys.setdefault(name, len(keys))
                continue
            cell, pin = netlist.driver[current]
            value = (cell_class(netlist.kinds[cell]), pin,
                     tuple((name_in, found[net_in]) for name_in, net_in in inputs_of(netlist, cell)))
            found[current] = keys.setdefault(value, len(keys))
        return found[net]

    return key_of


routed_key = structure(routed)
new_key = structure(new)


# Proofs by the solver
# Each query asks whether a new net and a routed net can differ; unsat proves them equal. Queries of one
# batch share one file and one solver run.
batch_number = 0


def prove(pairs, retry=False, raw=False):
    global batch_number
    if not pairs:
        return []
    batch_number += 1
    declared = {}
    lines = ["(set-option :produce-models false)"]

    def define(netlist, tag, nets):
        names = {}
        for net in cone_order(netlist, nets):
            name = leaf_name(netlist, net)
            if name is not None:
                if name[0] == "const":
                    names[net] = "true" if name[1] else "false"
                    continue
                if name not in declared:
                    declared[name] = f"l{len(declared)}"
                    lines.append(f"(declare-const {declared[name]} Bool)")
                names[net] = declared[name]
                continue
            cell, pin = netlist.driver[net]
            pins = {pin_name: names[net_in] for pin_name, net_in in inputs_of(netlist, cell)}
            symbol = f"{tag}{len(names)}"
            lines.append(f"(define-fun {symbol} () Bool {smt(tree_of(netlist.kinds[cell], pin), pins)})")
            names[net] = symbol
        return names

    new_names = define(new, "n", [pair[0] for pair in pairs])
    routed_names = define(routed, "r", [pair[1] for pair in pairs])
    header = "\n".join(lines) + "\n"
    queries = [f"(push) (assert (xor {new_names[new_net]} {routed_names[routed_net]})) (check-sat) (pop)"
               for new_net, routed_net in pairs]

    # Split the queries over the jobs, then try each undecided one again alone with a longer timeout
    # Only the endpoints' proofs are tried again: an undecided cut point leaves the net to the copied cone.
    share = -(-len(queries) // args.jobs)
    parts = [list(range(start, min(start + share, len(queries)))) for start in range(0, len(queries), share)]
    answers = solve(f"batch_{batch_number}", header, queries, parts, args.timeout)
    undecided = [index for index, answer in enumerate(answers) if answer == "unknown"]
    if undecided and retry:
        retried = solve(f"batch_{batch_number}_retry", header, queries, [[index] for index in undecided],
                        args.retry_timeout)
        for index in undecided:
            answers[index] = retried[index]
        left = sum(1 for index in undecided if answers[index] == "unknown")
        say(f"batch {batch_number}: {len(undecided)} of {len(queries)} queries undecided in {args.timeout} s, "
            f"{len(undecided) - left} decided in {args.retry_timeout} s, {left} taken as different")
    elif undecided:
        say(f"batch {batch_number}: {len(undecided)} of {len(queries)} queries undecided in {args.timeout} s, "
            f"taken as different")
    if raw:
        return answers
    return [answer == "unsat" for answer in answers]


def solve(stem, header, queries, parts, timeout_s):
    # Run the parts side by side, each in one solver run of its own file
    def run(numbered):
        number, part = numbered
        path = os.path.join(args.work, f"{stem}_{number + 1}.smt2")
        with open(path, "w") as stream:
            stream.write(header + f"(set-option :timeout {timeout_s * 1000})\n")
            stream.write("\n".join(queries[index] for index in part) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        found = result.stdout.split()
        if len(found) != len(part) or any(answer not in ("sat", "unsat", "unknown") for answer in found):
            raise SystemExit(f"eco patch: the solver gave {len(found)} answers for {len(part)} queries ({path}): "
                             f"{result.stderr[-300:]}")
        return part, found

    answers = [None] * len(queries)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for part, found in pool.map(run, enumerate(parts)):
            for index, answer in zip(part, found):
                answers[index] = answer
    return answers


# Endpoints: data pins of registers, clock gates and macros, and output ports
def endpoints(netlist):
    points = {}
    for cell, connections in netlist.cells.items():
        kind = library[netlist.kinds[cell]]
        if not kind.state:
            continue
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if kind.pins.get(pin, kind.pins.get(base)) != "input":
                continue
            if base in ("CLK", "clk", "rclk", "wclk", "GCLK", "SE", "SI"):
                continue
            points[(cell, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out["):
            points[("port", port)] = port
    return points


def in_changed(cell):
    return any(cell == prefix or cell.startswith(prefix + "/") for prefix in args.changed)


routed_points = endpoints(routed)
new_points = endpoints(new)
removed_points = sorted(point for point in routed_points if point not in new_points)
if removed_points:
    for point in removed_points[:20]:
        say(f"gone: {point}")
    raise SystemExit("eco patch: the new synthesis drops endpoints, which an added-logic patch can't do")

# Sort the endpoints: same structure, other signature, or a proof for those in changed instances
changed = []
to_prove = []
same_structure = same_signature = 0
for point, net in sorted(new_points.items()):
    if point not in routed_points:
        changed.append((point, "new"))
        continue
    routed_net = routed_points[point]
    if new_key(net) == routed_key(routed_net):
        same_structure += 1
    elif new_value[net] != routed_value[routed_net]:
        changed.append((point, "changed"))
    elif in_changed(point[0]):
        to_prove.append(point)
    else:
        same_signature += 1


# An endpoint whose proof stays undecided is kept when its cone reads the same inputs in both netlists and has
# the same signature, which adder trees of one function in two structures give; any other is copied.
def cone_inputs(netlist, net):
    return set(name for name in (leaf_name(netlist, item) for item in cone_order(netlist, [net])) if name is not None)


answers = prove([(new_points[point], routed_points[point]) for point in to_prove], retry=True, raw=True)
verdicts = [answer == "unsat" for answer in answers]
undecided_kept = []
for point, answer in zip(to_prove, answers):
    if answer == "unsat":
        continue
    if answer == "unknown" and cone_inputs(new, new_points[point]) == cone_inputs(routed, routed_points[point]):
        undecided_kept.append(point)
        say(f"undecided, kept by signature and inputs: {point[0]} {point[1]}")
        continue
    changed.append((point, "changed"))
changed.sort()
say(f"{len(new_points)} endpoints: {same_structure} of the same structure, {same_signature} of the same signature "
    f"outside the changed instances, {sum(verdicts)} of {len(to_prove)} proved equal, {len(undecided_kept)} undecided "
    f"and kept by signature and inputs, {len(changed)} new or changed")
for point, state in changed:
    say(f"{state}: {point[0]} {point[1]}")
    if point[0] == "port":
        raise SystemExit(f"eco patch: output port {point[1]} changes, which this patch does not handle")


# Routed nets by structure and by signature, the candidates for cut points
routed_by_key = {}
routed_by_value = collections.defaultdict(list)
for net in list(routed.driver) + [port for port, direction in routed.ports.items() if direction == "input"]:
    routed_by_key.setdefault(routed_key(net), net)
    routed_by_value[routed_value[net]].append(net)


def scope(net):
    return net.rpartition("/")[0]


# Cone of each changed endpoint, cut where the routed design has a net of the same function
added = {}
new_registers = set()
reached = {}
cuts = collections.Counter()
CANDIDATES = 6


def settle(wave):
    # Find each net of the wave in the routed design, or add its driver and return its inputs
    proposals = []
    for net in wave:
        match = routed_by_key.get(new_key(net))
        if match is not None:
            reached[net] = ("routed", match)
            cuts["structure"] += 1
            continue
        candidates = routed_by_value.get(new_value[net], [])
        near = [other for other in candidates if scope(other) == scope(net)]
        for other in (near + [other for other in candidates if scope(other) != scope(net)])[:CANDIDATES]:
            proposals.append((net, other))
    verdicts = prove(proposals)
    for (net, other), equal in zip(proposals, verdicts):
        if equal and net not in reached:
            reached[net] = ("routed", other)
            cuts["proof"] += 1
    following = []
    for net in wave:
        if net in reached:
            continue
        value = constant(new, net)
        if value is not None:
            reached[net] = ("const", value)
            continue
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco patch: new net {net} has no driver and no routed match")
        cell, pin = driver
        reached[net] = ("added", net)
        if leaf(new, cell):
            if cell in routed.cells:
                reached[net] = ("routed", routed.cells[cell][pin])
                continue
            new_registers.add(cell)
            added[cell] = new.kinds[cell]
            for pin_name, net_in in new.cells[cell].items():
                if library[new.kinds[cell]].pins.get(pin_name) == "input" and pin_name != "CLK":
                    following.append(net_in)
            continue
        added[cell] = new.kinds[cell]
        following.extend(net_in for _, net_in in inputs_of(new, cell))
    return [net for net in dict.fromkeys(following) if net not in reached]


wave = []
for (cell, pin), state in changed:
    wave.append(new.cells[cell][pin])
    if state == "new" and cell not in routed.cells:
        new_registers.add(cell)
        added[cell] = new.kinds[cell]
        for pin_name, net_in in new.cells[cell].items():
            if library[new.kinds[cell]].pins.get(pin_name) == "input" and pin_name != "CLK":
                wave.append(net_in)
wave = [net for net in dict.fromkeys(wave) if net not in reached]
rounds = 0
while wave:
    rounds += 1
    wave = settle(wave)
say(f"cones settled in {rounds} waves: {cuts['structure']} cut points by structure, {cuts['proof']} by proof")

# Routed cells that the changed endpoints no longer read
moved = set((cell, pin) for (cell, pin), state in changed if state == "changed")
used = set(value for kind, value in reached.values() if kind == "routed")
dead = set()
pending = [routed.cells[cell][pin] for cell, pin in moved]
while pending:
    net = pending.pop()
    still = [load for load in routed.loads.get(net, []) if load[0] not in dead and load not in moved]
    if still or net in routed.ports or net in used:
        continue
    driver = routed.driver.get(net)
    if driver is None or leaf(routed, driver[0]) or driver[0] in dead:
        continue
    cell = driver[0]
    outputs = [routed.cells[cell][pin] for pin in library[routed.kinds[cell]].outputs() if pin in routed.cells[cell]]
    if any(other != net and routed.loads.get(other) for other in outputs):
        continue
    dead.add(cell)
    pending.extend(net_in for _, net_in in inputs_of(routed, cell))
say(f"{len(added)} cells to add ({len(new_registers)} registers), {len(dead)} routed cells no longer read")

# Edit list
# cell NAME MASTER; connect NAME PIN NET; clock NAME PIN ROOT; move_load NAME PIN NET; remove NAME. Nets that
# the routed design lacks take the prefix, and const0 and const1 stand for tie cells.
def added_name(cell):
    if cell in new_registers:
        return cell
    head, _, tail = cell.rpartition("/")
    return f"{head}/{args.prefix}{tail.strip('_')}" if head else f"{args.prefix}{tail.strip('_')}"


def net_name(net):
    kind, value = reached.get(net, ("added", net))
    if kind == "routed":
        return value
    if kind == "const":
        return f"const{value}"
    head, _, tail = value.rpartition("/")
    return f"{head}/{args.prefix}{tail.strip('_')}" if head else f"{args.prefix}{tail.strip('_')}"


def clock_root(net):
    # The port or clock gate that clocks a new register in the patched synthesis
    driver = new.driver.get(net)
    while driver is not None:
        cell, pin = driver
        kind = library[new.kinds[cell]]
        if kind.clock_gate or kind.state:
            return cell
        inputs = kind.inputs()
        if len(inputs) != 1:
            return cell
        net = new.cells[cell][inputs[0]]
        driver = new.driver.get(net)
    if net not in new.ports:
        raise SystemExit(f"eco patch: clock net {net} has no source")
    return net


lines = []
for cell in sorted(added):
    lines.append(f"cell {added_name(cell)} {added[cell]}")
for cell in sorted(added):
    kind = library[added[cell]]
    for pin, net in sorted(new.cells[cell].items()):
        if kind.pins.get(pin) == "output":
            lines.append(f"connect {added_name(cell)} {pin} {net_name(net)}")
        elif pin == "CLK":
            lines.append(f"clock {added_name(cell)} {pin} {clock_root(net)}")
        else:
            lines.append(f"connect {added_name(cell)} {pin} {net_name(net)}")
for (cell, pin), state in changed:
    if state == "changed":
        lines.append(f"move_load {cell} {pin} {net_name(new.cells[cell][pin])}")
for cell in sorted(dead):
    lines.append(f"remove {cell}")
with open(args.edits, "w") as stream:
    stream.write("\n".join(lines) + "\n")

# Summary
by_kind = collections.Counter(added.values())
with open(args.report, "w") as stream:
    stream.write(f"endpoints: {len(new_points)}, {same_structure} of the same structure, {same_signature} of the same "
                 f"signature outside the changed instances, {sum(verdicts)} of {len(to_prove)} proved equal, "
                 f"{len(undecided_kept)} undecided and kept by signature and inputs\n")
    for cell, pin in undecided_kept:
        stream.write(f"  undecided {cell} {pin}\n")
    stream.write(f"endpoints new or changed: {len(changed)}\n")
    for (cell, pin), state in changed:
        stream.write(f"  {state:8s} {cell} {pin}\n")
    stream.write(f"cells added: {len(added)} ({len(new_registers)} registers)\n")
    for kind, count in by_kind.most_common():
        stream.write(f"  {count:5d} {kind}\n")
    stream.write(f"cut points: {cuts['structure']} by structure, {cuts['proof']} by proof\n")
    stream.write(f"routed cells no longer read, removed: {len(dead)}\n")
    for cell in sorted(dead):
        stream.write(f"  {cell} {routed.kinds[cell]}\n")

# Patched netlist
# Where the netlist being patched is the frozen synthesis, the patch applied to it is the patched synthesis in
# the frozen structure, written flat with escaped hierarchical names.
def write_netlist(path):
    cells = {cell: dict(pins) for cell, pins in routed.cells.items() if cell not in dead}
    kinds = {cell: routed.kinds[cell] for cell in cells}
    for cell, master in added.items():
        kinds[added_name(cell)] = master
        cells[added_name(cell)] = {pin: net_name(net) for pin, net in new.cells[cell].items()}
        if cell in new_registers:
            root = clock_root(new.cells[cell]["CLK"])
            if root in routed.ports:
                cells[added_name(cell)]["CLK"] = root
            else:
                outputs = library[routed.kinds[root]].outputs()
                cells[added_name(cell)]["CLK"] = routed.cells[root][outputs[0]]
    for (cell, pin), state in changed:
        if state == "changed":
            cells[cell][pin] = net_name(new.cells[cell][pin])
    ties = 0
    for cell in list(cells):
        for pin, net in cells[cell].items():
            if net.startswith("const"):
                tie = f"{args.prefix}tie_{ties}"
                ties += 1
                high = net.endswith("1")
                kinds[tie] = "TIEHIx1_ASAP7_75t_R" if high else "TIELOx1_ASAP7_75t_R"
                cells[tie] = {("H" if high else "L"): f"{args.prefix}tie_{ties}_net"}
                cells[cell][pin] = f"{args.prefix}tie_{ties}_net"

    buses = collections.OrderedDict()
    for port, direction in routed.ports.items():
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        entry = buses.setdefault(base, [direction, set()])
        if bit is not None:
            entry[1].add(bit)

    def name(net):
        if net in routed.ports:
            return net
        if net.startswith("1'b"):
            return net
        return "\\" + net + " " if not re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", net) else net

    nets = set()
    for pins in cells.values():
        nets.update(pins.values())
    with open(path, "w") as stream:
        stream.write(f"// Generated by scripts/eco_patch.py: the frozen synthesis with the ECO's patch, flat\n")
        stream.write(f"module {args.top}({', '.join(buses)});\n")
        for base, (direction, bits) in buses.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            stream.write(f"  {direction} {width}{base};\n")
        for net in sorted(nets):
            if net not in routed.ports and not net.startswith("1'b"):
                stream.write(f"  wire {name(net)};\n")
        for cell in sorted(cells):
            groups = collections.OrderedDict()
            for pin, net in sorted(cells[cell].items()):
                match = re.match(r"^(.*)\[(\d+)\]$", pin)
                if match and kinds[cell] not in library or (match and not library[kinds[cell]].functions
                                                            and library[kinds[cell]].state
                                                            and match.group(1) not in library[kinds[cell]].pins):
                    groups.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    groups[pin] = net
            connections = []
            for pin, net in groups.items():
                if isinstance(net, dict):
                    bits = [name(net[bit]) for bit in sorted(net, reverse=True)]
                    connections.append(f".{pin}({{{', '.join(bits)}}})")
                else:
                    connections.append(f".{pin}({name(net)})")
            stream.write(f"  {kinds[cell]} {name(cell)} ({', '.join(connections)});\n")
        stream.write("endmodule\n")
    say(f"patched netlist in {path}: {len(cells)} cells")


if args.netlist:
    write_netlist(args.netlist)

# Removed cells for the sign-off command's frozen table, named as it prints them
if args.removed:
    names = sorted(cell.replace("/", ".") for cell in dead)
    rows = ["# Cells of the routed start that the ECO removes, generated by scripts/eco_patch.py from its edit list",
            "# (make eco-removed): standing logic that the patched cones leave unread",
            "[frozen]", "except = ["]
    row = " "
    for name in names:
        item = f' "{name}",'
        if len(row) + len(item) > 118:
            rows.append(row)
            row = " "
        row += item
    rows.append(row)
    rows.append("]")
    with open(args.removed, "w") as stream:
        stream.write("\n".join(rows) + "\n")
say(f"edits in {args.edits}, summary in {args.report}")
