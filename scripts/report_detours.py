# Routed length against global-route guide length for every signal net of a routed database.
# Run as: openroad -python -no_init -exit scripts/report_detours.py   (DETOUR_ODB, DETOUR_REPORT, DETOUR_TOP in the environment)
import os
import sys

import odb
from openroad import Tech

odb_path = os.environ.get("DETOUR_ODB", "")
report_path = os.environ.get("DETOUR_REPORT", "")
top = int(os.environ.get("DETOUR_TOP", "10"))
# A guide longer than 1.5 times its pins' span plus 100 um counts as a detour. With DETOUR_FAIL=1 any such net
# fails the run.
fail_on_detour = os.environ.get("DETOUR_FAIL", "0") == "1"
if not odb_path or not os.path.isfile(odb_path):
    print(f"FAIL: no database {odb_path!r}")
    sys.exit(1)

tech = Tech()
db = tech.getDB()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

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
    driver = ""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst().getMaster().getName().replace("sky130_fd_sc_hd__", "")
    rows.append((routed_length - guide_length, routed_length, guide_length, hpwl, len(net.getITerms()), driver, net.getName()))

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
    for excess, routed, guide, hpwl, pins, driver, name in chosen:
        ratio = routed / guide if guide > 0 else float("inf")
        lines.append(f"{name[:44]:44} {driver[:14]:14} {pins:4d} {hpwl:7.1f} {guide:7.1f} {routed:7.1f} {ratio:6.2f}")
over_limit = sorted([r for r in rows if r[2] > 1.5 * r[3] + 100.0], key=lambda r: r[2] - r[3], reverse=True)
lines.append(f"nets whose guide exceeds 1.5 times the pins' half perimeter plus 100 um: {len(over_limit)}")
for excess, routed, guide, hpwl, pins, driver, name in over_limit[:top]:
    ratio = routed / guide if guide > 0 else float("inf")
    lines.append(f"{name[:44]:44} {driver[:14]:14} {pins:4d} {hpwl:7.1f} {guide:7.1f} {routed:7.1f} {ratio:6.2f}")
worst = by_ratio[0] if by_ratio else by_excess[0]
lines.append("")
lines.append(f"FIGURE longest_detour_ratio {worst[1] / worst[2]:.2f}")
lines.append(f"FIGURE largest_detour_um {by_excess[0][0]:.1f}")
lines.append(f"FIGURE largest_guide_over_span_um {by_span[0][2] - by_span[0][3]:.1f}")
lines.append(f"FIGURE detour_nets {len(over_limit)}")
text = "\n".join(lines)
print(text)
if report_path:
    with open(report_path, "w") as handle:
        handle.write(text + "\n")
if fail_on_detour and over_limit:
    print(f"FAIL: {len(over_limit)} nets have guides longer than 1.5 times their pins' span plus 100 um")
    sys.exit(1)
