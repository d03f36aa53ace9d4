#!/usr/bin/env python3
"""Writes the pin order of the slice and of its receivers, as the top sees them, from the routed DEFs."""
import argparse
import csv
import io
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, side_of  # noqa: E402

EDGES = ("west", "north", "east", "south")

TOP_INTERFACES = [
    (r"rx_(clk|rst_n|data|frame)(\d)", lambda found: f"link {found.group(2)}"),
    (r"cr_return\[(\d)\]", lambda found: f"credit {found.group(1)}"),
    (r"core_(clk|rst_n)$", lambda found: "core"),
    (r"timebase\[", lambda found: "timebase"),
    (r"ring_", lambda found: "ring"),
    (r"out_", lambda found: "framer"),
    (r"(scan_|test_mode)", lambda found: "test"),
]
PARTITION_INTERFACES = [
    (r"rx_", lambda found: "lanes"),
    (r"(beat_|link_reset)", lambda found: "beat"),
    (r"(frame|crc)_error", lambda found: "events"),
    (r"core_(clk|rst_n)$", lambda found: "core"),
    (r"(scan_|test_mode)", lambda found: "test"),
]

# a mirrored or turned instance moves its pins to other edges
ORIENT_EDGES = {
    "N": {},
    "FN": {"west": "east", "east": "west"},
    "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
    "FS": {"north": "south", "south": "north"},
}


def interface(name, table):
    for pattern, label in table:
        found = re.match(pattern, name)
        if found:
            return label(found)
    raise SystemExit(f"pin_order: no interface for {name}")


def ordered(pins):
    """Rows of (edge, order, name, x, y, layer), each edge counted from its south or west end."""
    rows = []
    for edge in EDGES:
        along = 0 if edge in ("north", "south") else 1
        chosen = sorted((pin for pin in pins if pin[0] == edge), key=lambda pin: pin[2][along])
        rows += [(edge, index + 1, name, x, y, layer) for index, (_, name, (x, y), layer) in enumerate(chosen)]
    return rows


def top_pins(design):
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    pins = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            raise SystemExit(f"pin_order: {name} is not placed")
        location = tuple(value / dbu for value in pin["location"])
        pins.append((side_of(location, die), name, location, pin["layer"]))
    return pins


def instance_pins(design, partition, instance):
    """The partition's pins moved to the instance's place in the top."""
    component = design["components"][instance]
    orient = component["orient"]
    if orient not in ORIENT_EDGES:
        raise SystemExit(f"pin_order: {instance} is turned {orient}")
    dbu = design["dbu"]
    x0, y0 = (value / dbu for value in component["origin"])
    width, height = (partition["die"][2] - partition["die"][0]) / partition["dbu"], \
                    (partition["die"][3] - partition["die"][1]) / partition["dbu"]
    pins = []
    for edge, name, (x, y), layer in top_pins(partition):
        if orient in ("FN", "S"):
            x = width - x
        if orient in ("S", "FS"):
            y = height - y
        pins.append((ORIENT_EDGES[orient].get(edge, edge), name, (x0 + x, y0 + y), layer))
    return pins


def table_text(header, rows):
    stream = io.StringIO()
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)
    return stream.getvalue()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--partition-def", required=True, help="routed DEF of the receiver")
    parser.add_argument("--partition", default="ers_link_rx")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    partition = read_def(arguments.partition_def)
    instances = sorted(name for name, component in design["components"].items()
                       if component["master"] == arguments.partition)
    if not instances:
        raise SystemExit(f"pin_order: no instance of {arguments.partition} in {arguments.def_file}")

    top_rows = [(edge, order, name, interface(name, TOP_INTERFACES), f"{x:.3f}", f"{y:.3f}", layer)
                for edge, order, name, x, y, layer in ordered(top_pins(design))]
    instance_rows = []
    for instance in instances:
        for edge, order, name, x, y, layer in ordered(instance_pins(design, partition, instance)):
            instance_rows.append((instance, edge, order, name, interface(name, PARTITION_INTERFACES),
                                  f"{x:.3f}", f"{y:.3f}", layer))

    source = f"{arguments.def_file} and {arguments.partition_def}"
    header = ["level", "instance", "edge", "order", "pin", "interface", "x_um", "y_um", "layer"]
    rows = [["ers_slice", "", *row] for row in top_rows] + \
           [[arguments.partition, *row] for row in instance_rows]
    Path(arguments.csv).write_text(f"# generated by flow/pin_order.py from {source}\n" + table_text(header, rows))

    dbu = design["dbu"]
    die_width, die_height = design["die"][2] / dbu, design["die"][3] / dbu
    summary = []
    for edge in EDGES:
        chosen = [row for row in top_rows if row[0] == edge]
        if chosen:
            summary.append((edge, chosen[0][6], len(chosen), chosen[0][2], chosen[-1][2]))
    lines = [
        f".. generated by flow/pin_order.py from {source}; make pin-order writes it again",
        "",
        "Pin order",
        "=========",
        "",
        *textwrap.wrap(
            f"The slice is {die_width:.2f} um wide and {die_height:.2f} um high, with its origin at the south-west "
            "corner of the die. Each edge is counted from its south end (west and east edges) or its west end "
            "(north and south edges), and a pin's coordinates are the centre of its shape. The same table, for "
            "tools, is ``doc/pin_order.csv``.", 110),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - edge",
        "     - layer",
        "     - pins",
        "     - first",
        "     - last",
    ]
    for edge, layer, count, first, last in summary:
        lines += [f"   * - {edge}", f"     - {layer}", f"     - {count}", f"     - ``{first}``", f"     - ``{last}``"]
    lines += ["", "Ports of the slice", "------------------", "", ".. csv-table::",
              "   :header: edge, order, port, interface, x (um), y (um), layer", "   :widths: 10 8 24 14 14 14 10", ""]
    lines += ["   " + line for line in table_text(["x"], top_rows).splitlines()[1:]]
    lines += ["", "Receiver pins in the slice", "--------------------------", "",
              *textwrap.wrap(f"Each of {', '.join(instances)} is placed as {arguments.partition}, and its pins are "
                             "given here in the slice's coordinates and edges.", 110), "", ".. csv-table::",
              "   :header: instance, edge, order, pin, interface, x (um), y (um), layer",
              "   :widths: 10 8 8 20 10 14 14 10", ""]
    lines += ["   " + line for line in table_text(["x"], instance_rows).splitlines()[1:]]
    Path(arguments.rst).write_text("\n".join(lines) + "\n")
    print(f"pin order: {len(top_rows)} ports of the slice and {len(instance_rows)} pins of {len(instances)} "
          f"receivers from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
