#!/usr/bin/env python3
"""Worst path through each changed net before and after a metal-only change, as a table."""
import argparse
import re
import sys

HEADER = re.compile(r"^(SS|FF) (max|min) through (\S+)$")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read(path):
    paths = {}
    key = None
    for line in open(path):
        line = line.rstrip()
        match = HEADER.match(line)
        if match:
            key = match.groups()
            continue
        match = ENDPOINT.match(line)
        if match and key:
            paths[key] = (match.group(1), float(match.group(4)))
            key = None
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--loss", type=float, default=5.0, help="ps of lost slack that a row is marked for")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    if not after:
        sys.exit(f"compare paths: no path in {args.after}")
    rows = ["corner\tcheck\tnet\tendpoint\tslack_before_ps\tslack_after_ps\tchange_ps"]
    marked = 0
    for key in sorted(after, key=lambda k: (k[0], k[1], after[k][1])):
        endpoint, slack = after[key]
        old = before.get(key)
        change = f"{slack - old[1]:.1f}" if old else "new"
        if old and old[1] - slack > args.loss:
            marked += 1
        rows.append("\t".join([key[0], "setup" if key[1] == "max" else "hold", key[2], endpoint,
                               f"{old[1]:.1f}" if old else "-", f"{slack:.1f}", change]))
    open(args.out, "w").write("\n".join(rows) + "\n")
    worst = {check: min(s for (c, d, _), (_, s) in after.items() if d == check) for check in ("max", "min")}
    print(f"compare paths: {len(after)} paths, {marked} lose more than {args.loss:g} ps, "
          f"worst setup {worst['max']:.1f} ps, worst hold {worst['min']:.1f} ps")


if __name__ == "__main__":
    main()
