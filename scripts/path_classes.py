#!/usr/bin/env python3
# Setup slack by path class and unit
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Sort the endpoints of scripts/path_slack.tcl into path classes")
parser.add_argument("slack_file", help="TSV written by scripts/path_slack.tcl")
parser.add_argument("--need", type=float, default=91.0, help="shortfall to count against, in ps")
parser.add_argument("--sram-least", type=float, default=None, help="fail if a path through an SRAM has less setup slack, in ps")
arguments = parser.parse_args()

# Loop stages by the endpoint register, as the pipeline names them
STAGES = [
    ("S1", "derotation products", r"^u_derotator\.g_product"),
    ("S2", "derotation sums", r"^u_derotator\.rotated_"),
    ("S3", "equalizer delay line", r"^u_equalizer\.g_(line|copy)\[[^.]*\]\.g_polarization"),
    ("S4", "tap products", r"^u_equalizer\.g_product"),
    ("S5", "adder trees", r"^u_equalizer\.sum_"),
    ("S6e", "soft symbols and errors", r"^u_slicer\.(soft|error)_"),
    ("S6p", "phase error", r"^u_slicer\.phase_error"),
    ("S7p", "loop filter", r"^u_carrier_pll\.(correction|integrator)"),
    ("S8p", "NCO phase and frequency", r"^u_nco\.(phase|late_angle|frequency)"),
    ("S9p", "sine and cosine", r"^u_nco\.(sin|cos)[01]"),
    ("S7l", "LMS update products", r"^u_lms_update\.g_tap\[[^.]*\]\.product_"),
    ("S8l", "coefficient accumulators", r"^u_lms_update\.g_tap\[[^.]*\]\.coefficient_"),
    ("S9l", "rounded taps", r"^u_lms_update\.rounded_tap_"),
]
LOOPS = [
    ("PLL loop", ["S1", "S2", "S3", "S4", "S5", "S6p", "S7p", "S8p", "S9p"]),
    ("LMS loop", ["S4", "S5", "S6e", "S7l", "S8l", "S9l"]),
]
SRAM = re.compile(r"_ram\d\.u_ram/")
GATE_ENABLE = re.compile(r"/ENA$")
CROSSING = re.compile(r"^u_config\.(settings|g_tap|g_pending|g_hold)|_sync\.stage1_reg/D$")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(pin):
    name = instance(pin)
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") and "." in name else "top"


def classify(end, start):
    if start == "sym_ready":
        return "sym_ready"
    if "/" not in start or "/" not in end:
        return "ports"
    if CROSSING.search(start) or CROSSING.search(end):
        return "crossings"
    if GATE_ENABLE.search(end):
        return "stall and gate enables"
    if SRAM.search(end) or SRAM.search(start):
        return "through an SRAM"
    name = instance(end)
    for key, _, pattern in STAGES:
        if re.search(pattern, name):
            return key
    return "feed-forward"


rows = []
header = None
with open(arguments.slack_file) as handle:
    for number, line in enumerate(handle, 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            header = line
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"path_classes: FAIL, line {number} of {arguments.slack_file} is not endpoint, startpoint, slack")
        end, start, slack = fields
        try:
            rows.append((end, start, float(slack)))
        except ValueError:
            sys.exit(f"path_classes: FAIL, line {number} has no slack: {line}")
if header is None or not rows:
    sys.exit(f"path_classes: FAIL, {arguments.slack_file} has no header or no endpoints")

need = arguments.need
classes = defaultdict(list)
for end, start, slack in rows:
    classes[classify(end, start)].append((slack, end, start))

