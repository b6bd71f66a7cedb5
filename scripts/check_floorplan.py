#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# TARGETS
# Rules of the floorplan that the flow's settings must agree with.
TARGETS = {
    "rgx_lane": {
        "max_routing_layer": "M6",
        "max_supply_layer": "M6",
        "utilisation": 0.52,
        "port_edge": "north",
        "chains": {"clk": 2},
    },
    "rgx_top": {
        "max_routing_layer": "M7",
        "max_supply_layer": "M9",
        "port_edge": "west",
        "chains": {"clk": 6, "apb_clk": 1},
        "lanes": 8,
        "max_channel": 12.0,
        "feedthrough_channel": 2,
    },
    # Release 3.0's outlines (Specification, Release 3.0): the same rules on a smaller lane and die.
    "rgx_lane_compact": {
        "design": "rgx_lane",
        "max_routing_layer": "M6",
        "max_supply_layer": "M6",
        "utilisation": 0.656,
        "port_edge": "north",
        "chains": {"clk": 2},
        "max_area": 12000.0,
        "bank_tiers": 3,
    },
    "rgx_top_compact": {
        "design": "rgx_top",
        "max_routing_layer": "M7",
        "max_supply_layer": "M9",
        "port_edge": "west",
        "chains": {"clk": 6, "apb_clk": 1},
        "lanes": 8,
        "max_channel": 12.0,
        "feedthrough_channel": 2,
        "max_area": 139000.0,
        "aspect": (1.4, 1.6),
    },
}
# Release 4.0 (Specification, Release 4.0): 3.0's targets with the transition table in one macro.
TARGETS["rgx_lane_table256"] = dict(TARGETS["rgx_lane_compact"], tables=1)
TARGETS["rgx_top_table256"] = dict(TARGETS["rgx_top_compact"])
CHAIN_SPREAD = 0.10          # longest and shortest chain of a domain
UTILISATION_BAND = (0.02, 0.06)  # below and above the target, for repair buffers
EDGE_TOLERANCE = 0.1         # um, a pin touching the die edge
CLOCK_TOLERANCE = 2.0        # um, the clock pin from the middle of its edge
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class InputError(Exception):
    pass


# SETTINGS
def tcl_words(text, source):
    """Splits Tcl text into commands of words, keeping braces and brackets."""
    commands = []
    words = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char in " \t":
            index += 1
            continue
        if char == "\\" and index + 1 < length and text[index + 1] == "\n":
            index += 2
            continue
        if char in "\n;":
            if char == ";" and text[index:index + 2] == ";#":
                end = text.find("\n", index)
                index = length if end < 0 else end
                continue
            if words:
                commands.append(words)
                words = []
            index += 1
            continue
        if char == "#" and not words:
            end = text.find("\n", index)
            index = length if end < 0 else end
            continue
        if char in "{[":
            close = "}" if char == "{" else "]"
            depth = 0
            start = index
            while index < length:
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == char:
                    depth += 1
                elif text[index] == close:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise InputError(f"{source}: unbalanced {char}")
            words.append(text[start:index + 1])
            index += 1
            continue
        if char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise InputError(f"{source}: unbalanced quote")
            words.append(text[index:end + 1])
            index = end + 1
            continue
        start = index
        while index < length and text[index] not in " \t\n;":
            index += 1
        words.append(text[start:index])
    if words:
        commands.append(words)
    return commands


def substitute(word, variables, source):
    def replace(match):
        if match.group(1):
            name = match.group(1)
            if name not in os.environ:
                raise InputError(f"{source}: environment variable {name} is not set")
            return os.environ[name]
        name = match.group(2) or match.group(3)
        if name not in variables:
            raise InputError(f"{source}: ${name} is used before it is set")
        value = variables[name]
        return " ".join(value) if isinstance(value, list) else value
    return re.sub(r"\$::env\((\w+)\)|\$\{(\w+)\}|\$(\w+)", replace, word)


def tcl_value(word, variables, source):
    if word.startswith("{"):
        return word[1:-1]
    if word.startswith("[list ") or word == "[list]":
        inner = word[len("[list"):-1]
        return [substitute(item, variables, source) for command in tcl_words(inner, source)
                for item in command]
    if word.startswith("["):
        raise InputError(f"{source}: command substitution {word[:40]} is not read")
    if word.startswith('"'):
        word = word[1:-1]
    return substitute(word, variables, source)


def read_settings(paths):
    variables = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing settings file {path}")
        with open(path) as handle:
            text = handle.read()
        for command in tcl_words(text, path):
            if command[0] != "set" or len(command) != 3:
                raise InputError(f"{path}: cannot read the line '{' '.join(command)[:60]}'")
            variables[command[1]] = tcl_value(command[2], variables, path)
    return variables


def tcl_list(value):
    if isinstance(value, list):
        return value
    return [word.strip("{}") for command in tcl_words(value, "list") for word in command]


