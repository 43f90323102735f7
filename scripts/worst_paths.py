#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
RCX_RULES = {"ss": "max", "tt": "nom", "ff": "min"}
COUNT = 5
CHANNEL_MAX_UM = 100.0
ACROSS_BAND_UM = 500.0
MOUTH_UM = 1.0
TIE_NS = 0.00005
RETIME_LIMIT_NS = 0.020
DETAIL_CELL_NS = 0.3
DETAIL_WIRE_NS = 0.010
PARTS = ("cell", "band", "channel", "other", "sram")
PART_NAMES = {
    "cell": "cell delay",
    "band": "wire across the band",
    "channel": "wire through a channel",
    "other": "other wire",
    "sram": "SRAM",
}
NOTES_MARK = ".. notes kept when the record is regenerated"

LABELS = re.compile(
    r"(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
    r"|[\^v] input external delay|input external delay|output external delay|data arrival time"
    r"|data required time|clock uncertainty|clock reconvergence pessimism"
    r"|library (setup|hold|recovery|removal) time|max_delay|min_delay|slack \((MET|VIOLATED)\))$"
)
POINT = re.compile(r"([\^v]) (\S+) \(([^)]*)\)$")


class Failure(Exception):
    pass


# REPORT PARSING
def columns(header):
    spans = []
    start = 0
    for match in re.finditer(r"\S+", header):
        if match.group() == "Description":
            return spans
        spans.append((match.group(), start, match.end()))
        start = match.end()
    raise Failure(f"no Description column in header: {header!r}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}")


