import re
import sys

source, pin, shift, target = sys.argv[1:5]
text = open(source).read()
block = re.search(r"^\s*PIN %s\n.*?^\s*END %s$" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)


def moved(match):
    left, bottom, right, top = (float(word) for word in match.group(1).split())
    return "RECT  %g %g %g %g ;" % (left + float(shift), bottom, right + float(shift), top)


# every shape of the pin moves along x by the same amount
start, end = block.span()
text = text[:start] + re.sub(r"RECT\s+([-\d.\s]+?)\s*;", moved, text[start:end]) + text[end:]
open(target, "w").write(text)
