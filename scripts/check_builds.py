#!/usr/bin/env python3
"""Check that the two builds share their RTL except for the wrapper folders."""
import json
import sys

WRAPPERS = {"rtl/sky130/": "sky130", "rtl/ihp/": "ihp"}
WRAPPER_MODULES = {"plrx_sram_sp.sv", "plrx_sram_2p.sv", "plrx_clock_gate.sv"}


def files(path):
    with open(path) as stream:
        return json.load(stream)["files"]


def split(names):
    shared = []
    wrappers = {}
    for name in names:
        folder = next((prefix for prefix in WRAPPERS if name.startswith(prefix)), None)
        if folder is None:
            shared.append(name)
        else:
            wrappers[name[len(folder):]] = folder
    return shared, wrappers


def main(sky130_json="designs/plrx.json", ihp_json="designs/plrx_ihp.json"):
    problems = []
    sky130_shared, sky130_wrappers = split(files(sky130_json))
    ihp_shared, ihp_wrappers = split(files(ihp_json))
    if sky130_shared != ihp_shared:
        problems.append(f"shared files differ: {sorted(set(sky130_shared) ^ set(ihp_shared)) or 'order'}")
    if set(sky130_wrappers) != WRAPPER_MODULES or set(sky130_wrappers.values()) != {"rtl/sky130/"}:
        problems.append(f"sky130 wrappers are not exactly {sorted(WRAPPER_MODULES)} in rtl/sky130/")
    if set(ihp_wrappers) != WRAPPER_MODULES or set(ihp_wrappers.values()) != {"rtl/ihp/"}:
        problems.append(f"IHP wrappers are not exactly {sorted(WRAPPER_MODULES)} in rtl/ihp/")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"PASS {len(sky130_shared)} shared RTL files, wrappers {sorted(WRAPPER_MODULES)} per kit")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