def parse_report(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    lines = path.read_text().splitlines()
    paths = []
    current = None
    spans = None
    expect_detail = None
    for number_line, line in enumerate(lines, 1):
        where = f"{path}:{number_line}"
        if line.startswith("Startpoint: "):
            if current is not None:
                raise Failure(f"{where}: path without slack before it")
            current = {"start": line.split()[1], "points": [], "labels": [], "arrival": None}
            expect_detail = "start"
            continue
        if current is None:
            if line.strip() and line.strip() != "No paths found.":
                raise Failure(f"{where}: line outside a path: {line!r}")
            continue
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
            current["end_detail"] = line.split(None, 2)[2] if len(line.split()) > 2 else ""
            expect_detail = "end"
            continue
        if line.startswith("            (") and expect_detail == "start":
            current["start_detail"] = line.strip()
            expect_detail = None
            continue
        if line.startswith("          (") and expect_detail == "end":
            current["end_detail"] = line.strip()
            expect_detail = None
            continue
        if line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
            continue
        if line.startswith("Path Type: "):
            current["type"] = line[len("Path Type: "):].strip()
            continue
        if line.split() and line.split()[-1] == "Description":
            spans = columns(line)
            continue
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        if spans is None:
            raise Failure(f"{where}: value line ahead of the column header")
        fields = {name: line[left:right].strip() for name, left, right in spans}
        text = line[spans[-1][2]:].strip()
        point = POINT.match(text)
        if point:
            current["points"].append({
                "edge": "rise" if point.group(1) == "^" else "fall",
                "pin": point.group(2),
                "cell": point.group(3),
                "time": number(fields["Time"], where),
                "delay": number(fields["Delay"], where) if fields.get("Delay") else 0.0,
                "fanout": fields.get("Fanout", ""),
                "cap": fields.get("Cap", ""),
                "section": "required" if current["arrival"] is not None else "arrival",
            })
            continue
        label = LABELS.match(text)
        if not label:
            raise Failure(f"{where}: unparsed line: {line!r}")
        value = number(fields["Time"] or fields["Delay"], where) if (fields.get("Time") or fields.get("Delay")) else None
        delay = number(fields["Delay"], where) if fields.get("Delay") else None
        if text == "data arrival time" and current["arrival"] is None:
            current["arrival"] = value
            current["arrival_points"] = len(current["points"])
        elif text.startswith("slack"):
            current["slack"] = value
            for key in ("end", "group", "type", "arrival"):
                if current.get(key) is None:
                    raise Failure(f"{where}: path has no {key}")
            paths.append(current)
            current = None
            spans = None
            continue
        current["labels"].append((text, delay, value))
    if current is not None:
        raise Failure(f"{path}: last path has no slack")
    if not paths:
        raise Failure(f"{path}: no paths")
    return paths


def check_kind(entry, clocks):
    if entry["group"] in clocks:
        return "setup" if entry["type"] == "max" else "hold"
    return entry["group"]


def launch_index(entry):
    points = entry["points"][:entry["arrival_points"]]
    for index, point in enumerate(points):
        if point["pin"] == entry["start"] or point["pin"].startswith(entry["start"] + "/"):
            return index
    raise Failure(f"path {entry['start']} to {entry['end']}: startpoint pin not in the path")


# RANKING
def rank(run_dir):
    entries = {"setup": [], "hold": []}
    bounds = {"setup": [], "hold": []}
    for mode in MODES:
        for corner in CORNERS:
            for kind_file in ("setup", "hold"):
                report = run_dir / "timing" / mode / corner / f"{kind_file}.rpt"
                paths = parse_report(report)
                clocks = set()
                for entry in paths:
                    for text, _, _ in entry["labels"]:
                        match = re.match(r"clock (\S+) \(", text)
                        if match:
                            clocks.add(match.group(1))
                listed = []
                for entry in paths:
                    kind = check_kind(entry, clocks)
                    if kind != kind_file:
                        continue
                    entry.update(mode=mode, corner=corner, kind=kind, report=report)
                    listed.append(entry)
                if not listed:
                    raise Failure(f"{report}: no {kind_file} path of a clock")
                entries[kind_file].extend(listed)
                bounds[kind_file].append((max(e["slack"] for e in listed), report))
    ranked = {}
    for kind, listed in entries.items():
        worst = {}
        for entry in sorted(listed, key=lambda e: (e["slack"], MODES.index(e["mode"]), CORNERS.index(e["corner"]))):
            key = (entry["start"], entry["end"])
            if key not in worst:
                worst[key] = entry
                entry["also"] = []
            elif abs(entry["slack"] - worst[key]["slack"]) <= TIE_NS:
                worst[key]["also"].append(f"{entry['mode']} {entry['corner']}")
        chosen = sorted(worst.values(), key=lambda e: e["slack"])[:COUNT]
        if len(chosen) < COUNT:
            raise Failure(f"{run_dir}: only {len(chosen)} distinct {kind} paths")
        limit = chosen[-1]["slack"]
        open_reports = [str(report) for bound, report in bounds[kind] if bound < limit]
        ranked[kind] = (chosen, open_reports)
    return ranked


# RE-TIMING
def path_line(index, entry):
    points = entry["points"][:entry["arrival_points"]]
    first = launch_index(entry)
    throughs = []
    for point in points[first + 1:-1]:
        throughs += [point["pin"], point["edge"]]
    last = points[-1]
    check = "max" if entry["kind"] == "setup" else "min"

    def quote(text):
        return "{" + text + "}"
    through_list = " ".join(quote(item) for item in throughs)
    return f"{index} {check} {quote(points[first]['pin'])} {quote(last['pin'])} {last['edge']} {{{through_list}}}"


def run_session(environment, log):
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(Path(__file__).with_suffix(".tcl"))]
    with open(log, "w") as out:
        status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text()
    if status != 0 or "WORST PATHS DONE" not in text:
        raise Failure(f"openroad session failed (status {status}), see {log}")
    Path(environment["SPEF"]).unlink()
    return text


def parse_session(text, log):
    result = {"macros": [], "paths": {}, "nets": {}}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if line.startswith("DBU "):
            result["dbu"] = float(words[1])
        elif line.startswith("DIE "):
            result["die"] = [float(w) for w in words[1:5]]
        elif line.startswith("MACRO "):
            result["macros"].append((words[1], *[float(w) for w in words[2:6]]))
        elif line.startswith("BEGIN PATH "):
            identity = words[2]
            end = lines.index(f"END PATH {identity}", index)
            report = Path(log).with_name(Path(log).stem + f"_path{identity}.rpt")
            report.write_text("\n".join(lines[index + 1:end]) + "\n")
            found = parse_report(report)
            if len(found) != 1:
                raise Failure(f"{report}: {len(found)} paths where one was asked for")
            result["paths"][int(identity)] = found[0]
            index = end
        elif line.startswith("NET "):
            pin = words[1]
            net = {"name": words[2].replace("\\", ""), "terms": [], "segments": []}
            index += 1
            while lines[index] != "END NET":
                words = lines[index].split()
                if words[0] == "TERM":
                    net["terms"].append((words[1].replace("\\", ""), words[2], float(words[3]), float(words[4])))
                elif words[0] == "SEGMENT":
                    net["segments"].append([float(w) for w in words[1:5]])
                else:
                    raise Failure(f"{log}: unparsed net line {lines[index]!r}")
                index += 1
            result["nets"][pin] = net
        index += 1
    if "dbu" not in result or not result["macros"]:
        raise Failure(f"{log}: no units or macros")
    return result


