#!/usr/bin/env python3
# =====================================================================
# check_scan_chains.py
# Scan chain lengths, balance and lockup latches from a netlist
# =====================================================================
import argparse
import re

from check_reader import MISS, CannotRun, run

BALANCE = 1.03
SCAN_FLOP = re.compile(r"SDFH")
LOCKUP = re.compile(r"DLLx")
BUFFER = re.compile(r"(BUFx|HB\dx|INVx)")

KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1")


# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------
def read_netlist(path):
    """Instances as master and pin to net list, and each net's sinks."""
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    instances = {}
    sinks = {}
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if assign:
            # a net that the netlist assigns to a port or net, without a cell
            ASSIGNED.setdefault(assign.group(2), []).append(assign.group(1))
            continue
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CannotRun(f"unparsed statement in {path}: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            nets = value.strip("{}").split(",") if value.startswith("{") else [value]
            pins[pin] = [net.strip() for net in nets]
        instances[name] = (master, pins)
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                sinks.setdefault(net, []).append((name, pin, len(nets) - 1 - position))
    if not instances:
        raise CannotRun(f"no instances in {path}")
    return instances, sinks


TEST_MODE_NETS = set()
ASSIGNED = {}


def enable_nets(instances, sinks):
    """test_mode and the nets that non-inverting buffers drive from it."""
    nets = set()
    pending = ["test_mode"]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for inst, pin, bit in sinks.get(net, []):
            master, pins = instances[inst]
            if re.match(r"(BUFx|HB\dx)", master) and pin == "A":
                pending.append(pins["Y"][0])
    return nets


def next_hops(net, instances, sinks, lanes):
    """Chain elements that net feeds, through plain buffers and a scan output gate."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, None))
        pending += ASSIGNED.get(current, [])
        for inst, pin, bit in sinks.get(current, []):
            master, pins = instances[inst]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst, pins["QN"][0]))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("lockup", inst, pins["Q"][0]))
            elif master in lanes and pin == "scan_in":
                out = pins["scan_out"]
                found.append(("lane", f"{inst}.scan_in[{bit}]", out[len(out) - 1 - bit]))
            elif BUFFER.match(master) and pin == "A":
                pending.append(pins["Y"][0])
            elif inst.startswith("scan_out_gate_") and pin == "A" and pins.get("B", [None])[0] in TEST_MODE_NETS:
                # the AND gate that passes a chain to its port only in test mode
                pending.append(pins["Y"][0])
    return found


# ---------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------
def trace(chain, instances, sinks, lanes):
    """Flops, lockups and lane crossings of one chain, with its misses."""
    net = f"scan_in[{chain}]"
    elements = []
    misses = []
    while True:
        hops = next_hops(net, instances, sinks, lanes)
        if len(hops) != 1:
            misses.append(f"chain {chain} {'breaks' if not hops else 'forks'} at net {net}"
                          f" after {len(elements)} elements")
            return elements, misses
        kind, name, net = hops[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                misses.append(f"chain {chain} leaves on {name}")
            return elements, misses
        if len(elements) > len(instances):
            raise CannotRun(f"chain {chain} loops")
        elements.append((kind, name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lane", action="append", default=[], help="master of a hardened partition")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    instances, sinks = read_netlist(arguments.netlist)
    TEST_MODE_NETS.update(enable_nets(instances, sinks))
    scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))

    misses = []
    lengths = []
    for chain in range(arguments.chains):
        elements, chain_misses = trace(chain, instances, sinks, set(arguments.lane))
        misses += chain_misses
        kinds = [kind for kind, _ in elements]
        lengths.append(kinds.count("flop"))

        # A lockup latch ends each chain and stands before every entry
        # into a partition, whose own chains end on their latches.
        if kinds and kinds[-1] not in ("lockup", "lane"):
            misses.append(f"chain {chain} ends on {elements[-1][1]}, not on a lockup latch")
        for position, (kind, name) in enumerate(elements):
            if kind == "lane" and (position == 0 or kinds[position - 1] not in ("lockup", "lane")):
                misses.append(f"chain {chain} enters {name} without a lockup latch")
        print(f"scan: chain {chain} {lengths[-1]} flops, {kinds.count('lockup')} lockup latches,"
              f" {kinds.count('lane')} partition chains")

    chained = sum(lengths)
    if chained != scan_flops:
        misses.append(f"chains hold {chained} of {scan_flops} scan flops")
    shortest, longest = min(lengths), max(lengths)
    if shortest == 0 or longest > BALANCE * shortest:
        misses.append(f"longest chain {longest} is over 3% longer than the shortest {shortest}")
    spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
    for miss in misses:
        print(f"scan: {miss}")
    print(f"scan: {arguments.chains} chains of {shortest} to {longest} flops, spread {spread:.2f}%"
          f" (limit 3%) {'FAIL' if misses else 'pass'} in {arguments.netlist}")
    return MISS if misses else 0


run(main)
