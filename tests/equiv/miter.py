#!/usr/bin/env python3
"""Miter of the two writeback pairs."""

import argparse
import json
import sys

NB = 20
QUEUE_DEPTH = 32
BANKS = 4
VALID_OF = {"alloc_line0": "alloc_valid0", "alloc_line1": "alloc_valid1"}
AGE_REGISTERS = ["u_writeback_saturated_q", "u_writeback_expired_q"] + ["u_writeback_next_age_q_%d" % slot
                                                                        for slot in range(NB)]


def ports_of(path):
    design = json.load(open(path))
    (name, module), = design["modules"].items()
    return name, {port: (spec["direction"], len(spec["bits"])) for port, spec in module["ports"].items()}


def width(bits):
    return "" if bits == 1 else "[%d:0] " % (bits - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("side_a")
    parser.add_argument("side_b")
    parser.add_argument("miter")
    parser.add_argument("--mode", choices=["pair", "lines", "ages"], required=True)
    parser.add_argument("--lines", choices=["same", "free"], default="same")
    options = parser.parse_args()
    free_lines = options.mode == "lines" or (options.mode == "pair" and options.lines == "free")
    per_side = list(VALID_OF) if free_lines else []

    name_a, ports_a = ports_of(options.side_a)
    name_b, ports_b = ports_of(options.side_b)
    out = open(options.miter, "w")
    w = out.write

    inputs = sorted(port for port, (direction, _) in ports_a.items() if direction == "input")
    if inputs != sorted(port for port, (direction, _) in ports_b.items()
                        if direction == "input" and not port.startswith("c_")):
        sys.exit("miter: the sides have different inputs")
    outputs = sorted(port for port, (direction, _) in ports_a.items()
                     if direction == "output" and not port.startswith(("r_", "n_", "bank")))
    if outputs != sorted(port for port, (direction, _) in ports_b.items()
                         if direction == "output" and not port.startswith(("r_", "n_", "bank"))):
        sys.exit("miter: the sides have different outputs")
    for port in inputs + outputs:
        if ports_a[port] != ports_b[port]:
            sys.exit("miter: port %s differs in width" % port)
    registers_a = {port[2:]: bits for port, (_, bits) in ports_a.items() if port.startswith("r_")}
    own_b = {port[2:]: bits for port, (_, bits) in ports_b.items() if port.startswith("r_")}
    cut_b = {port[2:]: bits for port, (_, bits) in ports_b.items() if port.startswith("c_")}

    # the map of each cut register of side b, as an expression of side a's registers (prefix r) or next values (n)
    def mapped(register, stage):
        if register in registers_a and not (options.mode == "ages" and register in AGE_REGISTERS):
            return "a_%s_%s" % (stage, register)
        if options.mode == "pair":
            if register.startswith("u_writeback_next_age_q_"):
                slot = register.rsplit("_", 1)[1]
                return "a_%s_u_writeback_age_q_%s + 16'd1" % (stage, slot)
            if register == "u_writeback_expired_q":
                return "{%s}" % ", ".join("a_%s_u_writeback_age_q_%d >= a_%s_u_config_age_limit_q" % (stage, slot, stage)
                                          for slot in reversed(range(NB)))
            if register == "u_writeback_closed_total_q":
                return "a_%s_u_writeback_closed_count_q + {5'd0, b_%s_u_writeback_last_taken_q}" % (stage, stage)
        if options.mode == "ages" and register in AGE_REGISTERS:
            if stage == "r":
                if register.startswith("u_writeback_next_age_q_"):
                    slot = register.rsplit("_", 1)[1]
                    return "a_r_u_writeback_open_q[%s] ? a_r_%s : free_%s" % (slot, register, register)
                return "(a_r_u_writeback_open_q & a_r_%s) | (~a_r_u_writeback_open_q & free_%s)" % (register, register)
            return None
        sys.exit("miter: no map for side b's register %s" % register)

    top_inputs = []
    for port in inputs:
        bits = ports_a[port][1]
        if port in per_side:
            top_inputs += [(port, bits), (port + "_free", bits)]
        elif port == "rst_n":
            top_inputs.append(("rst_n_in", bits))
        elif port != "scan_en":
            top_inputs.append((port, bits))
    if options.mode == "ages":
        top_inputs += [("free_" + register, cut_b[register]) for register in AGE_REGISTERS]

    w("// Miter of %s (side a) and %s (side b) in mode %s, written by tests/equiv/miter.py\n"
      % (name_a, name_b, options.mode))
    w("// Registers of side a that side b has not: %s\n" % " ".join(sorted(set(registers_a) - set(cut_b) - set(own_b))))
    w("// Registers of side b from a map: %s\n" % " ".join(sorted(register for register in cut_b
                                                                 if register not in registers_a)))
    w("// Registers of side b apart: %s\n\n" % " ".join(sorted(own_b)))
    w("module miter (\n")
    w(",\n".join("  input wire %s%s" % (width(bits), port) for port, bits in top_inputs))
    w("\n);\n\n")

    for side, ports in (("a", ports_a), ("b", ports_b)):
        for port, (direction, bits) in sorted(ports.items()):
            if direction == "output":
                w("  wire %s%s_%s;\n" % (width(bits), side, port))
    w("\n")

    w("  // phases: 0 is the reset cycle, 1 the first cycle after it, 2 every later one\n")
    w("  reg [1:0] phase = 2'd0;\n")
    w("  always @(posedge clk) if (phase != 2'd2) phase <= phase + 2'd1;\n\n")
    w("  // the environment: functional mode, the reset in cycle 0, and side b's alloc_line free while not valid\n")
    w("  wire scan_en = 1'b0;\n")
    w("  wire rst_n = phase != 2'd0 && rst_n_in;\n")
    for port in per_side:
        w("  wire [37:0] %s_a = %s;\n" % (port, port))
        w("  wire [37:0] %s_b = %s ? %s : %s_free;\n" % (port, VALID_OF[port], port, port))
    w("\n")

    for side, name, ports in (("a", name_a, ports_a), ("b", name_b, ports_b)):
        w("  %s side_%s (\n" % (name, side))
        connections = []
        for port, (direction, bits) in sorted(ports.items()):
            if port.startswith("c_"):
                connections.append("    .%s(%s)" % (port, mapped(port[2:], "r")))
            elif direction == "input":
                connections.append("    .%s(%s)" % (port, port + "_" + side if port in per_side else port))
            else:
                connections.append("    .%s(%s_%s)" % (port, side, port))
        w(",\n".join(connections))
        w("\n  );\n\n")

    def check(label, expression):
        w("    %s: assert (%s);\n" % (label, expression))

    w("  always @* if (phase != 2'd0) begin\n")
    w("    // outputs\n")
    for port in outputs:
        check("out_" + port, "a_%s == b_%s" % (port, port))
    w("    // descriptor banks\n")
    for bank in range(BANKS):
        b = "bank%d_" % bank
        check(b + "ce", "a_%sce == b_%sce" % (b, b))
        check(b + "we", "!a_%sce || a_%swe == b_%swe" % (b, b, b))
        check(b + "addr", "!a_%sce || a_%saddr == b_%saddr" % (b, b, b))
        check(b + "wd", "!(a_%sce && a_%swe) || a_%swd == b_%swd" % (b, b, b, b))
    w("    // next values of side b's cut registers\n")
    for register in sorted(cut_b):
        expected = mapped(register, "n")
        if expected is not None and options.mode == "pair" and register == "u_writeback_expired_q":
            # a slot that is not open at the next edge is left to mode ages
            check("next_" + register, "((b_n_%s ^ (%s)) & a_n_u_writeback_open_q) == %d'd0"
                  % (register, expected, cut_b[register]))
        elif expected is not None:
            check("next_" + register, "b_n_%s == (%s)" % (register, expected))
        elif register.startswith("u_writeback_next_age_q_"):
            slot = register.rsplit("_", 1)[1]
            check("next_" + register, "!a_n_u_writeback_open_q[%s] || b_n_%s == a_n_%s" % (slot, register, register))
        else:
            check("next_" + register, "((b_n_%s ^ a_n_%s) & a_n_u_writeback_open_q) == %d'd0"
                  % (register, register, cut_b[register]))
    w("  end\n\n")

    if options.mode == "pair":
        w("  // invariants of the registers that no map gives\n")
        w("  wire [4:0] queue_rd = a_r_u_writeback_queue_rd_q;\n")
        w("  wire [4:0] queue_wr = a_r_u_writeback_queue_wr_q;\n")
        w("  wire [4:0] stage_base = b_r_u_writeback_stage_base_q;\n")
        w("  wire [1:0] stage_count = b_r_u_writeback_stage_count_q;\n")
        w("  wire [4:0] live_count = queue_wr - queue_rd;\n")
        w("  always @* if (phase != 2'd0) begin\n")
        w("    // the written age limit is at least 16, so a batch that opens is not expired\n")
        check("limit_floor", "a_r_u_config_age_limit_q >= 16'd16")
        w("    // an open batch whose age saturated is at the top age\n")
        for slot in range(NB):
            check("age%d_top" % slot, "!(a_r_u_writeback_open_q[%d] && a_r_u_writeback_saturated_q[%d]) || "
                  "a_r_u_writeback_age_q_%d == 16'hFFFF" % (slot, slot, slot))
        w("    // the stage holds the heads pushed at the edge before, which end at the write pointer\n")
        check("stage_end", "stage_count == 2'd0 || stage_base + {3'd0, stage_count} == queue_wr")
        w("  end\n")
        w("  // b's queue entries with its stage laid over them equal a's entries between the pointers\n")
        for entry in range(QUEUE_DEPTH):
            register = "u_writeback_g_queue_%d_entry_r_%d" % (entry // 4, entry % 4)
            w("  wire [4:0] live_%d = 5'd%d - queue_rd;\n" % (entry, entry))
            w("  wire [4:0] staged_%d = 5'd%d - stage_base;\n" % (entry, entry))
            w("  wire [8:0] seen_%d = staged_%d < {3'd0, stage_count} ? (staged_%d == 5'd0 ? "
              "b_r_u_writeback_stage_head_q_0 : staged_%d == 5'd1 ? b_r_u_writeback_stage_head_q_1 : "
              "b_r_u_writeback_stage_head_q_2) : b_r_%s;\n" % (entry, entry, entry, entry, register))
            w("  always @* if (phase != 2'd0) begin\n")
            check("queue%d" % entry, "!(live_%d < live_count) || seen_%d == a_r_%s" % (entry, entry, register))
            w("  end\n")
    w("\nendmodule\n")
    print("miter: mode %s, %d outputs, %d registers of side b cut, %d apart, alloc_line %s"
          % (options.mode, len(outputs), len(cut_b), len(own_b), "free" if free_lines else "same"))


if __name__ == "__main__":
    main()
