#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap
from collections import Counter

from floorplan_image import Fail, core_box, def_statements, halo_setting, kit_lefs, read_def, read_lefs, run

SPARE = re.compile(r"spare_c(\d+)_([a-z]+)(\d+)$")
REVISION_TIE = "u_ring_node.u_revision.g_bit[{bit}].u_{side}"
REVISION_CELLS = {"high": "TIEHIx1_ASAP7_75t_R", "low": "TIELOx1_ASAP7_75t_R"}
REVISION_BITS = 8
BEGIN = ".. spare inventory begin"
END = ".. spare inventory end"


def plain(name):
    return name.replace("\\", "")


def short(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def cell_mix(value):
    mix = []
    for entry in value.split():
        parts = entry.split(":")
        if len(parts) != 3 or not re.fullmatch(r"[a-z]+", parts[0]) or not parts[2].isdigit() or int(parts[2]) < 1:
            raise Fail(f"SPARE_CELLS entry {entry} is no kind:master:count")
        mix.append((parts[0], parts[1], int(parts[2])))
    if not mix:
        raise Fail("SPARE_CELLS names no cells")
    return mix


def spare_clusters(design, mix):
    masters = {kind: (master, count) for kind, master, count in mix}
    clusters = {}
    for component in design.components:
        if not component.name.startswith("spare_"):
            continue
        match = SPARE.match(component.name)
        if not match or match.group(2) not in masters or int(match.group(3)) >= masters[match.group(2)][1]:
            raise Fail(f"spare {component.name} is no cell of SPARE_CELLS")
        master = masters[match.group(2)][0]
        if component.master.name != master:
            raise Fail(f"spare {component.name} is a {component.master.name}, not a {master}")
        clusters.setdefault(int(match.group(1)), {})[match.group(2), int(match.group(3))] = component
    if not clusters:
        raise Fail(f"{design.path} has no spare cells")

    for number in range(max(clusters) + 1):
        if number not in clusters:
            raise Fail(f"cluster c{number:02d} is missing")
        missing = [f"spare_c{number:02d}_{kind}{index}" for kind, _, count in mix for index in range(count)
                   if (kind, index) not in clusters[number]]
        if missing:
            raise Fail(f"cluster c{number:02d} lacks {', '.join(missing)}")
    return [[clusters[number][kind, index] for kind, _, count in mix for index in range(count)]
            for number in sorted(clusters)]


# The spare map of a metal fix: the instances that its use lines take, by plain name, with their group and function,
# and its pin lines as instance, pin, net before and net after ("-" is no net).
def read_map(path):
    used, pins, moved = {}, [], set()
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Fail(f"the spare map {path} cannot be read")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 3)
        if words[0] == "use" and len(words) == 4:
            used[words[1]] = (words[2], words[3].strip('"'))
        elif words[0] == "pin" and len(line.split()) == 5:
            inst, pin, before, after = line.split()[1:]
            if (inst, pin) in moved:
                raise Fail(f"the spare map moves {inst}/{pin} twice")
            moved.add((inst, pin))
            pins.append((inst, pin, before, after))
        else:
            raise Fail(f"line {number} of the spare map {path} is no use or pin line")
    if not used:
        raise Fail(f"the spare map {path} takes no instance")
    for inst, pin, _, _ in pins:
        if inst.startswith("spare_") and inst not in used:
            raise Fail(f"the spare map moves {inst}/{pin}, but no use line takes {inst}")
    return used, pins


def named_nets(path):
    nets = {}
    for section, words in def_statements(path, {"NETS"}, True):
        if words is None:
            continue
        nets[plain(words[1])] = [(plain(words[at + 1]), words[at + 2]) for at, word in enumerate(words)
                                 if word == "(" and words[at + 1] != "PIN"]
    return nets


