#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
TOLERANCE_NS = 0.0001
STEP_COUNT = 3

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
STEP = re.compile(r"^(?P<numbers>[\s\d.\-]*\d)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)")


class ReportError(Exception):
    pass


def split_paths(text):
    paths = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M):
        if block.startswith("Startpoint: "):
            paths.append(block.splitlines())
    return paths


def header_field(lines, label):
    for line in lines:
        if line.startswith(label + ":") and line[len(label) + 1:].strip():
            return line[len(label) + 1:].strip()
    raise ReportError(f"no {label} line")


def parse_path(lines):
    path = {
        "start": header_field(lines, "Startpoint").split()[0],
        "end": header_field(lines, "Endpoint").split()[0],
        "group": header_field(lines, "Path Group"),
    }
    slack_lines = [line for line in lines if "slack" in line]
    if not slack_lines:
        raise ReportError(f"path to {path['end']} has no slack line")
    match = SLACK.match(slack_lines[-1])
    if not match:
        raise ReportError(f"slack line '{slack_lines[-1].strip()}' can't be parsed")
    path["slack_ns"] = float(match.group(1))
    path["lines"] = lines
    return path


def excerpt(path):
    lines = path["lines"]
    arrival = next((n for n, line in enumerate(lines) if line.rstrip().endswith("data arrival time")), None)
    required = next((n for n, line in enumerate(lines) if line.rstrip().endswith("data required time")), None)
    if arrival is None or required is None:
        raise ReportError(f"path to {path['end']} has no data arrival or required time")

    # launch point, then the data steps up to the arrival
    launch = None
    for number in range(arrival):
        line = lines[number]
        if "input external delay" in line or re.search(r"\s" + re.escape(path["start"]) + r"/\S+ \(", line):
            launch = number
            break
    if launch is None:
        raise ReportError(f"path from {path['start']} has no launch clock line")
    steps = []
    for number in range(launch + 1, arrival):
        match = STEP.match(lines[number])
        if match:
            numbers = match.group("numbers").split()
            steps.append((float(numbers[-2]), number))
    largest = sorted(number for delay, number in sorted(steps, reverse=True)[:STEP_COUNT])

    header = next((n for n, line in enumerate(lines) if line.split()[:2] == ["Fanout", "Cap"]), None)
    chosen = ([] if header is None else [header]) + [launch] + largest + [arrival, required]
    return [lines[number].rstrip() for number in chosen]


def worst_path(report):
    if not report.is_file():
        raise ReportError("report does not exist")
    paths = split_paths(report.read_text())
    if not paths:
        raise ReportError("report has no path")
    parsed = [parse_path(lines) for lines in paths]
    return min(parsed, key=lambda path: path["slack_ns"])


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run as reStructuredText")
    parser.add_argument("signoff", nargs="?", default="build/signoff/tuloma_fft", help="sign-off output folder")
    parser.add_argument("--output", help="reStructuredText file, standard output if omitted")
    arguments = parser.parse_args()
    status = sys.stdout if arguments.output else sys.stderr
    folder = Path(arguments.signoff)

    figures_file = folder / "report.json"
    try:
        figures = json.loads(figures_file.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {figures_file} can't be read: {error}", file=status)
        return 1

    rows = []
    failures = 0
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                report = folder / "timing" / mode / corner / f"{check}.rpt"
                label = f"{mode} {corner} {check}"
                try:
                    path = worst_path(report)
                    text = excerpt(path)
                except ReportError as error:
                    print(f"FAIL {label}: {report}: {error}", file=status)
                    failures += 1
                    continue

                figure = f"{check}_slack_{mode}_{corner}_ns"
                if figure not in figures:
                    print(f"FAIL {label}: report.json has no {figure}", file=status)
                    failures += 1
                    continue
                difference = abs(path["slack_ns"] - figures[figure])
                if difference > TOLERANCE_NS:
                    print(f"FAIL {label}: worst slack {path['slack_ns'] * 1000:.1f} ps in {report.name}, "
                          f"{figures[figure] * 1000:.1f} ps in report.json", file=status)
                    failures += 1
                    continue
                print(f"{label}: {path['slack_ns'] * 1000:.1f} ps, group {path['group']}, {path['end']}", file=status)
                rows.append((mode, corner, check, path, text))

    if failures:
        print(f"FAIL {failures} of {len(MODES) * len(CORNERS) * len(CHECKS)} reports", file=status)
        return 1

    # excerpt
    out = [f".. Generated by scripts/worst_paths.py from {arguments.signoff}, do not edit.", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - Mode", "     - Corner", "     - Check",
            "     - Path group", "     - Start point", "     - End point", "     - Slack (ps)"]
    for mode, corner, check, path, text in rows:
        out += [f"   * - ``{mode}``", f"     - {corner}", f"     - {check}", f"     - ``{path['group']}``",
                f"     - ``{path['start']}``", f"     - ``{path['end']}``", f"     - {path['slack_ns'] * 1000:.1f}"]
    out.append("")
    for mode, corner, check, path, text in rows:
        out.append(f"``{mode}`` at {corner}, {check}, path group ``{path['group']}``, "
                   f"slack {path['slack_ns'] * 1000:.1f} ps::")
        out.append("")
        out += ["   " + line if line else "" for line in text]
        out.append("")
    document = "\n".join(out)

    if arguments.output:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text(document)
    else:
        sys.stdout.write(document)
    print(f"PASS {len(rows)} worst paths agree with report.json within {TOLERANCE_NS * 1000:.1f} ps", file=status)
    return 0


if __name__ == "__main__":
    sys.exit(main())
