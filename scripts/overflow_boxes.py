#!/usr/bin/env python3
# usage: overflow_boxes.py CONGESTION_REPORT "X0 Y0 X1 Y1" IMAGE
import re
import subprocess
import sys

report, area, image = sys.argv[1:4]
x0, y0, x1, y1 = (float(value) for value in area.split())
size = subprocess.run(["magick", "identify", "-format", "%w %h", image], check=True, capture_output=True,
                      text=True).stdout.split()
width, height = int(size[0]), int(size[1])
scale = width / (x1 - x0)

# The flow removes the report ahead of each global route, and the router writes one only where overflow is
# left.
try:
    text = open(report).read()
except FileNotFoundError:
    print(f"no congestion report {report}: no overflowing gcell edge")
    sys.exit(0)
boxes = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
if len(boxes) != text.count("violation type:"):
    sys.exit(f"{report}: {text.count('violation type:')} violations, {len(boxes)} parsed")

draw = []
for capacity, usage, over, bx0, by0, bx1, by1 in boxes:
    bx0, by0, bx1, by1 = (float(value) for value in (bx0, by0, bx1, by1))
    print(f"gcell {bx0:.1f} {by0:.1f} to {bx1:.1f} {by1:.1f}: capacity {capacity}, usage {usage}")
    if bx1 < x0 or bx0 > x1 or by1 < y0 or by0 > y1:
        continue
    left, right = (bx0 - x0) * scale, (bx1 - x0) * scale
    top, bottom = height - (by1 - y0) * scale, height - (by0 - y0) * scale
    draw += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
print(f"{len(boxes)} overflowing gcell edges")
if draw:
    subprocess.run(["magick", image, "-fill", "none", "-stroke", "red", "-strokewidth", "3", *draw, image],
                   check=True)
