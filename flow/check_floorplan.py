#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""
import argparse
import bisect
import math
import re
import subprocess
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PITCHES = {}


def read_settings(path):
    """The level's settings file is Tcl: let tclsh evaluate it and print each variable."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive auto_path"
        " tcl_library tcl_patchLevel tcl_version tcl_pkgPath tcl_platform errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    script = f"foreach item {{{text}}} {{ puts [string map {{\\n {{ }}}} $item] }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.splitlines()


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) > 1:
                layer = words[1]
            elif layer and words[0] == "PITCH":
                PITCHES[layer] = float(words[1])
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT" and pin not in masters[name]["pins"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                masters[name]["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = list(map(float, re.findall(r"-?\d+", stripped)))
            design["die"] = numbers[:4]
        elif stripped.startswith("ROW "):
            words = stripped.split()
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("- "):
        return
    words = text.split()
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        design["components"][name] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (float(place.group(2)), float(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", text)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        net = re.search(r"\+ NET (\S+)", text)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (float(place.group(2)), float(place.group(3))) if place else None,
            "net": net.group(1).replace("\\", "") if net else None,
            "special": "+ SPECIAL" in text,
        }
    elif section == "NETS":
        design["nets"][name] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)
        ]
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", text))


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:22} {detail}")
        if not passed:
            self.failures += 1


def layer_index(layer):
    return LAYER_ORDER.index(layer)


def side_of(location, die):
    x, y = location
    die_x0, die_y0, die_x1, die_y1 = die
    return min((abs(x - die_x0), "west"), (abs(x - die_x1), "east"),
               (abs(y - die_y0), "south"), (abs(y - die_y1), "north"))[1]


def expand(pattern):
    """name[a:b] stands for its bits from a to b, in that order."""
    found = re.match(r"^(.*)\[(\d+):(\d+)\]$", pattern)
    if not found:
        return [pattern]
    base, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def check_pins(design, settings, report, masters):
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    place = {name: tuple(value / dbu for value in pin["location"]) for name, pin in signal_pins.items()}

    # pins on their edges, signal pins no higher than the signal layers
    sides = {}
    for group in tcl_list(settings["pin_groups"]):
        fields = tcl_list(group)
        edge, layer, patterns = fields[0], fields[1], tcl_list(fields[4])
        for pattern in patterns:
            regex = "^" + re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]").replace(r"\?", ".") + "$"
            if pattern == "*":
                regex = ".*"
            sides.setdefault(regex, edge)
    top_signal = settings["signal_layers"].split("-")[1]
    wrong_side = []
    too_high = []
    unruled = []
    for name, pin in signal_pins.items():
        side = side_of(place[name], die)
        expected = [edge for regex, edge in sides.items() if re.match(regex, name) and regex != ".*"] \
            or [edge for regex, edge in sides.items() if regex == ".*"]
        if not expected:
            unruled.append(name)
        elif side != expected[0]:
            wrong_side.append(f"{name} on {side}, not {expected[0]}")
        if layer_index(pin["layer"]) > layer_index(top_signal):
            too_high.append(name)
    report.item("pin sides", not wrong_side and not unruled,
                f"{len(design['pins'])} pins" + (f"; {wrong_side[0]}" if wrong_side else "")
                + (f"; no rule for {unruled[0]}" if unruled else ""))

    # the output word's pins in bit order from the south
    out_data = sorted((int(found.group(1)), pin["location"][1])
                      for name, pin in design["pins"].items()
                      for found in [re.match(r"out_data\[(\d+)\]$", name)] if found)
    if out_data:
        ys = [y for bit, y in out_data]
        report.item("output order", ys == sorted(ys) and len(set(ys)) == len(ys),
                    f"{len(out_data)} out_data pins, bit 0 at {ys[0] / dbu:.1f} um, bit {out_data[-1][0]} at {ys[-1] / dbu:.1f} um")

    if "pin_order" in settings:
        # pin order: each edge's pins from its south or west end exactly as listed, on the edge's layer
        order_faults = []
        layer_faults = []
        listed = set()
        counts = []
        for rule in tcl_list(settings["pin_order"]):
            edge, layer, patterns = tcl_list(rule)
            expected = [name for pattern in tcl_list(patterns) for name in expand(pattern)]
            listed.update(expected)
            along = 0 if edge in ("north", "south") else 1
            found = sorted((place[name][along], name) for name in signal_pins if side_of(place[name], die) == edge)
            names = [name for position, name in found]
            counts.append(f"{edge} {len(names)}")
            missing = [name for name in expected if name not in signal_pins]
            if missing:
                order_faults.append(f"{edge}: no pin {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
            for index, (seen, wanted) in enumerate(zip(names, expected)):
                if seen != wanted:
                    order_faults.append(f"{edge}: pin {index + 1} from the {'west' if along == 0 else 'south'} end "
                                        f"is {seen}, the order has {wanted}")
                    break
            else:
                if len(names) != len(expected):
                    extra = names[len(expected):] or expected[len(names):]
                    order_faults.append(f"{edge}: {len(names)} pins against {len(expected)} in the order, such as {extra[0]}")
            positions = [position for position, name in found]
            if len(set(positions)) != len(positions):
                order_faults.append(f"{edge}: two pins share one position")
            layer_faults += [f"{name} on {signal_pins[name]['layer']}, not {layer}" for name in expected
                             if name in signal_pins and signal_pins[name]["layer"] != layer]
        unlisted = sorted(set(signal_pins) - listed)
        if unlisted:
            order_faults.append(f"{unlisted[0]} is in no edge's order" + (f", nor {len(unlisted) - 1} more" if len(unlisted) > 1 else ""))
        report.item("pin order", not order_faults,
                    f"{', '.join(counts)} pins in the settings' order" + (f"; {order_faults[0]}" if order_faults else ""))
        report.item("pin layers", not layer_faults,
                    f"{len(listed)} pins on their edge's layer" + (f"; {layer_faults[0]}" if layer_faults else ""))

    # a pin at the middle of its edge, within one track of its layer
    for rule in tcl_list(settings.get("centre_pins", "")):
        edge, name = tcl_list(rule)
        pin = signal_pins.get(name)
        if pin is None:
            report.item("centre pin", False, f"no pin {name}")
            continue
        along = 0 if edge in ("north", "south") else 1
        middle = (die[along] + die[along + 2]) / 2
        offset = place[name][along] - middle
        pitch = PITCHES.get(pin["layer"])
        if pitch is None:
            report.item("centre pin", False, f"{name}: no pitch for {pin['layer']} in the LEFs")
            continue
        side = side_of(place[name], die)
        report.item("centre pin", side == edge and abs(offset) <= pitch,
                    f"{name} on {side}, {offset:+.3f} um from the middle of the {edge} edge, within {pitch} um")
    # a pin above the gap between two blocks, which the layout reads from the placed components
    for rule in tcl_list(settings.get("channel_pins", "")):
        edge, name, blocks = tcl_list(rule)
        west, east = tcl_list(blocks)
        pin = signal_pins.get(name)
        if pin is None or west not in design["components"] or east not in design["components"]:
            report.item("channel pin", False, f"no pin {name} or no block {west} or {east}")
            continue
        west_master = design["components"][west]["master"]
        if west_master not in masters:
            report.item("channel pin", False, f"{name}: no LEF gives the width of {west_master}")
            continue
        gap_x0 = design["components"][west]["origin"][0] / dbu + masters[west_master]["size"][0]
        gap_x1 = design["components"][east]["origin"][0] / dbu
        x = place[name][0]
        report.item("channel pin", side_of(place[name], die) == edge and gap_x0 < x < gap_x1,
                    f"{name} on the {side_of(place[name], die)} edge at {x:.2f} um, the gap from {gap_x0:.2f} to {gap_x1:.2f} um")
    return too_high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[], help="a hardened block's timing view")
    parser.add_argument("--only", choices=("pins",), help="the pin rules alone, as on a routed layout")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lefs(arguments.lef)
    block_areas = {}
    for path in arguments.lib:
        text = open(path).read()
        for cell, area in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text):
            block_areas[cell] = float(area)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    report = Report()

    if arguments.only == "pins":
        check_pins(design, settings, report, masters)
        print(f"{report.failures} failed")
        return 1 if report.failures else 0

    # outline
    rows = design["rows"]
    if not rows:
        sys.exit("check: the layout has no rows")
    row_height = 0.27
    # the core is the die less its margin; rows cut around macros need not reach its edges
    margin = float(settings["die_margin"])
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    core_x0, core_y0, core_x1, core_y1 = die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin
    core_w = core_x1 - core_x0
    core_h = core_y1 - core_y0
    core_area = core_w * core_h
    if "aspect_ratio" in settings:
        ratio = float(settings["aspect_ratio"])
        report.item("aspect ratio", abs(core_w / core_h - ratio) <= 0.02 * ratio,
                    f"core {core_w:.2f} x {core_h:.2f} um, {core_w / core_h:.3f} against {ratio}")

    # utilization: cells, taps and macros over the core, a hardened block counted flat by the area of its
    # timing view (its own cells and memories); in a block around a stack of memories, the cells over the rows
    hard_blocks = set(tcl_list(settings.get("hard_blocks", "")))
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"check: no LEF for {component['master']}")
        width, height = master["size"]
        if component["status"] == "UNPLACED":
            unplaced.append(name)
        if component["master"] in hard_blocks:
            if component["master"] not in block_areas:
                sys.exit(f"check: no timing view gives the area of {component['master']}")
            macro_area += block_areas[component["master"]]
        elif master["class"].startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    target = float(settings["target_utilization"])
    report.item("placed", not unplaced, f"{len(unplaced)} unplaced instances")
    if "stack_macros" in settings:
        row_area = sum(count * step for x, y, count, step in rows) / dbu * row_height
        utilization = cell_area / row_area
        report.item("utilization", target - 0.10 <= utilization <= target + 0.05,
                    f"{100 * utilization:.1f}% of the rows placed, target {100 * target:.0f}% once the tree and repairs are in")
    else:
        utilization = (cell_area + macro_area) / core_area
        report.item("utilization", target - 0.10 <= utilization <= target + 0.01,
                    f"{100 * utilization:.1f}% placed{' counted flat' if hard_blocks else ''}, "
                    f"target {100 * target:.0f}% once the tree and repairs are in")

    # keep-outs around macros
    halo = float(settings["macro_halo"]) if "macro_halo" in settings else \
        min(float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))
    boxes = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        x, y = (value / dbu for value in component["origin"])
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height, component)
    intruders = []
    cells = sorted(
        ((component["origin"][0] / dbu, component["origin"][1] / dbu, name, component)
         for name, component in design["components"].items()
         if not masters[component["master"]]["class"].startswith("BLOCK") and component["origin"]),
        key=lambda entry: entry[0])
    xs = [entry[0] for entry in cells]
    for macro, (x0, y0, x1, y1, _) in boxes.items():
        start = bisect.bisect_left(xs, x0 - halo - 3.0)
        stop = bisect.bisect_right(xs, x1 + halo)
        for x, y, name, component in cells[start:stop]:
            width, height = masters[component["master"]]["size"]
            if "TAPCELL" in component["master"]:
                continue
            if x < x1 + halo and x + width > x0 - halo and y < y1 + halo and y + height > y0 - halo:
                intruders.append((name, macro))
    report.item("keep-outs", not intruders,
                f"{len(intruders)} cells within {halo} um of a macro"
                + (f", such as {intruders[0][0]} at {intruders[0][1]}" if intruders else ""))

    # memories: the pin edge, the west one as drawn, faces a channel free of other macros and inside the core
    pin_edge = {"N": "west", "FS": "west", "FN": "east", "S": "east", "E": "north", "W": "south"}
    least_channel = 0.9 * float(settings.get("macro_gap" if "stack_macros" in settings else "table_channel", "0"))
    blocked = []
    for name, (x0, y0, x1, y1, component) in boxes.items():
        if not component["master"].startswith("fakeram"):
            continue
        edge = pin_edge.get(component["orient"])
        front = {"west": (x0 - least_channel, y0, x0, y1), "east": (x1, y0, x1 + least_channel, y1),
                 "south": (x0, y0 - least_channel, x1, y0), "north": (x0, y1, x1, y1 + least_channel)}.get(edge)
        if front is None:
            blocked.append(f"{name} turned {component['orient']}")
            continue
        fx0, fy0, fx1, fy1 = front
        if fx0 < core_x0 - 0.01 or fx1 > core_x1 + 0.01 or fy0 < core_y0 - 0.01 or fy1 > core_y1 + 0.01:
            blocked.append(f"{name} faces the core edge")
        for other, (ox0, oy0, ox1, oy1, _) in boxes.items():
            if other != name and ox0 < fx1 and ox1 > fx0 and oy0 < fy1 and oy1 > fy0:
                blocked.append(f"{name} faces {other}")
    memories = sum(1 for box in boxes.values() if box[4]["master"].startswith("fakeram"))

    # macros legal: fixed, inside the core, on the manufacturing grid, apart from each other
    grid = float(settings.get("manufacturing_grid", "0.001"))
    illegal = []
    for name, (x0, y0, x1, y1, component) in boxes.items():
        if component["status"] not in ("FIXED", "FIRM"):
            illegal.append(f"{name} is {component['status']}")
        if x0 < core_x0 - 0.001 or y0 < core_y0 - 0.001 or x1 > core_x1 + 0.001 or y1 > core_y1 + 0.001:
            illegal.append(f"{name} leaves the core")
        for value in (x0, y0):
            if abs(value / grid - round(value / grid)) > 1e-6:
                illegal.append(f"{name} off the {grid} um grid")
        for other, (ox0, oy0, ox1, oy1, _) in boxes.items():
            if other > name and ox0 < x1 - 0.001 and ox1 > x0 + 0.001 and oy0 < y1 - 0.001 and oy1 > y0 + 0.001:
                illegal.append(f"{name} overlaps {other}")
    report.item("macros legal", not illegal,
                f"{len(boxes)} macros fixed, inside the core, on the grid and apart"
                + (f"; {illegal[0]}" if illegal else ""))
    report.item("macro orientation", not blocked,
                f"{memories} memories, pin edges on channels of {least_channel:.1f} um or more"
                + (f"; {blocked[0]}" if blocked else ""))

    if "link_block_regex" in settings:
        links = sorted((int(re.search(r"(\d+)$", name).group(1)), box)
                       for name, box in boxes.items() if re.search(settings["link_block_regex"], name))
        inset = float(settings["link_inset"])
        misplaced = [f"u_link{index}" for index, box in links
                     if abs(box[0] - core_x0 - inset) > 1.0 or box[4]["orient"] != "N"]
        order = [index for index, box in sorted(links, key=lambda entry: -entry[1][1])]
        report.item("receivers", len(links) == 4 and not misplaced and order == sorted(order),
                    f"{len(links)} receivers {inset} um inside the west edge, north to south {order}"
                    + (f"; {misplaced}" if misplaced else ""))

    # a block's stack of memories: turned with their pin edges toward the block's pin edge, centred on one
    # line, in the settings' order from the logic strip down to the far edge, the gaps as set
    if "stack_macros" in settings:
        found = {}
        for name, box in boxes.items():
            if re.search(settings["desc_macro_regex"], name):
                found["desc"] = box
            else:
                match = re.search(settings["data_macro_regex"], name)
                if match:
                    found[f"payload{match.group(1)}"] = box
        order = tcl_list(settings["stack_macros"])
        faults = []
        if sorted(found) != sorted(order):
            faults.append(f"memories {sorted(found)} against the stack {order}")
        else:
            stack = [found[key] for key in order]
            if any(box[4]["orient"] != settings["stack_orient"] for box in stack):
                faults.append(f"a memory not turned {settings['stack_orient']}")
            centres = [(box[0] + box[2]) / 2 for box in stack]
            if max(centres) - min(centres) > float(settings["pdn_rail_pitch"]):
                faults.append("memories not centred on one line")
            gap = float(settings["macro_gap"])
            for upper, lower in zip(stack, stack[1:]):
                if not gap - 0.05 <= upper[1] - lower[3] <= gap + 0.05:
                    faults.append(f"a gap of {upper[1] - lower[3]:.3f} um in the stack, not {gap}")
            if abs(stack[-1][1] - core_y0) > 0.05:
                faults.append("the stack does not start at the far edge")
        report.item("memory stack", not faults,
                    f"{len(found)} memories from the strip to the far edge" + (f"; {faults[0]}" if faults else ""))

    # bank rows: column c holds bank c south of the spine, as drawn, and bank c + columns north of it,
    # mirrored; both rows flush with the core's edges, the clock channel between two columns
    if "bank_block_regex" in settings:
        banks = {}
        for name, box in boxes.items():
            match = re.search(settings["bank_block_regex"], name)
            if match:
                banks[int(match.group(1))] = box
        columns = len(banks) // 2
        faults = []
        if len(banks) != 8:
            faults.append(f"{len(banks)} banks")
        for bank, (x0, y0, x1, y1, component) in sorted(banks.items()):
            south = bank < columns
            partner = banks.get(bank + columns if south else bank - columns)
            if component["orient"] != ("N" if south else "FS"):
                faults.append(f"bank {bank} turned {component['orient']}")
            if south and abs(y0 - core_y0) > 0.05 or not south and abs(y1 - core_y1) > 0.05:
                faults.append(f"bank {bank} not flush with the core's {'south' if south else 'north'} edge")
            if partner and abs(partner[0] - x0) > 0.01:
                faults.append(f"bank {bank} not in its column")
        xs = sorted({round(box[0], 3) for box in banks.values()})
        width = max(box[2] - box[0] for box in banks.values()) if banks else 0.0
        gaps = [round(right - left - width, 2) for left, right in zip(xs, xs[1:])]
        after = int(settings["clock_channel_after"])
        channel = float(settings["clock_channel_width"])
        if len(gaps) != columns - 1 or abs(gaps[after] - channel) > 0.2 or any(
                abs(gap) > 0.2 for index, gap in enumerate(gaps) if index != after):
            faults.append(f"column gaps {gaps}, the channel of {channel} um after column {after}")
        spine = min(box[1] for box in banks.values() if box[4]["orient"] == "FS") - \
            max(box[3] for box in banks.values() if box[4]["orient"] == "N") if banks else 0.0
        report.item("bank rows", not faults,
                    f"{len(banks)} banks in two rows of {columns}, spine {spine:.2f} um high" + (f"; {faults[0]}" if faults else ""))

    if "table_macro_regex" in settings:
        tables = [box for name, box in boxes.items() if re.search(settings["table_macro_regex"], name)]
        centre = (min(box[1] for box in tables) + max(box[3] for box in tables)) / 2 if tables else math.inf
        middle = (core_y0 + core_y1) / 2
        report.item("table macros", len(tables) == 4 and abs(centre - middle) <= 0.05 * core_h,
                    f"{len(tables)} macros, centred {centre - middle:+.1f} um from the middle of the height")

    too_high = check_pins(design, settings, report, masters)

    # routing layers: signals up to the limit, the grid up to its own top layer
    top_signal = settings["signal_layers"].split("-")[1]
    limit = "M7"
    power_top = settings["pdn_pin_layer"]
    special = sorted(design["special_layers"], key=layer_index)
    report.item("routing layers",
                layer_index(top_signal) <= layer_index(limit) and not too_high
                and special and layer_index(special[-1]) <= layer_index(power_top),
                f"signals {settings['signal_layers']}, clock {settings['clock_layers']}, grid {'-'.join(special[::len(special) - 1])}"
                + (f"; {too_high[0]} above {top_signal}" if too_high else ""))

    # scan: every flop a scan flop, on a chain from its scan input to its scan output
    flops = {name: component for name, component in design["components"].items()
             if re.match(r"(S?DFF|SDF|DFF)", component["master"])}
    plain = [name for name, component in flops.items() if not component["master"].startswith("SDF")]
    connected = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            connected[inst][pin] = net
    open_inputs = [name for name in flops if name not in plain and "SI" not in connected[name]]
    report.item("scan flops", not plain and not open_inputs,
                f"{len(flops)} flops, {len(plain)} without scan, {len(open_inputs)} with an open scan input")

    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin in ("QN", "Y", "Q", "H", "L"):
                drivers[net] = (inst, pin)
    pin_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    chains = tcl_list(settings["scan_chains"])
    broken = []
    for chain in chains:
        scan_in, scan_out = tcl_list(chain)[2:4]
        net = pin_nets.get(scan_out)
        for _ in range(40):
            driver = drivers.get(net)
            if driver is None or driver[1] == "QN":
                break
            net = connected[driver[0]].get("A")
        if driver is None or driver[1] != "QN" or not flops.get(driver[0], {}).get("master", "").startswith("SDF"):
            broken.append(scan_out)
    report.item("scan chains", not broken,
                f"{len(chains)} chains end on a scan flop" + (f"; {broken[0]} does not" if broken else ""))

    # capture flops at their pins: each lane's port drives one port buffer, and the buffer one rising and
    # one falling scan flop and no other cell
    capture = tcl_list(settings.get("capture_ports", ""))
    if capture:
        regexes = ["^" + re.escape(p).replace(r"\[\*\]", r"\[\d+\]") + "$" for p in capture]
        lanes = [name for name in design["pins"] if any(re.match(regex, name) for regex in regexes)]
        wrong = []
        for name in lanes:
            first = [(inst, pin) for inst, pin in design["nets"].get(design["pins"][name]["net"], []) if inst != "PIN"]
            if len(first) != 1 or not design["components"].get(first[0][0], {}).get("master", "").startswith("BUF"):
                wrong.append(f"{name} reaches {', '.join(inst for inst, pin in first) or 'nothing'} and no lone port buffer")
                continue
            loads = [(inst, pin) for inst, pin in design["nets"].get(connected[first[0][0]]["Y"], [])
                     if inst not in ("PIN", first[0][0])]
            edges = sorted(design["components"][inst]["master"][:4] for inst, pin in loads
                           if inst in design["components"] and pin == "D")
            if len(loads) != 2 or edges != ["SDFH", "SDFL"]:
                wrong.append(f"{name}'s buffer reaches {', '.join(inst for inst, pin in loads) or 'nothing'}")
        report.item("capture paths", lanes and not wrong,
                    f"{len(lanes)} lanes, each through one port buffer to one rising and one falling scan flop"
                    + (f"; {wrong[0]}" if wrong else ""))

    # the top's port buffers midway between each lane's pin and its receiver
    facing = tcl_list(settings.get("facing_ports", ""))
    if facing:
        regexes = ["^" + re.escape(p).replace(r"\[\*\]", r"\[\d+\]").replace(r"\?", ".") + "$" for p in facing]
        lanes = []
        for name, pin in design["pins"].items():
            if not any(re.match(regex, name) for regex in regexes):
                continue
            px, py = (value / dbu for value in pin["location"])
            buffers = [inst for inst, p in design["nets"].get(pin["net"], []) if p == "A" and inst != "PIN"]
            if len(buffers) != 1:
                lanes.append((name, None))
                continue
            buffer = design["components"][buffers[0]]
            width, height = masters[buffer["master"]]["size"]
            bx = buffer["origin"][0] / dbu + width / 2
            by = buffer["origin"][1] / dbu + height / 2
            sink = [(inst, p) for inst, p in design["nets"].get(connected[buffers[0]]["Y"], [])
                    if inst in boxes]
            if len(sink) != 1:
                lanes.append((name, None))
                continue
            block, block_pin = sink[0]
            bx0, by0 = boxes[block][0], boxes[block][1]
            rx, ry = masters[design["components"][block]["master"]]["pins"][block_pin]
            first = math.hypot(bx - px, by - py)
            second = math.hypot(bx0 + rx - bx, by0 + ry - by)
            lanes.append((name, (first, second)))
        missing = [name for name, lengths in lanes if lengths is None]
        measured = [lengths for name, lengths in lanes if lengths]
        spreads = [max(values) - min(values) for values in zip(*measured)] if measured else [math.inf] * 2
        report.item("lane buffers", not missing and max(spreads) <= 0.5,
                    (f"{len(measured)} lanes, pin to buffer {min(m[0] for m in measured):.2f} to "
                     f"{max(m[0] for m in measured):.2f} um, buffer to receiver {min(m[1] for m in measured):.2f} "
                     f"to {max(m[1] for m in measured):.2f} um" if measured else "no lane measured")
                    + (f"; {missing[0]} has no single buffer" if missing else ""))

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
