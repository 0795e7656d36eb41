# Pin slews at ss, an estimate against the sign-off SPEF
# usage: python3 slews.py TAG  (in the scratch folder)
import csv
import sys

import numpy as np

LIMIT = 0.5
LONG_SPAN = 300.0
tag = sys.argv[1]


def rows(path, key):
    with open(path) as table:
        return {row[key].replace("\\", ""): row for row in csv.DictReader(table)}


def spread(values):
    return f"{np.percentile(values, 10):.3f} | {np.median(values):.3f} | {np.percentile(values, 90):.3f}"


estimate = rows(f"slews_{tag}.csv", "pin")
signoff = rows("slews_signoff.csv", "pin")
wires = rows("wires.csv", "net")
pins = [p for p in signoff if p in estimate and float(signoff[p]["slew_ns"]) > 0]
net = {p: signoff[p]["net"].replace("\\", "") for p in pins}
signal = [p for p in pins if net[p] in wires and wires[net[p]]["type"] == "SIGNAL"]
inputs = [p for p in signal if signoff[p]["direction"] == "input"]
violator_nets = {net[p] for p in pins if signoff[p]["violator"] == "1"}


def line(label, group):
    est = np.array([float(estimate[p]["slew_ns"]) for p in group])
    ext = np.array([float(signoff[p]["slew_ns"]) for p in group])
    print(f"| {label} | {len(group)} | {spread(est)} | {spread(ext)} | {spread(est / ext)} "
          f"| {(est > LIMIT).sum()} | {(ext > LIMIT).sum()} |")


print(f"\n### slews at ss, estimate {tag} against sign-off SPEF (p10 | median | p90)\n")
print("| pins | count | estimate ns | sign-off ns | estimate/sign-off | over 0.5 ns, estimate | over 0.5 ns, sign-off |")
print("|---|---|---|---|---|---|---|")
line("signal net inputs, short nets", [p for p in inputs if float(wires[net[p]]["span_um"]) <= LONG_SPAN])
line("signal net inputs, long nets", [p for p in inputs if float(wires[net[p]]["span_um"]) > LONG_SPAN])
line("inputs on the nets of sign-off's violators", [p for p in inputs if net[p] in violator_nets])
line("sign-off's violator pins", [p for p in pins if signoff[p]["violator"] == "1"])
over = [p for p in signal if float(estimate[p]["slew_ns"]) > LIMIT and float(signoff[p]["slew_ns"]) <= LIMIT]
if over:
    line("over 0.5 ns at the estimate only", over)

# wire RC of the violators' nets
est_rc = rows(f"estimate_{tag}_ss.csv", "net")
ext_rc = rows("signoff_ss.csv", "net")
nets = [n for n in sorted(violator_nets) if n in est_rc and n in ext_rc]
cap = np.array([float(est_rc[n]["total"]) / float(ext_rc[n]["total"]) for n in nets])
res = np.array([float(est_rc[n]["res"]) / float(ext_rc[n]["res"]) for n in nets])
span = np.array([float(wires[n]["span_um"]) for n in nets])
routed = np.array([float(wires[n]["wire_um"]) for n in nets])
print(f"\nwire RC of the {len(nets)} violators' nets at ss, estimate/sign-off (p10 | median | p90): "
      f"C {spread(cap)}, R {spread(res)}; pins' span {spread(span)} um; routed length over span {spread(routed / span)}")
