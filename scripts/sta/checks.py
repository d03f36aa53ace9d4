#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TOP = "ers_slice"
# hardened blocks, each built whole before the top; their instances are read from the top's netlist
BLOCKS = tuple(os.environ.get("CHECK_BLOCKS", "ers_link_rx ers_bank").split())
LEVELS = BLOCKS + (TOP,)
MEMORIES = ("fakeram_256x128", "fakeram_256x64")
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
SCRIPTS = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
FLOW = Path(os.environ.get("CHECK_FLOW", "build/flow"))
OUT = Path(os.environ.get("CHECK_DIR", "build/checks"))
WORK = OUT / "sta"
REUSE = False
SESSION_SECONDS = int(os.environ.get("CHECK_SESSION_SECONDS", "3600"))

LANE_LIMIT_PS = 35.0
INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0
SLVT_LIMIT = 0.28

# fields after the kind, by record kind and task
RECORDS = {
    "session": 5, "annotation": 1, "unannotated": 1, "done": 0,
    "end": 5, "figures": 4, "boundary": 5, "boundary_count": 2,
    "lane": 8, "lane_flops": 2,
    "sink": 5, "driver": 1,
}


class CheckError(Exception):
    pass


def netlist(level, stage):
    return FLOW / level / f"{stage}.v"


def layout(level, stage):
    return FLOW / level / f"{stage}.def"


def level_lefs(level):
    lefs = [PLATFORM / f"lef/{memory}.lef" for memory in MEMORIES]
    if level == TOP:
        lefs += [FLOW / block / "abstract" / f"{block}.lef" for block in BLOCKS]
    return lefs


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def block_instances(stage):
    """Instance name to block, for every hardened block placed in the top's netlist, in netlist order."""
    path = netlist(TOP, stage)
    require(path)
    key = (str(path), path.stat().st_mtime_ns)
    if key not in _instances:
        found = {}
        for cell, name in INSTANCE.findall(path.read_text()):
            if cell in BLOCKS:
                found[name[1:] if name.startswith("\\") else name] = cell
        for block in BLOCKS:
            if block not in found.values():
                raise CheckError(f"{path} places no instance of {block}")
        _instances[key] = found
    return _instances[key]


_instances = {}


def copies_of(stage):
    counts = {}
    for block in block_instances(stage).values():
        counts[block] = counts.get(block, 0) + 1
    return counts


def require(*paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))


def parasitics(level, stage):
    """The routed level's extraction, or placement estimates written here from the placed DEF."""
    if stage == "final":
        spef = FLOW / level / "final.spef"
        require(spef, netlist(level, stage))
        if spef.stat().st_mtime < netlist(level, stage).stat().st_mtime:
            raise CheckError(f"{spef} is older than {netlist(level, stage)}")
        return spef
    source = layout(level, stage)
    require(source, *level_lefs(level))
    spef = WORK / f"{level}_{stage}.spef"
    if spef.is_file() and spef.stat().st_mtime > source.stat().st_mtime:
        return spef
    spef.parent.mkdir(parents=True, exist_ok=True)
    log = spef.with_suffix(".log")
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), CHECK_DEF=str(source), CHECK_SPEF=str(spef) + ".part",
                       CHECK_LEFS=" ".join(str(lef) for lef in level_lefs(level)))
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(SCRIPTS / "estimate.tcl")], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    if result.returncode != 0 or not Path(str(spef) + ".part").is_file():
        raise CheckError(f"placement estimate of {level} failed, see {log}")
    os.replace(str(spef) + ".part", spef)
    return spef


def design(top, stage):
    # a block is built whole before the top places it, so the top at any stage takes the routed blocks
    if top == TOP:
        placed = block_instances(stage)
        netlists = [netlist(block, "final") for block in BLOCKS] + [netlist(TOP, stage)]
        spefs = [(".", parasitics(TOP, stage))] + [(instance, parasitics(block, "final"))
                                                   for instance, block in placed.items()]
        copies = tuple(placed)
    else:
        netlists = [netlist(top, stage)]
        spefs = [(".", parasitics(top, stage))]
        copies = ()
    require(*netlists)
    return netlists, spefs, copies


def check_log(log):
    """Black boxes other than physical cells, or parasitics that name no net, make the session void."""
    faults = []
    for line in open(log, errors="replace"):
        found = re.search(r"module (\S+) not found", line)
        if found and not re.match(r"(TAPCELL|FILLER|DECAP)", found.group(1)):
            faults.append(line.strip())
        if re.search(r"(Error|ERROR)\b", line):
            faults.append(line.strip())
        if re.search(r"(not found|no such)", line, re.IGNORECASE) and "spef" in line.lower():
            faults.append(line.strip())
    if faults:
        raise CheckError(f"{log}: {faults[0]}" + (f" and {len(faults) - 1} more" if len(faults) > 1 else ""))


