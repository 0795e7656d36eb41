#!/usr/bin/env python3
"""Power feed points: those listed for sign-off against those that the grid stage wrote."""
import sys
import tomllib

listed_file = sys.argv[1] if len(sys.argv) > 1 else "signoff/plrx.toml"
written_file = sys.argv[2] if len(sys.argv) > 2 else "build/plrx/feed_points.toml"


def points(path, table):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot check: {path}: {error}")
        sys.exit(1)
    sources = (data.get(table, {}) if table else data).get("sources")
    if not sources:
        print(f"FAIL cannot check: {path} lists no power sources")
        sys.exit(1)
    return {net: {(layer, round(x, 3), round(y, 3)) for layer, x, y in entries} for net, entries in sources.items()}


listed = points(listed_file, "power")
written = points(written_file, None)
failures = 0
for net in sorted(set(listed) | set(written)):
    missing = written.get(net, set()) - listed.get(net, set())
    stale = listed.get(net, set()) - written.get(net, set())
    for point in sorted(stale):
        print(f"FAIL {net}: {point[0]} ({point[1]}, {point[2]}) is listed in {listed_file} but the grid has no strap end there")
    for point in sorted(missing):
        print(f"FAIL {net}: {point[0]} ({point[1]}, {point[2]}) is a strap end of the grid missing from {listed_file}")
    failures += len(missing) + len(stale)
    if not missing and not stale:
        print(f"PASS {net}: {len(listed[net])} feed points as the grid stage wrote them")
sys.exit(1 if failures else 0)
