#!/usr/bin/env python3
# Gate-level activity and window power
import argparse
import glob
import gzip
import itertools
import json
import os
import re
import subprocess
import sys
import time
import tomllib

parser = argparse.ArgumentParser(description="Simulate the workload bench on a final netlist, record each net's activity "
                                 "over the whole run and over one payload window, and compute power at TT in OpenROAD.")
parser.add_argument("--grade", default="brx", choices=["brx", "brx_1100"], help="speed grade, which sets the period and limits")
parser.add_argument("--flow", default=None, help="flow folder holding 7_eco.v and 7_eco.odb (build/flow or build/flow_1100)")
parser.add_argument("--spef", default=None, help="TT parasitics (build/signoff/<grade>/parasitics/TT.spef)")
parser.add_argument("--profile", required=True, help="profile.json of scripts/workload_profile.py at the grade's period")
parser.add_argument("--out", default=None, help="build/power_window/<grade>")
parser.add_argument("--threads", type=int, default=4, help="Verilator jobs, and simulations side by side")
parser.add_argument("--netlist", default=None, help="simulate this netlist instead of the flow folder's 7_eco.v")
parser.add_argument("--reuse", action="store_true", help="keep activity files that an earlier run left in the output folder")
arguments = parser.parse_args()
started = time.time()

