#!/usr/bin/env python3
# =====================================================================
# check_scan_shift.py
# Scan shift simulation through every chain of the netlists
# =====================================================================
import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import time

from check_reader import MISS, CannotRun, run

MODELS = ("asap7sc7p5t_AO_RVT_TT_*.v", "asap7sc7p5t_INVBUF_RVT_TT_*.v", "asap7sc7p5t_OA_RVT_TT_*.v",
          "asap7sc7p5t_SIMPLE_RVT_TT_*.v", "asap7sc7p5t_SEQ_RVT_TT_*.v", "empty.v")
SRAM_MODEL = "tb/models/fakeram_256x64.sv"
PASS_THROUGH = re.compile(r"(BUF|HB\d|INV)")
INVERTER = re.compile(r"INV")
NEEDED = re.compile(r"(BUF|HB\d|INV|SDFH|DLL|pit_lane\b|AND2)")
TIME_LIMIT = 4 * 3600


# ---------------------------------------------------------------------
# Chain definitions
# ---------------------------------------------------------------------
def read_scan(path):
    """Elements of each chain from a chain file, in shift order, and the gaps in it."""
    chains = {}
    misses = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 7:
                raise CannotRun(f"{path}:{number} has {len(words)} fields, not 7")
            chain, position, instance, pin_in, pin_out, kind, clock = words
            if kind not in ("flop", "lockup", "partition", "port"):
                raise CannotRun(f"{path}:{number} has unknown kind {kind}")
            name = instance.replace("\\[", "[").replace("\\]", "]")
            element = {"position": int(position), "kind": kind, "name": name, "in": pin_in, "out": pin_out}
            chains.setdefault(int(chain), []).append(element)
    if not chains:
        raise CannotRun(f"{path} holds no chains")
    if sorted(chains) != list(range(len(chains))):
        raise CannotRun(f"{path} numbers its chains {sorted(chains)}")
    for chain, elements in chains.items():
        elements.sort(key=lambda element: element["position"])
        positions = [element["position"] for element in elements]
        if positions != list(range(len(elements))):
            gap = next(index for index, position in enumerate(positions) if position != index)
            misses.append(f"chain {chain} skips or repeats position {gap} in the chain file")
        if elements[-1]["kind"] != "port" or elements[-1]["name"] != f"scan_out[{chain}]":
            raise CannotRun(f"{path}: chain {chain} does not end at scan_out[{chain}]")
        elements.pop()
    return [chains[chain] for chain in range(len(chains))], misses


# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------
def read_netlist(path):
    """Pins of the cells that a chain can pass, and the driver of each net."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    if not re.search(r"^\s*module\s", text, re.M):
        raise CannotRun(f"{path} holds no module")
    instances = {}
    drivers = {}
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if assign:
            # a port that the netlist assigns from a net, without a cell
            drivers[assign.group(1)] = (assign.group(2), False, "assign")
            continue
        if not NEEDED.match(statement):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if value.startswith("{"):
                pins[pin] = [net.strip() for net in value.strip("{}").split(",")]
            else:
                pins[pin] = [value.strip()]
        name = name[1:] if name.startswith("\\") else name
        instances[name] = (master, pins)
        if PASS_THROUGH.match(master) and "Y" in pins and "A" in pins:
            drivers[pins["Y"][0]] = (pins["A"][0], bool(INVERTER.match(master)), name)
        elif name.startswith("scan_out_gate_") and "Y" in pins and "A" in pins:
            # the AND gate that passes a chain to its port while test_mode is 1
            drivers[pins["Y"][0]] = (pins["A"][0], False, name)
    return instances, drivers


def bus_bit(pins, pin):
    """Net on pin NAME or NAME[i] of an instance; buses are listed MSB first."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if match:
        nets = pins.get(match.group(1), [])
        index = len(nets) - 1 - int(match.group(2))
        return nets[index] if 0 <= index < len(nets) else None
    nets = pins.get(pin)
    return nets[0] if nets else None


def walk_back(net, source, drivers):
    """Inverters between source and net through pass-through cells, or None."""
    inversions = 0
    for _ in range(10000):
        if net == source:
            return inversions
        if net not in drivers:
            return None
        net, inverting, _ = drivers[net]
        inversions += inverting
    return None


