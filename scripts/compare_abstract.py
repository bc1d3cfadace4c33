#!/usr/bin/env python3
# Abstract of a level against the abstract that it replaces

import argparse
import re
import sys


def fail(message):
    print(f"FAIL compare abstract: {message}")
    sys.exit(1)


def read_macro(path, name):
    """The size, pins and obstructions of macro NAME in the LEF file PATH."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    macro = {"size": None, "pins": {}, "obstructions": set()}
    inside = False
    pin = None
    in_obstruction = False
    layer = None
    found = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not inside:
            if words[:2] == ["MACRO", name]:
                inside = True
                found = True
            continue
        key = words[0]
        if key == "END" and len(words) == 2 and words[1] == name:
            inside = False
        elif key == "SIZE":
            match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line.strip())
            if not match:
                fail(f"{path}:{number}: unread size '{line.strip()}'")
            macro["size"] = (float(match.group(1)), float(match.group(2)))
        elif key == "PIN" and len(words) == 2:
            pin = {"direction": None, "use": None, "shapes": set()}
            macro["pins"][words[1]] = pin
            layer = None
        elif key == "END" and pin is not None and len(words) == 2:
            pin = None
        elif key == "OBS":
            in_obstruction = True
            layer = None
        elif key == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if layer is None or len(words) < 6:
                fail(f"{path}:{number}: a shape with no layer or four corners '{line.strip()}'")
            corners = tuple(round(float(value), 4) for value in words[1:5])
            if pin is not None:
                pin["shapes"].add((layer,) + corners)
            elif in_obstruction:
                macro["obstructions"].add((layer,) + corners)
            else:
                fail(f"{path}:{number}: a shape outside a pin and the obstructions")
    if not found:
        fail(f"{path} has no macro {name}")
    if macro["size"] is None or not macro["pins"] or not macro["obstructions"]:
        fail(f"{path}: macro {name} has no size, no pins or no obstructions")
    return macro


# A level that drops in where another stands must offer the top level the same outline, signal pins, supply pins and
# obstructions, so that a top built for the one lands its wires and vias on the other. Exit 1 on any difference, or on
# a file that is missing or can't be read.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the abstract that the level replaces")
    parser.add_argument("candidate", help="the level's abstract")
    parser.add_argument("--macro", required=True)
    options = parser.parse_args()

    reference = read_macro(options.reference, options.macro)
    candidate = read_macro(options.candidate, options.macro)
    results = []

    def report(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    report("outline", reference["size"] == candidate["size"],
           "{} x {} um against {} x {} um".format(*candidate["size"], *reference["size"]))

    for kind, uses in (("signal_pins", {"SIGNAL", "CLOCK", None}), ("supply_pins", {"POWER", "GROUND"})):
        names = sorted(name for name, pin in reference["pins"].items() if pin["use"] in uses)
        theirs = sorted(name for name, pin in candidate["pins"].items() if pin["use"] in uses)
        missing = sorted(set(names) - set(theirs))
        extra = sorted(set(theirs) - set(names))
        differ = [name for name in names if name in candidate["pins"] and candidate["pins"][name] != reference["pins"][name]]
        shapes = sum(len(reference["pins"][name]["shapes"]) for name in names)
        detail = f"{len(names)} pins with {shapes} shapes; {len(missing)} missing, {len(extra)} extra, {len(differ)} differ"
        for name in differ[:3]:
            gone = sorted(reference["pins"][name]["shapes"] - candidate["pins"][name]["shapes"])
            new = sorted(candidate["pins"][name]["shapes"] - reference["pins"][name]["shapes"])
            detail += f"; {name}: {len(gone)} shapes gone {gone[:1]}, {len(new)} new {new[:1]}"
        detail += "".join(f"; missing {name}" for name in missing[:3]) + "".join(f"; extra {name}" for name in extra[:3])
        report(kind, bool(names) and not (missing or extra or differ), detail)

    gone = sorted(reference["obstructions"] - candidate["obstructions"])
    new = sorted(candidate["obstructions"] - reference["obstructions"])
    report("obstructions", not (gone or new),
           f"{len(reference['obstructions'])} shapes; {len(gone)} gone {gone[:2]}, {len(new)} new {new[:2]}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
