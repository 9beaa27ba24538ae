# groups of sign-off's per-instance power report; a macro counts here at its view, before power.macro_mw
import argparse
import collections
import json
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "clock"
    if re.match(r"(clkbuf|clkload|clknet|sram_clock_buffer)", name) or re.match(r"^(cts|clk)", name):
        return "clock"
    if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "sequential"
    return "combinational"


def cell_class(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(clkbuf|clkload|clknet|sram_clock_buffer)", name):
        return "clock tree buffer"
    if re.match(r"^(SDF|DFF)", cell):
        return "flip-flop"
    if re.match(r"^(DHL|DLL)", cell):
        return "latch"
    if name.startswith("hold"):
        return "hold buffer"
    if re.match(r"^(rebuffer|split|wire|max_cap|max_length|input|output|place)", name) or name.startswith("eco_buffer"):
        return "repair buffer"
    if re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
        return "tap, fill, decap"
    if re.match(r"^(BUF|INV)", cell):
        return "buffer or inverter of the logic"
    return "logic gate"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder (holds power/instances.tsv and report.json)")
    parser.add_argument("--top", type=int, default=15)
    arguments = parser.parse_args()
    rows = []
    try:
        lines = open(f"{arguments.run}/power/instances.tsv").read().splitlines()
    except OSError as error:
        fail(f"no per-instance report: {error}")
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("the per-instance report has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"line {number} is not parsed: {line[:80]}")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            fail(f"line {number} is not parsed: {line[:80]}")
        rows.append((name.replace("\\", ""), cell, internal, switching, leakage, total))
    if not rows:
        fail("the per-instance report is empty")

    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0.0, 0])
    classes = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, cell, internal, switching, leakage, total in rows:
        group = groups[kind_of(name, cell)]
        group[0] += internal
        group[1] += switching
        group[2] += leakage
        unit = name.split(".")[0] if "." in name else "(top level: tree, repair, taps)"
        if name.startswith("u_engine.u_banks"):
            unit = "u_engine.u_banks"
        units[unit][0] += total
        units[unit][1] += 1
        entry = classes[cell_class(name, cell)]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
    total = sum(sum(group) for group in groups.values())

    try:
        report = json.load(open(f"{arguments.run}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"no report.json: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail("report.json has no power_mw")
    macros = sum(1 for row in rows if row[1].startswith("fakeram"))
    print(f"power_mw {figures['power_mw']} in report.json; instances sum to {total:.3f} mW, "
          f"{macros} macros at their view")
    print(f"{'group':16s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}  (mW)")
    for key in ("macro", "clock", "sequential", "combinational"):
        internal, switching, leakage = groups[key]
        print(f"{key:16s} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {internal + switching + leakage:9.3f}")
    for key in sorted(groups):
        if key not in ("macro", "clock", "sequential", "combinational"):
            fail(f"unknown group {key}")
    for key in ("clock", "sequential", "combinational"):
        figure = figures.get(f"{key}_power_mw")
        if figure is None:
            fail(f"report.json has no {key}_power_mw")
        if abs(figure - sum(groups[key])) > 0.01 * max(figure, 1.0):
            fail(f"{key} is {sum(groups[key]):.3f} mW here against {figure:.3f} mW in report.json")
    beyond = figures.get("macro_power_mw", 0.0) - sum(groups["macro"])
    print(f"sign-off adds {beyond:.3f} mW to the macros beyond their view (power.macro_mw), "
          f"for {figures.get('macro_power_mw', 0.0):.3f} mW of macro power and {total + beyond:.3f} mW in all")
    if abs(total + beyond - figures["power_mw"]) > 0.01:
        fail(f"the groups add up to {total + beyond:.3f} mW, report.json says {figures['power_mw']:.3f} mW")
    print()
    print(f"{'cell class':34s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    for key, (internal, switching, leakage, count) in sorted(classes.items(), key=lambda item: -sum(item[1][:3])):
        print(f"{key:34s} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {internal + switching + leakage:9.3f}")
    print()
    print(f"{'unit':40s} {'cells':>6s} {'total mW':>9s}")
    for key, (value, count) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{key:40s} {count:6d} {value:9.3f}")
    print()
    print(f"largest {arguments.top} instances")
    for name, cell, internal, switching, leakage, value in sorted(rows, key=lambda row: -row[5])[:arguments.top]:
        print(f"{value:8.3f} mW  {name} ({cell}; internal {internal:.3f}, switching {switching:.3f})")


main()
