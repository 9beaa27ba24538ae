#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
GATE = re.compile(r"u_engine\.u_banks\.g_bank\[(\d)\]\.u_sram\.u_macro_gate\.u_cell$")
CHIP_ENABLE = re.compile(r"u_engine\.u_banks\.g_bank\[(\d)\]\.u_sram\.chip_enable\$")
BANK = re.compile(r"g_bank\[(\d)\]")
# repair also rebuffers with clock inverters (CKINVDC)
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")
BANKS = 8


class Fail(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index(");", text.index("module ")) + 2
    cells = {}
    loads = defaultdict(list)
    for statement in text[start:text.rindex("endmodule")].split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        name = plain(match.group(2))
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
        cells[name] = (match.group(1), pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return cells, loads


def read_map(path):
    uses = {}
    pins = defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "use":
                uses[words[1]] = words[2]
            elif words[0] == "pin":
                pins[words[1]][words[2]] = words[4]
    return uses, pins


# registers behind a net through buffers, delay cells and inverters, each with the inversions on its way
def chain_step(net, cells, loads, port):
    found = []
    reached = None
    queue = [(net, 0)]
    while queue:
        net, inversions = queue.pop()
        if net == port:
            reached = inversions
        for name, pin in loads[net]:
            master, pins = cells[name]
            if pin == "A" and REPEATER.match(master) and "Y" in pins:
                queue.append((pins["Y"], inversions + bool(INVERTER.match(master))))
            elif pin == "SI" and master.startswith("SDFH"):
                found.append((name, inversions))
    return found, reached


# buffer and inverter outputs with the input and inversion behind each
def buffer_inputs(cells):
    inputs = {}
    for master, pins in cells.values():
        if REPEATER.match(master) and "Y" in pins and "A" in pins:
            inputs[pins["Y"]] = (pins["A"], int(bool(INVERTER.match(master))))
    return inputs


# a net and the nets behind it through buffers and inverters, nearest first, each with the inversions on its way
def sources(net, inputs):
    path = {net: 0}
    while net in inputs and inputs[net][0] not in path:
        inversions = path[net] + inputs[net][1]
        net = inputs[net][0]
        path[net] = inversions
    return path


def trace_chains(cells, loads):
    chains = []
    flops = sum(1 for master, _ in cells.values() if master.startswith("SDFH"))
    k = 0
    while f"scan_in[{k}]" in loads:
        port = f"scan_out[{k}]"
        net = f"scan_in[{k}]"
        registers = []
        inversions = 0
        while True:
            found, reached = chain_step(net, cells, loads, port)
            if len(found) > 1:
                raise Fail(f"chain {k} forks after {len(registers)} flops")
            if found:
                name, hops = found[0]
                inversions += hops
                registers.append((name, inversions % 2))
                inversions += 1
                net = cells[name][1].get("QN")
                if net is None or len(registers) > flops:
                    raise Fail(f"chain {k} breaks at {name}")
            elif reached is not None:
                inversions += reached
                break
            else:
                raise Fail(f"chain {k} ends after {len(registers)} flops without reaching {port}")
        chains.append((registers, inversions % 2))
        k += 1
    if not chains:
        raise Fail("the netlist has no scan_in ports")
    return chains


def map_observers(path, enable_nets, place, unobserved):
    bank_of_net = {net: bank for bank, net in enable_nets.items()}
    uses, map_pins = read_map(path)

    # banks through an observation gate where the register's D comes from one
    outputs = {pins["Y"]: name for name, pins in map_pins.items() if uses.get(name) == "observe" and "Y" in pins}
    observers = []
    for name in sorted(uses):
        if uses[name] != "observe" or "D" not in map_pins[name]:
            continue
        source = map_pins[name]["D"]
        if source in outputs:
            nets = [net for pin, net in sorted(map_pins[outputs[source]].items()) if pin != "Y"]
        else:
            nets = [source]
        banks = []
        for net in nets:
            if net not in bank_of_net:
                raise Fail(f"{name} observes {net}, which is no macro clock gate enable of the netlist")
            banks.append(bank_of_net[net])
        if name not in place:
            raise Fail(f"{name} is on no chain of the netlist")
        observers.append((name, banks, 0))
    if not observers:
        raise Fail(f"{path} names no observation register")
    observed = {bank for _, banks, _ in observers for bank in banks}
    missing = set(enable_nets) - observed
    for bank in sorted(missing):
        print(f"bank {bank} not observed: the map gives its enable ({enable_nets[bank]}) no observation register")
    if missing != set(unobserved):
        raise Fail(f"banks {sorted(missing)} are not observed, where the level leaves {sorted(unobserved)} out")
    return observers, {bank: (net, 0) for bank, net in enable_nets.items()}


# Registers named for one bank each, traced from D through buffers and inverters. Each enable is forced where it
# parts from the register's D, so that the forced value reaches both.
def named_observers(pattern, cells, enable_nets, place):
    inputs = buffer_inputs(cells)
    observers = []
    forced = {}
    problems = []
    for name, (master, pins) in sorted(cells.items()):
        if not re.search(pattern, name) or not master.startswith("SDFH"):
            continue
        if not (match := BANK.search(name)):
            problems.append(f"{name} names no bank")
            continue
        bank = int(match.group(1))
        behind_d = sources(pins.get("D", ""), inputs)
        behind_enable = sources(enable_nets[bank], inputs)
        common = [net for net in behind_enable if net in behind_d]
        if not common:
            problems.append(f"{name} does not sample the enable of bank {bank} ({enable_nets[bank]}), its D is "
                            f"{pins.get('D', 'open')}")
            continue
        if name not in place:
            problems.append(f"{name} is on no chain of the netlist")
            continue
        net = common[0]
        observers.append((name, [bank], (behind_d[net] + behind_enable[net]) % 2))
        forced.setdefault(bank, (net, behind_enable[net]))
    for bank in range(BANKS):
        if bank not in forced:
            problems.append(f"the enable of bank {bank} ({enable_nets[bank]}) reaches no observation register")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        raise Fail(f"{len(problems)} problems with the observation registers")
    return observers, forced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--map", help="spare map that names the observation registers and their nets")
    source.add_argument("--observers", help="pattern of the observation registers' names, each of one bank")
    parser.add_argument("--sites", required=True)
    parser.add_argument("--enables", required=True)
    parser.add_argument("--unobserved", type=int, nargs="*", default=[],
                        help="banks that a spare map leaves unobserved, each a pending item of the level")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    chains = trace_chains(cells, loads)
    place = {}
    for k, (registers, total) in enumerate(chains):
        for position, (name, inversion) in enumerate(registers, 1):
            place[name] = (k, position, inversion, (total - inversion) % 2)

    # enable nets and chip_enable registers by bank
    enable_nets = {}
    chip_enables = {}
    for name, (master, pins) in cells.items():
        if (match := GATE.search(name)) and "ENA" in pins:
            enable_nets[int(match.group(1))] = pins["ENA"]
        elif (match := CHIP_ENABLE.search(name)) and master.startswith("SDFH"):
            chip_enables[int(match.group(1))] = name
    for bank in range(BANKS):
        if bank not in enable_nets:
            raise Fail(f"bank {bank} has no macro clock gate with an enable")
        if chip_enables.get(bank) not in place:
            raise Fail(f"bank {bank} has no chip_enable register on a chain")

    if args.map:
        observers, forced = map_observers(args.map, enable_nets, place, args.unobserved)
    else:
        observers, forced = named_observers(args.observers, cells, enable_nets, place)

    with open(args.sites, "w") as out:
        for k, (registers, total) in enumerate(chains):
            out.write(f"chain {k} {len(registers)} {total}\n")
        for bank in range(BANKS):
            k, position, inversion, _ = place[chip_enables[bank]]
            out.write(f"load {bank} {k} {position} {inversion}\n")
        for name, banks, polarity in observers:
            k, position, _, inversion = place[name]
            second = banks[1] if len(banks) > 1 else -1
            out.write(f"observe {k} {position} {inversion ^ polarity} {banks[0]} {second} {name}\n")

    # The nets are forced by name, so their access is generated with the netlist's names.
    def reference(net):
        return f"u_dut.\\{net} " if re.search(r"[^\w]", net) else f"u_dut.{net}"

    with open(args.enables, "w") as out:
        out.write("function automatic logic enable_value(int bank);\n  case (bank)\n")
        for bank in range(BANKS):
            out.write(f"    {bank}: return {reference(enable_nets[bank])};\n")
        out.write("    default: return 1'bx;\n  endcase\nendfunction\n\n")
        out.write("task automatic force_enable(int bank, bit value);\n  case (bank)\n")
        for bank in range(BANKS):
            net, inversion = forced[bank]
            net = reference(net)
            test = "!value" if inversion else "value"
            out.write(f"    {bank}: if ({test}) force {net} = 1'b1; else force {net} = 1'b0;\n")
        out.write("  endcase\nendtask\n\n")
        out.write("task automatic release_enable(int bank);\n  case (bank)\n")
        for bank in range(BANKS):
            out.write(f"    {bank}: release {reference(forced[bank][0])};\n")
        out.write("  endcase\nendtask\n")

    for k, (registers, total) in enumerate(chains):
        print(f"chain {k}: {len(registers)} flops, {'inverting' if total else 'not inverting'}")
    for bank in range(BANKS):
        k, position, _, _ = place[chip_enables[bank]]
        print(f"bank {bank}: enable {enable_nets[bank]}, chip_enable at chain {k} position {position}")
    for bank in range(BANKS):
        if forced[bank][0] != enable_nets[bank]:
            print(f"bank {bank}: forced at {forced[bank][0]}, where the enable and the observation register's D part")
    for name, banks, _ in observers:
        k, position, _, _ = place[name]
        print(f"{name}: banks {' '.join(map(str, banks))}, chain {k} position {position} of {len(chains[k][0])}")


if __name__ == "__main__":
    try:
        main()
    except Fail as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