# FLOORPLAN REGIONS
def regions(session):
    scale = session["dbu"]
    macros = [(name, xl / scale, yl / scale, xh / scale, yh / scale) for name, xl, yl, xh, yh in session["macros"]]
    middle = (session["die"][1] + session["die"][3]) / 2 / scale
    south = sorted((m for m in macros if (m[2] + m[4]) / 2 < middle), key=lambda m: m[1])
    north = sorted((m for m in macros if (m[2] + m[4]) / 2 >= middle), key=lambda m: m[1])
    if not south or not north:
        raise Failure("macros do not form a south and a north row")
    band = (max(m[4] for m in south), min(m[2] for m in north))
    channels, bays = [], []
    for row, facing in ((south, "north"), (north, "south")):
        for left, right in zip(row, row[1:]):
            low, high = min(left[2], right[2]), max(left[4], right[4])
            # The mouth that faces the band is left out, so a band wire along the row's edge
            # does not count as entering the channel.
            if facing == "north":
                high -= MOUTH_UM
            else:
                low += MOUTH_UM
            box = (left[3], low, right[1], high)
            (channels if right[1] - left[3] <= CHANNEL_MAX_UM else bays).append(box)
    return {"band": band, "channels": channels, "bays": bays, "scale": scale, "macros": macros}


def region_name(x, y, floor):
    if any(inside(x, y, box[1:]) for box in floor["macros"]):
        return "macro edge"
    if any(inside(x, y, box) for box in floor["channels"]):
        return "channel"
    if any(inside(x, y, box) for box in floor["bays"]):
        return "bay"
    if floor["band"][0] <= y <= floor["band"][1]:
        return "band"
    return "margin"


def overlaps(box, other):
    return min(box[2], other[2]) > max(box[0], other[0]) and min(box[3], other[3]) > max(box[1], other[1])


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def classify(net, floor):
    scale = floor["scale"]
    segments = [[value / scale for value in segment] for segment in net["segments"]]
    terms = [(name, kind, x / scale, y / scale) for name, kind, x, y in net["terms"]]
    # A port drives the net when it is an input.
    drivers = [t for t in terms if t[1] == ("OUTPUT" if "/" in t[0] else "INPUT")]
    if len(drivers) != 1:
        raise Failure(f"net {net['name']}: {len(drivers)} drivers")
    driver = drivers[0]
    loads = [t for t in terms if t is not driver]
    reach = max((abs(t[2] - driver[2]) + abs(t[3] - driver[3]) for t in loads), default=0.0)
    low, high = floor["band"]

    def in_band(t):
        return low <= t[3] <= high or any(inside(t[2], t[3], bay) for bay in floor["bays"])
    if any(overlaps(s, c) for s in segments for c in floor["channels"]):
        part = "channel"
    elif reach > ACROSS_BAND_UM and all(in_band(t) for t in terms):
        part = "band"
    else:
        part = "other"
    return part, reach, driver


