import re
import sys

layout, map_path, case, target = sys.argv[1:5]
if case not in ("wired", "free"):
    sys.exit("the case is wired or free, not %s" % case)

used, pins = {}, []
for line in open(map_path):
    words = line.split()
    if words and words[0] == "use":
        used[words[1]] = words[2]
    elif words and words[0] == "pin":
        pins.append(tuple(words[1:5]))
registers = [inst for inst in used if re.match(r"spare_c\d+_dff\d+$", inst)]
if len(registers) < 2:
    sys.exit("%s uses fewer than two spare registers" % map_path)
moves_of = {}
for inst, pin, before, after in pins:
    moves_of.setdefault(inst, {})[pin] = (before, after)

# changes as instance, pin and the net it goes to
# A used register takes its clock and another its scan input from their nets before the fix. A free register of a
# cluster that the map leaves alone goes onto a chain net and a clock net of the fix, and a free inverter of the next
# such cluster drives a logic net.
if case == "wired":
    changes = [(registers[0], "CLK", moves_of[registers[0]]["CLK"][0]),
               (registers[1], "SI", moves_of[registers[1]]["SI"][0])]
else:
    text = open(layout).read()
    clusters = sorted({int(number) for number in re.findall(r"\bspare_c(\d+)_dff0\b", text)})
    taken = {int(re.match(r"spare_c(\d+)_", inst).group(1)) for inst in used if inst.startswith("spare_")}
    free = [number for number in clusters if number not in taken]
    if len(free) < 2:
        sys.exit("%s leaves fewer than two clusters free" % map_path)
    logic = [before for inst, pin, before, after in pins
             if not inst.startswith("spare_") and before != "-" and not before.startswith("spare_")]
    if not logic:
        sys.exit("%s moves no logic pin off a net" % map_path)
    changes = [("spare_c%02d_dff0" % free[0], "SI", moves_of[registers[0]]["SI"][1]),
               ("spare_c%02d_dff0" % free[0], "CLK", moves_of[registers[0]]["CLK"][1]),
               ("spare_c%02d_inv0" % free[1], "Y", logic[0])]
lines = open(layout).read().split("\n")


def def_move(inst, pin, net):
    pattern = re.compile(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(inst), re.escape(pin)))
    section = head = False
    found = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"NETS \d+ ;$", stripped):
            section = True
            continue
        if not section:
            continue
        if stripped == "END NETS":
            break
        if stripped.startswith("- "):
            name = stripped.split()[1]
            head = True
            if name == net:
                line = lines[index] = line.replace("- %s" % net, "- %s ( %s %s )" % (net, inst, pin), 1)
        # the pins of a net come before its first property
        if not head or stripped.startswith("+"):
            head = False
            continue
        part = line.split(" + ")[0]
        if name != net and pattern.search(part):
            lines[index] = pattern.sub("", part, count=1) + line[len(part):]
            found = name
        if " + " in line or stripped.endswith(";"):
            head = False
    return found


def verilog_move(inst, pin, net):
    start = next((index for index, line in enumerate(lines) if re.match(r"\s*\S+\s+%s\s+\(" % re.escape(inst), line)),
                 None)
    if start is None:
        sys.exit("%s has no instance %s" % (layout, inst))
    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
    statement = "\n".join(lines[start:end + 1])
    match = re.search(r"\.%s\(([^)]*)\)" % re.escape(pin), statement)
    found = match.group(1).strip() if match else None
    if match and net == "-":
        statement = re.sub(r"\s*\.%s\([^)]*\),?" % re.escape(pin), "", statement, count=1)
    elif match:
        statement = statement[:match.start(1)] + net + statement[match.end(1):]
    elif net != "-":
        statement = statement.replace("(", "(.%s(%s),\n    " % (pin, net), 1)
    lines[start:end + 1] = statement.split("\n")
    return found


def def_unroute(names):
    # The wires of a net that gains or loses a pin no longer match its pins, and the extractor writes no valid
    # parasitics for it, so such a net is left unrouted.
    section = False
    index = 0
    while index < len(lines):
        stripped = lines[index].strip()
        if re.match(r"NETS \d+ ;$", stripped):
            section = True
        elif section and stripped == "END NETS":
            break
        elif section and stripped.startswith("- ") and stripped.split()[1] in names:
            end = index
            while not lines[end].rstrip().endswith(";"):
                end += 1
            block = "\n".join(lines[index:end + 1])
            head = block.split("+ ROUTED")[0].rstrip()
            lines[index:end + 1] = (head if head.endswith(";") else head + " ;").split("\n")
        index += 1


move = def_move if layout.endswith(".def") else verilog_move
touched = set()
for inst, pin, net in changes:
    before = move(inst, pin, net)
    touched.update(name for name in (before, net) if name and name != "-")
    print("moved %s/%s from %s to %s" % (inst, pin, before or "no net", net))
if layout.endswith(".def"):
    def_unroute(touched)
open(target, "w").write("\n".join(lines))
