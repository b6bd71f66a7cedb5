#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from pathlib import Path

LANES = [f"u_lane{lane}" for lane in range(8)]
COLUMNS = ["kind", "owner", "pin", "clock", "late_ps", "early_ps", "late_fall_ps"]
KINDS = ("lane", "macro", "flop")


class Unparsed(Exception):
    pass


def read_run(folder):
    done_file = folder / "done.txt"
    if not done_file.is_file():
        raise Unparsed(f"missing {done_file}")
    done = done_file.read_text().split()
    if len(done) != 5 or done[:2] != ["clock", "report"]:
        raise Unparsed(f"{done_file}: cannot read '{' '.join(done)}'")
    mode, corner, clocks = done[2:]
    if clocks != "propagated":
        raise Unparsed(f"{done_file}: clocks are {clocks}")
    periods = {}
    with open(folder / "clocks.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            periods[row["clock"]] = float(row["period_ps"])
    sinks = []
    with open(folder / "clock_pins.tsv") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise Unparsed(f"{folder}/clock_pins.tsv: columns {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            if row["kind"] not in KINDS or None in row.values():
                raise Unparsed(f"{folder}/clock_pins.tsv:{number}: cannot read {row}")
            if row["clock"] == "-":
                sinks.append(dict(row, late=None, early=None, fall=None))
                continue
            try:
                late = float(row["late_ps"])
                early = float(row["early_ps"])
                fall = float(row["late_fall_ps"])
            except ValueError:
                raise Unparsed(f"{folder}/clock_pins.tsv:{number}: cannot read the arrivals of {row['pin']}")
            sinks.append(dict(row, late=late, early=early, fall=fall))
    return mode, corner, periods, sinks


def spread(values):
    return max(values) - min(values)


def judge_corner(corner, periods, sinks, args, failures, lines, plan):
    unclocked = [sink["pin"] for sink in sinks if sink["late"] is None]
    if unclocked:
        failures.append(f"{corner}: {len(unclocked)} clock pins that no clock reaches, first {unclocked[0]}")
    sinks = [sink for sink in sinks if sink["late"] is not None]
    inverted = []
    for sink in sinks:
        if sink["clock"] not in periods:
            raise Unparsed(f"{corner}: clock {sink['clock']} of {sink['pin']} has no period")
        # Behind an odd number of inversions the rising edge at the pin comes from the port's falling
        # edge, half a period later, and the falling edge arrives first.
        if sink["fall"] < sink["late"] or sink["late"] < 0:
            inverted.append(sink)
    if inverted:
        failures.append(f"{corner}: {len(inverted)} clock pins see the falling edge ahead of the rising one "
                        f"(an inverted clock, or rise and fall half a period apart), "
                        f"first {inverted[0]['pin']} (rise {inverted[0]['late']:.1f} ps, fall {inverted[0]['fall']:.1f} ps)")

    lane_pins = {sink["owner"]: sink for sink in sinks if sink["kind"] == "lane" and sink["clock"] == args.clock}
    for lane in LANES:
        if lane not in lane_pins:
            failures.append(f"{corner}: no {args.clock} arrival at {lane}/clk")
    macros = [sink for sink in sinks if sink["kind"] == "macro"]
    if len(macros) != args.macro_pins * len(LANES):
        failures.append(f"{corner}: {len(macros)} macro clock pins, {args.macro_pins * len(LANES)} expected")

    # Insertion and skew over every register and macro clock pin of both levels, clock by clock. The
    # SRAM clock pins lead their lane's flops on purpose, but skew between them and the flops still
    # turns into hold at the macro inputs, so they count in the skew too. The skew over registers alone
    # is shown beside it.
    for clock in sorted(periods):
        targets = [sink for sink in sinks if sink["clock"] == clock and sink["kind"] != "lane"]
        flops = [sink for sink in targets if sink["kind"] == "flop"]
        if not flops:
            failures.append(f"{corner}: {clock} reaches no register")
            continue
        latest = max(targets, key=lambda sink: sink["late"])
        earliest = min(targets, key=lambda sink: sink["late"])
        last_flop = max(flops, key=lambda sink: sink["late"])
        first_flop = min(flops, key=lambda sink: sink["late"])
        register_skew = last_flop["late"] - first_flop["late"]
        skew = latest["late"] - earliest["late"]
        lines.append(f"{corner} {clock}: {len(targets)} sinks, insertion {earliest['late']:.1f} to {latest['late']:.1f} ps "
                     f"(latest {latest['pin']}), skew {skew:.1f} ps, {register_skew:.1f} ps over registers alone")
        if latest["late"] > args.insertion:
            failures.append(f"{corner} {clock}: insertion {latest['late']:.1f} ps at {latest['pin']}, limit {args.insertion:g} ps")
        if skew > args.skew:
            failures.append(f"{corner} {clock}: skew {skew:.1f} ps ({earliest['pin']} to {latest['pin']}), "
                            f"limit {args.skew:g} ps")
        plan[(corner, clock, "insertion")] = latest["late"]
        plan[(corner, clock, "skew")] = skew
        plan[(corner, clock, "register skew")] = register_skew
        plan[(corner, clock, "earliest")] = earliest["late"]

    # Lanes, as the plan budgets them
    lane_rows = []
    if len(lane_pins) == len(LANES):
        arrivals = [lane_pins[lane]["late"] for lane in LANES]
        lines.append(f"{corner} lane clock pins: {min(arrivals):.1f} to {max(arrivals):.1f} ps, spread {spread(arrivals):.1f} ps")
        plan[(corner, "lane pins", "latest")] = max(arrivals)
        plan[(corner, "lane pins", "spread")] = spread(arrivals)
    lane_means = []
    for lane in LANES:
        flops = [sink["late"] for sink in sinks if sink["owner"] == lane and sink["kind"] == "flop" and sink["clock"] == args.clock]
        rams = [sink for sink in macros if sink["owner"] == lane]
        if not flops or not rams or lane not in lane_pins:
            failures.append(f"{corner}: {lane} has {len(flops)} flop and {len(rams)} macro clock pins")
            continue
        mean = statistics.fmean(flops)
        lane_means.append(mean)
        advance = [mean - ram["late"] for ram in rams]
        pin = lane_pins[lane]["late"]
        lane_rows.append((lane, pin, max(flops) - pin, spread(flops), min(advance), max(advance)))
    if lane_rows:
        lines.append(f"{corner} lanes: pin, deepest flop below the pin, flop spread, SRAM advance over the lane's mean flop (ps)")
        for lane, pin, depth, width, least, most in lane_rows:
            lines.append(f"  {lane}  {pin:7.1f}  {depth:7.1f}  {width:6.1f}  {least:6.1f} .. {most:6.1f}")
        plan[(corner, "lanes", "depth")] = max(row[2] for row in lane_rows)
        plan[(corner, "lanes", "spread")] = max(row[3] for row in lane_rows)
        plan[(corner, "sram", "least advance")] = min(row[4] for row in lane_rows)
        plan[(corner, "sram", "most advance")] = max(row[5] for row in lane_rows)
    top = [sink["late"] for sink in sinks if sink["owner"] == "top" and sink["kind"] == "flop" and sink["clock"] == args.clock]
    if top and lane_means:
        offset = statistics.fmean(top) - statistics.fmean(lane_means)
        lines.append(f"{corner} top {args.clock} sinks: mean {statistics.fmean(top):.1f} ps, {offset:+.1f} ps from the lanes' mean sink")
        plan[(corner, "top", "offset")] = abs(offset)
    return sinks


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew across both levels, and the hand-off table.")
    parser.add_argument("runs", nargs="+", type=Path, help="one result folder per corner")
    parser.add_argument("--expect", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock", default="clk", help="the clock that feeds the lanes")
    parser.add_argument("--insertion", type=float, default=595.0, help="ps, every register and macro clock pin")
    parser.add_argument("--skew", type=float, default=100.0, help="ps, over every register and macro clock pin of both levels")
    parser.add_argument("--macro-pins", type=int, default=18, help="macro clock pins in a lane")
    parser.add_argument("--table", type=Path, required=True, help="hand-off table of lane and macro clock pins")
    parser.add_argument("--lane-table", type=Path, help="each lane's pin, flop range and macro lead")
    parser.add_argument("--summary-table", type=Path, help="level and flat figures against the plan")
    parser.add_argument("--excerpt", type=Path, help="the first lane's rows of the hand-off table")
    parser.add_argument("--hold-plan", action="store_true",
                        help="fail on a miss of the Clock section's table as well (release 3.0's outlines)")
    args = parser.parse_args()

    failures = []
    lines = []
    plan = {}
    by_corner = {}
    for folder in args.runs:
        try:
            mode, corner, periods, sinks = read_run(folder)
            by_corner[corner] = judge_corner(corner, periods, sinks, args, failures, lines, plan)
        except (Unparsed, OSError, KeyError) as error:
            failures.append(f"input: {error}")
    for corner in args.expect:
        if corner not in by_corner:
            failures.append(f"no run for {corner}")

    # Figures the plan budgets, shown beside their targets; they fail only with --hold-plan.
    targets = {
        ("lane pins", "latest"): "280 or less at SS",
        ("lane pins", "spread"): "15 or less at SS",
        ("lanes", "depth"): "220 or less at SS",
        ("lanes", "spread"): "40 or less",
        ("sram", "least advance"): "20 at SS, 12 at FF",
        ("sram", "most advance"): "30 at SS",
        ("top", "offset"): "25 or less",
    }
    lines.append("plan budgets (ps): figure, corner, measured, target")
    for (group, name), target in targets.items():
        for corner in args.expect:
            if (corner, group, name) in plan:
                figure = f"{group} {name}"
                lines.append(f"  {figure:24s} {corner}  {plan[(corner, group, name)]:9.1f}  {target}")

    # The Clock section's table as limits: corner, figure, bound, least or most.
    if args.hold_plan:
        bounds = [
            ("SS", "lane pins", "latest", 280.0, "most"),
            ("SS", "lane pins", "spread", 15.0, "most"),
            ("SS", "lanes", "depth", 220.0, "most"),
            ("SS", "lanes", "spread", 40.0, "most"),
            ("SS", "sram", "least advance", 20.0, "least"),
            ("SS", "sram", "most advance", 30.0, "most"),
            ("FF", "sram", "least advance", 12.0, "least"),
            ("SS", "top", "offset", 25.0, "most"),
        ]
        for corner, group, name, bound, kind in bounds:
            if corner not in args.expect:
                continue
            value = plan.get((corner, group, name))
            if value is None:
                failures.append(f"{corner} {group} {name}: not measured")
            elif (kind == "most" and value > bound) or (kind == "least" and value < bound):
                failures.append(f"{corner} {group} {name}: {value:.1f} ps, Clock section's table {kind} {bound:g}")

    # Hand-off table: every lane and macro clock pin, with each macro pin's lead on its lane's mean
    # flop, then each level's flops and the flat figures, at every corner
    corners = [corner for corner in args.expect if corner in by_corner]
    rows = {}
    lanes = {}
    for corner in corners:
        sinks = [sink for sink in by_corner[corner] if sink["clock"] == args.clock]
        for owner in LANES + ["top"]:
            flops = [sink["late"] for sink in sinks if sink["owner"] == owner and sink["kind"] == "flop"]
            if flops:
                lanes[(corner, owner)] = (min(flops), statistics.fmean(flops), max(flops))
                for name, value in zip(("min", "mean", "max"), lanes[(corner, owner)]):
                    rows.setdefault(("flops", owner, f"{owner} flops {name}"), {})[corner] = (value, None)
        for sink in sinks:
            if sink["kind"] in ("lane", "macro"):
                lead = lanes[(corner, sink["owner"])][1] - sink["late"] if sink["kind"] == "macro" else None
                rows.setdefault((sink["kind"], sink["owner"], sink["pin"]), {})[corner] = (sink["late"], lead)
        for figure in ("insertion", "skew", "register skew"):
            if (corner, args.clock, figure) in plan:
                rows.setdefault(("flat", "both", f"{args.clock} {figure}"), {})[corner] = (plan[(corner, args.clock, figure)], None)
    args.table.parent.mkdir(parents=True, exist_ok=True)

    def shown(value):
        return "" if value is None else f"{value:.1f}"

    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "owner", "pin"] + [f"insertion_{corner}_ps" for corner in corners]
                        + [f"lead_{corner}_ps" for corner in corners])
        order = {"lane": 0, "macro": 1, "flops": 2, "flat": 3}
        for key in sorted(rows, key=lambda key: (order[key[0]], key[1], key[2])):
            values = [rows[key].get(corner, (None, None)) for corner in corners]
            writer.writerow(list(key) + [shown(value[0]) for value in values] + [shown(value[1]) for value in values])
    lines.append(f"hand-off table: {args.table} ({len(rows)} rows)")

    # Each lane's pin, flop range and macro lead, and the summary against the plan, for the integration notes
    def span(values):
        return f"{min(values):.1f} to {max(values):.1f}"

    if args.lane_table:
        with open(args.lane_table, "w") as handle:
            handle.write("\t".join(["placement"] + [f"{name} {corner} (ps)" for name in ("clock pin", "flops", "macro lead")
                                                      for corner in corners]) + "\n")
            for lane in LANES:
                fields = [lane]
                for corner in corners:
                    fields.append(shown(rows[("lane", lane, f"{lane}/clk")][corner][0]))
                for corner in corners:
                    fields.append(span([lanes[(corner, lane)][0], lanes[(corner, lane)][2]]))
                for corner in corners:
                    fields.append(span([values[corner][1] for key, values in rows.items()
                                        if key[0] == "macro" and key[1] == lane]))
                handle.write("\t".join(fields) + "\n")

    if args.excerpt:
        with open(args.excerpt, "w") as handle:
            handle.write("\t".join(["pin"] + [f"{name} {corner} (ps)" for name in ("arrival", "lead") for corner in corners]) + "\n")
            for key in sorted(key for key in rows if key[1] == LANES[0] and key[0] in ("lane", "macro")):
                values = [rows[key].get(corner, (None, None)) for corner in corners]
                fields = [shown(value[0]) for value in values] + [shown(value[1]) or "-" for value in values]
                handle.write("\t".join([key[2]] + fields) + "\n")

    if args.summary_table:
        summary = [
            ("lane clock pins", lambda corner: f"{plan[(corner, 'lane pins', 'latest')] - plan[(corner, 'lane pins', 'spread')]:.1f} to {plan[(corner, 'lane pins', 'latest')]:.1f}", "280 or less at SS"),
            ("spread of the lane clock pins", lambda corner: f"{plan[(corner, 'lane pins', 'spread')]:.1f}", "15 or less at SS"),
            ("deepest lane flop below its lane's pin", lambda corner: f"{plan[(corner, 'lanes', 'depth')]:.1f}", "220 or less at SS"),
            ("flop spread in one lane", lambda corner: f"{plan[(corner, 'lanes', 'spread')]:.1f}", "40 or less"),
            ("macro lead on the lane's mean flop", lambda corner: f"{plan[(corner, 'sram', 'least advance')]:.1f} to {plan[(corner, 'sram', 'most advance')]:.1f}", "20 to 30 at SS, 12 or more at FF"),
            ("top's own sinks", lambda corner: span([lanes[(corner, 'top')][0], lanes[(corner, 'top')][2]]), ""),
            ("top's mean sink from the lanes' mean", lambda corner: f"{plan[(corner, 'top', 'offset')]:.1f}", "25 or less"),
            ("flat insertion, every flop and macro pin", lambda corner: f"{plan[(corner, args.clock, 'earliest')]:.1f} to {plan[(corner, args.clock, 'insertion')]:.1f}", "plan 520, limit 595"),
            ("flat skew, with the macro pins", lambda corner: f"{plan[(corner, args.clock, 'skew')]:.1f}", "plan 80, limit 100"),
            ("flat skew over flops alone", lambda corner: f"{plan[(corner, args.clock, 'register skew')]:.1f}", ""),
        ]
        with open(args.summary_table, "w") as handle:
            handle.write("\t".join([f"{args.clock} figure (ps)"] + corners + ["plan"]) + "\n")
            for name, figure, target in summary:
                handle.write("\t".join([name] + [figure(corner) for corner in corners] + [target or "-"]) + "\n")

    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"clock report: {verdict}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
