#!/usr/bin/env python3
"""usage: integration_tables.py pins LEF
       integration_tables.py taps LEF SIGNOFF_LEVEL_DIR
       integration_tables.py clocks REPORT_JSON CLOCK_LOG...
       integration_tables.py chains STIL...
       integration_tables.py references SDC...
"""

import csv
import json
import re
import sys
from collections import defaultdict

CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value, digits=2):
    return f"{value:,.{digits}f}"


# LEF pins: {name: (direction, [(layer, x0, y0, x1, y1)])} and the macro size
def read_lef(path):
    pins = {}
    size = None
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = ["", []]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                pins[name][0] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and name:
                pins[name][1].append((layer, *map(float, words[1:5])))
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return pins, size


# the edge that a shape touches, or with nearest=True the edge nearest to it
def edge_of(shape, size, nearest=False):
    layer, x0, y0, x1, y1 = shape
    width, height = size
    distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
    edge = min(distances, key=distances.get)
    if distances[edge] <= 0.0 or nearest:
        return edge
    return None


def pins_command(lef_path):
    pins, size = read_lef(lef_path)

    # signal pins by edge, bits of one bus joined while they stay next to each other along the edge
    by_edge = defaultdict(list)
    for name, (direction, shapes) in pins.items():
        if direction == "INOUT":
            continue
        if len(shapes) != 1:
            sys.exit(f"{name}: {len(shapes)} shapes, one expected")
        edge = edge_of(shapes[0], size)
        if edge is None:
            sys.exit(f"{name}: not on the outline")
        layer, x0, y0, x1, y1 = shapes[0]
        along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        by_edge[edge].append((along, bus, bit, direction.lower(), layer))

    print(f"outline {number(size[0])} x {number(size[1])} um\n")
    for edge in ("south", "north", "west", "east"):
        if edge not in by_edge:
            continue
        rows = []
        for along, bus, bit, direction, layer in sorted(by_edge[edge]):
            if rows and rows[-1][0] == bus:
                rows[-1][1].append(bit)
                rows[-1][5] = along
            else:
                rows.append([bus, [bit], direction, layer, along, along])
        out = []
        for bus, bits, direction, layer, first, last in rows:
            label = bus
            if bits[0] is not None:
                label = f"{bus}[{bits[0]}:{bits[-1]}]" if len(bits) > 1 else f"{bus}[{bits[0]}]"
            span = number(first) if len(bits) == 1 else f"{number(first)} to {number(last)}"
            out.append([label, direction, len(bits), layer, span])
        count = len(by_edge[edge])
        positions = sorted(p[0] for p in by_edge[edge])
        pitch = (positions[-1] - positions[0]) / (count - 1) if count > 1 else 0.0
        print(f"{edge} edge: {count} pins, pitch {number(pitch)} um, "
              f"{number(positions[0])} to {number(positions[-1])} um")
        print(table(["Port", "Direction", "Bits", "Layer", "Position (um)"], out))
        print()


# current into each supply source: the sum over the grid resistors that cross the source's outline
def taps_command(lef_path, level_dir):
    pins, size = read_lef(lef_path)
    rows = []
    for net in ("VDD", "VSS"):
        with open(f"{level_dir}/ir/{net}.tcl") as script:
            text = script.read()
        line = re.search(r"^set ::so::sources (.*)$", text, re.M)
        if not line:
            sys.exit(f"{level_dir}/ir/{net}.tcl: no source list")
        boxes = [(layer, *(int(v) / 1000 for v in values))
                 for layer, *values in re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]',
                                                  line.group(1))]

        def source_of(layer, x, y):
            for index, (box_layer, x0, y0, x1, y1) in enumerate(boxes):
                if layer == box_layer and x0 <= x <= x1 and y0 <= y <= y1:
                    return index
            return None

        current = [0.0] * len(boxes)
        with open(f"{level_dir}/ir/{net}.current.csv") as table_file:
            reader = csv.reader(table_file)
            next(reader)
            for row in reader:
                first = source_of(row[0], float(row[1]), float(row[2]))
                second = source_of(row[3], float(row[4]), float(row[5]))
                if (first is None) != (second is None):
                    current[first if first is not None else second] += float(row[6])
        # every source must be one of the net's pins in the abstract
        shapes = [(layer, round(x0, 2), round(y0, 2), round(x1, 2), round(y1, 2))
                  for layer, x0, y0, x1, y1 in pins[net][1]]
        for box, amps in zip(boxes, current):
            layer, x0, y0, x1, y1 = box
            if not any(shape[0] == layer and abs(shape[1] - x0) < 0.01 and abs(shape[2] - y0) < 0.01
                       and abs(shape[3] - x1) < 0.01 and abs(shape[4] - y1) < 0.01 for shape in shapes):
                sys.exit(f"{net} source {box} is no pin of {lef_path}")
            rows.append([net, layer, edge_of(box, size, nearest=True), number((x0 + x1) / 2),
                         number((y0 + y1) / 2), f"{number(x1 - x0)} x {number(y1 - y0)}", number(amps * 1e3)])
        rows.append([net, "total", "", "", "", "", number(sum(current) * 1e3)])
    print(table(["Net", "Layer", "Edge", "x (um)", "y (um)", "Size (um)", "Current (mA)"], rows))


