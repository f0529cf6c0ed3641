#!/usr/bin/env python3
# Power split of a signed-off layout by cell group, unit, repair class and threshold
import argparse
import collections
import gzip
import json
import math
import os
import re
import sys
import tomllib

UNITS = {
    "u_equalizer": "equalizer",
    "u_lms_update": "LMS update",
    "u_carrier_pll": "carrier PLL",
    "u_derotator": "derotator",
    "u_nco": "NCO",
    "u_tone_fft": "tone FFT",
    "u_context_store": "context store",
    "u_burst_control": "burst control",
    "u_output": "output",
    "u_config": "config",
    "u_ring_node": "ring node",
    "u_slicer": "slicer",
    "u_stall_buffer": "stall buffer",
}
UNIT_ORDER = list(UNITS.values()) + ["clock tree", "other"]
STAGES = ["3_place", "4_cts", "5_route", "6_final", "7_eco"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
REPAIR_NAME = re.compile(r"^(hold|place|rebuffer|split|wire|load_slew|clone|input|output|eco_net|scan_en_buffer|delaybuf|clkbuf|net)\d*")


def fail(message):
    print(f"power_split: FAIL, {message}")
    sys.exit(1)


def open_checked(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_table(path, columns):
    rows = []
    with open_checked(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}: {line.strip()[:120]}")
            rows.append(fields)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if math.isnan(value):
        fail(f"{where}: NaN")
    return value


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
    if match:
        return match.group(1)
    if master.startswith("fakeram"):
        return "SRAM"
    fail(f"no threshold flavour in master {master}")


def family_of(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


def mw(value):
    return value * 1e3


# Arguments
parser = argparse.ArgumentParser(description="Split sign-off power by group, unit, repair class and threshold")
parser.add_argument("--grade", required=True)
parser.add_argument("--signoff", required=True, help="sign-off folder of the grade (report.json, power/)")
parser.add_argument("--flow", required=True, help="flow folder of the grade (1_synth.v)")
parser.add_argument("--exports", required=True, help="folder of scripts/power_split.tcl exports")
parser.add_argument("--limits", required=True)
parser.add_argument("--sram-libs", required=True, nargs="+")
parser.add_argument("--period-ps", required=True, type=float)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
print(f"power_split: {arguments.grade}, core_clk at {arguments.period_ps} ps")

# Read sign-off's instance power
power = {}
for fields in read_table(os.path.join(arguments.signoff, "power", "instances.tsv"),
                         ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
    name, master = fields[0], fields[1]
    values = [number(text, f"instances.tsv {name}") for text in fields[2:]]
    if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
        fail(f"instances.tsv {name}: parts do not add up to the total")
    if name in power:
        fail(f"instances.tsv: {name} twice")
    power[name] = (master, values[0], values[1], values[2])
with open_checked(os.path.join(arguments.signoff, "report.json")) as handle:
    figures = json.load(handle)["figures"]
for key in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]:
    if key not in figures:
        fail(f"report.json has no figure {key}")
if not os.path.isfile(arguments.limits):
    fail(f"{arguments.limits} is missing")
with open(arguments.limits, "rb") as handle:
    limits = tomllib.load(handle)
try:
    macro_mw_table = limits["power"]["macro_mw"]
except KeyError:
    fail(f"{arguments.limits} has no power.macro_mw")
print(f"power_split: {len(power)} instances in instances.tsv")

# Read the final layout's cells and pins
cells = {}
for name, master, area, status in read_table(os.path.join(arguments.exports, "7_eco.cells.tsv"),
                                             ["instance", "master", "area_um2", "status"]):
    name = name.replace("\\", "")
    cells[name] = (master, number(area, f"7_eco.cells.tsv {name}"))
if set(cells) != set(power):
    only_layout = sorted(set(cells) - set(power))[:5]
    only_power = sorted(set(power) - set(cells))[:5]
    fail(f"the layout and instances.tsv differ: {only_layout} only in the layout, {only_power} only in power")
for name, (master, area) in cells.items():
    if power[name][0] != master:
        fail(f"{name} is {master} in the layout and {power[name][0]} in instances.tsv")

drivers = {}
loads = collections.defaultdict(list)
inputs = collections.defaultdict(list)
outputs = collections.defaultdict(list)
port_nets = {}
for inst, pin, direction, net in read_table(os.path.join(arguments.exports, "7_eco.pins.tsv"),
                                            ["instance", "pin", "direction", "net"]):
    # The database escapes brackets in names, and sign-off drops the escapes
    inst, net = inst.replace("\\", ""), net.replace("\\", "")
    if inst == "PORT":
        port_nets[pin] = net
        if direction == "INPUT":
            drivers[net] = ("PORT", pin)
        elif direction == "OUTPUT":
            loads[net].append(("PORT", pin))
        else:
            fail(f"port {pin} has direction {direction}")
        continue
    if inst not in cells:
        fail(f"7_eco.pins.tsv names {inst}, which the layout has not")
    if direction == "OUTPUT":
        if net in drivers:
            fail(f"net {net} has two drivers")
        drivers[net] = (inst, pin)
        outputs[inst].append((pin, net))
    elif direction == "INPUT":
        loads[net].append((inst, pin))
        inputs[inst].append((pin, net))
    else:
        fail(f"{inst}/{pin} has direction {direction}")
for port in ["core_clk", "ring_clk", "scan_en"]:
    if port not in port_nets:
        fail(f"no port {port} in 7_eco.pins.tsv")

# Sort each cell into sign-off's groups, tracing the clock network from
# the clock ports through buffers, inverters and clock gates
clock_network = {}
clock_level = {}
gate_sinks = collections.defaultdict(list)
tree_sinks = collections.defaultdict(collections.Counter)
for root in ["core_clk", "ring_clk"]:
    frontier = [(port_nets[root], 0, None)]
    while frontier:
        net, level, gate = frontier.pop()
        for inst, pin in loads[net]:
            if inst == "PORT":
                continue
            master = cells[inst][0]
            if master.startswith(("BUF", "INV")) and pin == "A":
                clock_network[inst] = root
                clock_level[inst] = (root, level + 1, gate)
                for _, out_net in outputs[inst]:
                    frontier.append((out_net, level + 1, gate))
            elif master.startswith("ICG") and pin == "CLK":
                clock_network[inst] = root
                clock_level[inst] = (root, level + 1, gate)
                for _, out_net in outputs[inst]:
                    frontier.append((out_net, level + 1, inst))
            elif master.startswith("ICG"):
                fail(f"clock {root} reaches {inst}/{pin}, not the gate's clock pin")
            elif REGISTER.match(master) or master.startswith("fakeram"):
                if pin not in ("CLK", "clk"):
                    fail(f"clock {root} reaches {inst}/{pin}, not a clock pin")
                gate_sinks[gate].append(inst)
                if gate is None:
                    tree_sinks[root]["SRAM" if master.startswith("fakeram") else "flop"] += 1
            else:
                fail(f"clock {root} reaches {inst}/{pin} of {master}, which the split does not know")


def group_of(name, master):
    if master.startswith("fakeram"):
        return "macro"
    if PHYSICAL.match(master):
        return "physical"
    if name in clock_network:
        return "clock"
    if REGISTER.match(master) or master.startswith("ICG"):
        return "register"
    return "combinational"


group = {name: group_of(name, master) for name, (master, _) in cells.items()}
for name, (master, internal, switching, leakage) in power.items():
    if group[name] == "physical" and internal + switching + leakage != 0.0:
        fail(f"physical cell {name} has power")


def add(table, key, name):
    _, internal, switching, leakage = power[name]
    row = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    row[0] += 1
    row[1] += internal
    row[2] += switching
    row[3] += leakage
    row[4] += cells[name][1]


def write_table(path, title, table, order=None, extra=None):
    keys = order if order else sorted(table, key=lambda key: -(table[key][1] + table[key][2] + table[key][3]))
    total = [0, 0.0, 0.0, 0.0, 0.0]
    lines = [f"{title}", "", f"{'':<34} {'cells':>7} {'area um2':>10} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}"]
    for key in keys:
        row = table.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        lines.append(f"{key:<34} {row[0]:>7} {row[4]:>10.1f} {mw(row[1]):>9.3f} {mw(row[2]):>9.3f} {mw(row[3]):>9.4f} "
                     f"{mw(row[1] + row[2] + row[3]):>9.3f}")
        for index in range(5):
            total[index] += row[index]
    lines.append(f"{'sum':<34} {total[0]:>7} {total[4]:>10.1f} {mw(total[1]):>9.3f} {mw(total[2]):>9.3f} {mw(total[3]):>9.4f} "
                 f"{mw(total[1] + total[2] + total[3]):>9.3f}")
    if extra:
        lines += [""] + extra
    with open(os.path.join(arguments.out, path), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines) + "\n")
    return total


# Groups against sign-off's figures
groups = {}
for name in power:
    add(groups, group[name], name)
period_ns = arguments.period_ps / 1000.0
fixed_mw = 0.0
for name, (master, _, _, _) in power.items():
    if master.startswith("fakeram"):
        if master not in macro_mw_table:
            fail(f"power.macro_mw has no {master}")
        fixed_mw += macro_mw_table[master]
checks = []
for key, figure in [("macro", "macro_power_mw"), ("clock", "clock_power_mw"), ("register", "sequential_power_mw"),
                    ("combinational", "combinational_power_mw")]:
    row = groups[key]
    ours = mw(row[1] + row[2] + row[3]) + (fixed_mw if key == "macro" else 0.0)
    checks.append(f"{key:<14} {ours:9.4f} mW here, {figures[figure]:9.4f} mW sign-off ({figure})")
    if abs(ours - figures[figure]) > 0.005:
        fail(f"group {key} reads {ours:.4f} mW against sign-off's {figures[figure]:.4f}")
total_mw = sum(mw(row[1] + row[2] + row[3]) for row in groups.values()) + fixed_mw
checks.append(f"{'total':<14} {total_mw:9.4f} mW here with {fixed_mw:.1f} mW fixed SRAM power, {figures['power_mw']:9.4f} mW sign-off")
if abs(total_mw - figures["power_mw"]) > 0.005:
    fail(f"total {total_mw:.4f} mW against sign-off's {figures['power_mw']:.4f}")
write_table("groups.txt", f"{arguments.grade}: power at TT on the workload by sign-off's groups", groups,
            ["macro", "combinational", "register", "clock", "physical"], checks + [f"fixed SRAM power {fixed_mw:.1f} mW is added by sign-off apart"])

# Take the SRAM clock pin energy from the kit's Liberty
sram_lines = []
for path in arguments.sram_libs:
    with open_checked(path) as handle:
        text = handle.read()
    cell = re.search(r"library\s*\(\s*(\w+)\s*\)", text)
    clock = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.M)
    if not cell or not clock or not leakage:
        fail(f"{path}: no library name, clk pin or cell leakage")
    groups_on_clock = re.findall(r"internal_power\s*\(\s*\)\s*\{(.*?)\n        \}", clock.group(1), re.S)
    if not groups_on_clock:
        fail(f"{path}: clk has no internal_power group")
    for body in groups_on_clock:
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        rise = re.search(r"rise_power.*?values\s*\(\s*\"([^\"]*)\"", body, re.S)
        fall = re.search(r"fall_power.*?values\s*\(\s*\"([^\"]*)\"", body, re.S)
        if not rise or not fall:
            fail(f"{path}: clk internal_power without rise and fall tables")
        rise_pj = [number(value, path) for value in rise.group(1).split(",")]
        fall_pj = [number(value, path) for value in fall.group(1).split(",")]
        edge_pj = (max(rise_pj) + max(fall_pj)) / 2.0
        clock_mw = edge_pj * 2.0 / period_ns
        sram_lines.append(f"{cell.group(1)}: clk internal_power {'when ' + when.group(1) if when else 'with no when condition'}, "
                          f"rise {rise_pj} pJ, fall {fall_pj} pJ, {clock_mw:.4f} mW per macro at two edges each {arguments.period_ps:.0f} ps; "
                          f"leakage {number(leakage.group(1), path):.1f} uW")
sram_rows = {}
for name, (master, internal, switching, leakage) in power.items():
    if master.startswith("fakeram"):
        add(sram_rows, name, name)
write_table("srams.txt", f"{arguments.grade}: SRAM macros from their Liberty, without the fixed {fixed_mw:.1f} mW", sram_rows,
            sorted(sram_rows), sram_lines)

# Assign each cell to a unit: its own name, its output net, or the nearest
# named register, clock gate or SRAM downstream
def unit_of_name(name):
    if name in clock_network and cells[name][0].startswith(("BUF", "INV")):
        return "clock tree"
    head = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]
    if head in UNITS:
        return UNITS[head]
    if re.match(r"^(g_fifo|g_port)\[", name) or re.match(r"^[a-z][a-z_]*(\[\d+\])?_reg$", name) or name.startswith("u_"):
        return "other"
    return None


