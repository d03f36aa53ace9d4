#!/usr/bin/env python3
"""Writes README.rst of a hand-off folder: each file with its level, view, corner or mode, size and checksum."""
import argparse
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

LEVELS = ("ers_slice", "ers_link_rx")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
FAILED = r"\d+ failed$"
SHARED = {
    "pin_order.csv": ("pin order", "all", "ports of the slice and pins of its receivers, from the routed DEFs"),
    "lane_skew.tsv": ("lane skew table", "SS, FF", "136 lanes, one row per lane, capture edge and corner"),
    "lane_skew.rpt": ("lane skew report", "SS, FF", "the lane check's summary and verdict"),
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def liberty_conditions(path):
    if not path.is_file():
        raise SystemExit(f"handoff: missing {path}")
    text = path.read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        raise SystemExit(f"handoff: no nominal conditions in {path}")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"


def level_files(folder, level):
    """(name, view, corner or mode, note) of every file that a level's folder must hold."""
    conditions = {corner: liberty_conditions(folder / level / f"{level}_{corner}.lib") for corner in CORNERS}
    files = [
        (f"{level}.gds", "GDS", "all", "the routed layout, with the memories as empty cells"
         + (" and the receivers' own GDS" if level == "ers_slice" else "")),
        (f"{level}.lef", "LEF", "all", "abstract of the routed database, written in the SS session"),
        (f"{level}.v", "netlist", "all", "routed netlist, fill and taps included"),
    ]
    for corner in CORNERS:
        files.append((f"{level}_{corner}.lib", "Liberty", f"{corner} ({conditions[corner]})",
                      "timing model from this corner's parasitics, ports without driving cells"))
    for corner in CORNERS:
        files.append((f"{level}_{corner}.spef", "SPEF", corner,
                      "the flow's extraction, since the kit has one rule set for every corner"))
    for mode in MODES:
        files.append((f"{level}_{mode}.sdc", "SDC", mode, "the mode's constraints as the timer reads them on the layout"))
    return files


def field(text):
    return text.replace("\n", " ")


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit}" + (" with local changes" if changed else "")


def check_line(path, pattern):
    if not path.is_file():
        raise SystemExit(f"handoff: no report {path}")
    found = [line for line in path.read_text().splitlines() if re.match(pattern, line)]
    if not found:
        raise SystemExit(f"handoff: {path} has no line matching {pattern}")
    return found[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--layouts", required=True)
    parser.add_argument("--checks", default="build/checks")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    checks = Path(arguments.checks)

    rows = []
    expected = {"README.rst"}
    for name, (view, corner, note) in SHARED.items():
        rows.append((name, "ers_slice", view, corner, note))
        expected.add(name)
    for level in LEVELS:
        for name, view, corner, note in level_files(folder, level):
            rows.append((f"{level}/{name}", level, view, corner, note))
            expected.add(f"{level}/{name}")
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()
               and path.relative_to(folder).parts[0] != "logs"}
    missing = sorted(expected - present - {"README.rst"})
    extra = sorted(present - expected)
    if missing or extra:
        raise SystemExit("handoff: " + "; ".join(
            ([f"missing {', '.join(missing)}"] if missing else [])
            + ([f"not a view of this hand-off: {', '.join(extra)} (remove it)"] if extra else [])))

    lane_summary = check_line(checks / "lane_skew.rpt", r"summary: ").split(": ", 1)[1]
    lane_verdict = check_line(checks / "lane_skew.rpt", r"lane_skew: (PASS|FAIL)").split()[1]
    pin_verdicts = [f"{level} {check_line(checks / ('pin_order_' + level + '.rpt'), FAILED)}"
                    for level in ("ers_link_rx", "ers_slice")]

    lines = [
        ".. generated by flow/handoff.py; make handoff writes it again",
        "",
        "Hand-off of the Gaggenau-ERS slice",
        "==================================",
        "",
        *textwrap.wrap(
            f"The views were made by make handoff at {git_state()} from the routed layouts in "
            f"{arguments.layouts}. The slice ers_slice instantiates the receiver ers_link_rx four times (u_link0 "
            "to u_link3), so a flat analysis reads both netlists and each level's SPEF, the receiver's once for "
            "every instance. The Liberty models were written with the functional periods and with scan_en and "
            "test_mode left free, so they hold the functional and the shift arcs. The slice's models time its "
            "receivers with the receivers' own abstracts.", 110),
        "",
        *textwrap.wrap(f"The lane skew check gave {lane_verdict}: {lane_summary}. The pin items of the floorplan "
                       f"check on the routed layouts gave {' and '.join(pin_verdicts)}.", 110),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - level",
        "     - view",
        "     - corner or mode",
        "     - bytes",
        "     - sha256, first 16",
        "     - note",
    ]
    for name, level, view, corner, note in rows:
        path = folder / name
        lines += [f"   * - ``{name}``", f"     - {level}", f"     - {view}", f"     - {field(corner)}",
                  f"     - {path.stat().st_size}", f"     - ``{digest(path)}``", f"     - {note}"]
    (folder / "README.rst").write_text("\n".join(lines) + "\n")
    print(f"hand-off in {folder}: {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
