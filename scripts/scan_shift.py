#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["L", "SL"]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^INV")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")
# Flop output delay in the model copy, so that flops behind a deeper clock tree never see the new
# state of their neighbours in the same time step (ns).
CLOCK_TO_OUTPUT = "0.02"


class Unparsed(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in order
        self.directions = {}
        self.widths = {}         # name -> (msb, lsb)
        self.instances = []      # (master, name, {pin: [bits]})
        self.aliases = []        # (left bits, right bits) of assign statements

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise Unparsed(f"cannot read '{gap.strip()[:40]}'")
        found.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise Unparsed(f"cannot read '{text[position:].strip()[:40]}'")
    return found


def parse_expression(module, words):
    """Bits of a connection or assign operand, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            raise Unparsed(f"{module.name}: unclosed concatenation")
        bits = []
        depth = 0
        part = []
        for word in words[1:-1]:
            if word == "," and depth == 0:
                bits += parse_expression(module, part)
                part = []
                continue
            depth += word == "{"
            depth -= word == "}"
            part.append(word)
        return bits + parse_expression(module, part)
    if re.match(r"^\d+'[bB]", words[0]) and len(words) == 1:
        value = words[0].split("'")[1][1:].replace("_", "")
        width = int(words[0].split("'")[0])
        return [f"1'b{bit}" for bit in value.rjust(width, "0")]
    if len(words) == 1:
        return module.bits(words[0])
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return [f"{words[0]}[{words[2]}]"]
    if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{words[0]}[{index}]" for index in range(msb, lsb + step, step)]
    raise Unparsed(f"{module.name}: cannot read the expression '{' '.join(words)}'")


def parse_netlist(path):
    modules = {}
    words = tokens_of(Path(path).read_text())
    statements = []
    current = []
    for word in words:
        if word == ";":
            statements.append(current)
            current = []
        elif word == "endmodule":
            if current:
                raise Unparsed(f"{path}: statement cut by endmodule")
            statements.append(["endmodule"])
        else:
            current.append(word)
    if current:
        raise Unparsed(f"{path}: text after the last statement")
    module = None
    for statement in statements:
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
            module.ports = [word for word in statement[2:] if word not in "(),"]
        elif module is None:
            raise Unparsed(f"{path}: '{head}' outside a module")
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (word for word in rest if word != ","):
                if width:
                    module.widths[name] = width
                if head != "wire":
                    module.directions[name] = head
        elif head == "assign":
            equal = statement.index("=")
            module.aliases.append((parse_expression(module, statement[1:equal]),
                                   parse_expression(module, statement[equal + 1:])))
        else:
            master, name = statement[0], statement[1]
            if statement[2] != "(" or statement[-1] != ")":
                raise Unparsed(f"{path}: cannot read the instance {name}")
            pins = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise Unparsed(f"{path}: {name}: named connections only")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    depth += body[end] == "("
                    depth -= body[end] == ")"
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = parse_expression(module, body[index + 3:end])
                index = end + 1
            module.instances.append((master, name, pins))
    return modules


class Level:
    """Scan structure of one module: chains from its scan inputs to its scan outputs."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks     # block master -> Level
        self.loads = {}          # net bit -> [(instance index, pin)]
        self.pin_nets = {}       # (instance index, pin) -> net bit on it
        self.alias = {}
        for left, right in module.aliases:
            if len(left) != len(right):
                raise Unparsed(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.alias[target] = source
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for bit_index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 and master not in blocks else f"{pin}[{len(bits) - 1 - bit_index}]"
                    self.loads.setdefault(self.resolve(bit), []).append((index, key))
                    self.pin_nets[(index, key)] = self.resolve(bit)
        self.outputs = {}
        for name, direction in module.directions.items():
            if direction == "output":
                for bit in module.bits(name):
                    self.outputs.setdefault(self.resolve(bit), []).append(bit)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 100:
                raise Unparsed(f"{self.module.name}: assign loop at {bit}")
        return bit

    def next_stops(self, net):
        """Scan inputs, block scan inputs and scan outputs reached from a net through buffers."""
        stops = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            bit, inversions = queue.pop()
            if bit in visited:
                continue
            visited.add(bit)
            for port in self.outputs.get(bit, []):
                if port.startswith("scan_out"):
                    stops.append(("port", port, inversions))
            for index, pin in self.loads.get(bit, []):
                master, name, _ = self.module.instances[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", index, inversions))
                elif master in self.blocks and pin.startswith("scan_in["):
                    stops.append(("block", (index, pin), inversions))
                elif BUFFER.match(master) and pin == "A":
                    output = self.pin_nets.get((index, "Y"))
                    if output is None:
                        raise Unparsed(f"{self.module.name}: {name} drives nothing")
                    queue.append((output, inversions + bool(INVERTER.match(master))))
        return stops

    def trace(self):
        """Chains as {scan_in bit: (scan_out bit, length, inversions, flops)}."""
        chains = {}
        on_chain = set()
        scan_inputs = self.module.bits("scan_in") if "scan_in" in self.module.directions else []
        if not scan_inputs:
            raise Unparsed(f"{self.module.name}: no scan_in port")
        for start in scan_inputs:
            net = self.resolve(start)
            length = 0
            inversions = 0
            flops = []
            while True:
                stops = self.next_stops(net)
                if len(stops) != 1:
                    where = flops[-1] if flops else start
                    kinds = ", ".join(str(stop[1]) for stop in stops[:4])
                    raise Unparsed(f"{self.module.name}: chain from {start} forks or breaks after {where} "
                                   f"({len(stops)} scan loads{': ' + kinds if stops else ''})")
                kind, target, extra = stops[0]
                inversions += extra
                if kind == "port":
                    chains[start] = (target, length, inversions, flops)
                    break
                if kind == "flop":
                    master, name, _ = self.module.instances[target]
                    if target in on_chain:
                        raise Unparsed(f"{self.module.name}: {name} is reached twice")
                    on_chain.add(target)
                    flops.append(name)
                    length += 1
                    inversions += 1       # every twin drives only QN
                    net = self.pin_nets.get((target, "QN"))
                    if net is None:
                        raise Unparsed(f"{self.module.name}: {name} has no QN")
                    continue
                index, pin = target
                master, name, _ = self.module.instances[index]
                block = self.blocks[master]
                inner = block.chains.get(pin)
                if inner is None:
                    raise Unparsed(f"{self.module.name}: {name}/{pin} starts no chain inside {master}")
                out_pin, inner_length, inner_inversions, _ = inner
                if (index, pin) in on_chain:
                    raise Unparsed(f"{self.module.name}: {name}/{pin} is reached twice")
                on_chain.add((index, pin))
                flops.append(f"{name}/{pin}..{out_pin}")
                length += inner_length
                inversions += inner_inversions
                net = self.pin_nets.get((index, out_pin))
                if net is None:
                    raise Unparsed(f"{self.module.name}: {name}/{out_pin} is not connected")
        outside = [name for index, (master, name, _) in enumerate(self.module.instances)
                   if SCAN_FLOP.match(master) and index not in on_chain]
        plain = [name for master, name, _ in self.module.instances if PLAIN_FLOP.match(master)]
        ends = [chain[0] for chain in chains.values()]
        if len(set(ends)) != len(ends):
            raise Unparsed(f"{self.module.name}: two chains end on one scan output")
        self.flops = sum(1 for master, _, _ in self.module.instances if SCAN_FLOP.match(master))
        self.flops += sum(self.blocks[master].flops for master, _, _ in self.module.instances if master in self.blocks)
        self.chains = chains
        return outside, plain


def model_copy(target):
    """The kit's RVT cell models again under the L and SL names, with a flop output delay."""
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    texts = []
    for name in KIT_MODELS:
        path = folder / name
        if not path.is_file():
            raise Unparsed(f"missing {path}")
        texts.append(path.read_text())
    kit = "\n".join(texts)
    kit = re.sub(r"\(posedge CLK => \(QN\+:([^;]*)\)\) = 0;", r"(posedge CLK => (QN+:\1)) = " + CLOCK_TO_OUTPUT + ";", kit)
    kit = re.sub(r"\(negedge CLK => \(QN\+:([^;]*)\)\) = 0;", r"(negedge CLK => (QN+:\1)) = " + CLOCK_TO_OUTPUT + ";", kit)
    kit = re.sub(r"buf \(QN, int_fwire_IQN\);", "buf #(" + CLOCK_TO_OUTPUT + ") (QN, int_fwire_IQN);", kit)
    copies = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", kit) for flavour in FLAVOURS]
    Path(target).write_text("\n".join(copies))


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = {}
    for netlist in [args.netlist] + args.block_netlist:
        if not Path(netlist).is_file():
            raise Unparsed(f"missing {netlist}")
        for name, module in parse_netlist(netlist).items():
            if name in modules:
                raise Unparsed(f"module {name} defined twice")
            modules[name] = module
    if args.top not in modules:
        raise Unparsed(f"no module {args.top}")
    blocks = {}
    report = []
    for name in args.block:
        if name not in modules:
            raise Unparsed(f"no module {name} among the block netlists")
        level = Level(modules[name], {})
        outside, plain = level.trace()
        if outside or plain:
            raise Unparsed(f"{name}: {len(outside)} scan flops on no chain, {len(plain)} flops without scan")
        blocks[name] = level
        for start, (end, length, inversions, _) in sorted(level.chains.items()):
            report.append(f"{name}\t{start}\t{end}\t{length}\t{inversions}")
    top = Level(modules[args.top], blocks)
    outside, plain = top.trace()
    if outside:
        raise Unparsed(f"{args.top}: {len(outside)} scan flops on no chain, first {outside[0]}")
    if plain:
        raise Unparsed(f"{args.top}: {len(plain)} flops without scan, first {plain[0]}")
    total = sum(chain[1] for chain in top.chains.values())
    if total != top.flops:
        raise Unparsed(f"{args.top}: chains hold {total} flops of {top.flops}")

    with open(out / "chains.tsv", "w") as handle:
        handle.write("level\tscan_in\tscan_out\tlength\tinversions\n")
        for line in report:
            handle.write(line + "\n")
        for start, (end, length, inversions, _) in sorted(top.chains.items(), key=lambda item: index_of(item[0])):
            handle.write(f"{args.top}\t{start}\t{end}\t{length}\t{inversions}\n")
    with open(out / "chain_flops.txt", "w") as handle:
        for start, (_, _, _, flops) in sorted(top.chains.items(), key=lambda item: index_of(item[0])):
            handle.write(f"{start}: {' '.join(flops)}\n")

    # Pattern: a random bit stream for each chain, long enough to fill the longest chain and bring
    # the first bits out. A chain of another length shows its first known bit in the wrong cycle.
    width = len(top.module.bits("scan_in"))
    longest = max(chain[1] for chain in top.chains.values())
    cycles = longest + args.extra
    generator = random.Random(args.seed)
    with open(out / "pattern.mem", "w") as handle:
        for _ in range(cycles):
            handle.write("".join(generator.choice("01") for _ in range(width)) + "\n")

    # Testbench: every input held, the scan controls in the shift mode, both clocks at 100 MHz.
    connections = []
    for port in top.module.ports:
        direction = top.module.directions[port]
        if port in ("clk", "apb_clk"):
            connections.append(f"    .{port}(clock)")
        elif port in ("scan_en", "test_mode", "rst_n", "apb_rst_n"):
            connections.append(f"    .{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_out)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    bench = f"""`timescale 1ns/1ps
module rgx_scan_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  integer cycle;

  {args.top} dut (
{(","+chr(10)).join(connections)}
  );

  always #5 clock = ~clock;

  // Inputs change 5 ns before each rising edge, outputs are read 1 ns before it.
  initial begin
    $readmemb("{(out / 'pattern.mem').resolve()}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      $display("SHIFT %0d %b", cycle, scan_out);
      #6;
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
"""
    (out / "rgx_scan_tb.sv").write_text(bench)
    model_copy(out / "cells.v")

    # Cells without logic (taps, fillers) get empty modules; any other master needs a model.
    defined = set(re.findall(r"^\s*module\s+(\S+?)\s*\(", (out / "cells.v").read_text(), flags=re.M))
    for model in args.model:
        defined |= set(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", Path(model).read_text(), flags=re.M))
    used = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)
    empty = sorted(master for master in used - defined if PHYSICAL.match(master))
    missing = sorted(master for master in used - defined if not PHYSICAL.match(master))
    if missing:
        raise Unparsed(f"no simulation model for {', '.join(missing[:5])}")
    with open(out / "cells.v", "a") as handle:
        for master in empty:
            handle.write(f"\nmodule {master} ();\nendmodule\n")
    files = [str((out / "cells.v").resolve())] + [str(Path(model).resolve()) for model in args.model]
    files += [str(Path(netlist).resolve()) for netlist in args.block_netlist + [args.netlist]]
    files.append(str((out / "rgx_scan_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"{args.top}: {len(top.chains)} chains, {top.flops} scan flops, {cycles} shift cycles")
    for start, (end, length, inversions, _) in sorted(top.chains.items(), key=lambda item: index_of(item[0])):
        print(f"  {start} -> {end}: {length} flops, {inversions} inversions")
    return 0


def index_of(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def judge(args):
    out = Path(args.out)
    chains = []
    block_lengths = []
    with open(out / "chains.tsv") as handle:
        header = handle.readline().split()
        if header != ["level", "scan_in", "scan_out", "length", "inversions"]:
            raise Unparsed(f"{out}/chains.tsv: columns {header}")
        for line in handle:
            level, start, end, length, inversions = line.split()
            if level == args.top:
                chains.append((index_of(start), index_of(end), int(length), int(inversions)))
            else:
                block_lengths.append(int(length))
    # A level with blocks inside must not set the shift time: none of its chains may be longer than
    # the longest chain of a block and the stage registers at its ends.
    limit = max(block_lengths) + args.stage_flops if block_lengths else None
    pattern = [line.strip() for line in open(out / "pattern.mem") if line.strip()]
    width = len(pattern[0])
    log = Path(args.log)
    if not log.is_file():
        raise Unparsed(f"missing {log}")
    observed = {}
    ended = False
    for line in log.read_text().splitlines():
        if line.startswith("SHIFT END"):
            ended = True
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 3 or len(fields[2]) != width or fields[1] in observed:
                raise Unparsed(f"{log}: cannot read '{line}'")
            observed[int(fields[1])] = fields[2]
    if not ended or len(observed) != len(pattern):
        raise Unparsed(f"{log}: the run stopped after {len(observed)} of {len(pattern)} cycles")

    failures = []
    for start, end, length, inversions in chains:
        # Bits are printed most significant first.
        given = [row[width - 1 - start] for row in pattern]
        seen = [observed[cycle][width - 1 - end] for cycle in range(len(pattern))]
        known = [cycle for cycle, bit in enumerate(seen) if bit in "01"]
        first = known[0] if known else None
        wrong = []
        for cycle in range(length, len(pattern)):
            expected = given[cycle - length]
            if inversions % 2:
                expected = "1" if expected == "0" else "0"
            if seen[cycle] != expected:
                wrong.append(cycle)
        early = [cycle for cycle in known if cycle < length]
        status = "PASS"
        too_long = limit is not None and length > limit
        if first != length or wrong or early or too_long:
            status = "FAIL"
            failures.append(start)
        shown = "never" if first is None else str(first)
        note = f", longer than the blocks' longest chain and its stage registers, {limit}" if too_long else ""
        print(f"chain scan_in[{start}] -> scan_out[{end}]: {length} flops, {inversions} inversions, "
              f"first known output in cycle {shown}, {len(pattern) - length - len(wrong)} of {len(pattern) - length} "
              f"bits right{note}: {status}")
    verdict = "FAIL" if failures or not chains else "PASS"
    cycles = max((chain[2] for chain in chains), default=0)
    print(f"scan shift {args.top}: {len(chains)} chains, {cycles} shift cycles a load, {verdict}")
    return 1 if verdict == "FAIL" else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of one level.")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="build folder of this level's run")
    parser.add_argument("--netlist", help="the level's netlist")
    parser.add_argument("--block", nargs="*", default=[], help="modules of hardened blocks inside the level")
    parser.add_argument("--block-netlist", nargs="*", default=[], help="their netlists")
    parser.add_argument("--model", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=256, help="shift cycles beyond the longest chain")
    parser.add_argument("--stage-flops", type=int, default=0,
                        help="stage registers that a chain through a block may add to the block's chain")
    parser.add_argument("--log", help="the simulator's output, for judge")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            if not args.netlist:
                raise Unparsed("prepare needs --netlist")
            return prepare(args)
        if not args.log:
            raise Unparsed("judge needs --log")
        return judge(args)
    except (Unparsed, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  input: {error}")
        print(f"scan shift {args.top}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
