#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_shift import Unparsed, parse_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
NET_PREFIX = "eco1_net"
# Random patterns a net is simulated with, as the bits of one integer.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def lef_directions(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: direction}}."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro[pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and pin == words[1]:
                pin = None
    return masters


def liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions: {master: {pin: text}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            start = cell.end()
            following = re.compile(r"\bcell\s*\(").search(text, start)
            body = text[start:following.start() if following else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 400]
                function = re.match(r"[^}]*?\bfunction\s*:\s*\"([^\"]*)\"", rest, re.S)
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = pins
    return functions


def function_tree(text):
    """A Liberty function as a tree of ('not', x), ('and', x, y), ('or', x, y), ('xor', x, y) and pin names."""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|\S", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word == "!":
            return ("not", primary())
        if word == "(":
            inside = disjunction()
            if take() != ")":
                raise Unparsed(f"cannot read the function '{text}'")
            node = inside
        elif re.match(r"[A-Za-z_]", word):
            node = word
        elif word in ("0", "1"):
            node = ("const", word)
        else:
            raise Unparsed(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(words):
        raise Unparsed(f"cannot read the function '{text}'")
    return tree


def evaluate(tree, names):
    if isinstance(tree, str):
        return names[tree]
    if tree[0] == "const":
        return MASK if tree[1] == "1" else 0
    if tree[0] == "not":
        return ~evaluate(tree[1], names) & MASK
    left, right = evaluate(tree[1], names), evaluate(tree[2], names)
    if tree[0] == "and":
        return left & right
    if tree[0] == "or":
        return left | right
    return left ^ right


def smt_text(tree, names):
    if isinstance(tree, str):
        return names[tree]
    if tree[0] == "const":
        return "true" if tree[1] == "1" else "false"
    return "(" + " ".join([tree[0]] + [smt_text(child, names) for child in tree[1:]]) + ")"


class Netlist:
    """One flat netlist with drivers and cone signatures."""

    def __init__(self, path, directions, top):
        modules = parse_netlist(path)
        if top not in modules:
            raise Unparsed(f"{path}: no module {top}")
        self.module = modules[top]
        self.path = path
        self.cells = {}          # name -> (master, {pin key: net})
        self.driver = {}         # net -> (cell, pin key) or ("", port)
        alias = {}
        for left, right in self.module.aliases:
            for target, source in zip(left, right):
                alias[target] = source
        self.alias = alias
        for master, name, pins in self.module.instances:
            if master not in directions:
                raise Unparsed(f"{path}: no LEF view of {master}")
            keys = {}
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if key not in directions[master]:
                        raise Unparsed(f"{path}: {master} has no pin {key}")
                    keys[key] = self.resolve(bit)
                    if directions[master][key] == "OUTPUT":
                        self.driver[keys[key]] = (name, key)
            self.cells[name] = (master, keys)
        self.directions = directions
        for name, direction in self.module.directions.items():
            for bit in self.module.bits(name):
                if direction == "input":
                    self.driver[bit] = ("", bit)
        self.outputs = [self.resolve(bit) for name, direction in self.module.directions.items()
                        if direction == "output" for bit in self.module.bits(name)]
        self.memo = {}
        self.digests = {}

    def resolve(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def boundary(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or self.directions[master].get("_block", False)

    def inputs_of(self, name):
        master, keys = self.cells[name]
        return [(key, net) for key, net in sorted(keys.items()) if self.directions[master][key] == "INPUT"]

    def value(self, net, functions, stimulus):
        """The net's value under the random patterns, from the registers, blocks, ports and constants
        behind it. Both netlists draw the same pattern for a source of the same name."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if top.startswith("1'b"):
                self.memo[top] = MASK if top == "1'b1" else 0
            elif source is None:
                self.memo[top] = 0
            elif source[0] == "" or self.boundary(source[0]):
                self.memo[top] = stimulus(f"{source[0]} {source[1]}")
            else:
                cell, key = source
                pending = [child for _, child in self.inputs_of(cell) if child not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                master = self.cells[cell][0]
                if key not in functions.get(master, {}):
                    raise Unparsed(f"{self.path}: no function for {master} pin {key}")
                names = {pin: self.memo[child] for pin, child in self.inputs_of(cell)}
                self.memo[top] = evaluate(functions[master][key], names)
            stack.pop()
        return self.memo[net]

    def signature(self, net):
        """A digest of the cells that drive a net, down to registers, blocks, ports and constants."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.digests:
                stack.pop()
                continue
            source = self.driver.get(top)
            if top.startswith("1'b") or source is None:
                self.digests[top] = f"const {top}" if source is None else ""
            elif source[0] == "" or self.boundary(source[0]):
                self.digests[top] = f"out {source[0]} {source[1]}"
            else:
                cell, key = source
                pending = [child for _, child in self.inputs_of(cell) if child not in self.digests]
                if pending:
                    stack.extend(pending)
                    continue
                text = self.cells[cell][0] + " " + key + " " + " ".join(
                    f"{pin}={self.digests[child]}" for pin, child in self.inputs_of(cell))
                self.digests[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.digests[net]

    def smt(self, net, functions, tag, defined, lines, variables):
        """SMT-LIB definitions of a net and the nets behind it; returns the net's SMT name."""
        stack = [net]
        while stack:
            top = stack[-1]
            if (tag, top) in defined:
                stack.pop()
                continue
            source = self.driver.get(top)
            if top.startswith("1'b") or source is None:
                defined[(tag, top)] = "true" if top == "1'b1" else "false"
            elif source[0] == "" or self.boundary(source[0]):
                name = f"{source[0]} {source[1]}"
                if name not in variables:
                    variables[name] = f"v{len(variables)}"
                    lines.append(f"(declare-const {variables[name]} Bool)")
                defined[(tag, top)] = variables[name]
            else:
                cell, key = source
                pending = [child for _, child in self.inputs_of(cell) if (tag, child) not in defined]
                if pending:
                    stack.extend(pending)
                    continue
                names = {pin: defined[(tag, child)] for pin, child in self.inputs_of(cell)}
                label = f"{tag}{len(defined)}"
                lines.append(f"(define-fun {label} () Bool {smt_text(functions[self.cells[cell][0]][key], names)})")
                defined[(tag, top)] = label
            stack.pop()
        return defined[(tag, net)]

    def endpoints(self, functions, stimulus):
        """Every input of a register, clock gate or block, and every output port, with its value."""
        found = {}
        for name, (master, keys) in self.cells.items():
            if self.boundary(name):
                for key, net in self.inputs_of(name):
                    found[(name, key)] = self.value(net, functions, stimulus)
        for net in self.outputs:
            found[("", net)] = self.value(net, functions, stimulus)
        return found

    def cone(self, net, stops=()):
        """The cells between a net and the registers, blocks, ports, constants and stop nets behind it."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            source = self.driver.get(current)
            if current in stops and current != net:
                continue
            if source is None or source[0] == "" or self.boundary(source[0]) or source[0] in seen:
                continue
            seen.add(source[0])
            cells.append(source[0])
            stack.extend(child for _, child in self.inputs_of(source[0]))
        return cells


def tcl_word(text):
    return "{" + text + "}"


def db_name(name):
    """An instance name as the layout database keeps it, with the bus brackets escaped."""
    return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


def net_name(net):
    return NET_PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", net.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--solver", default="z3", help="SMT-LIB solver")
    parser.add_argument("--layout", help="netlist of the layout; its nets may stand for nets of the new cones")
    parser.add_argument("--matches", type=int, default=8, help="layout nets tried for one net")
    parser.add_argument("--block", action="append", default=[], help="hardened block master")
    parser.add_argument("--top", default="rgx_top")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the new cells' names")
    parser.add_argument("--tcl", required=True, help="the cones, as Tcl lists for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    for block in args.block:
        if block not in directions:
            raise SystemExit(f"eco_cones: no LEF view of {block}")
        directions[block]["_block"] = True
    old = Netlist(args.old, directions, args.top)
    new = Netlist(args.new, directions, args.top)
    functions = {master: {pin: function_tree(text) for pin, text in pins.items()}
                 for master, pins in liberty_functions(args.liberty).items()}
    patterns = {}
    draw = random.Random(1)

    def stimulus(name):
        if name not in patterns:
            patterns[name] = draw.getrandbits(PATTERNS)
        return patterns[name]

    old_ends = old.endpoints(functions, stimulus)
    new_ends = new.endpoints(functions, stimulus)

    # CHANGED ENDPOINTS
    # An endpoint changes where any pattern gives another value. One that agrees on every pattern
    # but whose cells differ goes to the SMT solver, one query each, so the list is exact.
    changed = sorted(key for key, value in new_ends.items() if old_ends.get(key) != value)

    def endpoint_net(netlist, key):
        return key[1] if key[0] == "" else netlist.cells[key[0]][1][key[1]]

    doubtful = sorted(key for key, value in new_ends.items() if key not in changed and
                      old.signature(endpoint_net(old, key)) != new.signature(endpoint_net(new, key)))
    lines, defined, variables = [], {}, {}
    for key in doubtful:
        left = old.smt(endpoint_net(old, key), functions, "a", defined, lines, variables)
        right = new.smt(endpoint_net(new, key), functions, "b", defined, lines, variables)
        lines += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]

    def solve(queries, count):
        if count == 0:
            return []
        solved = subprocess.run([args.solver, "-in", "-smt2"], input="\n".join(queries) + "\n",
                                capture_output=True, text=True)
        answers = solved.stdout.split()
        if len(answers) != count or set(answers) - {"sat", "unsat"}:
            raise SystemExit(f"eco_cones: the solver gave {len(answers)} answers for {count} "
                             f"queries: {solved.stdout[:200]} {solved.stderr[:200]}")
        return answers

    answers = solve(lines, len(doubtful))
    changed = sorted(set(changed) | {key for key, answer in zip(doubtful, answers) if answer == "sat"})
    removed = sorted(key for key in old_ends if key not in new_ends)
    added_flops = sorted({name for name, _ in changed if name and name not in old.cells})
    problems = []
    changed = [(name, key) for name, key in changed if name not in added_flops or key == "D"]
    for name, key in changed:
        if name == "":
            problems.append(f"output port {key} changed")
        elif not SEQUENTIAL.match(new.cells[name][0]) or key != "D":
            problems.append(f"{name} pin {key} changed")
    for name, key in removed:
        problems.append(f"{name or 'port'} {key} is gone from the new netlist")
    for name in added_flops:
        if not new.cells[name][0].startswith("DFF"):
            problems.append(f"new cell {name} is a {new.cells[name][0]}")

    # SHARED LOGIC
    # A net of the new cones that equals a net of the layout is taken from the layout, so only
    # logic that is new gets copied. Candidates agree on every pattern, and the solver proves each.
    layout_nets = set()
    if args.layout:
        layout_nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;",
                                     Path(args.layout).read_text(), re.M))
    by_value = {}
    for net, value in old.memo.items():
        if net in layout_nets and value not in (0, MASK):
            by_value.setdefault(value, []).append(net)
    changed_nets = {new.cells[name][1][key] for name, key in changed}
    whole = set()
    for net in changed_nets:
        whole.update(new.cone(net))
    candidates = []
    for cell in sorted(whole):
        for key, net in sorted(new.cells[cell][1].items()):
            if new.directions[new.cells[cell][0]][key] == "OUTPUT" and net not in changed_nets:
                for match in sorted(by_value.get(new.memo.get(net), []))[:args.matches]:
                    candidates.append((net, match))
    lines, defined, variables = [], {}, {}
    for net, match in candidates:
        left = old.smt(match, functions, "a", defined, lines, variables)
        right = new.smt(net, functions, "b", defined, lines, variables)
        lines += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
    answers = solve(lines, len(candidates))
    shared = {}
    for (net, match), answer in zip(candidates, answers):
        if answer == "unsat":
            shared.setdefault(net, []).append(match)

    # NEW CONES
    cone_cells = []
    seen = set()
    for name, key in changed:
        for cell in new.cone(new.cells[name][1][key], shared):
            if cell not in seen:
                seen.add(cell)
                cone_cells.append(cell)
    sources = {}
    cone_inputs = [net for cell in cone_cells for _, net in new.inputs_of(cell)]
    cone_inputs += [new.cells[name][1][key] for name, key in changed]
    for net in cone_inputs:
        source = new.driver.get(net)
        if net in shared:
            sources[net] = ("nets", shared[net])
        elif net.startswith("1'b"):
            sources[net] = ("const", net)
        elif source is None:
            problems.append(f"net {net} has no driver")
        elif source[0] == "":
            sources[net] = ("port", source[1])
        elif new.boundary(source[0]):
            sources[net] = ("pin", source[0], source[1])

    # TCL FOR THE ECO STAGE
    lines = ["# Generated by flow/eco_cones.py from the two netlists; do not edit."]
    lines.append(f"set eco_old_netlist {tcl_word(args.old)}")
    lines.append(f"set eco_new_netlist {tcl_word(args.new)}")
    lines.append("set eco_sources {")
    for net, source in sorted(sources.items()):
        if source[0] == "nets":
            lines.append(f"  {{{net_name(net)} nets {{{' '.join(tcl_word(db_name(name)) for name in source[1])}}}}}")
        elif source[0] == "pin":
            lines.append(f"  {{{net_name(net)} pin {tcl_word(db_name(source[1]))} {source[2]}}}")
        else:
            lines.append(f"  {{{net_name(net)} {source[0]} {tcl_word(db_name(source[1]))}}}")
    lines.append("}")
    lines.append("set eco_new_flops {")
    for name in added_flops:
        master, keys = new.cells[name]
        outputs = " ".join(f"{key} {net_name(net)}" for key, net in sorted(keys.items())
                           if directions[master][key] == "OUTPUT")
        lines.append(f"  {{{tcl_word(db_name(name))} {master} {{{outputs}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in cone_cells:
        master, keys = new.cells[cell]
        pins = " ".join(f"{key} {net_name(net)}" for key, net in sorted(keys.items()))
        lines.append(f"  {{{args.prefix}{net_name(cell)[len(NET_PREFIX):]} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for name, key in changed:
        lines.append(f"  {{{tcl_word(db_name(name))} {key} {net_name(new.cells[name][1][key])}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # REPORT
    report = [f"old netlist      {args.old}", f"new netlist      {args.new}",
              f"endpoints        {len(new_ends)}", f"solver queries   {len(doubtful)}",
              f"changed          {len(changed)}",
              f"new registers    {len(added_flops)}", f"cone cells       {len(cone_cells)}",
              f"cone sources     {len(sources)}", f"shared nets      {len(shared)}", ""]
    report += [f"changed {name} {key}" for name, key in changed]
    report += [f"problem {text}" for text in problems]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:10]))
    if problems:
        print("\n".join(f"eco_cones: {text}" for text in problems), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except Unparsed as error:
        sys.exit(f"eco_cones: {error}")
