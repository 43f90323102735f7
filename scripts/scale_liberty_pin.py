import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: scale_liberty_pin.py LIBERTY PIN FACTOR OUTPUT")
path, pin, factor, output_path = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
lines = open(path).read().split("\n")
start = [number for number, line in enumerate(lines) if line.strip() == 'pin("%s") {' % pin]
if len(start) != 1:
    sys.exit("%s has no single pin %s" % (path, pin))
depth = 0
table = False
scaled = 0
for number in range(start[0], len(lines)):
    line = lines[number]
    if re.match(r"\s*cell_(rise|fall)\(", line):
        table = True
    elif table and re.match(r'\s*(values\()?"[-\d.,eE+]+"', line):
        lines[number] = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda found: "%.5f" % (float(found.group()) * factor), line)
        scaled += 1
    elif "}" in line:
        table = False
    depth += line.count("{") - line.count("}")
    if depth == 0:
        break
if not scaled:
    sys.exit("no delay table of %s was scaled" % pin)
open(output_path, "w").write("\n".join(lines))
