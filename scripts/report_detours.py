# Routed length against global-route guide length for every signal net of a routed database.
# Run as: openroad -python -no_init -exit scripts/report_detours.py   (DETOUR_ODB, DETOUR_REPORT, DETOUR_TOP in the environment)
import os
import sys

import odb
from openroad import Tech

odb_path = os.environ.get("DETOUR_ODB", "")
report_path = os.environ.get("DETOUR_REPORT", "")
top = int(os.environ.get("DETOUR_TOP", "10"))
# A guide longer than 1.5 times its pins' spanning tree round the macros plus 100 um counts as a detour. With DETOUR_FAIL=1
# any such net fails the run.
fail_on_detour = os.environ.get("DETOUR_FAIL", "0") == "1"
if not odb_path or not os.path.isfile(odb_path):
    print(f"FAIL: no database {odb_path!r}")
    sys.exit(1)

tech = Tech()
db = tech.getDB()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Macro outlines, for the shortest way between two pins on opposite sides of a macro
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))


def distance(a, b):
    """Manhattan distance, plus the way round any macro that blocks every monotone path between a and b."""
    x1, x2 = sorted((a[0], b[0]))
    y1, y2 = sorted((a[1], b[1]))
    extra = 0.0
    for mx0, my0, mx1, my1 in macros:
        if mx0 <= x1 and mx1 >= x2 and y1 < my0 and my1 < y2:
            extra = max(extra, 2 * min(x1 - mx0, mx1 - x2))
        elif my0 <= y1 and my1 >= y2 and x1 < mx0 and mx1 < x2:
            extra = max(extra, 2 * min(y1 - my0, my1 - y2))
    return x2 - x1 + y2 - y1 + extra


def tree_span(points):
    """Length of a rectilinear spanning tree of the pins (Prim), with the ways round macros."""
    if len(points) < 2:
        return 0.0
    best = {i: distance(points[0], points[i]) for i in range(1, len(points))}
    total = 0.0
    while best:
        nearest = min(best, key=best.get)
        total += best.pop(nearest)
        for i in best:
            best[i] = min(best[i], distance(points[nearest], points[i]))
    return total


rows = []
missing_guides = 0
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    wire = net.getWire()
    guides = net.getGuides()
    if not guides:
        missing_guides += 1
        continue

    # A guide box spans whole global-route cells, so its length from first to last cell centre is |dx - dy|.
    guide_length = sum(abs(g.getBox().dx() - g.getBox().dy()) for g in guides) / dbu
    # Before detailed routing the guide stands for the route.
    routed_length = wire.getLength() / dbu if wire is not None else guide_length
    xs = []
    ys = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        xs.append(box.xCenter())
        ys.append(box.yCenter())
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append(box.xCenter())
        ys.append(box.yCenter())
    hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    points = sorted(set((x / dbu, y / dbu) for x, y in zip(xs, ys)))
    span = tree_span(points) if guide_length > 1.5 * hpwl + 100.0 else hpwl
    driver = ""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst().getMaster().getName().replace("sky130_fd_sc_hd__", "")
    rows.append((routed_length - guide_length, routed_length, guide_length, hpwl, len(net.getITerms()), driver, net.getName(),
                 span))

if not rows:
    print("FAIL: no routed net with guides")
    sys.exit(1)

# detour ratio over nets of at least 100 um of guide, where the ratio means something
long_rows = [r for r in rows if r[2] >= 100.0]
by_excess = sorted(rows, reverse=True)[:top]
by_ratio = sorted(long_rows, key=lambda r: r[1] / r[2], reverse=True)[:top]
# Global routing can detour too, and the router then follows its guides. The span of the pins (half perimeter)
# is the yardstick there, for nets of 200 um or more of guide.
by_span = sorted([r for r in rows if r[2] >= 200.0], key=lambda r: r[2] - r[3], reverse=True)[:top]
lines = [f"routed length against guide length, {odb_path}",
         f"routed signal nets with guides: {len(rows)}, without guides: {missing_guides}",
         "",
         f"{'net':44} {'driver':14} {'pins':>4} {'hpwl':>7} {'guide':>7} {'routed':>7} {'ratio':>6}"]
for title, chosen in (("largest detour (routed minus guide, um)", by_excess),
                      ("largest ratio, nets with a guide of 100 um or more", by_ratio),
                      ("largest guide beyond the pins' half perimeter (um)", by_span)):
    lines.append(title)
    for excess, routed, guide, hpwl, pins, driver, name, span in chosen:
        ratio = routed / guide if guide > 0 else float("inf")
        lines.append(f"{name[:44]:44} {driver[:14]:14} {pins:4d} {hpwl:7.1f} {guide:7.1f} {routed:7.1f} {ratio:6.2f}")
# The half perimeter understates the shortest route of a net whose pins lie on opposite sides of a macro, or of a net
# with many pins, so each net over the limit is measured again by a spanning tree of its pins that goes round the
# macros. Both counts are reported.
over_limit = sorted([r for r in rows if r[2] > 1.5 * r[3] + 100.0], key=lambda r: r[2] - r[3], reverse=True)
over_tree = [r for r in over_limit if r[2] > 1.5 * r[7] + 100.0]
lines.append(f"nets whose guide exceeds 1.5 times the pins' half perimeter plus 100 um: {len(over_limit)}")
lines.append(f"  of them over 1.5 times a spanning tree of the pins round the macros plus 100 um: {len(over_tree)}")
lines.append(f"{'net':44} {'driver':14} {'pins':>4} {'hpwl':>7} {'tree':>7} {'guide':>7} {'routed':>7}")
for excess, routed, guide, hpwl, pins, driver, name, span in over_limit[:3 * top]:
    mark = " over tree" if guide > 1.5 * span + 100.0 else ""
    lines.append(f"{name[:44]:44} {driver[:14]:14} {pins:4d} {hpwl:7.1f} {span:7.1f} {guide:7.1f} {routed:7.1f}{mark}")
worst = by_ratio[0] if by_ratio else by_excess[0]
lines.append("")
lines.append(f"FIGURE longest_detour_ratio {worst[1] / worst[2]:.2f}")
lines.append(f"FIGURE largest_detour_um {by_excess[0][0]:.1f}")
lines.append(f"FIGURE largest_guide_over_span_um {by_span[0][2] - by_span[0][3]:.1f}")
lines.append(f"FIGURE detour_nets {len(over_limit)}")
lines.append(f"FIGURE detour_nets_round_macros {len(over_tree)}")
text = "\n".join(lines)
print(text)
if report_path:
    with open(report_path, "w") as handle:
        handle.write(text + "\n")
if fail_on_detour and over_tree:
    print(f"FAIL: {len(over_tree)} nets have guides longer than 1.5 times their pins' spanning tree round the macros plus 100 um")
    sys.exit(1)
