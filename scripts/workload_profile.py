#!/usr/bin/env python3
# Workload mix and enable shares
import argparse
import json
import os
import re
import statistics
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Run the workload bench on the RTL with a bound probe, and report the burst "
                                 "controller's phases, the stall, the bursts and each clock gate's and SRAM's enable share.")
parser.add_argument("--out", default="build/workload_profile", help="folder for the build, the log and the tables")
parser.add_argument("--period-ns", type=float, default=1.0, help="core_clk period of the bench run")
parser.add_argument("--run", default="+test=workload +case=workload", help="bench plusargs")
parser.add_argument("--threads", type=int, default=4, help="Verilator and make jobs")
parser.add_argument("--log", help="read this probe log instead of building and running the bench")
arguments = parser.parse_args()
started = time.time()

STATES = ["IDLE", "COLLECT", "FFT", "LOAD", "TRAINING", "PAYLOAD", "DRAIN", "SAVE"]
PHASES = [
    ("acquisition", ["COLLECT", "FFT", "LOAD"]),
    ("training", ["TRAINING"]),
    ("payload", ["PAYLOAD"]),
    ("drain and save", ["DRAIN", "SAVE"]),
    ("idle", ["IDLE"]),
]
SRAMS = ["u_tone_fft.u_fft_ram0", "u_tone_fft.u_fft_ram1", "u_context_store.u_context_ram0", "u_context_store.u_context_ram1"]


def say(text):
    print(f"workload_profile: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# The probe is bound into the engine, the clock gate wrapper and the SRAM
# models, so that the bench and the RTL stay as they are. Every signal is
# sampled just before a posedge, which is the value that the edge acts on.
PROBE = """// Written by scripts/workload_profile.py
module workload_probe (
  input logic       clk,
  input logic       reset_n,
  input logic [2:0] state,
  input logic       stall,
  input logic       pop,
  input logic       sym_valid,
  input logic       sym_ready
);
  longint edges = 0;
  longint span_first = 0;
  longint span_stalls = 0;
  longint span_pops = 0;
  longint resets = 0;
  longint symbols = 0;
  realtime span_time = 0;
  realtime last_edge = 0;
  logic [2:0] span_state = 3'd0;
  logic       started = 1'b0;
  logic       in_payload = 1'b0;

  always @(posedge clk) begin
    if (started && state !== span_state) begin
      $display("PROBE span %0d %0d %0d %0d %0d %.4f", span_state, span_first, edges - span_first, span_stalls, span_pops, span_time);
      span_first = edges;
      span_stalls = 0;
      span_pops = 0;
      span_time = last_edge;
    end
    if (!started) begin
      span_time = last_edge;
      started = 1'b1;
    end
    span_state = state;
    in_payload = state == 3'd5;
    edges++;
    if (stall === 1'b1) span_stalls++;
    if (pop === 1'b1) span_pops++;
    if (reset_n !== 1'b1) resets++;
    if (sym_valid === 1'b1 && sym_ready === 1'b1) symbols++;
    last_edge = $realtime;
  end

  final begin
    $display("PROBE span %0d %0d %0d %0d %0d %.4f", span_state, span_first, edges - span_first, span_stalls, span_pops, span_time);
    $display("PROBE total %0d %0d %0d %.4f", edges, resets, symbols, last_edge);
  end
endmodule

module enable_probe (
  input logic clk,
  input logic enable
);
  longint edges = 0;
  longint high = 0;
  longint payload_edges = 0;
  longint payload_high = 0;

  always @(posedge clk) begin
    edges++;
    if (enable === 1'b1) high++;
    if (brx_tb.dut.u_workload_probe.in_payload) begin
      payload_edges++;
      if (enable === 1'b1) payload_high++;
    end
  end

  final $display("PROBE enable %m %0d %0d %0d %0d", edges, high, payload_edges, payload_high);
endmodule

bind brx_engine workload_probe u_workload_probe (
  .clk       (core_clk),
  .reset_n   (core_reset[1]),
  .state     (u_burst_control.state),
  .stall     (stall),
  .pop       (pop),
  .sym_valid (sym_valid),
  .sym_ready (sym_ready)
);

bind brx_clock_gate enable_probe u_enable_probe (.clk (clk), .enable (enable));
bind fakeram7_128x64 enable_probe u_enable_probe (.clk (clk), .enable (ce_in));
bind fakeram7_64x256 enable_probe u_enable_probe (.clk (clk), .enable (ce_in));
"""


def build_and_run():
    with open("design.json") as handle:
        design = json.load(handle)
    models = ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram7_64x256.sv", "tb/models/asap7_icg.sv", "tb/models/asap7_buffer.sv"]
    sources = design["files"] + models + design["bench"]["files"]
    for path in sources:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(arguments.out, exist_ok=True)
    probe_file = os.path.join(arguments.out, "workload_probe.sv")
    with open(probe_file, "w") as handle:
        handle.write(PROBE)

    # Build the bench as make sim does, with the probe beside it
    binary = os.path.abspath(os.path.join(arguments.out, "Vbrx_tb"))
    say(f"building the bench with the probe in {arguments.out}")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", design["bench"]["top"],
               "-Mdir", os.path.join(arguments.out, "obj"), "-j", str(arguments.threads), "-o", binary, *sources, probe_file]
    built = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(arguments.out, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + built.stdout + built.stderr)
    if built.returncode or not os.path.exists(binary):
        print(built.stderr[-4000:])
        fail("Verilator did not build the bench")

    # Run the bench and keep its log
    say(f"running {arguments.run} at {arguments.period_ns} ns")
    log_file = os.path.join(arguments.out, "run.log")
    with open(log_file, "w") as handle:
        run = subprocess.run([binary, *arguments.run.split(), f"+period_ns={arguments.period_ns}"], stdout=handle,
                             stderr=subprocess.STDOUT, text=True)
    with open(log_file) as handle:
        text = handle.read()
    if run.returncode or not re.search(r"^BENCH PASS", text, re.M):
        print(text[-3000:])
        fail(f"the bench did not pass, see {log_file}")
    return log_file


