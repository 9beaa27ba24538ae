import re
import sys

# short: a changed net of the fix takes a copy of one M2 segment of a held net
# open: a changed net loses the first wire segment of its route
kind, source, changed_list, target = sys.argv[1:5]
changed = {line.strip().replace("\\", "") for line in open(changed_list) if line.strip()}
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
entries = re.split(r"\n(?=\s*- )", text[start:end])


def name_of(entry):
    match = re.match(r"\s*- (\S+)", entry)
    return match.group(1) if match else None


segment = None
if kind == "short":
    for entry in entries:
        name = name_of(entry)
        if name is None or name.replace("\\", "") in changed:
            continue
        wire = re.search(r"(?:ROUTED|NEW) M2 \( (\d+) (\d+) \) \( (\d+) \* \)", entry)
        if wire:
            segment = "NEW M2 ( %s %s ) ( %s * )" % wire.groups()
            held = name
            break
    if segment is None:
        sys.exit("no held net with an M2 segment")

for index, entry in enumerate(entries):
    name = name_of(entry)
    if not name or name.replace("\\", "") not in changed or "+ ROUTED" not in entry:
        continue
    if kind == "short":
        entries[index] = entry.rstrip().rstrip(";").rstrip() + "\n      " + segment + " ;"
        print("copied %s of %s onto %s" % (segment, held, name))
        break
    wires = re.findall(r"\n[ \t]*NEW M[2-4] \( \d+ \d+ \) \( [\d*]+ [\d*]+ \)(?=\n)", entry)
    if len(wires) >= 2:
        entries[index] = entry.replace(wires[0], "", 1)
        print("removed %s from %s" % (wires[0].strip(), name))
        break
else:
    sys.exit("no routed changed net to change")

open(target, "w").write(text[:start] + "\n".join(entries) + text[end:])