unit = {}
rule = {}
for name, (master, _) in cells.items():
    if group[name] == "physical":
        continue
    found = unit_of_name(name)
    if found:
        unit[name], rule[name] = found, "own name"
for name in cells:
    if name in unit or group[name] == "physical":
        continue
    for _, net in outputs[name]:
        head = re.split(r"[./]", net.lstrip("\\"), maxsplit=1)[0]
        if head in UNITS:
            unit[name], rule[name] = UNITS[head], "output net"
            break
        if re.match(r"^g_(fifo|port)\\?\[", net):
            unit[name], rule[name] = "other", "output net"
            break

# Walk back level by level from the named registers, clock gates and
# SRAMs through every cell. A cell that is still unassigned takes the most
# common unit among its loads one level nearer to those sinks.
sinks = {name for name in unit if rule[name] == "own name" and
         (REGISTER.match(cells[name][0]) or cells[name][0].startswith(("ICG", "fakeram")))}
distance = {name: 0 for name in sinks}
frontier = set(sinks)
level = 0
while frontier:
    level += 1
    candidates = set()
    for name in frontier:
        for _, net in inputs[name]:
            driver = drivers.get(net)
            if driver and driver[0] != "PORT" and driver[0] not in distance and group[driver[0]] not in ("physical", "clock"):
                candidates.add(driver[0])
    for name in candidates:
        distance[name] = level
        if name in unit:
            continue
        votes = collections.Counter()
        for _, net in outputs[name]:
            for load, _ in loads[net]:
                if load != "PORT" and load in unit and distance.get(load, -1) == level - 1:
                    votes[unit[load]] += 1
        if not votes:
            fail(f"{name} at level {level} has no assigned load one level down")
        unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        rule[name] = "downstream register"
    frontier = candidates
