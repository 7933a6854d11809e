#!/usr/bin/env python3
# =====================================================================
# check_flat_timing.py
# Flat setup and hold of pit_top through its lanes
# =====================================================================
import argparse
import csv
import gzip
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

MISS = 1
CANNOT_RUN = 2

LANES = 6
MODES = ("func", "shift", "mbist")
CORNERS = {"slow": "LIB_SLOW", "fast": "LIB_FAST"}
PATHS_SHOWN = 5
TIME_LIMIT_S = 1800

# Cells with a layout and no timing, which link as empty boxes.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/flat_timing.tcl"


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------
def need(path):
    if not Path(path).is_file():
        raise CannotRun(f"missing {path}")
    return str(path)


def liberty_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", handle.read(), re.M))
    return cells


def netlist_masters(paths):
    """Masters of every instance, and the modules that the files define."""
    masters = set()
    modules = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 2)
                if len(words) < 2:
                    continue
                if words[0] == "module":
                    modules.add(words[1].split("(")[0])
                elif len(words) == 3 and words[2].startswith("(") and not words[0].startswith("."):
                    masters.add(words[0])
    return masters, modules


def check_models(masters, modules, libraries):
    """Every master must have timing in the corner's libraries, or be a module or a physical cell."""
    cells = liberty_cells(libraries)
    unknown = sorted(master for master in masters - modules - cells if not PHYSICAL_ONLY.match(master))
    if unknown:
        raise CannotRun(f"no timing model for {', '.join(unknown[:5])}")


def lane_reference(path, name="pit_lane"):
    """The lane's own sign-off slack, in ps."""
    figures = {}
    with open(need(path)) as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == name:
                figures[row["figure"]] = float(row["value"]) * 1000.0
    for figure in ("setup_slack_ns", "hold_slack_ns"):
        if figure not in figures:
            raise CannotRun(f"{path} has no {name} {figure}")
    return {"setup": figures["setup_slack_ns"], "hold": figures["hold_slack_ns"]}


# ---------------------------------------------------------------------
# One run
# ---------------------------------------------------------------------
def run_timer(command, environment, folder):
    """The timer's session, with its wall time and peak memory."""
    start = time.monotonic()
    with open(folder / "timer.log", "w") as log:
        process = subprocess.Popen(command + [SCRIPT], cwd=ROOT, env=environment,
                                   stdout=log, stderr=subprocess.STDOUT)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.monotonic() - start > TIME_LIMIT_S:
                process.kill()
                os.wait4(process.pid, 0)
                raise CannotRun(f"no answer after {TIME_LIMIT_S} s, log in {folder}/timer.log")
            time.sleep(0.5)
    seconds = time.monotonic() - start
    code = os.waitstatus_to_exitcode(status)
    if code != 0:
        last = [line for line in (folder / "timer.log").read_text(errors="replace").splitlines() if line.strip()][-2:]
        raise CannotRun(f"the timer ended with {code}, log in {folder}/timer.log: " + " | ".join(last))
    return seconds, usage.ru_maxrss / 1024.0 / 1024.0


def slack(word):
    return None if word == "none" else float(word)


