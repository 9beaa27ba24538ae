import re
import sys

source, command, port, side, shift, target = sys.argv[1:7]
text = open(source).read()
pattern = r"^(%s )(-?[\d.]+)( .* -%s \[get_ports \{%s\}\])$" % (command, side, re.escape(port))


def moved(match):
    return "%s%.4f%s" % (match.group(1), float(match.group(2)) + float(shift), match.group(3))


# the one budget of the port moves by the same amount
text, count = re.subn(pattern, moved, text, flags=re.M)
if count != 1:
    sys.exit("%s has %d %s -%s lines for %s" % (source, count, command, side, port))
open(target, "w").write(text)
