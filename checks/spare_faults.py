#!/usr/bin/env python3
# ============================================================================
# spare_faults.py  Faulty copies of spare netlists and DEFs
# ============================================================================

import argparse
import re
import sys


# ----------------------------------------------------------------------------
# Spare input moved onto a design net
# ----------------------------------------------------------------------------
def input_on_signal(options):
    with open(options.input) as source:
        text = source.read()

    # The first scalar wire of the design that is no spare net
    signal = None
    for match in re.finditer(r"^\s*wire\s+([A-Za-z_][\w$]*)\s*;", text, re.M):
        if not match.group(1).startswith("spare_"):
            signal = match.group(1)
            break
    if signal is None:
        sys.exit("spare_faults: no design wire found in %s" % options.input)

    pattern = re.compile(r"(\s%s\s*\([^;]*?\.%s\s*\()\s*[^()]*?\s*(\))" % (re.escape(options.instance), options.pin), re.S)
    text, count = pattern.subn(lambda match: match.group(1) + signal + match.group(2), text, count=1)
    if count != 1:
        sys.exit("spare_faults: %s .%s not found in %s" % (options.instance, options.pin, options.input))
    with open(options.output, "w") as target:
        target.write(text)
    print("spare_faults: %s %s moved onto %s in %s" % (options.instance, options.pin, signal, options.output))


# ----------------------------------------------------------------------------
# Group left out of the components
# ----------------------------------------------------------------------------
def group_removed(options):
    prefix = re.compile(r"\s*-\s+%s_\S+\s" % re.escape(options.group))
    removed = 0
    section = False
    lines = []
    with open(options.input) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            elif section and prefix.match(line):
                removed += 1
                continue
            lines.append(line)
    if removed == 0:
        sys.exit("spare_faults: no component of %s in %s" % (options.group, options.input))

    # The count is kept true, so that only the missing group can fail.
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            declared = int(line.split()[1])
            lines[index] = "COMPONENTS %d ;\n" % (declared - removed)
            break
    with open(options.output, "w") as target:
        target.writelines(lines)
    print("spare_faults: %d components of %s removed in %s" % (removed, options.group, options.output))


# ----------------------------------------------------------------------------
# Used spares listed out of order
# ----------------------------------------------------------------------------
def used_reordered(options):
    with open(options.input) as source:
        lines = source.readlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "port" and len(fields) >= 5:
            fields[3], fields[4] = fields[4], fields[3]
            lines[index] = " ".join(fields) + "\n"
            break
    else:
        sys.exit("spare_faults: no branch of two buffers in %s" % options.input)
    with open(options.output, "w") as target:
        target.writelines(lines)
    print("spare_faults: %s branch listed with %s ahead of %s in %s"
          % (fields[1], fields[3], fields[4], options.output))


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a spare netlist or DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    signal = commands.add_parser("input-on-signal")
    signal.add_argument("--input", required=True)
    signal.add_argument("--output", required=True)
    signal.add_argument("--instance", default="spare_g00_and2")
    signal.add_argument("--pin", default="A")
    signal.set_defaults(run=input_on_signal)

    removed = commands.add_parser("group-removed")
    removed.add_argument("--input", required=True)
    removed.add_argument("--output", required=True)
    removed.add_argument("--group", default="spare_g05")
    removed.set_defaults(run=group_removed)

    reordered = commands.add_parser("used-reordered")
    reordered.add_argument("--input", required=True)
    reordered.add_argument("--output", required=True)
    reordered.set_defaults(run=used_reordered)

    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
