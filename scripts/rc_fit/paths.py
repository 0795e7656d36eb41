# Stage-by-stage comparison of two report_checks -format full_clock_expanded reports of one path
# usage: python3 paths.py estimate.rpt signoff.rpt
import re
import sys

PIN = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
LINE = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(clock reconvergence pessimism|library setup time|clock uncertainty)")


def parse(path):
    stages, extras, section = [], {}, "launch"
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                extras["startpoint"] = line.split()[1]
            if "data arrival time" in line:
                section = "capture"
            match = PIN.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                kind = "cell" if cap is not None or cell == "in" else "wire"
                stages.append({"section": section, "pin": pin, "kind": kind, "cap": cap, "slew": float(slew),
                               "delay": float(delay), "time": float(time)})
                continue
            match = LINE.match(line)
            if match:
                extras[match.group(3)] = float(match.group(1))
            match = re.match(r"^\s*(-?[\d.]+)\s+slack", line)
            if match:
                extras["slack"] = float(match.group(1))
    return stages, extras


estimate, estimate_extras = parse(sys.argv[1])
signoff, signoff_extras = parse(sys.argv[2])
same = [s["pin"] for s in estimate] == [s["pin"] for s in signoff]
print(f"same pins in both reports: {same}")
if not same:
    print("estimate only:", [s["pin"] for s in estimate if s["pin"] not in {t["pin"] for t in signoff}])
    print("sign-off only:", [s["pin"] for s in signoff if s["pin"] not in {t["pin"] for t in estimate}])
matched = {(s["section"], s["pin"]): s for s in signoff}

# stages
print("\n| path | pin | delay | estimate ns | sign-off ns | difference | slew estimate | slew sign-off "
      "| cap estimate pF | cap sign-off pF | arrival difference |")
print("|---|---|---|---|---|---|---|---|---|---|---|")
totals = {}
launch_clock = f"{estimate_extras['startpoint']}/CLK"
part = "launch clock"
for stage in estimate:
    if stage["section"] == "capture":
        part = "capture clock"
    other = matched.get((stage["section"], stage["pin"]))
    if other is None:
        continue
    key = (part, stage["kind"])
    totals[key] = totals.get(key, (0.0, 0.0))
    totals[key] = (totals[key][0] + stage["delay"], totals[key][1] + other["delay"])
    print(f"| {part} | {stage['pin']} | {stage['kind']} | {stage['delay']:.4f} | {other['delay']:.4f} "
          f"| {other['delay'] - stage['delay']:+.4f} | {stage['slew']:.4f} | {other['slew']:.4f} "
          f"| {stage['cap'] or ''} | {other['cap'] or ''} | {other['time'] - stage['time']:+.4f} |")
    if stage["pin"] == launch_clock and part == "launch clock":
        part = "data"

# sums
print("\n| part | delay | estimate ns | sign-off ns | difference |\n|---|---|---|---|---|")
for (part, kind), (ours, theirs) in totals.items():
    print(f"| {part} | {kind} | {ours:.4f} | {theirs:.4f} | {theirs - ours:+.4f} |")
for name in ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "slack"):
    ours, theirs = estimate_extras.get(name), signoff_extras.get(name)
    if ours is not None and theirs is not None:
        print(f"| {name} | | {ours:.4f} | {theirs:.4f} | {theirs - ours:+.4f} |")
