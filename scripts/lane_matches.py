#!/usr/bin/env python3
"""Count the inner nets of each multiplier lane that two netlists share by function.

Both netlists are simulated on the same random words (scripts/eco_cones.py), with register outputs, macro outputs
and ports as the free variables. A net in the cone of a lane's registers in the second netlist is matched where a
net of the first netlist's same lane has the same word or its complement. An equivalence check can cut a proof at
such nets, so a lane with few of them is the hard one.

  lane_matches.py FIRST.v SECOND.v [--lanes N] [--by-register LANE]

--by-register gives the share for the cone of each register word of one lane of the second netlist.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import MASK, Netlist, read_functions  # noqa: E402


def lane_registers(netlist, lane):
    """The lane's multiplier registers by word, each with its data nets."""
    prefix = f'u_engine.g_lane[{lane}].u_cmul.'
    words = {}
    for name, (master, connections) in netlist.instances.items():
        name = name.lstrip('\\')
        if name.startswith(prefix) and netlist.is_boundary(master):
            word = re.sub(r'(\[\d+\])?\$.*$', '', name[len(prefix):])
            words.setdefault(word, []).extend(net for pin, net in connections.items() if pin == 'D')
    return words


def cone_of(netlist, nets):
    """Nets driven by combinational cells in the fan-in of the given nets."""
    stack = list(nets)
    cone = set()
    while stack:
        net = netlist.net_of(stack.pop())
        if net in cone or net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        master, connections = netlist.instances[name]
        if netlist.is_boundary(master) or master not in netlist.functions:
            continue
        cone.add(net)
        stack.extend(n for p, n in connections.items() if p not in netlist.functions[master])
    return cone


def lane_cone(netlist, lane):
    return cone_of(netlist, [net for nets in lane_registers(netlist, lane).values() for net in nets])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--lanes', type=int, default=4)
    parser.add_argument('--by-register', type=int, metavar='LANE')
    arguments = parser.parse_args()

    functions = read_functions(os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM'))
    first = Netlist(arguments.first, functions)
    second = Netlist(arguments.second, functions)
    print(f'first {arguments.first}, second {arguments.second}')
    print('lane  nets_first  nets_second  matched  share')
    for lane in range(arguments.lanes):
        first_cone = lane_cone(first, lane)
        second_cone = lane_cone(second, lane)
        if not first_cone or not second_cone:
            sys.exit(f'FAIL lane {lane} has no cone in one of the netlists')
        words = set()
        for net in first_cone:
            word = first.value(net)
            words.update((word, word ^ MASK))
        matched = sum(1 for net in second_cone if second.value(net) in words)
        print(f'{lane:4}  {len(first_cone):10}  {len(second_cone):11}  {matched:7}  {matched / len(second_cone):6.1%}')

    if arguments.by_register is not None:
        lane = arguments.by_register
        words = set()
        for net in lane_cone(first, lane):
            word = first.value(net)
            words.update((word, word ^ MASK))
        print(f'lane {lane} of the second netlist by register word')
        print('word                   nets  matched  share')
        for word, nets in sorted(lane_registers(second, lane).items()):
            cone = cone_of(second, nets)
            if cone:
                matched = sum(1 for net in cone if second.value(net) in words)
                print(f'{word:20}  {len(cone):5}  {matched:7}  {matched / len(cone):6.1%}')


if __name__ == '__main__':
    main()
