import re
import sys

names = sys.argv[1].split(",")
source, target = sys.argv[2], sys.argv[3]
text = open(source).read()
for name in names:
    text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?" + name + r"\s*;", lambda m: "wire " + (m.group(1) or "") + name + ";", text)
    if count != 1:
        sys.exit(f"{source}: output {name} declared {count} times")
    header_end = text.index(";")
    header = re.sub(r",?\s*\b" + name + r"\b\s*(?=[,)])", "", text[:header_end], count=1)
    header = header.replace("(,", "(")
    text = header + text[header_end:]
open(target, "w").write(text)
