import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
out = []
pin = None
for line in lines:
    out.append(line)
    start = re.match(r"\s*PIN\s+(\S+)", line)
    if start:
        pin = start.group(1)
    elif pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        out.append(line[: len(line) - len(line.lstrip())] + "ANTENNAGATEAREA 0.06 ;\n")
    elif pin and re.match(r"\s*END\s+" + re.escape(pin) + r"\s*$", line):
        pin = None
open(target, "w").writelines(out)
