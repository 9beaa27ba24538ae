#!/usr/bin/env python3
"""Copy the routed changed nets of a metal-only fix into the connected layout, and hold the rest to the release."""

import argparse
import re
import sys


class Fail(Exception):
    pass


def sections(path):
    text = open(path).read()
    parts = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if not match:
            raise Fail(f"{path} has no {name} section")
        parts[name] = match
    return text, parts


def net_entries(body):
    entries = {}
    for entry in re.split(r"^(?=\s*- )", body, flags=re.M):
        if not entry.strip():
            continue
        match = re.match(r"\s*- (\S+)", entry)
        if not match or not entry.rstrip().endswith(";"):
            raise Fail(f"net entry not understood: {entry[:80]!r}")
        entries[match.group(1)] = entry
    return entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(entry):
    match = re.search(r"\+ ROUTED\b(.*?)\s*;\s*$", entry, re.S)
    if not match or re.search(r"\+ (?!ROUTED)", match.group(1)):
        return None
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="final DEF of the release")
    parser.add_argument("connected", help="the release with the fix's connections, changed nets unrouted")
    parser.add_argument("routed", nargs="+", help="scratch DEFs of the route passes")
    parser.add_argument("changed", help="list of the changed nets")
    parser.add_argument("--branches", help="nets that keep their wire, each with the scratch net of its branch")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    changed = {line.strip() for line in open(arguments.changed) if line.strip()}
    branches = {}
    if arguments.branches:
        branches = dict(line.split() for line in open(arguments.branches) if line.strip())
    release_text, release = sections(arguments.release)
    connected_text, connected = sections(arguments.connected)

    # cells and supplies
    for name in ("COMPONENTS", "SPECIALNETS"):
        if release[name].group(1) != connected[name].group(1):
            raise Fail(f"{name} of the connected layout differ from the release")

    release_nets = net_entries(release["NETS"].group(1))
    connected_nets = net_entries(connected["NETS"].group(1))
    # each pass's DEF holds the other passes' nets as special nets
    routed_nets = {}
    for path in arguments.routed:
        for name, entry in net_entries(sections(path)[1]["NETS"].group(1)).items():
            if name not in routed_nets or "+ ROUTED" in entry:
                routed_nets[name] = entry
    unescaped = {name.replace("\\", ""): name for name in connected_nets}
    changed_names = set()
    for name in changed:
        if name.replace("\\", "") not in unescaped:
            raise Fail(f"changed net {name} is not in the connected layout")
        changed_names.add(unescaped[name.replace("\\", "")])

    # held nets keep the release's connections and wires
    for name, entry in connected_nets.items():
        if name in changed_names:
            continue
        if release_nets.get(name) != entry:
            raise Fail(f"net {name} differs from the release but is not a changed net")
    for name in release_nets:
        if name not in connected_nets and name not in changed_names:
            raise Fail(f"net {name} of the release is missing")

    # A branch net keeps the release's wire and gains its branch's, which joins only pins of the net.
    branch_of = {}
    for name, branch in branches.items():
        name = unescaped.get(name.replace("\\", ""))
        if name not in changed_names:
            raise Fail(f"net {name} with branch {branch} is not a changed net")
        if branch not in routed_nets or routing(routed_nets[branch]) is None:
            raise Fail(f"branch {branch} of {name} is not routed")
        if routing(connected_nets[name]) is None or routing(connected_nets[name]) != routing(release_nets[name]):
            raise Fail(f"net {name} has not kept the release's wire")
        if not set(connections(routed_nets[branch])) <= set(connections(connected_nets[name])):
            raise Fail(f"branch {branch} joins pins that are not on {name}")
        branch_of[name] = branch

    # changed nets take their connections from the connected layout and their wires from the scratch route
    output_nets = []
    rerouted = 0
    for name, entry in connected_nets.items():
        if name in branch_of:
            entry = entry.rstrip()[:-1].rstrip() + "\n      NEW " + routing(routed_nets[branch_of[name]]) + " ;\n"
            rerouted += 1
        elif name in changed_names:
            if name not in routed_nets:
                raise Fail(f"changed net {name} is not in the routed scratch layout")
            if connections(routed_nets[name]) != connections(entry):
                raise Fail(f"changed net {name} has other connections in the routed scratch layout")
            entry = routed_nets[name]
            rerouted += "+ ROUTED" in entry
        output_nets.append(entry)

    body = "".join(output_nets)
    start, end = connected["NETS"].span(1)
    header = re.sub(r"^NETS \d+ ;", f"NETS {len(output_nets)} ;", connected_text[:start], flags=re.M)
    with open(arguments.output, "w") as output:
        output.write(header + body + connected_text[end:])
    print(f"held {len(output_nets) - len(changed_names)} nets as in the release, {len(changed_names)} changed, "
          f"{rerouted} of them routed, {len(branch_of)} by a branch to the wire they keep")


if __name__ == "__main__":
    try:
        main()
    except Fail as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