# Every pin that the map moves must be on its net after, and a net that a used spare drives holds exactly the pins
# that the map puts on it. Every other pin of a spare has its inputs on the cluster's low net and its outputs on
# no net that another pin shares.
def wiring_faults(design, clusters, used, pins, nets):
    faults = []
    names = {plain(component.name) for component in design.components}
    for name in used:
        if name not in names:
            faults.append(f"the spare map takes {name}, which is not in the layout")
    spares = {plain(component.name) for cells in clusters for component in cells}
    net_of, spare_pins = {}, {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[inst, pin] = net
            if inst in spares:
                spare_pins.setdefault(inst, []).append((pin, net))
    on_net = {}
    for inst, pin, _, after in pins:
        on_net.setdefault(after, set()).add((inst, pin))
    for inst, pin, _, after in pins:
        if inst not in names:
            faults.append(f"the spare map moves {inst}/{pin}, and {inst} is not in the layout")
            continue
        actual = net_of.get((inst, pin), "-")
        if actual != after:
            faults.append(f"{inst}/{pin} is on net {actual}, the spare map gives {after}")

    moved = {(inst, pin) for inst, pin, _, _ in pins}
    for cells in clusters:
        for component in cells:
            name = plain(component.name)
            low = f"spare_c{SPARE.match(name).group(1)}_low"
            state = "used" if name in used else "free"
            for pin, net in spare_pins.get(name, []):
                connections = nets[net]
                if (name, pin) in moved:
                    if pin in component.master.outputs and name in used:
                        for inst, other in sorted(set(connections) - on_net.get(net, set())):
                            faults.append(f"net {net} of {name}/{pin} reaches {inst}/{other}, which the spare map "
                                          f"does not put on it")
                elif pin not in component.master.outputs and net != low:
                    faults.append(f"{state} spare input {name}/{pin} is on net {net}, not {low}")
                elif pin in component.master.outputs and net != low and len(connections) > 1:
                    faults.append(f"{state} spare output {name}/{pin} drives net {net} with {len(connections) - 1} "
                                  f"other pins")
    return faults


# A tie drives its bit when its output net reaches another pin. The other tie of the pair is left open or on a net
# of its own, and exactly one of the two must drive.
def revision_ties(design):
    by_name = {plain(component.name): component for component in design.components}
    loads = Counter()
    for connections in design.nets:
        for name, pin in connections:
            loads[plain(name), pin] += len(connections) - 1

    ties = []
    value = 0
    for bit in range(REVISION_BITS):
        driving = []
        for side, master in REVISION_CELLS.items():
            name = REVISION_TIE.format(bit=bit, side=side)
            component = by_name.get(name)
            if component is None:
                raise Fail(f"revision tie {name} is missing")
            if component.master.name != master:
                raise Fail(f"revision tie {name} is a {component.master.name}, not a {master}")
            drives = any(loads[name, pin] for pin in component.master.outputs)
            if drives:
                driving.append(side)
            ties.append((bit, name, component, drives))
        if len(driving) != 1:
            raise Fail(f"revision bit {bit} is driven by {'both ties' if driving else 'neither tie'}")
        value |= (driving == ["high"]) << bit
    return ties, value


def bounds(components):
    boxes = [component.box() for component in components]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# A cluster takes the region of its centre, in this order: a fence region of the DEF, west of the macros and their
# halo (the column), at or above the lower edge of the north macros, at or below the upper edge of the south macros,
# and between the tiers (the engine band). These are the regions of the floorplan check.
def region_of(point, design, halo):
    x, y = point
    for name, box in design.regions:
        if name in design.fences and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return "port fence"
    macros = [component.box() for component in design.components if component.master.kind.startswith("BLOCK")]
    if not macros:
        raise Fail(f"{design.path} has no macros")
    core = core_box(design)
    north = [box for box in macros if box[1] + box[3] > core[1] + core[3]]
    south = [box for box in macros if box[1] + box[3] <= core[1] + core[3]]
    if not north or not south:
        raise Fail("the macros do not form a north and a south tier")
    if x < min(box[0] for box in macros) - halo:
        return "west column"
    if y >= min(box[1] for box in north):
        return "north tier"
    if y <= max(box[3] for box in south):
        return "south tier"
    return "engine band"


# With a spare map each line ends in the use that the map gives it (its group and function) or in "free".
def spare_list(design, clusters, ties, value, used, map_path):
    lines = [f"# {design.name} spare cells and revision ties, from {os.path.basename(design.path)}",
             "# spare cell: name, cell, x and y of its origin in um, orientation, cluster"
             + (", used by the spare map (group and function) or free" if used else ""),
             "# revision tie: bit, tie, cell, x and y of its origin in um, orientation, drives the bit or open"
             + (", used by the spare map (group and function)" if used else ""),
             f"# revision byte in metal: 8'h{value:02x}"]
    if used:
        lines.insert(1, f"# spare map: {map_path}")

    def use(name, free):
        if not used:
            return ""
        if name in used:
            return f" used {used[name][0]} \"{used[name][1]}\""
        return f" {free}" if free else ""

    for number, cells in enumerate(clusters):
        for component in cells:
            lines.append(f"{component.name:<22} {component.master.name:<22} {component.x:8.3f} {component.y:8.3f} "
                         f"{component.orient:<3} c{number:02d}{use(plain(component.name), 'free')}")
    for bit, name, component, drives in ties:
        lines.append(f"bit {bit} {name:<38} {component.master.name:<22} {component.x:8.3f} {component.y:8.3f} "
                     f"{component.orient:<3} {'drives' if drives else 'open'}{use(name, '')}")
    return "\n".join(lines) + "\n"


def cluster_rows(design, clusters, halo):
    rows = []
    for number, cells in enumerate(clusters):
        box = bounds(cells)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        counts = Counter(short(component.master.name) for component in cells)
        rows.append((f"c{number:02d}", f"{centre[0]:.1f}, {centre[1]:.1f}", region_of(centre, design, halo),
                     counted(counts)))
    return rows


# counts and cell names are joined by a no-break space, which the wrapping keeps together
def counted(counts):
    return ", ".join(f"{count}\u00a0{master}" for master, count in counts.items())


def wrap(text, first="", rest=""):
    return [line.replace("\u00a0", " ") for line in textwrap.wrap(text, 79, initial_indent=first, subsequent_indent=rest)]


def spare_table(design, clusters, rows, used, map_path):
    totals = Counter(short(component.master.name) for cells in clusters for component in cells)
    cells = counted(totals)
    taken = Counter(short(component.master.name) for cells in clusters for component in cells
                    if plain(component.name) in used)
    source = os.path.basename(design.path)
    source = "the final database" if source == "6_final.def" else f"``{source}``"
    lines = [BEGIN, "", ".. list-table::", "   :header-rows: 1", "   :widths: 10 18 16 56", "",
             "   * - Cluster", "     - Place (um)", "     - Region", "     - Cells"]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        for field in row[1:]:
            lines += wrap(field, "     - ", "       ")
    lines += [""] + wrap(f"The {len(clusters)} clusters hold {sum(totals.values())} cells: {cells}.")
    if taken:
        lines += [""] + wrap(f"The spare map ``{map_path}`` uses {sum(taken.values())} of them: {counted(taken)}.")
    lines += [""] + wrap(f"The table is written by ``scripts/spare_inventory.py`` from {source}.")
    return lines + ["", END]


def replace_block(path, lines):
    with open(path) as document:
        text = document.read().split("\n")
    begins = [at for at, line in enumerate(text) if line.strip() == BEGIN]
    ends = [at for at, line in enumerate(text) if line.strip() == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise Fail(f"{path} does not hold one '{BEGIN}' line and one '{END}' line after it")
    text[begins[0]:ends[0] + 1] = lines
    with open(path + ".new", "w") as document:
        document.write("\n".join(text))
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Spare cells and revision ties of a placed or routed DEF")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("-o", "--list", help="spare list to write")
    parser.add_argument("--rst", help="document whose spare table to replace")
    parser.add_argument("--cells", default=os.environ.get("SPARE_CELLS"),
                        help="cell mix of a cluster as kind:master:count (default: SPARE_CELLS)")
    parser.add_argument("--lef", action="append", help="LEF file, repeatable (default: every LEF of the kit)")
    parser.add_argument("--halo", type=float, help="macro halo in um (default: MACRO_HALO)")
    parser.add_argument("--map", default=os.environ.get("SPARE_MAP", ""),
                        help="spare map of a metal fix (default: SPARE_MAP, none when empty)")
    arguments = parser.parse_args()
    if not arguments.cells:
        raise Fail("no cell mix in --cells or SPARE_CELLS")
    mix = cell_mix(arguments.cells)
    used, pins = read_map(arguments.map) if arguments.map else ({}, [])

    design = read_def(arguments.def_path, read_lefs(kit_lefs(arguments.lef)), True)
    clusters = spare_clusters(design, mix)
    ties, value = revision_ties(design)
    rows = cluster_rows(design, clusters, halo_setting(arguments))
    if used:
        faults = wiring_faults(design, clusters, used, pins, named_nets(arguments.def_path))
        for fault in faults:
            print(f"FAIL {fault}")
        if faults:
            raise Fail(f"{len(faults)} spare pins are not wired as the spare map {arguments.map} gives")

    if arguments.list:
        with open(arguments.list + ".new", "w") as listing:
            listing.write(spare_list(design, clusters, ties, value, used, arguments.map))
        os.replace(arguments.list + ".new", arguments.list)
        print(f"wrote {arguments.list}")
    if arguments.rst:
        replace_block(arguments.rst, spare_table(design, clusters, rows, used, arguments.map))
        print(f"wrote the spare table of {arguments.rst}")
    regions = Counter(row[2] for row in rows)
    print(f"spares: {sum(len(cells) for cells in clusters)} cells in {len(clusters)} clusters ("
          + ", ".join(f"{count} {region}" for region, count in sorted(regions.items())) + ")")
    if used:
        taken = Counter(SPARE.match(plain(component.name)).group(2) for cells in clusters for component in cells
                        if plain(component.name) in used)
        print(f"spares used by the spare map: {sum(taken.values())} ("
              + ", ".join(f"{kind} {count}" for kind, count in taken.items()) + "), "
              f"{sum(len(cells) for cells in clusters) - sum(taken.values())} free, {len(pins)} pins on the map's nets")
    print(f"revision ties: {len(ties)}, revision byte 8'h{value:02x}")


if __name__ == "__main__":
    run(main)
