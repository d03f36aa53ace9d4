#!/usr/bin/env python3
"""One line per run from the PROBE lines of tb/probe/ers_macro_probe.sv in the logs of macro_run.sh."""
import re
import sys


def numbers(line):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]


print(f"{'run':32} {'rel':>4} {'late':>4} {'max':>4} {'beyond':>6} {'latedrop':>8} {'frame':>5}  "
      f"{'read':>5} {'write':>5} {'fill':>5} {'wb':>5} {'idle':>5} {'miss':>4} {'dirty':>5}  "
      f"{'ref':>4} {'clean':>5} {'dirty':>5} {'empty':>5} {'buffer':>6}  cached")
for path in sys.argv[1:]:
    fields = {}
    for line in open(path):
        if line.startswith("PROBE arrivals: ") and "slots" in line:
            values = numbers(line)
            # slots, macro, then count and rate of read, write, fill, write-back, idle
            fields["rates"] = values[3:12:2]
        elif line.startswith("PROBE arrivals: idle with"):
            values = numbers(line)
            fields["idle_dirty"], fields["idle_miss"] = int(values[1]), int(values[2])
        elif line.startswith("PROBE cache entries"):
            fields["entries"] = numbers(line)[:4]
        elif line.startswith("PROBE write-back buffer"):
            values = numbers(line)
            fields["buffer"] = f"{values[0]:.1f}/{int(values[1])}"
        elif line.startswith("PROBE restarts"):
            values = numbers(line)
            fields["cached"] = f"{int(values[1])}/{int(values[0])}"
        elif line.startswith("PROBE releases"):
            values = numbers(line)
            fields["releases"] = [int(values[0]), int(values[3]), int(values[4])]
        elif line.startswith("PROBE drops"):
            fields["drops"] = [int(value) for value in numbers(line)]
    name = path.rsplit("/", 1)[-1].removesuffix(".log")
    if len(fields) < 6:
        print(f"{name:32} incomplete")
        continue
    releases, late, latest = fields["releases"]
    beyond, behind, frame = fields["drops"]
    rates = " ".join(f"{rate:5.3f}" for rate in fields["rates"])
    entries = " ".join(f"{value:5.1f}" for value in fields["entries"])
    print(f"{name:32} {releases:4} {late:4} {latest:4} {beyond:6} {behind:8} {frame:5}  {rates} "
          f"{fields['idle_miss']:4} {fields['idle_dirty']:5}  {entries} {fields.get('buffer', '-'):>6}  {fields['cached']}")
