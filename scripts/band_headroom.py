#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

import numpy as np

HORIZONTAL_LAYERS = ("met1", "met3")
VERTICAL_LAYERS = ("met2", "met4")


def fail(message):
    print(f"FAIL band headroom: {message}")
    sys.exit(1)


# LEF
def read_lefs(paths):
    sizes, classes, rules = {}, {}, {}
    for path in paths:
        macro = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, layer = words[1], None
            elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
                rules.setdefault(layer, {})
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] in ("WIDTH", "SPACING") and len(words) == 3:
                rules[layer].setdefault(words[0].lower(), float(words[1]))
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = words[1]
    return sizes, classes, rules


# DEF
def read_def(path, sizes, classes):
    units = None
    die = None
    grid = {}
    tracks = {}
    macros = []
    special = []
    wires = []
    section = None
    layer = None
    point = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                units = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif head == "GCELLGRID":
                grid[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
            elif head == "TRACKS":
                tracks[(words[8], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
            elif head in ("COMPONENTS", "SPECIALNETS", "NETS") and section is None:
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and head == "-":
                master = words[2]
                if classes.get(master) == "BLOCK":
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if not match:
                        fail(f"macro {words[1]} has no placement")
                    x, y = int(match.group(1)), int(match.group(2))
                    width, height = (round(value * units) for value in sizes[master])
                    if match.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((x, y, x + width, y + height))
            elif section in ("SPECIALNETS", "NETS"):
                if head == "-":
                    layer = None
                    continue
                tokens = re.findall(r"\([^)]*\)|\S+", line)
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    index += 1
                    if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                        layer = tokens[index]
                        index += 1
                        width = None
                        if section == "SPECIALNETS" and index < len(tokens) and tokens[index].isdigit():
                            width = int(tokens[index])
                            index += 1
                        point = None
                    elif token in ("RECT", "VIRTUAL"):
                        index += 1
                        point = None
                    elif token == ";":
                        layer = point = None
                    elif token.startswith("(") and layer is not None:
                        values = token.strip("() ").split()
                        if len(values) < 2 or (point is None and "*" in values[:2]):
                            fail(f"unparsed wire point {token} in {section}")
                        x = point[0] if values[0] == "*" else int(values[0])
                        y = point[1] if values[1] == "*" else int(values[1])
                        if point is not None and (x, y) != point:
                            if section == "NETS":
                                wires.append((layer, point[0], point[1], x, y))
                            elif width is not None:
                                special.append((layer, point[0], point[1], x, y, width))
                        point = (x, y)
    if units is None or die is None or "X" not in grid or "Y" not in grid:
        fail(f"{path} lacks units, die area or gcell grid")
    return units, die, grid, tracks, macros, special, wires


# GUIDES
def read_guides(path):
    guides = []
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.strip())
            if match:
                x0, y0, x1, y1 = (int(match.group(n)) for n in range(1, 5))
                guides.append((match.group(5), x0, y0, x1, y1))
    if not guides:
        fail(f"{path} holds no guides")
    return guides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--guides", help="global route guides; without them the DEF's wires are counted")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--busy", type=float, default=0.9, help="share of tracks that makes an edge busy")
    parser.add_argument("--busy-share-max", type=float, required=True)
    parser.add_argument("--worst-max", type=float, help="limit on the fullest edge; without it the edge is only reported")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    sizes, classes, rules = read_lefs(args.lef)
    units, die, grid, tracks, macros, special, wires = read_def(args.def_file, sizes, classes)
    if not macros:
        fail("no macros found")
    if args.guides:
        segments = read_guides(args.guides)
        source = "global route guides"
    else:
        if not wires:
            fail(f"{args.def_file} has no routed wires")
        segments = wires
        source = "detailed route wires"

    # Band between the macro rows, whole gcells only
    x_origin, x_count, step = grid["X"]
    y_origin, y_count, y_step = grid["Y"]
    if step != y_step:
        fail("gcells are not square")
    low_edge = min(box[1] for box in macros)
    high_edge = max(box[3] for box in macros)
    band_low = max(box[3] for box in macros if box[1] == low_edge)
    band_high = min(box[1] for box in macros if box[3] == high_edge)
    row_first = -(-(band_low - y_origin) // step)
    row_last = (band_high - y_origin) // step - 1
    column_count = x_count - 1
    if row_last < row_first:
        fail("the band holds no whole gcell row")

    # Usage by crossing
    # Every wire on met1 to met4 counts for the direction it runs in, wrong-way jogs too.
    usage = {
        "horizontal": np.zeros((x_count + 2, y_count + 2), dtype=np.int64),
        "vertical": np.zeros((x_count + 2, y_count + 2), dtype=np.int64),
    }
    for segment in segments:
        layer = segment[0]
        if layer not in HORIZONTAL_LAYERS + VERTICAL_LAYERS:
            continue
        x0, y0, x1, y1 = segment[1:5]
        if args.guides:
            horizontal = (x1 - x0) > (y1 - y0)
            center_x, center_y = (x0 + x1) // 2, (y0 + y1) // 2
        else:
            horizontal = y0 == y1
            center_x, center_y = x0, y0
        low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
        origin = x_origin if horizontal else y_origin
        first = (low - origin) // step + 1
        last = (high - origin - 1) // step
        if last < first:
            continue
        if horizontal:
            row = (center_y - y_origin) // step
            usage["horizontal"][first, row] += 1
            usage["horizontal"][last + 1, row] -= 1
        else:
            column = (center_x - x_origin) // step
            usage["vertical"][column, first] += 1
            usage["vertical"][column, last + 1] -= 1
    usage["horizontal"] = np.cumsum(usage["horizontal"], axis=0)
    usage["vertical"] = np.cumsum(usage["vertical"], axis=1)

    # Capacity: tracks across the edge that no supply wire covers
    # Supply wires are indexed by the coordinate across them, so that each edge looks only at
    # those near its own gcell.
    special_index = {}
    for name, sx0, sy0, sx1, sy1, width in special:
        if sy0 == sy1:
            special_index.setdefault((name, True), []).append((sy0, min(sx0, sx1), max(sx0, sx1), width // 2))
        if sx0 == sx1:
            special_index.setdefault((name, False), []).append((sx0, min(sy0, sy1), max(sy0, sy1), width // 2))
    for key, entries in special_index.items():
        entries.sort()
        special_index[key] = ([entry[0] for entry in entries], entries, max(entry[3] for entry in entries))

    def capacity(layer, horizontal, index, span_low, span_high):
        key = (layer, "Y" if horizontal else "X")
        if key not in tracks:
            fail(f"no {key[1]} tracks on {layer}")
        start, count, pitch = tracks[key]
        first = max(0, -(-(span_low - start) // pitch))
        last = min(count - 1, (span_high - 1 - start) // pitch)
        positions = np.arange(first, last + 1) * pitch + start
        boundary = (x_origin if horizontal else y_origin) + index * step
        keep_out = round((rules[layer].get("spacing", 0.0) + rules[layer].get("width", 0.0) / 2) * units)
        free = np.ones(len(positions), dtype=bool)
        if (layer, horizontal) in special_index:
            across, entries, widest = special_index[(layer, horizontal)]
            reach = widest + keep_out
            for position, low, high, half in entries[bisect.bisect_left(across, span_low - reach):
                                                     bisect.bisect_right(across, span_high + reach)]:
                if low <= boundary <= high:
                    free &= np.abs(positions - position) >= half + keep_out
        return int(free.sum())

    failed = False
    summary = []
    for direction, layers in (("horizontal", HORIZONTAL_LAYERS), ("vertical", VERTICAL_LAYERS)):
        horizontal = direction == "horizontal"
        ratios = []
        worst = (0.0, None)
        if horizontal:
            edges = [(column, row) for row in range(row_first, row_last + 1) for column in range(1, column_count)]
        else:
            edges = [(column, row) for row in range(row_first + 1, row_last + 1) for column in range(0, column_count)]
        cache = {}
        for column, row in edges:
            used = int(usage[direction][column, row])
            total = 0
            for layer in layers:
                if horizontal:
                    key = (layer, column, row)
                    if key not in cache:
                        cache[key] = capacity(layer, True, column, y_origin + row * step, y_origin + (row + 1) * step)
                else:
                    key = (layer, column, row)
                    if key not in cache:
                        cache[key] = capacity(layer, False, row, x_origin + column * step, x_origin + (column + 1) * step)
                total += cache[key]
            if total == 0:
                fail(f"{direction} edge at gcell {column},{row} has no free track")
            ratio = used / total
            ratios.append(ratio)
            if ratio > worst[0]:
                worst = (ratio, (column, row, used, total))
        ratios = np.array(ratios)
        busy_share = float((ratios > args.busy).mean())
        column, row, used, total = worst[1]
        where = (x_origin + column * step) / units, (y_origin + row * step) / units
        summary.append(f"{direction} {100 * busy_share:.2f}% of {len(ratios)} edges over {100 * args.busy:.0f}%, "
                       f"worst {100 * worst[0]:.1f}% ({used} of {total} tracks at {where[0]:.1f} {where[1]:.1f} um)")
        if busy_share > args.busy_share_max:
            print(f"FAIL band headroom: {args.label}{direction} edges over {100 * args.busy:.0f}% of their tracks "
                  f"are {100 * busy_share:.2f}% of the band, over {100 * args.busy_share_max:.2f}%")
            failed = True
        if args.worst_max is not None and worst[0] > args.worst_max:
            print(f"FAIL band headroom: {args.label}worst {direction} edge uses {100 * worst[0]:.1f}% of its tracks, "
                  f"over {100 * args.worst_max:.1f}%")
            failed = True

    band = f"band {band_low / units:.2f} to {band_high / units:.2f} um, gcell rows {row_first} to {row_last}"
    print(f"band_headroom {args.label}{source}: {band}")
    for line in summary:
        print(f"band_headroom {args.label}{line}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