def session(top, mode, corner, task, stage):
    """One corner and mode in one timer session; returns its records by kind."""
    netlists, spefs, copies = design(top, stage)
    name = f"{task}_{top}_{mode}_{corner}"
    folder = WORK
    folder.mkdir(parents=True, exist_ok=True)
    records_path = folder / f"{name}.tsv"
    log = folder / f"{name}.log"
    inputs = netlists + [path for _, path in spefs] + [SCRIPTS / "session.tcl"] + sorted(Path("constraints").glob("*.sdc"))
    stamp_path = records_path.with_suffix(".inputs")
    before = fingerprint(inputs)
    if REUSE and records_path.is_file() and stamp_path.is_file() and stamp_path.read_text() == before:
        records = parse_records(records_path, (top, mode, corner, stage, task))
        records["seconds"] = 0.0
        return annotated(name, records)
    for path in (records_path, stamp_path):
        if path.exists():
            path.unlink()
    environment = dict(
        os.environ, PLATFORM_DIR=str(PLATFORM), CHECK_TOP=top, CHECK_MODE=mode, CHECK_CORNER=corner,
        CHECK_STAGE=stage, CHECK_TASK=task, CHECK_OUT=str(records_path), CHECK_BLOCK_INSTANCES=" ".join(copies),
        CHECK_NETLISTS=" ".join(str(path) for path in netlists),
        CHECK_SPEFS=" ".join(f"{instance} {path}" for instance, path in spefs))
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     str(SCRIPTS / "session.tcl")], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name} timed out after {SESSION_SECONDS} s, see {log}")
    seconds = time.time() - start
    if fingerprint(inputs) != before:
        raise CheckError(f"{name}: its netlists or parasitics changed while it ran")
    if result.returncode != 0:
        raise CheckError(f"{name} ended with status {result.returncode}, see {log}")
    check_log(log)
    records = parse_records(records_path, (top, mode, corner, stage, task))
    records["seconds"] = seconds
    stamp_path.write_text(before)
    return annotated(name, records)


def fingerprint(paths):
    """Size and time of each input; a layout copied in keeps its old time, so only equality counts."""
    stamps = []
    for path in paths:
        status = Path(path).stat()
        stamps.append(f"{path}\t{status.st_size}\t{status.st_mtime_ns}")
    return "\n".join(stamps) + "\n"


def annotated(name, records):
    if int(records["annotation"][0][0]) != 0:
        raise CheckError(f"{name}: {records['annotation'][0][0]} loaded drivers without parasitics, "
                         f"such as {records['unannotated'][0][0]}")
    return records


def parse_records(path, expected):
    if not path.is_file():
        raise CheckError(f"{path} was not written")
    records = {kind: [] for kind in RECORDS}
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in RECORDS or len(fields) - 1 != RECORDS[kind]:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
        records[kind].append(fields[1:])
    if not records["session"] or tuple(records["session"][0]) != tuple(expected):
        raise CheckError(f"{path}: written for another session")
    if len(records["done"]) != 1 or lines[-1] != "done":
        raise CheckError(f"{path}: the session did not finish its records")
    if len(records["annotation"]) != 1:
        raise CheckError(f"{path}: no annotation count")
    return records


def run_sessions(jobs, specs):
    """Sessions in parallel, each on one thread; any that fails fails the check."""
    results = {}
    errors = []
    for top, stage in sorted({(spec[0], spec[4]) for spec in specs}):
        design(top, stage)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(session, *spec): spec for spec in specs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except CheckError as error:
                errors.append(str(error))
    if errors:
        raise CheckError("; ".join(errors))
    return results


def number(text):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"unparsed number {text!r}")


def stage_note(stage, layout_only=False):
    if layout_only:
        return f"{'routed' if stage == 'final' else 'placed'} netlists and layouts"
    if stage == "final":
        return "routed netlists with extracted parasitics, clocks propagated"
    return "placed netlists with placement estimates; not a sign-off result"


# flat timing

def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) < 5 or fields[0] not in ("setup", "hold") or fields[1] not in MODES + ("*",) \
                or fields[2] not in CORNERS + ("*",):
            raise CheckError(f"{path}:{number_}: a row is 'check mode corner endpoint reason': {line!r}")
        rows.append({"check": fields[0], "mode": fields[1], "corner": fields[2], "end": fields[3],
                     "reason": fields[4], "used": 0})
    return rows


