import argparse
import re
import sys

MONITORED = re.compile(r"^SRAM GAP (\S+) monitored$")
SMALLEST = re.compile(r"^SRAM GAP (\S+) smallest (\d+) at cycle (\d+), word (\d+)$")


def instance_name(path):
    name = path.split(".", 1)[1] if "." in path else path
    return name.removesuffix(".u_gap_monitor")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--bank-limit", type=int, required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failures = []
    smallest = {}
    for log in args.logs:
        monitored = set()
        with open(log, errors="replace") as lines:
            for line in lines:
                line = line.strip()
                if not line.startswith("SRAM GAP"):
                    continue
                found = MONITORED.match(line)
                if found:
                    monitored.add(instance_name(found.group(1)))
                    continue
                found = SMALLEST.match(line)
                if not found:
                    failures.append(f"{log}: unparsed line: {line}")
                    continue
                name = instance_name(found.group(1))
                distance = int(found.group(2))
                if name not in smallest or distance < smallest[name][0]:
                    smallest[name] = (distance, log, int(found.group(3)), int(found.group(4)))
        if len(monitored) != args.instances:
            failures.append(f"{log}: {len(monitored)} SRAMs monitored, {args.instances} expected")

    # REPORT
    for name in sorted(smallest):
        distance, log, cycle, word = smallest[name]
        print(f"{name:45s} smallest distance {distance:6d} cycles (word {word}, cycle {cycle}, {log})")
        if distance == 0:
            failures.append(f"{name} reads word {word} at the edge that writes it, cycle {cycle} of {log}")
        elif ".u_bank." in name and distance < args.bank_limit:
            failures.append(f"{name} reads a word {distance} cycles after writing it, under {args.bank_limit}")
    if len(smallest) != args.instances:
        failures.append(f"{len(smallest)} SRAMs read a written word, {args.instances} expected")

    for failure in failures:
        print(f"FAIL sram gaps: {failure}")
    if failures:
        return 1
    print(f"PASS sram gaps: {len(smallest)} SRAMs over {len(args.logs)} runs, no read of a word at the edge that "
          f"writes it, banks at least {args.bank_limit} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
