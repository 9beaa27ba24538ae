#!/usr/bin/env python3
# The timer can't join a port net read inside an instance to the net outside it, which leaves the port wires out.
# The port nets of the block's SPEF are therefore written again as nets of the column, and each south output with
# the north input below it becomes one net, joined at the shared pin.
import sys

TWINS = {"timebase_out": "timebase_in", "ring_out_valid": "ring_in_valid", "ring_out_data": "ring_in_data"}
NORTH = {north: south for south, north in TWINS.items()}


def read_spef(path):
    header, name_map, ports, nets = [], {}, [], []
    section = "header"
    net = None
    part = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                section = "map"
            elif words[:1] == ["*PORTS"]:
                section = "ports"
            elif words[:1] == ["*D_NET"]:
                section = "nets"
                net = {"ref": words[1], "lines": [line], "*CONN": [], "*CAP": [], "*RES": []}
                nets.append(net)
                part = None
            elif section == "header":
                header.append(line)
            elif section == "map" and words:
                name_map[words[0]] = words[1]
            elif section == "ports" and words:
                ports.append(line)
            elif section == "nets" and net is not None:
                net["lines"].append(line)
                if words[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                    part = words[0]
                elif words[:1] == ["*END"]:
                    net = None
                elif part and words:
                    net[part].append(words)
    return header, name_map, ports, nets


def column_net(port, instance, last):
    """the column's net for a block port, and whether it is a port of the column"""
    name, bracket, index = port.partition("[")
    bit = bracket + index
    if name in TWINS and instance < last:
        return f"{name}_{instance}{bit}", False
    if name in NORTH and instance > 0:
        return f"{NORTH[name]}_{instance - 1}{bit}", False
    if name in TWINS or name in NORTH:
        return port, True
    return f"block{instance}_{port}", True


def main(block_spef, instances, column_path):
    header, name_map, ports, nets = read_spef(block_spef)
    if not any(line.split()[:2] == ["*DIVIDER", "/"] for line in header):
        sys.exit("FAIL the SPEF's divider is not /")
    port_names = {line.split()[0] for line in ports}
    port_nets = [net for net in nets if name_map.get(net["ref"], net["ref"]) in port_names]
    if len(port_nets) != len(port_names):
        sys.exit(f"FAIL {len(port_names)} ports but {len(port_nets)} port nets in {block_spef}")

    column = {}
    last = instances - 1
    for instance in range(instances):
        offset = instance * 10000000 + 2
        for net in port_nets:
            port = name_map[net["ref"]]
            name, outer = column_net(port, instance, last)
            entry = column.setdefault(name, {"conn": [], "cap": {}, "res": []})

            # the port's node is the column's port, or node 1 where two instances meet
            def node(word):
                if word == port:
                    return name if outer else f"{name}:1"
                head, _, tail = word.partition(":")
                if head == net["ref"]:
                    return f"{name}:{int(tail) + offset}"
                return f"block{instance}/{name_map.get(head, head)}:{tail}"

            for words in net["*CONN"]:
                if words[0] == "*P":
                    if outer:
                        entry["conn"].append(f"*P {name} {words[2]}")
                else:
                    entry["conn"].append(" ".join(["*I", node(words[1])] + words[2:]))
            # a coupling capacitance goes to ground on this net's side, as the timer reads it
            pins = {words[1] for words in net["*CONN"]}
            for words in net["*CAP"]:
                nodes = words[1:-1]
                own = [word for word in nodes if word == port or word in pins or word.partition(":")[0] == net["ref"]]
                target = node((own or nodes)[0])
                entry["cap"][target] = entry["cap"].get(target, 0.0) + float(words[-1])
            for words in net["*RES"]:
                entry["res"].append((node(words[1]), node(words[2]), words[3]))

    with open(column_path, "w") as out:
        for line in header:
            out.write('*DESIGN "column"\n' if line.startswith("*DESIGN ") else line)
        out.write("\n")
        for name, entry in column.items():
            out.write(f"*D_NET {name} {sum(entry['cap'].values()):g}\n*CONN\n")
            out.writelines(f"{conn}\n" for conn in entry["conn"])
            out.write("*CAP\n")
            out.writelines(f"{index} {node} {value:g}\n" for index, (node, value) in enumerate(entry["cap"].items(), 1))
            out.write("*RES\n")
            out.writelines(f"{index} {a} {b} {value}\n" for index, (a, b, value) in enumerate(entry["res"], 1))
            out.write("*END\n\n")
    print(f"{len(column)} column nets from {len(port_nets)} port nets of each of {instances} instances")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: column_spef.py BLOCK_SPEF INSTANCES COLUMN_SPEF")
    main(sys.argv[1], int(sys.argv[2]), sys.argv[3])
