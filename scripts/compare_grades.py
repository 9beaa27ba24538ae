#!/usr/bin/env python3
"""Hand-off constraints of another grade against those of the sign-off grade.

    compare_grades.py SIGNOFF_GRADE.sdc OTHER_GRADE.sdc --periods 909 1000

Outside comments the two files must hold the same commands in the same order. Only the core clock's period and
the value of a set_max_delay may differ, and there each must be the period of its own grade.
"""
import argparse
import re
import sys

# the grade's period stands in these commands, split as prefix, value, suffix
GRADED = (re.compile(r"^(create_clock -name clk -period )(\S+)( .*)$"), re.compile(r"^(set_max_delay .* )(\S+)()$"))


def graded(line):
    for pattern in GRADED:
        match = pattern.match(line)
        if match:
            return match.group(1), float(match.group(2)), match.group(3)
    return None


def commands(path):
    try:
        return [line for line in open(path).read().splitlines() if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        print(f"FAIL {path}: {error}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--periods", nargs=2, type=float, required=True, metavar=("REFERENCE", "OTHER"))
    args = parser.parse_args()
    reference, other = commands(args.reference), commands(args.other)
    if len(reference) != len(other):
        print(f"FAIL {args.other}: {len(other)} commands, {args.reference} has {len(reference)}")
        sys.exit(1)
    faults = []
    changed = 0
    for number, (line, line_other) in enumerate(zip(reference, other), 1):
        split, split_other = graded(line), graded(line_other)
        if split and split[1] == args.periods[0]:
            if not split_other or (split_other[0], split_other[2]) != (split[0], split[2]) or split_other[1] != args.periods[1]:
                faults.append(f"command {number} does not hold the grade's {args.periods[1]:g} ps: {line_other}")
            changed += 1
        elif line != line_other:
            faults.append(f"command {number} differs beyond the grade: {line_other}")
    for fault in faults[:10]:
        print(f"FAIL {args.other}: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {args.other}: {changed} commands at the grade's period, {len(other) - changed} as in {args.reference}")


if __name__ == "__main__":
    main()