def matches(text, pattern):
    """Only * is a wildcard, since names hold brackets."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), text) is not None


def listed(rows, check, mode, corner, end):
    for row in rows:
        if row["check"] == check and matches(mode, row["mode"]) and matches(corner, row["corner"]) \
                and matches(end, row["end"]):
            row["used"] += 1
            return True
    return False


def place_of(end, crossing, placed):
    """Crossing an edge, inside one block (by block), or within the top."""
    if crossing == "1":
        return "crossing"
    instance = end.split("/", 1)[0]
    if "/" in end and instance in placed:
        return placed[instance]
    return "top"


def flat_timing(arguments):
    stage = arguments.stage
    specs = [(TOP, mode, corner, "timing", stage) for mode in MODES for corner in CORNERS]
    results = run_sessions(arguments.jobs, specs)
    pending = read_pending(Path(arguments.pending))
    placed = block_instances(stage)
    counts_text = " and ".join(f"{count} copies of {block}" for block, count in copies_of(stage).items())
    lines = [f"Flat timing of {TOP} with {counts_text}: {stage_note(stage)}.", ""]
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'fail':>5} "
                 f"{'hold WNS':>9} {'hold TNS':>9} {'fail':>5} {'crossing':>8} "
                 + " ".join(f"{block:>11}" for block in BLOCKS) + f" {'top':>5} {'time s':>7}")
    unlisted = []
    failing_rows = []
    boundary_rows = []
    for spec in specs:
        _, mode, corner, _, _ = spec
        records = results[spec]
        figures = {fields[0]: fields[1:] for fields in records["figures"]}
        if set(figures) != {"setup", "hold"}:
            raise CheckError(f"timing {mode} {corner}: figures missing")
        counts = {"setup": 0, "hold": 0}
        places = dict.fromkeys(("crossing",) + BLOCKS + ("top",), 0)
        for check, slack, end, start, crossing in records["end"]:
            counts[check] += 1
            places[place_of(end, crossing, placed)] += 1
            failing_rows.append((number(slack), check, mode, corner, end, start, crossing == "1"))
            if not listed(pending, check, mode, corner, end):
                unlisted.append((number(slack), check, mode, corner, end))
        for check in ("setup", "hold"):
            if counts[check] != int(figures[check][2]):
                raise CheckError(f"timing {mode} {corner}: {check} count disagrees with its ends")
        if len(records["boundary_count"]) != 2:
            raise CheckError(f"timing {mode} {corner}: boundary section missing")
        for check, way, slack, end, start in records["boundary"]:
            boundary_rows.append((number(slack), check, way, mode, corner, end, start))
        setup = figures["setup"]
        hold = figures["hold"]
        lines.append(f"{mode:6} {corner:6} {number(setup[0]):10.1f} {number(setup[1]):11.1f} {int(setup[2]):5d} "
                     f"{number(hold[0]):9.1f} {number(hold[1]):9.1f} {int(hold[2]):5d} {places['crossing']:8d} "
                     + " ".join(f"{places[block]:11d}" for block in BLOCKS)
                     + f" {places['top']:5d} {records['seconds']:7.0f}")
    lines += ["", "Figures in ps. TNS and failing ends count every end below zero slack. The failing ends are split "
              "into paths that cross a block's edge, paths inside one copy of each block, and paths within the top, "
              "which the top's own sign-off also times with the blocks' views.", ""]

    lines.append("Worst paths across a block's edge (in: ends inside a block, out: ends in the top)")
    lines.append(f"{'check':6} {'way':4} {'mode':6} {'corner':6} {'slack':>8}  end / start")
    for check in ("setup", "hold"):
        for way in ("in", "out"):
            for mode in MODES:
                for corner in CORNERS:
                    chosen = sorted(row for row in boundary_rows
                                    if row[1] == check and row[2] == way and row[3] == mode and row[4] == corner)
                    for slack, _, _, _, _, end, start in chosen[:3]:
                        lines.append(f"{check:6} {way:4} {mode:6} {corner:6} {slack:8.1f}  {end} / {start}")
    lines.append("")

    lines.append("Worst failing ends")
    for slack, check, mode, corner, end, start, crossing in sorted(failing_rows)[:25]:
        lines.append(f"{check:6} {mode:6} {corner:6} {slack:8.1f}  {end} / {start}"
                     + ("  (crosses a block's edge)" if crossing else ""))
    lines.append("")
    lines.append("Failing ends by unit of the end, worst first")
    units = {}
    for slack, check, mode, corner, end, start, crossing in failing_rows:
        unit = re.sub(r"\[\d+\]", "", end.rsplit("/", 1)[0]).split(".")
        key = (check, mode, corner, ".".join(unit[:2]))
        worst, count = units.get(key, (0.0, 0))
        units[key] = (min(worst, slack), count + 1)
    for (check, mode, corner, unit), (worst, count) in sorted(units.items(), key=lambda item: item[1][0])[:30]:
        lines.append(f"{check:6} {mode:6} {corner:6} {worst:8.1f} {count:6d}  {unit}")
    if not failing_rows:
        lines.append("none")
    lines.append("")

    stale = [row for row in pending if not row["used"]]
    failed = bool(unlisted or stale)
    lines.append(f"Pending file {arguments.pending}: {len(pending)} rows, {sum(row['used'] for row in pending)} "
                 f"ends listed, {len(unlisted)} failing ends not listed, {len(stale)} rows that match no failing end")
    for row in stale:
        lines.append(f"stale row: {row['check']} {row['mode']} {row['corner']} {row['end']}")
    for slack, check, mode, corner, end in sorted(unlisted)[:10]:
        lines.append(f"not listed: {check} {mode} {corner} {slack:.1f} {end}")
    return finish("flat_timing", lines, failed, stage)


# receive lanes

def lane_skew(arguments):
    stage = arguments.stage
    specs = [(TOP, "func", corner, "lanes", stage) for corner in CORNERS]
    results = run_sessions(arguments.jobs, specs)
    expected = [f"rx_data{link}[{bit}]" for link in range(4) for bit in range(32)] + \
               [f"rx_frame{link}[{bit}]" for link in range(4) for bit in range(2)]
    table = []
    faults = []
    for spec in specs:
        corner = spec[2]
        records = results[spec]
        flops = {port: int(count) for port, count in records["lane_flops"]}
        if sorted(flops) != sorted(expected):
            faults.append(f"{corner}: {len(flops)} lanes measured, {len(expected)} expected")
        for port, count in flops.items():
            if count != 2:
                faults.append(f"{corner}: {port} reaches {count} flops, not one rising and one falling")
        edges = {}
        for fields in records["lane"]:
            port, flop, edge, transition = fields[:4]
            data_min, data_max, clock_min, clock_max = map(number, fields[4:])
            edges.setdefault(port, set()).add(edge)
            data = (data_min + data_max) / 2
            clock = (clock_min + clock_max) / 2
            table.append({"corner": corner, "port": port, "flop": flop, "edge": edge, "transition": transition,
                          "data": data, "clock": clock, "skew": data - clock,
                          "late": data_max - clock_min, "early": data_min - clock_max})
        for port in expected:
            if edges.get(port) != {"rise", "fall"}:
                faults.append(f"{corner}: {port} lacks a rising or a falling capture flop")

    # one row per lane, flop edge and corner, over both data transitions
    rows = {}
    for entry in table:
        key = (entry["corner"], entry["port"], entry["edge"])
        row = rows.setdefault(key, {"flop": entry["flop"], "data": [], "clock": entry["clock"], "skew": [],
                                    "late": [], "early": []})
        for name in ("data", "skew", "late", "early"):
            row[name].append(entry[name])
    order = {port: index for index, port in enumerate(expected)}
    text = [f"# generated by scripts/sta/checks.py lane-skew from the {stage} layouts in {FLOW}",
            "corner\tlink\tlane\tpin\tcapture\tflop\tdata_ps\tclock_ps\tskew_min_ps\tskew_max_ps\tmargin_ps"
            "\tocv_early_ps\tocv_late_ps"]
    outside = []
    least = {}
    for (corner, port, edge), row in sorted(rows.items(), key=lambda item: (CORNERS.index(item[0][0]), order.get(item[0][1], 999),
                                                                            item[0][2] != "rise")):
        low, high = min(row["skew"]), max(row["skew"])
        margin = LANE_LIMIT_PS - max(abs(low), abs(high))
        found = re.match(r"rx_(data|frame)(\d)(\[\d+\])$", port)
        link, lane = found.group(2), f"rx_{found.group(1)}{found.group(3)}"
        text.append(f"{corner}\t{link}\t{lane}\t{port}\t{edge}\t{row['flop']}\t{max(row['data']):.1f}\t{row['clock']:.1f}\t"
                    f"{low:.1f}\t{high:.1f}\t{margin:.1f}\t{min(row['early']):.1f}\t{max(row['late']):.1f}")
        if low < -LANE_LIMIT_PS or high > LANE_LIMIT_PS:
            outside.append(f"{corner} {port} {edge} {low:.1f} to {high:.1f}")
        if margin < least.get("margin", float("inf")):
            least = {"margin": margin, "where": f"{port} {edge} at {corner}"}
    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / "lane_skew.tsv").write_text("\n".join(text) + "\n")

    lines = [f"Receive lane skew of {TOP}, func mode: {stage_note(stage)}.",
             "Skew is the data delay from the lane's pin to the flop's D minus the clock delay from rx_clkN's pin to "
             "its clock pin, on the flop's own edge, each midway between early and late, which takes out the 5% "
             "derates. Both data transitions are taken, and each delay counts from the pin's own driving cell. "
             "The table is lane_skew.tsv.", ""]
    lines.append(f"{'corner':6} {'lanes':>5} {'flops':>5} {'skew min':>9} {'skew max':>9} {'data':>13} {'clock':>13} "
                 f"{'OCV early':>9} {'OCV late':>9} {'time s':>7}")
    for spec in specs:
        corner = spec[2]
        chosen = [row for key, row in rows.items() if key[0] == corner]
        if not chosen:
            faults.append(f"{corner}: no lane measured")
            continue
        skews = [value for row in chosen for value in row["skew"]]
        datas = [value for row in chosen for value in row["data"]]
        clocks = [row["clock"] for row in chosen]
        lines.append(f"{corner:6} {len({key[1] for key in rows if key[0] == corner}):5d} {len(chosen):5d} "
                     f"{min(skews):9.1f} {max(skews):9.1f} {min(datas):6.1f}-{max(datas):6.1f} "
                     f"{min(clocks):6.1f}-{max(clocks):6.1f} "
                     f"{min(v for row in chosen for v in row['early']):9.1f} "
                     f"{max(v for row in chosen for v in row['late']):9.1f} {results[spec]['seconds']:7.0f}")
    lines += ["", f"Limit: within +-{LANE_LIMIT_PS:.0f} ps at SS and FF. OCV early is early data against late clock, "
              "OCV late the reverse; both are reported, not judged.", ""]
    for link in range(4):
        for corner in CORNERS:
            chosen = [value for key, row in rows.items() if key[0] == corner
                      and re.match(rf"rx_(data|frame){link}\[", key[1]) for value in row["skew"]]
            if chosen:
                lines.append(f"link {link} {corner}: skew {min(chosen):6.1f} to {max(chosen):6.1f} ps")
    lines.append("")
    ranges = []
    for corner in CORNERS:
        skews = [value for key, row in rows.items() if key[0] == corner for value in row["skew"]]
        if skews:
            ranges.append(f"{min(skews):+.1f} to {max(skews):+.1f} ps at {corner}")
    lanes = len({key[1] for key in rows} - {row.split()[1] for row in outside})
    if least:
        lines.append(f"summary: {lanes} of {len(expected)} lanes within +-{LANE_LIMIT_PS:.0f} ps, skew "
                     f"{' and '.join(ranges)}, least margin {least['margin']:.1f} ps ({least['where']})")
    lines.append("")
    for fault in faults + outside[:20]:
        lines.append(f"miss: {fault}")
    if len(outside) > 20:
        lines.append(f"and {len(outside) - 20} more lanes outside the limit")
    return finish("lane_skew", lines, bool(faults or outside), stage)


# core clock

def memory_count(level, stage):
    """Memories of one level's netlist, with those of the blocks that it places."""
    path = netlist(level, stage)
    require(path)
    count = len(re.findall(r"^\s*(?:%s)\s" % "|".join(MEMORIES), path.read_text(), re.M))
    if level == TOP:
        count += sum(copies * memory_count(block, stage) for block, copies in copies_of(stage).items())
    return count


