#!/usr/bin/env python3
"""Print sign-off's power.sources for a layout: the chip's bumps over its M9 straps."""
import argparse
import math
import re
import sys


def m9_straps(path):
    straps = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    net = name.group(1)
                stripe = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if stripe and net and stripe.group(1) == stripe.group(3):
                    straps.setdefault(net, set()).add(int(stripe.group(1)))
    return {net: sorted(xs) for net, xs in straps.items()}


def die_height(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                return int(match.group(4)) - int(match.group(2))
    sys.exit("FAIL no DIEAREA in " + path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0, help="largest bump pitch along the height, um")
    parser.add_argument("--pad", type=float, default=7.5, help="spacing of the three points under a bump's pad, um")
    args = parser.parse_args()

    straps = m9_straps(args.def_file)
    if set(straps) != {"VDD", "VSS"}:
        sys.exit(f"FAIL M9 straps found for {sorted(straps)}, expected VDD and VSS")
    height = die_height(args.def_file) / 1000.0
    rows = math.ceil(height / args.pitch)
    centres = [(row + 0.5) * height / rows for row in range(rows)]
    print(f"# written by scripts/power_sources.py from {args.def_file}: a bump over every other M9 strap of each rail,")
    print(f"# {rows} along the {height:.2f} um height, each three points {args.pad} um apart")
    for net in ("VDD", "VSS"):
        points = []
        for centre in centres:
            for x in straps[net][::2]:
                for offset in (-args.pad, 0.0, args.pad):
                    points.append(f'["M9", {x / 1000.0:.2f}, {centre + offset:.2f}]')
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
