#!/usr/bin/env python3
"""Writes a run-time copy of a memory's LEF with room for a via on each pin.

The memories' pins are 24 nm squares on M4 at the west edge, inside an M4 obstruction that covers the
whole macro, and every fourth pin stands 24 nm from the end of a supply rail. Placed upright, the router
reaches them along M4 from outside. Turned on its side, it can reach them only from above, and the M4
enclosure of that via meets the obstruction or the rail. The copy starts the obstruction and the rails a
clearance away from the pin edge and changes nothing else; the memory has no layout of its own.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--layer", default="M4")
parser.add_argument("--clearance", type=float, default=0.1)
args = parser.parse_args()

text = open(args.lef).read()
pins = [float(x0) for x0 in re.findall(r"LAYER " + args.layer + r" ;\s*RECT (\S+) \S+ \S+ \S+ ;", text)]
if not pins or min(pins) != 0.0:
    sys.exit(f"macro_lef: {args.lef} has no {args.layer} pins on its west edge")

# obstruction
obstruction = re.search(r"(\n  OBS\n(?:.*\n)*?    LAYER " + args.layer + r" ;\n    RECT )0 (\S+ \S+ \S+ ;)", text)
if obstruction is None:
    sys.exit(f"macro_lef: {args.lef} has no {args.layer} obstruction from its west edge")
text = text[:obstruction.start()] + obstruction.group(1) + f"{args.clearance:.3f} " + obstruction.group(2) \
    + text[obstruction.end():]

# supply rails
def trim(match):
    return re.sub(r"RECT (\S+) ", lambda rect: f"RECT {args.clearance:.3f} "
                  if float(rect.group(1)) < args.clearance else rect.group(0), match.group(0))


text, supplies = re.subn(r"^  PIN (VDD|VSS)\n.*?^  END \1\n", trim, text, flags=re.S | re.M)
if supplies != 2:
    sys.exit(f"macro_lef: {args.lef} has {supplies} supply pins, not VDD and VSS")
with open(args.out, "w") as handle:
    handle.write(text)
