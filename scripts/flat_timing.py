#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

LANES = [f"u_lane{lane}" for lane in range(8)]
LANE_GROUPS = ["in", "in_ready", "out", "out_ready", "tbl", "sts", "scan_in", "scan_out", "rst_n"]
REGISTER_GROUPS = ["feedthrough", "dispatcher", "other_top", "macros"]

GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
ENDPOINT = re.compile(r"^(\S+)(?: \(([^)]*)\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^\s*(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)\s*$")
NO_PATHS = "No paths found."
# Warnings that the timer prints inside a report and that change nothing in it.
HARMLESS = re.compile(r"^\[WARNING (STA-3366|STA-9771)\] ")
# A lane pin with no cell behind it on one side: nothing can pass it.
OPEN = re.compile(r"^\[WARNING STA-3440\] -through '.*' selects nothing")


class Unparsed(Exception):
    pass


def parse_endpoints(text, source, opens=None):
    """Endpoints of an end-format report as (group, endpoint, slack)."""
    rows = []
    group = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if opens is not None and OPEN.match(stripped):
            opens.append(source)
            continue
        if not stripped or stripped == NO_PATHS or HARMLESS.match(stripped) or HEADER.match(line):
            continue
        match = GROUP.match(stripped)
        if match:
            group = match.group(2)
            continue
        match = ENDPOINT.match(stripped)
        if match and group is not None:
            rows.append((group, match.group(1), float(match.group(5))))
            continue
        raise Unparsed(f"{source}:{number}: cannot read '{line}'")
    return rows


def read_text(path):
    if not path.is_file():
        raise Unparsed(f"missing {path}")
    return path.read_text()