for name in cells:
    if group[name] != "physical" and name not in unit:
        unit[name], rule[name] = "other", "none (drives only ports or nothing)"

by_unit = {}
by_rule = {}
for name in cells:
    if group[name] == "physical":
        continue
    add(by_unit, unit[name], name)
    add(by_rule, rule[name], name)
rule_lines = ["Rule that assigned each cell", ""]
all_power = sum(row[1] + row[2] + row[3] for row in by_rule.values())
all_cells = sum(row[0] for row in by_rule.values())
for key, row in sorted(by_rule.items(), key=lambda item: -item[1][0]):
    rule_lines.append(f"{key:<40} {row[0]:>7} cells ({100.0 * row[0] / all_cells:5.1f}%), "
                      f"{mw(row[1] + row[2] + row[3]):8.3f} mW ({100.0 * (row[1] + row[2] + row[3]) / all_power:5.1f}%)")
rule_lines.append(f"deepest level reached downstream: {max(distance.values())}")
write_table("units.txt", f"{arguments.grade}: power at TT by unit, fixed SRAM power left out", by_unit,
                         UNIT_ORDER, rule_lines)
for key in by_unit:
    if key not in UNIT_ORDER:
        fail(f"unit {key} is not in the unit list")

# Unit by group, for the tables of the document
with open(os.path.join(arguments.out, "units_by_group.tsv"), "w") as handle:
    handle.write("unit\tgroup\tcells\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\n")
    table = {}
    for name in cells:
        if group[name] != "physical":
            add(table, (unit[name], group[name]), name)
    for (unit_name, group_name), row in sorted(table.items()):
        handle.write(f"{unit_name}\t{group_name}\t{row[0]}\t{row[4]:.3f}\t{mw(row[1]):.5f}\t{mw(row[2]):.5f}\t{mw(row[3]):.6f}\n")