log_file = arguments.log or build_and_run()
if not os.path.exists(log_file):
    fail(f"{log_file} is missing")

# Read the probe lines, and refuse any that do not parse
spans, enables, total = [], {}, None
with open(log_file) as handle:
    for line in handle:
        if not line.startswith("PROBE"):
            continue
        fields = line.split()
        try:
            if fields[1] == "span" and len(fields) == 8:
                state, first, length, stalls, pops = (int(value) for value in fields[2:7])
                spans.append({"state": STATES[state], "first": first, "cycles": length, "stalls": stalls, "pops": pops,
                              "time_ns": float(fields[7])})
            elif fields[1] == "enable" and len(fields) == 7:
                name = re.sub(r"^brx_tb\.dut\.", "", fields[2])
                name = re.sub(r"\.(u_enable_probe)$", "", name)
                enables[name] = [int(value) for value in fields[3:7]]
            elif fields[1] == "total" and len(fields) == 6:
                total = {"cycles": int(fields[2]), "reset": int(fields[3]), "symbols": int(fields[4]), "end_ns": float(fields[5])}
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"unparsed probe line: {line.strip()}")
if total is None or not spans:
    fail(f"{log_file} has no probe totals")
if sum(span["cycles"] for span in spans) != total["cycles"]:
    fail("the spans do not add up to the cycle count")
figure = re.search(r"^FIGURE cycles (\d+)", open(log_file).read(), re.M)
if not figure:
    fail(f"{log_file} has no cycle figure")

# Phase mix, with the stall counted inside each phase
cycles = total["cycles"]
by_state = {state: {"cycles": 0, "stalls": 0} for state in STATES}
for span in spans:
    by_state[span["state"]]["cycles"] += span["cycles"]
    by_state[span["state"]]["stalls"] += span["stalls"]
mix = []
for phase, members in PHASES:
    phase_cycles = sum(by_state[state]["cycles"] for state in members)
    phase_stalls = sum(by_state[state]["stalls"] for state in members)
    mix.append({"phase": phase, "states": members, "cycles": phase_cycles, "share": phase_cycles / cycles,
                "stalled": phase_stalls, "stalled_share": phase_stalls / cycles})
stalled = sum(entry["stalled"] for entry in mix)

# Bursts from each COLLECT span to the next IDLE span
bursts, current = [], None
for index, span in enumerate(spans):
    if span["state"] == "COLLECT":
        current = {"first": span["first"], "time_ns": span["time_ns"], "beats": 1, "payload_symbols": 0, "cycles": 0,
                   "payload": None}
        bursts.append(current)
    if current is None:
        continue
    if span["state"] == "IDLE":
        current = None
        continue
    current["cycles"] += span["cycles"]
    if span["state"] in ("COLLECT", "TRAINING", "PAYLOAD"):
        current["beats"] += span["pops"]
    if span["state"] == "PAYLOAD":
        current["payload_symbols"] += span["pops"]
        if current["payload"] is not None:
            fail(f"burst {len(bursts) - 1} has two payload spans")
        current["payload"] = {"first": span["first"], "cycles": span["cycles"], "stalls": span["stalls"],
                              "start_ns": span["time_ns"], "end_ns": span["time_ns"] + span["cycles"] * arguments.period_ns}
if not bursts:
    fail("no burst was seen")
complete = [burst for burst in bursts if burst["payload"] is not None]
if len(complete) != len(bursts):
    fail(f"{len(bursts) - len(complete)} bursts have no payload span")


def spread(values):
    return {"min": min(values), "median": statistics.median(values), "max": max(values)}