# LEF
def read_lef(path, masters):
    if not os.path.isfile(path):
        raise InputError(f"missing LEF file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    macro = None
    pin = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = {"name": fields[1], "class": "", "size": None, "pins": {}}
            masters[fields[1]] = macro
        elif macro is None:
            continue
        elif fields[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(fields[1:]).rstrip(" ;")
        elif fields[0] == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "rects": []}
            macro["pins"][fields[1]] = pin
        elif pin is not None and fields[0] == "DIRECTION":
            pin["direction"] = fields[1]
        elif pin is not None and fields[0] == "USE":
            pin["use"] = fields[1]
        elif pin is not None and fields[0] == "RECT":
            pin["rects"].append(tuple(float(value) for value in fields[1:5]))
        elif fields[0] == "END" and len(fields) > 1:
            if pin is not None and fields[1] in macro["pins"]:
                pin = None
            elif fields[1] == macro["name"]:
                macro = None
    return masters


# DEF
def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF file {path}")
    with open(path) as handle:
        text = handle.read()
    layout = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(),
              "net_layers": set()}
    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (match and units and die):
        raise InputError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    layout["design"] = match.group(1)
    scale = float(units.group(1))
    layout["scale"] = scale
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not found:
            raise InputError(f"{path}: no {name} section")
        return int(found.group(1)), found.group(2)

    count, body = section("COMPONENTS")
    for item in body.split(";"):
        fields = item.split()
        if not fields:
            continue
        if fields[0] != "-":
            raise InputError(f"{path}: cannot read component '{item.strip()[:60]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        layout["components"][fields[1]] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(layout["components"]) != count:
        raise InputError(f"{path}: {count} components declared, {len(layout['components'])} read")

    count, body = section("PINS")
    read = 0
    for item in body.split(";\n"):
        fields = item.split()
        if not fields:
            continue
        read += 1
        name = fields[1]
        net = re.search(r"\+ NET (\S+)", item)
        use = re.search(r"\+ USE (\w+)", item)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not net or not layers or not place:
            raise InputError(f"{path}: pin {name} has no net, layer or place")
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        rects = []
        for layer, x1, y1, x2, y2 in layers:
            rects.append((layer, x + int(x1) / scale, y + int(y1) / scale,
                          x + int(x2) / scale, y + int(y2) / scale))
        layout["pins"][name] = {"net": net.group(1), "use": use.group(1) if use else "SIGNAL",
                                "rects": rects, "location": (x, y)}
    if read != count:
        raise InputError(f"{path}: {count} pins declared, {read} read")

    count, body = section("NETS")
    read = 0
    for item in body.split(";\n"):
        fields = item.split()
        if not fields:
            continue
        if fields[0] != "-":
            raise InputError(f"{path}: cannot read net '{item.strip()[:60]}'")
        read += 1
        connections = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        layout["nets"][fields[1]] = connections
        layout["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", item))
    if read != count:
        raise InputError(f"{path}: {count} nets declared, {read} read")

    _, body = section("SPECIALNETS")
    layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", body))

    found = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES$", text, re.M | re.S)
    if found:
        for item in found.group(2).split(";"):
            if "PLACEMENT" not in item:
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            if not rect:
                raise InputError(f"{path}: cannot read blockage '{item.strip()[:60]}'")
            layout["blockages"].append({
                "soft": "+ SOFT" in item,
                "rect": tuple(int(value) / scale for value in rect.groups()),
            })
    return layout


# GEOMETRY
def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def mirrored(orient):
    return orient in ("FN", "FS", "FE", "FW")


def pin_edge(master, orient):
    """Edge of the placed macro that its signal pins lie on."""
    width, height = master["size"]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            if x1 <= EDGE_TOLERANCE:
                edges.add("west")
            elif x2 >= width - EDGE_TOLERANCE:
                edges.add("east")
            elif y1 <= EDGE_TOLERANCE:
                edges.add("south")
            elif y2 >= height - EDGE_TOLERANCE:
                edges.add("north")
            else:
                edges.add("inside")
    if len(edges) != 1:
        return None
    edge = edges.pop()
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"north": "south", "south": "north"}
    if orient == "FN":
        edge = flip_x.get(edge, edge)
    elif orient == "FS":
        edge = flip_y.get(edge, edge)
    elif orient == "S":
        edge = flip_y.get(flip_x.get(edge, edge), flip_x.get(edge, edge))
    elif orient != "N":
        return None
    return edge


def overlaps(first, second, margin=1e-3):
    return first[0] < second[2] - margin and second[0] < first[2] - margin \
        and first[1] < second[3] - margin and second[1] < first[3] - margin


def pin_side(rects, die):
    x1 = min(rect[1] for rect in rects)
    y1 = min(rect[2] for rect in rects)
    x2 = max(rect[3] for rect in rects)
    y2 = max(rect[4] for rect in rects)
    if x1 <= die[0] + EDGE_TOLERANCE:
        return "west"
    if x2 >= die[2] - EDGE_TOLERANCE:
        return "east"
    if y1 <= die[1] + EDGE_TOLERANCE:
        return "south"
    if y2 >= die[3] - EDGE_TOLERANCE:
        return "north"
    return "inside"


def centroid(names, layout, masters):
    xs = []
    ys = []
    for name in names:
        box = component_box(layout["components"][name], masters)
        xs.append((box[0] + box[2]) / 2)
        ys.append((box[1] + box[3]) / 2)
    return sum(xs) / len(xs), sum(ys) / len(ys)


# CHECKS
class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, ok, message):
        if ok:
            self.passes += 1
            print(f"pass  {message}")
        else:
            self.failures.append(message)
            print(f"FAIL  {message}")


