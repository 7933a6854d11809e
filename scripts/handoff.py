#!/usr/bin/env python3
# =====================================================================
# handoff.py
# Hand-off constraints, chain tables, manifest and read-back
# =====================================================================
import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import time
from pathlib import Path

from check_reader import MISS, CannotRun, run

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("pit_lane", "pit_top")
CORNERS = {"slow": "LIB_SLOW", "fast": "LIB_FAST"}
LANES = 6
MODES = ("func", "shift", "mbist")
TIMER_SCRIPT = "scripts/handoff_readback.tcl"
CONSTRAINTS_SCRIPT = "scripts/handoff_constraints.tcl"
TIME_LIMIT_S = 1800

# Worst port slack of the view against that of the netlist with SPEF.
# The view lumps each port net's capacitance on its pin, which slows the
# outside driver, so inputs with long nets read up to about 15 ps worse
# at the slow corner. A view may read worse by that much, never better
# by more than a few ps.
SLACK_OPTIMISM_PS  = 5.0
SLACK_PESSIMISM_PS = 20.0
PORT_DIFFERENCE_PS = 10.0

# Each mode's hand-off constraints against the same mode's constraints
# read with the sign-off helper, on one netlist and its parasitics
CONSTRAINTS_DIFFERENCE_PS = 0.1

# The top links its lanes by their timing models, into which the case
# analysis on test_mode and scan_en runs. The timer warns of that at its
# first update, which the helper starts while the constraints are read.
MODEL_WARNING = "STA-3793"

# The one warning that a view may give, on the reset bound to the clear
# pins of registers (an exception with an empty list), since a timing
# model holds no register.
VIEW_WARNING = "STA-0473"


def need(path):
    if not Path(path).is_file():
        raise CannotRun(f"missing {path}")
    return Path(path)


# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
def write_sdc(arguments):
    """The constraints that the timer applied, with the hand-off's header and units."""
    applied = need(arguments.applied).read_text().splitlines()
    level = Path(arguments.out).stem.rsplit("_", 1)[0]
    start = next((index for index, line in enumerate(applied) if line.strip() == f"current_design {level}"), None)
    if start is None:
        raise CannotRun(f"{arguments.applied} names no current_design {level}")
    # With both corners' libraries loaded, the timer names the driving
    # cell's library, which a session of one corner would not find. The
    # constraints name none.
    body = [re.sub(r" -library \S+", "", line) if line.startswith("set_driving_cell ") else line
            for line in applied[start:]]
    for number, line in enumerate(body, start + 1):
        if re.match(r"\s*source\b", line) or re.search(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b", line):
            raise CannotRun(f"{arguments.applied}:{number} still calls the helper: {line.strip()[:80]}")
    delays = [line for line in body if re.match(r"set_(input|output)_delay\s", line)]
    if not delays:
        raise CannotRun(f"{arguments.applied} sets no port delays")
    referenced = sum("-reference_pin" in line for line in delays)
    header = [
        f"# {Path(arguments.out).name}: {level} constraints as applied from {arguments.mode_sdc}",
        "# Port budgets count from the register clock pin named by -reference_pin, the one",
        "# nearest the mean clock arrival of the final layout at the slow and fast corners.",
        "set_units -time ps -capacitance fF",
    ]
    Path(arguments.out).write_text("\n".join(header + body) + "\n")
    print(f"{Path(arguments.out).name}: {len(delays)} port delays, {referenced} with a reference pin")
    return 0


# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
def read_chain_file(path):
    """Per chain: own flops, lockup latches, lane segments and the end port."""
    chains = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 7:
            raise CannotRun(f"{path}:{number} has {len(words)} fields, not 7")
        chain = chains.setdefault(int(words[0]), {"flop": 0, "lockup": 0, "partition": [], "end": None})
        kind = words[5]
        if kind == "partition":
            segment = re.fullmatch(r"scan_in\[(\d+)\]", words[3])
            if not segment:
                raise CannotRun(f"{path}:{number} enters a lane at {words[3]}")
            chain["partition"].append((words[2], int(segment.group(1))))
        elif kind == "port":
            chain["end"] = words[2].replace("\\", "")
        elif kind in ("flop", "lockup"):
            chain[kind] += 1
        else:
            raise CannotRun(f"{path}:{number} has unknown kind {kind}")
    if sorted(chains) != list(range(len(chains))):
        raise CannotRun(f"{path} numbers its chains {sorted(chains)}")
    return chains


def read_shift_log(path):
    """Length and output polarity of each chain, from a passing shift simulation."""
    chains = {}
    passed = False
    for line in need(path).read_text(errors="replace").splitlines():
        match = re.match(r"scan: chain (\d+) length (\d+), output (true|inverted),", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3))
        passed |= line.startswith("SCAN PASS")
    if not passed:
        raise CannotRun(f"{path} holds no SCAN PASS")
    if not chains:
        raise CannotRun(f"{path} gives no chain lengths")
    return chains


