#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

start = time.time()


def fail(message):
    print(f"gds: error: {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"gds: {message} ({time.time() - start:.1f} s)", flush=True)


parser = argparse.ArgumentParser(description="Merge a routed DEF with the cells' GDS into one GDS.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and block LEFs")
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology (layer map)")
parser.add_argument("--gds", action="append", required=True, help="cell and block layouts")
parser.add_argument("--blackbox", action="append", default=[], help="master streamed as an empty cell")
parser.add_argument("--out", required=True, help="GDS to write")
args = parser.parse_args()

# inputs
for path in [args.def_file, args.lyt, *args.lef, *args.gds]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    if os.path.getsize(path) == 0:
        fail(f"empty input {path}")


# def sections
def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


with open(args.def_file) as handle:
    def_text = handle.read()
design_match = re.search(r"^DESIGN\s+(\S+)\s*;", def_text, re.M)
units_match = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", def_text, re.M)
die_match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text, re.M)
if not (design_match and units_match and die_match):
    fail(f"{args.def_file} has no DESIGN, UNITS or rectangular DIEAREA")
design = design_match.group(1)
def_units = int(units_match.group(1))
die_area = [int(value) for value in die_match.groups()]

components = []
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", def_section(def_text, "COMPONENTS"), re.S | re.M):
    placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
    if not placed:
        fail(f"component {match.group(1)} is not placed")
    components.append((match.group(2), int(placed.group(1)), int(placed.group(2)), placed.group(3)))
if not components:
    fail(f"{args.def_file} has no components")
masters = collections.Counter(master for master, *_ in components)

pin_names = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", def_section(def_text, "PINS"), re.M))

