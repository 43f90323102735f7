import re
import sys

# PINS OF A DEF
# Signal pins only: name, layer, shape and placed point, with the edge they stand on.
def read_pins(path):
    units = None
    die = None
    pins = {}
    supplies = set()
    text = open(path).read()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if found:
        units = float(found.group(1))
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if found:
        die = tuple(int(n) for n in found.groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if units is None or die is None or section is None:
        sys.exit("FAIL pins: %s has no units, die area or PINS section" % path)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        name = name.group(1)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            supplies.add(name)
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not layer or not placed:
            sys.exit("FAIL pins: %s in %s has no shape or place" % (name, path))
        x, y = int(placed.group(1)), int(placed.group(2))
        shape = [int(layer.group(n)) for n in range(2, 6)]
        if placed.group(3) not in ("N", "S", "FN", "FS"):
            shape = [shape[1], shape[0], shape[3], shape[2]]
        box = (x + min(shape[0], shape[2]), y + min(shape[1], shape[3]), x + max(shape[0], shape[2]), y + max(shape[1], shape[3]))
        if box[0] == die[0]:
            edge = "west"
        elif box[2] == die[2]:
            edge = "east"
        elif box[1] == die[1]:
            edge = "south"
        elif box[3] == die[3]:
            edge = "north"
        else:
            edge = "inside"
        pins[name] = {"layer": layer.group(1), "shape": tuple(int(layer.group(n)) for n in range(2, 6)),
                      "x": x, "y": y, "orient": placed.group(3), "edge": edge}
    if not pins:
        sys.exit("FAIL pins: no signal pins in %s" % path)
    return units, pins

def order(pins, edge):
    along = "y" if edge in ("west", "east") else "x"
    return [name for name, pin in sorted(pins.items(), key=lambda item: item[1][along]) if pin["edge"] == edge]

first_path, second_path = sys.argv[1], sys.argv[2]
units, first = read_pins(first_path)
_, second = read_pins(second_path)
failures = []

# SAME PINS, PLACES AND ORDER
for name in sorted(set(first) | set(second)):
    if name not in first or name not in second:
        failures.append("%s is in only one layout" % name)
        continue
    a, b = first[name], second[name]
    for key in ("edge", "layer", "shape", "x", "y", "orient"):
        if a[key] != b[key]:
            failures.append("%s differs in %s: %s against %s" % (name, key, a[key], b[key]))
for pins, path in ((first, first_path), (second, second_path)):
    for name, pin in pins.items():
        if pin["edge"] in ("north", "inside"):
            failures.append("%s stands on the %s in %s" % (name, pin["edge"], path))
for edge in ("west", "east", "south"):
    if order(first, edge) != order(second, edge):
        failures.append("the order on the %s edge differs" % edge)

for failure in failures[:20]:
    print("FAIL pins: " + failure)
counts = ", ".join("%s %d" % (edge, len(order(first, edge))) for edge in ("west", "east", "south"))
if failures:
    print("PIN COMPARISON FAILED (%d differences)" % len(failures))
    sys.exit(1)
print("PIN COMPARISON PASSED: %d signal pins alike in place and order (%s)" % (len(first), counts))