def split(entry, retimed, nets, floor):
    points = retimed["points"][:retimed["arrival_points"]]
    first = launch_index(retimed)
    parts = dict.fromkeys(PARTS, 0.0)
    arcs = []
    for before, after in zip(points[first:], points[first + 1:]):
        step = after["time"] - before["time"]
        same = before["pin"].rsplit("/", 1)[0] == after["pin"].rsplit("/", 1)[0] and "/" in before["pin"]
        if same:
            part = "sram" if "sram" in before["cell"] else "cell"
            output = nets.get(after["pin"])
            place = None
            if output:
                place = next((t[2:] for t in output["terms"] if t[0] == after["pin"]), None)
            arcs.append({"part": part, "delay": step, "pin": after["pin"], "what": f"{after['cell']}, {after['cap']} pF",
                         "place": place, "reach": None})
        else:
            if before["pin"] not in nets:
                raise Failure(f"no geometry for the net on {before['pin']}")
            part, reach, driver = classify(nets[before["pin"]], floor)
            load = next((t[2:] for t in nets[before["pin"]]["terms"] if t[0] == after["pin"]), None)
            if load is None:
                raise Failure(f"net on {before['pin']} does not reach {after['pin']}")
            arcs.append({"part": part, "delay": step, "pin": before["pin"], "what": "net to " + after["pin"],
                         "place": (driver[2] * floor["scale"], driver[3] * floor["scale"]), "load": load,
                         "reach": reach})
        parts[part] += step
    library = [delay for text, delay, _ in retimed["labels"] if text.startswith("library ")]
    port_end = "/" not in points[-1]["pin"]
    if len(library) != (0 if port_end else 1):
        raise Failure(f"path to {retimed['end']}: {len(library)} library check times")
    check = 0.0
    if library:
        check = -library[0] if entry["kind"] == "setup" else library[0]
    parts["sram" if "sram" in points[-1]["cell"] else "cell"] += check
    edges = [value for text, _, value in retimed["labels"] if re.match(r"clock \S+ \((rise|fall) edge\)", text)]
    required_points = retimed["points"][retimed["arrival_points"]:]
    skew = None
    if len(edges) == 2 and required_points and "/" in points[first]["pin"]:
        skew = (required_points[-1]["time"] - edges[1]) - (points[first]["time"] - edges[0])
    return {
        "parts": parts,
        "arcs": arcs,
        "data": points[-1]["time"] - points[first]["time"],
        "check": check,
        "skew": skew,
        "largest": max(PARTS, key=lambda p: parts[p]),
    }


def retime(revisions, work, jobs):
    sessions = {}
    for name, layout, ranked in revisions:
        for kind in ("setup", "hold"):
            for entry in ranked[kind][0]:
                sessions.setdefault((name, layout, entry["mode"], entry["corner"]), []).append(entry)
    root = Path(__file__).resolve().parent.parent
    kit_libs = os.environ["KIT_LIBS"].split()
    tasks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for (name, layout, mode, corner), entries in sessions.items():
            stem = work / f"{name}_{mode}_{corner}"
            paths = stem.with_suffix(".paths")
            paths.write_text("".join(path_line(i, e) + "\n" for i, e in enumerate(entries)))
            rules = RCX_RULES.get(corner[:2])
            if rules is None:
                raise Failure(f"no extraction rules for corner {corner}")
            environment = dict(
                os.environ,
                LIBS=" ".join([f"{os.environ['SC_LIB_DIR']}/sky130_fd_sc_hd__{corner}.lib"] + kit_libs),
                DEF=str(layout),
                SDC=str(root / "constraints" / f"{mode}.sdc"),
                RCX_RULES=f"{os.environ['RCX_DIR']}/rules.openrcx.sky130A.{rules}.calibre",
                CUT_RESISTANCE_TCL=str(root / "flow" / "cut_resistance.tcl"),
                SPEF=str(stem.with_suffix(".spef")),
                PATHS=str(paths),
            )
            tasks[stem] = (entries, pool.submit(run_session, environment, stem.with_suffix(".log")))
        for stem, (entries, task) in tasks.items():
            log = stem.with_suffix(".log")
            session = parse_session(task.result(), log)
            floor = regions(session)
            for index, entry in enumerate(entries):
                retimed = session["paths"].get(index)
                if retimed is None:
                    raise Failure(f"{log}: path {index} not reported")
                if (retimed["start"], retimed["end"]) != (entry["start"], entry["end"]):
                    raise Failure(f"{log}: path {index} runs {retimed['start']} to {retimed['end']}")
                signed = [p["pin"] for p in entry["points"][launch_index(entry):entry["arrival_points"]]]
                drivers = [p["pin"] for p in retimed["points"][launch_index(retimed):retimed["arrival_points"]]
                           if p["fanout"] or p is retimed["points"][retimed["arrival_points"] - 1]
                           or p["pin"] == retimed["points"][launch_index(retimed)]["pin"]]
                if drivers != signed:
                    raise Failure(f"{log}: path {index} passes other pins than sign-off's")
                entry["retimed"] = retimed["slack"]
                entry["split"] = split(entry, retimed, session["nets"], floor)
                entry["floor"] = floor
    return sessions


