#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

from cell_share import KIT_LEFS, PHYSICAL, Unparsed

KINDS = ["tie_high", "tie_low", "inv", "buf", "nand2", "nor2", "aoi21", "oai21", "aoi22", "xor2", "xnor2", "flop"]
FUNCTIONS = {
    "tie_high": "TIEHI", "tie_low": "TIELO", "inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2",
    "aoi21": "AOI21", "oai21": "OAI21", "aoi22": "AOI22", "mux": "AO22", "xor2": "XOR2", "xnor2": "XNOR2",
    "flop": "SDFH",
}
NOT_LOGIC = PHYSICAL | {"TIEHIGH", "TIELOW", "ANTENNACELL", "FEEDTHRU"}
PHYSICAL_NAME = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SPARE_NET = re.compile(r"^spare_(\d+)_(low|high)$")
REVISION = re.compile(r"(?:^|[./])u_revision[./]g_bit\[(\d+)\][./]u_(high|low)$")
SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "GROUPS",
           "FILLS", "SLOTS", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS"}
SWAPPED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# LEF
def read_lef(path, masters):
    """Class, size and signal pins of every macro in one LEF file."""
    if not path.is_file():
        raise Unparsed(f"missing {path}")
    name = None
    pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macro = {"class": None, "size": None, "pins": {}}
                masters[name] = macro
            continue
        if pin is not None:
            if words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
        elif words[0] == "CLASS":
            macro["class"] = [word for word in words[1:] if word != ";"]
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise Unparsed(f"{path}:{number}: cannot read '{line.strip()}'")
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            if not macro["class"] or macro["size"] is None:
                raise Unparsed(f"{path}: macro {name} has no CLASS or SIZE")
            name = None
    if name is not None:
        raise Unparsed(f"{path}: macro {name} has no END")


def read_masters(extra):
    masters = {}
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
    for lef in [platform / name for name in KIT_LEFS] + [Path(name) for name in extra]:
        read_lef(lef, masters)
    return masters


def role_of(master_name, master):
    kind = master["class"]
    if kind[0] != "CORE" or PHYSICAL_NAME.match(master_name):
        return "block" if kind[0] in ("BLOCK", "PAD") else "physical"
    if len(kind) > 1 and kind[1] in NOT_LOGIC:
        return "tie" if kind[1] in ("TIEHIGH", "TIELOW") else "physical"
    return "logic"


# DEF
class Layout:
    def __init__(self):
        self.design = None
        self.scale = None
        self.die = None
        self.counts = {"physical": 0, "block": 0, "tie": 0}
        self.logic = []           # (name, x, y, area), centres in um
        self.unplaced = []
        self.spares = {}          # group -> [(kind, name, master, x or None, y or None)]
        self.revision = {}        # bit -> {"high": (name, master, x, y)}
        self.pin_nets = {}        # (instance, pin) -> net, for spare and revision cells
        self.nets = {}            # net -> connections, for nets touching spare or revision cells
        self.net_groups = set()
        self.master_of = {}       # instance -> master
        self.problems = []


def unescape(name):
    return name.replace("\\", "")


def centre(tokens, master, scale):
    """Centre in um of a placed component, or None when unplaced."""
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            break
    else:
        return None
    try:
        if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
            raise ValueError
        x = int(tokens[index + 2]) / scale
        y = int(tokens[index + 3]) / scale
    except (IndexError, ValueError):
        raise Unparsed(f"cannot read the place of {tokens[1]}")
    width, height = master["size"]
    if tokens[index + 5] in SWAPPED:
        width, height = height, width
    return x + width / 2, y + height / 2