longest = max(complete, key=lambda burst: (burst["payload"]["cycles"], -burst["first"]))
window = dict(longest["payload"], burst=bursts.index(longest))
payload_union = sum(burst["payload"]["cycles"] for burst in complete)

# Enable shares over each gate's own clock edges
gates = {name: values for name, values in enables.items() if not re.search(r"u_ram$", name)}
srams = {}
# Each SRAM wrapper holds its clock gate and the macro, and the macro's own
# enable is the one that counts here
for name in SRAMS:
    found = [key for key in enables if key == name + ".u_ram"]
    if len(found) != 1:
        fail(f"no single enable probe for the SRAM {name}")
    srams[name] = enables[found[0]]
if not gates:
    fail("no clock gate probe reported")
for name, (edges, high, payload_edges, payload_high) in enables.items():
    if edges == 0:
        fail(f"{name} saw no clock edge")

result = {
    "run": arguments.run, "period_ns": arguments.period_ns, "cycles": cycles, "bench_cycles": int(figure.group(1)),
    "reset_cycles": total["reset"], "symbols_out": total["symbols"], "end_ns": total["end_ns"],
    "mix": mix, "stalled": stalled, "states": by_state,
    "bursts": [{key: burst[key] for key in ("first", "time_ns", "beats", "payload_symbols", "cycles", "payload")} for burst in bursts],
    "burst_beats": spread([burst["beats"] for burst in bursts]),
    "burst_cycles": spread([burst["cycles"] for burst in bursts]),
    "payload_symbols": spread([burst["payload_symbols"] for burst in bursts]),
    "payload_cycles": spread([burst["payload"]["cycles"] for burst in bursts]),
    "payload_union_cycles": payload_union, "window": window,
    "gates": {name: {"edges": values[0], "high": values[1], "share": values[1] / values[0],
                     "payload_share": values[3] / values[2] if values[2] else None} for name, values in sorted(gates.items())},
    "srams": {name: {"edges": values[0], "high": values[1], "share": values[1] / values[0],
                     "payload_share": values[3] / values[2] if values[2] else None} for name, values in srams.items()},
}
os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "profile.json"), "w") as handle:
    json.dump(result, handle, indent=1)

# Tables for the record
lines = [f"Workload {arguments.run} at {arguments.period_ns} ns: {cycles} core_clk edges "
         f"(bench figure {figure.group(1)}), {total['reset']} in core reset, {total['symbols']} symbols taken", "",
         "| phase | states | cycles | share | stalled cycles | stalled share of all |", "|---|---|---|---|---|---|"]
for entry in mix:
    lines.append(f"| {entry['phase']} | {', '.join(entry['states'])} | {entry['cycles']} | {100 * entry['share']:.2f}% | "
                 f"{entry['stalled']} | {100 * entry['stalled_share']:.2f}% |")
lines.append(f"| all | | {cycles} | 100% | {stalled} | {100 * stalled / cycles:.2f}% |")
lines += ["", "| quantity | min | median | max |", "|---|---|---|---|"]
for label, key in (("beats (symbols) per burst", "burst_beats"), ("payload symbols per burst", "payload_symbols"),
                   ("cycles per burst, collect to save", "burst_cycles"), ("payload span, cycles", "payload_cycles")):
    lines.append(f"| {label} | {result[key]['min']} | {result[key]['median']} | {result[key]['max']} |")
lines += ["", f"{len(bursts)} bursts. Payload cycles in all: {payload_union} ({100 * payload_union / cycles:.2f}%). "
          f"Longest payload span: burst {window['burst']}, edges {window['first']} to {window['first'] + window['cycles'] - 1}, "
          f"{window['start_ns']:.3f} to {window['end_ns']:.3f} ns, {window['stalls']} stalled", "",
          "| burst | first edge | start (ns) | beats | payload symbols | cycles | payload edges | payload start (ns) |",
          "|---|---|---|---|---|---|---|---|"]
for index, burst in enumerate(bursts):
    payload = burst["payload"]
    lines.append(f"| {index} | {burst['first']} | {burst['time_ns']:.1f} | {burst['beats']} | {burst['payload_symbols']} | "
                 f"{burst['cycles']} | {payload['first']} to {payload['first'] + payload['cycles'] - 1} | {payload['start_ns']:.1f} |")
lines += ["", "| enable | clock edges | high | share | share in payload |", "|---|---|---|---|---|"]
for group in (result["gates"], result["srams"]):
    for name, entry in group.items():
        payload_share = "-" if entry["payload_share"] is None else f"{100 * entry['payload_share']:.2f}%"
        lines.append(f"| {name} | {entry['edges']} | {entry['high']} | {100 * entry['share']:.2f}% | {payload_share} |")
with open(os.path.join(arguments.out, "profile.md"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:12]))
say(f"{len(gates)} clock gates and {len(srams)} SRAMs, tables in {arguments.out}/profile.md, {time.time() - started:.0f} s")
