#!/usr/bin/env python3
"""Holds a routed level to zero router violations and non-negative setup and hold slack.

Reads the router's last violation count from the routing stage's log and the slack that the final
stage reports on its extracted wires. A miss passes only where signoff/pending has the row
flow:LEVEL:ITEM (ITEM is drc, setup or hold); a figure that can't be read fails. A level whose flow has
not reached detailed routing passes only while signoff/pending has the row flow:LEVEL:route, and the gate
then reports the last stage that it reached.
"""

import argparse
import os
import re
import sys

STAGES = ("floorplan", "macros", "pins", "pdn", "scan_swap", "place", "cts", "grt", "route", "eco", "final")


def last_match(path, pattern):
    found = None
    with open(path) as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                found = match
    return found


def pending_rows(path):
    rows = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                rows.add(line.split()[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    stage = f"{args.build}/{args.level}"
    if not os.path.exists(f"{stage}/route.odb"):
        try:
            rows = pending_rows(args.pending)
        except OSError as error:
            sys.exit(f"flow gate {args.level}: FAIL, {error}")
        reached = [name for name in STAGES if os.path.exists(f"{stage}/{name}.odb")]
        last = reached[-1] if reached else "none"
        key = f"flow:{args.level}:route"
        if key not in rows:
            sys.exit(f"flow gate {args.level}: FAIL, not routed (last stage reached: {last}) and {key} is not listed")
        print(f"flow gate {args.level}: not routed, listed as {key}; last stage reached: {last}")
        return
    figures = {}
    problems = []
    try:
        count = last_match(f"{stage}/route.log", r"Number of violations = (\d+)")
        setup = last_match(f"{stage}/final.log", r"^wns max (-?[\d.]+)")
        total = last_match(f"{stage}/final.log", r"^tns max (-?[\d.]+)")
        hold = last_match(f"{stage}/final.log", r"^worst slack min (-?[\d.]+)")
        rows = pending_rows(args.pending)
    except OSError as error:
        sys.exit(f"flow gate {args.level}: FAIL, {error}")
    if f"flow:{args.level}:route" in rows:
        problems.append(f"routed, but flow:{args.level}:route is still listed")
    for name, match in (("router violations", count), ("setup wns", setup), ("setup tns", total), ("hold wns", hold)):
        if match is None:
            sys.exit(f"flow gate {args.level}: FAIL, no {name} in the stage logs of {stage}")
        figures[name] = float(match.group(1))

    print(f"flow gate {args.level}: router violations {figures['router violations']:.0f}, "
          f"setup wns {figures['setup wns']:.2f} ps, tns {figures['setup tns']:.2f} ps, hold wns {figures['hold wns']:.2f} ps")
    checks = (
        ("drc", figures["router violations"] > 0, f"{figures['router violations']:.0f} router violations"),
        ("setup", figures["setup wns"] < 0, f"setup wns {figures['setup wns']:.2f} ps"),
        ("hold", figures["hold wns"] < 0, f"hold wns {figures['hold wns']:.2f} ps"),
    )
    for item, missed, text in checks:
        key = f"flow:{args.level}:{item}"
        if missed and key in rows:
            print(f"  {text}: listed as {key}")
        elif missed:
            problems.append(text)
    if problems:
        print(f"flow gate {args.level}: FAIL, " + "; ".join(problems))
        sys.exit(1)
    print(f"flow gate {args.level}: PASS")


if __name__ == "__main__":
    main()
