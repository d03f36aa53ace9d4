#!/usr/bin/env python3
"""Copy of a layout netlist for the equivalence check.

Outputs that the reference also leaves out become plain wires, and instances
without a single pin (tap, fill and decap cells) are dropped. --swap changes
the cell of one instance, or makes an OR of the AND gate before a register, to
see the check fail on a known fault.
"""

import argparse
import hashlib
import re
import sys
from collections import Counter

PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|FILL|DECAP)\w*$")


def gate_before(body, register):
    """The AND gate before a register's data pin, past buffers and inverters, and its OR twin."""
    flop = re.search(r"^\s*\w+\s+\\?%s(\$\S*)?\s*\((.*?)\);" % re.escape(register), body, re.M | re.S)
    if not flop:
        sys.exit(f"no register {register}")
    data = re.search(r"\.D\(\s*([^()]*?)\s*\)", flop.group(2))
    if not data:
        sys.exit(f"register {register} has no data pin")
    net = data.group(1)
    for _ in range(16):
        gate = re.search(r"^\s*(\w+)\s+(\S+)\s*\(([^;]*?)\.Y\(\s*%s\s*\)" % re.escape(net), body, re.M)
        if not gate:
            break
        if gate.group(1).startswith("AND"):
            return gate.group(2), "OR" + gate.group(1)[3:]
        source = re.search(r"\.A\(\s*([^()]*?)\s*\)", gate.group(3))
        if not gate.group(1).startswith(("BUF", "INV", "HB")) or not source:
            break
        net = source.group(1)
    sys.exit(f"the data pin of {register} is not driven by an AND gate")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--swap", action="append", default=[], metavar="INSTANCE=CELL or @REGISTER")
    args = parser.parse_args()

    raw = open(args.netlist, "rb").read()
    print(f"source sha256 {hashlib.sha256(raw).hexdigest()[:16]}")
    text = raw.decode()

    # the top module alone is edited
    start = re.search(r"^module\s+%s\b" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"{args.netlist}: no module {args.top}")
    end = text.index("endmodule", start.start())
    before, body, after = text[: start.start()], text[start.start():end], text[end:]

    # outputs left out of the comparison
    header_end = body.index(";")
    header, rest = body[:header_end], body[header_end:]
    opening, closing = header.index("("), header.rindex(")")
    ports = [port.strip() for port in header[opening + 1:closing].split(",")]
    for port in args.remove_output:
        rest, declared = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+%s\s*;" % re.escape(port),
                                 r"\1wire\2 %s;" % port, rest, count=1, flags=re.M)
        if port not in ports or not declared:
            sys.exit(f"{args.netlist}: output {port} not found in {args.top}")
        ports.remove(port)
        print(f"output {port} made a wire")
    header = header[:opening + 1] + ",\n    ".join(ports) + header[closing:]
    body = header + rest

    # instances with no pin
    dropped = Counter()

    def drop(match):
        family = PHYSICAL_ONLY.match(match.group(2))
        if family:
            dropped[family.group(1)] += 1
            return ""
        return match.group(0)

    body = re.sub(r"^(\s*)(\w+)\s+\S+\s*\(\s*\)\s*;[ \t]*\n", drop, body, flags=re.M)
    summary = ", ".join(f"{family} {count}" for family, count in sorted(dropped.items()))
    print(f"dropped {sum(dropped.values())} pin-less instances ({summary or 'none'})")

    # injected faults
    for swap in args.swap:
        if swap.startswith("@"):
            instance, cell = gate_before(body, swap[1:])
        else:
            instance, cell = swap.split("=", 1)
        pattern = r"^(\s*)(\w+)(\s+%s\s*\()" % re.escape(instance)
        match = re.search(pattern, body, re.M)
        if not match:
            sys.exit(f"{args.netlist}: no instance {instance}")
        print(f"fault: {instance} {match.group(2)} -> {cell}")
        body = body[: match.start(2)] + cell + body[match.end(2):]

    with open(args.copy, "w") as out:
        out.write(before + body + after)


if __name__ == "__main__":
    main()
