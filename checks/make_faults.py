#!/usr/bin/env python3
# ============================================================================
# make_faults.py  Copies of design files with a known fault
# ============================================================================

import re
import sys


def cut_chain(text):
    """Ties the middle scan link low, which splits one chain in two."""
    links = [m for m in re.finditer(r"\.SI\(([^)]+)\)", text)
             if not m.group(1).strip().startswith("scan_in")]
    if not links:
        sys.exit("make_faults: no scan link found")
    link = links[len(links) // 2]
    print("make_faults: SI on net %s tied low" % link.group(1).strip())
    return text[:link.start(1)] + "1'b0" + text[link.end(1):]


def enter_keepout(text):
    """Moves one cell into the keep-out and runs one M2 strap across it."""
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    x0, y0, x1 = int(die.group(1)), int(die.group(2)), int(die.group(3))
    centre_x = x0 + (x1 - x0) // 3
    centre_y = y0 + 20000

    cell = re.search(r"(\n\s*- \S+ [A-Z]\w*_ASAP7_75t_\w+ \+ PLACED \( )(\d+) (\d+)( \))", text)
    if cell is None:
        sys.exit("make_faults: no placed cell found")
    print("make_faults: cell moved to %d %d" % (centre_x, centre_y))
    text = text[:cell.start(2)] + "%d %d" % (centre_x, centre_y) + text[cell.end(3):]

    strap = re.search(r"\+ ROUTED (\S+) (\d+)", text)
    if strap is None:
        sys.exit("make_faults: no special wiring found")
    wire = "+ ROUTED M2 36 ( %d %d ) ( %d %d )\n      NEW %s %s" % (
        centre_x - 30000, centre_y, centre_x + 30000, centre_y, strap.group(1), strap.group(2))
    print("make_faults: M2 strap across the keep-out at y %d" % centre_y)
    return text[:strap.start()] + wire + text[strap.end():]


def move_instance(text):
    """Moves the first placed logic cell by one site along its row."""
    row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
    if row is None:
        sys.exit("make_faults: no row found")
    step = int(row.group(1))

    cell = re.search(r"(\n\s*- (\S+) [A-Z]\w*_ASAP7_75t_\w+ \+ PLACED \( )(-?\d+)( -?\d+ \))", text)
    if cell is None:
        sys.exit("make_faults: no placed cell found")
    x = int(cell.group(3))
    print("make_faults: instance %s moved from x %d to %d" % (cell.group(2), x, x + step))
    return text[:cell.start(3)] + str(x + step) + text[cell.end(3):]


def swap_flops(text):
    """Swaps two flops a third and two thirds along the middle chain."""
    blocks = list(re.finditer(r"^chain (\d+)\n(?:(?!end\n).*\n)*?end\n", text, re.M))
    if not blocks:
        sys.exit("make_faults: no chain found")
    block = blocks[len(blocks) // 2]
    lines = block.group(0).split("\n")
    flops = [i for i, line in enumerate(lines) if line.startswith("flop ")]
    if len(flops) < 3:
        sys.exit("make_faults: chain %s has too few flops" % block.group(1))
    first  = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    print("make_faults: chain %s, flops %d and %d swapped (%s, %s)" % (
        block.group(1), first - flops[0], second - flops[0], lines[first].split()[1],
        lines[second].split()[1]))
    lines[first], lines[second] = lines[second], lines[first]
    return text[:block.start()] + "\n".join(lines) + text[block.end():]


def replace(text, old, new, what):
    if old not in text:
        sys.exit("make_faults: %s not found" % what)
    print("make_faults: %s changed" % what)
    return text.replace(old, new)


def clear_on_tck(text):
    """TAP flops cleared only on a tck edge, as before the fix of R7."""
    return replace(text, "always_ff @(posedge tck or negedge clear_n)", "always_ff @(posedge tck)",
                   "the asynchronous clear of the TAP flops")


def leave_ring_early(text):
    """Shift left at any ring position, as before the fix of S3."""
    return replace(text, "if (!scan_requested && ring[3]) begin", "if (!scan_requested) begin",
                   "the wait for ring bit 3")


def reopen_after_capture(text):
    """Gates reopened at once when scan_en rises after a capture."""
    return replace(text, "HOLD: begin\n          cycle_count <= 3'd0;\n          if (scan_requested) begin\n"
                         "            state <= CLOSE;",
                   "HOLD: begin\n          cycle_count <= 3'd0;\n          if (scan_requested) begin\n"
                   "            state <= OPEN;",
                   "the close after capture")


def read_in_bist(text):
    """Output RAM read out during the BIST, so that words leave the
    partition throughout the run."""
    return replace(text, "(credits != '0) && !bist_run;", "(credits != '0);",
                   "the read-out stop at the BIST start")


def reopen_egress(text):
    """Egress reopened when the BIST run ends, before rst_n."""
    return replace(text, "bist_hold <= bist_hold | bist_active;", "bist_hold <= bist_active;",
                   "the egress hold until rst_n")


def ungate_in_ready(text):
    """in_ready straight from the skid buffer, without the AND with rst_n."""
    return replace(text, "assign in_ready  = ingress_ready & rst_n;", "assign in_ready  = ingress_ready;",
                   "the rst_n gate of in_ready")


def ungate_out_valid(text):
    """out_valid straight from the skid buffer, without the AND with rst_n."""
    return replace(text, "assign out_valid = egress_valid & rst_n;", "assign out_valid = egress_valid;",
                   "the rst_n gate of out_valid")


def open_axi_gate(text):
    """The AXI clock gate's test enable tied high in the cluster netlist, so
    that axi_clk reaches the AXI domain while the gates must be closed."""
    cell = re.search(r"\\u_clock_generator\.u_axi_gate\.u_cell\s*\([^;]*?\.SE\(([^)]+)\)", text)
    if cell is None:
        sys.exit("make_faults: the test enable of the AXI clock gate not found")
    print("make_faults: test enable of the AXI clock gate on net %s tied high" % cell.group(1).strip())
    return text[:cell.start(1)] + "1'b1" + text[cell.end(1):]


FAULTS = {
    "cut-chain":     cut_chain,
    "enter-keepout": enter_keepout,
    "clear-on-tck":  clear_on_tck,
    "ring-early":    leave_ring_early,
    "hold-open":     reopen_after_capture,
    "swap-flops":    swap_flops,
    "move-instance": move_instance,
    "read-in-bist":  read_in_bist,
    "reopen-egress": reopen_egress,
    "ungate-in-ready":  ungate_in_ready,
    "ungate-out-valid": ungate_out_valid,
    "open-axi-gate":    open_axi_gate,
}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit("usage: make_faults.py %s INPUT OUTPUT" % "|".join(FAULTS))
source = open(sys.argv[2]).read()
open(sys.argv[3], "w").write(FAULTS[sys.argv[1]](source))
