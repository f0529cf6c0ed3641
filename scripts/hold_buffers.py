#!/usr/bin/env python3
"""Hold buffer tables from the outputs of scripts/hold_buffers.tcl."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

CLASSES = ["sram", "scan_in", "data", "clock_gate", "scan_enable", "output", "logic", "flop_other"]
MODES = ["func", "shift"]
CORNERS = [("fast", "FF"), ("typical", "TT"), ("slow", "SS")]


def fail(message):
    print(f"hold_buffers.py: FAIL, {message}")
    sys.exit(1)


def read_rows(path):
    if not path.exists():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--hold", required=True, type=Path, help="folder written by hold_buffers.tcl")
    parser.add_argument("--power", required=True, type=Path, help="sign-off's power/instances.tsv")
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()

    # Buffers, their classes and sign-off's TT power
    buffers = read_rows(args.hold / f"{args.grade}_func_fast_buffers.tsv")
    if not args.power.exists():
        fail(f"{args.power} is missing")
    with args.power.open() as handle:
        power = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}
    missing = [row[0] for row in buffers if row[0] not in power]
    if missing:
        fail(f"{len(missing)} hold buffers are not in {args.power}, {missing[:3]}")
    total_area = sum(float(row[2]) for row in buffers)
    total_power = sum(float(power[row[0]]["total_w"]) for row in buffers)
    total_leakage = sum(float(power[row[0]]["leakage_w"]) for row in buffers)
    masters = {}
    for row in buffers:
        masters[row[1]] = masters.get(row[1], 0) + 1
    print(f"## {args.grade}\n")
    print(f"{len(buffers)} hold buffers ({', '.join(f'{count} {name}' for name, count in sorted(masters.items()))}), "
          f"{total_area:.2f} um2, {total_power * 1e3:.4f} mW at TT on the workload "
          f"({total_leakage * 1e6:.2f} uW of it leakage).\n")

    class_buffers = {name: set() for name in CLASSES}
    class_area = {name: 0.0 for name in CLASSES}
    class_power = {name: 0.0 for name in CLASSES}
    for row in buffers:
        for name in row[5].split(","):
            if name not in class_buffers:
                fail(f"unknown class {name} on {row[0]}")
            class_buffers[name].add(row[0])
            class_area[name] += float(row[2])
            class_power[name] += float(power[row[0]]["total_w"])

    print("| class | buffers | area (um2) | TT power (uW) |")
    print("|---|---:|---:|---:|")
    for name in CLASSES:
        if class_buffers[name]:
            print(f"| {name} | {len(class_buffers[name])} | {class_area[name]:.2f} | {class_power[name] * 1e6:.2f} |")
    print()

    # Slack with and without the buffers, by class, mode and corner
    print("| class | mode | corner | endpoints | worst with (ps) | worst without (ps) | median without (ps) | failing without | untimed |")
    print("|---|---|---|---:|---:|---:|---:|---:|---:|")
    worst_rows = {}
    for mode in MODES:
        for corner, label in CORNERS:
            path = args.hold / f"{args.grade}_{mode}_{corner}_endpoints.tsv"
            if not path.exists():
                print(f"| all | {mode} | {label} | not run | | | | | |")
                continue
            rows = read_rows(path)
            for name in CLASSES:
                members = [row for row in rows if row[1] == name]
                if not members:
                    continue
                with_slack = [number(row[3]) for row in members if number(row[3]) is not None]
                without = [number(row[4]) for row in members if number(row[4]) is not None]
                untimed = len(members) - len(without)
                failing = sum(1 for value in without if value < 0)
                print(f"| {name} | {mode} | {label} | {len(members)} | "
                      f"{min(with_slack):.1f} | {min(without):.1f} | {statistics.median(without):.1f} | {failing} | {untimed} |"
                      if without else f"| {name} | {mode} | {label} | {len(members)} | | | | | {untimed} |")
                if corner == "fast":
                    timed = [row for row in members if number(row[4]) is not None and row[6] != ""]
                    worst_rows[(name, mode)] = sorted(timed, key=lambda row: float(row[4]))[:args.worst]
    print()

    # Buffers by the worst slack their endpoints would have without them,
    # over every mode and corner that ran
    without = {}
    for mode in MODES:
        for corner, label in CORNERS:
            path = args.hold / f"{args.grade}_{mode}_{corner}_endpoints.tsv"
            if not path.exists():
                continue
            for row in read_rows(path):
                value = number(row[4])
                if value is not None:
                    without[row[0]] = min(value, without.get(row[0], value))
    bins = [("below 0", None, 0.0), ("0 to 5", 0.0, 5.0), ("5 to 10", 5.0, 10.0), ("10 to 20", 10.0, 20.0),
            ("20 and over", 20.0, None), ("untimed", None, None)]
    counts = {label: 0 for label, low, high in bins}
    for row in buffers:
        values = [without[name] for name in row[4].split(",") if name in without]
        if not values:
            counts["untimed"] += 1
            continue
        worst = min(values)
        for label, low, high in bins[:-1]:
            if (low is None or worst >= low) and (high is None or worst < high):
                counts[label] += 1
                break
    print("| worst slack without the buffer (ps) | buffers |")
    print("|---|---:|")
    for label, low, high in bins:
        print(f"| {label} | {counts[label]} |")
    print()

    # Clock arrivals at FF of the worst endpoints without the buffers
    print("| class | mode | endpoint | startpoint | without (ps) | with (ps) | launch clock (ps) | capture clock (ps) | hold time (ps) |")
    print("|---|---|---|---|---:|---:|---:|---:|---:|")
    for (name, mode), rows in worst_rows.items():
        for row in rows:
            print(f"| {name} | {mode} | {row[0]} | {row[5]} | {row[4]} | {row[3]} | {row[6]} | {row[7]} | {row[8]} |")
    print()


if __name__ == "__main__":
    main()