def clock_tree(arguments):
    stage = arguments.stage
    specs = [(level, "func", corner, "clocks", stage) for level in arguments.levels for corner in CORNERS]
    results = run_sessions(arguments.jobs, specs)
    lines = [f"Core clock insertion and skew, func mode: {stage_note(stage)}.",
             "Insertion is the delay from the core_clk pin to each register's and memory's clock pin on its active "
             "edge, midway between early and late; skew is the spread of those delays over all sinks. Each block "
             "is measured alone and the top flat, with every copy of every block in it.", ""]
    lines.append(f"{'level':22} {'corner':6} {'sinks':>6} {'memories':>8} {'insertion':>9} {'least':>7} "
                 f"{'skew':>6} {'late max':>8} {'time s':>7}")
    misses = []
    for spec in specs:
        level, _, corner, _, _ = spec
        records = results[spec]
        sinks = records["sink"]
        name = f"{level} flat" if level == TOP else level
        if not sinks:
            misses.append(f"{name} {corner}: no core_clk sink found")
            continue
        memories = sum(kind == "memory" for _, kind, _, _, _ in sinks)
        expected = memory_count(level, stage)
        if memories != expected:
            misses.append(f"{name} {corner}: {memories} memory clock pins among the sinks, {expected} memories "
                          "in the netlists")
        if level == TOP:
            parts = {part for _, _, part, _, _ in sinks}
            absent = sorted((set(block_instances(stage)) | {"top"}) - parts)
            if absent:
                misses.append(f"{name} {corner}: no sink in {', '.join(absent)}")
        middles = [(number(low) + number(high)) / 2 for _, _, _, low, high in sinks]
        insertion, least = max(middles), min(middles)
        skew = insertion - least
        late = max(number(high) for _, _, _, _, high in sinks)
        lines.append(f"{name:22} {corner:6} {len(sinks):6d} {memories:8d} {insertion:9.1f} {least:7.1f} {skew:6.1f} "
                     f"{late:8.1f} {records['seconds']:7.0f}")
        if insertion > INSERTION_LIMIT_PS:
            misses.append(f"{name} {corner}: insertion {insertion:.1f} ps over {INSERTION_LIMIT_PS:.0f}")
        if skew > SKEW_LIMIT_PS:
            misses.append(f"{name} {corner}: skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f}")
        if level == TOP:
            groups = {}
            for (pin, kind, part, low, high), middle in zip(sinks, middles):
                group = f"{part} {'memories' if kind == 'memory' else 'registers'}"
                groups.setdefault(group, []).append((middle, pin))
            order = ["top"] + list(block_instances(stage))
            for group, values in sorted(groups.items(), key=lambda item: (order.index(item[0].rsplit(" ", 1)[0]),
                                                                          item[0])):
                lines.append(f"  {group:28} {corner:6} {len(values):6d} {max(values)[0]:9.1f} "
                             f"{min(values)[0]:7.1f} {max(values)[0] - min(values)[0]:6.1f}  latest {max(values)[1]}")
    lines += ["", f"Limits at SS and FF: insertion at most {INSERTION_LIMIT_PS:.0f} ps, skew at most "
              f"{SKEW_LIMIT_PS:.0f} ps.", ""]
    lines += [f"miss: {miss}" for miss in misses]
    return finish(report_name("clock_tree", arguments), lines, bool(misses), stage)


