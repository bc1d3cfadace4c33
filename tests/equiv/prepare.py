#!/usr/bin/env python3
"""One side of the writeback pair, made ready for the miter."""

import argparse
import json
import re
import sys

FLIP_FLOPS = {"$dff", "$dffe"}


def binary(value, width=32):
    return format(value, "0%db" % width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("name")
    parser.add_argument("--next", action="store_true")
    parser.add_argument("--share")
    parser.add_argument("--apart", action="append", default=[])
    parser.add_argument("--cut", action="append", default=[])
    options = parser.parse_args()
    source, target, name = options.source, options.target, options.name
    shared = {}
    if options.share:
        for line in open(options.share):
            port, bits, register = line.split()
            if not any(register.startswith(prefix) for prefix in options.apart):
                shared[register] = int(bits)
    design = json.load(open(source))
    modules = design["modules"]
    top = [key for key, module in modules.items() if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(top) != 1:
        sys.exit("prepare: no single top module in %s" % source)
    module = modules[top[0]]
    cells = module["cells"]
    ports = module["ports"]

    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add_cell(kind, connections, directions, parameters):
        cell_name = "$prepare$%d" % new_bit()
        cells[cell_name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}

    def gate(kind, a, b):
        out = new_bit()
        add_cell(kind, {"A": [a], "B": [b], "Y": [out]}, {"A": "input", "B": "input", "Y": "output"},
                 {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0), "B_WIDTH": binary(1),
                  "Y_WIDTH": binary(1)})
        return out

    def invert(a):
        out = new_bit()
        add_cell("$not", {"A": [a], "Y": [out]}, {"A": "input", "Y": "output"},
                 {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)})
        return out

    clock = ports["clk"]["bits"]

    # clock gates
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] == "ICGx1_ASAP7_75t_R":
            pins = cell["connections"]
            if pins["CLK"] != clock:
                sys.exit("prepare: clock gate %s is not on clk" % cell_name)
            gates[pins["GCLK"][0]] = (gate("$or", pins["ENA"][0], pins["SE"][0]), cell_name)
            del cells[cell_name]
    converted = 0
    for cell_name, cell in list(cells.items()):
        if cell_name.startswith("$prepare$"):
            continue
        pins = cell["connections"]
        for pin, bits in pins.items():
            if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                if cell["type"] not in FLIP_FLOPS or pin != "CLK":
                    sys.exit("prepare: %s (%s) reads a gated clock at %s" % (cell_name, cell["type"], pin))
        if cell["type"] in FLIP_FLOPS and pins["CLK"][0] in gates:
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                sys.exit("prepare: %s takes the falling edge of a gated clock" % cell_name)
            enable = gates[pins["CLK"][0]][0]
            if cell["type"] == "$dffe":
                own = pins["EN"][0]
                if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                    own = invert(own)
                enable = gate("$and", own, enable)
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = [enable]
            pins["CLK"] = clock
            converted += 1
    for net_name, net in module["netnames"].items():
        if any(bit in gates for bit in net["bits"]) and net_name in ports:
            sys.exit("prepare: a port carries a gated clock")

    # descriptor SRAMs
    banks = 0
    for cell_name, cell in list(cells.items()):
        if cell["type"] != "fakeram7_128x64":
            continue
        found = re.search(r"u_desc_bank(\d+)\.", cell_name)
        if not found:
            sys.exit("prepare: SRAM %s is no descriptor bank" % cell_name)
        bank = found.group(1)
        pins = cell["connections"]
        if pins["clk"] != clock:
            sys.exit("prepare: SRAM %s is not on clk" % cell_name)
        for pin, suffix in (("ce_in", "ce"), ("we_in", "we"), ("addr_in", "addr"), ("wd_in", "wd")):
            ports["bank%s_%s" % (bank, suffix)] = {"direction": "output", "bits": pins[pin]}
        ports["bank%s_rdata" % bank] = {"direction": "input", "bits": pins["rd_out"]}
        del cells[cell_name]
        banks += 1

    # registers
    names = {}
    for net_name, net in module["netnames"].items():
        if not net.get("hide_name", 0):
            names.setdefault(tuple(net["bits"]), []).append(net_name)
    registers = []
    cut = []
    for cell_name, cell in list(cells.items()):
        if cell["type"] not in FLIP_FLOPS:
            if cell["type"].startswith("$") and ("ff" in cell["type"] or "latch" in cell["type"] or
                                                 cell["type"].startswith("$mem")):
                sys.exit("prepare: %s is a %s, which the miter does not take" % (cell_name, cell["type"]))
            continue
        bits = cell["connections"]["Q"]
        aliases = sorted(names.get(tuple(bits), []), key=lambda alias: (not alias.startswith("u_"), alias))
        if aliases:
            register = aliases[0]
        elif cell_name.startswith("$driver$"):
            register = cell_name[len("$driver$"):]
        else:
            sys.exit("prepare: flip-flop %s has no name" % cell_name)
        port = "r_" + re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_")
        if port in ports:
            sys.exit("prepare: two registers give the port %s" % port)
        registers.append((port, len(bits), register))
        to_cut = register in shared or any(register.startswith(prefix) for prefix in options.cut)
        if options.next or to_cut:
            if shared.get(register, len(bits)) != len(bits):
                sys.exit("prepare: register %s differs in width" % register)
            following = cell["connections"]["D"]
            if cell["type"] == "$dffe":
                following = [new_bit() for _ in bits]
                enable = cell["connections"]["EN"]
                if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                    enable = [invert(enable[0])]
                add_cell("$mux", {"A": bits, "B": cell["connections"]["D"], "S": enable, "Y": following},
                         {"A": "input", "B": "input", "S": "input", "Y": "output"}, {"WIDTH": binary(len(bits))})
            ports["n_" + port[2:]] = {"direction": "output", "bits": following}
        if to_cut:
            ports["c_" + port[2:]] = {"direction": "input", "bits": bits}
            cut.append(cell_name)
        else:
            ports[port] = {"direction": "output", "bits": bits}
    for cell_name in cut:
        del cells[cell_name]

    module["attributes"] = {"top": binary(1)}
    design["modules"] = {name: module}
    json.dump(design, open(target, "w"))
    with open(target + ".regs", "w") as listing:
        for port, width, register in sorted(registers, key=lambda entry: entry[2]):
            listing.write("%s %d %s\n" % (port, width, register))
    print("prepare: %s: %d clock gates into enables of %d flip-flops, %d SRAMs cut, %d registers listed, %d shared"
          % (name, len(gates), converted, banks, len(registers), len(cut)))


if __name__ == "__main__":
    main()
