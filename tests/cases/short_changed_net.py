import re
import sys

# a changed net of the fix takes a copy of one M2 segment of a held net, which must read as a short
source, changed_list, target = sys.argv[1:4]
changed = {line.strip().replace("\\", "") for line in open(changed_list) if line.strip()}
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
entries = re.split(r"\n(?=\s*- )", text[start:end])

segment = None
for entry in entries:
    match = re.match(r"\s*- (\S+)", entry)
    if not match or match.group(1).replace("\\", "") in changed:
        continue
    wire = re.search(r"(?:ROUTED|NEW) M2 \( (\d+) (\d+) \) \( (\d+) \* \)", entry)
    if wire:
        segment = "NEW M2 ( %s %s ) ( %s * )" % wire.groups()
        held = match.group(1)
        break
if segment is None:
    sys.exit("no held net with an M2 segment")

for index, entry in enumerate(entries):
    match = re.match(r"\s*- (\S+)", entry)
    if match and match.group(1).replace("\\", "") in changed and "+ ROUTED" in entry:
        entries[index] = entry.rstrip().rstrip(";").rstrip() + "\n      " + segment + " ;"
        print("copied %s of %s onto %s" % (segment, held, match.group(1)))
        break
else:
    sys.exit("no routed changed net")

open(target, "w").write(text[:start] + "\n".join(entries) + text[end:])