def read_summary(path, mode, corner):
    """The summary that flat_timing.tcl writes, every line accounted for."""
    result = {"lanes": None, "lane_cells": {}, "sdc": [], "unannotated": None, "unannotated_pins": [],
              "setup": None, "hold": None, "reference": None, "paths": {}, "end": False}
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        key = words[0] if words else ""
        if key == "run" and words[1:] == [mode, corner]:
            pass
        elif key == "lanes" and len(words) == 2:
            result["lanes"] = int(words[1])
        elif key == "lane" and len(words) == 3:
            result["lane_cells"][words[1]] = int(words[2])
        elif key == "sdc_message":
            result["sdc"].append(line.split(None, 1)[1])
        elif key == "unannotated" and len(words) == 3:
            result["unannotated"] = int(words[1])
        elif key == "unannotated_pin" and len(words) == 2:
            result["unannotated_pins"].append(words[1])
        elif key in ("setup", "hold") and len(words) == 4:
            result[key] = (slack(words[1]), float(words[2]), int(words[3]))
        elif key == "reference" and len(words) == 6:
            result["reference"] = (words[1], words[2], float(words[3]), float(words[4]), float(words[5]))
        elif key == "path" and len(words) == 5:
            result["paths"].setdefault(words[1], []).append((float(words[2]), words[3], words[4]))
        elif key == "end" and len(words) == 1:
            result["end"] = True
        else:
            raise CannotRun(f"unparsed line {number} of {path}: {line[:80]}")

    missing = [name for name in ("lanes", "unannotated", "setup", "hold", "reference") if result[name] is None]
    if not result["end"]:
        missing.append("end")
    if missing:
        raise CannotRun(f"{path} has no {', '.join(missing)}")
    if result["lanes"] != LANES or len(result["lane_cells"]) != LANES:
        raise CannotRun(f"{result['lanes']} lanes found, where the top has {LANES}")
    empty = [lane for lane, cells in result["lane_cells"].items() if cells == 0]
    if empty:
        raise CannotRun(f"no cells in {', '.join(empty)}: the lane's netlist did not link")
    if result["unannotated"]:
        raise CannotRun(f"{result['unannotated']} connected drivers have no parasitics, first "
                        + ", ".join(result["unannotated_pins"][:3]))
    if result["sdc"]:
        raise CannotRun("the timer warned while reading the constraints: " + "; ".join(result["sdc"][:3]))
    return result


# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
def where(pin, lanes):
    """top, a lane, or the levels that a path's end lies in."""
    level = pin.split("/")[0]
    return level if level in lanes and "/" in pin else "top"


def span(start, end, lanes):
    first = where(start, lanes)
    last = where(end, lanes)
    return first if first == last else f"{first} to {last}"


def print_run(mode, corner, result, seconds, memory_gb):
    setup, setup_tns, setup_count = result["setup"]
    hold, hold_tns, hold_count = result["hold"]
    failed = any(value is not None and value < 0 for value in (setup, hold))
    shown = lambda value: "    none" if value is None else f"{value:+8.1f}"
    print(f"flat: {mode:<6} {corner:<5} setup {shown(setup)} ps  TNS {setup_tns:9.1f} ps {setup_count:5d} endpoints"
          f"  hold {shown(hold)} ps  TNS {hold_tns:9.1f} ps {hold_count:5d} endpoints"
          f"  {'FAIL' if failed else 'pass'}  ({seconds:.0f} s, {memory_gb:.1f} GB)")
    return failed


