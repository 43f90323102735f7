import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CELL = "combiner"
MODES = ("func", "shift")
CORNERS = {"slow": "ss_100C_1v60", "typ": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
LIMIT_NS = 0.010
SESSION_TIMEOUT_S = 1800
KINDS = ("input setup", "input recovery", "input hold", "input removal", "output setup", "output hold")

failures = []


class Failure(Exception):
    pass


def fail(message):
    failures.append(message)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# SIGN-OFF RUN
# The run must be of the revision's configuration and have timed its layout, as it stands,
# from these constraints, or its slack says nothing about the delivered files.
def config_files(config, root):
    """The [files] table of a configuration, with those of the files it includes."""
    settings = tomllib.loads(config.read_text())
    files = {}
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        files.update(config_files(root / path, root))
    files.update(settings.get("files", {}))
    return files


def check_run(run, config, root):
    report = run / "report.json"
    if not run.is_dir():
        raise Failure(f"no sign-off run folder {run}")
    if not report.is_file():
        raise Failure(f"{report} is missing")
    recorded = json.loads(report.read_text())
    if recorded["name"] != config.stem:
        raise Failure(f"{run} is a run of configuration {recorded['name']}, not {config.stem}")
    layout = config_files(config, root).get("def")
    if layout is None:
        raise Failure(f"{config} and the files it includes name no [files] def")
    inputs = recorded["inputs"]
    for key in [layout] + [f"constraints/{mode}.sdc" for mode in MODES]:
        if key not in inputs:
            raise Failure(f"{report}: {key} is not among the inputs")
        if digest(root / key) != inputs[key]:
            raise Failure(f"{key} is not the file that {run} read")
    return layout, inputs[layout]


# The worst path to every endpoint, as sign-off recorded it, kept where a port starts or
# ends it.
def read_recorded(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    ports = {}
    paths = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "port":
            ports[words[1]] = {"direction": words[2], "constant": words[4] == "1", "clock": words[5] == "1"}
        elif words[0] == "slack":
            if len(words) != 7:
                raise Failure(f"{path}, line {number}: unparsed slack line")
            side, role, top, slack, endpoint, startpoint = words[1:]
            paths.append((side, role, top == "1", float(slack), endpoint, startpoint))
        elif words[0] == "end":
            ended = True
    if not ended:
        raise Failure(f"{path} has no end line, so the run did not finish it")
    if not ports:
        raise Failure(f"{path} has no port section")
    kept = []
    for side, role, top, slack, endpoint, startpoint in paths:
        if top and role.startswith("output "):
            kept.append((side, role, endpoint, startpoint, slack, endpoint))
        elif startpoint in ports and ports[startpoint]["direction"] == "input":
            kept.append((side, "input " + role, endpoint, startpoint, slack, startpoint))
        elif top:
            raise Failure(f"{path}: a {role} path ends at port {endpoint}")
    outputs = [name for name, port in ports.items() if port["direction"] == "output" and not port["constant"]]
    for kind in ("output setup", "output hold"):
        found = {entry[2] for entry in kept if entry[1] == kind}
        missing = sorted(set(outputs) - found)
        if missing:
            raise Failure(f"{path}: no {kind} slack for {', '.join(missing[:4])}"
                          + (f" and {len(missing) - 4} more" if len(missing) > 4 else ""))
    for kind in ("input setup", "input hold"):
        if not any(entry[1] == kind for entry in kept):
            raise Failure(f"{path}: no {kind} slack from any port")
    inputs = [name for name, port in ports.items()
              if port["direction"] == "input" and not port["constant"] and not port["clock"]]
    return kept, inputs


# DELIVERED VIEWS
def time_again(views, netlist, corner, mode, kept, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    paths = work / f"{mode}_{corner}_paths.tsv"
    figures = work / f"{mode}_{corner}_slack.tsv"
    log = work / f"{mode}_{corner}.log"
    figures.unlink(missing_ok=True)
    paths.write_text("".join("\t".join((side, kind.replace(" ", "_"), endpoint, startpoint)) + "\n"
                             for side, kind, endpoint, startpoint, _, _ in kept))
    libraries = [os.path.join(os.environ["SC_LIB_DIR"], f"sky130_fd_sc_hd__{CORNERS[corner]}.lib")]
    libraries += os.environ["KIT_LIBS"].split()
    environment = dict(os.environ, LIBS=" ".join(libraries), NETLIST=str(views / netlist),
                       SPEF=str(views / f"{CELL}_{corner}.spef"), SDC=str(views / f"{CELL}_{mode}_{corner}.sdc"),
                       PATHS=str(paths), FIGURES=str(figures))
    command = ["sta", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
               str(Path(__file__).with_name("port_slack.tcl"))]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"{mode} {corner}: the static timer took over {SESSION_TIMEOUT_S} s, see {log}")
    if status != 0 or not figures.is_file():
        raise Failure(f"{mode} {corner}: the static timer stopped (exit {status}), see {log}")
    lines = figures.read_text().splitlines()
    if not lines or lines[-1] != "end" or len(lines) != len(kept) + 1:
        raise Failure(f"{mode} {corner}: {figures} does not hold every path")
    timed = []
    for entry, line in zip(kept, lines):
        words = line.split("\t")
        if words[2:4] != list(entry[2:4]):
            raise Failure(f"{mode} {corner}: {figures} is out of order at {words[2]}")
        timed.append(None if words[4] == "none" else float(words[4]))
    return timed


# COMPARISON
def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(mode, corner, kept, timed, rows):
    worst = {}
    for entry, ours in zip(kept, timed):
        side, kind, endpoint, startpoint, recorded, port = entry
        where = f"{mode} {corner} {kind} {startpoint} to {endpoint}"
        if ours is None:
            fail(f"{where}: no timed path with the delivered files, where sign-off has {recorded:.4f} ns")
            continue
        apart = ours - recorded
        if abs(apart) > LIMIT_NS:
            fail(f"{where}: {ours:.4f} ns with the delivered files, {recorded:.4f} ns by sign-off, "
                 f"{abs(apart):.4f} ns apart, over the {LIMIT_NS:.3f} ns allowed")
        key = (kind, group(port))
        row = worst.setdefault(key, {"paths": 0, "recorded": recorded, "ours": ours, "apart": apart})
        row["paths"] += 1
        row["recorded"] = min(row["recorded"], recorded)
        row["ours"] = min(row["ours"], ours)
        if abs(apart) > abs(row["apart"]):
            row["apart"] = apart
    for (kind, name) in sorted(worst, key=lambda key: (KINDS.index(key[0]), key[1])):
        row = worst[(kind, name)]
        rows.append((mode, corner, kind, name, row["paths"], row["recorded"], row["ours"], row["apart"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("run", type=Path)
    parser.add_argument("config", type=Path)
    parser.add_argument("--netlist", default=f"{CELL}_pg.v")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--only", action="append", default=[], help="MODE:CORNER, such as func:slow")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    root = Path(__file__).resolve().parent.parent

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    if arguments.only:
        sessions = [session for session in sessions if "%s:%s" % session in arguments.only]
        if len(sessions) != len(arguments.only):
            raise Failure(f"--only names a mode or corner that is not one of {', '.join(MODES)} "
                          f"and {', '.join(CORNERS)}")
    layout, layout_digest = check_run(arguments.run, arguments.config, root)
    recorded = {}
    for mode, corner in sessions:
        recorded[(mode, corner)] = read_recorded(arguments.run / "timing" / mode / CORNERS[corner] / "sta.tsv")
    for mode, corner in sessions:
        for name in (f"{CELL}_{mode}_{corner}.sdc", f"{CELL}_{corner}.spef", arguments.netlist):
            if not (arguments.views / name).is_file():
                raise Failure(f"{arguments.views / name} is missing")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {session: pool.submit(time_again, arguments.views, arguments.netlist, session[1], session[0],
                                     recorded[session][0], arguments.work, arguments.threads)
                for session in sessions}
        timed = {}
        for session, job in jobs.items():
            try:
                timed[session] = job.result()
            except Failure as problem:
                fail(str(problem))

    rows = []
    for session in sessions:
        if session in timed:
            compare(*session, recorded[session][0], timed[session], rows)
    print(f"port slack with the delivered SDC, SPEF and {arguments.netlist} against sign-off run {arguments.run} "
          f"of {layout} (sha256 {layout_digest[:12]}), within {LIMIT_NS * 1000:.0f} ps on every path:")
    print("  %-6s %-5s %-15s %-14s %5s %9s %9s %8s" % ("mode", "corner", "check", "ports", "paths", "sign-off",
                                                       "delivered", "apart ps"))
    for mode, corner, kind, name, count, worst_recorded, worst_timed, apart in rows:
        print("  %-6s %-5s %-15s %-14s %5d %9.4f %9.4f %+8.2f" % (mode, corner, kind, name, count, worst_recorded,
                                                                 worst_timed, apart * 1000))
    for session in sessions:
        kept, inputs = recorded[session]
        for kind in ("input setup", "input hold"):
            unrecorded = sorted(set(inputs) - {entry[3] for entry in kept if entry[1] == kind})
            if unrecorded:
                print("  %s %s: no %s path from %s is the worst to its endpoint in sign-off's record, or none "
                      "is timed, so none is compared" % (*session, kind, " or ".join(unrecorded)))
    if failures:
        for message in failures:
            print(f"FAIL port slack: {message}")
        sys.exit(1)
    widest = max(abs(row[7]) for row in rows)
    print(f"PASS port slack: {sum(row[4] for row in rows)} paths in {len(sessions)} sessions within "
          f"{LIMIT_NS * 1000:.0f} ps of sign-off's, the widest {widest * 1000:.2f} ps apart")


try:
    main()
except (Failure, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as problem:
    for message in failures:
        print(f"FAIL port slack: {message}")
    print(f"FAIL port slack: {problem}")
    sys.exit(1)