def check_settings(settings, targets, report):
    report.check(settings.get("max_routing_layer") == targets["max_routing_layer"],
                 f"settings route to {settings.get('max_routing_layer')}, "
                 f"target {targets['max_routing_layer']}")
    low = settings.get("min_routing_layer")
    report.check(low in LAYER_ORDER and LAYER_ORDER.index(low) <= LAYER_ORDER.index(
                 targets["max_routing_layer"]), f"lowest routing layer {low} lies within M1 up")
    if "utilisation" in targets:
        report.check(abs(float(settings.get("utilisation", -1)) - targets["utilisation"]) < 1e-6,
                     f"settings utilisation {settings.get('utilisation')}, "
                     f"target {targets['utilisation']}")
    chains = {}
    pairs = tcl_list(settings.get("scan_chains", ""))
    for domain, ports in zip(pairs[0::2], pairs[1::2]):
        chains[domain] = tcl_list(ports)
    report.check({domain: len(ports) for domain, ports in chains.items()} == targets["chains"],
                 f"settings give chains {chains}, target counts {targets['chains']}")
    return chains


def check_layers(layout, settings, targets, report):
    top = LAYER_ORDER.index(targets["max_routing_layer"])
    signal_layers = {rect[0] for pin in layout["pins"].values() if pin["use"] != "POWER"
                     and pin["use"] != "GROUND" for rect in pin["rects"]}
    report.check(all(LAYER_ORDER.index(layer) <= top for layer in signal_layers | layout["net_layers"]),
                 f"signal pins and wires on {sorted(signal_layers | layout['net_layers'])}, "
                 f"at most {targets['max_routing_layer']}")
    supply_top = LAYER_ORDER.index(targets["max_supply_layer"])
    report.check(all(LAYER_ORDER.index(layer) <= supply_top for layer in layout["special_layers"]),
                 f"supply wires on {sorted(layout['special_layers'])}, "
                 f"at most {targets['max_supply_layer']}")
    if "power_pin_layer" in settings:
        supply_pins = {rect[0] for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")
                       for rect in pin["rects"]}
        report.check(supply_pins == {settings["power_pin_layer"]},
                     f"supply pins on {sorted(supply_pins)}, target {settings['power_pin_layer']}")


def check_utilisation(layout, masters, targets, report):
    die = layout["die"]
    core = (die[2] - die[0]) * (die[3] - die[1])
    area = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE WELLTAP") or master["class"].startswith("CORE SPACER") \
                or master["class"].startswith("ENDCAP"):
            continue
        area += master["size"][0] * master["size"][1]
    utilisation = area / core
    low = targets["utilisation"] - UTILISATION_BAND[0]
    high = targets["utilisation"] + UTILISATION_BAND[1]
    report.check(low <= utilisation <= high,
                 f"utilisation {100 * utilisation:.1f}% of the outline, band {100 * low:.0f} "
                 f"to {100 * high:.0f}%")


