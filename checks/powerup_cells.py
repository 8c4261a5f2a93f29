#!/usr/bin/env python3
# ============================================================================
# powerup_cells.py  Power-up values placed in netlist flops
# ============================================================================

import argparse
import re
import sys

# Flops of the power-up bench: register in the RTL, bits, bench value
TOP_FLOPS = [
    ("u_clock_generator.state", 3, "generator_state"),
    ("u_clock_generator.cycle_count", 3, "generator_count"),
    ("u_clock_generator.ring", 4, "generator_ring"),
    ("u_clock_generator.scan_enable", 0, "generator_scan"),
    ("u_clock_generator.part_scan_enable", 8, "scan_copies"),
    ("u_reset_control.u_core_reset.g_pipeline.pipeline", 2, "core_pipeline"),
    ("u_reset_control.middle_reset_n", 0, "distribution[0]"),
    ("u_reset_control.west_stage_n", 0, "distribution[1]"),
    ("u_reset_control.west_reset_n", 0, "distribution[2]"),
    ("u_reset_control.east_stage_n", 0, "distribution[3]"),
    ("u_reset_control.east_reset_n", 0, "distribution[4]"),
    ("u_spine.column_reset_n", 4, "column_stage"),
    ("u_spine.g_column[0].u_column.part_reset_n", 0, "column_register[0]"),
    ("u_spine.g_column[1].u_column.part_reset_n", 0, "column_register[1]"),
    ("u_spine.g_column[2].u_column.part_reset_n", 0, "column_register[2]"),
    ("u_spine.g_column[3].u_column.part_reset_n", 0, "column_register[3]"),
    ("u_coefficient_transfer.state", 3, "transfer_state"),
    ("u_coefficient_transfer.cycle_count", 4, "transfer_count"),
    ("u_coefficient_transfer.core_start", 0, "transfer_start"),
    ("u_spine.core_start_west", 0, "start_stages[0]"),
    ("u_spine.distributor_core_start", 0, "start_stages[1]"),
    ("u_bist_sequencer.mbist_run", 0, "run_request"),
    ("u_distributor.u_ingress.in_ready", 0, "ingress[4]"),
    ("u_distributor.u_ingress.skid_valid", 0, "ingress[3]"),
    ("u_distributor.u_ingress.out_valid", 0, "ingress[2]"),
    ("u_distributor.core_ready", 0, "ingress[1]"),
    ("u_distributor.bist_hold", 0, "ingress[0]"),
    ("u_collector.u_egress.out_valid", 0, "egress[3]"),
    ("u_collector.u_egress.skid_valid", 0, "egress[2]"),
    ("u_collector.u_egress.in_ready", 0, "egress[1]"),
    ("u_collector.bist_hold", 0, "egress[0]"),
]
PART_FLOP = "reset_n"
PARTITIONS = 8

# Flops whose state primitive drives int_fwire_IQN, the inverse of Q
CELL_TYPES = re.compile(r"^(DFFHQN|SDFH)x\d+_ASAP7_75t_[RLS]+$")


def flop_cells(netlist):
    """Cell type and instance name by the RTL register bit that a flop holds."""
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+\\(\S+?)(\$_\w+)\s")
    with open(netlist) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                cells[match.group(2)] = (match.group(1), match.group(2) + match.group(3))
    return cells


def instance(cells, register, netlist):
    """Escaped instance name of a register bit's flop."""
    if register not in cells:
        sys.exit("powerup_cells: no flop for %s in %s" % (register, netlist))
    cell_type, name = cells[register]
    if not CELL_TYPES.match(cell_type):
        sys.exit("powerup_cells: %s is a %s, not a flop with an inverted state" % (register, cell_type))
    return "\\%s " % name


def deposit(path, value):
    return ("    fork\n"
            "      begin\n"
            "        force %s.int_fwire_IQN = ~%s;\n"
            "        @(posedge %s.CLK or posedge trial_end);\n"
            "        #(STEP_NS);\n"
            "        release %s.int_fwire_IQN;\n"
            "      end\n"
            "    join_none\n" % (path, value, path, path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    top = flop_cells(args.top)
    part = flop_cells(args.part)

    # Each flop keeps its forced value up to its own first clock edge, when
    # its state primitive takes D, and is released one step later.
    body = []
    for register, bits, value in TOP_FLOPS:
        for bit in range(bits) if bits else [None]:
            name = register if bit is None else "%s[%d]" % (register, bit)
            target = value if bit is None else "%s[%d]" % (value, bit)
            body.append(deposit("dut." + instance(top, name, args.top), target))
    cell = instance(part, PART_FLOP, args.part)
    for index in range(PARTITIONS):
        body.append(deposit("dut.u_part%d.%s" % (index, cell), "partition_register[%d]" % index))

    with open(args.output, "w") as file:
        file.write("// Written by checks/powerup_cells.py from %s and %s\n\n" % (args.top, args.part))
        file.write("  task automatic deposit_cells();\n")
        file.write("".join(body))
        file.write("  endtask\n")
    print("powerup_cells: %d flops in %s" % (len(body), args.output))


if __name__ == "__main__":
    main()
