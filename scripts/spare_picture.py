#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_(\d+)_")
REVISION = re.compile(r"u_revision[./]g_bit")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ESCAPE = re.compile(r"\\(.)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", action="append", default=[], help="master name drawn as a block, with its size W,H in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--used", help="a change report whose 'cell NAME' lines name the spares in use, drawn in orange")
    parser.add_argument("--window", help="x1,y1,x2,y2 in um, drawn instead of the whole die")
    parser.add_argument("--mark", action="append", default=[], help="regex on instance names, drawn in magenta over the rest")
    args = parser.parse_args()
    patterns = [re.compile(pattern) for pattern in args.mark]

    used = set()
    if args.used:
        with open(args.used) as report:
            used = {line.split()[1] for line in report if line.startswith("cell ")}
        if not used:
            sys.exit(f"spare picture: no used cell in {args.used}")

    sizes = {}
    for item in args.block:
        name, size = item.split("=")
        width, height = size.split(",")
        sizes[name] = (float(width), float(height))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    logic = layout.layer(3, 0)
    spares = layout.layer(4, 0)
    revision = layout.layer(5, 0)
    in_use = layout.layer(6, 0)
    marked = layout.layer(7, 0)

    die = None
    in_components = False
    groups = {}
    counted = 0
    found = set()
    used_groups = set()
    hits = [0] * len(patterns)
    with open(args.def_file) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                match = DIE.match(line)
                if not match:
                    sys.exit(f"spare picture: cannot read '{line.strip()}'")
                die = db.Box(*map(int, match.groups()))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                plain = ESCAPE.sub(r"\1", name)
                for number, pattern in enumerate(patterns):
                    if pattern.search(plain):
                        top.shapes(marked).insert(db.Box(x - 1000, y - 1000, x + 1300, y + 1270))
                        hits[number] += 1
                if master in sizes:
                    width, height = sizes[master]
                    top.shapes(blocks).insert(db.Box(x, y, x + int(width * 1000), y + int(height * 1000)))
                elif SPARE.match(name):
                    groups.setdefault(SPARE.match(name).group(1), []).append((x, y))
                    if name in used:
                        top.shapes(in_use).insert(db.Box(x - 300, y - 300, x + 600, y + 570))
                        found.add(name)
                        used_groups.add(SPARE.match(name).group(1))
                elif REVISION.search(name):
                    top.shapes(revision).insert(db.Box(x - 1500, y - 1500, x + 1500, y + 1500))
                elif not PHYSICAL.match(master):
                    top.shapes(logic).insert(db.Box(x, y, x + 300, y + 270))
                    counted += 1
    if die is None or not groups:
        sys.exit("spare picture: no die area or no spare group in the DEF")
    if used - found:
        sys.exit(f"spare picture: {', '.join(sorted(used - found))} not in the DEF")
    missing = [pattern for pattern, count in zip(args.mark, hits) if count == 0]
    if missing:
        sys.exit(f"spare picture: no component matches {', '.join(missing)}")
    top.shapes(outline).insert(die)
    for group, cells in groups.items():
        x = sum(point[0] for point in cells) // len(cells)
        y = sum(point[1] for point in cells) // len(cells)
        if args.window:
            continue
        marker = in_use if group in used_groups else spares
        top.shapes(marker).insert(db.Box(x - 2500, y - 2500, x + 2500, y + 2500))
    if args.window:
        for cells in groups.values():
            for x, y in cells:
                top.shapes(spares).insert(db.Box(x, y, x + 300, y + 270))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        index = view.show_layout(layout, False)
    view.max_hier()
    for layer, colour, dither in ((outline, 0xffffff, 0), (blocks, 0xb0b0b0, 0), (logic, 0x7fa7d0, 0),
                                  (spares, 0xd02020, 0), (revision, 0x20a020, 0), (in_use, 0xff9900, 0),
                                  (marked, 0xe000e0, 0)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = colour
        props.frame_color = 0x000000 if layer in (outline, marked) else colour
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    frame = die
    if args.window:
        x1, y1, x2, y2 = (int(float(value) * 1000) for value in args.window.split(","))
        frame = db.Box(x1, y1, x2, y2)
        view.zoom_box(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
    else:
        view.zoom_fit()
    height = int(args.width * frame.height() / frame.width())
    view.save_image(args.out, args.width, height)
    marks = f", {sum(hits)} marked" if patterns else ""
    print(f"spare picture: {len(groups)} groups, {counted} logic cells, {len(found)} used spares{marks}, {args.out}")


if __name__ == "__main__":
    main()
