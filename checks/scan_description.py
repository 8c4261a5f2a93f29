#!/usr/bin/env python3
# ============================================================================
# scan_description.py  Scan chains of a final layout, for test
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys

from targets import port_index, read_def

SCAN_FLOP    = re.compile(r"^SDF")
OTHER_FLOP   = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
CLOCK_GATE   = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTER     = re.compile(r"^INV")
SIMPLE_NAME  = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
FLOP_BITS    = 768


class DescriptionError(Exception):
    pass


# ============================================================================
# Cell pins
# ============================================================================

class Library:
    def __init__(self):
        self.directions = {}
        self.blocks     = set()

    def direction(self, master, pin):
        if master not in self.directions:
            raise DescriptionError("no LEF view of %s" % master)
        return self.directions[master].get(pin)

    def inputs(self, master):
        return [pin for pin, way in self.directions[master].items() if way == "INPUT"]


def read_lefs(paths):
    library = Library()
    for path in paths:
        macro = None
        pin   = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                library.directions[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and words[1].rstrip(";") == "BLOCK":
                library.blocks.add(macro)
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                library.directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return library


# ============================================================================
# Shift clocks of the constraints
# ============================================================================

def read_shift_clocks(path, pattern):
    """Clock sources by (instance, pin), with "PIN" as the instance of a port."""
    text = open(path).read().replace("\\\n", " ")
    sources = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("create_clock", "create_generated_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        objects = re.findall(r"\[get_(ports|pins)\s+(?:\{([^}]*)\}|([^\s\]]+))\]", line)
        if name is None or not objects:
            raise DescriptionError("%s: clock without a name or object: %s" % (path, line.strip()))
        if not fnmatch.fnmatchcase(name.group(1), pattern):
            continue
        kind, braced, plain = objects[-1]
        for item in (braced or plain).split():
            if kind == "ports":
                sources[("PIN", item)] = item
            else:
                instance, pin = item.rsplit("/", 1)
                sources[(instance, pin)] = name.group(1)
    if not sources:
        raise DescriptionError("%s defines no clock like %s" % (path, pattern))
    return sources


# ============================================================================
# Clock of a flop
# ============================================================================