def trace(scan, netlist, lane_chains, level):
    """Per chain: length, polarity at the output and each flop's parity at its QN."""
    chains, misses = scan
    instances, drivers = netlist
    traced = []
    for chain, elements in enumerate(chains):
        source = f"scan_in[{chain}]"
        source_name = f"port {source}"
        parity = 0
        flops = []
        for position, element in enumerate(elements):
            name = element["name"]
            if name not in instances:
                misses.append(f"chain {chain} position {position}: {name} is not in the {level} netlist")
                break
            master, pins = instances[name]
            net_in = bus_bit(pins, element["in"])
            net_out = bus_bit(pins, element["out"])
            inversions = None if net_in is None else walk_back(net_in, source, drivers)
            if inversions is None:
                misses.append(f"chain {chain} position {position}: {element['in']} of {name}"
                              f" is not reached from {source_name}")
                inversions = 0
            parity ^= inversions & 1
            if element["kind"] == "flop":
                parity ^= 1
                flops.append(([name], parity))
            elif element["kind"] == "partition":
                if lane_chains is None or not master.startswith("pit_lane"):
                    raise CannotRun(f"chain {chain} enters {name}, which is not a lane")
                lane_chain = int(re.fullmatch(r"scan_in\[(\d+)\]", element["in"]).group(1))
                inner = lane_chains[lane_chain]
                flops += [([name] + flop, parity ^ flop_parity) for flop, flop_parity in inner["flops"]]
                parity ^= inner["invert"]
            source = net_out
            source_name = f"{element['out']} of {name}"
        else:
            inversions = walk_back(f"scan_out[{chain}]", source, drivers)
            if inversions is None:
                misses.append(f"chain {chain}: port scan_out[{chain}] is not reached from {source_name}")
                inversions = 0
            parity ^= inversions & 1
        traced.append({"length": len(flops), "invert": parity, "flops": flops})
    return traced, misses


# ---------------------------------------------------------------------
# Bench inputs
# ---------------------------------------------------------------------
def hierarchical(path):
    """An instance path as Verilog, escaping the names that need it."""
    parts = []
    for part in path:
        parts.append(part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} ")
    return ".".join(parts)


def write_chain_include(path, traced):
    """Chain lengths, polarities and every flop's place, for the bench."""
    chains = len(traced)
    lengths = ", ".join(str(chain["length"]) for chain in traced)
    inverts = ", ".join(f"1'b{chain['invert']}" for chain in traced)
    lines = [
        "// Chain lengths and polarities, from the chain files",
        f"localparam int CHAINS  = {chains};",
        f"localparam int LONGEST = {max(chain['length'] for chain in traced)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        "",
        "// Each flop's QN after the load, by chain and position",
    ]
    groups = []
    entries = [(chain, position, flop)
               for chain, data in enumerate(traced)
               for position, flop in enumerate(data["flops"])]
    for start in range(0, len(entries), 2000):
        group = f"check_flops_{len(groups)}"
        groups.append(group)
        lines.append(f"task automatic {group}();")
        for chain, position, (instance, parity) in entries[start:start + 2000]:
            lines.append(f"    check_flop({chain}, {position}, 1'b{parity}, dut.{hierarchical(instance)}.QN,"
                         f" \"{'.'.join(instance)}\");")
        lines.append("endtask")
    lines.append("")
    lines.append("task automatic check_flops();")
    lines += [f"    {group}();" for group in groups]
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def copy_netlist(source, target, edit):
    """The netlist with every threshold renamed to its RVT twin, edited if asked."""
    with open(source) as handle:
        text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", handle.read())
    with open(target, "w") as handle:
        handle.write(text)
    if edit:
        apply_edit(target, edit)


