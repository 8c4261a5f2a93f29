#!/usr/bin/env python3
# ============================================================================
# view_arcs.py  Port-to-port arcs of a block's timing views
# ============================================================================

import argparse
import re
import sys

TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}
TABLES = ("cell_rise", "cell_fall")


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
# Groups are read as nested dicts: {"kind", "name", "attributes", "groups"}.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse(text):
    root = {"kind": None, "name": None, "attributes": {}, "groups": []}
    stack = [root]
    statement = []
    for token in tokens(text):
        if token == "{":
            match = re.fullmatch(r"(\w+)\s*\((.*)\)", " ".join(statement), re.S)
            if not match:
                raise ViewError("cannot parse group header: %s" % " ".join(statement)[:80])
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            if len(stack) == 1:
                raise ViewError("unbalanced braces")
            stack.pop()
            statement = []
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1]["attributes"][statement[0]] = " ".join(statement[2:]).strip('"')
            elif len(statement) >= 3 and statement[1] == "(":
                arguments = [item.strip('"') for item in statement[2:-1] if item != ","]
                stack[-1]["attributes"].setdefault(statement[0], []).append(arguments)
            statement = []
        else:
            statement.append(token)
    if len(stack) != 1:
        raise ViewError("the file ends inside a group")
    return root


def time_scale(library):
    unit = library["attributes"].get("time_unit")
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(ps|ns|us)", unit or "")
    if not match:
        raise ViewError("time_unit %r is not read" % unit)
    return float(match.group(1)) * TIME_UNITS[match.group(2)]


def table_values(group):
    values = group["attributes"].get("values")
    if not values:
        raise ViewError("table %s(%s) has no values" % (group["kind"], group["name"]))
    return [float(number) for row in values for item in row for number in item.split(",") if number.strip()]


# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------
# The figure of an arc is the largest entry of its cell_rise and cell_fall
# tables over every timing group (early and late), which is the slowest
# input transition into the largest load of the table.
def check_view(path, cell_name, source, sinks, bound_ps, problems):
    with open(path) as view:
        library = parse(view.read())
    libraries = [group for group in library["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError("%s holds %d libraries, one expected" % (path, len(libraries)))
    scale = time_scale(libraries[0])
    cells = [group for group in libraries[0]["groups"] if group["kind"] == "cell" and group["name"] == cell_name]
    if len(cells) != 1:
        raise ViewError("%s holds no cell %s" % (path, cell_name))
    pins = {group["name"]: group for group in cells[0]["groups"] if group["kind"] == "pin"}

    for sink in sinks:
        if sink not in pins:
            problems.append("%s: %s has no pin %s" % (path, cell_name, sink))
            continue
        arcs = [group for group in pins[sink]["groups"]
                if group["kind"] == "timing" and group["attributes"].get("related_pin") == source]
        if not arcs:
            problems.append("%s: no arc from %s to %s" % (path, source, sink))
            continue
        largest = None
        for arc in arcs:
            tables = {group["kind"]: group for group in arc["groups"] if group["kind"] in TABLES}
            for kind in TABLES:
                if kind not in tables:
                    problems.append("%s: an arc from %s to %s has no %s table" % (path, source, sink, kind))
                    continue
                value = max(table_values(tables[kind])) * scale
                largest = value if largest is None else max(largest, value)
        if largest is None:
            continue
        sense = sorted({arc["attributes"].get("timing_sense", "-") for arc in arcs})
        kind = sorted({arc["attributes"].get("timing_type", "combinational") for arc in arcs})
        verdict = "within" if largest <= bound_ps else "OVER"
        print("view arcs: %s %s -> %s, %d timing groups (%s, %s), largest cell_rise/cell_fall %.1f ps, %s D %.1f ps"
              % (path, source, sink, len(arcs), " ".join(kind), " ".join(sense), largest, verdict, bound_ps))
        if largest > bound_ps:
            problems.append("%s: arc %s to %s reaches %.1f ps, over D %.1f ps" % (path, source, sink, largest, bound_ps))


def main():
    parser = argparse.ArgumentParser(description="Check port-to-port arcs of timing views against a bound.")
    parser.add_argument("--lib", required=True, nargs="+")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--from", dest="source", required=True)
    parser.add_argument("--to", dest="sinks", required=True, nargs="+")
    parser.add_argument("--bound-ps", type=float, required=True)
    options = parser.parse_args()

    problems = []
    for path in options.lib:
        try:
            check_view(path, options.cell, options.source, options.sinks, options.bound_ps, problems)
        except (ViewError, OSError, ValueError) as error:
            problems.append("%s: %s" % (path, error))
    for problem in problems:
        print("view arcs: %s" % problem)
    if problems:
        print("view arcs: FAIL, %d problems in %d views" % (len(problems), len(options.lib)))
        return 1
    print("view arcs: PASS, %d views, %s to %s within %.1f ps"
          % (len(options.lib), options.source, " and ".join(options.sinks), options.bound_ps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
