#!/usr/bin/env python3
"""Tables of plrx integration notes from a finished build: integration_tables.py --run RUN [--build DIR] [--docs DIR]"""
import argparse
import hashlib
import json
import os
import pathlib
import re

SCRIPT = "scripts/integration_tables.py"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
CLOCKS = ("clk", "fe_clk")
GRAY_POINTERS = ("write_gray", "read_gray")
GRAY_CORNERS = ("ss", "ff")
STATUSES = ("pass", "open", "fail", "error", "n/a")
VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL")

# sign-off checks by group, in the order of the table
GROUPS = (
    ("function", ("bench", "coverage", "mutants", "gatesim")),
    ("logic", ("size", "equiv", "rtl", "structure", "crossings")),
    ("layout", ("placement", "macros", "grid", "routing", "antenna", "power", "ir")),
    ("decks", ("drc", "lvs")),
    ("timing", ("corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions")),
    ("project", ("lock", "design", "frozen", "rebuilt", "levels", "goals", "faults", "record")),
)


def fail(message):
    raise SystemExit(f"integration tables FAIL: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def not_older(path, database):
    if path.stat().st_mtime < database.stat().st_mtime:
        fail(f"{path} is older than {database}, so it was not made from that database")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# reStructuredText
def escape(text):
    return re.sub(r"([\\*`_|])", r"\\\1", text)


def literal(text):
    return f"``{text}``"


def count(value):
    if value != int(value):
        fail(f"{value} is not a whole number")
    return f"{int(value):,}"


def slack(value):
    return f"{value:+.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        bullet = "   * -"
        for cell in row:
            lines.append(f"{bullet} {cell}".rstrip())
            bullet = "     -"
    return "\n".join(lines) + "\n"


# sign-off's report.json
class Report:
    def __init__(self, path):
        self.path = path
        try:
            data = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            fail(f"{path} is not readable JSON ({error})")
        for key in ("verdict", "not_run", "figures", "checks", "inputs"):
            if key not in data:
                fail(f"{path} has no '{key}'")
        if data.get("early"):
            fail(f"{path} is from an early run, which judges the placed design only")
        if data["verdict"] not in VERDICTS:
            fail(f"{path} has an unknown verdict '{data['verdict']}'")
        if not isinstance(data["not_run"], list) or not all(isinstance(name, str) for name in data["not_run"]):
            fail(f"{path} does not list the checks that did not run")
        for name, check in data["checks"].items():
            if not isinstance(check, dict) or check.get("status") not in STATUSES:
                fail(f"{path}: check {name} has no known status")
            for item in check.get("items", []):
                if not all(isinstance(item.get(key), str) for key in ("name", "status", "text")):
                    fail(f"{path}: an item of check {name} lacks a name, status or text")
        self.data = data
        self.checks = data["checks"]

    def figure(self, name):
        value = self.data["figures"].get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{self.path} has no figure {name}")
        return float(value)

    def check(self, name):
        if name not in self.checks:
            fail(f"{self.path} has no check {name}")
        return self.checks[name]

    def items(self, check):
        return self.check(check).get("items", [])

    def item(self, check, name):
        for item in self.items(check):
            if item["name"] == name:
                return item
        fail(f"{self.path} has no item {name} in check {check}")

    def text(self, check, name, pattern):
        item = self.item(check, name)
        match = re.fullmatch(pattern, item["text"])
        if not match:
            fail(f"{self.path}: item {name} of check {check} reads '{item['text']}', not the expected form")
        return match

    def judged(self, database):
        # report.json names its inputs relative to the project root, so the build folder may be elsewhere.
        hashes = [value for key, value in self.data["inputs"].items()
                  if pathlib.PurePosixPath(key).parts[-2:] == ("plrx", "final.odb")]
        if len(hashes) != 1:
            fail(f"{self.path} does not name exactly one final.odb among its inputs")
        digest = hashlib.sha256()
        with open(database, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != hashes[0]:
            fail(f"{self.path} judged another database than {database}")

    def corners(self):
        found = {}
        for name in self.data["figures"]:
            match = re.fullmatch(r"setup_slack_func_(((ss|tt|ff))_n?\d+C_\dv\d+)_ns", name)
            if match:
                if match.group(2) in found:
                    fail(f"{self.path} has two {match.group(2)} corners")
                found[match.group(2)] = match.group(1)
        missing = [corner for corner in CORNERS if corner not in found]
        if missing:
            fail(f"{self.path} has no setup slack in mode func at {', '.join(missing)}")
        return found


# "0.16827 ns (at most 0.5), where"
BOUND = r"(-?[\d.]+(?:e[-+]?\d+)?) ?(\S*) \((?:at most|at least) ([\d.]+(?:e[-+]?\d+)?)\)(?:, (.*))?"


def describe(corner):
    match = re.fullmatch(r"(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        fail(f"corner {corner} is not of the form ss_100C_1v60")
    short, below, degrees, volts, hundredths = match.groups()
    return f"{short} {volts}.{hundredths} V {'-' if below else ''}{int(degrees)} C", float(f"{volts}.{hundredths}")


# make map's clock check
CLOCK_FIGURES = re.compile(r"(\w+): (\d+) clock pins, insertion (-?[\d.]+) ns at \S+, "
                           r"earliest -?[\d.]+ ns at \S+, skew (-?[\d.]+) ns")
CLOCK_PASS = re.compile(r"PASS clock insertion and skew at (\w+)")
CLOCK_FAIL = re.compile(r"FAIL (\w+) (-?[\d.]+) ns over (-?[\d.]+) ns")


def clock_check(path, database):
    text = read_text(path)
    not_older(path, database)
    checks = {}
    corner = None
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        where = f"{path}:{line_number}"
        if not line:
            continue
        if match := CLOCK_FIGURES.fullmatch(line):
            corner = match.group(1)
            if corner not in CORNERS or corner in checks:
                fail(f"{where}: unexpected or repeated corner {corner}")
            checks[corner] = {"pins": int(match.group(2)), "insertion": number(match.group(3), where),
                              "skew": number(match.group(4), where), "passed": False, "failures": []}
        elif match := CLOCK_PASS.fullmatch(line):
            if match.group(1) != corner:
                fail(f"{where}: PASS at {match.group(1)} follows the figures of {corner or 'no corner'}")
            checks[corner]["passed"] = True
        elif match := CLOCK_FAIL.fullmatch(line):
            if corner is None:
                fail(f"{where}: FAIL before any figures")
            checks[corner]["failures"].append(f"{match.group(1)} over {match.group(3)} ns")
        else:
            fail(f"{where}: unexpected line '{line}'")
    for corner in CORNERS:
        if corner not in checks:
            fail(f"{path} has no insertion and skew at {corner}, so the check did not run there")
        entry = checks[corner]
        if entry["passed"] == bool(entry["failures"]):
            fail(f"{path} has figures at {corner} but not exactly one of PASS and FAIL")
    if len({checks[corner]["pins"] for corner in CORNERS}) != 1:
        fail(f"{path} counts different clock pins at different corners")
    return checks


# words of a Tcl list as the placement stage writes it, grouped by braces
def tcl_words(text, where):
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return words
        if text[index] == "{":
            depth = 1
            start = index = index + 1
            while depth:
                if index >= len(text):
                    fail(f"{where}: a brace is not closed")
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
            if index < len(text) and not text[index].isspace():
                fail(f"{where}: characters follow a closing brace")
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 2 if text[index] == "\\" else 1
            words.append(text[start:index])


def scan_chains(path, figures_path):
    chains = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        where = f"{path}:{line_number}"
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"set SCAN_CHAIN\((\d+)\) (.*)", line)
        if not match:
            fail(f"{where}: not a chain")
        words = tcl_words(match.group(2), where)
        if len(words) != 1:
            fail(f"{where}: the chain is not one list")
        words = tcl_words(words[0], where)
        if len(words) != 2 or words[0] not in CLOCKS:
            fail(f"{where}: the chain is not a clock and a list of flops")
        index = int(match.group(1))
        if index in chains:
            fail(f"{where}: chain {index} again")
        chains[index] = (words[0], len(tcl_words(words[1], where)))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path} does not number its chains from 0 without a gap")

    # The placement stage records the same lengths among its figures.
    recorded = None
    for line in read_text(figures_path).splitlines():
        match = re.fullmatch(r"scan_chain_lengths = ([\d,]+)", line.strip())
        if match:
            recorded = [int(length) for length in match.group(1).split(",")]
    if recorded is None:
        fail(f"{figures_path} has no scan_chain_lengths")
    if recorded != [chains[index][1] for index in sorted(chains)]:
        fail(f"{path} and {figures_path} give different chain lengths")
    return chains


# reference pins of the port budgets in the hand-off SDC
def reference_pins(path, database):
    text = read_text(path)
    not_older(path, database)
    pins = {}
    for line in text.splitlines():
        match = re.match(r"set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\]"
                         r".* -reference_pin \[get_pins \{([^}]+)\}\]", line)
        if match:
            pins.setdefault(match.group(1), set()).add(match.group(2))
    for clock in CLOCKS:
        if len(pins.get(clock, ())) != 1:
            fail(f"{path} has {len(pins.get(clock, ()))} reference pins for {clock}, not one")
    return {clock: pins[clock].pop() for clock in CLOCKS}


# sign-off's timing facts of one session: worst setup and hold from the pin scan_en
def scan_enable(path):
    worst = {}
    ended = set()
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if fields[0] == "worst":
            ended.add(fields[1] if len(fields) == 3 else "")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{where}: a slack row of {len(fields)} fields, not 7")
        check, value, endpoint, startpoint = fields[2], fields[4], fields[5], fields[6]
        if startpoint != "scan_en" or check not in ("setup", "hold"):
            continue
        value = number(value, where)
        if check not in worst or value < worst[check][0]:
            worst[check] = (value, endpoint)
    # The session writes a worst row after the slack rows of each side, so a missing one means a cut file.
    if ended != {"max", "min"}:
        fail(f"{path} lacks the worst slack of a side, so it was cut short")
    for check in ("setup", "hold"):
        if check not in worst:
            fail(f"{path} has no {check} path from scan_en")
    return worst


GRAY_LINE = re.compile(r"(PASS|FAIL) (\w+) at (\w+): latest (-?[\d.]+) ns \(bit \d+\), "
                       r"earliest (-?[\d.]+) ns \(bit \d+\), spread (-?[\d.]+) ns, bound ([\d.]+) ns")


def gray_check(folder, database):
    found = {}
    for corner in GRAY_CORNERS:
        path = folder / f"gray_{corner}.log"
        text = read_text(path)
        not_older(path, database)
        if "FLOW FAIL" in text:
            fail(f"{path}: the check stopped")
        for line in text.splitlines():
            match = GRAY_LINE.fullmatch(line.strip())
            if match:
                if match.group(3) != corner:
                    fail(f"{path} holds a line of corner {match.group(3)}")
                found[(match.group(2), corner)] = (match.group(1), number(match.group(6), path))
        for pointer in GRAY_POINTERS:
            if (pointer, corner) not in found:
                fail(f"{path} has no result for {pointer}")
    return found


def floorplan_check(path, database):
    text = read_text(path)
    not_older(path, database)
    results = re.findall(r"^CHECK (PASS|FAIL: \d+ failed)$", text, re.M)
    if len(results) != 1:
        fail(f"{path} has no single CHECK line, so the check did not finish")
    return results[0]


# tables
def clock_tables(run, corners, checks, report, references):
    captions = [describe(corners[corner])[0] for corner in CORNERS]
    pins = checks[CORNERS[0]]["pins"]
    rows = [
        [f"``clk`` insertion, latest of {pins:,} clock pins (ns)"] +
        [f"{checks[corner]['insertion']:.3f}" for corner in CORNERS],
        ["``clk`` skew (ns)"] + [f"{checks[corner]['skew']:.3f}" for corner in CORNERS],
    ]
    for clock in CLOCKS:
        rows.append([f"{literal(clock)} mean arrival at the registers (ns)"] +
                    [f"{report.figure(f'clock_arrival_{clock}_func_{corners[corner]}_ns'):.3f}" for corner in CORNERS])
    cells = []
    for corner in CORNERS:
        offsets = []
        for clock in CLOCKS:
            match = report.text("clocks", f"port_skew/func/{corners[corner]}/{clock}", BOUND)
            offsets.append(f"{number(match.group(1), report.path):.3f}")
        cells.append(" / ".join(offsets))
    rows.append(["port registers off the mean, ``clk`` / ``fe_clk`` (ns)"] + cells)

    # Sign-off judges the clock pin transition at the typical corner only.
    cells = []
    for corner in CORNERS:
        name = f"slew/func/{corners[corner]}"
        if not any(item["name"] == name for item in report.items("clocks")):
            if corner == "tt":
                fail(f"{report.path} has no clock pin transition at tt")
            cells.append("not checked")
            continue
        match = report.text("clocks", name, BOUND)
        where = re.fullmatch(r"\S+; (\d+) of (\d+) pins over", match.group(4) or "")
        if match.group(2) != "ps" or not where:
            fail(f"{report.path}: item {name} of check clocks is not in ps with the pins over")
        over, pins = int(where.group(1)), int(where.group(2))
        cells.append(f"{number(match.group(1), report.path):.2f} ({over:,} of {pins:,} pins over {match.group(3)})")
    rows.append(["slowest clock pin transition (ps)"] + cells)

    text = table(f"Clock arrival in run {run} ({', '.join(captions)})", ["figure", *CORNERS], rows)
    text += "\n" + table(f"Reference pins of the port budgets in plrx_func.sdc and plrx_shift.sdc of run {run}",
                         ["clock", "reference pin"], [[literal(clock), literal(references[clock])] for clock in CLOCKS])
    return text


def scan_tables(run, chains, worst):
    rows = [[str(index), literal(clock), f"{flops:,}"] for index, (clock, flops) in sorted(chains.items())]
    rows.append(["all", "", f"{sum(flops for _, flops in chains.values()):,}"])
    text = table(f"Scan chains as stitched in run {run}", ["chain", "clock", "flops"], rows)
    rows = [[corner, slack(worst[corner]["setup"][0]), literal(worst[corner]["setup"][1]),
             slack(worst[corner]["hold"][0]), literal(worst[corner]["hold"][1])] for corner in CORNERS]
    text += "\n" + table(f"Worst paths from ``scan_en`` in mode shift in run {run}",
                         ["corner", "setup slack (ns)", "setup endpoint", "hold slack (ns)", "hold endpoint"], rows)
    return text


def layout_table(run, report):
    power = report.text("power", "total", r"([\d.]+) mW on the run test=(\w+), mode (\w+), corner (\w+)")
    label, volts = describe(power.group(4))
    total = report.figure("power_mw")
    rows = [
        ["cell area, without fill, decap and tap cells", f"{report.figure('cell_area_um2'):,.0f} um2"],
        ["utilization routed, cells, taps and macros over the core", f"{report.figure('utilisation_pct'):.2f}%"],
        [f"power of the run ``{power.group(2)}`` at {label.split()[0]}", f"{total:.1f} mW"],
        ["power of the SRAMs", f"{report.figure('macro_power_mw'):.1f} mW"],
        ["power of the clock tree", f"{report.figure('clock_power_mw'):.1f} mW"],
        [f"current on each rail at {volts:.2f} V", f"{total / volts:.1f} mA"],
    ]
    limits = set()
    for net in ("VPWR", "VGND"):
        match = report.text("ir", f"drop/{net}", BOUND)
        where = re.fullmatch(r"([\d.]+) mV at (\S+) \(.*\)", match.group(4) or "")
        if match.group(2) != "%" or not where:
            fail(f"{report.path}: item drop/{net} of check ir is not in % with the worst point")
        limits.add(number(match.group(3), report.path))
        drop = number(match.group(1), report.path)
        rows.append([f"static drop on {literal(net)}",
                     f"{drop:.2f}% ({where.group(1)} mV), worst at {literal(where.group(2))}"])
    if len(limits) != 1:
        fail(f"{report.path} gives the rails different drop limits")
    limit = limits.pop()
    rows.append(["drop limit on each rail", f"{limit:g}% ({limit / 100 * volts * 1000:.0f} mV)"])
    return table(f"Layout figures of run {run}", ["figure", "value"], rows)


def builds_table(run, block, reference):
    workload = block.text("power", "total", r"[\d.]+ mW on the run test=(\w+), .*").group(1)
    rows = []
    for label, names in (("logic cells", ("logic_cells",)), ("cells with buffers and ties", ("synth_cells",)),
                         ("registers", ("registers",)),
                         (f"``latency_cycles``, run ``{workload}``", ("bench_latency_cycles",)),
                         (f"``transfer_signature``, run ``{workload}``", ("bench_transfer_signature",)),
                         ("``demap_cycles`` and ``decode_cycles``", ("bench_demap_cycles", "bench_decode_cycles"))):
        rows.append([label] + [" and ".join(count(report.figure(name)) for name in names)
                               for report in (block, reference)])
    return table(f"Both builds in run {run}", ["figure", "sky130 (plrx)", "IHP reference (plrx_ihp)"], rows)


def failing(report, check):
    # Items of the same text, such as one limit missed in both modes, share a line.
    texts = {}
    for item in report.items(check):
        if item["status"] != "pass":
            state = "open" if "pending" in item else item["status"]
            texts.setdefault((state, item["text"]), []).append(literal(item["name"]))
    if not texts:
        fail(f"{report.path}: check {check} is {report.check(check)['status']} with no item that did not pass")
    return ". ".join(f"{state}, {' and '.join(names)}: {escape(text)}" for (state, text), names in texts.items())


def passing(report, check):
    if check == "bench":
        runs = [item for item in report.items(check) if item["name"].startswith("run/")]
        return f"{sum(item['status'] == 'pass' for item in runs)} of {len(runs)} runs"
    if check == "gatesim":
        return f"{sum(item['status'] == 'pass' for item in report.items(check))} of {len(report.items(check))} runs"
    if check == "coverage":
        return f"{report.figure('lines_percent'):.1f}% of lines, {report.figure('branches_percent'):.1f}% of branches"
    if check == "mutants":
        caught = [report.text(check, name, r"[\d.]+ % \(at least \d+\), (\d+ of \d+) caught.*").group(1)
                  for name in ("all", "control")]
        return f"{caught[0]} mutants caught, {caught[1]} control mutants"
    if check == "routing":
        opens = report.text(check, "opens", r"(\d+) of (\d+) signal nets open")
        violations = count(report.figure("router_violations"))
        return f"{violations} router violations, {opens.group(1)} of {int(opens.group(2)):,} nets open"
    if check == "antenna":
        nets = report.text(check, "nets", r"(\d+) nets break an antenna rule")
        return f"{nets.group(1)} antenna nets"
    if check == "drc":
        return f"{count(report.figure('drc_violations'))} markers"
    return ""


def named(report, *states):
    return ", ".join(name for name, check in report.checks.items() if check["status"] in states) or "none"


def signoff_tables(run, block, reference, corners, checks, gray, floorplan):
    rows = []
    for level, report in (("plrx", block), ("plrx_ihp", reference)):
        passed = sum(check["status"] == "pass" for check in report.checks.values())
        rows.append([level, f"SIGNOFF {report.data['verdict']}", str(passed), named(report, "open"),
                     named(report, "fail", "error"), named(report, "n/a"), ", ".join(report.data["not_run"]) or "none"])
    text = table(f"Sign-off verdicts in run {run}",
                 ["level", "verdict", "checks passed", "open", "failed", "not applicable", "not run"], rows)

    grouped = [check for _, names in GROUPS for check in names]
    unknown = [name for name in block.checks if name not in grouped]
    if unknown:
        fail(f"{block.path} has checks that no group of the table holds: {', '.join(unknown)}")
    rows = []
    for group, names in GROUPS:
        for check in names:
            status = block.check(check)["status"]
            if status == "pass":
                result = ", ".join(part for part in ("pass", passing(block, check)) if part)
            elif status == "n/a":
                result = "not applicable"
            else:
                result = failing(block, check)
            rows.append([group, literal(check), result])
    text += "\n" + table(f"Checks of plrx in run {run}", ["group", "check", "result"], rows)

    rows = []
    for mode in MODES:
        for kind in ("setup", "hold"):
            rows.append([f"{kind}, mode {mode}"] +
                        [slack(block.figure(f"{kind}_slack_{mode}_{corners[corner]}_ns")) for corner in CORNERS])
    text += "\n" + table(f"Worst slack in ns in run {run}", ["check", *CORNERS], rows)

    failures = [f"{', '.join(checks[corner]['failures'])} at {corner}"
                for corner in CORNERS if checks[corner]["failures"]]
    if failures:
        clock_result = "fail, " + "; ".join(failures)
    else:
        clock_result = f"pass at {', '.join(CORNERS[:-1])} and {CORNERS[-1]}"
    missed = [f"{literal(pointer)} at {corner}"
              for (pointer, corner), (verdict, _) in gray.items() if verdict == "FAIL"]
    spread, pointer, corner = max((value, pointer, corner) for (pointer, corner), (_, value) in gray.items())
    gray_result = (f"fail, {' and '.join(missed)}" if missed else "pass") + \
        f", widest spread {spread:.3f} ns ({literal(pointer)} at {corner})"
    rows = [["clock insertion and skew of ``clk``", clock_result],
            ["Gray pointer spread at the synchronizers", gray_result],
            ["floorplan and scan targets on the final layout",
             "pass" if floorplan == "PASS" else f"fail, {floorplan[6:]}"]]
    text += "\n" + table(f"Own checks recorded in the build of run {run}", ["check", "result"], rows)
    return text


def main():
    parser = argparse.ArgumentParser(description="tables of plrx integration notes from a finished build")
    parser.add_argument("--run", required=True, help="the run that made the build, as in the run table")
    parser.add_argument("--build", default="build", help="the build folder")
    parser.add_argument("--docs", default="doc/generated", help="where the tables go")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    plrx = build / "plrx"
    database = plrx / "final.odb"
    if not database.is_file():
        fail(f"{database} is missing")

    # Every input is read and checked before any table is written.
    block = Report(build / "signoff" / "plrx" / "report.json")
    block.judged(database)
    reference = Report(build / "signoff" / "plrx_ihp" / "report.json")
    corners = block.corners()
    checks = clock_check(plrx / "clock_check.txt", database)
    references = reference_pins(plrx / "views" / "plrx_func.sdc", database)
    if reference_pins(plrx / "views" / "plrx_shift.sdc", database) != references:
        fail(f"{plrx / 'views'}: plrx_func.sdc and plrx_shift.sdc name different reference pins")
    chains = scan_chains(plrx / "scan_chains.tcl", plrx / "place.figures")
    worst = {corner: scan_enable(build / "signoff" / "plrx" / "timing" / "shift" / corners[corner] / "sta.tsv")
             for corner in CORNERS}
    gray = gray_check(plrx / "logs", database)
    floorplan = floorplan_check(plrx / "logs" / "check_final.log", database)

    header = (f".. Generated by {SCRIPT} from {build}/plrx and {build}/signoff (run {args.run}) "
              "by make integration-tables. Do not edit.\n\n")
    files = {
        "integration_clocks.rst": clock_tables(args.run, corners, checks, block, references),
        "integration_scan.rst": scan_tables(args.run, chains, worst),
        "integration_layout.rst": layout_table(args.run, block),
        "integration_builds.rst": builds_table(args.run, block, reference),
        "integration_signoff.rst": f".. |integration run| replace:: {args.run}\n\n" +
                                   signoff_tables(args.run, block, reference, corners, checks, gray, floorplan),
    }
    docs = pathlib.Path(args.docs)
    docs.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        partial = docs / f".{name}.tmp"
        partial.write_text(header + text)
        os.replace(partial, docs / name)
    print(f"wrote {', '.join(str(docs / name) for name in files)}")


if __name__ == "__main__":
    main()