# cells, utilization and pins

def cell_counts(path):
    """Standard cells of one netlist by threshold; instances of blocks and memories aside."""
    counts = {"R": 0, "L": 0, "SL": 0}
    other = 0
    for line in open(path):
        found = re.match(r"\s*([A-Za-z]\w*)\s+\S", line)
        if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        master = found.group(1)
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if flavour:
            counts[flavour.group(1)] += 1
        elif master not in MEMORIES + BLOCKS:
            other += 1
    return counts, other


def utilization(level, stage):
    """Cells, taps, memories and blocks over the core rows; fill and decap cells are not counted."""
    sys.path.insert(0, "flow")
    import check_floorplan
    settings = check_floorplan.read_settings(f"flow/{level}.cfg")
    fill = set(check_floorplan.tcl_list(settings["fill_masters"]))
    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"] + \
           [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + level_lefs(level)
    masters = check_floorplan.read_lefs([str(lef) for lef in lefs])
    placed = check_floorplan.read_def(str(layout(level, stage)))
    dbu = placed["dbu"]
    rows = placed["rows"]
    if not rows:
        raise CheckError(f"{layout(level, stage)} has no rows")
    x0 = min(x for x, y, count, step in rows) / dbu
    x1 = max(x + count * step for x, y, count, step in rows) / dbu
    y0 = min(y for x, y, count, step in rows) / dbu
    y1 = max(y for x, y, count, step in rows) / dbu + masters_row_height(masters)
    area = {"cells": 0.0, "taps": 0.0, "memories": 0.0, "blocks": 0.0, "fill": 0.0}
    for component in placed["components"].values():
        master = component["master"]
        if master not in masters:
            raise CheckError(f"no LEF for {master}")
        width, height = masters[master]["size"]

        # a level whose rows run beside its memories, not under them, has its core grown to take them in
        if masters[master]["class"].startswith("BLOCK") and component["origin"]:
            x, y = (value / dbu for value in component["origin"])
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0, x1, y1 = min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + height)
        if master in fill:
            area["fill"] += width * height
        elif master.startswith("TAPCELL"):
            area["taps"] += width * height
        elif master in BLOCKS:
            area["blocks"] += width * height
        elif masters[master]["class"].startswith("BLOCK"):
            area["memories"] += width * height
        else:
            area["cells"] += width * height
    core = (x1 - x0) * (y1 - y0)
    return area, core, float(settings["target_utilization"])