# RECORD
def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def literal(name):
    return f"``{name}``"


def commit(root):
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise Failure("no git commit for the record")
    changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--", "scripts/worst_paths.py",
                              "scripts/worst_paths.tcl", "constraints", "flow/cut_resistance.tcl"],
                             capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + (" with local changes to the generator or its inputs" if changed else "")


def check_inputs(run_dir, layout, variant, root):
    report = run_dir / "report.json"
    if not report.is_file():
        raise Failure(f"{report}: missing")
    inputs = json.loads(report.read_text())
    # A run that compares with an earlier release also read that release's layout of the same
    # variant, so the layout is looked up by the path that the run was given.
    if str(layout) not in inputs["inputs"]:
        raise Failure(f"{report}: {layout} is not among the inputs")
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if digest != inputs["inputs"][str(layout)]:
        raise Failure(f"{layout} is not the layout that {run_dir} timed")
    lefs = {Path(lef).name: Path(lef) for lef in os.environ["LEFS"].split()}
    for key, value in inputs["inputs"].items():
        if key.startswith("constraints/"):
            local = root / key
        elif key.endswith(".lef"):
            local = lefs.get(Path(key).name, Path(key))
        else:
            continue
        if not local.is_file() or hashlib.sha256(local.read_bytes()).hexdigest() != value:
            raise Failure(f"{local} differs from the {key} that {run_dir} read")
    return inputs, digest


