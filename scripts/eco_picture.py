#!/usr/bin/env python3
"""Draws the part of a placed DEF that holds the ECO's cells: cells grey, fill light, the ECO's cells red.

usage: eco_picture.py DEF CELL_LIST SVG LEF...
"""
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_cells(path):
    units = 1000.0
    cells = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name, master, int(x) / units, int(y) / units, orient))
    return cells


def main():
    def_path, list_path, svg_path = sys.argv[1:4]
    sizes = lef_sizes(sys.argv[4:])
    names = set(open(list_path).read().split())
    cells = def_cells(def_path)
    new = [cell for cell in cells if cell[0] in names]
    if len(new) != len(names):
        missing = sorted(names - {cell[0] for cell in new})
        sys.exit(f"eco_picture: {len(missing)} listed cells are not placed in {def_path}, first {missing[0]}")

    # the new cells' bounding box with a margin of 20 um
    margin = 20.0
    x0 = min(cell[2] for cell in new) - margin
    y0 = min(cell[3] for cell in new) - margin
    x1 = max(cell[2] + sizes[cell[1]][0] for cell in new) + margin
    y1 = max(cell[3] + sizes[cell[1]][1] for cell in new) + margin
    scale = 900.0 / max(x1 - x0, y1 - y0)
    width = (x1 - x0) * scale
    height = (y1 - y0) * scale

    shapes = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        if name in names:
            color = "#d62728"
        elif master.startswith("sg13g2_fill"):
            color = "#e8e8e8"
        else:
            color = "#8c8c8c"
        shapes.append((name in names, f'<rect x="{(x - x0) * scale:.2f}" y="{(y1 - y - h) * scale:.2f}" '
                       f'width="{w * scale:.2f}" height="{h * scale:.2f}" fill="{color}" stroke="white" stroke-width="0.3"/>'))
    shapes.sort(key=lambda shape: shape[0])
    with open(svg_path, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>\n')
        for _, shape in shapes:
            out.write(shape + "\n")
        out.write("</svg>\n")
    print(f"ECO picture: {len(new)} cells in ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um")


main()