class ClockTracer:
    """Shift clocks that reach a net, traced back through its drivers.

    A clock gate is passed through its clock input only, flops and blocks
    end the trace, and other cells are passed through every input, so that
    a test clock multiplexer leads to the shift clock on one of its inputs.
    A port is a source only where the constraints name it.
    """

    def __init__(self, design, library, sources):
        self.design  = design
        self.library = library
        self.sources = sources
        self.memo    = {}

    def of_pin(self, owner, pin):
        net = self.design.connections.get((owner, pin))
        if net is None:
            raise DescriptionError("%s/%s has no net" % (owner, pin))
        return self.of_net(net)

    def of_net(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = set()
        found = set()
        for owner, pin in self.design.nets.get(net, []):
            if (owner, pin) in self.sources:
                found.add(self.sources[(owner, pin)])
                continue
            if owner == "PIN":
                continue
            master = self.design.components[owner][0]
            if self.library.direction(master, pin) != "OUTPUT":
                continue
            if CLOCK_GATE.match(master):
                inputs = ["CLK"]
            elif SCAN_FLOP.match(master) or OTHER_FLOP.match(master) or \
                    master in self.library.blocks:
                inputs = []
            else:
                inputs = self.library.inputs(master)
            for name in inputs:
                upstream = self.design.connections.get((owner, name))
                if upstream is not None:
                    found |= self.of_net(upstream)
        self.memo[net] = found
        return found


# ============================================================================
# Chains
# ============================================================================

class Chain:
    def __init__(self, index):
        self.index     = index
        self.scan_in   = "scan_in[%d]" % index
        self.scan_out  = None
        self.clock     = None
        self.inversion = 0
        self.flops     = []


def take_clock(chain, clocks, where):
    if len(clocks) != 1:
        raise DescriptionError("chain %d: %s is clocked by %s in shift" % (
            chain.index, where, " and ".join(sorted(clocks)) or "no shift clock"))
    clock = next(iter(clocks))
    if chain.clock not in (None, clock):
        raise DescriptionError("chain %d: %s shifts on %s, earlier flops on %s" % (
            chain.index, where, clock, chain.clock))
    chain.clock = clock


def trace_chain(design, index, blocks, tracer):
    """Flops and their inversions from one scan input to its scan output.

    Buffers and inverters are passed, a scan flop continues from its QN, and
    a partition block continues from the scan output of its own chain.
    """
    chain  = Chain(index)
    net    = design.pins.get(chain.scan_in)
    parity = 0
    seen_nets = set()
    while True:
        if net is None:
            raise DescriptionError("chain %d ends without a net after %d flops" % (
                index, len(chain.flops)))
        if net in seen_nets:
            raise DescriptionError("chain %d loops back to net %s" % (index, net))
        seen_nets.add(net)

        ends     = []
        frontier = [(net, 0)]
        while frontier:
            current, inverted = frontier.pop()
            for owner, pin in design.nets.get(current, []):
                if owner == "PIN":
                    if port_index(pin, "scan_out") is not None:
                        ends.append(("port", pin, None, inverted))
                    continue
                master = design.components[owner][0]
                if owner in blocks and port_index(pin, "scan_in") is not None:
                    ends.append(("block", owner, port_index(pin, "scan_in"), inverted))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    ends.append(("flop", owner, None, inverted))
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = design.connections.get((owner, "Y"))
                    if output is not None:
                        frontier.append((output, inverted ^ bool(INVERTER.match(master))))
        if len(ends) != 1:
            reached = ", ".join("%s %s" % (end[0], end[1]) for end in ends) or "nothing"
            raise DescriptionError("chain %d reaches %s after %d flops, from net %s" % (
                index, reached, len(chain.flops), net))

        kind, owner, inner_index, inverted = ends[0]
        parity ^= inverted
        if kind == "port":
            chain.scan_out  = owner
            chain.inversion = parity
            return chain
        if kind == "flop":
            chain.flops.append((owner, parity))
            take_clock(chain, tracer.of_pin(owner, "CLK"), owner)
            parity ^= 1
            net = design.connections.get((owner, "QN"))
            continue

        inner = blocks[owner]["chains"].get(inner_index)
        if inner is None:
            raise DescriptionError("chain %d: %s has no chain from scan_in[%d]" % (
                index, owner, inner_index))
        for name, flop_parity in inner["flops"]:
            chain.flops.append(("%s/%s" % (owner, name), parity ^ flop_parity))
        take_clock(chain, tracer.of_pin(owner, inner["clock"]), "%s/%s" % (owner, inner["clock"]))
        parity ^= inner["inversion"]
        net = design.connections.get((owner, inner["scan_out"]))


# ============================================================================
# Description file
# ============================================================================

def revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise DescriptionError("no git commit: %s" % error)
    return commit + ("-dirty" if changes else "")


def write_description(path, design, source, chains):
    lines = ["scan_description design %s source %s commit %s" % (design, source, revision()),
             "# written by checks/scan_description.py",
             "chains %d" % len(chains)]
    for chain in chains:
        lines += ["",
                  "chain %d" % chain.index,
                  "scan_in %s" % chain.scan_in,
                  "scan_out %s" % chain.scan_out,
                  "clock %s" % chain.clock,
                  "length %d" % len(chain.flops),
                  "inversion %d" % chain.inversion]
        lines += ["flop %s %d" % (name, parity) for name, parity in chain.flops]
        lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_description(path):
    """A description as a dictionary, with its chains by index."""
    description = {"chains": {}}
    chain = None
    declared = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = "%s:%d" % (path, number)
        if number == 1:
            if len(words) != 7 or words[0] != "scan_description" or words[1:6:2] != \
               ["design", "source", "commit"]:
                raise DescriptionError("%s: no scan_description header" % where)
            description.update(design=words[2], source=words[4], commit=words[6])
            continue
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if chain is None:
            if key == "chains" and len(words) == 2:
                declared = int(words[1])
            elif key == "chain" and len(words) == 2:
                chain = {"index": int(words[1]), "flops": []}
            else:
                raise DescriptionError("%s: %s outside a chain" % (where, key))
        elif key in ("scan_in", "scan_out", "clock") and len(words) == 2:
            chain[key] = words[1]
        elif key in ("length", "inversion") and len(words) == 2:
            chain[key] = int(words[1])
        elif key == "flop" and len(words) == 3 and words[2] in ("0", "1"):
            chain["flops"].append((words[1], int(words[2])))
        elif key == "end" and len(words) == 1:
            missing = {"scan_in", "scan_out", "clock", "length", "inversion"} - set(chain)
            if missing:
                raise DescriptionError("%s: chain %d has no %s" % (where, chain["index"],
                                                                   ", ".join(sorted(missing))))
            if chain["length"] != len(chain["flops"]):
                raise DescriptionError("%s: chain %d has length %d and %d flops" % (
                    where, chain["index"], chain["length"], len(chain["flops"])))
            description["chains"][chain["index"]] = chain
            chain = None
        else:
            raise DescriptionError("%s: cannot read '%s'" % (where, line.strip()))
    if chain is not None or declared != len(description["chains"]):
        raise DescriptionError("%s: %s chains declared, %d complete" % (
            path, declared, len(description["chains"])))
    return description


# ============================================================================
# Probes for the flush
# ============================================================================

def hierarchical(root, name, pin):
    parts = [part if SIMPLE_NAME.match(part) else "\\%s " % part for part in name.split("/")]
    return ".".join([root] + parts + [pin])


def write_probes(path, description, source, root, pin):
    """A module whose state[c][i] is the output of flop i of chain c."""
    chains = description["chains"]
    lines = ["// " + "=" * 76,
             "// %s  Flop outputs of the chains in %s" % (os.path.basename(path), source),
             "// " + "=" * 76,
             "",
             "// Written by checks/scan_description.py from the scan description.",
             "",
             "module scan_probes;",
             "",
             "  logic [%d:0] state [%d];" % (FLOP_BITS - 1, len(chains)),
             ""]
    for index in sorted(chains):
        flops = chains[index]["flops"]
        if len(flops) > FLOP_BITS:
            raise DescriptionError("chain %d lists %d flops, more than %d" % (
                index, len(flops), FLOP_BITS))
        for position, (name, parity) in enumerate(flops):
            lines.append("  assign state[%d][%d] = %s;" % (index, position,
                                                        hierarchical(root, name, pin)))
        if len(flops) < FLOP_BITS:
            lines.append("  assign state[%d][%d:%d] = '0;" % (index, FLOP_BITS - 1, len(flops)))
        lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def design_name(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "DESIGN":
                return words[1]
            if words and words[0] == "COMPONENTS":
                break
    raise DescriptionError("%s names no design" % path)


def describe(options):
    library = read_lefs(options.lef)
    design  = read_def(options.def_file, with_routing=False)
    name    = design_name(options.def_file)
    sources = read_shift_clocks(options.sdc, options.clocks)
    blocks  = {}
    for master, path in options.block:
        inner = read_description(path)
        if inner["design"] != master:
            raise DescriptionError("%s describes %s, not %s" % (path, inner["design"], master))
        for instance, (component, place, orient) in design.components.items():
            if component == master:
                blocks[instance] = inner
    tracer = ClockTracer(design, library, sources)

    indices = sorted(i for i in (port_index(pin, "scan_in") for pin in design.pins)
                     if i is not None)
    chains = [trace_chain(design, index, blocks, tracer) for index in indices]
    if not chains:
        raise DescriptionError("%s has no scan input" % options.def_file)

    # Every scan flop of this level on exactly one chain
    scan_flops = {name for name, (master, place, orient) in design.components.items()
                  if SCAN_FLOP.match(master)}
    listed = [name for chain in chains for name, parity in chain.flops if "/" not in name]
    if len(listed) != len(set(listed)) or set(listed) != scan_flops:
        raise DescriptionError("%d scan flops, %d places on chains, %d flops off them" % (
            len(scan_flops), len(listed), len(scan_flops - set(listed))))
    others = sum(1 for master, place, orient in design.components.values()
                 if OTHER_FLOP.match(master))

    write_description(options.output, name, options.def_file, chains)
    lengths = [len(chain.flops) for chain in chains]
    print("scan_description: %s, %d chains of %d to %d flops, %d own scan flops, "
          "%d flops off the chains" % (name, len(chains), min(lengths), max(lengths),
                                       len(scan_flops), others))


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a final layout")
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("describe", help="describe the chains of a DEF")
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--lef", nargs="+", required=True)
    layout.add_argument("--sdc", required=True, help="constraints of the shift mode")
    layout.add_argument("--clocks", required=True, help="names of the shift clocks")
    layout.add_argument("--block", nargs=2, action="append", default=[],
                        metavar=("MASTER", "DESCRIPTION"))
    layout.add_argument("-o", dest="output", required=True)

    probes = commands.add_parser("probes", help="flop outputs of a description for the flush")
    probes.add_argument("description")
    probes.add_argument("--root", required=True, help="hierarchical path of the design")
    probes.add_argument("--pin", default="QN")
    probes.add_argument("-o", dest="output", required=True)

    options = parser.parse_args()
    sys.setrecursionlimit(20000)
    try:
        if options.command == "describe":
            describe(options)
        else:
            write_probes(options.output, read_description(options.description),
                         options.description, options.root, options.pin)
    except (DescriptionError, OSError, ValueError) as error:
        sys.exit("scan_description: %s" % error)


if __name__ == "__main__":
    main()
