# Picture of the global-route cells that a congestion report lists, over the macros of a database, as MVG for
# ImageMagick. Run as: openroad -python -no_init -exit scripts/congestion_picture.py
# (MAP_ODB, MAP_REPORT, MAP_MVG, MAP_AREA "x0 y0 x1 y1" in die um, MAP_TITLE, and MAP_NETS for nets whose routed
# wires are drawn over the cells, in the environment)
import os
import re
import sys

import odb
from openroad import Tech

odb_path = os.environ.get("MAP_ODB", "")
report_path = os.environ.get("MAP_REPORT", "")
mvg_path = os.environ.get("MAP_MVG", "")
title = os.environ.get("MAP_TITLE", "")
for path in (odb_path, report_path):
    if not os.path.isfile(path):
        print(f"FAIL: no file {path!r}")
        sys.exit(1)

tech = Tech()
db = tech.getDB()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
x0, y0, x1, y1 = [float(v) for v in os.environ.get("MAP_AREA", f"0 0 {die.xMax() / dbu} {die.yMax() / dbu}").split()]
width = 900
scale = width / (x1 - x0)
height = int((y1 - y0) * scale) + 40


def px(x, y):
    return (x - x0) * scale, height - 40 - (y - y0) * scale


text = open(report_path).read()
cells = re.findall(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) overflow:(\d+).*?"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
if "violation type" in text and not cells:
    print(f"FAIL: no congestion entry of {report_path} could be read")
    sys.exit(1)

lines = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0 0 {width} {height}"]
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    ax, ay = px(box.xMin() / dbu, box.yMax() / dbu)
    bx, by = px(box.xMax() / dbu, box.yMin() / dbu)
    lines += ["fill '#c8c8c8'", "stroke '#808080'", f"rectangle {ax:.1f} {ay:.1f} {bx:.1f} {by:.1f}"]
count = 0
for kind, capacity, usage, overflow, cx0, cy0, cx1, cy1 in cells:
    cx0, cy0, cx1, cy1 = map(float, (cx0, cy0, cx1, cy1))
    if cx1 < x0 or cx0 > x1 or cy1 < y0 or cy0 > y1:
        continue
    count += 1
    colour = "'#d01010'" if kind.startswith("H") else "'#1030d0'"
    ax, ay = px(cx0, cy1)
    bx, by = px(cx1, cy0)
    lines += [f"fill {colour}", "stroke none", f"rectangle {ax:.1f} {ay:.1f} {max(bx, ax + 3):.1f} {max(by, ay + 3):.1f}"]
# routed wires of the named nets
drawn = 0
for name in os.environ.get("MAP_NETS", "").split():
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        print(f"FAIL: no routed net {name!r} in {odb_path}")
        sys.exit(1)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    previous = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            previous = None
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            point = px(point[0] / dbu, point[1] / dbu)
            if previous is not None and previous != point:
                lines += ["stroke '#109010'", "stroke-width 2", "fill none",
                          f"line {previous[0]:.1f} {previous[1]:.1f} {point[0]:.1f} {point[1]:.1f}"]
            previous = point
    drawn += 1
lines += ["stroke-width 1"]
lines += ["fill black", "stroke none", "font-family 'DejaVu Sans'", "font-size 16",
          f"text 8 {height - 14} '{title}: {count} overflowed cells (red horizontal, blue vertical)"
          f"{', routed nets in green' if drawn else ''}'"]
with open(mvg_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"FIGURE overflowed_cells {count}")
