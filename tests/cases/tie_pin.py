#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("instance", help="part of the name of exactly one instance")
parser.add_argument("pin")
parser.add_argument("value", help="constant for the pin, such as 1'b0")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as handle:
    statements = handle.read().split(";")

hits = [index for index, statement in enumerate(statements)
        if args.instance in statement.split("(", 1)[0] and re.search(rf"\.{args.pin}\s*\(", statement)]
if len(hits) != 1:
    sys.exit(f"FAIL {len(hits)} instances match {args.instance} with a pin {args.pin}")

index = hits[0]
statements[index] = re.sub(rf"\.{args.pin}\s*\([^()]*\)", f".{args.pin}({args.value})", statements[index])
with open(args.output, "w") as out:
    out.write(";".join(statements))
print(f"{statements[index].split('(', 1)[0].split()[-1]} {args.pin} tied to {args.value}")