def masters_row_height(masters):
    heights = {round(master["size"][1], 3) for master in masters.values() if master["class"].startswith("CORE")
               and not master["class"].startswith("CORE WELLTAP")}
    if len(heights) != 1:
        heights = {round(masters["TAPCELL_ASAP7_75t_R"]["size"][1], 3)}
    return heights.pop()


def pin_rules(level, stage):
    """The floorplan check's pin items (sides, order, layers, centre pins) on the level's layout."""
    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"] + level_lefs(level)
    command = [sys.executable, "flow/check_floorplan.py", "--only", "pins", "--level", level,
               "--def", str(layout(level, stage)), "--settings", f"flow/{level}.cfg"] + \
              [item for lef in lefs for item in ("--lef", str(lef))]
    result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_SECONDS)
    items = [re.match(r"(pass|FAIL)\s+(\S+(?: \S+)*)\s{2,}(.*)$", line) for line in result.stdout.splitlines()
             if re.match(r"(pass|FAIL)\s", line)]
    if not items or None in items or "pin sides" not in [item.group(2) for item in items] \
            or not result.stdout.rstrip().endswith("failed"):
        raise CheckError(f"the floorplan check gave no pin items for {level}: {result.stderr.strip()[-300:]}")
    if result.returncode != 0 and all(item.group(1) == "pass" for item in items):
        raise CheckError(f"the floorplan check ended with status {result.returncode} for {level}")
    return [(item.group(1) == "pass", item.group(2), item.group(3)) for item in items]