def write_chains(arguments):
    chains = read_chain_file(arguments.scan)
    shifted = read_shift_log(arguments.log)
    lane = read_shift_log(arguments.lane_log) if arguments.lane_log else {}
    if sorted(shifted) != sorted(chains):
        raise CannotRun(f"{arguments.log} has chains {sorted(shifted)}, the chain file {sorted(chains)}")

    rows = []
    for index, chain in sorted(chains.items()):
        if chain["end"] != f"scan_out[{index}]":
            raise CannotRun(f"chain {index} ends at {chain['end']}")
        missing = [segment for _, segment in chain["partition"] if segment not in lane]
        if missing:
            raise CannotRun(f"chain {index} passes lane chains {missing} that no lane log gives")
        length = chain["flop"] + sum(lane[segment][0] for _, segment in chain["partition"])
        simulated, polarity = shifted[index]
        if length != simulated:
            raise CannotRun(f"chain {index} holds {length} flops in the chain file, {simulated} in the simulation")
        lanes = sorted({name for name, _ in chain["partition"]})
        rows.append([index, f"scan_in[{index}]", f"scan_out[{index}]", length, chain["flop"],
                     chain["lockup"], len(chain["partition"]), " ".join(lanes) or "-", polarity])

    level = Path(arguments.scan).stem
    header = [
        f"# {Path(arguments.out).name}: scan chains of {level}",
        f"# Shift order, element by element, stands in {level}.scan. The length counts every scan",
        "# flop from scan_in to scan_out, those in the lanes too. Polarity true means that scan_out",
        "# gives the bit that entered scan_in length shift cycles before, inverted its complement;",
        f"# both are those that the shift simulation ({Path(arguments.log).name}) checked.",
        "chain\tscan_in\tscan_out\tlength\town_flops\tlockup_latches\tlane_segments\tlanes\tpolarity",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(header + ["\t".join(str(value) for value in row) for row in rows]) + "\n")
    return 0


