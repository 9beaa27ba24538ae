import re
import sys

source, target = sys.argv[1:3]
name = sys.argv[3] if len(sys.argv) > 3 else None
lines = open(source).read().split("\n")

# a standard cell sits on the site grid of a row, which a macro need not
rows = []
for line in lines:
    match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$", line.strip())
    if match:
        rows.append(tuple(int(value) for value in match.groups()))
if not rows:
    sys.exit("%s has no rows of one site height" % source)


def row_of(x, y):
    for origin_x, origin_y, count, step in rows:
        if y == origin_y and origin_x <= x < origin_x + count * step and (x - origin_x) % step == 0:
            return origin_x, count, step
    return None


# components may span several lines up to their semicolon
section = False
start = None
moved = None
for index, line in enumerate(lines):
    stripped = line.strip()
    if re.match(r"COMPONENTS \d+ ;$", stripped):
        section = True
        continue
    if stripped == "END COMPONENTS":
        break
    if not section:
        continue
    if stripped.startswith("- "):
        start = index
    if start is None or not stripped.endswith(";"):
        continue
    text = "\n".join(lines[start:index + 1])
    words = text.split()
    start = None
    if name is not None and words[1] != name:
        continue
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    row = place and row_of(int(place.group(2)), int(place.group(3)))
    if not row:
        if name is not None:
            sys.exit("%s is not placed on a row" % name)
        continue

    # one site to the right, or to the left at the end of the row
    x, y = int(place.group(2)), int(place.group(3))
    origin_x, count, step = row
    new_x = x + step if x + step < origin_x + count * step else x - step
    text = text[:place.start(2)] + str(new_x) + text[place.end(2):]
    first = text.split("\n")
    lines[index + 1 - len(first):index + 1] = first
    moved = (words[1], words[2], x, new_x, y)
    break

if moved is None:
    sys.exit("%s has no %s" % (source, "component named %s" % name if name else "standard cell on a row"))
open(target, "w").write("\n".join(lines))
print("moved %s (%s) from x %d to %d at y %d" % moved)
