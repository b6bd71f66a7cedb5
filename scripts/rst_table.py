#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Writes a tab-separated table as a reStructuredText list table.")
    parser.add_argument("table", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="the run whose layouts the table was read from")
    parser.add_argument("--rows", type=int, help="rows the table must hold")
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if len(rows) < 2 or any(len(row) != len(rows[0]) for row in rows):
        print(f"{args.table}: no rows, or rows of different lengths", file=sys.stderr)
        return 1
    if args.rows is not None and len(rows) - 1 != args.rows:
        print(f"{args.table}: {len(rows) - 1} rows, {args.rows} expected", file=sys.stderr)
        return 1

    # Names are set as literals, so that they are not read as markup, and a lone dash is escaped,
    # which would otherwise open a list.
    def cell(text):
        if text == "-":
            return "\\-"
        return f"``{text}``" if any(mark in text for mark in "[]$_*/") and " " not in text else text

    lines = [f".. Written by scripts/rst_table.py from {args.table.name}; regenerate, do not edit.", "",
             f".. list-table:: {args.title} (run {args.run})", "   :header-rows: 1", ""]
    for number, row in enumerate(rows):
        for index, field in enumerate(row):
            marker = "   * - " if index == 0 else "     - "
            lines.append(marker + (field if number == 0 else cell(field)))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
