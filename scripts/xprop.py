#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

FIELD = re.compile(r"(\w+)=(\S+)")


def command_files(options):
    design = json.loads(Path(options.design).read_text())
    print(" ".join(design["files"]))
    return 0


def section(level, source, signals, log_name, status_name):
    expected = [name for name in signals.split(",") if name]
    lines = [f"four-state reset simulation of {level} on the {source}",
             "X start with no random initialization; every reset asserted from time 0 and released together",
             ""]
    failures = []

    status_path = Path(status_name)
    status = status_path.read_text().strip() if status_path.exists() else "missing"
    if status != "0":
        failures.append(f"simulator exit status {status}")

    log_path = Path(log_name)
    if not log_path.exists():
        failures.append(f"no simulation log {log_name}")
        log = []
    else:
        log = log_path.read_text(errors="replace").splitlines()

    probes = {}
    end = None
    for line in log:
        if line.startswith("XPROP END"):
            end = dict(FIELD.findall(line))
        elif line.startswith("XPROP "):
            fields = line.split()
            values = dict(FIELD.findall(line))
            needed = {"kind", "samples", "unknown", "first_unknown", "last_unknown", "idle_unknown", "held", "wrong",
                      "first_wrong", "start_unknown"}
            if len(fields) < 2 or not needed <= values.keys():
                failures.append(f"unparsed line: {line}")
                continue
            probes[fields[1]] = values
    if end is None:
        failures.append("the simulation did not reach its end")
    else:
        lines.insert(2, f"reset held {end.get('reset_ns')} ns, then {end.get('run_ns')} ns with every clock running;"
                        f" outputs sampled at every falling edge of their clock from {end.get('check_from_ns')} ns")

    lines.append(f"{'output':<16} {'kind':<8} {'samples':>7} {'unknown':>7} {'first (ns)':>10} {'last (ns)':>10}"
                 f" {'in reset':>8} {'wrong':>5} {'X at 0':>6}  result")
    started_unknown = False
    for name in expected:
        probe = probes.get(name)
        if probe is None:
            failures.append(f"{name}: not reported")
            lines.append(f"{name:<16} not reported{'':>60}FAIL")
            continue
        samples = int(probe["samples"])
        unknown = int(probe["unknown"])
        wrong = int(probe["wrong"])
        held = int(probe["held"])
        started_unknown |= probe["start_unknown"] == "1"
        verdict = []
        if samples == 0:
            verdict.append("never sampled")
        if unknown:
            where = " while its valid was not 0" if probe["kind"] == "data" else ""
            verdict.append(f"unknown in {unknown} of {samples} samples{where}, {probe['first_unknown']} to"
                           f" {probe['last_unknown']} ns")
        if wrong:
            verdict.append(f"not at its reset value in {wrong} of {held} samples in reset, first at"
                           f" {probe['first_wrong']} ns")
        first = probe["first_unknown"] if unknown else "-"
        last = probe["last_unknown"] if unknown else "-"
        in_reset = str(held) if held else "-"
        lines.append(f"{name:<16} {probe['kind']:<8} {samples:>7} {unknown:>7} {first:>10} {last:>10} {in_reset:>8}"
                     f" {wrong:>5} {'yes' if probe['start_unknown'] == '1' else 'no':>6}  "
                     f"{'pass' if not verdict else 'FAIL'}")
        for item in verdict:
            failures.append(f"{name}: {item}")
    extra = sorted(set(probes) - set(expected))
    if extra:
        failures.append(f"outputs reported but not expected: {' '.join(extra)}")
    if probes and not started_unknown:
        failures.append("no output was unknown at time 0, so the run did not start from X")

    data = [name for name in expected if probes.get(name, {}).get("kind") == "data"]
    if data:
        lines.append("")
        lines.append("data outputs are checked only while their valid is 1; samples unknown while it was 0:")
        for name in data:
            lines.append(f"  {name}: {probes[name]['idle_unknown']} of {probes[name]['samples']}")

    lines.extend(f"{source}: {item}" for item in failures)
    lines.append(f"{source}: {'pass' if not failures else 'FAIL'}")
    return lines, failures


def command_report(options):
    lines = []
    failures = []
    for source, log_name, status_name in options.run:
        run_lines, run_failures = section(options.level, source, options.signals, log_name, status_name)
        lines.extend(run_lines + [""])
        failures.extend(run_failures)
    if not options.run:
        failures.append("no run given")
    lines.append("XPROP PASS" if not failures else "XPROP FAIL")
    Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("--design", required=True)

    report = commands.add_parser("report")
    report.add_argument("--level", required=True)
    report.add_argument("--signals", required=True)
    report.add_argument("--run", nargs=3, action="append", default=[], metavar=("SOURCE", "LOG", "STATUS"))
    report.add_argument("--report", required=True)

    options = parser.parse_args()
    try:
        return {"files": command_files, "report": command_report}[options.command](options)
    except (OSError, ValueError, KeyError) as error:
        print(f"xprop: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