# ---------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------
def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(arguments):
    root = Path(arguments.root)
    files = [need(path) for path in arguments.files]
    listed = {path.resolve() for path in files}
    present = {path.resolve() for level in LEVELS for path in (root / level).rglob("*") if path.is_file()}
    extra = sorted(str(path) for path in present - listed)
    if extra:
        raise CannotRun(f"{len(extra)} files in the hand-off that the build did not write, first {extra[0]}")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()]
    tree = "dirty" if changed else "clean"
    lines = [
        "# manifest.tsv: hand-off files of pit_lane and pit_top",
        f"# written {time.strftime('%Y-%m-%d %H:%M:%S')} from commit {commit}, tree {tree}"
        + (f" ({len(changed)} paths changed: {' '.join(changed[:20])}{' ...' if len(changed) > 20 else ''})"
           if changed else ""),
        "path\tbytes\tsha256\tcommit\ttree",
    ]
    for path in sorted(files, key=lambda path: str(path.relative_to(root))):
        lines.append(f"{path.relative_to(root)}\t{path.stat().st_size}\t{sha256(path)}\t{commit}\t{tree}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


def check_manifest(root):
    """Sums of the files that the read-back takes, against the manifest."""
    sums = {}
    for line in need(root / "manifest.tsv").read_text().splitlines():
        words = line.split("\t")
        if line.startswith("#") or words[0] == "path":
            continue
        if len(words) != 5:
            raise CannotRun(f"unparsed manifest line: {line[:80]}")
        sums[words[0]] = (int(words[1]), words[2])
    changed = [name for name, (size, digest) in sums.items()
               if not (root / name).is_file() or (root / name).stat().st_size != size or sha256(root / name) != digest]
    if changed:
        raise CannotRun(f"{len(changed)} files differ from the manifest, first {changed[0]}")
    return sums


# ---------------------------------------------------------------------
# Pins of each view
# ---------------------------------------------------------------------
def expand(name, width):
    if width is None:
        return [name]
    return [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]


def netlist_ports(path, module):
    """Signal ports of the module as {name: direction}, one bit each."""
    ports = {}
    inside = False
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if words[0] == "endmodule" or words[0] in ("wire", "assign") or "(" in words[0]:
                if ports:
                    break
                continue
            if words[0] in ("input", "output", "inout"):
                text = " ".join(words[1:]).rstrip(";")
                match = re.fullmatch(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)", text)
                if not match:
                    raise CannotRun(f"unparsed port declaration in {path}: {line.strip()}")
                width = (int(match.group(1)), int(match.group(2))) if match.group(1) else None
                for bit in expand(match.group(3), width):
                    ports[bit] = words[0]
    if not ports:
        raise CannotRun(f"{path} declares no ports of {module}")
    return ports


def lef_pins(path, macro):
    """Pins of the macro as {name: direction} and its supply pins."""
    pins = {}
    supplies = set()
    inside = False
    pin = None
    for line in need(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif inside and pin and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif inside and pin and words[0] == "USE":
            pin["use"] = words[1]
        elif inside and pin and words[:2] == ["END", pin["name"]]:
            if pin["use"] in ("POWER", "GROUND"):
                supplies.add(pin["name"])
            else:
                pins[pin["name"]] = pin["direction"]
            pin = None
        elif inside and words[:2] == ["END", macro]:
            break
    if not pins:
        raise CannotRun(f"{path} has no macro {macro} with pins")
    return pins, supplies


def liberty_view(path, cell):
    """Pins of the cell as {name: direction}, its supply pins and its arcs by kind."""
    pins = {}
    supplies = set()
    arcs = {}
    inside = False
    pin = None
    bus_direction = None
    related = None
    for line in need(path).read_text().splitlines():
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            inside = match.group(1) == cell
            continue
        if not inside:
            continue
        match = re.match(r'(pg_pin|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            group, pin = match.groups()
            if group == "pg_pin":
                supplies.add(pin)
                pin = None
            elif group == "bus":
                bus_direction = None
                pin = None
            else:
                pins[pin] = bus_direction if re.fullmatch(r".+\[\d+\]", pin) else None
            continue
        match = re.match(r"direction\s*:\s*(\w+)", text)
        if match and pin:
            pins[pin] = match.group(1)
        elif match:
            bus_direction = match.group(1)
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match and pin:
            arcs.setdefault((pin, related, match.group(1)), 0)
            arcs[(pin, related, match.group(1))] += 1
    if not pins:
        raise CannotRun(f"{path} has no cell {cell} with pins")
    return pins, supplies, arcs


def compare_pins(names, views):
    """Differences in name or direction between every pair of views, as lines."""
    lines = []
    reference_name, reference = names[0], views[0]
    for name, view in zip(names[1:], views[1:]):
        only_reference = sorted(set(reference) - set(view))
        only_view = sorted(set(view) - set(reference))
        turned = sorted(pin for pin in set(reference) & set(view) if reference[pin] != view[pin])
        for label, group in ((f"only in {reference_name}", only_reference), (f"only in {name}", only_view),
                             ("with other directions", turned)):
            if group:
                lines.append(f"pins differ between {reference_name} and {name}: {len(group)} {label}: "
                             + " ".join(group[:8]) + (" ..." if len(group) > 8 else ""))
    return lines


# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------
def lef_size(path, macro):
    match = re.search(rf"MACRO {macro}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", need(path).read_text(), re.S)
    if not match:
        raise CannotRun(f"{path} gives no size of {macro}")
    return float(match.group(1)), float(match.group(2))


def cell_contents(layout, cell):
    """Size in microns, child instances and shapes by layer of one cell, not its children's."""
    box = cell.dbbox()
    shapes = {str(layout.get_info(index)): cell.shapes(index).size() for index in layout.layer_indexes()
              if cell.shapes(index).size()}
    return (round(box.width(), 4), round(box.height(), 4)), cell.child_instances(), shapes


def check_gds(handoff, report):
    """The lanes merged into the top's GDS as the lane's own GDS holds them, at the abstracts' sizes."""
    import klayout.db as layout_db
    misses = []
    layouts = {}
    for level in LEVELS:
        layouts[level] = layout_db.Layout()
        layouts[level].read(str(need(handoff / level / f"{level}.gds")))
        names = [cell.name for cell in layouts[level].top_cells()]
        if names != [level]:
            misses.append(f"the {level} GDS has top cells {names}")
    lane_cell = layouts["pit_top"].cell("pit_lane")
    top_cell = layouts["pit_top"].cell("pit_top")
    if lane_cell is None or top_cell is None:
        return misses + ["the top's GDS holds no pit_lane or no pit_top cell"]
    placed = sum(1 for instance in top_cell.each_inst() if instance.cell.name == "pit_lane")
    merged = cell_contents(layouts["pit_top"], lane_cell)
    own = cell_contents(layouts["pit_lane"], layouts["pit_lane"].cell("pit_lane"))
    report.append(f"pit_top: GDS holds {placed} pit_lane instances; the merged pit_lane cell is"
                  f" {merged[0][0]} x {merged[0][1]} um with {merged[1]} instances and"
                  f" {sum(merged[2].values())} shapes of its own"
                  + (", as in the lane's GDS" if merged == own else ", UNLIKE the lane's GDS"))
    if placed != LANES:
        misses.append(f"the top's GDS places {placed} lanes, not {LANES}")
    if merged != own:
        misses.append("the pit_lane cell in the top's GDS differs from the lane's own GDS")
    for level in LEVELS:
        size = lef_size(handoff / level / f"{level}.lef", level)
        box = cell_contents(layouts[level], layouts[level].cell(level))[0]
        if any(abs(a - b) > 0.001 for a, b in zip(size, box)):
            misses.append(f"{level}: LEF size {size[0]} x {size[1]} um, GDS {box[0]} x {box[1]} um")
    return misses


# ---------------------------------------------------------------------
# Timer sessions
# ---------------------------------------------------------------------
def write_wrapper(path, level, ports):
    """A module with the level's ports that holds one instance of it and nothing else."""
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module {level}_wrapper ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  {level} u_{level} (\n    {connections}\n  );", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def run_timer(command, environment, folder, script=TIMER_SCRIPT):
    start = time.monotonic()
    log_path = folder / "timer.log"
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command + [script], cwd=ROOT, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"no answer after {TIME_LIMIT_S} s, log in {log_path}")
    if status != 0:
        last = [line for line in log_path.read_text(errors="replace").splitlines() if line.strip()][-2:]
        raise CannotRun(f"the timer ended with {status}, log in {log_path}: " + " | ".join(last))
    return time.monotonic() - start


def slack(word):
    return None if word == "none" else float(word)


def read_session(path):
    """Port slacks and messages that handoff_readback.tcl writes, every line accounted for."""
    result = {"ports": {}, "messages": [], "internal": set(), "constant": {}, "instances": None, "lanes": None,
              "unannotated": None, "end": False}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["port"] and len(words) == 5:
            result["ports"][words[1]] = (words[2], slack(words[3]), slack(words[4]))
        elif words[:1] == ["message"]:
            result["messages"].append(line.split(None, 1)[1])
        elif words[:1] == ["constant"] and len(words) == 3 and words[2] in ("0", "1"):
            result["constant"][words[1]] = words[2]
        elif words[:1] == ["internal_bound"] and len(words) == 2:
            result["internal"].add(words[1])
        elif words[:1] in (["instances"], ["lanes"], ["unannotated"]) and len(words) == 2:
            result[words[0]] = int(words[1])
        elif words == ["end"]:
            result["end"] = True
        else:
            raise CannotRun(f"unparsed line {number} of {path}: {line[:80]}")
    if not result["end"] or result["instances"] is None or not result["ports"]:
        raise CannotRun(f"{path} is incomplete")
    return result


# ---------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------
def apply_edit(target, edit):
    original = target.read_text()
    result = subprocess.run(["sed", "-i", "-E", "-f", str(edit), str(target)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{edit} does not apply: {result.stderr.strip()}")
    if target.read_text() == original:
        raise CannotRun(f"{edit} changes nothing in {target}")


def shown(value):
    return "    none" if value is None else f"{value:+8.1f}"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def readback_level(level, handoff, out, arguments, command, report):
    """Pins, arcs and port slacks of one level's views against its netlist; the misses as lines."""
    folder = handoff / level
    misses = []

    # Pins of the netlist, the abstract and each Liberty
    ports = netlist_ports(folder / f"{level}.v", level)
    lef, lef_supplies = lef_pins(folder / f"{level}.lef", level)
    libraries = {}
    for corner in ("slow", "typical", "fast"):
        library = folder / f"{level}_{corner}.lib"
        if arguments.lib_edit and level == "pit_lane" and corner == "slow":
            copy = out / library.name
            shutil.copy(library, copy)
            apply_edit(copy, arguments.lib_edit)
            library = copy
        libraries[corner] = library
    views = {name: liberty_view(path, level) for name, path in libraries.items()}

    names = ["netlist", "LEF"] + [f"Liberty {corner}" for corner in views]
    pin_sets = [ports, lef] + [view[0] for view in views.values()]
    misses += compare_pins(names, pin_sets)
    for corner, (_, supplies, _) in views.items():
        if supplies != lef_supplies:
            misses.append(f"supply pins differ between LEF ({' '.join(sorted(lef_supplies))}) and"
                          f" Liberty {corner} ({' '.join(sorted(supplies))})")
    inputs = sum(direction == "input" for direction in ports.values())
    report.append(f"{level}: pins  netlist {len(ports)} ({inputs} in, {len(ports) - inputs} out),"
                  f" LEF {len(lef)} + {len(lef_supplies)} supply, "
                  + ", ".join(f"Liberty {corner} {len(view[0])} + {len(view[1])} supply"
                              for corner, view in views.items())
                  + (": the same names and directions" if not misses else ": DIFFERENT"))

    kinds = {}
    for pin, related, kind in views["slow"][2]:
        kinds.setdefault(kind, set()).add((pin, related))
    report.append(f"{level}: arcs of the slow Liberty by kind (pin pairs): "
                  + ", ".join(f"{kind} {len(pairs)}" for kind, pairs in sorted(kinds.items())))
    for corner in ("typical", "fast"):
        other = set(views[corner][2])
        if other != set(views["slow"][2]):
            misses.append(f"arcs of Liberty {corner} differ from the slow one's in"
                          f" {len(other ^ set(views['slow'][2]))} pin pairs")

    # Timer sessions: the views under a wrapper, the netlist with its SPEF
    wrapper = out / f"{level}_wrapper.v"
    write_wrapper(wrapper, level, ports)
    # The view holds no register to refer to, so both kinds take the
    # func constraints as they read before the tree, where the helper
    # gives each budget its clock alone.
    def time_sessions(sdc, mode, edit=None):
        """View and netlist sessions of each corner under one mode's constraints."""
        results = {}
        netlist_sdc = sdc
        if edit:
            netlist_sdc = out / f"{sdc.stem}_netlist.sdc"
            shutil.copy(sdc, netlist_sdc)
            apply_edit(netlist_sdc, edit)
        for corner, variable in CORNERS.items():
            kit = os.environ.get(variable, "").split()
            if not kit:
                raise CannotRun(f"{variable} is not set")
            libs = [str(need(path)) for path in kit + arguments.macro_lib]
            common = dict(os.environ, READBACK_LEVEL=level, READBACK_LIBS=" ".join(libs))
            sessions = {
                "view": dict(common, READBACK_KIND="view", READBACK_SDC=str(sdc),
                             READBACK_TECH_LEF=str(need(arguments.tech_lef)),
                             READBACK_LEF=str(folder / f"{level}.lef"), READBACK_LIB=str(libraries[corner]),
                             READBACK_WRAPPER=str(wrapper)),
                "netlist": dict(common, READBACK_KIND="netlist", READBACK_SDC=str(netlist_sdc),
                                READBACK_NETLIST=str(folder / f"{level}.v"),
                                READBACK_SPEF=str(need(folder / f"{level}_{corner}.spef"))),
            }
            if level == "pit_top":
                lane = handoff / "pit_lane"
                sessions["netlist"].update(READBACK_LANE_NETLIST=str(need(lane / "pit_lane.v")),
                                           READBACK_LANE_SPEF=str(need(lane / f"pit_lane_{corner}.spef")))
            for kind, environment in sessions.items():
                session = out / (f"{level}_{kind}_{corner}" + ("" if mode == "func" else f"_{mode}"))
                session.mkdir(parents=True, exist_ok=True)
                (session / "ports.txt").unlink(missing_ok=True)
                environment["READBACK_OUT"] = str(session)
                seconds = run_timer(command, environment, session)
                results[(kind, corner)] = read_session(session / "ports.txt")
                result = results[(kind, corner)]
                for message in result["messages"]:
                    if kind == "view" and VIEW_WARNING in message and result["internal"]:
                        continue
                    misses.append(f"{mode} {kind} {corner}: the timer warned while reading the constraints: {message}")
                report.append(f"{level}: {kind:<7} {corner:<4} {result['instances']} instances,"
                              f" {len(result['ports'])} ports in {seconds:.0f} s"
                              + ("" if mode == "func" else f" ({sdc.name})"))
            flat = results[("netlist", corner)]
            if level == "pit_top" and flat["lanes"] != LANES:
                raise CannotRun(f"netlist {corner}: {flat['lanes']} lanes linked, of {LANES}")
            if flat["unannotated"] is None or flat["unannotated"]:
                raise CannotRun(f"netlist {corner}: {flat['unannotated']} connected drivers have no parasitics")
        return results

    results = time_sessions(need(ROOT / "constraints" / f"{level}_func.sdc"), "func")

    # Port slacks: the same ports timed, and their worst slacks close.
    # Outputs that the netlist holds constant and leaves untimed under
    # the func constraints are compared under the shift constraints.
    held = {}
    for corner in CORNERS:
        view = dict(results[("view", corner)]["ports"])
        flat = dict(results[("netlist", corner)]["ports"])
        if set(view) != set(flat):
            misses.append(f"{corner}: the sessions time other ports ({len(set(view) ^ set(flat))} differ)")
            continue
        internal = sorted(results[("view", corner)]["internal"])
        if internal:
            report.append(f"{level}: {corner:<4} setup not compared at the reset pins, bound to the registers'"
                          f" clear pins in the netlist alone: "
                          + ", ".join(f"{port} view {shown(view[port][1]).strip()} netlist"
                                      f" {shown(flat[port][1]).strip()} ps" for port in internal))
        for port in internal:
            view.pop(port)
            flat.pop(port)
        constant = results[("netlist", corner)]["constant"]
        for port in sorted(constant):
            if (port in flat and flat[port][1] is None and flat[port][2] is None
                    and (view[port][1] is not None or view[port][2] is not None)):
                held.setdefault(port, constant[port])
                view.pop(port)
                flat.pop(port)
        for check, index in (("setup", 1), ("hold", 2)):
            only_view = sorted(port for port in flat if flat[port][index] is None and view[port][index] is not None)
            only_flat = sorted(port for port in flat if flat[port][index] is not None and view[port][index] is None)
            for label, group in (("the view alone", only_view), ("the netlist alone", only_flat)):
                if group:
                    misses.append(f"{corner} {check}: {len(group)} ports timed by {label}: "
                                  + " ".join(group[:6]) + (" ..." if len(group) > 6 else ""))
            both = [port for port in flat if flat[port][index] is not None and view[port][index] is not None]
            differences = sorted(((view[port][index] - flat[port][index], port) for port in both),
                                 key=lambda item: -abs(item[0]))
            for direction in ("input", "output"):
                group = [port for port in both if flat[port][0] == direction]
                if not group:
                    continue
                view_worst = worst(view[port][index] for port in group)
                flat_worst = worst(flat[port][index] for port in group)
                gap = view_worst - flat_worst
                close = -SLACK_PESSIMISM_PS <= gap <= SLACK_OPTIMISM_PS
                verdict = "close" if close else ("FAR, view better" if gap > 0 else "FAR, view worse")
                report.append(f"{level}: {corner:<4} {check:<5} {direction + 's':<7} worst slack  view {shown(view_worst)} ps"
                              f"  netlist {shown(flat_worst)} ps  difference {gap:+6.1f} ps  {verdict}"
                              f"  ({len(group)} ports)")
                if not close:
                    misses.append(f"{corner} {check}: worst {direction} slack of the view {view_worst:+.1f} ps,"
                                  f" of the netlist {flat_worst:+.1f} ps")
            if differences:
                gap, port = differences[0]
                report.append(f"{level}: {corner:<4} {check:<5} largest difference at one port {gap:+6.1f} ps"
                              f" ({port}: view {view[port][index]:+.1f}, netlist {flat[port][index]:+.1f});"
                              f" {sum(abs(value) > PORT_DIFFERENCE_PS for value, _ in differences)} of"
                              f" {len(differences)} ports differ by more than {PORT_DIFFERENCE_PS:.0f} ps")
    if held:
        misses += readback_held(level, held, time_sessions, arguments, report)
    return misses


def readback_held(level, held, time_sessions, arguments, report):
    """Outputs held constant under func: each timed by view and netlist alike under shift."""
    misses = []
    names = sorted(held)
    report.append(f"{level}: {len(names)} outputs held constant by the netlist under the func constraints"
                  f" and timed there by the view alone, compared under the shift constraints: "
                  + " ".join(f"{port}={held[port]}" for port in names))
    results = time_sessions(need(ROOT / "constraints" / f"{level}_shift.sdc"), "shift", arguments.held_sdc_edit)
    for corner in CORNERS:
        view = results[("view", corner)]["ports"]
        flat = results[("netlist", corner)]["ports"]
        for check, index in (("setup", 1), ("hold", 2)):
            largest = (0.0, None)
            for port in names:
                if port not in view or port not in flat or view[port][index] is None or flat[port][index] is None:
                    misses.append(f"shift {corner} {check}: {port} is not timed by both"
                                  f" (view {view.get(port, (None,) * 3)[index]}, netlist {flat.get(port, (None,) * 3)[index]})")
                    continue
                gap = view[port][index] - flat[port][index]
                if abs(gap) >= abs(largest[0]):
                    largest = (gap, port)
                if not -SLACK_PESSIMISM_PS <= gap <= SLACK_OPTIMISM_PS:
                    misses.append(f"shift {corner} {check}: {port} slack of the view {view[port][index]:+.1f} ps,"
                                  f" of the netlist {flat[port][index]:+.1f} ps, differ by {gap:+.1f} ps")
            gap, port = largest
            if port:
                report.append(f"{level}: shift {corner:<4} {check:<5} held outputs: worst slack view"
                              f" {shown(worst(view[name][index] for name in names if name in view))} ps"
                              f"  netlist {shown(worst(flat[name][index] for name in names if name in flat))} ps;"
                              f" largest difference {gap:+.1f} ps ({port})")
    return misses


def read_constraints_session(path):
    """Whether the helper was read, the messages, and each port's slacks by corner."""
    result = {"ports": {}, "messages": [], "helper": None, "end": False}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["port"] and len(words) == 7:
            result["ports"][words[1]] = {("slow", "setup"): slack(words[3]), ("slow", "hold"): slack(words[4]),
                                         ("fast", "setup"): slack(words[5]), ("fast", "hold"): slack(words[6])}
        elif words[:1] == ["message"]:
            result["messages"].append(line.split(None, 1)[1])
        elif words[:1] == ["helper"] and len(words) == 2:
            result["helper"] = int(words[1])
        elif words == ["end"]:
            result["end"] = True
        else:
            raise CannotRun(f"unparsed line {number} of {path}: {line[:80]}")
    if not result["end"] or result["helper"] is None or not result["ports"]:
        raise CannotRun(f"{path} is incomplete")
    return result


def mode_constraints(level, mode, grade):
    """A mode's constraints: the grade's own file where it has one."""
    if grade:
        own = ROOT / "constraints" / f"{level}_{grade}_{mode}.sdc"
        if own.exists():
            return own
    return ROOT / "constraints" / f"{level}_{mode}.sdc"


def readback_constraints(level, handoff, out, arguments, command, report):
    """Port slacks under each mode's hand-off constraints against the constraints with the helper."""
    folder = handoff / level
    misses = []
    libs = {}
    for corner, variable in CORNERS.items():
        kit = os.environ.get(variable, "").split()
        if not kit:
            raise CannotRun(f"{variable} is not set")
        libs[corner] = [str(need(path)) for path in kit + arguments.macro_lib]
        if level == "pit_top":
            libs[corner].append(str(need(handoff / "pit_lane" / f"pit_lane_{corner}.lib")))
    common = dict(os.environ, READBACK_LEVEL=level, READBACK_NETLIST=str(need(folder / f"{level}.v")),
                  READBACK_LIBS_SLOW=" ".join(libs["slow"]), READBACK_LIBS_FAST=" ".join(libs["fast"]),
                  READBACK_SPEF_SLOW=str(need(folder / f"{level}_slow.spef")),
                  READBACK_SPEF_FAST=str(need(folder / f"{level}_fast.spef")))

    for mode in MODES:
        alone = need(folder / f"{level}_{mode}.sdc")
        if arguments.sdc_edit and level == "pit_lane" and mode == "func":
            copy = out / alone.name
            shutil.copy(alone, copy)
            apply_edit(copy, arguments.sdc_edit)
            alone = copy
        calls = [line.strip() for line in alone.read_text().splitlines()
                 if re.match(r"\s*source\b", line) or re.search(r"\bat_mean_arrival\b|\bmean_clock_arrival\b", line)]
        if calls:
            misses.append(f"{mode}: {alone.name} still calls the helper: {calls[0][:80]}")

        results = {}
        for kind, sdc in (("helper", need(mode_constraints(level, mode, arguments.grade))), ("alone", alone)):
            session = out / f"{level}_{mode}_{kind}"
            session.mkdir(parents=True, exist_ok=True)
            (session / "ports.txt").unlink(missing_ok=True)
            environment = dict(common, READBACK_SDC=str(sdc), READBACK_OUT=str(session))
            seconds = run_timer(command, environment, session, CONSTRAINTS_SCRIPT)
            results[kind] = read_constraints_session(session / "ports.txt")
            passed = 0
            for message in results[kind]["messages"]:
                if level == "pit_top" and MODEL_WARNING in message:
                    passed += 1
                    continue
                misses.append(f"{mode} {kind}: the timer warned while reading the constraints: {message}")
            report.append(f"{level}: {mode:<5} {kind:<6} {sdc.name}, {len(results[kind]['ports'])} ports in {seconds:.0f} s"
                          + (f", {MODEL_WARNING} on the lane models passed" if passed else ""))
        if results["helper"]["helper"] != 1:
            raise CannotRun(f"{mode}: the constraints of the mode did not read the helper")
        if results["alone"]["helper"] != 0:
            misses.append(f"{mode}: {alone.name} read the helper")

        helper, own = results["helper"]["ports"], results["alone"]["ports"]
        for label, group in (("with the helper alone", set(helper) - set(own)), ("in the hand-off alone", set(own) - set(helper))):
            if group:
                misses.append(f"{mode}: {len(group)} ports timed {label}: " + " ".join(sorted(group)[:6]))
        both = sorted(set(helper) & set(own))
        largest = (0.0, None, None)
        compared = 0
        for port in both:
            for key in helper[port]:
                first, second = helper[port][key], own[port][key]
                if (first is None) != (second is None):
                    misses.append(f"{mode}: {port} {key[1]} {key[0]} timed by one file alone"
                                  f" (helper {first}, hand-off {second})")
                    continue
                if first is None:
                    continue
                compared += 1
                gap = second - first
                if abs(gap) > abs(largest[0]):
                    largest = (gap, port, key)
                if abs(gap) > CONSTRAINTS_DIFFERENCE_PS:
                    misses.append(f"{mode}: {port} {key[1]} {key[0]} slack hand-off {second:+.4f} ps,"
                                  f" helper {first:+.4f} ps, differ by {gap:+.4f} ps")
        for corner in CORNERS:
            for check in ("setup", "hold"):
                worst_helper = worst(helper[port][(corner, check)] for port in both)
                worst_own = worst(own[port][(corner, check)] for port in both)
                report.append(f"{level}: {mode:<5} {corner:<4} {check:<5} worst port slack  helper {shown(worst_helper)} ps"
                              f"  hand-off {shown(worst_own)} ps")
        gap, port, key = largest
        report.append(f"{level}: {mode:<5} {len(both)} ports, {compared} slacks compared, largest difference"
                      f" {abs(gap):.4f} ps" + (f" ({port} {key[1]} {key[0]})" if port else "")
                      + f", limit {CONSTRAINTS_DIFFERENCE_PS} ps")
    return misses


def readback(arguments):
    os.chdir(ROOT)
    command = shlex.split(os.environ.get("READBACK_TIMER", ""))
    if not command:
        raise CannotRun("READBACK_TIMER is not set")
    need(TIMER_SCRIPT)
    need(CONSTRAINTS_SCRIPT)
    handoff = Path(arguments.handoff)
    check_manifest(handoff)
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    report = [
        "readback: port slacks of the views under each level's func constraints count from the clock's edge at",
        "readback: the port in the view and in the netlist alike, since a view holds no register to refer to.",
        "readback: Sign-off's budgets count from the mean register arrival, so these figures compare with each",
        "readback: other only. Each mode's hand-off constraints are then read on the netlist with its SPEF at",
        "readback: both corners, beside the mode's constraints with the helper, budgets from the built tree.",
        "readback: Outputs that the netlist holds constant under the func constraints, and the view times, are",
        "readback: compared under the shift constraints, in view and netlist alike.",
    ]
    failed = []
    if not arguments.level:
        misses = check_gds(handoff, report)
        report += [f"gds: MISS {miss}" for miss in misses]
        if misses:
            failed.append("gds")
    for level in arguments.level or LEVELS:
        misses = readback_level(level, handoff, out, arguments, command, report)
        misses += readback_constraints(level, handoff, out, arguments, command, report)
        report += [f"{level}: MISS {miss}" for miss in misses]
        if misses:
            failed.append(level)
    verdict = f"readback: {'FAIL ' + ' '.join(failed) if failed else 'PASS'}"
    report.append(verdict)
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return MISS if failed else 0


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hand-off files and their read-back.")
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="a mode's constraints standing alone")
    sdc.add_argument("--mode-sdc", required=True)
    sdc.add_argument("applied")
    sdc.add_argument("out")

    chains = commands.add_parser("chains", help="chain table with lengths and polarities")
    chains.add_argument("--scan", required=True)
    chains.add_argument("--log", required=True)
    chains.add_argument("--lane-log")
    chains.add_argument("--out", required=True)

    manifest = commands.add_parser("manifest", help="sizes, sums and commit of every file")
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--root", required=True)
    manifest.add_argument("files", nargs="+")

    back = commands.add_parser("readback", help="views against netlists")
    back.add_argument("--handoff", required=True)
    back.add_argument("--out", required=True)
    back.add_argument("--tech-lef", required=True)
    back.add_argument("--macro-lib", action="append", required=True)
    back.add_argument("--level", action="append", choices=LEVELS)
    back.add_argument("--lib-edit", help="sed script applied to a copy of the lane's slow Liberty")
    back.add_argument("--sdc-edit", help="sed script applied to a copy of the lane's func constraints")
    back.add_argument("--held-sdc-edit", help="sed script applied to a copy of the shift constraints"
                      " that the netlist's sessions of the held outputs read")
    back.add_argument("--grade", default="", help="speed grade whose constraints files come first, such as 1150")

    arguments = parser.parse_args()
    return {"sdc": write_sdc, "chains": write_chains, "manifest": write_manifest,
            "readback": readback}[arguments.command](arguments)


run(main)