PERIOD_PS = {"brx": 1000, "brx_1100": 909}
MACROS = ["fakeram7_128x64", "fakeram7_64x256"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


def say(text):
    print(f"power_window: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


flow = arguments.flow or ("build/flow" if arguments.grade == "brx" else "build/flow_1100")
netlist = arguments.netlist or os.path.join(flow, "7_eco.v")
database = os.path.join(flow, "7_eco.odb")
spef = arguments.spef or os.path.join("build/signoff", arguments.grade, "parasitics/TT.spef")
out = os.path.abspath(arguments.out or os.path.join("build/power_window", arguments.grade))
limits_file = f"signoff/{arguments.grade}.limits.toml"
bench = "tb/brx_tb.sv"
macro_models = [f"tb/models/{name}.sv" for name in MACROS]
for path in [netlist, database, spef, arguments.profile, limits_file, bench, *macro_models]:
    if not os.path.exists(path):
        fail(f"{path} is missing")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the Liberty views cannot be found")
os.makedirs(out, exist_ok=True)

# Take the window from the RTL profile at the same period
with open(arguments.profile) as handle:
    profile = json.load(handle)
period_ns = PERIOD_PS[arguments.grade] / 1000.0
if abs(profile["period_ns"] - period_ns) > 1e-9:
    fail(f"{arguments.profile} was run at {profile['period_ns']} ns, the grade runs at {period_ns} ns")
window = profile["window"]

# Stop a quarter period after each edge, so that the stop never races the
# edge's own events
quarter = period_ns / 4.0
window_start_ns = window["start_ns"] + quarter
window_end_ns = window["end_ns"] + quarter
say(f"window: burst {window['burst']} payload, {window['cycles']} cycles from {window['start_ns']:.3f} to {window['end_ns']:.3f} ns")


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        content = handle.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", content):
        depth, position = 1, match.end()
        while depth:
            next_open = content.find("{", position)
            next_close = content.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth, position = depth + 1, next_open + 1
            else:
                depth, position = depth - 1, next_close + 1
        yield match.group(1), content[match.end():position]


def expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, group):
    pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*(\w+)", group, re.S)
    directions = {pin: direction for pin, _, direction in pins}
    functions = dict(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"", group, re.S))
    lines = [f"module {name} ({', '.join(directions)});"]
    lines += [f"  {'output' if direction == 'output' else 'input'} {pin};" for pin, direction in directions.items()]
    if "clock_gating_integrated_cell" in group:
        lines += ["  reg enabled;", "  always @(*) if (!CLK) enabled = ENA | SE;", "  assign GCLK = CLK & enabled;"]
    elif re.search(r"\b(latch|statetable)\s*\(", group):
        return None
    else:
        for state, inverse, clock, next_state in re.findall(
                r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{[^{}]*?clocked_on\s*:\s*\"(\w+)\"\s*;[^{}]*?next_state\s*:\s*\"([^\"]+)\"",
                group, re.S):
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  always @(posedge {clock}) {state} <= {expression(next_state)};"]
        for pin, function in functions.items():
            value = {"0": "1'b0", "1": "1'b1"}.get(function.strip(), expression(function))
            lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


# Model every standard cell of the netlist from its typical Liberty view
with open(netlist) as handle:
    text = handle.read()
if not re.search(r"^\s*module\s+brx_engine\b", text, re.M):
    fail(f"{netlist} has no module brx_engine")
instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
masters = {master for master, _ in instances} - {"module"} - set(MACROS)
gate_instances = sorted(name.lstrip("\\") for master, name in instances if master.startswith("ICG"))
macro_counts = {name: sum(1 for master, _ in instances if master == name) for name in MACROS}
del text
library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
libraries = sorted(path for vt in ("RVT", "LVT", "SLVT") for path in glob.glob(os.path.join(library_dir, f"asap7sc7p5t_*_{vt}_TT_*.lib*"))
                   if "DFFHQN" not in path)
models = {}
for path in libraries:
    for name, group in liberty_cells(path):
        if name in masters and name not in models:
            model = cell_model(name, group)
            if model is None:
                fail(f"{name} has a state that this model writer does not read")
            models[name] = model
missing = masters - set(models)
if missing:
    fail(f"no Liberty view for {sorted(missing)}")
cell_file = os.path.join(out, "cells.v")
with open(cell_file, "w") as handle:
    handle.write("// Written by scripts/power_window.py from the kit's typical Liberty views\n")
    handle.write("\n\n".join(models[name] for name in sorted(models)) + "\n")
say(f"{len(models)} cell models for {len(instances) - 1} instances of {netlist}, {len(gate_instances)} clock gates")

# The probe is a second top, so that the bench stays as it is
probe_file = os.path.join(out, "power_probe.sv")
with open(probe_file, "w") as handle:
    handle.write("""// Written by scripts/power_window.py
module power_probe;
  timeunit 1ns;
  timeprecision 1ps;
  string file;
  real stop_ns;

  initial begin
    if (!$value$plusargs("saif=%s", file)) $fatal(1, "power_probe: no +saif= given");
    $dumpfile(file);
    $dumpvars(0, brx_tb.dut);
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("power_probe: stopped at %.4f ns", $realtime);
      $finish;
    end
  end
endmodule
""")

# Build the bench on the netlist
binary = os.path.join(out, "Vbench")
runs = {
    "whole": {"saif": os.path.join(out, "whole.saif"), "stop": None},
    "window_end": {"saif": os.path.join(out, "window_end.saif"), "stop": window_end_ns},
    "window_start": {"saif": os.path.join(out, "window_start.saif"), "stop": window_start_ns},
}
if not (arguments.reuse and all(os.path.exists(run["saif"]) for run in runs.values())):
    say(f"building the bench on {netlist}")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Mdir", os.path.join(out, "obj"), "-j", str(arguments.threads),
               "-o", binary, cell_file, netlist, *macro_models, bench, probe_file]
    build_started = time.time()
    built = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + built.stdout + built.stderr)
    if built.returncode or not os.path.exists(binary):
        print(built.stderr[-4000:])
        fail(f"Verilator did not build the bench on {netlist}")
    say(f"built in {time.time() - build_started:.0f} s")

    # Run the three simulations side by side
    say(f"simulating the whole workload and the runs to {window_start_ns:.3f} and {window_end_ns:.3f} ns")
    processes = {}
    for name, run in runs.items():
        plusargs = ["+test=workload", "+case=workload", f"+period_ns={period_ns}", f"+saif={run['saif']}"]
        if run["stop"] is not None:
            plusargs.append(f"+stop_ns={run['stop']:.4f}")
        run["log"] = os.path.join(out, f"{name}.log")
        if os.path.exists(run["saif"]):
            os.remove(run["saif"])
        while sum(1 for process in processes.values() if process.poll() is None) >= max(1, arguments.threads):
            time.sleep(1)
        with open(run["log"], "w") as handle:
            processes[name] = subprocess.Popen([binary, *plusargs], stdout=handle, stderr=subprocess.STDOUT)
    for name, process in processes.items():
        process.wait()
        run = runs[name]
        with open(run["log"]) as handle:
            log = handle.read()
        wall = re.search(r"walltime ([\d.]+) s", log)
        say(f"{name}: exit {process.returncode}, {wall.group(1) if wall else '?'} s")
        if process.returncode or not os.path.exists(run["saif"]):
            print(log[-3000:])
            fail(f"the {name} simulation failed, see {run['log']}")
        if run["stop"] is None and not re.search(r"^BENCH PASS", log, re.M):
            print(log[-3000:])
            fail(f"the bench did not pass on {netlist}, see {run['log']}")
        if run["stop"] is not None and "power_probe: stopped" not in log:
            print(log[-3000:])
            fail(f"the {name} simulation ended before its stop time")