# Worst path and failing counts of each class
names = {key: f"{key} {title}" for key, title, _ in STAGES}
order = [key for key, _, _ in STAGES] + ["feed-forward", "through an SRAM", "stall and gate enables", "sym_ready", "ports", "crossings"]
print(header.lstrip("# ").split("\t")[-1])
print(f"{'class':36} {'ends':>6} {'worst':>8} {'<0':>6} {'<-30':>6} {'<-60':>6} {f'<-{need:.0f}':>6}  worst endpoint")
worst = {}
for key in order:
    ends = sorted(classes.get(key, []))
    if not ends:
        print(f"{names.get(key, key):36} {0:6d}")
        continue
    worst[key] = ends[0][0]
    counts = [sum(1 for slack, _, _ in ends if slack < bound) for bound in (0, -30, -60, -need)]
    print(f"{names.get(key, key):36} {len(ends):6d} {ends[0][0]:8.1f} " + " ".join(f"{count:6d}" for count in counts)
          + f"  {ends[0][1]} from {ends[0][2]}")

# Paths through the stall root buffer, written beside the endpoint file
stall_file = arguments.slack_file.rsplit(".", 1)[0] + "_stall.tsv"
try:
    with open(stall_file) as handle:
        stall_rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
except OSError:
    sys.exit(f"path_classes: FAIL, no {stall_file}")
if not stall_rows or any(len(fields) != 3 for fields in stall_rows):
    sys.exit(f"path_classes: FAIL, {stall_file} has no endpoints or a line that is not endpoint, startpoint, slack")
for title, chosen in (("stall root to gate enables", [r for r in stall_rows if GATE_ENABLE.search(r[0])]),
                      ("stall root to other endpoints", [r for r in stall_rows if not GATE_ENABLE.search(r[0])])):
    ends = sorted((float(slack), end, start) for end, start, slack in chosen)
    if not ends:
        print(f"{title:36} {0:6d}")
        continue
    counts = [sum(1 for slack, _, _ in ends if slack < bound) for bound in (0, -30, -60, -need)]
    print(f"{title:36} {len(ends):6d} {ends[0][0]:8.1f} " + " ".join(f"{count:6d}" for count in counts)
          + f"  {ends[0][1]} from {ends[0][2]}")

# Loop sums: retiming moves slack between the stages of a loop only
print()
for loop, keys in LOOPS:
    missing = [key for key in keys if key not in worst]
    if missing:
        sys.exit(f"path_classes: FAIL, {loop} has no endpoints in {', '.join(missing)}")
    total = sum(worst[key] for key in keys)
    terms = " ".join(f"{key} {worst[key]:+.1f}" for key in keys)
    print(f"{loop}: {len(keys)} stages, summed worst slack {total:+.1f} ps ({terms})")

# Failing endpoints by unit
print()
units = sorted({unit(end) for end, _, _ in rows})
print(f"{'unit':20} {'ends':>6} {'worst':>8} {'<0':>6} {'<-30':>6} {'<-60':>6} {f'<-{need:.0f}':>6}")
for name in units:
    slacks = sorted(slack for end, _, slack in rows if unit(end) == name)
    counts = [sum(1 for slack in slacks if slack < bound) for bound in (0, -30, -60, -need)]
    print(f"{name:20} {len(slacks):6d} {slacks[0]:8.1f} " + " ".join(f"{count:6d}" for count in counts))
slacks = [slack for _, _, slack in rows]
counts = [sum(1 for slack in slacks if slack < bound) for bound in (0, -30, -60, -need)]
print(f"{'all':20} {len(slacks):6d} {min(slacks):8.1f} " + " ".join(f"{count:6d}" for count in counts))

# SRAM paths keep a margin beyond the derated typical view
if arguments.sram_least is not None:
    print()
    sram = sorted(classes.get("through an SRAM", []))
    if not sram:
        sys.exit("path_classes: FAIL sram, no path through an SRAM")
    slack, end, start = sram[0]
    if slack < arguments.sram_least:
        sys.exit(f"path_classes: FAIL sram, {slack:+.1f} ps on {end} from {start}, at least {arguments.sram_least:+.1f} ps wanted")
    print(f"path_classes: PASS sram, worst {slack:+.1f} ps on {end} from {start}, at least {arguments.sram_least:+.1f} ps wanted")