with open(os.path.join(arguments.out, "cell_units.tsv"), "w") as handle:
    handle.write("instance\tmaster\tgroup\tunit\trule\n")
    for name in sorted(cells):
        if group[name] != "physical":
            handle.write(f"{name}\t{cells[name][0]}\t{group[name]}\t{unit[name]}\t{rule[name]}\n")

# Read synthesis and every stage, and sort each cell by what added or changed it
synthesis = {}
instance_line = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
with open_checked(os.path.join(arguments.flow, "1_synth.v")) as handle:
    for line in handle:
        match = instance_line.match(line)
        if match and match.group(1) not in ("module",):
            master, name = match.groups()
            name = name.lstrip("\\")
            if not (master.endswith(("_L", "_SL", "_R")) or master.startswith("fakeram")):
                fail(f"1_synth.v: unknown master {master} of {name}")
            synthesis[name] = master
if not synthesis:
    fail("1_synth.v has no cells")
first_stage = {}
stage_masters = {}
for stage in STAGES:
    rows = read_table(os.path.join(arguments.exports, f"{stage}.cells.tsv"), ["instance", "master", "area_um2", "status"])
    stage_masters[stage] = {row[0].replace("\\", ""): row[1] for row in rows}
    for name in stage_masters[stage]:
        first_stage.setdefault(name, stage)