# clock insertion at the register clock pins from scripts/integration_clocks.tcl, one log a mode and corner,
# with sign-off's mean arrival at the level's own registers
def clocks_command(report_path, logs):
    with open(report_path) as report_file:
        figures = json.load(report_file)["figures"]
    registers = {}
    port = {}
    for log in logs:
        with open(log) as log_file:
            text = log_file.read()
        for mode, clock, corner, sinks, earliest, mean, latest in re.findall(
                r"^(\w+)\s+(\w+)\s+(slow|typical|fast)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$", text, re.M):
            registers[(mode, clock, corner)] = (int(sinks), float(earliest), float(latest))
        for mode, clock, corner, earliest, latest in re.findall(
                r"^(\w+)\s+(\w+_out)\s+(slow|typical|fast)\s+([-\d.]+)\s+([-\d.]+)$", text, re.M):
            port[(mode, clock, corner)] = (float(earliest), float(latest))

    clocks = ["clk_core", "clk_axil", "clk_axil_out", "clk_vid", "clk_test", "clk_shift_top"]

    def order(key):
        rank = clocks.index(key[1]) if key[1] in clocks else len(clocks)
        return ["func", "mbist", "capture", "shift"].index(key[0]), rank, key[1]

    rows = []
    for mode, clock in sorted({key[:2] for key in registers}, key=order):
        sinks = ""
        cells = []
        for corner, label in CORNERS:
            if (mode, clock, corner) not in registers:
                cells.append("not timed")
                continue
            sinks, earliest, latest = registers[(mode, clock, corner)]
            mean = figures.get(f"clock_arrival_{clock}_{mode}_{label}_ns")
            mean_text = f" ({mean:.2f})" if mean is not None else ""
            cells.append(f"{earliest:.2f} to {latest:.2f}{mean_text}")
        rows.append([mode, clock, sinks, *cells])
    print(table(["Mode", "Clock", "Sinks", "Slow (ns)", "Typical (ns)", "Fast (ns)"], rows))
    print()

    rows = []
    for mode, clock in sorted({key[:2] for key in port}, key=order):
        cells = []
        for corner, label in CORNERS:
            if (mode, clock, corner) in port:
                cells.append("{:.2f} to {:.2f}".format(*port[(mode, clock, corner)]))
            else:
                cells.append("not timed")
        rows.append([mode, clock, *cells])
    print(table(["Mode", "Clock", "Slow (ns)", "Typical (ns)", "Fast (ns)"], rows))


def chains_command(paths):
    rows = []
    for path in paths:
        with open(path) as stil:
            text = stil.read()
        lengths = [int(value) for value in re.findall(r"ScanLength (\d+);", text)]
        inverted = len(re.findall(r"ScanInversion 1;", text))
        clock = set(re.findall(r'ScanMasterClock "([^"]+)"', text))
        design = re.search(r'Title "(\S+) scan chains"', text).group(1)
        rows.append([design, len(lengths), f"{min(lengths)} to {max(lengths)}", sum(lengths), inverted,
                     ", ".join(sorted(clock))])
    print(table(["Level", "Chains", "Length", "Cells", "Inverted", "Master clock"], rows))


def references_command(paths):
    modes = ["func", "mbist", "capture", "shift"]
    rows = []
    for path in sorted(paths, key=lambda path: modes.index(re.search(r"_([a-z]+)\.sdc$", path).group(1))):
        mode = re.search(r"_([a-z]+)\.sdc$", path).group(1)
        with open(path) as sdc:
            for clock, pin in re.findall(r"-clock (\S+) -reference_pin \[get_pins \{([^}]+)\}\]", sdc.read()):
                rows.append([mode, clock, f"``{pin}``"])
    print(table(["Mode", "Clock", "Reference pin"], rows))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "pins":
        pins_command(arguments[0])
    elif command == "taps":
        taps_command(arguments[0], arguments[1])
    elif command == "clocks":
        clocks_command(arguments[0], arguments[1:])
    elif command == "chains":
        chains_command(arguments)
    elif command == "references":
        references_command(arguments)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
