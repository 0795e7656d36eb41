#!/usr/bin/env python3
"""Equal latency_cycles and transfer_signature in every run, across RTL and netlist bench folders."""
import pathlib
import re
import sys

FIGURES = ("latency_cycles", "transfer_signature")


def figures(folder):
    found = {}
    for log in sorted(pathlib.Path(folder).glob("run.test=*.log")):
        run = re.match(r"run\.test=([^.]+)", log.name).group(1)
        values = {}
        for line in log.read_text(errors="replace").splitlines():
            match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
            if match and match.group(1) in FIGURES:
                values[match.group(1)] = match.group(2)
        if "transfer_signature" not in values:
            raise SystemExit(f"FAIL {log}: no transfer_signature (the run did not finish)")
        found.setdefault(run, []).append((log.name, values))
    if not found:
        raise SystemExit(f"FAIL {folder}: no run logs")
    return found


def main(folders):
    if len(folders) < 2:
        raise SystemExit("usage: compare_figures.py REFERENCE_FOLDER FOLDER ...")
    reference = figures(folders[0])
    failures = 0
    for folder in folders[1:]:
        other = figures(folder)
        for run, logs in sorted(reference.items()):
            if run not in other:
                print(f"FAIL {folder}: run {run} is missing")
                failures += 1
                continue
            expected = logs[0][1]
            for name, values in other[run]:
                if values != expected:
                    print(f"FAIL {folder}/{name}: {values} against {expected}")
                    failures += 1
    runs = len(reference)
    print(f"{'PASS' if failures == 0 else 'FAIL'} {runs} runs compared over {len(folders)} folders, {failures} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
