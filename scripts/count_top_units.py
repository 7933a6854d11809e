# =====================================================================
# count_top_units.py
# Cells and flops of the top by unit
# =====================================================================
import re, sys, collections
netlist = sys.argv[1]
text = open(netlist).read()
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
top = text[text.index("module pit_top("):]
top = top[:top.index("endmodule")]
lane_rtl = open("rtl/lane/pit_lane.sv").read()
lane_out = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", lane_rtl))
OUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "clk_out"}

def unit_of(name):
    if name.startswith("u_lane"):
        return "lanes"
    m = re.match(r"g_port\[\d+\]\.(u_\w+)", name)
    if m:
        return "g_port." + m.group(1)
    m = re.match(r"(u_dispatcher)\.(u_\w+)", name)
    if m:
        return m.group(1) + "." + m.group(2)
    m = re.match(r"(u_\w+)\.", name) or re.match(r"(u_\w+)$", name)
    if m:
        return m.group(1)
    return "top"

outputs = set()
for decl in re.findall(r"^\s*output\s+([^;]*);", top, re.M):
    outputs |= {w for w in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", decl))}

cells = []
driver = {}
readers = collections.defaultdict(list)
for stmt in top.split(";"):
    stmt = stmt.strip()
    m = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", stmt, re.S)
    if not m or m.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    master, name, body = m.groups()
    name = name.lstrip("\\")
    index = len(cells)
    cells.append((master, name))
    for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
        nets = [v.strip() for v in value.strip("{}").split(",")] if value.startswith("{") else [value.strip()]
        out = pin in OUT_PINS or (master == "pit_lane" and pin in lane_out)
        for net in nets:
            if not net or "'" in net:
                continue
            if out:
                driver[net] = index
            else:
                readers[net].append(index)
named = [not re.fullmatch(r"_\d+_", name) for _, name in cells]
units = [unit_of(name) if named[i] else None for i, (_, name) in enumerate(cells)]
outs = collections.defaultdict(list)
for net, index in driver.items():
    outs[index].append(net)

# sink units of every anonymous cell, memoised
sys.setrecursionlimit(1000000)
memo = {}
def sinks(index):
    if index in memo:
        return memo[index]
    memo[index] = frozenset()
    found = set()
    for net in outs[index]:
        base = re.sub(r"\[\d+\]$", "", net.lstrip("\\").split()[0])
        if base in outputs:
            found.add("ports")
        for reader in readers[net]:
            if named[reader]:
                found.add(units[reader])
            else:
                found |= sinks(reader)
    memo[index] = frozenset(found)
    return memo[index]

share = collections.Counter()
flops = collections.Counter()
split = 0.0
for i, (master, name) in enumerate(cells):
    if master in ("pit_lane",):
        continue
    if master == "pit_clock_mux":
        share["top"] += 2
        continue
    if master.startswith(("DFF", "DHL", "DLL")):
        flops[units[i]] += 1
    if named[i]:
        share[units[i]] += 1
        continue
    found = sinks(i) or {"unread"}
    if len(found) > 1:
        split += 1
    for unit in found:
        share[unit] += 1.0 / len(found)
total = sum(share.values())
for unit, count in sorted(share.items(), key=lambda item: -item[1]):
    print(f"{unit:32s} {count:9.1f} flops {flops[unit]:6d}")
print(f"{'total':32s} {total:9.1f} flops {sum(flops.values()):6d}  cells split between units {split:.0f}")
