#!/usr/bin/env python3
"""Wiring of the lookup units in eco2's and the grade's top."""

import difflib
import re
import sys

UNITS = ("u_pipeline0", "u_pipeline1", "u_selector0", "u_selector1")
VICTIM = {"0": "s3_victim[7:0]", "1": "s3_victim[15:8]"}


def instances(text):
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s*(#\s*\(([^;]*?)\)\s*)?(\w+)\s*\(([^;]*?)\n\s*\);", text, re.M | re.S):
        module, _, parameters, name, body = match.groups()
        connections = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        found[name] = (module, " ".join((parameters or "").split()), connections)
    return found


def outside(text):
    # drop the four instances, keeping every other line of the top
    for name in UNITS:
        text = re.sub(r"^\s*\w+\s*(#\s*\([^;]*?\)\s*)?" + name + r"\s*\([^;]*?\n\s*\);\n", "", text, flags=re.M | re.S)
    return [line.strip() for line in text.splitlines() if line.strip()]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pipeline_wiring.py ECO2_TOP.sv VSU1G_TOP.sv")
    golden_text = open(sys.argv[1]).read()
    candidate_text = open(sys.argv[2]).read()
    golden = instances(golden_text)
    candidate = instances(candidate_text)
    faults = []

    # compare each unit's connections, less the victim
    for name in UNITS:
        if name not in golden or name not in candidate:
            faults.append(f"{name} is missing")
            continue
        golden_module, golden_parameters, golden_ports = golden[name]
        module, parameters, ports = candidate[name]
        if (module, parameters) != (golden_module, golden_parameters):
            faults.append(f"{name} is {module} #({parameters}), eco2 has {golden_module} #({golden_parameters})")
        channel = name[-1]
        victim = ports.pop("s3_victim", None)
        if victim is None or " ".join(victim.split()) != VICTIM[channel]:
            faults.append(f"{name}.s3_victim is connected to {victim}, not {VICTIM[channel]}")
        for port in sorted(set(golden_ports) | set(ports)):
            if " ".join(golden_ports.get(port, "-").split()) != " ".join(ports.get(port, "-").split()):
                faults.append(f"{name}.{port} is connected to {ports.get(port)}, eco2 to {golden_ports.get(port)}")

    # pair each pipeline with its selector port by port, as the unit does
    for channel in "01":
        pipeline = candidate.get(f"u_pipeline{channel}", ("", "", {}))[2]
        selector = candidate.get(f"u_selector{channel}", ("", "", {}))[2]
        pair = sorted((set(pipeline) & set(selector)) - {"clk"})
        for port in pair:
            if " ".join(pipeline[port].split()) != " ".join(selector[port].split()):
                faults.append(f"u_pipeline{channel}.{port} and u_selector{channel}.{port} meet different nets")
        print(f"wiring: channel {channel}: pipeline and selector meet on {len(pair)} ports")

    # allow no other reader or driver of the victim, and no other change of the top
    uses = [line.strip() for line in candidate_text.splitlines() if "s3_victim" in line]
    if len(uses) != 5:
        faults.append(f"s3_victim appears on {len(uses)} lines of the grade's top, where 5 are expected")
    golden_rest = outside(golden_text)
    candidate_rest = outside(candidate_text)
    changes = list(difflib.ndiff(golden_rest, candidate_rest))
    added = [line[2:] for line in changes if line.startswith("+ ")]
    removed = [line[2:] for line in changes if line.startswith("- ")]
    for line in added:
        if not re.fullmatch(r"logic \[15:0\]\s+s3_victim;", line) and "cfg_age_limit_next" not in line:
            faults.append(f"the grade's top adds: {line}")
    for line in removed:
        if "cfg_age_limit" not in line:
            faults.append(f"the grade's top drops: {line}")
    print(f"wiring: the top's other lines: {len(added)} added, {len(removed)} dropped, "
          "the victim's declaration and the age limit's renamed net")

    for fault in faults:
        print(f"wiring: FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("wiring: PASS: the lookup units are wired as in eco2, with each selector's victim to its own pipeline")


if __name__ == "__main__":
    main()
