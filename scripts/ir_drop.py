#!/usr/bin/env python3
"""Static IR drop of the partition and the top, added per supply net."""

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

# Each net's item reads like "0.43217 % (at most 1), 3.02 mV at u_cell (12.3, 45.6)"
DROP = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most [-+0-9.eE]+\), (?P<mv>[-+0-9.eE]+) mV at ")


def read_drops(path, level, layout):
    """Drop of each rail as (percent, millivolts), and the problems found."""
    problems = []
    drops = {}
    if not os.path.exists(path):
        return drops, [f"{level}: {path} is missing"]
    if layout and os.path.exists(layout) and os.path.getmtime(path) < os.path.getmtime(layout):
        problems.append(f"{level}: {path} is older than {layout}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return drops, problems + [f"{level}: {path} cannot be read ({error})"]
    if report.get("name") != level:
        problems.append(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        return drops, problems + [f"{level}: {path} has no ir check"]
    items = {item.get("name"): item for item in check.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            problems.append(f"{level}: no drop for {rail}")
            continue
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            problems.append(f"{level}: {rail} not measured ({item.get('text', '')})")
            continue
        drops[rail] = (float(match["pct"]), float(match["mv"]))
    return drops, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", help="sign-off report.json of ccu_port")
    parser.add_argument("top", help="sign-off report.json of ccu_top")
    parser.add_argument("--layouts", nargs=2, metavar=("PARTITION_DEF", "TOP_DEF"),
                        help="final layouts that each report must be newer than")
    args = parser.parse_args()
    layouts = args.layouts or (None, None)

    port, port_problems = read_drops(args.partition, "ccu_port", layouts[0])
    top, top_problems = read_drops(args.top, "ccu_top", layouts[1])

    def cell(drops, rail):
        if rail not in drops:
            return "-"
        return f"{drops[rail][0]:.3f}% ({drops[rail][1]:.2f} mV)"

    rows = [("rail", "ccu_port", "ccu_top", "sum", "limit")]
    sums = {}
    for rail in RAILS:
        if rail in port and rail in top:
            sums[rail] = (port[rail][0] + top[rail][0], port[rail][1] + top[rail][1])
        rows.append((rail, cell(port, rail), cell(top, rail), cell(sums, rail), f"{LIMIT_PCT:g}%"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    print("Static IR drop per rail, partition and top added")
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print()

    failed = 0
    for problem in port_problems + top_problems:
        print(f"FAIL reports: {problem}")
        failed += 1
    for rail in RAILS:
        if rail not in sums:
            print(f"FAIL ir_{rail}: no sum, since a level's drop for {rail} is missing")
            failed += 1
        elif sums[rail][0] > LIMIT_PCT:
            print(f"FAIL ir_{rail}: {sums[rail][0]:.3f}% of the supply, limit {LIMIT_PCT:g}%")
            failed += 1
        else:
            print(f"PASS ir_{rail}: {sums[rail][0]:.3f}% of the supply, limit {LIMIT_PCT:g}%")
    passed = len(RAILS) - sum(1 for rail in RAILS if rail not in sums or sums[rail][0] > LIMIT_PCT)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
