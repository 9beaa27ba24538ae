import re
import sys

source, name, target = sys.argv[1:4]
lines = open(source).read().split("\n")
section = None
skipping = False
removed = 0
kept = []
for line in lines:
    stripped = line.strip()
    if re.match(r"(COMPONENTS|NETS) \d+ ;$", stripped):
        section = stripped.split()[0]
    elif stripped.startswith("END "):
        section = None
    if section == "COMPONENTS" and (skipping or stripped.startswith("- %s " % name)):
        removed += not skipping
        skipping = not stripped.endswith(";")
        continue
    if section == "NETS":
        line = re.sub(r"\(\s*%s\s+\S+\s*\)\s*" % re.escape(name), "", line)
    kept.append(line)
if removed != 1:
    sys.exit("%s has %d components named %s" % (source, removed, name))

# the component count follows
text = re.sub(r"^COMPONENTS (\d+) ;$", lambda match: "COMPONENTS %d ;" % (int(match.group(1)) - 1), "\n".join(kept),
              count=1, flags=re.M)
open(target, "w").write(text)
