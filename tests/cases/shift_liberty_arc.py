import re
import sys

source, pin, timing_type, shift, target = sys.argv[1:6]
text = open(source).read()
start = text.index('pin("%s")' % pin)
group = text.index("timing_type : %s;" % timing_type, start)
table = text.index("values(", group)
end = text.index(");", table)


def moved(match):
    return "%.2f" % (float(match.group(0)) + float(shift))


# every entry of the arc's first table moves by the same amount
text = text[:table] + re.sub(r"-?\d+(\.\d+)?", moved, text[table:end]) + text[end:]
open(target, "w").write(text)