def component(layout, tokens, masters, roles):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unparsed(f"cannot read component '{' '.join(tokens)[:80]}'")
    name = unescape(tokens[1])
    master = masters.get(tokens[2])
    if master is None:
        raise Unparsed(f"master {tokens[2]} of {name} is in no LEF")
    layout.master_of[name] = tokens[2]
    role = roles.get(tokens[2])
    if role is None:
        role = roles[tokens[2]] = role_of(tokens[2], master)

    spare = SPARE.match(name) if name.startswith("spare_") else None
    revision = REVISION.search(name) if "u_revision" in name else None
    if not spare and not revision and role != "logic":
        layout.counts[role] += 1
        return

    place = centre(tokens, master, layout.scale)
    if spare:
        x, y = place if place else (None, None)
        layout.spares.setdefault(int(spare.group(1)), []).append((spare.group(2), name, tokens[2], x, y))
    elif revision:
        bit = layout.revision.setdefault(int(revision.group(1)), {})
        if revision.group(2) in bit:
            layout.problems.append(f"revision bit {revision.group(1)} has two {revision.group(2)} cells")
        bit[revision.group(2)] = (name, tokens[2], place)
    elif place is None:
        layout.unplaced.append(name)
    else:
        layout.logic.append((name, place[0], place[1], master["size"][0] * master["size"][1]))


def connections(tokens):
    """Pins of a net statement as (instance, pin), the instance PIN for a port."""
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise Unparsed(f"net {tokens[1]} has an open connection")
        inner = tokens[index + 1:close]
        if len(inner) != 2 and inner[2:] != ["+", "SYNTHESIZED"]:
            raise Unparsed(f"net {tokens[1]}: cannot read '( {' '.join(inner)} )'")
        pins.append((unescape(inner[0]), inner[1]))
        index = close + 1
    if index < len(tokens) and tokens[index] not in ("+", ";"):
        raise Unparsed(f"net {tokens[1]}: cannot read '{tokens[index]}'")
    return pins


def net(layout, header):
    text = " ".join(header)
    if "spare_" not in text and "u_revision" not in text:
        return
    tokens = text.replace(";", " ; ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unparsed(f"cannot read net '{text[:80]}'")
    name = unescape(tokens[1])
    match = SPARE_NET.match(name)
    if match:
        layout.net_groups.add(int(match.group(1)))
    pins = connections(tokens)
    kept = False
    for instance, pin in pins:
        if instance.startswith("spare_") or "u_revision" in instance:
            if (instance, pin) in layout.pin_nets:
                layout.problems.append(f"{instance} {pin} is on nets {layout.pin_nets[(instance, pin)]} and {name}")
            layout.pin_nets[(instance, pin)] = name
            kept = True
    if kept:
        layout.nets[name] = pins


def read_def(path, masters):
    if not Path(path).is_file():
        raise Unparsed(f"missing {path}")
    layout = Layout()
    roles = {}
    section = None
    declared = {}
    read = {"COMPONENTS": 0, "NETS": 0}
    statement = None
    header = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped[0] == "#":
                continue
            try:
                if section is None:
                    words = stripped.split()
                    if words[0] == "DESIGN":
                        layout.design = words[1]
                    elif words[0] == "UNITS":
                        layout.scale = float(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(word) for word in words if word.lstrip("-").isdigit()]
                        xs, ys = values[0::2], values[1::2]
                        layout.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] in ("COMPONENTS", "NETS"):
                        if layout.scale is None:
                            raise Unparsed(f"{words[0]} before UNITS")
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[0] in SKIPPED:
                        section = words[0]
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue

                if stripped == f"END {section}":
                    if statement is not None:
                        raise Unparsed(f"the last statement of {section} has no ';'")
                    section = None
                    continue
                if section not in read:
                    continue

                if stripped.startswith("- "):
                    if statement is not None:
                        raise Unparsed("the statement before has no ';'")
                    statement = [stripped]
                    header = section == "NETS"
                elif statement is None:
                    raise Unparsed(f"cannot read '{stripped[:80]}'")
                elif header:
                    if stripped[0] == "(":
                        statement.append(stripped)
                    else:
                        net(layout, statement)
                        header = False
                elif section == "COMPONENTS":
                    statement.append(stripped)

                if stripped[-1] == ";":
                    if section == "COMPONENTS":
                        component(layout, " ".join(statement).replace(";", " ; ").split(), masters, roles)
                    elif header:
                        net(layout, statement)
                    read[section] += 1
                    statement = None
            except (Unparsed, ValueError, IndexError) as error:
                raise Unparsed(f"{path}:{number}: {error}")

    if not ended or section is not None:
        raise Unparsed(f"{path}: ends before END DESIGN")
    for section, count in read.items():
        if section not in declared:
            raise Unparsed(f"{path}: no {section} section")
        if count != declared[section]:
            raise Unparsed(f"{path}: {declared[section]} {section.lower()} declared, {count} read")
    if layout.die is None:
        raise Unparsed(f"{path}: no DIEAREA")
    return layout