def used_area(area):
    return area["cells"] + area["taps"] + area["memories"] + area["blocks"]


def cell_mix(arguments):
    stage = arguments.stage
    flat = len(arguments.levels) == len(LEVELS)
    lines = [f"Threshold mix, utilization and pin rules: {stage_note(stage, True)}.", ""]
    lines.append(f"{'level':12} {'cells':>7} {'RVT':>6} {'LVT':>6} {'SLVT':>6} {'SLVT %':>7} {'placed %':>8} "
                 f"{'util %':>7} {'target %':>8} {'cells um2':>10} {'taps um2':>9} {'SRAM um2':>9} {'blocks um2':>10} "
                 f"{'fill um2':>9} {'core um2':>9}")
    misses = []
    totals = {"R": 0, "L": 0, "SL": 0}
    contents = {}
    sides = []
    copies = copies_of(stage) if flat else {}
    for level in arguments.levels:
        # a block is built whole before the top places it, so the top at any stage counts the routed blocks
        level_stage = stage if level == TOP or not flat else "final"
        require(netlist(level, level_stage), layout(level, level_stage), *level_lefs(level))
        counts, other = cell_counts(netlist(level, level_stage))
        if other:
            misses.append(f"{level}: {other} instances of unknown cells in {netlist(level, level_stage)}")
        cells = sum(counts.values())
        if not cells:
            raise CheckError(f"no standard cell in {netlist(level, level_stage)}")
        share = counts["SL"] / cells
        for flavour in totals:
            totals[flavour] += counts[flavour] * copies.get(level, 1)
        area, core, target = utilization(level, level_stage)
        used = used_area(area) / core

        # the outline is sized from the placed design, so the target holds there; clock tree, hold and
        # repair cells come on top of it and are reported
        require(layout(level, "place"))
        placed_area, placed_core, _ = utilization(level, "place")
        placed_used = used_area(placed_area) / placed_core
        contents[level] = {"placed": placed_area, "placed_core": placed_core, "routed": area, "core": core,
                           "target": target}
        lines.append(f"{level:12} {cells:7d} {counts['R']:6d} {counts['L']:6d} {counts['SL']:6d} {100 * share:7.1f} "
                     f"{100 * placed_used:8.1f} {100 * used:7.1f} {100 * target:8.0f} {area['cells']:10.1f} "
                     f"{area['taps']:9.1f} {area['memories']:9.1f} {area['blocks']:10.1f} {area['fill']:9.1f} "
                     f"{core:9.1f}")
        if not flat and share > SLVT_LIMIT:
            misses.append(f"{level}: SLVT {100 * share:.1f}% of cells, over {100 * SLVT_LIMIT:.0f}%")
        if level != TOP and not target - 0.10 <= placed_used <= target + 0.01:
            misses.append(f"{level}: placed utilization {100 * placed_used:.1f}%, outside {100 * target - 10:.0f} to "
                          f"{100 * target + 1:.0f}%")
        for passed, item, detail in pin_rules(level, level_stage):
            sides.append(f"{level:12} {item} {'pass' if passed else 'FAIL'}: {detail}")
            if not passed:
                misses.append(f"{level}: {item}: {detail}")

    # flat: every standard cell, tap and memory of every level and copy over the top's core
    if flat:
        cells = sum(totals.values())
        share = totals["SL"] / cells
        figures = {}
        for kind, core_key in (("placed", "placed_core"), ("routed", "core")):
            top = contents[TOP][kind]
            area = {name: top[name] for name in ("cells", "taps", "memories")}
            for block, count in copies.items():
                for name in area:
                    area[name] += count * contents[block][kind][name]
            figures[kind] = (area, sum(area.values()) / contents[TOP][core_key])
        area = figures["routed"][0]
        target = contents[TOP]["target"]
        lines.append(f"{'flat':12} {cells:7d} {totals['R']:6d} {totals['L']:6d} {totals['SL']:6d} {100 * share:7.1f} "
                     f"{100 * figures['placed'][1]:8.1f} {100 * figures['routed'][1]:7.1f} {100 * target:8.0f} "
                     f"{area['cells']:10.1f} {area['taps']:9.1f} {area['memories']:9.1f} {'':>10} {'':>9} "
                     f"{contents[TOP]['core']:9.1f}")
        lines.append("flat copies: " + ", ".join(f"{count} x {block}" for block, count in copies.items()))
        if share > SLVT_LIMIT:
            misses.append(f"flat: SLVT {100 * share:.1f}% of cells, over {100 * SLVT_LIMIT:.0f}%")
        used = figures["placed"][1]
        if not target - 0.10 <= used <= target + 0.01:
            misses.append(f"flat: placed utilization {100 * used:.1f}%, outside {100 * target - 10:.0f} to "
                          f"{100 * target + 1:.0f}%")
    lines += ["", f"SLVT at most {100 * SLVT_LIMIT:.0f}% of the standard cells of all levels counted flat, every copy "
              "of a block included (a level alone is judged only when checked alone). Utilization counts cells, "
              "taps, memories and, at a level, the blocks' outlines over the core rows, fill and decap aside; flat, "
              "it counts every cell, tap and memory of all levels over the top's core rows. The placed layouts, "
              "from which the outlines are sized, are held with at most one point over and ten under to each "
              "block's own target, and flat to the top's target; the top's own figure, which counts the blocks' "
              "outlines, and the routed figures (util) are reported.", ""]
    lines += sides
    lines.append("")
    lines += [f"miss: {miss}" for miss in misses]
    return finish(report_name("cell_mix", arguments), lines, bool(misses), stage)