def revision_section(name, run_dir, layout, inputs, digest, ranked):
    lines = [f"Revision {name}", "-" * (9 + len(name)), ""]
    lines += [f"Sign-off run folder ``{run_dir}`` (signoff {inputs['version']}, verdict {inputs['verdict']}), "
              f"layout ``{layout}`` (sha256 {digest[:12]}, as the run recorded).", ""]
    for kind in ("setup", "hold"):
        chosen, open_reports = ranked[kind]
        lines += [f"Five worst {kind} paths:", ""]
        rows = []
        for rank_number, entry in enumerate(chosen, 1):
            difference = entry["retimed"] - entry["slack"]
            where = entry["mode"] + (" (also " + ", ".join(entry["also"]) + ")" if entry["also"] else "")
            rows.append([rank_number, literal(entry["start"]), literal(entry["end"]), where, entry["corner"],
                         f"{entry['slack']:+.4f}", f"{entry['retimed']:+.4f}", f"{difference * 1000:+.1f}"])
        lines += table(["#", "Startpoint", "Endpoint", "Mode", "Corner", "Sign-off (ns)", "Re-timed (ns)",
                        "Diff (ps)"], rows)
        rows = []
        for rank_number, entry in enumerate(chosen, 1):
            parts = entry["split"]["parts"]
            skew = entry["split"]["skew"]
            rows.append([rank_number, f"{entry['split']['data']:.3f}", f"{entry['split']['check']:+.3f}"]
                        + [f"{parts[p]:.3f}" for p in PARTS]
                        + ["-" if skew is None else f"{skew:+.3f}", PART_NAMES[entry["split"]["largest"]]])
        lines += table(["#", "Data path", kind.capitalize() + " time", "Cell", "Band wire", "Channel wire", "Other wire", "SRAM",
                        "Clock skew", "Largest part"], rows)
        wide = [(i, e) for i, e in enumerate(chosen, 1) if abs(e["retimed"] - e["slack"]) > RETIME_LIMIT_NS]
        for rank_number, entry in wide:
            lines += [f"The re-timed slack of {kind} path {rank_number} differs from sign-off's by "
                      f"{(entry['retimed'] - entry['slack']) * 1000:+.1f} ps, over the "
                      f"{RETIME_LIMIT_NS * 1000:.0f} ps that this record takes as agreement.", ""]
        if open_reports:
            lines += [f"The {kind} ranking may be incomplete: these reports stop at slacks better than the fifth "
                      "path, so an unlisted path there could rank: " + ", ".join(literal(r) for r in open_reports)
                      + ".", ""]
    worst = ranked["setup"][0][0]
    lines += [f"Arcs of the worst setup path, {literal(worst['start'])} to {literal(worst['end'])}, "
              f"{worst['mode']} {worst['corner']}, in path order: every cell arc of {DETAIL_CELL_NS:.1f} ns or more "
              f"and every wire of {DETAIL_WIRE_NS * 1000:.0f} ps or more.", ""]
    floor = worst["floor"]
    rows = []
    for arc in worst["split"]["arcs"]:
        if arc["delay"] < (DETAIL_CELL_NS if arc["part"] in ("cell", "sram") else DETAIL_WIRE_NS):
            continue
        where = "-"
        if arc["place"]:
            x, y = (value / floor["scale"] for value in arc["place"])
            where = f"({x:.0f}, {y:.0f}) {region_name(x, y, floor)}"
        if arc["reach"] is not None:
            x, y = (value / floor["scale"] for value in arc["load"])
            where += f" to ({x:.0f}, {y:.0f}) {region_name(x, y, floor)}, farthest load {arc['reach']:.0f} um"
        what = arc["what"]
        if what.startswith("net to "):
            what = "net to " + literal(what[len("net to "):])
        rows.append([PART_NAMES[arc["part"]], f"{arc['delay']:.3f}", literal(arc["pin"]), what, where])
    lines += table(["Part", "Delay (ns)", "Output pin", "Cell and load, or net", "Place (um)"], rows)
    lines += [f"Band from y = {floor['band'][0]:.2f} to {floor['band'][1]:.2f} um, "
              f"{len(floor['channels'])} channels and {len(floor['bays'])} bay.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", nargs=4, action="append", required=True,
                        metavar=("NAME", "VARIANT", "RUN_DIR", "DEF"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    for variable in ("LEFS", "KIT_LIBS", "SC_LIB_DIR", "RCX_DIR", "CUT_LEF"):
        if not os.environ.get(variable):
            raise Failure(f"{variable} is not set")
    root = Path(__file__).resolve().parent.parent
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    began = time.time()

    revisions = []
    for name, variant, run_dir, layout in arguments.revision:
        run_dir = Path(run_dir)
        inputs, digest = check_inputs(run_dir, layout, variant, root)
        revisions.append((name, run_dir, layout, inputs, digest, rank(run_dir)))
    retime([(name, layout, ranked) for name, _, layout, _, _, ranked in revisions], work, arguments.jobs)
    sections = []
    for revision in revisions:
        sections += revision_section(*revision)

    out = Path(arguments.out)
    notes = []
    if out.is_file():
        text = out.read_text()
        if NOTES_MARK in text:
            notes = text[text.index(NOTES_MARK):].splitlines()
    head = [
        "Worst setup and hold paths",
        "==========================",
        "",
        f"Generated by ``scripts/worst_paths.py`` (``make worst-paths``) at commit {commit(root)}. "
        "Do not edit above the notes.",
        "",
        "The five worst setup and five worst hold paths of each revision are ranked from sign-off's own "
        "reports over both modes and all three corners. A path that sign-off lists in several modes or "
        "corners is ranked once, at its worst, and the mode and corner that tie with it are named. "
        "Recovery, removal and the reset's maximum delay are left out.",
        "",
        "Each path is timed again through exactly the pins that sign-off reports, in a session of its own "
        "on the revision's final layout, with parasitics extracted by the corner's rules. The data path runs "
        "from the launch clock pin to the endpoint, and the endpoint's setup or hold time is counted with "
        "its cell or SRAM. A cell arc of an SRAM (clock to output) is SRAM delay, every other arc is cell "
        "delay. A wire's delay is the step from its driver to the path's load pin, classed by the whole net: "
        f"through a channel when a routed segment enters a gap of at most {CHANNEL_MAX_UM:.0f} um between "
        "neighbouring macros of a row, across the band when every pin lies in the band or the bay and the "
        f"farthest load is more than {ACROSS_BAND_UM:.0f} um (Manhattan) from the driver, and other wire "
        "otherwise. The bay between lanes 1 and 2 counts with the band. The clock skew is the capture "
        "clock's arrival less the launch clock's and is not part of the split.",
        "",
    ]
    body = head + sections
    if notes:
        body += notes
    else:
        body += [NOTES_MARK, ""]
    out.write_text("\n".join(body).rstrip() + "\n")
    print(f"worst paths: {out} written in {time.time() - began:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL worst paths: {failure}")
        sys.exit(1)