def judge_run(folder, args, failures, lines):
    done = read_text(folder / "done.txt").split()
    if len(done) != 5 or done[:2] != ["flat", "timing"]:
        raise Unparsed(f"{folder}/done.txt: cannot read '{' '.join(done)}'")
    mode, corner, clocks = done[2:]
    label = f"{mode} {corner}"
    args.seen.add(f"{mode}:{corner}")
    if clocks != "propagated":
        if args.trial:
            lines.append(f"note  {label}: ideal clocks (trial on a layout without a clock tree)")
        else:
            failures.append(f"{label}: clocks are {clocks}, not propagated")

    # Annotation
    with open(folder / "annotation.tsv") as handle:
        counts = {row["owner"]: int(row["unannotated_loaded_drivers"]) for row in csv.DictReader(handle, delimiter="\t")}
    for owner in ["top"] + LANES:
        if owner not in counts:
            failures.append(f"{label}: no annotation count for {owner}")
        elif counts[owner]:
            failures.append(f"{label}: {owner} has {counts[owner]} loaded nets without parasitics")

    # Whole design
    worst = {}
    for side in ("setup", "hold"):
        rows = parse_endpoints(read_text(folder / f"{side}.rpt"), folder / f"{side}.rpt")
        if not rows:
            failures.append(f"{label}: {side}.rpt lists no endpoint")
            continue
        group, endpoint, slack = min(rows, key=lambda row: row[2])
        worst[side] = slack
        misses = parse_endpoints(read_text(folder / f"{side}_misses.rpt"), folder / f"{side}_misses.rpt")
        negative = {row[1] for row in misses if row[2] < 0}
        lines.append(f"{label:10s} {side:5s} worst {slack:9.2f} ps  {endpoint} ({group}), {len(negative)} endpoints below 0")
        if slack < 0:
            failures.append(f"{label}: {side} slack {slack:.2f} ps at {endpoint}, {len(negative)} endpoints below 0")
        elif negative:
            failures.append(f"{label}: {side}_misses.rpt lists {len(negative)} endpoints below 0 that {side}.rpt does not")

    # Lane port paths
    ports = {}
    opens = []
    text = read_text(folder / "lane_ports.rpt")
    sections = re.split(r"^PORT ", text, flags=re.M)
    if sections[0].strip():
        raise Unparsed(f"{folder}/lane_ports.rpt: text before the first port")
    for section in sections[1:]:
        head, _, body = section.partition("\n")
        fields = head.split()
        if len(fields) != 3 or fields[2] not in ("setup", "hold"):
            raise Unparsed(f"{folder}/lane_ports.rpt: cannot read 'PORT {head}'")
        pin, direction, side = fields
        found = []
        rows = parse_endpoints(body, pin, found)
        if found:
            if side == "setup":
                opens.append(pin)
            continue
        slack = min((row[2] for row in rows), default=None)
        ports[(pin, side)] = (direction, slack, rows[0][1] if rows else "")
    if opens:
        ports_open = sorted({pin.split("/", 1)[1] for pin in opens})
        lines.append(f"{label:10s} lane pins open on one side, no path possible: {len(opens)} ({' '.join(ports_open)})")
    names = {lane: sorted({pin.split("/", 1)[1] for pin, _ in ports if pin.startswith(lane + "/")}) for lane in LANES}
    reference = names[LANES[0]]
    if not reference:
        failures.append(f"{label}: no lane port reported")
    for lane in LANES[1:]:
        if names[lane] != reference:
            failures.append(f"{label}: {lane} reports other ports than {LANES[0]}")
    unconstrained = []
    port_worst = {}
    missed = {"setup": [], "hold": []}
    for (pin, side), (direction, slack, endpoint) in ports.items():
        lane, port = pin.split("/", 1)
        if slack is None:
            if mode == "func" and port.split("[")[0] not in args.constant:
                unconstrained.append(pin)
            continue
        if slack < 0:
            missed[side].append((slack, pin, endpoint))
        key = (port, side)
        if key not in port_worst or slack < port_worst[key][0]:
            port_worst[key] = (slack, lane)
    for side, rows in missed.items():
        if rows:
            slack, pin, endpoint = min(rows)
            lanes = sorted({row[1].split("/", 1)[0] for row in rows})
            failures.append(f"{label}: {len(rows)} lane pins miss {side} in {' '.join(lanes)}, "
                            f"worst {slack:.2f} ps at {pin} ({endpoint})")
    if unconstrained:
        failures.append(f"{label}: {len(unconstrained)} lane pins with no timed path, first {sorted(unconstrained)[0]}")
    for side in ("setup", "hold"):
        timed = [(slack, port, lane) for (port, other), (slack, lane) in port_worst.items() if other == side]
        if timed:
            slack, port, lane = min(timed)
            lines.append(f"{label:10s} {side:5s} lane ports: {len(timed)} ports timed in 8 lanes, worst {slack:.2f} ps at {lane}/{port}")
    args.port_tables.append((label, ports))

    # Lane clock pins and path groups
    with open(folder / "lane_clocks.tsv") as handle:
        args.lane_clocks[label] = {row["lane"]: float(row["late_ps"]) for row in csv.DictReader(handle, delimiter="\t")}
    with open(folder / "groups.tsv") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for group in [f"lane:{name}" for name in LANE_GROUPS] + REGISTER_GROUPS:
        for side in ("setup", "hold"):
            found = [row for row in rows if row["group"] == group and row["side"] == side]
            if not found:
                # test_mode holds the lanes' reset in scan shift, so no reset path is timed there
                if mode == "func":
                    failures.append(f"{label}: no {side} path in group {group}")
                continue
            args.groups[(label, group, side)] = min(found, key=lambda row: float(row["slack_ps"]))

    # Macro inputs
    with open(folder / "macro_pins.tsv") as handle:
        drivers = {row["pin"]: row["driver"] for row in csv.DictReader(handle, delimiter="\t")}
    if not drivers:
        failures.append(f"{label}: no macro input listed")
    expected = args.macros * len(LANES)
    macros = {pin.rsplit("/", 1)[0] for pin in drivers}
    if len(macros) != expected:
        failures.append(f"{label}: {len(macros)} macros found, {expected} expected")
    for side in ("hold", "setup"):
        rows = parse_endpoints(read_text(folder / f"macro_{side}.rpt"), folder / f"macro_{side}.rpt")
        slacks = {}
        for _, endpoint, slack in rows:
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
        missing = [pin for pin, driver in drivers.items()
                   if pin not in slacks and not re.match(r"^TIE(HI|LO)", driver)]
        if missing and mode == "func":
            failures.append(f"{label}: {len(missing)} macro inputs without a {side} check, first {missing[0]}")
        negative = sorted((slack, pin) for pin, slack in slacks.items() if slack < 0)
        if negative:
            failures.append(f"{label}: {len(negative)} macro inputs miss {side}, worst {negative[0][0]:.2f} ps at {negative[0][1]}")
        for pin, slack in slacks.items():
            macro = pin.rsplit("/", 1)[0]
            count, misses, worst = args.macro_rows.get((label, side, macro), (0, 0, slack))
            args.macro_rows[(label, side, macro)] = (count + 1, misses + (slack < 0), min(worst, slack))
        if slacks:
            slack, pin = min((slack, pin) for pin, slack in slacks.items())
            lines.append(f"{label:10s} {side:5s} macro inputs: {len(slacks)} of {len(drivers)} timed, worst {slack:.2f} ps at {pin}")