# Refuse activity files kept from a run whose bench did not pass
whole_log = os.path.join(out, "whole.log")
if not os.path.exists(whole_log) or not re.search(r"^BENCH PASS", open(whole_log).read(), re.M):
    fail(f"{whole_log} does not show a passing bench")

# Keep the bench's hierarchy only, since OpenSTA reads one top instance and
# the probe is a second one
def bench_lines(path):
    blocks, skipping = [], False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE") or stripped in ("(NET", "(SAIFILE"):
                if len(blocks) == 1 and stripped != "(INSTANCE brx_tb":
                    skipping = True
                blocks.append(stripped)
            elif stripped == ")":
                blocks.pop()
                if skipping and len(blocks) == 1:
                    skipping = False
                    continue
            if not skipping:
                yield line


whole_saif = os.path.join(out, "whole_bench.saif")
with open(whole_saif, "w") as handle:
    handle.writelines(bench_lines(runs["whole"]["saif"]))

# Subtract the activity up to the window start from that up to its end
NET = re.compile(r"^(\s*)\((.+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
window_saif = os.path.join(out, "window.saif")
say(f"writing {window_saif}")
nets = 0
with open(window_saif, "w") as handle:
    for number, (end_line, start_line) in enumerate(itertools.zip_longest(bench_lines(runs["window_end"]["saif"]),
                                                                          bench_lines(runs["window_start"]["saif"])), 1):
        if end_line is None or start_line is None:
            fail(f"the two window files differ in length at line {number}")
        end_net = NET.match(end_line.rstrip("\n"))
        if end_net:
            start_net = NET.match(start_line.rstrip("\n"))
            if not start_net or start_net.group(2) != end_net.group(2):
                fail(f"line {number} of the two window files names different nets")
            values = [int(end_net.group(index)) - int(start_net.group(index)) for index in range(3, 9)]
            if min(values) < 0:
                fail(f"line {number}: negative activity for {end_net.group(2)}")
            names = ["T0", "T1", "TZ", "TX", "TB", "TC"]
            fields = " ".join(f"({key} {value})" for key, value in zip(names, values))
            handle.write(f"{end_net.group(1)}({end_net.group(2)} {fields})\n")
            nets += 1
            continue
        end_duration, start_duration = DURATION.match(end_line.strip()), DURATION.match(start_line.strip())
        if end_duration and start_duration:
            handle.write(f"(DURATION {int(end_duration.group(1)) - int(start_duration.group(1))})\n")
            continue
        if end_line != start_line:
            fail(f"unparsed line {number} of {runs['window_end']['saif']}: {end_line.strip()}")
        handle.write(end_line)
if nets == 0:
    fail("the window files hold no net")
say(f"{nets} nets in the window, {window['cycles']} cycles")

# Enable duty of every clock gate in the netlist from the whole run
gate_duty = {}
wanted = set(gate_instances)
blocks, duration = [], None
with open(runs["whole"]["saif"]) as handle:
    for line in handle:
        stripped = line.strip()
        match = NET.match(line.rstrip("\n"))
        if match:
            scope = blocks[-2] if len(blocks) > 1 else None
            if match.group(2) == "ENA" and scope in wanted:
                gate_duty[scope] = int(match.group(4)) / duration
        elif stripped.startswith("(DURATION"):
            duration = int(DURATION.match(stripped).group(1))
        elif stripped.startswith("(INSTANCE"):
            blocks.append(stripped.split(None, 1)[1].replace("\\", ""))
        elif stripped in ("(NET", "(SAIFILE"):
            blocks.append(None)
        elif stripped == ")":
            blocks.pop()
if set(gate_duty) != wanted:
    fail(f"enable activity for {len(gate_duty)} of {len(wanted)} clock gates, for example "
         f"{sorted(wanted - set(gate_duty))[:3]}")

# Power of each activity file at TT
with open(limits_file, "rb") as handle:
    fixed = tomllib.load(handle)["power"]["macro_mw"]
fixed_mw = sum(fixed[name] * count for name, count in macro_counts.items())
environment = dict(os.environ, FLOW_DIR=flow, FLOW_GRADE=arguments.grade, CORE_PERIOD_PS=str(PERIOD_PS[arguments.grade]),
                   POWER_DB=database, POWER_SPEF=spef)
results = {"grade": arguments.grade, "netlist": netlist, "spef": spef, "period_ns": period_ns, "window": window,
           "window_ns": [window_start_ns, window_end_ns], "fixed_macro_mw": fixed_mw, "clock_gates": gate_duty}
for name, saif in (("whole", whole_saif), ("window", window_saif)):
    report = os.path.join(out, f"power_{name}.log")
    say(f"power of the {name} activity in OpenROAD")
    with open(report, "w") as handle:
        done = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "scripts/power_window.tcl"],
                              env=dict(environment, POWER_SAIF=saif, POWER_PINS=os.path.join(out, f"unannotated_{name}.txt")),
                              stdout=handle, stderr=subprocess.STDOUT, text=True)
    with open(report) as handle:
        log = handle.read()
    for line in log.splitlines():
        if line.startswith("power_window: "):
            print(line, flush=True)
    if done.returncode or "power_window: report done" not in log:
        print(log[-3000:])
        fail(f"OpenROAD did not report the {name} power, see {report}")
    groups = {}
    for match in re.finditer(r"^(\w+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)", log, re.M):
        if match.group(1) in GROUPS:
            groups[match.group(1)] = [1000.0 * float(match.group(index)) for index in range(2, 6)]
    if set(groups) != set(GROUPS):
        fail(f"{report} lacks the groups {sorted(set(GROUPS) - set(groups))}")
    annotated = re.search(r"activity from the file on (\d+) of (\d+) pins", log)
    results[name] = {"groups_mw": groups, "pins": [int(annotated.group(1)), int(annotated.group(2))],
                     "liberty_mw": groups["Total"][3], "total_mw": groups["Total"][3] + fixed_mw}

with open(os.path.join(out, "power.json"), "w") as handle:
    json.dump(results, handle, indent=1)
lines = [f"{arguments.grade} at {period_ns} ns, {netlist}, TT with {spef}, {fixed_mw:g} mW of fixed SRAM power added", "",
         "| activity | group | internal (mW) | switching (mW) | leakage (mW) | total (mW) |", "|---|---|---|---|---|---|"]
for name in ("whole", "window"):
    for group in GROUPS:
        values = results[name]["groups_mw"][group]
        lines.append(f"| {name} | {group} | {values[0]:.3f} | {values[1]:.3f} | {values[2]:.4f} | {values[3]:.3f} |")
    lines.append(f"| {name} | with fixed SRAM power | | | | {results[name]['total_mw']:.3f} |")
with open(os.path.join(out, "power.md"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
say(f"done in {time.time() - started:.0f} s")