# GROUPS
def group_centres(layout):
    centres = {}
    for group, cells in layout.spares.items():
        placed = [(x, y) for _, _, _, x, y in cells if x is not None]
        if placed:
            centres[group] = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
    return centres


def is_used(kind, name, master_name, layout, masters):
    """A spare that a metal-only change has wired into the logic."""
    low = f"spare_{SPARE.match(name).group(1)}_low"
    for pin, data in masters[master_name]["pins"].items():
        on = layout.pin_nets.get((name, pin))
        if data["use"] in ("POWER", "GROUND") or kind == "tie_low":
            continue
        if kind == "tie_high" and data["direction"] == "OUTPUT":
            if on is not None and len(layout.nets.get(on, [])) > 1:
                return True
        elif kind == "flop" and pin == "D":
            if on != low:
                return True
        elif kind != "flop" and data["direction"] == "INPUT" and on != low:
            return True
        elif kind != "flop" and data["direction"] == "OUTPUT" and on is not None:
            return True
    return False


def driven(net_name, layout, masters):
    """Whether a net has an output pin or a port on it."""
    for instance, pin in layout.nets.get(net_name, []):
        if instance == "PIN":
            return True
        master = masters.get(layout.master_of.get(instance, ""))
        if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return True
    return False


def used_faults(name, master_name, layout, masters):
    """A used spare must have every input on a driven net and its output on a net with a load."""
    faults = []
    for pin, data in masters[master_name]["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        on = layout.pin_nets.get((name, pin))
        if data["direction"] == "INPUT" and (on is None or not driven(on, layout, masters)):
            faults.append(f"{name} {pin} is open")
        elif data["direction"] == "OUTPUT" and (on is None or len(layout.nets.get(on, [])) < 2):
            faults.append(f"{name} {pin} drives nothing")
    return faults


def group_faults(group, cells, layout, masters, kinds, allow_used=False):
    faults = []
    present = {kind for kind, *_ in cells}
    missing = [kind for kind in kinds if kind not in present]
    if missing:
        faults.append("no " + ", ".join(missing))
    low = f"spare_{group}_low"
    high = f"spare_{group}_high"
    for kind, name, master_name, x, _ in cells:
        if x is None:
            faults.append(f"{name} not placed")
        function = FUNCTIONS.get(kind)
        if function and not master_name.startswith(function + "x"):
            faults.append(f"{name} is a {master_name}")
        if allow_used and is_used(kind, name, master_name, layout, masters):
            faults.extend(used_faults(name, master_name, layout, masters))
            continue
        for pin, data in masters[master_name]["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            on = layout.pin_nets.get((name, pin))
            if data["direction"] not in ("INPUT", "OUTPUT"):
                faults.append(f"{master_name} pin {pin} has direction {data['direction']}")
            elif kind == "tie_low":
                if data["direction"] == "OUTPUT" and on != low:
                    faults.append(f"{name} {pin} on {on or 'no net'}, not {low}")
            elif kind == "tie_high":
                if data["direction"] == "OUTPUT" and on not in (None, high):
                    faults.append(f"{name} {pin} on {on}, not {high}")
            elif kind == "flop":
                if pin == "D" and on != low:
                    faults.append(f"{name} D on {on or 'no net'}, not {low}")
            elif data["direction"] == "INPUT" and on != low:
                faults.append(f"{name} {pin} on {on or 'no net'}, not {low}")
            elif data["direction"] == "OUTPUT" and on is not None:
                faults.append(f"{name} {pin} drives {on}")
    return faults


def nearest(layout, centres):
    """Each logic cell's nearest group and distance, and its distance to the next nearest."""
    places = list(centres.items())
    found = []
    for name, x, y, _ in layout.logic:
        ranked = sorted(((x - cx) ** 2 + (y - cy) ** 2, group) for group, (cx, cy) in places)[:2]
        second = math.sqrt(ranked[1][0]) if len(ranked) > 1 else math.inf
        found.append((math.sqrt(ranked[0][0]), ranked[0][1], second, name, x, y))
    return found


def percentile(values, share):
    return values[max(0, math.ceil(share * len(values)) - 1)]


# REPORT
def report(args):
    masters = read_masters(args.lef)
    layout = read_def(args.def_file, masters)
    lines = [f"spare report: {layout.design}, {args.def_file}"]
    failures = list(layout.problems)

    if not layout.logic:
        raise Unparsed(f"{args.def_file}: no placed logic cell")
    if not layout.spares:
        failures.append(f"no spare cell in {args.def_file}")
    if layout.unplaced:
        failures.append(f"{len(layout.unplaced)} logic cells not placed, such as {layout.unplaced[0]}")

    # COUNTS
    cells = [cell for group in layout.spares.values() for cell in group]
    spare_area = sum(masters[master]["size"][0] * masters[master]["size"][1] for _, _, master, _, _ in cells)
    logic_area = sum(area for *_, area in layout.logic)
    numbers = set(layout.spares) | layout.net_groups
    top = max(numbers) if numbers else -1
    lines.append(f"groups: {len(layout.spares)}" + (f", numbered 0 to {top}" if numbers else ""))
    empty = sorted(set(range(top + 1)) - set(layout.spares))
    if empty:
        failures.append(f"group count: {len(layout.spares)} groups hold cells, numbers run 0 to {top}, "
                        f"none in {', '.join(str(group) for group in empty[:10])}"
                        + (" and more" if len(empty) > 10 else ""))
    lines.append(f"spare cells: {len(cells)}, {spare_area:.1f} um2")
    by_kind = {}
    for kind, _, master, _, _ in cells:
        by_kind.setdefault(kind, {}).setdefault(master, 0)
        by_kind[kind][master] += 1
    order = [kind for kind in KINDS if kind in by_kind] + sorted(set(by_kind) - set(KINDS))
    for kind in order:
        used = sorted(by_kind[kind].items())
        names = used[0][0] if len(used) == 1 else ", ".join(f"{master} {count}" for master, count in used)
        lines.append(f"  {kind:9} {sum(by_kind[kind].values()):5}  {names}")
    lines.append(f"logic cells: {len(layout.logic)}, {logic_area:.1f} um2 "
                 f"(left out: {layout.counts['physical']} physical, {layout.counts['tie']} tie, "
                 f"{layout.counts['block']} blocks)")

    # SHARE
    share = 100.0 * len(cells) / len(layout.logic)
    area_share = 100.0 * spare_area / logic_area
    lines.append(f"spare share: {share:.2f}% of logic cells, {area_share:.2f}% of their area")
    if args.min_share is not None and share < args.min_share:
        failures.append(f"share: {share:.2f}% of logic cells, at least {args.min_share:g}% wanted")
    if args.max_share is not None and share > args.max_share:
        failures.append(f"share: {share:.2f}% of logic cells, at most {args.max_share:g}% wanted")

    # DISTANCE
    centres = group_centres(layout)
    if centres:
        distances = sorted(nearest(layout, centres))
        far, group, _, name, x, y = distances[-1]
        values = [distance for distance, *_ in distances]
        lines.append(f"nearest group: median {percentile(values, 0.5):.1f} um, "
                     f"99th percentile {percentile(values, 0.99):.1f} um, farthest {far:.1f} um")
        cx, cy = centres[group]
        lines.append(f"farthest logic cell: {name} at ({x:.2f}, {y:.2f}), {far:.2f} um from group {group} "
                     f"at ({cx:.2f}, {cy:.2f})")
        if args.max_distance is not None and far > args.max_distance:
            failures.append(f"distance: {name} is {far:.2f} um from group {group}, "
                            f"at most {args.max_distance:g} um wanted")

    # COMPLETENESS
    broken = 0
    for group in sorted(layout.spares):
        faults = group_faults(group, layout.spares[group], layout, masters, args.kinds, args.used)
        if faults:
            broken += 1
            failures.append(f"group {group} incomplete: " + "; ".join(faults[:6])
                            + (f"; {len(faults) - 6} more" if len(faults) > 6 else ""))
    lines.append(f"complete groups: {len(layout.spares) - broken} of {len(layout.spares)} "
                 f"(kinds {', '.join(args.kinds)})")

    # USED SPARES
    if args.used:
        used = {}
        remaining = {}
        for group in sorted(layout.spares):
            for kind, name, master_name, _, _ in layout.spares[group]:
                if is_used(kind, name, master_name, layout, masters):
                    used.setdefault(group, []).append(kind)
                else:
                    remaining[kind] = remaining.get(kind, 0) + 1
        count = sum(len(kinds) for kinds in used.values())
        lines.append(f"used spares: {count} cells in {len(used)} groups")
        for group, kinds in used.items():
            left = [kind for kind, *_ in layout.spares[group] if kind not in kinds]
            lines.append(f"  group {group}: {', '.join(kinds)}; remaining {', '.join(left) or 'none'}")
        order = [kind for kind in KINDS + ["mux"] if kind in remaining]
        lines.append("remaining spares: " + ", ".join(f"{kind} {remaining[kind]}" for kind in order))

    # REVISION CELLS
    if args.revision_bits and not layout.revision:
        failures.append(f"revision cells: none, {args.revision_bits} bits expected")
    elif layout.revision or args.revision_bits:
        lines.append(f"revision cells: {len(layout.revision)} bits")
        value = 0
        readable = True
        for bit in sorted(set(layout.revision) | set(range(args.revision_bits))):
            pair = layout.revision.get(bit, {})
            text = [f"  bit {bit}:"]
            used = []
            for side in ("high", "low"):
                if side not in pair:
                    text.append(f"{side} missing,")
                    continue
                name, _, place = pair[side]
                where = f"({place[0]:.2f}, {place[1]:.2f})" if place else "not placed"
                driven = None
                for (instance, pin), net_name in layout.pin_nets.items():
                    if instance == name:
                        loads = [item for item in layout.nets[net_name] if item[0] != name]
                        if loads:
                            driven = (net_name, len(loads))
                if driven:
                    used.append(side)
                    count = "1 load" if driven[1] == 1 else f"{driven[1]} loads"
                    text.append(f"{side} {where} drives {driven[0]} ({count}),")
                else:
                    text.append(f"{side} {where} unused,")
            if len(pair) == 2 and pair["high"][2] and pair["low"][2]:
                apart = math.dist(pair["high"][2], pair["low"][2])
                text.append(f"{apart:.2f} um apart")
            lines.append(" ".join(text).rstrip(","))
            if len(pair) != 2 or len(used) != 1 or not all(place for _, _, place in pair.values()):
                failures.append(f"revision bit {bit}: {' '.join(text[1:]).rstrip(',')}")
                readable = False
            elif used == ["high"]:
                value |= 1 << bit
        if args.revision_bits and len(layout.revision) > args.revision_bits:
            failures.append(f"revision cells: {len(layout.revision)} bits, {args.revision_bits} expected")
        lines.append(f"revision reads 0x{value:02x}" if readable else "revision unreadable")
        if args.revision_value is not None and readable and value != int(args.revision_value, 0):
            failures.append(f"revision reads 0x{value:02x}, {args.revision_value} expected")

    print("\n".join(lines))
    for failure in failures:
        print(f"spare report: FAIL {failure}")
    if failures:
        return 1
    print("spare report: pass")
    return 0


# COPY WITHOUT A GROUP
def drop(args):
    masters = read_masters(args.lef)
    layout = read_def(args.def_file, masters)
    centres = group_centres(layout)
    if not centres:
        raise Unparsed(f"{args.def_file}: no placed spare group")
    x1, y1, x2, y2 = layout.die
    middle = ((x1 + x2) / 2 / layout.scale, (y1 + y2) / 2 / layout.scale)

    # The group nearest the middle whose loss leaves a logic cell out of reach, or failing that the
    # group whose loss leaves the farthest cell, so that the copy can fail on distance.
    farthest = {}
    alone = {}
    for first, group, second, *_ in nearest(layout, centres):
        farthest[group] = max(farthest.get(group, 0.0), first)
        alone[group] = max(alone.get(group, 0.0), second)
    ranked = sorted(farthest.values(), reverse=True) + [0.0, 0.0]
    after = {}
    for group in centres:
        others = ranked[1] if farthest.get(group) == ranked[0] else ranked[0]
        after[group] = max(others, alone.get(group, 0.0))
    beyond = [group for group in centres if after[group] > args.max_distance]
    if beyond:
        group = min(beyond, key=lambda group: math.dist(centres[group], middle))
    else:
        group = max(centres, key=lambda group: after[group])
    names = {name for _, name, *_ in layout.spares[group]}
    prefix = f"spare_{group}_"
    kinds = {name[len(prefix):] for name in names}
    pin = re.compile(rf"\( {prefix}(\w+) \S+ \) ?")

    section = None
    skipping = False
    removed_pins = 0
    with open(args.def_file) as source, open(args.out, "w") as copy:
        for line in source:
            stripped = line.strip()
            if section is None and stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
                line = f"COMPONENTS {int(stripped.split()[1]) - len(names)} ;\n"
            elif section is None and stripped.startswith("NETS "):
                section = "NETS"
            elif stripped == f"END {section}":
                section = None
            elif section == "COMPONENTS":
                if stripped.startswith("- "):
                    skipping = unescape(stripped.split()[1]) in names
                if skipping:
                    skipping = not stripped.endswith(";")
                    continue
            elif section == "NETS" and prefix in line and stripped[0] in "-(":
                found = [match for match in pin.finditer(line) if match.group(1) in kinds]
                for match in reversed(found):
                    line = line[:match.start()] + line[match.end():]
                removed_pins += len(found)
            copy.write(line)
    cx, cy = centres[group]
    print(f"spare copy: group {group} at ({cx:.2f}, {cy:.2f}) left out, {len(names)} cells and "
          f"{removed_pins} net pins, in {args.out}")
    print(f"spare copy: farthest logic cell {after[group]:.2f} um from a group without it, "
          f"limit {args.max_distance:g} um")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of one placed or routed level.")
    actions = parser.add_subparsers(dest="action", required=True)
    check = actions.add_parser("report", help="count, distance and completeness of the spare groups")
    check.add_argument("def_file", metavar="DEF")
    check.add_argument("--lef", nargs="*", default=[], help="more LEF files, such as a hardened block's abstract")
    check.add_argument("--max-distance", type=float, help="um from any logic cell to its nearest group")
    check.add_argument("--min-share", type=float, help="fewest spare cells, percent of logic cells")
    check.add_argument("--max-share", type=float, help="most spare cells, percent of logic cells")
    check.add_argument("--kinds", nargs="+", default=KINDS, help="kinds every group must hold")
    check.add_argument("--revision-bits", type=int, default=0, help="revision tie pairs the level must hold")
    check.add_argument("--revision-value", help="the revision the pairs must read, such as 0x04")
    check.add_argument("--used", action="store_true",
                       help="spares wired into the logic are listed by group instead of failing")
    copy = actions.add_parser("drop", help="copy of the DEF without one group near the middle, "
                              "one whose loss breaks the distance limit")
    copy.add_argument("def_file", metavar="DEF")
    copy.add_argument("--lef", nargs="*", default=[])
    copy.add_argument("--max-distance", type=float, required=True, help="the limit the copy should break")
    copy.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        return report(args) if args.action == "report" else drop(args)
    except (Unparsed, OSError, ValueError) as error:
        print(f"spare report: FAIL input: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
