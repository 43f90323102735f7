#!/usr/bin/env python3
"""Compare the cells of a layout with those of the layout that it was built on."""

import argparse
import re
import sys

FILL_MASTERS = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")


def components(path):
    cells = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-":
                raise ValueError(f"{path}: unparsed component {' '.join(fields)}")
            name, master = fields[1], fields[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(fields))
            cells[name] = (master, place.groups() if place else None)
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--new", default=None, help="name prefix that new cells must have; without it none may be new")
    parser.add_argument("--ignore-fill", action="store_true", help="leave fillers, decaps and taps out")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        start = components(args.start)
        final = components(args.final)
    except (OSError, ValueError) as error:
        print(f"FAIL base cells{args.label}: {error}")
        return 1

    def kept(cells):
        return {name: cell for name, cell in cells.items() if not (args.ignore_fill and FILL_MASTERS.match(cell[0]))}

    start, final = kept(start), kept(final)
    gone = sorted(set(start) - set(final))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    new = sorted(set(final) - set(start))
    stray = [name for name in new if args.new is None or not name.startswith(args.new)]
    failures = []
    if gone:
        failures.append(f"{len(gone)} cells are gone, first {gone[0]}")
    if changed:
        failures.append(f"{len(changed)} cells moved or changed master, first {changed[0]} {start[changed[0]]} -> {final[changed[0]]}")
    if stray:
        failures.append(f"{len(stray)} new cells are not allowed, first {stray[0]}")
    for failure in failures:
        print(f"FAIL base cells{args.label}: {failure}")
    if failures:
        return 1
    print(f"PASS base cells{args.label}: {len(start)} cells of {args.start} kept, {len(new)} added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