def check_keepouts(layout, masters, settings, report):
    halo = float(settings["macro_halo"])
    macros = [name for name, component in layout["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")]
    boxes = {name: component_box(layout["components"][name], masters) for name in macros}
    intruders = []
    for name, component in layout["components"].items():
        if name in boxes:
            continue
        box = component_box(component, masters)
        for macro, macro_box in boxes.items():
            grown = (macro_box[0] - halo + 1e-3, macro_box[1] - halo + 1e-3,
                     macro_box[2] + halo - 1e-3, macro_box[3] + halo - 1e-3)
            if overlaps(box, grown):
                intruders.append(f"{name} at {macro}")
    report.check(not intruders, f"no cell within {halo} um of a macro"
                 + (f" ({len(intruders)} do, first {intruders[0]})" if intruders else ""))
    overlapping = [(first, second) for index, first in enumerate(macros) for second in macros[index + 1:]
                   if overlaps(boxes[first], boxes[second])]
    report.check(not overlapping, "macros overlap nothing" + (f" ({overlapping[0]})" if overlapping else ""))
    die = layout["die"]
    outside = [name for name, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    report.check(not outside, "macros lie inside the die" + (f" ({outside[0]})" if outside else ""))
    return macros, boxes


def check_lane_macros(layout, masters, settings, boxes, report):
    tables = sorted(name for name in boxes if layout["components"][name]["master"] == settings["table_master"])
    banks = sorted(name for name in boxes if layout["components"][name]["master"] == settings["bank_master"])
    report.check(len(tables) == 2 and len(banks) == 8, f"{len(tables)} table macros and {len(banks)} banks")
    if len(tables) != 2 or len(banks) != 8:
        return

    # Soft keep-out strips in front of every macro's pins.
    halo = float(settings["macro_halo"])
    missing = []
    for name in tables + banks:
        component = layout["components"][name]
        edge = pin_edge(masters[component["master"]], component["orient"])
        box = boxes[name]
        found = False
        for blockage in layout["blockages"]:
            rect = blockage["rect"]
            near = abs(rect[2] - (box[0] - halo)) < 0.01 if edge == "west" else \
                abs(rect[0] - (box[2] + halo)) < 0.01
            if blockage["soft"] and near and rect[1] <= box[1] + 0.01 and rect[3] >= box[3] - 0.01:
                found = True
        if not found:
            missing.append(name)
    report.check(not missing, "a reserved strip lies in front of every macro's pins"
                 + (f" (missing at {missing[0]})" if missing else ""))

    # Table macros face each other across the DFA core, one of them mirrored.
    edges = {name: pin_edge(masters[layout["components"][name]["master"]], layout["components"][name]["orient"])
             for name in tables + banks}
    west, east = sorted(tables, key=lambda name: boxes[name][0])
    report.check(edges[west] == "east" and edges[east] == "west",
                 f"table pins face each other ({west} {edges[west]}, {east} {edges[east]})")
    report.check(mirrored(layout["components"][west]["orient"]) != mirrored(layout["components"][east]["orient"]),
                 "exactly one table macro is mirrored")
    core = [name for name in layout["components"] if re.search(settings["dfa_core_regexp"], name)]
    report.check(bool(core), f"cells of the DFA core match {settings['dfa_core_regexp']}")
    if core:
        x, _ = centroid(core, layout, masters)
        report.check(boxes[west][2] < x < boxes[east][0],
                     f"DFA core centre x {x:.1f} um lies between the tables "
                     f"({boxes[west][2]:.1f} to {boxes[east][0]:.1f})")

    # History and state banks face each other across the copy datapath.
    history = [name for name in banks if re.search(settings["history_bank_regexp"], name)]
    state = [name for name in banks if name not in history]
    report.check(len(history) == 4, f"{len(history)} history banks")
    history_edge = {edges[name] for name in history}
    state_edge = {edges[name] for name in state}
    report.check(history_edge == {"east"} and state_edge == {"west"},
                 f"bank pins face the copy datapath (history {sorted(history_edge)}, state {sorted(state_edge)})")
    inner = max(boxes[name][2] for name in history)
    outer = min(boxes[name][0] for name in state)
    report.check(inner < outer, "the history column stands west of the state column")
    copy = [name for name in layout["components"] if re.search(settings["copy_datapath_regexp"], name)]
    report.check(bool(copy), f"cells of the copy datapath match {settings['copy_datapath_regexp']}")
    if copy:
        x, _ = centroid(copy, layout, masters)
        report.check(inner < x < outer, f"copy datapath centre x {x:.1f} um lies between the bank columns "
                     f"({inner:.1f} to {outer:.1f})")


def check_lane_tiers(layout, masters, settings, boxes, targets, report):
    """Release 3.0's lane: bank pairs stacked in two west columns, the last pair on the tables."""
    tables = sorted(name for name in boxes if layout["components"][name]["master"] == settings["table_master"])
    banks = sorted(name for name in boxes if layout["components"][name]["master"] == settings["bank_master"])
    report.check(len(tables) == 2 and len(banks) == 8, f"{len(tables)} table macros and {len(banks)} banks")
    if len(tables) != 2 or len(banks) != 8:
        return
    halo = float(settings["macro_halo"])
    missing = []
    for name in tables + banks:
        component = layout["components"][name]
        edge = pin_edge(masters[component["master"]], component["orient"])
        box = boxes[name]
        found = False
        for blockage in layout["blockages"]:
            rect = blockage["rect"]
            near = abs(rect[2] - (box[0] - halo)) < 0.01 if edge == "west" else \
                abs(rect[0] - (box[2] + halo)) < 0.01
            if blockage["soft"] and near and rect[1] <= box[1] + 0.01 and rect[3] >= box[3] - 0.01:
                found = True
        if not found:
            missing.append(name)
    report.check(not missing, "a reserved strip lies in front of every macro's pins"
                 + (f" (missing at {missing[0]})" if missing else ""))

    edges = {name: pin_edge(masters[layout["components"][name]["master"]], layout["components"][name]["orient"])
             for name in tables + banks}
    west, east = sorted(tables, key=lambda name: boxes[name][0])
    report.check(edges[west] == "east" and edges[east] == "west",
                 f"table pins face each other ({west} {edges[west]}, {east} {edges[east]})")
    report.check(mirrored(layout["components"][west]["orient"]) != mirrored(layout["components"][east]["orient"]),
                 "exactly one table macro is mirrored")
    core = [name for name in layout["components"] if re.search(settings["dfa_core_regexp"], name)]
    report.check(bool(core), f"cells of the DFA core match {settings['dfa_core_regexp']}")
    if core:
        x, _ = centroid(core, layout, masters)
        report.check(boxes[west][2] < x < boxes[east][0],
                     f"DFA core centre x {x:.1f} um lies between the tables "
                     f"({boxes[west][2]:.1f} to {boxes[east][0]:.1f})")

    # Each history bank faces its own state bank, level with it, with room for logic between.
    history = [name for name in banks if re.search(settings["history_bank_regexp"], name)]
    report.check(len(history) == 4, f"{len(history)} history banks")
    pairs = {}
    for name in banks:
        index = re.search(r"\[(\d+)\\?\]", name)
        if index:
            pairs.setdefault(int(index.group(1)), {})["history" if name in history else "state"] = name
    wrong = []
    for index, pair in sorted(pairs.items()):
        first, second = pair.get("history"), pair.get("state")
        if first is None or second is None:
            wrong.append(f"bank {index} incomplete")
            continue
        level = abs(boxes[first][1] - boxes[second][1]) < 0.01
        facing = edges[first] == "east" and edges[second] == "west" and \
            boxes[second][0] - boxes[first][2] > 2 * halo
        if not (level and facing):
            wrong.append(f"bank {index}")
    report.check(len(pairs) == 4 and not wrong,
                 "each history bank faces its state bank at the same height across logic"
                 + (f" ({wrong[0]} does not)" if wrong else ""))

    # The west columns hold the tiers, and the copy datapath lies between them.
    tiers = int(targets["bank_tiers"])
    western = [name for name in banks if boxes[name][2] <= boxes[west][0] + 1e-3]
    report.check(len(western) == 2 * tiers,
                 f"{len(western)} banks west of the tables, target {2 * tiers}")
    on_tables = [name for name in banks if name not in western]
    resting = [name for name in on_tables
               if any(-0.01 < boxes[name][1] - boxes[table][3] < 2 * halo and boxes[table][0] - 1e-3 <= boxes[name][0]
                      and boxes[name][2] <= boxes[table][2] + 1e-3 and edges[name] == edges[table]
                      for table in tables)]
    report.check(len(resting) == len(on_tables) == 8 - 2 * tiers,
                 f"{len(resting)} banks stand on a table with their pins on its pin edge, "
                 f"target {8 - 2 * tiers}")
    if western:
        inner = max(boxes[name][2] for name in western if name in history) if \
            any(name in history for name in western) else 0.0
        outer = min(boxes[name][0] for name in western if name not in history) if \
            any(name not in history for name in western) else 0.0
        copy = [name for name in layout["components"] if re.search(settings["copy_datapath_regexp"], name)]
        report.check(bool(copy), f"cells of the copy datapath match {settings['copy_datapath_regexp']}")
        if copy:
            x, _ = centroid(copy, layout, masters)
            report.check(inner < x < outer, f"copy datapath centre x {x:.1f} um lies between the west bank "
                         f"columns ({inner:.1f} to {outer:.1f})")


def check_lane_table(layout, masters, settings, boxes, targets, report):
    """Release 4.0's lane: one table on the east edge, three bank tiers west of it, the last pair on it."""
    tables = sorted(name for name in boxes if layout["components"][name]["master"] == settings["table_master"])
    banks = sorted(name for name in boxes if layout["components"][name]["master"] == settings["bank_master"])
    report.check(len(tables) == 1 and len(banks) == 8, f"{len(tables)} table macro and {len(banks)} banks")
    if len(tables) != 1 or len(banks) != 8:
        return
    table = tables[0]
    die = layout["die"]
    halo = float(settings["macro_halo"])
    edges = {name: pin_edge(masters[layout["components"][name]["master"]], layout["components"][name]["orient"])
             for name in tables + banks}

    # Soft strips in front of the pins
    missing = []
    for name in tables + banks:
        box = boxes[name]
        found = False
        for blockage in layout["blockages"]:
            rect = blockage["rect"]
            near = abs(rect[2] - (box[0] - halo)) < 0.01 if edges[name] == "west" else \
                abs(rect[0] - (box[2] + halo)) < 0.01
            if blockage["soft"] and near and rect[1] <= box[1] + 0.01 and rect[3] >= box[3] - 0.01:
                found = True
        if not found:
            missing.append(name)
    report.check(not missing, "a reserved strip lies in front of every macro's pins"
                 + (f" (missing at {missing[0]})" if missing else ""))

    # Table on the east edge, pins toward the DFA core
    box = boxes[table]
    report.check(abs(box[2] - die[2]) < 0.01 and abs(box[1] - die[1]) < 0.01,
                 f"the table stands on the east edge from the south edge ({box[0]:.3f}, {box[1]:.3f})")
    orient = layout["components"][table]["orient"]
    report.check(orient == "N" and edges[table] == "west",
                 f"the table faces the DFA core unmirrored, pins west ({table} {orient}, pins {edges[table]})")
    wall = box[0] if edges[table] == "west" else box[2]

    # Bank pairs
    history = [name for name in banks if re.search(settings["history_bank_regexp"], name)]
    report.check(len(history) == 4, f"{len(history)} history banks")
    pairs = {}
    for name in banks:
        index = re.search(r"\[(\d+)\\?\]", name)
        if index:
            pairs.setdefault(int(index.group(1)), {})["history" if name in history else "state"] = name
    wrong = []
    for index, pair in sorted(pairs.items()):
        first, second = pair.get("history"), pair.get("state")
        if first is None or second is None:
            wrong.append(f"bank {index} incomplete")
            continue
        level = abs(boxes[first][1] - boxes[second][1]) < 0.01
        facing = edges[first] == "east" and edges[second] == "west" and \
            boxes[second][0] - boxes[first][2] > 2 * halo
        if not (level and facing):
            wrong.append(f"bank {index}")
    report.check(len(pairs) == 4 and not wrong,
                 "each history bank faces its state bank at the same height across logic"
                 + (f" ({wrong[0]} does not)" if wrong else ""))

    # West tiers
    tiers = int(targets["bank_tiers"])
    western = [name for name in banks if boxes[name][2] <= box[0] + 1e-3]
    report.check(len(western) == 2 * tiers, f"{len(western)} banks west of the table, target {2 * tiers}")
    west_history = [name for name in western if name in history]
    west_state = [name for name in western if name not in history]
    off_edge = [name for name in west_history if abs(boxes[name][0] - die[0]) >= 0.01
                or not mirrored(layout["components"][name]["orient"])]
    report.check(bool(west_history) and not off_edge, "the west history banks stand on the west edge, mirrored"
                 + (f" ({off_edge[0]} does not)" if off_edge else ""))

    # Last pair on the table
    # The pair's height is rounded up onto the placement grid, so its gap may exceed the halo a little.
    on_table = [name for name in banks if name not in western]
    resting = [name for name in on_table
               if halo - 0.01 <= boxes[name][1] - box[3] < 2 * halo
               and boxes[name][2] > box[0] + 1e-3 and boxes[name][0] < box[2] - 1e-3]
    expected = [pair[kind] for index, pair in sorted(pairs.items()) if index >= tiers
                for kind in ("history", "state") if kind in pair]
    report.check(sorted(resting) == sorted(on_table) == sorted(expected) and len(resting) == 8 - 2 * tiers,
                 f"{len(resting)} banks stand on the table a halo above it, over its width, "
                 f"target pair {', '.join(str(index) for index in sorted(pairs) if index >= tiers)}")

    # Logic between the macros
    state_edge = max((boxes[name][2] for name in west_state), default=0.0)
    core = [name for name in layout["components"] if re.search(settings["dfa_core_regexp"], name)]
    report.check(bool(core), f"cells of the DFA core match {settings['dfa_core_regexp']}")
    if core:
        x, _ = centroid(core, layout, masters)
        report.check(state_edge < x < wall, f"DFA core centre x {x:.1f} um lies between the state banks and "
                     f"the table's pins ({state_edge:.1f} to {wall:.1f})")
    if western:
        inner = max((boxes[name][2] for name in west_history), default=0.0)
        outer = min((boxes[name][0] for name in west_state), default=0.0)
        copy = [name for name in layout["components"] if re.search(settings["copy_datapath_regexp"], name)]
        report.check(bool(copy), f"cells of the copy datapath match {settings['copy_datapath_regexp']}")
        if copy:
            x, _ = centroid(copy, layout, masters)
            report.check(inner < x < outer, f"copy datapath centre x {x:.1f} um lies between the west bank "
                         f"columns ({inner:.1f} to {outer:.1f})")


def check_outline(layout, targets, report):
    die = layout["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    if "max_area" in targets:
        report.check(width * height <= targets["max_area"] + 1e-6,
                     f"outline {width:.3f} x {height:.3f} um, {width * height:.0f} um2, "
                     f"at most {targets['max_area']:.0f}")
    if "aspect" in targets:
        low, high = targets["aspect"]
        report.check(low <= width / height <= high,
                     f"aspect, width over height, {width / height:.3f}, target {low} to {high}")


def check_lane_pins(layout, settings, report):
    die = layout["die"]
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = [name for name, pin in signals.items() if pin_side(pin["rects"], die) != "north"]
    report.check(not wrong, f"all {len(signals)} signal pins on the north port edge"
                 + (f" ({len(wrong)} not, first {wrong[0]})" if wrong else ""))
    layers = {rect[0] for pin in signals.values() for rect in pin["rects"]}
    report.check(layers == {settings["pin_layer"]}, f"signal pins on {sorted(layers)}")
    clock = signals.get("clk")
    middle = (die[0] + die[2]) / 2
    report.check(clock is not None and abs(clock["location"][0] - middle) <= CLOCK_TOLERANCE,
                 f"clock pin within {CLOCK_TOLERANCE} um of the middle of the port edge")


def check_port_registers(layout, masters, settings, report):
    """Nearest register of each port, through at most a few cells."""
    drivers = {}
    loads = defaultdict(list)
    pins_of = defaultdict(list)
    for net, items in layout["nets"].items():
        for component, pin in items:
            if component == "PIN":
                continue
            direction = masters[layout["components"][component]["master"]]["pins"].get(pin, {}).get("direction")
            pins_of[component].append((pin, net, direction))
            if direction == "OUTPUT":
                drivers[net] = component
            else:
                loads[net].append(component)

    def scan_flop(component):
        return "SI" in masters[layout["components"][component]["master"]]["pins"]

    depth = int(settings["port_logic_depth"])
    reach = float(settings["port_register_reach"])
    excluded = tcl_list(settings["port_register_exclude"])
    far = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\["),
                                                                   name) for pattern in excluded):
            continue
        forward = pin["net"] not in drivers
        nets = [pin["net"]]
        seen = set()
        registers = []
        constant = False
        # Buffers and inverters that repairs add count as wire, not as logic.
        for _ in range(depth + 1):
            following = []
            while nets:
                net = nets.pop()
                if net in seen:
                    continue
                seen.add(net)
                cells = loads.get(net, []) if forward else [drivers[net]] if net in drivers else []
                for component in cells:
                    master = layout["components"][component]["master"]
                    if re.search(settings["tie_regexp"], master):
                        constant = True
                    elif scan_flop(component):
                        registers.append(component)
                    elif not masters[master]["class"].startswith("BLOCK"):
                        beyond = [other for _, other, direction in pins_of[component]
                                  if (direction == "OUTPUT") == forward]
                        if re.search(settings["buffer_regexp"], master):
                            nets += beyond
                        else:
                            following += beyond
            nets = following
        if not registers and constant:
            continue
        if not registers:
            far.append((name, None))
            continue
        x, y = pin["location"]
        nearest = min(abs(centre[0] - x) + abs(centre[1] - y)
                      for centre in (centroid([register], layout, masters) for register in registers))
        if nearest > reach:
            far.append((name, round(nearest, 1)))
    far.sort(key=lambda item: -1 if item[1] is None else item[1], reverse=True)
    report.check(not far, f"every port is registered within {reach} um of its pin"
                 + (f" ({len(far)} are not: " + ", ".join(f"{name} at {distance} um" for name, distance in far[:4])
                    + ")" if far else ""))


def check_top_floorplan(layout, masters, settings, boxes, targets, report):
    die = layout["die"]
    lanes = {name: layout["components"][name] for name in boxes
             if layout["components"][name]["master"] == settings["lane_master"]}
    report.check(len(lanes) == targets["lanes"], f"{len(lanes)} lanes placed")
    columns = defaultdict(list)
    wrong = []
    for name, component in lanes.items():
        index = int(re.search(r"(\d+)$", name).group(1))
        box = boxes[name]
        columns[index // 2].append(box)
        south = box[1] < (die[1] + die[3]) / 2
        if (index % 2 == 0) != south or component["orient"] != ("N" if index % 2 == 0 else "FS"):
            wrong.append(name)
    report.check(not wrong, "even lanes south in R0, odd lanes north mirrored"
                 + (f" ({wrong[0]} is not)" if wrong else ""))
    order = [min(box[0] for box in columns[column]) for column in sorted(columns)]
    report.check(order == sorted(order) and len(order) == 4, "lane k stands in column k div 2, west to east")
    channels = []
    for column in range(1, len(order)):
        left = max(box[2] for box in columns[column - 1])
        channels.append(order[column] - left)
    report.check(bool(channels) and max(channels) <= targets["max_channel"] + 1e-6,
                 f"channels {[round(value, 3) for value in channels]} um, at most {targets['max_channel']}")

    # Pins: the feedthrough in the channel between columns 2 and 3, all else west.
    gap = targets["feedthrough_channel"]
    middle = (max(box[2] for box in columns[gap]) + min(box[0] for box in columns[gap + 1])) / 2
    spread = float(settings["feedthrough_spread"])
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in signals.items():
        side = pin_side(pin["rects"], die)
        x = pin["location"][0]
        if name.startswith("ft_in_"):
            ok = side == "south" and abs(x - middle) <= spread / 2 + 0.5
        elif name.startswith("ft_out_"):
            ok = side == "north" and abs(x - middle) <= spread / 2 + 0.5
        else:
            ok = side == "west"
        if not ok:
            misplaced.append(name)
    report.check(not misplaced, f"feedthrough pins in the channel at x {middle:.1f} um, all others west"
                 + (f" ({len(misplaced)} not, first {misplaced[0]})" if misplaced else ""))
    feedthrough_layers = {rect[0] for name, pin in signals.items() if name.startswith("ft_")
                          for rect in pin["rects"]}
    report.check(feedthrough_layers == {settings["pin_layer_feedthrough"]},
                 f"feedthrough pins on {sorted(feedthrough_layers)}")
    clock = signals.get("clk")
    report.check(clock is not None and abs(clock["location"][1] - (die[1] + die[3]) / 2) <= CLOCK_TOLERANCE,
                 f"clock pin within {CLOCK_TOLERANCE} um of the middle of the west edge")

    # Stations next to their pins.
    reach = float(settings["station_reach"])
    for index, edge_y in ((0, die[1]), (2, die[3])):
        prefix = settings["station_pattern"].replace("%d", str(index))
        members = [name for name in layout["components"] if re.search(prefix, name)]
        far = [name for name in members
               if abs((component_box(layout["components"][name], masters)[1]
                       + component_box(layout["components"][name], masters)[3]) / 2 - edge_y) > reach]
        report.check(bool(members) and not far,
                     f"{len(members)} cells of station {index} within {reach} um of their pins' edge"
                     + (f" ({len(far)} not, first {far[0]})" if far else ""))


# SCAN CHAINS
def clock_root(flop, layout, masters, drivers):
    name, pin = flop, "CLK"
    for _ in range(32):
        net = drivers["input"].get((name, pin))
        if net is None:
            return None
        port = drivers["port"].get(net)
        if port is not None:
            return port
        driver = drivers["output"].get(net)
        if driver is None:
            return None
        name = driver[0]
        pins = masters[layout["components"][name]["master"]]["pins"]
        pin = "CLK" if "CLK" in pins else "A" if "A" in pins else None
        if pin is None:
            return None
    return None


def scan_fanout(net, layout, masters, settings, loads, outputs):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    ports = [pin for component, pin in layout["nets"].get(net, []) if component == "PIN"]
    reached = {pin: 0 for pin in ports}
    scan_loads = []
    inverted = {}
    pending = [(net, 0)]
    while pending:
        current, parity = pending.pop()
        for component, pin in layout["nets"].get(current, []):
            if component == "PIN":
                reached.setdefault(pin, parity)
                inverted[pin] = parity
                continue
            master = layout["components"][component]["master"]
            if pin == "SI":
                scan_loads.append(component)
                inverted[component] = parity
            elif re.match(settings["buffer_regexp"], master) and \
                    masters[master]["pins"].get(pin, {}).get("direction") == "INPUT":
                output = outputs.get((component, "Y"))
                if output is not None:
                    step = 1 if re.match(settings["inverter_regexp"], master) else 0
                    pending.append((output, parity + step))
    return reached, scan_loads, inverted


def check_chains(layout, masters, settings, chains, report):
    connections = {"input": {}, "output": {}, "port": {}}
    loads = defaultdict(list)
    outputs = {}
    for net, items in layout["nets"].items():
        for component, pin in items:
            if component == "PIN":
                if layout["pins"].get(pin, {}).get("net") == net:
                    connections["port"][net] = pin
                continue
            if component not in layout["components"]:
                raise InputError(f"net {net} names unknown component {component}")
            direction = masters[layout["components"][component]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                connections["output"][net] = (component, pin)
                outputs[(component, pin)] = net
            else:
                connections["input"][(component, pin)] = net
                loads[net].append((component, pin))
    port_nets = {pin["net"]: name for name, pin in layout["pins"].items()}

    flops = [name for name, component in layout["components"].items()
             if {"SI", "SE", "QN"} <= set(masters[component["master"]]["pins"])]
    report.check(bool(flops), f"{len(flops)} scan flops")
    seen = set()
    lengths = defaultdict(list)
    avoid = settings.get("scan_last_avoid")
    for domain, ports in chains.items():
        for port in ports:
            net = layout["pins"].get(f"scan_in[{port}]", {}).get("net")
            members = []
            inversions = 0
            broken = None
            while net is not None and len(members) <= len(flops):
                reached, scan_loads, inverted = scan_fanout(net, layout, masters, settings, loads, outputs)
                if f"scan_out[{port}]" in reached:
                    inversions += inverted.get(f"scan_out[{port}]", 0)
                    break
                if len(scan_loads) != 1:
                    broken = f"net {net} reaches {len(scan_loads)} scan inputs"
                    break
                flop = scan_loads[0]
                inversions += inverted[flop] + 1
                members.append(flop)
                net = outputs.get((flop, "QN"))
            else:
                broken = broken or "the chain never reaches its scan output"
            if broken is None and members:
                print(f"      chain {port}: {len(members)} flops, the data is inverted {inversions} times "
                      f"from scan_in to scan_out")
            report.check(broken is None and bool(members),
                         f"chain {port} runs from scan_in[{port}] to scan_out[{port}] through "
                         f"{len(members)} flops" + (f" ({broken})" if broken else ""))
            domains = {clock_root(flop, layout, masters, connections) for flop in members}
            report.check(domains == {domain}, f"chain {port} is clocked from {sorted(map(str, domains))} alone, "
                         f"target {domain}")
            report.check(not members or not avoid or not re.search(avoid, members[-1]),
                         f"chain {port} does not end on a synchroniser's first stage"
                         + (f" ({members[-1]})" if members else ""))
            lengths[domain].append(len(members))
            seen.update(members)
    for domain, values in lengths.items():
        spread = (max(values) - min(values)) / max(values) if max(values) else 1.0
        report.check(spread <= CHAIN_SPREAD, f"{domain} chains {values} within {100 * CHAIN_SPREAD:.0f}%")
    # A lane chain's stage register shifts the same bit in both modes: its scan input shares the net of
    # its data input, which comes from a scan input port, or its output reaches a scan output port.
    pattern = settings.get("scan_stage_regexp")
    if pattern:
        stages = [flop for flop in flops if re.search(pattern, flop)]
        report.check(len(stages) == int(settings["scan_stage_count"]),
                     f"{len(stages)} stage registers, target {settings['scan_stage_count']}")
        def source(net):
            """The net ahead of any buffers that repairs put in front of a pin, and the port it comes from."""
            for _ in range(16):
                if net in connections["port"]:
                    return net, connections["port"][net]
                driver = connections["output"].get(net)
                if driver is None or not re.search(settings["buffer_regexp"],
                                                   layout["components"][driver[0]]["master"]):
                    return net, None
                net = connections["input"].get((driver[0], "A"))
            return net, None

        wrong = []
        for flop in stages:
            data, port = source(connections["input"].get((flop, "D")))
            scan, _ = source(connections["input"].get((flop, "SI")))
            reached, _, _ = scan_fanout(outputs.get((flop, "QN")), layout, masters, settings, loads, outputs)
            ends = {port} | {pin for pin in reached if pin.startswith("scan_out[")}
            if data is None or scan != data or not any(end and end.startswith("scan_") for end in ends):
                wrong.append(flop)
        report.check(not wrong, "every stage register has its scan input on its data net, next to a scan port"
                     + (f" ({len(wrong)} have not, first {wrong[0]})" if wrong else ""))
        seen.update(stages)
    left = [flop for flop in flops if flop not in seen]
    report.check(not left, "every scan flop is on a chain"
                 + (f" ({len(left)} are not, first {left[0]})" if left else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default="flow/platform.tcl")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--level", help="the targets to hold, the DEF's design by default")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings([arguments.platform, arguments.settings])
        masters = {}
        for path in tcl_list(settings["tech_lef"]) + tcl_list(settings["cell_lefs"]) \
                + tcl_list(settings["macro_lefs"]) + arguments.block_lef:
            read_lef(path, masters)
        layout = read_def(arguments.def_file)
        design = layout["design"]
        level = arguments.level or design
        if level not in TARGETS:
            raise InputError(f"no targets for {level}")
        targets = TARGETS[level]
        if targets.get("design", level) != design:
            raise InputError(f"{level} holds design {targets.get('design', level)}, the DEF holds {design}")
        unknown = {component["master"] for component in layout["components"].values()} - set(masters)
        if unknown:
            raise InputError(f"no LEF for {sorted(unknown)[:3]}")
        unplaced = [name for name, component in layout["components"].items() if component["origin"] is None]
        report.check(not unplaced, "every component is placed" + (f" ({unplaced[0]} is not)" if unplaced else ""))
        if unplaced:
            raise InputError("unplaced components")

        print(f"{level}: {arguments.def_file}")
        chains = check_settings(settings, targets, report)
        check_layers(layout, settings, targets, report)
        macros, boxes = check_keepouts(layout, masters, settings, report)
        check_outline(layout, targets, report)
        if design == "rgx_lane":
            check_utilisation(layout, masters, targets, report)
            if targets.get("tables") == 1:
                check_lane_table(layout, masters, settings, boxes, targets, report)
            elif "bank_tiers" in targets:
                check_lane_tiers(layout, masters, settings, boxes, targets, report)
            else:
                check_lane_macros(layout, masters, settings, boxes, report)
            check_lane_pins(layout, settings, report)
        else:
            check_top_floorplan(layout, masters, settings, boxes, targets, report)
        check_port_registers(layout, masters, settings, report)
        check_chains(layout, masters, settings, chains, report)
    except (InputError, KeyError, ValueError) as error:
        print(f"FAIL  input: {error}")
        print("floorplan check: FAIL (input)")
        return 1

    print(f"{report.passes} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
