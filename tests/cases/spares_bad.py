import re
import sys

source, reach, target = sys.argv[1:4]
reach = float(reach)
text = open(source).read()


def section(name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.M | re.S)
    if not match:
        sys.exit("%s has no %s section" % (source, name))
    return match, [statement.strip() for statement in match.group(2).split(";") if statement.strip()]


components_match, components = section("COMPONENTS")
nets_match, nets = section("NETS")
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

# components by name, with master and location
placed = {}
for index, statement in enumerate(components):
    match = re.match(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
    if match:
        name, master, x, y = match.groups()
        placed[name] = (master, int(x), int(y), index)

clusters = {}
for name in placed:
    match = re.match(r"spare_(c\d+)_", name)
    if match:
        clusters.setdefault(match.group(1), []).append(name)
if not clusters:
    sys.exit("%s has no spare clusters" % source)


def centre(names):
    return (sum(placed[name][1] for name in names) / len(names), sum(placed[name][2] for name in names) / len(names))


def distance(a, b):
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / units


# nets by name, with the instance pins before any routing
def pins(statement):
    head = statement.split(" + ")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


net_index = {}
for index, statement in enumerate(nets):
    net_index[statement.split()[1]] = index


def remove_pin(inst, pin):
    for index, statement in enumerate(nets):
        if (inst, pin) in pins(statement):
            nets[index] = re.sub(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(inst), re.escape(pin)), "", statement, count=1)
            return statement.split()[1]
    return None


def add_pin(net, inst, pin):
    index = net_index[net]
    name = nets[index].split()[1]
    nets[index] = nets[index].replace(name, "%s ( %s %s )" % (name, inst, pin), 1)


deleted = set()


def delete(name):
    deleted.add(name)
    for index, statement in enumerate(nets):
        connections = [inst for inst, pin in pins(statement)]
        if name in connections:
            nets[index] = re.sub(r"\(\s*%s\s+\S+\s*\)\s*" % re.escape(name), "", statement)


first = min(clusters, key=lambda tag: int(tag[1:]))

# register out of reach
# The clusters around the register farthest from the first cluster are deleted until none is left within the reach
# and 5 um more, which covers taking the cells' origins for their centres.
registers = [name for name, entry in placed.items() if re.match(r"(SDFH|DFFHQN)", entry[0]) and not name.startswith("spare_")]
first_centre = centre(clusters[first])
stranded = max(registers, key=lambda name: distance(placed[name][1:3], first_centre))
spot = placed[stranded][1:3]
removed = []
for tag in sorted(clusters, key=lambda tag: distance(spot, centre(clusters[tag]))):
    if distance(spot, centre(clusters[tag])) > reach + 5:
        break
    if tag == first:
        sys.exit("the register %s has the first cluster within reach" % stranded)
    removed.append(tag)
    for name in clusters[tag]:
        delete(name)
    net = "spare_%s_low" % tag
    if net in net_index:
        deleted.add(net)
print("%s is left without the clusters %s" % (stranded, " ".join(removed)))
remaining = sorted((tag for tag in clusters if tag not in removed), key=lambda tag: int(tag[1:]))
if len(remaining) < 3:
    sys.exit("too few clusters are left")

# the last flop of the first cluster
flops = sorted((name for name in clusters[first] if re.match(r"spare_c\d+_dff\d+$", name)), key=lambda name: int(re.search(r"\d+$", name).group()))
if not flops:
    sys.exit("the first cluster has no flop")
delete(flops[-1])
print("deleted %s" % flops[-1])

# two nets between logic gates, away from ports, clocks, scan paths and spares
gate = re.compile(r"(NAND|NOR|AND|OR|AO|OA|XOR|XNOR|MAJ)")
functional = []
for statement in nets:
    connections = pins(statement)
    if len(connections) < 2 or "+ USE CLOCK" in statement or any(inst == "PIN" for inst, pin in connections):
        continue
    if all(inst in placed and not inst.startswith("spare_") and gate.match(placed[inst][0]) for inst, pin in connections):
        functional.append(statement.split()[1])
    if len(functional) == 2:
        break
if len(functional) < 2:
    sys.exit("no two nets between logic gates")

# a spare input on a functional net
moved = "spare_%s_nand0" % remaining[1]
if remove_pin(moved, "A") != "spare_%s_low" % remaining[1]:
    sys.exit("%s/A is not on its cluster's low net" % moved)
add_pin(functional[0], moved, "A")
print("moved %s/A onto %s" % (moved, functional[0]))

# a spare output on a functional net
driver = "spare_%s_inv0" % remaining[2]
if driver not in placed:
    sys.exit("%s is missing" % driver)
add_pin(functional[1], driver, "Y")
print("connected %s/Y to %s" % (driver, functional[1]))

# the high tie of revision bit 3 pulled 5 um away from its pair
tie = r"u_ring_node.u_revision.g_bit\[3\].u_high"
if tie not in placed:
    sys.exit("%s is missing" % tie)
index = placed[tie][3]
shift = round(5 * units / 54) * 54
components[index] = re.sub(r"\(\s*(-?\d+)\s+", lambda match: "( %d " % (int(match.group(1)) + shift), components[index], count=1)
print("moved %s by %g um" % (tie, shift / units))

# write the copy
kept_components = [statement for statement in components if statement.split()[1] not in deleted]
kept_nets = [statement for statement in nets if statement.split()[1] not in deleted]
text = (text[:components_match.start()] + "COMPONENTS %d ;\n" % len(kept_components)
        + "".join("    %s ;\n" % statement for statement in kept_components) + "END COMPONENTS\n"
        + text[components_match.end():nets_match.start()] + "NETS %d ;\n" % len(kept_nets)
        + "".join("    %s ;\n" % statement for statement in kept_nets) + "END NETS\n" + text[nets_match.end():])
groups = re.search(r"^GROUPS \d+ ;\n.*?^END GROUPS\n", text, re.M | re.S)
if groups:
    members = re.sub(r"(?<=\s)(\S+)(?=\s)", lambda match: "" if match.group(1) in deleted else match.group(1), groups.group())
    text = text[:groups.start()] + members + text[groups.end():]
open(target, "w").write(text)