# wire segments by layer, and via placements with arrays counted by their size
point = r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)"
def_wires = collections.Counter()
def_vias = 0
for section in ("NETS", "SPECIALNETS"):
    body = def_section(def_text, section)
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", body)[1:]:
        piece = piece.split(";")[0]
        layer = piece.split(None, 1)[0]
        segments = len(re.findall(point, piece)) - 1 - piece.count("VIRTUAL")
        def_wires[layer] += max(segments, 0) + len(re.findall(r"\bRECT\s*\(", piece))
        for match in re.finditer(r"\)\s+([^\s()+;*]+)(?:\s+(?:N|S|E|W|FN|FS|FE|FW))?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", piece):
            if match.group(1) in ("NEW", "MASK", "RECT", "VIRTUAL", "STEP") or match.group(1).isdigit():
                continue
            def_vias += int(match.group(2) or 1) * int(match.group(3) or 1)
    for match in re.finditer(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", body):
        def_wires[match.group(1)] += 1
    for match in re.finditer(r"\+\s+VIA\s+\S+\s+(?:\S+\s+)?((?:" + point + r"\s*)+)", body):
        def_vias += match.group(1).count("(")
del def_text


# lef macros and cut layers
macro_size = {}
cut_layers = []
routing_layers = []
for path in args.lef:
    with open(path) as handle:
        lef_text = handle.read()
    cut_layers += re.findall(r"^LAYER\s+(\S+)\s+TYPE\s+CUT\s*;", lef_text, re.M)
    routing_layers += re.findall(r"^LAYER\s+(\S+)\s+TYPE\s+ROUTING\s*;", lef_text, re.M)
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", lef_text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
        foreign = re.search(r"^\s*FOREIGN\s+\S+\s+(\S+)\s+(\S+)", body, re.M)
        for offset in (origin, foreign):
            if offset and (float(offset.group(1)) != 0 or float(offset.group(2)) != 0):
                fail(f"macro {match.group(1)} in {path} has an offset ORIGIN or FOREIGN, which the placement check does not follow")
        if not size:
            fail(f"macro {match.group(1)} in {path} has no SIZE")
        macro_size[match.group(1)] = (float(size.group(1)), float(size.group(2)))
if not cut_layers:
    fail(f"no cut layer in {args.lef[0]}")
unknown = sorted(set(masters) - set(macro_size))
if unknown:
    fail(f"masters without a LEF macro: {' '.join(unknown)}")


# cell layouts
library = db.Layout()
source_of = {}
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    if layout.cells() == 0:
        fail(f"{path} holds no cell")
    for cell in layout.each_cell():
        if cell.name in source_of:
            # a cell in two files must be the same layout, or the merge would keep only the first
            other = library.cell(cell.name)
            same = other.bbox() == cell.bbox() and sum(1 for _ in other.each_inst()) == sum(1 for _ in cell.each_inst())
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                other_index = library.find_layer(info)
                count = cell.shapes(index).size()
                if (other_index is None and count) or (other_index is not None and other.shapes(other_index).size() != count):
                    same = False
            if not same:
                fail(f"cell {cell.name} differs between {source_of[cell.name]} and {path}")
        else:
            source_of[cell.name] = path
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    library.read(path, options)
    if abs(library.dbu - layout.dbu) > 1e-12:
        fail(f"{path} has a database unit of {layout.dbu}, the other layouts {library.dbu}")
note(f"{len(args.gds)} layouts read, {library.cells()} cells")

blackboxes = sorted(set(args.blackbox) & set(masters))
missing = sorted(set(masters) - set(source_of) - set(args.blackbox))
if missing:
    fail(f"cells without a layout: {' '.join(missing)}")
if blackboxes:
    note(f"streamed as empty cells: {' '.join(f'{name} ({masters[name]})' for name in blackboxes)}")


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


# def reading
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 2
config.macro_layouts = [library]
config.via_cellname_prefix = f"{design}_"
options.lefdef_config = config

merged = db.Layout()
merged.read(args.def_file, options)
note(f"{args.def_file} read, {merged.cells()} cells")

tops = merged.top_cells()
if len(tops) != 1 or tops[0].name != design:
    fail(f"expected one top cell {design}, found {' '.join(cell.name for cell in tops)}")
top = tops[0]
renamed = [cell.name for cell in merged.each_cell() if "$" in cell.name]
if renamed:
    fail(f"cells renamed on a name clash: {' '.join(renamed[:10])}")

# each master the library's layout, black boxes empty
for name in masters:
    cell = merged.cell(name)
    if cell is None:
        fail(f"master {name} missing from the merged layout")
    if name in blackboxes:
        if not cell.is_empty():
            fail(f"black box {name} holds shapes")
        continue
    reference = library.cell(name)
    if (cell.bbox() != reference.bbox() or cell.child_instances() != reference.child_instances()
            or shape_count(merged, cell) != shape_count(library, reference)):
        fail(f"cell {name} is not the layout of {source_of[name]}")
if top.is_empty():
    fail("the merged layout is empty")

# a block's die against its abstract, since the DEF places it by the LEF's size
outline_info = options.lefdef_config.layer_map.mapping(
    options.lefdef_config.layer_map.logical(db.LayerInfo(options.lefdef_config.cell_outline_layer)))
outline_index = library.find_layer(outline_info.layer, outline_info.datatype)
for name in masters:
    if name in blackboxes or outline_index is None:
        continue
    width, height = macro_size[name]
    for shape in library.cell(name).shapes(outline_index).each():
        if shape.bbox() != db.Box(0, 0, round(width / library.dbu), round(height / library.dbu)):
            fail(f"the outline of {name} in {source_of[name]} is {shape.bbox().to_dtype(library.dbu)}, its LEF gives {width} by {height}")


# output
partial = args.out + ".part"
merged.write(partial, technology.save_layout_options)
del merged
note(f"{partial} written")


# read back
result = db.Layout()
result.read(partial)
tops = result.top_cells()
if len(tops) != 1 or tops[0].name != design:
    fail(f"read back: expected one top cell {design}")
top = tops[0]
scale = 1.0 / (def_units * result.dbu)

placed = collections.defaultdict(list)
for instance in top.each_inst():
    array = instance.cell_inst
    name = result.cell(array.cell_index).name
    for a in range(array.na if array.is_regular_array() else 1):
        for b in range(array.nb if array.is_regular_array() else 1):
            trans = array.trans
            if array.is_regular_array():
                trans = db.Trans(trans.angle, trans.is_mirror(), trans.disp + array.a * a + array.b * b)
            placed[name].append((trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror()))

orientation = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
               "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
expected = collections.defaultdict(list)
for master, x, y, orient in components:
    rot, mirror = orientation[orient]
    width, height = macro_size[master]
    outline = db.Trans(rot, mirror, 0, 0) * db.Box(0, 0, round(width / result.dbu), round(height / result.dbu))
    expected[master].append((round(x * scale) - outline.left, round(y * scale) - outline.bottom, rot, mirror))

errors = []
for name in sorted(masters):
    if len(placed[name]) != masters[name]:
        errors.append(f"{name}: {len(placed[name])} instances, the DEF has {masters[name]}")
    else:
        lost = collections.Counter(expected[name]) - collections.Counter(placed[name])
        if lost:
            x, y, rot, mirror = next(iter(lost))
            errors.append(f"{name}: {sum(lost.values())} instances not at the DEF's places, "
                          f"such as ({x * result.dbu:.3f}, {y * result.dbu:.3f}) rotation {rot * 90} mirror {mirror}, "
                          f"where the GDS has {placed[name][0]}")
extra = sorted(name for name in placed if name not in masters and not name.startswith(f"{design}_"))
if extra:
    errors.append(f"instances of cells that the DEF does not place: {' '.join(extra)}")

# routing: wires in the top cell, vias as via cells, cuts outside the cells' layouts
layer_index = {}
for index in result.layer_indexes():
    info = result.get_info(index)
    layer_index[(info.layer, info.datatype)] = index
layer_map = options.lefdef_config.layer_map


def gds_layer(name):
    logical = layer_map.logical(db.LayerInfo(name))
    if logical < 0:
        return None
    mapped = layer_map.mapping(logical)
    return layer_index.get((mapped.layer, mapped.datatype))


for layer_name in sorted(set(def_wires) | set(routing_layers)):
    if layer_map.logical(db.LayerInfo(layer_name)) < 0 and def_wires[layer_name]:
        errors.append(f"{layer_name} holds wires in the DEF and is not in the layer map of {args.lyt}")
    index = gds_layer(layer_name)
    count = top.shapes(index).size() if index is not None else 0
    if count != def_wires[layer_name]:
        errors.append(f"{layer_name}: {count} wire shapes, the DEF has {def_wires[layer_name]}")

via_instances = sum(len(places) for name, places in placed.items() if name.startswith(f"{design}_"))
if via_instances != def_vias:
    errors.append(f"{via_instances} vias, the DEF has {def_vias}")

cell_masters = [result.cell(name).cell_index() for name in masters]
cut_shapes = collections.Counter()
for layer_name in cut_layers:
    index = gds_layer(layer_name)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(cell_masters)
    while not shapes.at_end():
        cut_shapes[layer_name] += 1
        shapes.next()
if def_vias and sum(cut_shapes.values()) == 0:
    errors.append(f"the DEF has {def_vias} vias and the GDS no cut")

# pins and die
outline = gds_layer(options.lefdef_config.cell_outline_layer)
die = db.Box(*[round(value * scale) for value in die_area])
if outline is None or die not in [shape.bbox() for shape in top.shapes(outline).each()]:
    errors.append(f"no die outline on {options.lefdef_config.cell_outline_layer}")

label_texts = set()
pin_shapes = 0
for layer_name in routing_layers:
    index = gds_layer(layer_name + options.lefdef_config.labels_suffix)
    if index is not None:
        label_texts.update(shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts))
    index = gds_layer(layer_name + options.lefdef_config.pins_suffix)
    if index is not None:
        pin_shapes += top.shapes(index).size()
unlabelled = sorted(pin_names - label_texts)
if unlabelled:
    errors.append(f"{len(unlabelled)} pins without a label: {' '.join(unlabelled[:10])}")
if pin_shapes < len(pin_names):
    errors.append(f"{pin_shapes} pin shapes for {len(pin_names)} pins")

if errors:
    os.remove(partial)
    fail("read back: " + "; ".join(errors))
os.replace(partial, args.out)
note(f"{args.out}: {len(components)} instances of {len(masters)} cells, "
     f"{sum(cut_shapes.values())} via cuts ({' '.join(f'{k} {v}' for k, v in sorted(cut_shapes.items()))}), "
     f"{sum(def_wires.values())} wire shapes, {def_vias} vias, {len(pin_names)} pins")
