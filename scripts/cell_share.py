#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

KIT_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x256.lef",
    "lef/fakeregfile_128x64.lef",
]
# Classes that take no part in the logic: taps, fillers, end caps.
PHYSICAL = {"WELLTAP", "SPACER", "ENDCAP", "DECAP"}
DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)


class Unparsed(Exception):
    pass


def read_lef(path, masters):
    """Class and area of every macro in one LEF file."""
    name = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            name = words[1]
            masters[name] = {"class": None, "area": None}
        elif name and words[0] == "CLASS":
            masters[name]["class"] = words[1:-1] if words[-1] == ";" else words[1:]
        elif name and words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise Unparsed(f"{path}:{number}: cannot read '{line.strip()}'")
            masters[name]["area"] = float(words[1]) * float(words[3])
        elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
            if masters[name]["class"] is None or masters[name]["area"] is None:
                raise Unparsed(f"{path}: macro {name} has no CLASS or SIZE")
            name = None


def read_netlist(path, top):
    """Instances of the named module as (master, name)."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            if current is not None:
                raise Unparsed(f"{path}: module inside module {current}")
            current = statement.split()[1].split("(")[0]
            modules[current] = []
            continue
        if current is None:
            raise Unparsed(f"{path}: text outside a module: '{statement[:60]}'")
        if DECLARATION.match(statement) or statement.startswith("assign "):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unparsed(f"{path}: cannot read '{statement[:80]}'")
        modules[current].append((match.group(1), match.group(2)))
    if top not in modules:
        raise Unparsed(f"{path}: no module {top}")
    return modules[top], set(modules)


def count(args):
    masters = {}
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
    for lef in [platform / name for name in KIT_LEFS] + [Path(name) for name in args.lef]:
        if not lef.is_file():
            raise Unparsed(f"missing {lef}")
        read_lef(lef, masters)
    instances, modules = read_netlist(args.netlist, args.top)
    if not instances:
        raise Unparsed(f"{args.netlist}: module {args.top} has no instance")
    cells = []
    for master, name in instances:
        if master in modules:
            continue
        if master not in masters:
            raise Unparsed(f"{args.netlist}: master {master} of {name} is in no LEF")
        kind = masters[master]["class"]
        if kind[0] == "BLOCK" or kind[0] == "PAD":
            continue
        if kind[0] != "CORE":
            raise Unparsed(f"{args.netlist}: master {master} has class {' '.join(kind)}")
        if len(kind) > 1 and kind[1] in PHYSICAL:
            continue
        cells.append((master, name.lstrip("\\"), masters[master]["area"]))
    if not cells:
        raise Unparsed(f"{args.netlist}: no standard cell in {args.top}")
    spares = [cell for cell in cells if re.search(args.spare_name, cell[1])]
    cells = [cell for cell in cells if not re.search(args.spare_name, cell[1])]
    if not cells:
        raise Unparsed(f"{args.netlist}: no standard cell in {args.top} apart from spares")
    return cells, spares


def main():
    parser = argparse.ArgumentParser(description="Share of hold buffers or SLVT cells in one level's netlist.")
    parser.add_argument("measure", choices=["hold", "slvt"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--lef", nargs="*", default=[], help="more LEF files, such as a hardened block's abstract")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("--strict", action="store_true", help="the limit itself fails too (under, not at most)")
    parser.add_argument("--hold-name", default=r"^hold\d+$",
                        help="instance names that hold repair gives its buffers")
    parser.add_argument("--hold-master", default=r"^HB\d",
                        help="delay cells, which serve hold alone whatever their name")
    parser.add_argument("--spare-name", default=r"^spare_\d+_",
                        help="instance names of spare cells, which count in neither share")
    args = parser.parse_args()

    try:
        cells, spares = count(args)
    except (Unparsed, OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        print(f"{args.measure} share: FAIL")
        return 1

    total_area = sum(area for _, _, area in cells)
    if args.measure == "hold":
        chosen = [cell for cell in cells
                  if re.search(args.hold_name, cell[1]) or re.search(args.hold_master, cell[0])]
        share = 100.0 * sum(area for _, _, area in chosen) / total_area
        print(f"{args.top}: {len(chosen)} hold buffers of {len(cells)} standard cells, "
              f"{sum(area for _, _, area in chosen):.1f} of {total_area:.1f} um2 = {share:.2f}% of standard-cell area")
        masters = {}
        for master, _, area in chosen:
            masters[master] = masters.get(master, 0) + 1
        for master, number in sorted(masters.items(), key=lambda item: -item[1]):
            print(f"  {master}: {number}")
    else:
        chosen = [cell for cell in cells if cell[0].endswith("_SL")]
        share = 100.0 * len(chosen) / len(cells)
        print(f"{args.top}: {len(chosen)} SLVT cells of {len(cells)} standard cells = {share:.2f}% "
              f"({100.0 * sum(area for _, _, area in chosen) / total_area:.2f}% of the area)")

    print(f"{args.top}: {len(spares)} spare cells left out, {sum(area for _, _, area in spares):.1f} um2")

    missed = share >= args.limit if args.strict else share > args.limit
    bound = "under" if args.strict else "at most"
    verdict = "FAIL" if missed else "PASS"
    print(f"{args.measure} share {share:.2f}%, limit {bound} {args.limit:g}%: {verdict}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
