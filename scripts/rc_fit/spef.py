# Per-net totals from a SPEF in fF and ohm: D_NET capacitance, ground and coupling parts, sum of resistances
# usage: python3 spef.py in.spef out.csv
import csv
import sys


def unescape(name):
    return name.replace("\\", "")


CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def nets(path):
    names = {}
    cap_unit = res_unit = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_unit = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                res_unit = float(words[1]) * RES_UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                name = words[1]
                net = {"net": unescape(names.get(name, name)), "total": float(words[2]) * cap_unit,
                       "ground": 0.0, "coupling": 0.0, "res": 0.0, "resistors": 0, "pins": 0}
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                yield net
                net, section = None, None
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "*CONN" and head in ("*I", "*P"):
                net["pins"] += 1
            elif section == "*CAP":
                if len(words) == 3:
                    net["ground"] += float(words[2]) * cap_unit
                else:
                    net["coupling"] += float(words[3]) * cap_unit
            elif section == "*RES":
                net["res"] += float(words[3]) * res_unit
                net["resistors"] += 1


with open(sys.argv[2], "w", newline="") as out:
    fields = ["net", "total", "ground", "coupling", "res", "resistors", "pins"]
    writer = csv.DictWriter(out, fields)
    writer.writeheader()
    for net in nets(sys.argv[1]):
        writer.writerow(net)