synthesis_vt = collections.Counter(vt_of(master) for master in synthesis.values())
scan_tree = set()
frontier = [port_nets["scan_en"]]
while frontier:
    net = frontier.pop()
    for inst, pin in loads[net]:
        if inst != "PORT" and cells[inst][0].startswith(("BUF", "INV")) and inst not in scan_tree:
            scan_tree.add(inst)
            frontier += [out_net for _, out_net in outputs[inst]]


def repair_class(name):
    master = cells[name][0]
    if group[name] == "physical":
        return "physical (taps, fillers, end caps)"
    if name in synthesis:
        before = synthesis[name]
        if before == master:
            return "synthesis, unchanged"
        if REGISTER.match(master) and master.startswith("SDF") and not before.startswith("SDF"):
            return "scan swap (flop to scan flop)"
        if master.startswith("ICG"):
            return "clock gate, resized for the tree"
        if family_of(before) == family_of(master):
            return f"threshold swap {vt_of(before)} to {vt_of(master)}"
        if vt_of(before) != vt_of(master):
            return f"resized, {vt_of(before)} to {vt_of(master)}"
        return "resized, same threshold"
    if re.search(r"_copy\d+$", name) and master.startswith("ICG"):
        return "clock gate copy"
    if name in clock_network:
        return "clock tree buffer"
    if name in scan_tree:
        return "scan_en tree buffer"
    if re.match(r"^hold\d+$", name):
        return f"hold buffer ({first_stage[name]})"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffer"
    if re.match(r"^eco_net", name):
        return "ECO split buffer"
    match = re.match(r"^(rebuffer|split|place|wire|load_slew|clone)\d*$", name)
    if match:
        return f"repair: {match.group(1)}"
    if name.startswith("_") and name.endswith("_"):
        return f"repair, anonymous ({first_stage[name]})"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cell"
    return f"other added ({first_stage[name]})"


by_class = {}
class_of = {}
for name in cells:
    class_of[name] = repair_class(name)
    add(by_class, class_of[name], name)
class_lines = [f"synthesis cells by threshold: {dict(synthesis_vt)} of {len(synthesis)}",
               f"synthesis cells gone by the final layout: {len(set(synthesis) - set(cells))}"]
for stage in STAGES:
    masters = stage_masters[stage]
    counts = collections.Counter(vt_of(master) for master in masters.values() if not PHYSICAL.match(master))
    added = sum(1 for name in masters if first_stage[name] == stage and name not in synthesis and not PHYSICAL.match(masters[name]))
    class_lines.append(f"{stage}: {sum(counts.values())} cells without physical ones, {dict(counts)}, {added} first seen here")
class_lines.append("")
class_lines.append("Final threshold of each class, cells")
vt_by_class = collections.defaultdict(collections.Counter)
for name, (master, _) in cells.items():
    if group[name] != "physical":
        vt_by_class[class_of[name]][vt_of(master)] += 1
for key, counts in sorted(vt_by_class.items(), key=lambda item: -sum(item[1].values())):
    class_lines.append(f"{key:<34} " + ", ".join(f"{vt} {count}" for vt, count in sorted(counts.items())))
write_table("repair_classes.txt", f"{arguments.grade}: power at TT by what added or changed each cell", by_class, None,
            class_lines)

