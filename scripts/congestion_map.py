import re
import struct
import sys
import zlib

report_path, def_path, lef_paths, png_path = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4]
pixel_um = float(sys.argv[5]) if len(sys.argv) > 5 else 6.9

# MACRO SIZES
sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

# DIE, MACROS AND CROSSBAR
units = 1000.0
die = None
macros = []
crossbar = [1e12, 1e12, -1e12, -1e12]
component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(def_path) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("END COMPONENTS"):
            break
        elif line.lstrip().startswith("- "):
            found = component.match(line.strip())
            if not found:
                continue
            name, master, x, y, orient = found.groups()
            x = float(x) / units
            y = float(y) / units
            if master in sizes:
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((x, y, x + width, y + height))
            elif re.match(r"\\?u_(shift_xbar|tap_file)", name):
                crossbar = [min(crossbar[0], x), min(crossbar[1], y), max(crossbar[2], x), max(crossbar[3], y)]
if die is None:
    sys.exit("no DIEAREA in " + def_path)

# CONGESTION
# The worst ratio of usage to capacity that the report gives for each gcell.
width = int(die[2] / pixel_um) + 1
height = int(die[3] / pixel_um) + 1
ratio = [[0.0] * width for _ in range(height)]
item = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
count = 0
for match in item.finditer(open(report_path).read()):
    capacity, usage = int(match.group(1)), int(match.group(2))
    x0, y0, x1, y1 = (float(match.group(n)) for n in range(4, 8))
    value = usage / max(capacity, 1)
    for row in range(int(y0 / pixel_um), min(height, int(y1 / pixel_um) + 1)):
        for column in range(int(x0 / pixel_um), min(width, int(x1 / pixel_um) + 1)):
            ratio[row][column] = max(ratio[row][column], value)
    count += 1
if count == 0:
    sys.exit("no congestion items in " + report_path)

# PICTURE
# Grey macros, white free gcells, yellow to red where usage exceeds capacity, and a blue
# frame round the crossbar and tap file.
def colour(value):
    if value <= 0.0:
        return (255, 255, 255)
    if value <= 1.0:
        return (255, 240, 150)
    shade = min(1.0, (value - 1.0) / 3.0)
    return (255, int(180 * (1 - shade)), 0)

pixels = [[colour(ratio[height - 1 - row][column]) for column in range(width)] for row in range(height)]
for x0, y0, x1, y1 in macros:
    for row in range(int(y0 / pixel_um), min(height, int(y1 / pixel_um))):
        for column in range(int(x0 / pixel_um), min(width, int(x1 / pixel_um))):
            if ratio[row][column] <= 0.0:
                pixels[height - 1 - row][column] = (190, 190, 190)
if crossbar[2] > crossbar[0]:
    left, bottom, right, top = (int(value / pixel_um) for value in crossbar)
    for column in range(max(0, left), min(width, right + 1)):
        for row in (bottom, top):
            if 0 <= row < height:
                pixels[height - 1 - row][column] = (0, 0, 255)
    for row in range(max(0, bottom), min(height, top + 1)):
        for column in (left, right):
            if 0 <= column < width:
                pixels[height - 1 - row][column] = (0, 0, 255)

raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
over = sum(1 for line in ratio for value in line if value > 1.0)
print("congestion map: %d items, %d of %d gcells over capacity, %s" % (count, over, width * height, png_path))
