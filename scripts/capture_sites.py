#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
GATE = re.compile(r"u_engine\.u_banks\.g_bank\[(\d)\]\.u_sram\.u_macro_gate\.u_cell$")
CHIP_ENABLE = re.compile(r"u_engine\.u_banks\.g_bank\[(\d)\]\.u_sram\.chip_enable\$")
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
            if pin == "A" and re.match(r"(BUF|HB|INV)", master) and "Y" in pins:
                queue.append((pins["Y"], inversions + master.startswith("INV")))
            elif pin == "SI" and master.startswith("SDFH"):
                found.append((name, inversions))
    return found, reached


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("spare_map")
    parser.add_argument("--sites", required=True)
    parser.add_argument("--enables", required=True)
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
    bank_of_net = {net: bank for bank, net in enable_nets.items()}

    # observed banks from the map, through an observation gate where the register's D comes from one
    uses, map_pins = read_map(args.spare_map)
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
        observers.append((name, banks))
    if not observers:
        raise Fail(f"{args.spare_map} names no observation register")

    with open(args.sites, "w") as out:
        for k, (registers, total) in enumerate(chains):
            out.write(f"chain {k} {len(registers)} {total}\n")
        for bank in range(BANKS):
            k, position, inversion, _ = place[chip_enables[bank]]
            out.write(f"load {bank} {k} {position} {inversion}\n")
        for name, banks in observers:
            k, position, _, inversion = place[name]
            second = banks[1] if len(banks) > 1 else -1
            out.write(f"observe {k} {position} {inversion} {banks[0]} {second} {name}\n")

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
            net = reference(enable_nets[bank])
            out.write(f"    {bank}: if (value) force {net} = 1'b1; else force {net} = 1'b0;\n")
        out.write("  endcase\nendtask\n\n")
        out.write("task automatic release_enable(int bank);\n  case (bank)\n")
        for bank in range(BANKS):
            out.write(f"    {bank}: release {reference(enable_nets[bank])};\n")
        out.write("  endcase\nendtask\n")

    for k, (registers, total) in enumerate(chains):
        print(f"chain {k}: {len(registers)} flops, {'inverting' if total else 'not inverting'}")
    for bank in range(BANKS):
        k, position, _, _ = place[chip_enables[bank]]
        print(f"bank {bank}: enable {enable_nets[bank]}, chip_enable at chain {k} position {position}")
    for name, banks in observers:
        k, position, _, _ = place[name]
        print(f"{name}: banks {' '.join(map(str, banks))}, chain {k} position {position} of {len(chains[k][0])}")


if __name__ == "__main__":
    try:
        main()
    except Fail as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