# Hold buffers and slvt swaps by stage
swap_stage = collections.Counter()
for name, (master, _) in cells.items():
    if name in synthesis and master.endswith("_SL") and not synthesis[name].endswith("_SL"):
        changed = next((stage for stage in STAGES if stage_masters[stage].get(name, "").endswith("_SL")), "?")
        swap_stage[changed] += 1
with open(os.path.join(arguments.out, "swaps_by_stage.txt"), "w") as handle:
    handle.write(f"LVT synthesis cells that are SLVT at the end, by the first stage where they are SLVT: {dict(swap_stage)}\n")
print(f"power_split: LVT to SLVT swaps by first stage {dict(swap_stage)}")

# Leakage by threshold: sign-off's TT on the workload, and this session's
# TT, FF and SS with default activity. Leakage depends on the input states,
# so the FF and SS figures are also scaled by the sign-off TT over this
# session's TT, flavour by flavour.
leakage_rows = {}
for name, (master, _, _, leakage) in power.items():
    if group[name] != "physical":
        key = (vt_of(master), "sign-off TT")
        leakage_rows[key] = leakage_rows.get(key, 0.0) + leakage
        count_key = (vt_of(master), "count")
        leakage_rows[count_key] = leakage_rows.get(count_key, 0) + 1
for corner in ["TT", "FF", "SS"]:
    rows = read_table(os.path.join(arguments.exports, f"leakage_{corner}.tsv"), ["instance", "master", "leakage_w"])
    seen = set()
    for name, master, leakage in rows:
        name = name.replace("\\", "")
        if name not in cells or cells[name][0] != master:
            fail(f"leakage_{corner}.tsv: {name} {master} is not in the layout")
        key = (vt_of(master), corner)
        leakage_rows[key] = leakage_rows.get(key, 0.0) + number(leakage, f"leakage_{corner}.tsv {name}")
        seen.add(name)
    missing = [name for name in cells if group[name] != "physical" and name not in seen]
    if missing:
        fail(f"leakage_{corner}.tsv lacks {len(missing)} cells, {missing[:3]}")
columns = ["sign-off TT", "TT", "FF", "SS", "FF scaled", "SS scaled"]
lines = [f"{arguments.grade}: leakage by threshold, mW (TT, FF, SS from this session with default activity)", "",
         f"{'flavour':<8} {'cells':>7} " + " ".join(f"{column:>11}" for column in columns)]
totals = collections.Counter()
for vt in ["L", "SL", "R", "SRAM"]:
    if (vt, "count") not in leakage_rows:
        continue
    for corner in ["FF", "SS"]:
        own_tt = leakage_rows.get((vt, "TT"), 0.0)
        ratio = leakage_rows.get((vt, corner), 0.0) / own_tt if own_tt else 0.0
        leakage_rows[(vt, f"{corner} scaled")] = leakage_rows[(vt, "sign-off TT")] * ratio
    values = [leakage_rows.get((vt, column), 0.0) for column in columns]
    for column, value in zip(columns, values):
        totals[column] += value
    lines.append(f"{vt:<8} {leakage_rows[(vt, 'count')]:>7} " + " ".join(f"{mw(value):>11.4f}" for value in values))