def apply_edit(target, edit):
    """A sed script applied to a copy, for a failing case."""
    with open(target) as handle:
        original = handle.read()
    result = subprocess.run(["sed", "-i", "-E", "-f", edit, target], capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{edit} does not apply: {result.stderr.strip()}")
    with open(target) as handle:
        if handle.read() == original:
            raise CannotRun(f"{edit} changes nothing in {target}")


# ---------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the final netlists.")
    parser.add_argument("--lane", nargs=2, metavar=("NETLIST", "SCAN"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("NETLIST", "SCAN"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist-edit", metavar="SED", help="applied to the copy of the lane netlist")
    parser.add_argument("--scan-edit", metavar="SED", help="applied to the copy of the lane chain file")
    parser.add_argument("--bench-edit", metavar="SED", help="applied to a copy of tests/gate/scan_shift.svh")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    simulate = os.environ.get("SIMULATE", "")
    if "@FILES@" not in simulate or "@TOP@" not in simulate:
        raise CannotRun("SIMULATE must hold the simulator's command line with @FILES@ and @TOP@")
    for path in arguments.lane + (arguments.top or []) + [SRAM_MODEL]:
        if not os.path.isfile(path):
            raise CannotRun(f"missing {path}")
    for path in (arguments.netlist_edit, arguments.scan_edit, arguments.bench_edit):
        if path and not os.path.isfile(path):
            raise CannotRun(f"missing {path}")
    level = "pit_top" if arguments.top else "pit_lane"
    bench = f"tests/gate/{level}_scan_tb.sv"
    for path in (bench, "tests/gate/scan_shift.svh"):
        if not os.path.isfile(path):
            raise CannotRun(f"missing {path}")

    out = arguments.out
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # Chain files and netlists
    lane_scan = os.path.join(out, "pit_lane.scan")
    shutil.copy(arguments.lane[1], lane_scan)
    if arguments.scan_edit:
        apply_edit(lane_scan, arguments.scan_edit)
    lane_netlist = os.path.join(out, "pit_lane.v")
    copy_netlist(arguments.lane[0], lane_netlist, arguments.netlist_edit)

    lane_traced, misses = trace(read_scan(lane_scan), read_netlist(lane_netlist), None, "pit_lane")
    traced = lane_traced
    netlists = [lane_netlist]
    if arguments.top:
        top_netlist = os.path.join(out, "pit_top.v")
        copy_netlist(arguments.top[0], top_netlist, None)
        lane_misses = misses
        traced, misses = trace(read_scan(arguments.top[1]), read_netlist(top_netlist),
                               lane_traced, "pit_top")
        misses = [f"pit_lane {miss}" for miss in lane_misses] + misses
        netlists.append(top_netlist)
    for chain, data in enumerate(traced):
        polarity = "inverted" if data["invert"] else "true"
        print(f"scan: {level} chain {chain} chain files give {data['length']} flops, output {polarity}")
    for miss in misses:
        print(f"scan: {level} {miss}")
    write_chain_include(os.path.join(out, "scan_chains.svh"), traced)

    # An edited copy of the shared bench part comes first on the include path
    if arguments.bench_edit:
        shutil.copy("tests/gate/scan_shift.svh", out)
        apply_edit(os.path.join(out, "scan_shift.svh"), arguments.bench_edit)

    # File list: the kit's RVT models, which the renamed copies use
    models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    files = []
    for pattern in MODELS:
        found = sorted(glob.glob(os.path.join(models, pattern)))
        if not found:
            raise CannotRun(f"no cell model {pattern} in {models}")
        files += found
    files += [SRAM_MODEL] + netlists + [bench]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{out}\n+incdir+tests/gate\n" + "\n".join(files) + "\n")

    # Simulation
    top = f"{level}_scan_tb"
    command = shlex.split(simulate.replace("@FILES@", file_list).replace("@TOP@", top))
    log_path = os.path.join(out, "sim.log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation ran past {TIME_LIMIT} s, log in {log_path}")
    except OSError as error:
        raise CannotRun(f"simulator did not start: {error}")
    print(f"scan: {level} simulation took {time.monotonic() - start:.0f} s")
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("scan:"):
            print(f"scan: {level} {line[6:]}")
    verdicts = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    failed = any(line.startswith("SCAN FAIL") for line in verdicts)
    if not failed and (status != 0 or not verdicts):
        print("\n".join(lines[-20:]))
        raise CannotRun(f"simulation ended with status {status} and no verdict, log in {log_path}")
    names = " and ".join(netlist for netlist, _ in filter(None, (arguments.top, arguments.lane)))
    if failed or misses:
        detail = verdicts[-1][len("SCAN FAIL "):] if failed else "every chain shifts"
        print(f"SCAN FAIL {level} {detail}, {len(misses)} differences from the chain files, in {names}")
        return MISS
    print(f"{verdicts[-1]} in {names}")
    return 0


run(main)
