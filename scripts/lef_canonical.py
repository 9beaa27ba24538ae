#!/usr/bin/env python3
"""Print a LEF abstract with its pins in name order and without comment lines."""

import re
import sys

text = "".join(line for line in open(sys.argv[1]) if not line.startswith("# "))
pins = {}


def keep(match):
    pins[match.group(1)] = match.group(0)
    return ""


body = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", keep, text, flags=re.S | re.M)
if not pins:
    sys.exit(f"FAIL {sys.argv[1]} has no pin")
head, _, tail = body.partition("  OBS\n")
if not tail:
    sys.exit(f"FAIL {sys.argv[1]} has no OBS section")
sys.stdout.write(head + "".join(pins[name] for name in sorted(pins)) + "  OBS\n" + tail)