lines.append(f"{'sum':<8} {'':>7} " + " ".join(f"{mw(totals[column]):>11.4f}" for column in columns))
lines.append("The SRAMs have a typical view only, so their leakage is the same at each corner.")
with open(os.path.join(arguments.out, "leakage.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines) + "\n")

# Clock tree by level, and clock gates with their flops
lines = [f"{arguments.grade}: clock network by root and level (level 1 is driven by the port's net)", ""]
levels = {}
for name, (root, level, gate) in clock_level.items():
    master = cells[name][0]
    kind = "gate" if master.startswith("ICG") else ("behind gate" if gate else "tree")
    add(levels, (root, level, kind), name)
masters_at = collections.defaultdict(collections.Counter)
for name, (root, level, gate) in clock_level.items():
    master = cells[name][0]
    kind = "gate" if master.startswith("ICG") else ("behind gate" if gate else "tree")
    masters_at[(root, level, kind)][family_of(master)] += 1
lines.append(f"{'root':<9} {'level':>5} {'kind':<12} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}  masters")
for key in sorted(levels):
    row = levels[key]
    lines.append(f"{key[0]:<9} {key[1]:>5} {key[2]:<12} {row[0]:>6} {mw(row[1]):>9.4f} {mw(row[2]):>9.4f} {mw(row[3]):>9.5f} "
                 f"{mw(row[1] + row[2] + row[3]):>9.4f}  " + ", ".join(f"{master} {count}" for master, count in sorted(masters_at[key].items())))
gate_rows = []
for name, (root, level, gate) in clock_level.items():
    if cells[name][0].startswith("ICG"):
        flops = [sink for sink in gate_sinks[name] if REGISTER.match(cells[sink][0])]
        srams = [sink for sink in gate_sinks[name] if cells[sink][0].startswith("fakeram")]
        _, internal, switching, leakage = power[name]
        gate_rows.append((name, root, level, len(flops), len(srams), internal, switching, leakage))
ungated = collections.Counter()
for sink in gate_sinks[None]:
    ungated["SRAM" if cells[sink][0].startswith("fakeram") else "flop"] += 1
lines.append("")
flop_counts = [row[3] for row in gate_rows]
lines.append(f"clock gates: {len(gate_rows)}, flops under them {sum(flop_counts)} (min {min(flop_counts)}, "
             f"mean {sum(flop_counts) / len(flop_counts):.1f}, max {max(flop_counts)}), SRAM clock pins under them {sum(row[4] for row in gate_rows)}; "
             f"straight on the tree: {dict(ungated)}")
for root in ["core_clk", "ring_clk"]:
    root_gates = [row for row in gate_rows if row[1] == root]
    lines.append(f"{root}: {sum(1 for name in clock_network if clock_network[name] == root and not cells[name][0].startswith('ICG'))} tree buffers, "
                 f"{len(root_gates)} clock gates over {sum(row[3] for row in root_gates)} flops, "
                 f"straight on the tree {dict(tree_sinks[root])}")
lines.append(f"clock gate power {mw(sum(row[5] for row in gate_rows)):.4f} mW internal, {mw(sum(row[6] for row in gate_rows)):.4f} mW switching, "
             f"{mw(sum(row[7] for row in gate_rows)):.5f} mW leakage")
by_gate_unit = collections.defaultdict(lambda: [0, 0, 0.0])
for row in gate_rows:
    entry = by_gate_unit[unit[row[0]]]
    entry[0] += 1
    entry[1] += row[3]
    entry[2] += row[5] + row[6] + row[7]
lines.append("")
lines.append(f"{'unit':<16} {'gates':>6} {'flops':>6} {'gate mW':>8}")
for key in UNIT_ORDER:
    if key in by_gate_unit:
        entry = by_gate_unit[key]
        lines.append(f"{key:<16} {entry[0]:>6} {entry[1]:>6} {mw(entry[2]):>8.4f}")
flops_total = sum(1 for name in cells if REGISTER.match(cells[name][0]))
lines.append(f"flops in the layout: {flops_total}")
sram_clock = [(name, power[name][1]) for name in cells if cells[name][0].startswith("fakeram")]
lines.append("SRAM instance internal power (clk pin and the small input pin energies): " +
             ", ".join(f"{name} {mw(value):.4f} mW" for name, value in sram_clock))
with open(os.path.join(arguments.out, "clock_tree.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(os.path.join(arguments.out, "clock_gates.tsv"), "w") as handle:
    handle.write("gate\troot\tlevel\tflops\tsrams\tinternal_w\tswitching_w\tleakage_w\n")
    for row in sorted(gate_rows):
        handle.write("\t".join(str(value) for value in row) + "\n")
print("\n".join(lines) + "\n")

# Figures for the document
summary = {
    "groups": {key: [row[0], row[4], mw(row[1]), mw(row[2]), mw(row[3])] for key, row in groups.items()},
    "units": {key: [row[0], row[4], mw(row[1]), mw(row[2]), mw(row[3])] for key, row in by_unit.items()},
    "rules": {key: [row[0], mw(row[1] + row[2] + row[3])] for key, row in by_rule.items()},
    "classes": {key: [row[0], row[4], mw(row[1]), mw(row[2]), mw(row[3])] for key, row in by_class.items()},
    "leakage": {f"{key[0]} {key[1]}": value for key, value in leakage_rows.items()},
    "fixed_sram_mw": fixed_mw,
}
with open(os.path.join(arguments.out, "summary.json"), "w") as handle:
    json.dump(summary, handle, indent=1)
print(f"power_split: PASS, tables in {arguments.out}")