def write_tsv(path, header, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")


def register(name):
    """A path's start or end point without its pin and the register suffix that synthesis adds."""
    return re.sub(r"\$_\w+$", "", name.rsplit("/", 1)[0]) if "/" in name else name


def ps(value):
    return "-" if value in ("-", None) else f"{float(value):.1f}"


def write_hand_off_tables(args, lines):
    setup_run, hold_run = "func SS", "func FF"
    if args.lane_table:
        rows = []
        for lane in LANES:
            worst = {}
            for run, side in ((setup_run, "setup"), (hold_run, "hold")):
                slacks = [(slack, pin.split("/", 1)[1]) for label, ports in args.port_tables if label == run
                          for (pin, other), (_, slack, _) in ports.items()
                          if other == side and slack is not None and pin.startswith(lane + "/")]
                worst[side] = min(slacks)
            rows.append([lane, ps(args.lane_clocks[setup_run][lane]), ps(args.lane_clocks[hold_run][lane]),
                         ps(worst["setup"][0]), worst["setup"][1], ps(worst["hold"][0]), worst["hold"][1]])
        write_tsv(args.lane_table, ["placement", "clock pin SS (ps)", "clock pin FF (ps)", "setup SS (ps)",
                                    "at pin", "hold FF (ps)", "at pin"], rows)

    # A port path is split where it crosses the lane's edge, between the launch clock pin (or the top
    # port) and the capture register's data pin (or the top port), as the specification splits it.
    if args.port_group_table:
        rows = []
        for group in LANE_GROUPS:
            for run, side in ((setup_run, "setup"), (hold_run, "hold")):
                row = args.groups[(run, f"lane:{group}", side)]
                start, first, last, end = (row[key] for key in ("start_ps", "first_lane_ps", "last_lane_ps", "end_ps"))
                launch = row["launch_clock_ps"] if row["launch_clock_ps"] != "-" else start
                if row["startpoint"].startswith("u_lane"):
                    lane, top = float(last) - float(launch), float(end) - float(last)
                else:
                    lane, top = float(end) - float(first), float(first) - float(launch)
                rows.append([group, f"{side} {run.split()[1]}", ps(row["slack_ps"]), register(row["startpoint"]),
                             register(row["endpoint"]), ps(top), ps(lane)])
        write_tsv(args.port_group_table, ["group", "check", "slack (ps)", "launch", "capture",
                                          "top's part (ps)", "lane's part (ps)"], rows)

    if args.hold_table:
        lane_ports = min((args.groups[(hold_run, f"lane:{group}", "hold")] for group in LANE_GROUPS),
                         key=lambda row: float(row["slack_ps"]))
        named = {"feedthrough": "feedthrough stations", "dispatcher": "dispatcher", "lane ports": "lane port registers",
                 "macros": "SRAM macro inputs", "other_top": "other top registers"}
        rows = []
        for group in ["feedthrough", "dispatcher", "lane ports", "macros", "other_top"]:
            row = lane_ports if group == "lane ports" else args.groups[(hold_run, group, "hold")]
            slack = float(row["slack_ps"])
            risk = "yes" if slack < args.hold_risk else "no"
            if risk == "yes":
                lines.append(f"{hold_run:10s} hold  risk: {named[group]}, {slack:.2f} ps at {row['endpoint']}")
            rows.append([named[group], ps(slack), register(row["startpoint"]), register(row["endpoint"]),
                         row["hold_cells"], ps(row["launch_clock_ps"]), ps(row["capture_clock_ps"]), risk])
        write_tsv(args.hold_table, ["group", "hold FF (ps)", "launch", "capture", "hold cells",
                                    "launch clock (ps)", "capture clock (ps)", f"risk (under {args.hold_risk:g} ps)"], rows)


def main():
    parser = argparse.ArgumentParser(description="Judges flat timing runs across both levels.")
    parser.add_argument("runs", nargs="+", type=Path, help="one result folder per mode and corner")
    parser.add_argument("--expect", nargs="+", default=["func:SS", "func:FF", "shift:SS", "shift:FF"])
    parser.add_argument("--constant", nargs="*", default=["scan_en", "test_mode"],
                        help="lane pins held by case analysis, which carry no path")
    parser.add_argument("--macros", type=int, default=10, help="SRAM macros in a lane")
    parser.add_argument("--trial", action="store_true", help="accept ideal clocks on a layout without a tree")
    parser.add_argument("--table", type=Path, help="worst path through every pin of every lane, by run")
    parser.add_argument("--macro-table", type=Path, help="worst setup and hold at each SRAM's inputs, by run")
    parser.add_argument("--lane-table", type=Path, help="each lane's clock pin and worst port paths, func mode")
    parser.add_argument("--port-group-table", type=Path, help="worst path of each lane port group, func mode")
    parser.add_argument("--hold-table", type=Path, help="worst hold path of each group at FF, func mode")
    parser.add_argument("--hold-risk", type=float, default=5.0, help="ps; a group with less hold slack is a risk")
    args = parser.parse_args()
    args.port_tables = []
    args.lane_clocks = {}
    args.groups = {}
    args.macro_rows = {}
    args.seen = set()

    failures = []
    lines = []
    for folder in args.runs:
        try:
            judge_run(folder, args, failures, lines)
        except (Unparsed, OSError, ValueError, KeyError) as error:
            failures.append(f"input: {error}")
    for wanted in args.expect:
        if wanted not in args.seen:
            failures.append(f"no run for {wanted}")

    if args.macro_table:
        with open(args.macro_table, "w") as handle:
            handle.write("run\tside\tmacro\tinputs_timed\tinputs_missed\tworst_slack_ps\n")
            for (label, side, macro), (count, misses, worst) in sorted(args.macro_rows.items()):
                handle.write(f"{label}\t{side}\t{macro}\t{count}\t{misses}\t{worst:.2f}\n")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("run\tpin\tdirection\tside\tslack_ps\tendpoint\n")
            for label, ports in args.port_tables:
                for (pin, side), (direction, slack, endpoint) in sorted(ports.items()):
                    shown = "none" if slack is None else f"{slack:.2f}"
                    handle.write(f"{label}\t{pin}\t{direction}\t{side}\t{shown}\t{endpoint}\n")

    try:
        write_hand_off_tables(args, lines)
    except KeyError as error:
        failures.append(f"hand-off tables: no figure for {error}")

    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    trial = " (trial)" if args.trial else ""
    print(f"flat timing{trial}: {verdict}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
