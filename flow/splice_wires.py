#!/usr/bin/env python3
"""Replace the NETS entries of the changed nets in a DEF with those of a second DEF."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def net_entries(lines):
    """Start and end line of each NETS entry, by net name."""
    entries = {}
    start = lines.index(next(l for l in lines if l.startswith("NETS ")))
    end = lines.index("END NETS\n", start)
    name = None
    for number in range(start + 1, end):
        match = ENTRY.match(lines[number])
        if match:
            name, first = match.group(1), number
        if name is not None and lines[number].rstrip().endswith(";"):
            entries[name] = (first, number + 1)
            name = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).readlines()
    routed = open(args.routed).readlines()
    names = [n.strip() for n in open(args.nets) if n.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    replace = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in base_entries else name
        if key not in base_entries:
            sys.exit(f"splice: {name} is not among the nets of {args.base}")
        if key not in routed_entries:
            sys.exit(f"splice: {name} is not among the nets of {args.routed}")
        first, last = routed_entries[key]
        text = routed[first:last]
        pins = len([c for c in CONNECTION.findall("".join(text)) if not re.fullmatch(r"[-\d*]+", c[1])])
        if pins > 1 and not any("ROUTED" in l for l in text):
            sys.exit(f"splice: {name} has no wires in {args.routed}")
        replace[base_entries[key][0]] = (base_entries[key][1], text)

    out = []
    number = 0
    while number < len(base):
        if number in replace:
            last, text = replace[number]
            out.extend(text)
            number = last
        else:
            out.append(base[number])
            number += 1
    open(args.out, "w").writelines(out)
    print(f"splice: {len(replace)} nets replaced")


if __name__ == "__main__":
    main()
