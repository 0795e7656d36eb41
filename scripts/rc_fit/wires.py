# Routed length per layer and via count per net, from the dbWire of an odb
# usage: openroad -no_splash -threads 4 -python wires.py build/plrx/route.odb wires.csv
import csv
import sys

import odb

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
Decoder = odb.dbWireDecoder
starts = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)
points = (Decoder.POINT, Decoder.POINT_EXT)


def decode(wire):
    length = dict.fromkeys(LAYERS, 0)
    vias = dict.fromkeys(CUTS.values(), 0)
    decoder = Decoder()
    decoder.begin(wire)
    previous = None
    op = decoder.next()
    while op != Decoder.END_DECODE:
        if op in starts:
            previous = None
        elif op in points:
            x, y = decoder.getPoint()[:2]
            if previous is not None:
                length[decoder.getLayer().getName()] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        elif op in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if op == Decoder.VIA else decoder.getTechVia()
            vias[CUTS[via.getBottomLayer().getName()]] += 1
        op = decoder.next()
    return length, vias


with open(sys.argv[2], "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["net", "type", "pins", "span_um"] + LAYERS + list(CUTS.values()) + ["wire_um"])
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        terms = list(net.getITerms()) + list(net.getBTerms())
        if len(terms) < 2:
            continue
        boxes = [term.getBBox() for term in terms]
        xs = [box.xCenter() for box in boxes]
        ys = [box.yCenter() for box in boxes]
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        wire = net.getWire()
        if wire is None:
            length, vias = dict.fromkeys(LAYERS, 0), dict.fromkeys(CUTS.values(), 0)
            total = 0
        else:
            length, vias = decode(wire)
            total = wire.getLength()
        writer.writerow([net.getName(), net.getSigType(), len(terms), f"{span:.3f}"]
                        + [f"{length[layer] / dbu:.3f}" for layer in LAYERS]
                        + [vias[cut] for cut in CUTS.values()] + [f"{total / dbu:.3f}"])
