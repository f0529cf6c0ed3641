#!/usr/bin/env python3
# Drop-in check of a grade's views
import argparse
import collections
import os
import sys
from decimal import Decimal, InvalidOperation

LEF_FILE = "brx_engine.lef"
PINS_FILE = "brx_engine_pins.txt"
SHOWN = 20
EDGES = ("north", "east", "south", "west")


class ViewError(Exception):
    pass


def counted(number):
    return f"{number} difference" + ("" if number == 1 else "s")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path} ({error})")


def nanometres(text, where):
    # Round to the 1 nm database unit, so 0.5 and 0.500 compare equal
    try:
        value = Decimal(text)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        raise ViewError(f"{where}: '{text}' is not a number")
    return int((value * 1000).to_integral_value())


def read_lef(path):
    macros = []
    macro = pin = port = layer = None
    in_obs = False
    for number, raw in enumerate(read_lines(path), 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        where = f"{path} line {number}"
        unparsed = ViewError(f"{where}: cannot parse '{text}'")

        # Header and library statements
        if macro is None:
            if words[0] == "MACRO":
                if len(words) != 2:
                    raise unparsed
                macro = {"name": words[1], "class": None, "size": None, "origin": None,
                         "origin_text": "0 0 (not written)", "pins": {}}
            continue

        # Blockages, checked for form only
        if in_obs:
            if words == ["END"]:
                in_obs = False
            elif words[0] not in ("LAYER", "RECT", "POLYGON", "VIA") or words[-1] != ";":
                raise unparsed
            continue

        # Port shapes
        if port is not None:
            if words == ["END"]:
                pin["ports"].append(port)
                port = layer = None
            elif words[0] == "LAYER" and len(words) >= 3 and words[-1] == ";":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and words[-1] == ";" and layer:
                values = words[1:-1]
                mask = ""
                if values[:1] == ["MASK"] and len(values) > 2:
                    mask = values[1]
                    values = values[2:]
                if words[0] == "RECT" and len(values) != 4:
                    raise unparsed
                if words[0] == "POLYGON" and (len(values) < 6 or len(values) % 2):
                    raise unparsed
                key = (layer, words[0], mask, tuple(nanometres(value, where) for value in values))
                port.append((key, f"{layer} {' '.join(words[:-1])}"))
            else:
                raise unparsed
            continue

        # Pin attributes
        if pin is not None:
            if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 and words[2] == ";":
                pin[words[0]] = words[1]
            elif words == ["PORT"]:
                port = []
            elif words == ["END", pin["name"]]:
                if not any(pin["ports"]):
                    raise ViewError(f"{where}: pin {pin['name']} has no port shape")
                macro["pins"][pin["name"]] = pin
                pin = None
            else:
                raise unparsed
            continue

        # Macro statements
        if words[0] == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise ViewError(f"{where}: pin {words[1]} is written twice")
            pin = {"name": words[1], "DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
        elif words == ["OBS"]:
            in_obs = True
        elif words[0] == "CLASS" and len(words) >= 3 and words[-1] == ";":
            macro["class"] = " ".join(words[1:-1])
        elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
            macro["size"] = (nanometres(words[1], where), nanometres(words[3], where))
            macro["size_text"] = f"{words[1]} BY {words[3]}"
            macro["outline"] = f"{words[1]} x {words[3]}"
        elif words[0] == "ORIGIN" and len(words) == 4 and words[3] == ";":
            macro["origin"] = (nanometres(words[1], where), nanometres(words[2], where))
            macro["origin_text"] = f"{words[1]} {words[2]}"
        elif words[0] in ("FOREIGN", "SYMMETRY", "SITE") and words[-1] == ";":
            pass
        elif words == ["END", macro["name"]]:
            macros.append(macro)
            macro = None
        else:
            raise unparsed

    # Whole-file checks
    if macro is not None:
        raise ViewError(f"{path}: ends inside MACRO {macro['name']}")
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, expected one")
    macro = macros[0]
    if macro["size"] is None or macro["class"] is None:
        raise ViewError(f"{path}: macro {macro['name']} has no SIZE or no CLASS")
    if not macro["pins"]:
        raise ViewError(f"{path}: no pins in macro {macro['name']}")
    # Take a missing ORIGIN as 0 0, the LEF default, so it matches a written one
    if macro["origin"] is None:
        macro["origin"] = (0, 0)
    return macro


def read_pins(path):
    rows = []
    for number, raw in enumerate(read_lines(path), 1):
        text = raw.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        where = f"{path} line {number}"
        if len(words) != 6 or words[2] not in EDGES:
            raise ViewError(f"{where}: cannot parse '{text}'")
        key = tuple(words[:4]) + (nanometres(words[4], where), nanometres(words[5], where))
        rows.append((key, " ".join(words)))
    if not rows:
        raise ViewError(f"{path}: no pin rows")
    return rows


def compare_lef(reference, grade):
    differences = []
    if reference["name"] != grade["name"]:
        differences.append(f"FAIL macro name: reference {reference['name']}, grade {grade['name']}")
    for label, text in (("class", "class"), ("size", "size_text"), ("origin", "origin_text")):
        if reference[label] != grade[label]:
            differences.append(f"FAIL {label.upper()}: reference {reference[text]}, grade {grade[text]}")

    # Pin names
    for name in sorted(set(reference["pins"]) - set(grade["pins"])):
        differences.append(f"FAIL pin {name} is missing in the grade")
    for name in sorted(set(grade["pins"]) - set(reference["pins"])):
        differences.append(f"FAIL pin {name} is only in the grade")

    # Attributes and shapes of common pins
    for name in sorted(set(reference["pins"]) & set(grade["pins"])):
        old = reference["pins"][name]
        new = grade["pins"][name]
        for label in ("DIRECTION", "USE", "SHAPE"):
            if old[label] != new[label]:
                differences.append(f"FAIL pin {name} {label}: reference {old[label]}, grade {new[label]}")
        if len(old["ports"]) != len(new["ports"]):
            differences.append(f"FAIL pin {name} PORT count: reference {len(old['ports'])}, "
                               f"grade {len(new['ports'])}")
        old_shapes = collections.Counter(key for port in old["ports"] for key, _ in port)
        new_shapes = collections.Counter(key for port in new["ports"] for key, _ in port)
        shown = {key: text for port in old["ports"] + new["ports"] for key, text in port}
        for key in sorted((old_shapes - new_shapes).elements()):
            differences.append(f"FAIL pin {name} shape only in the reference: {shown[key]}")
        for key in sorted((new_shapes - old_shapes).elements()):
            differences.append(f"FAIL pin {name} shape only in the grade: {shown[key]}")
    return differences


def compare_pins(reference, grade):
    differences = []
    if len(reference) != len(grade):
        differences.append(f"FAIL pin order: reference {len(reference)} rows, grade {len(grade)} rows")
    for index, (old, new) in enumerate(zip(reference, grade), 1):
        if old[0] != new[0]:
            differences.append(f"FAIL pin {old[0][0]} pin order row {index}: "
                               f"reference '{old[1]}', grade '{new[1]}'")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare a grade's outline, pins and pin order with the reference views.")
    parser.add_argument("--reference", default="build/flow/views")
    parser.add_argument("--grade", default="build/flow_1100/views")
    options = parser.parse_args()
    print(f"compare_views: reference {options.reference}, grade {options.grade}")
    differences = []
    pin_count = 0
    outline = ""

    # Abstract LEF, without OBS
    lefs = {}
    for role, folder in (("reference", options.reference), ("grade", options.grade)):
        path = os.path.join(folder, LEF_FILE)
        try:
            lefs[role] = read_lef(path)
        except ViewError as error:
            differences.append(f"FAIL {error}")
            continue
        macro = lefs[role]
        print(f"compare_views: read {path}, macro {macro['name']}, CLASS {macro['class']}, "
              f"SIZE {macro['size_text']} um, {len(macro['pins'])} pins")
    if len(lefs) == 2:
        found = compare_lef(lefs["reference"], lefs["grade"])
        print(f"compare_views: outline, CLASS and {len(lefs['reference']['pins'])} pins compared, "
              f"{counted(len(found))}")
        differences += found
        pin_count = len(lefs["reference"]["pins"])
        outline = lefs["reference"]["outline"]

    # Pin order file, without comment lines
    pins = {}
    for role, folder in (("reference", options.reference), ("grade", options.grade)):
        path = os.path.join(folder, PINS_FILE)
        try:
            pins[role] = read_pins(path)
        except ViewError as error:
            differences.append(f"FAIL {error}")
            continue
        print(f"compare_views: read {path}, {len(pins[role])} rows")
    if len(pins) == 2:
        found = compare_pins(pins["reference"], pins["grade"])
        print(f"compare_views: {len(pins['reference'])} pin order rows compared, {counted(len(found))}")
        differences += found

    # Summary
    for line in differences[:SHOWN]:
        print(line)
    if len(differences) > SHOWN:
        print(f"compare_views: {len(differences) - SHOWN} more differences not shown")
    if differences:
        print(f"compare_views: FAIL, {counted(len(differences))}")
        return 1
    print(f"compare_views: PASS, {pin_count} pins, outline {outline} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