def print_paths(mode, corner, result, reference):
    lanes = set(result["lane_cells"])
    for check in ("setup", "hold"):
        for value, start, end in result["paths"].get(check, [])[:PATHS_SHOWN]:
            print(f"      {check:<5} {value:+8.1f} ps  {start} -> {end}  ({span(start, end, lanes)})")

        # Violating endpoints, counted by where their paths run
        violating = result["paths"].get(f"{check}_violation", [])
        total = result[check][2]
        counted = "" if len(violating) == total else f" (of the worst {len(violating)})"
        groups = {}
        for value, start, end in violating:
            groups.setdefault(span(start, end, lanes), []).append(value)
        for name, values in sorted(groups.items(), key=lambda item: min(item[1])):
            print(f"      {check:<5} misses {name}: {len(values)} endpoints{counted}, worst {min(values):+.1f} ps")

        # Paths inside one lane against the lane's own sign-off
        inside = result["paths"].get(f"inside_{check}", [])
        if len(inside) != LANES:
            raise CannotRun(f"{mode} {corner}: {len(inside)} lanes with {check} paths inside, of {LANES}")
        value, start, end = min(inside)
        verdict = "worse flat" if value < reference[check] else "not worse"
        print(f"      {check:<5} inside {where(start, lanes)} {value:+8.1f} ps  {start} -> {end}"
              f"  ({verdict} than {reference[check]:+.1f} ps in the lane's own sign-off)")

    clock, pin, latency, top_mean, lane_mean = result["reference"]
    print(f"      port budgets from {pin} ({clock}, {latency:.1f} ps); mean latency of the top's"
          f" registers {top_mean:.1f} ps, of the lanes' {lane_mean:.1f} ps")


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="build/pit_top", help="folder of the top's final.v and final.spef")
    parser.add_argument("--lane", default="build/pit_lane", help="folder of the lane's final.v and final.spef")
    parser.add_argument("--top-spef", help="the top's SPEF, if not the one in --top")
    parser.add_argument("--lane-spef", help="the lane's SPEF, if not the one in --lane")
    parser.add_argument("--macro-lib", action="append", required=True)
    parser.add_argument("--mode", action="append", help="NAME or NAME=SDC; default every mode")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS))
    parser.add_argument("--lane-figures", default="runs/signoff.csv")
    parser.add_argument("--grade", default="", help="speed grade, such as 1150: its own mode constraints "
                        "where it has them, and its lane's figures")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    command = shlex.split(os.environ.get("FLAT_TIMER", ""))
    if not command:
        raise CannotRun("FLAT_TIMER is not set")

    modes = {}
    for entry in arguments.mode or MODES:
        name, _, sdc = entry.partition("=")
        own = Path(f"constraints/pit_top_{arguments.grade}_{name}.sdc")
        if not sdc and arguments.grade and own.exists():
            sdc = str(own)
        modes[name] = need(sdc or f"constraints/pit_top_{name}.sdc")
    corners = arguments.corner or list(CORNERS)

    top = Path(arguments.top)
    lane = Path(arguments.lane)
    netlists = [need(top / "final.v"), need(lane / "final.v")]
    parasitics = [need(arguments.top_spef or top / "final.spef"), need(arguments.lane_spef or lane / "final.spef")]
    macro_libs = [need(path) for path in arguments.macro_lib]
    need(SCRIPT)
    reference = lane_reference(arguments.lane_figures,
                               f"pit_lane_{arguments.grade}" if arguments.grade else "pit_lane")

    masters, modules = netlist_masters(netlists)
    libraries = {}
    for corner in corners:
        variable = CORNERS[corner]
        libraries[corner] = os.environ.get(variable, "").split()
        if not libraries[corner]:
            raise CannotRun(f"{variable} is not set")
        libraries[corner] = [need(path) for path in libraries[corner]] + macro_libs
        check_models(masters, modules, libraries[corner])

    out = Path(arguments.out)
    failed = []
    broken = []
    peak = 0.0
    total = 0.0
    for mode, sdc in modes.items():
        for corner in corners:
            folder = out / f"{mode}_{corner}"
            folder.mkdir(parents=True, exist_ok=True)
            (folder / "summary.txt").unlink(missing_ok=True)
            environment = dict(os.environ, FLAT_OUT=str(folder), FLAT_MODE=mode, FLAT_CORNER=corner,
                               FLAT_SDC=sdc, FLAT_LIBS=" ".join(libraries[corner]),
                               FLAT_TOP_NETLIST=netlists[0], FLAT_LANE_NETLIST=netlists[1],
                               FLAT_TOP_SPEF=parasitics[0], FLAT_LANE_SPEF=parasitics[1],
                               FLAT_PATHS=str(PATHS_SHOWN))
            try:
                seconds, memory_gb = run_timer(command, environment, folder)
                result = read_summary(folder / "summary.txt", mode, corner)
                if print_run(mode, corner, result, seconds, memory_gb):
                    failed.append(f"{mode} {corner}")
                print_paths(mode, corner, result, reference)
            except CannotRun as error:
                print(f"flat: {mode:<6} {corner:<5} cannot run: {error}")
                broken.append(f"{mode} {corner}")
                continue
            peak = max(peak, memory_gb)
            total += seconds

    runs = len(modes) * len(corners)
    print(f"flat: {runs} runs, {len(failed)} with negative slack, {len(broken)} could not run;"
          f" {total:.0f} s in all, at most {peak:.1f} GB")
    if broken:
        return CANNOT_RUN
    return MISS if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"flat: cannot run: {error}")
        sys.exit(CANNOT_RUN)
    except Exception as error:
        print(f"flat: cannot run: {type(error).__name__}: {error}")
        sys.exit(CANNOT_RUN)
