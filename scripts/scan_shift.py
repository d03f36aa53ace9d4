#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

# snapshots of every flop at the end of the shift, and cycles beyond the longest chain
SNAPSHOTS = 21
MARGIN = 64

# degree-20 maximal sequence; its 21-bit windows are unique and none is the complement of another
LFSR_DEGREE = 20
LFSR_TAPS = (20, 17)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BUFFER_CELL = re.compile(r"(BUF|HB)")
INVERTER_CELL = re.compile(r"(INV|CKINV)")
SCAN_CELL = re.compile(r"SDF[HL]x")
PLAIN_SEQUENTIAL = re.compile(r"(DFF|DHL|DLL)\w*_ASAP7")


class NetlistError(Exception):
    pass


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = {}

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    stream = list(tokens_of(Path(path).read_text()))
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if stream[position] != value:
            raise NetlistError(f"{path}: expected '{value}', found '{stream[position]}' at token {position}")
        position += 1

    def range_of():
        nonlocal position
        if stream[position] != "[":
            return None, None
        msb = int(stream[position + 1])
        lsb = int(stream[position + 3])
        expect("[")
        position += 1
        expect(":")
        position += 1
        expect("]")
        return msb, lsb

    def expression(module):
        nonlocal position
        token = stream[position]
        if token == "{":
            position += 1
            bits = []
            while stream[position] != "}":
                bits.extend(expression(module))
                if stream[position] == ",":
                    position += 1
            position += 1
            return bits
        if token == ")":
            return []
        if "'" in token:
            position += 1
            width = int(token.split("'")[0])
            return [f"const:{token}"] * width
        name = plain(token)
        position += 1
        if stream[position] == "[":
            first = int(stream[position + 1])
            if stream[position + 2] == ":":
                last = int(stream[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        return module.bits(name)

    while position < len(stream):
        if stream[position] != "module":
            raise NetlistError(f"{path}: expected a module, found '{stream[position]}'")
        module = Module(plain(stream[position + 1]))
        position += 2
        expect("(")
        while stream[position] != ")":
            if stream[position] != ",":
                module.ports.append(plain(stream[position]))
            position += 1
        position += 1
        expect(";")
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                msb, lsb = range_of()
                while True:
                    name = plain(stream[position])
                    position += 1
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if word != "wire":
                        module.directions[name] = word
                    if stream[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif word == "assign":
                raise NetlistError(f"{path}: assign statements are not expected in a written netlist")
            else:
                cell = plain(word)
                position += 1
                if stream[position] == "#":
                    raise NetlistError(f"{path}: parameterized instance of {cell}")
                name = plain(stream[position])
                position += 1
                expect("(")
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = plain(stream[position])
                    position += 1
                    expect("(")
                    pins[pin] = expression(module)
                    expect(")")
                position += 1
                expect(";")
                module.instances[name] = (cell, pins)
        position += 1
        modules[module.name] = module
    return modules


# chain tracing through buffers, inverters and partition instances

class Tracer:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if pin in ("A", "SI") or (cell in partitions and pin == "scan_in"):
                    for index, net in enumerate(reversed(bits)):
                        self.loads.setdefault(net, []).append((name, pin, index))
        self.output_ports = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for net in module.bits(port):
                    self.output_ports.setdefault(net, []).append(net)

    def sinks(self, net, inverted=False, depth=0):
        if depth > 64:
            raise NetlistError(f"buffer path from {net} is longer than 64 cells")
        found = [("port", port, None, inverted) for port in self.output_ports.get(net, [])]
        for name, pin, index in self.loads.get(net, []):
            cell, pins = self.module.instances[name]
            if pin == "SI" and SCAN_CELL.match(cell):
                found.append(("flop", name, None, inverted))
            elif pin == "scan_in":
                found.append(("partition", name, index, inverted))
            elif pin == "A" and BUFFER_CELL.match(cell) and "Y" in pins:
                found.extend(self.sinks(pins["Y"][0], inverted, depth + 1))
            elif pin == "A" and INVERTER_CELL.match(cell) and "Y" in pins:
                found.extend(self.sinks(pins["Y"][0], not inverted, depth + 1))
        return found

    def trace(self, scan_in, scan_out):
        """Members from scan_in to scan_out; a partition's chain stands as one member."""
        members = []
        net = scan_in
        inversions = 0
        seen = set()
        while True:
            # the last flops of a chain may also drive functional outputs
            sinks = [sink for sink in self.sinks(net) if sink[0] != "port" or scan_out in (None, sink[1])]
            if len(sinks) != 1:
                described = ", ".join(f"{kind} {name}" for kind, name, _, _ in sinks) or "nothing"
                raise NetlistError(f"after {len(members)} members from {scan_in}, {net} reaches {described}")
            kind, name, index, inverted = sinks[0]
            inversions += inverted
            if kind == "port":
                if scan_out is not None and name != scan_out:
                    raise NetlistError(f"chain from {scan_in} leaves on {name}, not {scan_out}")
                self.left_on = name
                return members, inversions
            if (name, index) in seen:
                raise NetlistError(f"chain from {scan_in} loops at {name}")
            seen.add((name, index))
            cell, pins = self.module.instances[name]
            if kind == "flop":
                members.append(("flop", name))
                net = pins["QN"][0]
            else:
                members.append(("partition", name, index))
                outputs = list(reversed(pins["scan_out"]))
                net = outputs[index]


# expected chains

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chain_table(path, spans=False):
    """With spans, a row may stand for a block chain and take as many positions as it has flops."""
    chains = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    header = ["chain", "scan_in", "scan_out", "clock", "edge", "position", "instance"]
    if not rows or rows[0] != header:
        raise NetlistError(f"{path}: header is not {' '.join(header)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise NetlistError(f"{path}:{number}: {len(row)} columns")
        name, scan_in, scan_out, clock, edge, position, instance = row
        if edge not in ("rise", "fall"):
            raise NetlistError(f"{path}:{number}: edge '{edge}'")
        chain = chains.setdefault(name, {"name": name, "scan_in": scan_in, "scan_out": scan_out,
                                          "clock": clock, "edge": edge, "rows": {}})
        if (chain["scan_in"], chain["scan_out"], chain["clock"], chain["edge"]) != (scan_in, scan_out, clock, edge):
            raise NetlistError(f"{path}:{number}: chain {name} changes its ports, clock or edge")
        if int(position) in chain["rows"]:
            raise NetlistError(f"{path}:{number}: position {position} of chain {name} given twice")
        chain["rows"][int(position)] = unescape(instance)
    for chain in chains.values():
        positions = sorted(chain["rows"])
        if not spans and positions != list(range(len(positions))):
            raise NetlistError(f"{path}: positions of chain {chain['name']} are not 0 to {len(positions) - 1}")
        if positions[0] != 0:
            raise NetlistError(f"{path}: chain {chain['name']} does not start at position 0")
        chain["flops"] = [chain["rows"][index] for index in positions]
        chain["positions"] = positions
        del chain["rows"]
    return chains


def derive_chains(module, ports, partitions):
    tracer = Tracer(module, partitions)
    chains = {}
    for scan_in, scan_out, clock, edge in ports:
        members, inversions = tracer.trace(scan_in, scan_out)
        flops = []
        for member in members:
            if member[0] != "flop":
                raise NetlistError(f"derived chain {scan_in} passes {member[1]}; give the partition's chains")
            flops.append(member[1])
        name = re.sub(r".*\[(\d+)\]$", r"\1", scan_in)
        chains[name] = {"name": name, "scan_in": scan_in, "scan_out": scan_out, "clock": clock, "edge": edge,
                        "flops": flops}
    return chains


def partition_chains(spec):
    """INSTANCE:TABLE:FIRST[:PORT=TOPPORT,...] maps the partition's chain j to the top's chain FIRST+j."""
    fields = spec.split(":")
    if len(fields) < 3:
        raise NetlistError(f"partition '{spec}' is not INSTANCE:TABLE:FIRST[:PORT=TOP,...]")
    instance, table, first = fields[0], fields[1], int(fields[2])
    renames = dict(item.split("=") for item in fields[3].split(",")) if len(fields) > 3 and fields[3] else {}
    chains = {}
    for name, chain in read_chain_table(table).items():
        number = first + int(name)
        chains[str(number)] = {
            "name": str(number), "scan_in": f"scan_in[{number}]", "scan_out": f"scan_out[{number}]",
            "clock": renames.get(chain["clock"], chain["clock"]), "edge": chain["edge"],
            "flops": [f"{instance}/{flop}" for flop in chain["flops"]],
            "through": f"{instance} {chain['scan_in']} to {chain['scan_out']}",
            "enters": [instance, int(re.sub(r".*\[(\d+)\]$", r"\1", chain["scan_in"]))]}
    return chains


def block_chains(module, spec):
    """CELL:TABLE[:PORT=TOPPORT,...] gives the chains of every instance of a block that the top stitches."""
    fields = spec.split(":")
    if len(fields) < 2:
        raise NetlistError(f"block '{spec}' is not CELL:TABLE[:PORT=TOP,...]")
    cell, table = fields[0], fields[1]
    renames = dict(item.split("=") for item in fields[2].split(",")) if len(fields) > 2 and fields[2] else {}
    chains = read_chain_table(table)
    for chain in chains.values():
        chain["clock"] = renames.get(chain["clock"], chain["clock"])
    instances = sorted(name for name, (master, _) in module.instances.items() if master == cell)
    if not instances:
        raise NetlistError(f"{module.name} has no instance of {cell}")
    return cell, {instance: chains for instance in instances}


def table_markers(chain, blocks):
    """Rows of the top's table that stand for a block chain (INSTANCE/scan_in[j]), taken out of its flops."""
    flops = []
    markers = []
    positions = chain.get("positions", list(range(len(chain["flops"]))))
    for row, (position, flop) in enumerate(zip(positions, chain["flops"])):
        found = re.match(r"(.+)/scan_in\[(\d+)\]$", flop)
        span = 1
        if found and found.group(1) in blocks and found.group(2) in blocks[found.group(1)]:
            markers.append((len(flops), found.group(1), int(found.group(2))))
            span = len(blocks[found.group(1)][found.group(2)]["flops"])
        else:
            flops.append(flop)
        if row + 1 < len(positions) and positions[row + 1] != position + span:
            chain.setdefault("faults", []).append(f"the table's row at position {position} ({flop}) is followed "
                                                  f"by position {positions[row + 1]}, not {position + span}")
    chain["flops"] = flops
    return markers


def insert_blocks(chain, tracer, blocks, entered):
    """Puts each block chain that the netlist stitches into a top chain at its place among the top's flops;
    where the top's table has a row for a block chain, the netlist must enter that chain at that place."""
    faults = chain.setdefault("faults", [])
    markers = table_markers(chain, blocks)
    try:
        members, _ = tracer.trace(chain["scan_in"], chain["scan_out"])
    except NetlistError as error:
        faults.append(f"block chains not placed, {error}")
        return
    segments = []
    top_flops = 0
    for member in members:
        if member[0] == "flop":
            top_flops += 1
            continue
        instance, index = member[1], member[2]
        if instance not in blocks:
            continue
        block_chain = blocks[instance].get(str(index))
        if block_chain is None:
            faults.append(f"enters {instance} on scan_in[{index}], which has no chain")
            continue
        if (block_chain["clock"], block_chain["edge"]) != (chain["clock"], chain["edge"]):
            faults.append(f"passes chain {index} of {instance} ({block_chain['clock']} {block_chain['edge']})")
        entered.setdefault((instance, str(index)), []).append(chain["name"])
        segments.append((top_flops, instance, index, [f"{instance}/{flop}" for flop in block_chain["flops"]]))
    stitched = [(position, instance, index) for position, instance, index, _ in segments]
    if markers and stitched != markers:
        first = next((k for k, (a, b) in enumerate(zip(stitched, markers)) if a != b), min(len(stitched), len(markers)))
        faults.append(f"the netlist stitches {len(stitched)} block chains, the table lists {len(markers)}; they differ "
                      f"from block chain {first} on")
    flops = list(chain["flops"])
    for position, _, _, segment in reversed(segments):
        flops[position:position] = segment
    chain["flops"] = flops
    if segments:
        chain["blocks"] = [[instance, index] for _, instance, index, _ in segments]
        chain["through"] = ", ".join(f"{instance} chain {index} after top flop {position}"
                                     for position, instance, index, _ in segments)


# sequences

def sequence(length, offset):
    state = (1 << LFSR_DEGREE) - 1
    bits = []
    for _ in range(offset + length):
        bits.append(state & 1)
        feedback = 0
        for tap in LFSR_TAPS:
            feedback ^= (state >> (LFSR_DEGREE - tap)) & 1
        state = (state >> 1) | (feedback << (LFSR_DEGREE - 1))
    return bits[offset:]


def reference(name):
    parts = name.split("/")
    return ".".join(part if SIMPLE_NAME.match(part) else f"\\{part} " for part in parts)


# testbench

def write_bench(module, chains, cycles, path):
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    lines = ["// generated by scripts/scan_shift.py from the scan chain table", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    for port in module.ports:
        msb, lsb = module.widths.get(port, (None, None))
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "logic" if port in inputs else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines.append("  );")
    lines.append("")

    ordered = sorted(chains.values(), key=lambda chain: int(chain["name"]))
    for chain in ordered:
        bits = "".join(str(bit) for bit in chain["stream"])
        lines.append(f"  localparam bit [0:{cycles - 1}] STREAM_{chain['name']} = {cycles}'b{bits};")
        lines.append(f"  logic [0:{cycles - 1}] out_{chain['name']};")
    lines.append("")

    for chain in ordered:
        lines.append(f"  task automatic snap_{chain['name']}(input int cycle);")
        references = [f"dut.{reference(flop)}.QN" for flop in chain["flops"]]
        lines.append(f"    $display(\"SNAP {chain['name']} %0d %b\", cycle, {{")
        lines.append(",\n".join(f"      {ref}" for ref in references))
        lines.append("    });")
        lines.append("  endtask")
        lines.append("")

    clocks = sorted({chain["clock"] for chain in chains.values()} | set(module.clock_ports))
    lines.append("  // one phase for every clock, so both edges of a cycle come in a fixed order")
    lines.append("  initial begin")
    for port in inputs:
        if port in clocks:
            lines.append(f"    {port} = 1'b0;")
        elif port in module.held:
            lines.append(f"    {port} = {module.held[port]};")
        else:
            lines.append(f"    {port} = '0;")
    lines.append("  end")
    lines.append("")
    for clock in clocks:
        if clock not in inputs:
            raise NetlistError(f"clock {clock} is not an input of {module.name}")
        lines.append(f"  always #2 {clock} = ~{clock};")
    lines.append("")

    # a chain is read half a cycle after its own edge and loaded half a cycle before it, so a flop on the
    # other edge is seen one cycle early or late
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for first, second in (("fall", "rise"), ("rise", "fall")):
        lines.append("      #1;")
        for chain in [chain for chain in ordered if chain["edge"] == first]:
            name = chain["name"]
            lines.append(f"      out_{name}[cycle] = {chain['scan_out']};")
            lines.append(f"      if (cycle >= {cycles - SNAPSHOTS}) snap_{name}(cycle);")
        for chain in [chain for chain in ordered if chain["edge"] == second]:
            lines.append(f"      {chain['scan_in']} = STREAM_{chain['name']}[cycle];")
        lines.append("      #1;")
    lines.append("    end")
    for chain in ordered:
        lines.append(f"    $display(\"OUT {chain['name']} %b\", out_{chain['name']});")
    lines.append("    $display(\"SCAN SHIFT END\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def command_bench(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for given, label in ((options.netlist, options.label), (options.chains, options.chains_label)):
        if given and not Path(given).exists():
            raise NetlistError(f"{label or given} is missing")
    modules = read_netlist(options.netlist)
    if options.top not in modules:
        raise NetlistError(f"{options.netlist} has no module {options.top}")
    module = modules[options.top]
    module.clock_ports = options.clock
    module.held = dict(item.split("=") for item in options.hold)

    partition_cells = set()
    through = {}
    blocks = {}
    for spec in options.block:
        cell, found = block_chains(module, spec)
        partition_cells.add(cell)
        blocks.update(found)
    for spec in options.partition:
        instance = spec.split(":")[0]
        if instance not in module.instances:
            raise NetlistError(f"{options.top} has no instance {instance}")
        partition_cells.add(module.instances[instance][0])
        through.update(partition_chains(spec))

    if options.chains:
        chains = read_chain_table(options.chains, spans=bool(options.block))
        source = f"{options.chains_label or options.chains} (sha256 {digest(options.chains)})"
    else:
        ports = [tuple(item.split(",")) for item in options.derive]
        chains = derive_chains(module, ports, partition_cells)
        source = "derived from the netlist (development only)"
    for name, chain in through.items():
        if name in chains:
            raise NetlistError(f"chain {name} is listed at the top and also passes a partition")
        chains[name] = chain

    # block chains where the netlist stitches them; each must be entered exactly once
    structure = []
    entered = {}
    tracer = Tracer(module, partition_cells)
    ports = set(module.bits("scan_in")) if "scan_in" in module.directions else set()
    if blocks:
        for name, chain in chains.items():
            if name not in through:
                insert_blocks(chain, tracer, blocks, entered)

        # a top chain of block chains alone has no row in the top's table
        for scan_in in sorted(ports - {chain["scan_in"] for chain in chains.values()}):
            name = re.sub(r".*\[(\d+)\]$", r"\1", scan_in)
            try:
                members, _ = tracer.trace(scan_in, None)
            except NetlistError:
                continue
            first = next((member for member in members if member[0] == "partition" and member[1] in blocks), None)
            if first is None:
                continue
            block_chain = blocks[first[1]][str(first[2])]
            left_on = tracer.left_on
            chain = {"name": name, "scan_in": scan_in, "scan_out": left_on,
                     "clock": block_chain["clock"], "edge": block_chain["edge"], "flops": []}
            insert_blocks(chain, tracer, blocks, entered)
            if left_on != f"scan_out[{name}]":
                chain["scan_out"] = f"scan_out[{name}]"
                chain["faults"].append(f"leaves on {left_on}")
            chains[name] = chain
        for instance, block in sorted(blocks.items()):
            for index in sorted(block, key=int):
                times = entered.get((instance, index), [])
                if len(times) != 1:
                    structure.append(f"chain {index} of {instance} is entered {len(times)} times"
                                     + (f" (top chains {', '.join(times)})" if times else ""))
    unused = sorted(ports - {chain["scan_in"] for chain in chains.values()})
    if unused:
        structure.append(f"{len(unused)} scan inputs start no chain, first {unused[0]}")

    # every flop in the netlist is in exactly one chain
    listed = {}
    for chain in chains.values():
        for flop in chain["flops"]:
            if flop in listed:
                raise NetlistError(f"{flop} is in chains {listed[flop]} and {chain['name']}")
            listed[flop] = chain["name"]
    unlisted = [name for name, (cell, _) in module.instances.items() if SCAN_CELL.match(cell) and name not in listed]
    missing = [flop for flop in listed if "/" not in flop and flop not in module.instances]
    plain_flops = sorted(name for name, (cell, _) in module.instances.items() if PLAIN_SEQUENTIAL.match(cell))

    longest = max(len(chain["flops"]) for chain in chains.values())
    cycles = longest + SNAPSHOTS + MARGIN
    for index, chain in enumerate(sorted(chains.values(), key=lambda chain: int(chain["name"]))):
        chain["offset"] = index * cycles
        chain["stream"] = sequence(cycles, chain["offset"])
    if len(chains) * cycles >= (1 << LFSR_DEGREE) - 1:
        raise NetlistError("the chains need more than one period of the sequence")

    # trace the netlist for the report's diagnosis
    for chain in chains.values():
        try:
            members, inversions = tracer.trace(chain["scan_in"], chain["scan_out"])
            chain["trace"] = f"{len(members)} members, {inversions} inverters"
            traced = [member[1] for member in members if member[0] == "flop"]
            expected = [flop for flop in chain["flops"] if "/" not in flop]
            passed = [list(member[1:]) for member in members if member[0] == "partition"]
            if "enters" in chain and passed != [chain["enters"]]:
                chain["trace"] += f", passes {passed or 'no partition'} instead of {chain['enters']}"
            if traced != expected:
                first = next((k for k, (a, b) in enumerate(zip(traced, expected)) if a != b),
                             min(len(traced), len(expected)))
                chain["trace"] += f", differs from the table at top-level flop {first}"
        except NetlistError as error:
            chain["trace"] = f"broken: {error}"

    write_bench(module, chains, cycles, out / "scan_shift_tb.sv")
    plan = {"level": options.top, "netlist": options.label or options.netlist, "netlist_sha256": digest(options.netlist),
            "chains_source": source, "cycles": cycles, "snapshots": SNAPSHOTS,
            "unlisted_flops": unlisted, "missing_flops": missing, "plain_flops": plain_flops,
            "structure": structure, "blocks": len(blocks),
            "chains": {name: {key: chain[key] for key in ("name", "scan_in", "scan_out", "clock", "edge", "flops",
                                                          "offset", "trace")}
                       | {"through": chain.get("through", ""), "faults": chain.get("faults", [])}
                       for name, chain in chains.items()}}
    (out / "plan.json").write_text(json.dumps(plan))
    print(f"scan shift bench: {len(chains)} chains, {len(listed)} flops, {cycles} cycles")
    return 0


# netlist damage for the self-test

def command_damage(options):
    text = Path(options.netlist).read_text()
    modules = read_netlist(options.netlist)
    module = modules[options.top]
    chains = read_chain_table(options.chains, spans=bool(options.cross_block))

    def instance_text(name):
        escaped = name if SIMPLE_NAME.match(name) else f"\\{name} "
        match = re.search(r"^ (\w+) " + re.escape(escaped) + r" \(.*?\);\n", text, re.M | re.S)
        if not match:
            raise NetlistError(f"instance {name} not found in the text of {options.netlist}")
        return match

    def set_pin(name, pin, net):
        nonlocal text
        match = instance_text(name)
        block = match.group(0)
        changed, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", block)
        if count != 1:
            raise NetlistError(f"pin {pin} of {name} found {count} times")
        text = text[:match.start()] + changed + text[match.end():]

    def verilog_net(net):
        base = re.sub(r"\[\d+\]$", "", net)
        if base != net and base in module.widths:
            return net if SIMPLE_NAME.match(base) else f"\\{base} {net[len(base):]}"
        return net if SIMPLE_NAME.match(net) else f"\\{net} "

    for spec in options.cut:
        name, position = spec.split(":")
        flop = chains[name]["flops"][int(position)]
        set_pin(flop, "SI", "")
        print(f"cut: chain {name}, SI of position {position} ({flop}) left open")
    for spec in options.swap:
        name, first, second = spec.split(":")
        flops = chains[name]["flops"]
        first, second = int(first), int(second)
        if not 0 < first < second < len(flops) - 1:
            raise NetlistError("swap needs two inner positions in order")
        scan_nets = {k: module.instances[flops[k]][1]["SI"][0] for k in (first, first + 1, second, second + 1)}
        order = list(range(len(flops)))
        order[first], order[second] = order[second], order[first]
        for k in sorted({first, first + 1, second, second + 1}):
            previous = order[k - 1]
            net = module.instances[flops[previous]][1]["QN"][0]
            set_pin(flops[order[k]], "SI", verilog_net(net))
        print(f"swap: chain {name}, positions {first} and {second} ({flops[first]}, {flops[second]}) exchanged;"
              f" old SI nets {scan_nets}")
    # the entries of the first two chains of the first block instance exchanged
    for cell in options.cross_block:
        tracer = Tracer(module, {cell})
        instances = sorted(name for name, (master, _) in module.instances.items() if master == cell)
        if not instances:
            raise NetlistError(f"{options.top} has no instance of {cell}")
        instance = instances[0]
        entries = list(reversed(module.instances[instance][1]["scan_in"]))
        if len(entries) < 2:
            raise NetlistError(f"{instance} has fewer than two chains")
        holders = {}
        for chain in chains.values():
            members, _ = tracer.trace(chain["scan_in"], chain["scan_out"])
            for index in (0, 1):
                if ("partition", instance, index) in members:
                    holders[index] = chain["name"]
        for index in (0, 1):
            if index not in holders:
                scan_in = next((port for port in module.bits("scan_in")
                                if port not in {chain["scan_in"] for chain in chains.values()}
                                and ("partition", instance, index) in tracer.trace(
                                    port, "scan_out" + port[len("scan_in"):])[0]), None)
                if scan_in is None:
                    raise NetlistError(f"chain {index} of {instance} is in no top chain of the intact netlist")
                holders[index] = re.sub(r".*\[(\d+)\]$", r"\1", scan_in)
        entries[0], entries[1] = entries[1], entries[0]
        set_pin(instance, "scan_in", "{" + ", ".join(verilog_net(net) for net in reversed(entries)) + "}")
        print(f"cross: chains 0 and 1 of {instance} take each other's scan input, in top chains {holders[0]} "
              f"and {holders[1]}")
    Path(options.out).write_text(text)
    return 0


# report

def command_report(options):
    if not Path(options.plan).exists():
        lines = ["scan shift simulation: no testbench was built"]
        if options.bench_log and Path(options.bench_log).exists():
            lines.extend(Path(options.bench_log).read_text(errors="replace").splitlines()[-20:])
        lines.append("SCAN SHIFT FAIL")
        Path(options.report).parent.mkdir(parents=True, exist_ok=True)
        Path(options.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1
    plan = json.loads(Path(options.plan).read_text())
    cycles = plan["cycles"]
    snapshots = plan["snapshots"]
    lines = [f"scan shift simulation of {plan['level']}",
             f"netlist {plan['netlist']} (sha256 {plan['netlist_sha256']})",
             f"chains from {plan['chains_source']}",
             f"{cycles} shift cycles at 4.0 ns, scan_en=1, test_mode=1, resets off, {snapshots} snapshots of every flop",
             ""]
    simulated = len(lines) - 1
    failures = []

    status = None
    status_path = Path(options.status)
    if status_path.exists():
        text = status_path.read_text().strip()
        status = int(text) if text.lstrip("-").isdigit() else None
    if status != 0:
        failures.append(f"simulator exit status {status if status is not None else 'missing'}")
    seconds = "-"
    times = Path(f"{options.status}.time")
    if times.exists():
        stamps = times.read_text().split()
        if len(stamps) == 2:
            seconds = f"{float(stamps[1]) - float(stamps[0]):.1f}"

    outputs = {}
    snaps = {}
    ended = False
    log_path = Path(options.log)
    log = log_path.read_text(errors="replace").splitlines() if log_path.exists() else []
    if not log_path.exists():
        failures.append(f"no simulation log {options.log}")
    for line in log:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            outputs[fields[1]] = fields[2]
        elif len(fields) == 4 and fields[0] == "SNAP":
            snaps.setdefault(fields[1], {})[int(fields[2])] = fields[3]
        elif line.strip() == "SCAN SHIFT END":
            ended = True
    if not ended:
        failures.append("the simulation did not reach its end")
    if plan["unlisted_flops"]:
        failures.append(f"{len(plan['unlisted_flops'])} scan flops of the netlist are in no chain,"
                        f" first {plan['unlisted_flops'][0]}")
    for fault in plan.get("structure", []):
        failures.append(fault)
    if plan["missing_flops"]:
        failures.append(f"{len(plan['missing_flops'])} flops of the table are not in the netlist,"
                        f" first {plan['missing_flops'][0]}")

    header = f"{'chain':>5}  {'scan_in':<12} {'clock':<9} {'edge':<4} {'length':>6} {'measured':>8} {'polarity':<9}" \
             f" {'order':<22} result"
    lines.append(header)
    passed = 0
    details = []
    ordered = sorted(plan["chains"].values(), key=lambda chain: int(chain["name"]))
    for chain in ordered:
        name = chain["name"]
        length = len(chain["flops"])
        stream = sequence(cycles, chain["offset"])
        lag = 1 if chain["edge"] == "fall" else 0
        observed = outputs.get(name)
        measured = "-"
        polarity = "-"
        verdict = []
        if observed is None or len(observed) != cycles:
            verdict.append("no scan_out record")
        else:
            expected_polarity = length & 1
            match = None
            unknown = max((t for t, bit in enumerate(observed) if bit not in "01"), default=-1)
            for delay in range(unknown + 1, cycles - SNAPSHOTS + 1):
                flip = int(observed[delay]) ^ stream[0]
                if all(int(observed[t]) ^ stream[t - delay] == flip for t in range(delay, cycles)):
                    match = (delay + 1 - lag, flip)
                    break
            if match is None:
                verdict.append("scan_out never follows scan_in")
            else:
                measured = str(match[0])
                polarity = "inverted" if match[1] else "true"
                if match[0] != length:
                    verdict.append(f"length {match[0]} against {length}")
                if match[1] != expected_polarity:
                    verdict.append(f"polarity {polarity} against {'inverted' if expected_polarity else 'true'}")

        wrong = []
        chain_snaps = snaps.get(name, {})
        taken = sorted(chain_snaps)
        if taken != list(range(cycles - SNAPSHOTS, cycles)):
            verdict.append(f"{len(taken)} of {SNAPSHOTS} snapshots")
        else:
            for cycle in taken:
                values = chain_snaps[cycle]
                if len(values) != length:
                    verdict.append(f"snapshot of {len(values)} flops")
                    break
                for position, value in enumerate(values):
                    expected = stream[cycle - lag - position] ^ ((position + 1) & 1)
                    if value != str(expected):
                        wrong.append((position, cycle, value, expected))
        order = "-"
        if taken and not any(v.startswith("snapshot") for v in verdict):
            bad_positions = sorted({position for position, _, _, _ in wrong})
            order = f"{length - len(bad_positions)}/{length} flops"
            if bad_positions:
                verdict.append(f"{len(bad_positions)} flops out of place, first at position {bad_positions[0]}")
                for position in bad_positions[:8]:
                    hits = [w for w in wrong if w[0] == position]
                    seen = "".join(chain_snaps[cycle][position] for cycle in taken)
                    details.append(f"chain {name} position {position} {chain['flops'][position]}:"
                                   f" {len(hits)} of {SNAPSHOTS} snapshots differ, read {seen}")
        verdict += chain.get("faults", [])
        result = "pass" if not verdict else "FAIL"
        passed += not verdict
        lines.append(f"{name:>5}  {chain['scan_in']:<12} {chain['clock']:<9} {chain['edge']:<4} {length:>6}"
                     f" {measured:>8} {polarity:<9} {order:<22} {result}")
        for item in verdict:
            failures.append(f"chain {name}: {item}")

    lines.insert(simulated, f"simulation wall time {seconds} s (compile and run)")
    plain_flops = plan.get("plain_flops", [])
    lines.append("")
    lines.append(f"flops and latches without scan at this level: {len(plain_flops)}"
                 + (f", first {plain_flops[0]}" if plain_flops else ""))
    lines.append("")
    lines.append("netlist trace (diagnosis only)")
    for chain in ordered:
        through = f", through {chain['through']}" if chain["through"] else ""
        lines.append(f"  chain {chain['name']}: {chain['trace']}{through}")
    if details:
        lines.append("")
        lines.extend(details)
    lines.append("")
    lines.extend(failures)
    development = plan["chains_source"].startswith("derived")
    if development:
        failures.append("expected chains derived from the netlist")
    lines.append(f"{passed} of {len(ordered)} chains pass, {sum(len(c['flops']) for c in ordered)} flops")
    if development:
        lines.append("SCAN SHIFT INCOMPLETE: no scan chain table, so the structure was not checked against one")
    else:
        lines.append("SCAN SHIFT PASS" if not failures else "SCAN SHIFT FAIL")
    Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-3 - len(failures):]))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    bench = commands.add_parser("bench")
    bench.add_argument("--top", required=True)
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--label", help="name of the netlist in the report")
    bench.add_argument("--chains")
    bench.add_argument("--chains-label", help="name of the chain table in the report")
    bench.add_argument("--derive", action="append", default=[], help="SCAN_IN,SCAN_OUT,CLOCK,EDGE")
    bench.add_argument("--partition", action="append", default=[], help="INSTANCE:TABLE:FIRST[:PORT=TOP,...]")
    bench.add_argument("--block", action="append", default=[], help="CELL:TABLE[:PORT=TOP,...]")
    bench.add_argument("--clock", action="append", default=[])
    bench.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    bench.add_argument("--out", required=True)

    damage = commands.add_parser("damage")
    damage.add_argument("--top", required=True)
    damage.add_argument("--netlist", required=True)
    damage.add_argument("--chains", required=True)
    damage.add_argument("--cut", action="append", default=[], help="CHAIN:POSITION")
    damage.add_argument("--swap", action="append", default=[], help="CHAIN:POSITION:POSITION")
    damage.add_argument("--cross-block", action="append", default=[], help="CELL")
    damage.add_argument("--out", required=True)

    report = commands.add_parser("report")
    report.add_argument("--plan", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--status", required=True)
    report.add_argument("--bench-log")
    report.add_argument("--report", required=True)

    options = parser.parse_args()
    try:
        return {"bench": command_bench, "damage": command_damage, "report": command_report}[options.command](options)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