def report_name(name, arguments):
    if len(arguments.levels) == len(LEVELS):
        return name
    return f"{name}_{arguments.levels[0]}"


def finish(name, lines, failed, stage):
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"{name}: {verdict} ({stage})")
    OUT.mkdir(parents=True, exist_ok=True)
    report = OUT / f"{name}.rpt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("flat-timing", "lane-skew", "clock-tree", "cell-mix"))
    parser.add_argument("--stage", choices=("final", "place"), default="final")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--pending", default="scripts/flat_timing.pending")
    parser.add_argument("--reuse", action="store_true", help="report from the last sessions' records where their "
                        "inputs are unchanged")
    parser.add_argument("--level", choices=LEVELS, help="one level of clock-tree or cell-mix")
    arguments = parser.parse_args()
    arguments.levels = (arguments.level,) if arguments.level else LEVELS
    global REUSE
    REUSE = arguments.reuse
    checks = {"flat-timing": flat_timing, "lane-skew": lane_skew, "clock-tree": clock_tree, "cell-mix": cell_mix}
    try:
        return checks[arguments.check](arguments)
    except Exception as error:
        name = report_name(arguments.check.replace("-", "_"), arguments)
        return finish(name, [f"{arguments.check} could not run: {error}"], True, arguments.stage)


if __name__ == "__main__":
    sys.exit(main())
