#!/usr/bin/env python3
# ============================================================================
# spare_check.py  Spare groups checked in a level's netlist and DEF
# ============================================================================

import argparse
import math
import re
import sys

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
KIND_MASTERS = {
    "dffr":    r"DFFASRHQNx1_ASAP7_75t_",
    "dff":     r"DFFHQNx1_ASAP7_75t_",
    "aoi21":   r"AOI21x1_ASAP7_75t_",
    "oai21":   r"OAI21x1_ASAP7_75t_",
    "buf4":    r"BUFx4_ASAP7_75t_",
    "nand2_0": r"NAND2x1_ASAP7_75t_",
    "nand2_1": r"NAND2x1_ASAP7_75t_",
    "nor2_0":  r"NOR2x1_ASAP7_75t_",
    "nor2_1":  r"NOR2x1_ASAP7_75t_",
    "and2":    r"AND2x2_ASAP7_75t_",
    "or2":     r"OR2x2_ASAP7_75t_",
    "inv_0":   r"INVx1_ASAP7_75t_",
    "inv_1":   r"INVx1_ASAP7_75t_",
    "tiehi":   r"TIEHIx1_ASAP7_75t_",
    "tielo":   r"TIELOx1_ASAP7_75t_",
}
FLOPS = ("dffr", "dff")
TIE_PINS = {"tiehi": ("H", "hi"), "tielo": ("L", "lo")}
SCAN_PINS = {"SI", "SE", "SCE", "SCD"}

# ----------------------------------------------------------------------------
# Cluster placement rules
# ----------------------------------------------------------------------------
INGRESS_PORT = "u_distributor.u_ingress.in_ready"
EGRESS_PORT = "u_collector.u_egress.out_valid"
RESET_PIN = "rst_n"
NEAR_UM = 20.0
NEAR_COUNT = 4
PATH_COUNT = 2
PART_GROUPS = (8, 12)

ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


def tie_net(group, level):
    return "%s_tie_%s" % (group, level)


# ----------------------------------------------------------------------------
# Sites list
# ----------------------------------------------------------------------------
def read_sites(path):
    groups = {}
    order = []
    cells = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if fields[0] == "group" and len(fields) == 5:
                name = fields[1]
                if name in groups or not re.fullmatch(r"spare_g\d+", name):
                    raise CheckError("%s:%d: bad or repeated group %s" % (path, number, name))
                groups[name] = {"role": fields[2], "target": (float(fields[3]), float(fields[4])),
                                "cells": []}
                order.append(name)
            elif fields[0] == "cell" and len(fields) == 6:
                name, master, x, y, orient = fields[1:]
                match = re.fullmatch(r"(spare_g\d+)_(\w+)", name)
                if not match or match.group(1) not in groups or name in cells:
                    raise CheckError("%s:%d: cell %s of no listed group, or repeated" % (path, number, name))
                if orient not in ORIENTS or not re.fullmatch(r"-?\d+", x) or not re.fullmatch(r"-?\d+", y):
                    raise CheckError("%s:%d: cannot parse the place of %s" % (path, number, name))
                cells[name] = {"group": match.group(1), "kind": match.group(2), "master": master,
                               "x": int(x), "y": int(y), "orient": orient}
                groups[match.group(1)]["cells"].append(name)
            else:
                raise CheckError("%s:%d: cannot parse: %s" % (path, number, text))
    if not order:
        raise CheckError("%s lists no group" % path)
    return order, groups, cells


# ----------------------------------------------------------------------------
# Spares used by a metal-only stage
# ----------------------------------------------------------------------------
# Each line "port PORT GATE BUFFER..." names the AND2 gate ahead of the
# port's buffer and the buffers of its rst_n branch, from the pin on.
def read_used(path, cells):
    ports = []
    seen = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] != "port" or len(fields) < 4:
                raise CheckError("%s:%d: cannot parse: %s" % (path, number, line.strip()))
            port, gate, branch = fields[1], fields[2], fields[3:]
            for name, kind in [(gate, "and2")] + [(buffer, "buf4") for buffer in branch]:
                if name not in cells or cells[name]["kind"] != kind:
                    raise CheckError("%s:%d: %s is no listed spare of kind %s" % (path, number, name, kind))
                if name in seen:
                    raise CheckError("%s:%d: %s is used twice" % (path, number, name))
                seen.add(name)
            ports.append({"port": port, "gate": gate, "branch": branch})
    if not ports:
        raise CheckError("%s names no port" % path)
    return ports


# ----------------------------------------------------------------------------
# LEF sizes and pins
# ----------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) >= 2:
                    macro = {"size": None, "pins": {}}
                    macros[fields[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif fields[0] == "SIZE" and pin is None and len(fields) >= 4:
                    macro["size"] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
                elif fields[0] == "PIN" and len(fields) >= 2:
                    pin = {"direction": None, "use": "SIGNAL"}
                    macro["pins"][fields[1]] = pin
                elif fields[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = fields[1].rstrip(";")
                elif fields[0] == "USE" and pin is not None:
                    pin["use"] = fields[1].rstrip(";")
                elif fields[0] == "END" and len(fields) >= 2 and pin is not None and fields[1] in macro["pins"]:
                    pin = None
                elif fields[0] == "END" and len(fields) >= 2 and fields[1] in macros and macros[fields[1]] is macro:
                    macro = None
                    pin = None
    return macros


def signal_pins(macros, master, direction):
    return sorted(name for name, pin in macros[master]["pins"].items()
                  if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS",
                    "SPECIALNETS", "STYLES"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s*(.*);$")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def keep_component(name, master, part_masters):
    return name.startswith(("spare_", INGRESS_PORT, EGRESS_PORT)) or master in part_masters


def read_def(path, part_masters, ports=()):
    design = {"name": None, "units": None, "rows": [], "components": {}, "pins": {},
              "hard_blockages": [], "nets": {}, "net_use": {}, "scan_mentions": [],
              "component_count": 0, "net_count": 0}
    problems = []
    with open(path) as source:
        lines = iter(enumerate(source, 1))
        for number, line in lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            keyword = text.split()[0]
            if keyword == "END" and text == "END DESIGN":
                break
            if keyword == "DESIGN":
                design["name"] = text.split()[1]
            elif keyword == "UNITS":
                design["units"] = int(text.split()[3])
            elif keyword == "DIEAREA" or keyword in SIMPLE_STATEMENTS:
                pass
            elif keyword == "ROW":
                fields = text.split()
                if len(fields) < 11 or fields[6] != "DO" or fields[8] != "BY":
                    raise CheckError("%s:%d: cannot parse row" % (path, number))
                x, y = int(fields[3]), int(fields[4])
                columns, stack = int(fields[7]), int(fields[9])
                step_x = int(fields[11]) if len(fields) > 12 and fields[10] == "STEP" else 0
                step_y = int(fields[12]) if len(fields) > 12 and fields[10] == "STEP" else 0
                for index in range(stack):
                    design["rows"].append((y + index * step_y, x, x + columns * step_x))
            elif keyword in SKIPPED_SECTIONS:
                for number, line in lines:
                    if line.strip() == "END " + keyword:
                        break
                else:
                    raise CheckError("%s: section %s has no end" % (path, keyword))
            elif keyword == "SCANCHAINS":
                for number, line in lines:
                    if line.strip() == "END SCANCHAINS":
                        break
                    if "spare_" in line:
                        design["scan_mentions"].append(line.strip())
            elif keyword == "COMPONENTS":
                declared = int(text.split()[1])
                read_components(path, lines, design, part_masters)
                if design["component_count"] != declared:
                    problems.append("%s declares %d components and holds %d"
                                    % (path, declared, design["component_count"]))
            elif keyword == "PINS":
                read_pins(path, lines, design)
            elif keyword == "BLOCKAGES":
                read_blockages(path, lines, design)
            elif keyword == "NETS":
                declared = int(text.split()[1])
                read_nets(path, lines, design, ports)
                if design["net_count"] != declared:
                    problems.append("%s declares %d nets and holds %d" % (path, declared, design["net_count"]))
            else:
                raise CheckError("%s:%d: cannot parse: %s" % (path, number, text[:80]))
        else:
            raise CheckError("%s has no END DESIGN" % path)
    return design, problems


def statements(path, lines, section):
    buffer = []
    for number, line in lines:
        text = line.strip()
        if not buffer and text == "END " + section:
            return
        if not text:
            continue
        buffer.append(text)
        if text.endswith(";"):
            yield number, " ".join(buffer)
            buffer = []
    raise CheckError("%s: section %s has no end" % (path, section))


def read_components(path, lines, design, part_masters):
    for number, statement in statements(path, lines, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match:
            raise CheckError("%s:%d: cannot parse component: %s" % (path, number, statement[:80]))
        design["component_count"] += 1
        name, master, rest = match.groups()
        if not keep_component(name, master, part_masters):
            continue
        place = PLACEMENT.search(rest)
        if not place or (place.group(1) != "UNPLACED" and place.group(2) is None):
            raise CheckError("%s:%d: cannot parse the place of %s" % (path, number, name))
        if name in design["components"]:
            raise CheckError("%s:%d: component %s repeated" % (path, number, name))
        design["components"][name] = {
            "master": master, "status": place.group(1),
            "x": int(place.group(2)) if place.group(2) else None,
            "y": int(place.group(3)) if place.group(3) else None,
            "orient": place.group(4)}


def read_pins(path, lines, design):
    for number, statement in statements(path, lines, "PINS"):
        match = re.match(r"-\s+(\S+)\s", statement)
        if not match:
            raise CheckError("%s:%d: cannot parse pin: %s" % (path, number, statement[:80]))
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][match.group(1)] = (int(place.group(1)), int(place.group(2))) if place else None


def read_blockages(path, lines, design):
    for number, statement in statements(path, lines, "BLOCKAGES"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-" or fields[1] not in ("LAYER", "PLACEMENT"):
            raise CheckError("%s:%d: cannot parse blockage: %s" % (path, number, statement[:80]))
        if fields[1] != "PLACEMENT" or "SOFT" in fields or "PARTIAL" in fields:
            continue
        if "POLYGON" in fields:
            raise CheckError("%s:%d: placement blockage as a polygon is not read" % (path, number))
        points = [(int(x), int(y)) for x, y in POINT.findall(statement)]
        if not points or len(points) % 2:
            raise CheckError("%s:%d: cannot parse blockage: %s" % (path, number, statement[:80]))
        for index in range(0, len(points), 2):
            (x0, y0), (x1, y1) = points[index], points[index + 1]
            design["hard_blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def read_nets(path, lines, design, ports):
    # Only the connection list ahead of the first "+" is read; wiring is skipped.
    name = None
    connecting = False
    members = []
    kept = False
    for number, line in lines:
        text = line.strip()
        if name is None:
            if text == "END NETS":
                return
            if not text:
                continue
            fields = text.split()
            if fields[0] != "-" or len(fields) < 2:
                raise CheckError("%s:%d: cannot parse net: %s" % (path, number, text[:80]))
            name = fields[1]
            design["net_count"] += 1
            connecting = True
            members = []
            fields = fields[2:]
        else:
            fields = text.split()
        if connecting:
            index = 0
            while index < len(fields):
                token = fields[index]
                if token == "(":
                    if index + 3 >= len(fields) or fields[index + 3] != ")":
                        raise CheckError("%s:%d: cannot parse the connections of %s" % (path, number, name))
                    members.append((fields[index + 1], fields[index + 2]))
                    index += 4
                elif token in ("+", ";"):
                    connecting = False
                    break
                else:
                    raise CheckError("%s:%d: cannot parse the connections of %s" % (path, number, name))
            if not connecting or text.endswith(";"):
                connecting = False
                kept = (name.startswith("spare_") or any(inst.startswith("spare_") for inst, _ in members)
                        or any(inst == "PIN" and pin in ports for inst, pin in members))
                if kept:
                    design["nets"][name] = members
        if kept:
            use = re.search(r"\+\s*USE\s+(\w+)", text)
            if use:
                design["net_use"][name] = use.group(1)
        if text.endswith(";"):
            name = None
            kept = False
    raise CheckError("%s: section NETS has no end" % path)


# ----------------------------------------------------------------------------
# Verilog reader
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*;$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
TIE_NET = re.compile(r"spare_g\d+_tie_(?:hi|lo)")


def read_verilog(path):
    netlist = {"module": None, "instances": {}, "tie_members": {}, "port_mentions": [], "ports": set()}
    buffer = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not buffer and (not text or text == "endmodule" or text.startswith("//")):
                continue
            buffer.append(text)
            if not text.endswith(";"):
                continue
            statement = " ".join(buffer)
            buffer = []
            if "spare_" not in statement:
                if statement.startswith("module ") and netlist["module"] is None:
                    netlist["module"] = statement.split()[1].split("(")[0]
                elif statement.startswith(("input ", "output ", "inout ")):
                    names = re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement.rstrip(";"))
                    netlist["ports"].update(name.strip() for name in names.split(",") if name.strip())
                continue
            keyword = statement.split()[0]
            if keyword in ("wire",):
                continue
            if keyword in ("input", "output", "inout", "assign", "module"):
                netlist["port_mentions"].append(statement[:120])
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise CheckError("%s:%d: cannot parse: %s" % (path, number, statement[:80]))
            master, name, body = match.groups()
            connections = {}
            for pin, net in CONNECTION.findall(body):
                connections[pin] = net.strip() or None
                if net.strip() and TIE_NET.fullmatch(net.strip()):
                    netlist["tie_members"].setdefault(net.strip(), []).append((name, pin))
            if name.startswith("spare_"):
                if name in netlist["instances"]:
                    raise CheckError("%s:%d: instance %s repeated" % (path, number, name))
                netlist["instances"][name] = {"master": master, "connections": connections}
    if buffer:
        raise CheckError("%s ends inside a statement" % path)
    return netlist


# Every pin on the given nets, a port counting as ("PIN", port) on its own
# net, as the DEF lists it.
def verilog_members(path, netlist, nets):
    members = {net: [("PIN", net)] if net in netlist["ports"] else [] for net in nets}
    wanted = re.compile(r"\(\s*(%s)\s*\)" % "|".join(re.escape(net) for net in sorted(nets)))
    buffer = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not buffer and (not text or text == "endmodule" or text.startswith("//")):
                continue
            buffer.append(text)
            if not text.endswith(";"):
                continue
            statement = " ".join(buffer)
            buffer = []
            if not wanted.search(statement) or statement.split()[0] in ("wire", "input", "output", "inout"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise CheckError("%s:%d: cannot parse: %s" % (path, number, statement[:80]))
            for pin, net in CONNECTION.findall(match.group(3)):
                if net.strip() in members:
                    members[net.strip()].append((match.group(2), pin))
    return members


# ----------------------------------------------------------------------------
# Checks common to both views
# ----------------------------------------------------------------------------
def check_contents(order, groups, cells, macros, problems):
    kinds_ok = {}
    for group in order:
        kinds = sorted(cells[name]["kind"] for name in groups[group]["cells"])
        good = kinds == sorted(KIND_MASTERS)
        for name in groups[group]["cells"]:
            cell = cells[name]
            if cell["kind"] not in KIND_MASTERS or not re.match(KIND_MASTERS[cell["kind"]], cell["master"]):
                problems.append("%s is a %s, not a listed kind" % (name, cell["master"]))
                good = False
            elif cell["master"] not in macros:
                problems.append("%s: master %s is in no LEF read" % (name, cell["master"]))
                good = False
        if not good:
            problems.append("%s holds %d cells (%s), not the 15 of the table"
                            % (group, len(kinds), " ".join(kinds)))
        kinds_ok[group] = good
    return kinds_ok


def check_connections(view, present, cells, groups, macros, net_of, members_of, problems, used=()):
    for name in sorted(present):
        cell = cells[name]
        master = cell["master"]
        if master not in macros:
            continue
        group = cell["group"]
        pins = macros[master]["pins"]
        for pin in sorted(net_of(name)):
            if pin not in pins:
                problems.append("%s: %s has no pin %s of %s" % (view, name, pin, master))
        if name in used:
            continue
        if cell["kind"] in TIE_PINS:
            pin, level = TIE_PINS[cell["kind"]]
            if net_of(name).get(pin) != tie_net(group, level):
                problems.append("%s: %s %s drives %s, not %s"
                                % (view, name, pin, net_of(name).get(pin), tie_net(group, level)))
            continue
        if cell["kind"] in FLOPS and SCAN_PINS & set(pins):
            problems.append("%s: %s (%s) has scan pins" % (view, name, master))
        for pin in signal_pins(macros, master, "INPUT"):
            net = net_of(name).get(pin)
            if net not in (tie_net(group, "hi"), tie_net(group, "lo")):
                problems.append("%s: %s %s is on net %s, not on a tie net of %s" % (view, name, pin, net, group))
            elif cell["kind"] in FLOPS and pin == "CLK" and net != tie_net(group, "lo"):
                problems.append("%s: %s CLK is on %s, not on the tie low" % (view, name, net))
        for pin in signal_pins(macros, master, "OUTPUT"):
            if net_of(name).get(pin):
                problems.append("%s: output %s %s is connected to %s" % (view, name, pin, net_of(name)[pin]))

    # Each tie net holds its tie cell and its group's spare inputs alone
    for group in groups:
        for kind, (pin, level) in TIE_PINS.items():
            net = tie_net(group, level)
            members = members_of(net)
            if members is None:
                problems.append("%s: tie net %s is missing" % (view, net))
                continue
            drivers = [member for member in members if member == ("%s_%s" % (group, kind), pin)]
            if len(drivers) != 1:
                problems.append("%s: %s is not driven by %s_%s %s alone" % (view, net, group, kind, pin))
            for instance, member_pin in members:
                if instance == "PIN":
                    problems.append("%s: %s reaches the port %s" % (view, net, member_pin))
                elif instance not in cells or cells[instance]["group"] != group:
                    problems.append("%s: %s reaches %s %s outside its group" % (view, net, instance, member_pin))


# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------
# A used spare has every pin on a signal net and none on a tie. Its branch
# runs from the rst_n pin through the listed buffers, each net holding one
# driver and one load, into the gate's B; the gate's Y net holds the gate
# and the buffer that drives the port, and its A stays off the branch.
def check_used(view, ports, cells, macros, net_of, members_of, port_net, problems):
    for entry in ports:
        for name in [entry["gate"]] + entry["branch"]:
            master = cells[name]["master"]
            pins = net_of(name)
            for pin in signal_pins(macros, master, "INPUT") + signal_pins(macros, master, "OUTPUT"):
                net = pins.get(pin)
                if not net:
                    problems.append("%s: used %s %s is not connected" % (view, name, pin))
                elif TIE_NET.fullmatch(net):
                    problems.append("%s: used %s %s is still on the tie net %s" % (view, name, pin, net))

    reset_net = port_net(RESET_PIN)
    if reset_net is None:
        problems.append("%s: the net of the %s pin is not found" % (view, RESET_PIN))
        return
    for entry in ports:
        port, gate, branch = entry["port"], entry["gate"], entry["branch"]
        feed = reset_net
        branch_nets = {feed}
        loads = [(name, "A") for name in branch[1:]] + [(gate, "B")]
        for index, name in enumerate(branch):
            if net_of(name).get("A") != feed:
                problems.append("%s: %s branch is not in the listed order at %s: A is on %s, not on %s"
                                % (view, port, name, net_of(name).get("A"), feed))
                break
            feed = net_of(name).get("Y")
            members = members_of(feed) if feed else None
            if members is None or sorted(members) != sorted([(name, "Y"), loads[index]]):
                problems.append("%s: %s branch net %s after %s holds %s, not %s Y and %s %s alone"
                                % (view, port, feed, name, members, name, *loads[index]))
                break
            branch_nets.add(feed)

        gate_net = net_of(gate).get("Y")
        members = [member for member in (members_of(gate_net) or []) if member != (gate, "Y")] if gate_net else []
        driven = port_net(port)
        if len(members) != 1 or members[0][0] == "PIN":
            problems.append("%s: %s Y net %s reaches %s, not the buffer of %s alone"
                            % (view, gate, gate_net, members, port))
        elif driven is None or not any(instance == members[0][0] and pin != members[0][1]
                                       for instance, pin in members_of(driven)):
            problems.append("%s: %s Y reaches %s %s, which does not drive the port %s"
                            % (view, gate, members[0][0], members[0][1], port))
        if net_of(gate).get("A") in branch_nets:
            problems.append("%s: %s A is on the rst_n branch net %s" % (view, gate, net_of(gate).get("A")))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre(rectangle):
    return ((rectangle[0] + rectangle[2]) / 2.0, (rectangle[1] + rectangle[3]) / 2.0)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def on_rows(rectangle, rows):
    return any(y == rectangle[1] and x0 <= rectangle[0] and rectangle[2] <= x1 for y, x0, x1 in rows)


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def find_register(design, prefix, macros, problems):
    found = [name for name in design["components"] if name.startswith(prefix + "$") or name == prefix]
    if len(found) != 1:
        problems.append("DEF: %d instances named %s*, exactly one port register expected" % (len(found), prefix))
        return None
    component = design["components"][found[0]]
    if component["master"] not in macros or component["x"] is None:
        problems.append("DEF: port register %s (%s) has no LEF size or place" % (found[0], component["master"]))
        return None
    return centre(box(component, macros))


def check_cluster(order, groups, centroids, design, macros, part_masters, notes, problems):
    ingress = find_register(design, INGRESS_PORT, macros, problems)
    egress = find_register(design, EGRESS_PORT, macros, problems)
    reset = design["pins"].get(RESET_PIN)
    if reset is None:
        problems.append("DEF: input pin %s is missing or unplaced" % RESET_PIN)
    partitions = [component for component in design["components"].values() if component["master"] in part_masters]
    if not partitions:
        problems.append("DEF: no partition instance found")
    if None in (ingress, egress, reset) or not partitions:
        return
    lower_edge = min(component["y"] for component in partitions)

    near = set()
    for label, anchor in (("in_ready", ingress), ("out_valid", egress), ("rst_n", reset)):
        close = [group for group in order if group in centroids and distance(centroids[group], anchor) <= NEAR_UM * 1000]
        for group in close:
            notes[group].append("near %s" % label)
        near.update(close)
        if len(close) < NEAR_COUNT:
            problems.append("%d groups within %.0f um of %s at (%.3f %.3f), at least %d required"
                            % (len(close), NEAR_UM, label, anchor[0] / 1000, anchor[1] / 1000, NEAR_COUNT))

    for label, end in (("west", ingress), ("east", egress)):
        low, high = sorted((end[0], reset[0]))
        along = [group for group in order if group in centroids and group not in near
                 and low <= centroids[group][0] <= high and centroids[group][1] < lower_edge]
        for group in along:
            notes[group].append("%s path" % label)
        if len(along) < PATH_COUNT:
            problems.append("%d groups along the %s rst_n path below y %.3f, at least %d required"
                            % (len(along), label, lower_edge / 1000, PATH_COUNT))


# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
def check_level(options):
    problems = []
    order, groups, cells = read_sites(options.sites)
    macros = read_lefs(options.lef)
    part_masters = set()
    if options.level == "ftnd_cluster":
        if "ftnd_part" not in macros or macros["ftnd_part"]["size"] is None:
            raise CheckError("no LEF read holds the macro ftnd_part")
        part_masters.add("ftnd_part")
    ports = read_used(options.used, cells) if options.used else []
    used = {name for entry in ports for name in [entry["gate"]] + entry["branch"]}
    port_names = {entry["port"] for entry in ports} | ({RESET_PIN} if ports else set())
    design, def_problems = read_def(options.def_file, part_masters, port_names)
    netlist = read_verilog(options.netlist)
    problems.extend(def_problems)

    # Header of each view
    if design["name"] != options.level:
        problems.append("DEF: design %s, not %s" % (design["name"], options.level))
    if design["units"] != 1000:
        problems.append("DEF: %s units a micron, not 1000" % design["units"])
    if netlist["module"] != options.level:
        problems.append("Verilog: module %s, not %s" % (netlist["module"], options.level))
    for statement in netlist["port_mentions"]:
        problems.append("Verilog: a spare net reaches a port or assignment: %s" % statement)
    for line in design["scan_mentions"]:
        problems.append("DEF: a spare is on a scan chain: %s" % line[:120])

    # Contents
    kinds_ok = check_contents(order, groups, cells, macros, problems)
    if options.level == "ftnd_part" and not PART_GROUPS[0] <= len(order) <= PART_GROUPS[1]:
        problems.append("%d groups in the partition, %d to %d required" % (len(order), *PART_GROUPS))

    # Instances in each view
    for view, found in (("DEF", design["components"]), ("Verilog", netlist["instances"])):
        for name in sorted(cells):
            if name not in found:
                problems.append("%s: %s is missing" % (view, name))
                kinds_ok[cells[name]["group"]] = False
            elif found[name]["master"] != cells[name]["master"]:
                problems.append("%s: %s is a %s, listed as %s" % (view, name, found[name]["master"], cells[name]["master"]))
        for name in sorted(found):
            if name.startswith("spare_") and name not in cells:
                problems.append("%s: %s is no listed spare" % (view, name))

    # Connections in each view
    def_pins = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            if instance in cells:
                if pin in def_pins.get(instance, {}):
                    problems.append("DEF: %s %s is on two nets" % (instance, pin))
                def_pins.setdefault(instance, {})[pin] = net
    present = [name for name in cells if name in design["components"]]
    check_connections("DEF", present, cells, order, macros, lambda name: def_pins.get(name, {}),
                      lambda net: design["nets"].get(net), problems, used)
    for net, members in design["nets"].items():
        if design["net_use"].get(net, "SIGNAL") == "CLOCK":
            problems.append("DEF: spare net %s is a clock net" % net)
    present = [name for name in cells if name in netlist["instances"]]
    verilog_pins = lambda name: {pin: net for pin, net in netlist["instances"][name]["connections"].items() if net}
    check_connections("Verilog", present, cells, order, macros, verilog_pins,
                      lambda net: netlist["tie_members"].get(net), problems, used)

    # Used spares in each view
    if ports:
        def_ports = {pin: net for net, members in design["nets"].items()
                     for instance, pin in members if instance == "PIN"}
        check_used("DEF", ports, cells, macros, lambda name: def_pins.get(name, {}),
                   lambda net: design["nets"].get(net), def_ports.get, problems)
        nets = {net for name in used if name in netlist["instances"] for net in verilog_pins(name).values()}
        nets |= {port for port in port_names if port in netlist["ports"]}
        members = verilog_members(options.netlist, netlist, nets)
        check_used("Verilog", ports, cells, macros,
                   lambda name: verilog_pins(name) if name in netlist["instances"] else {},
                   members.get, lambda port: port if port in netlist["ports"] else None, problems)

    # Places
    partition_boxes = [box(component, macros) for component in design["components"].values()
                       if component["master"] in part_masters]
    if options.level == "ftnd_cluster" and not design["hard_blockages"]:
        problems.append("DEF: no hard placement blockage, so the monitor's keep-out is not found")
    centroids = {}
    for group in order:
        points = []
        for name in groups[group]["cells"]:
            listed = cells[name]
            placed = design["components"].get(name)
            if placed is None or placed["master"] not in macros:
                continue
            if (placed["x"], placed["y"], placed["orient"]) != (listed["x"], listed["y"], listed["orient"]):
                problems.append("DEF: %s at (%s %s) %s, listed at (%d %d) %s"
                                % (name, placed["x"], placed["y"], placed["orient"],
                                   listed["x"], listed["y"], listed["orient"]))
            if placed["status"] != "FIXED":
                problems.append("DEF: %s is %s, not FIXED" % (name, placed["status"]))
            if placed["x"] is None:
                continue
            rectangle = box(placed, macros)
            points.append(centre(rectangle))
            if not on_rows(rectangle, design["rows"]):
                problems.append("DEF: %s stands off the standard-cell rows" % name)
            for blockage in design["hard_blockages"]:
                if overlaps(rectangle, blockage):
                    problems.append("DEF: %s is in the keep-out (%.3f %.3f) (%.3f %.3f)"
                                    % ((name,) + tuple(value / 1000 for value in blockage)))
            for partition in partition_boxes:
                if overlaps(rectangle, partition):
                    problems.append("DEF: %s stands over a partition" % name)
        if points:
            centroids[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    notes = {group: [] for group in order}
    if options.level == "ftnd_cluster":
        check_cluster(order, groups, centroids, design, macros, part_masters, notes, problems)

    # Table
    print("%-10s %-11s %10s %10s  %-5s %s" % ("group", "role", "x um", "y um", "kinds", "placement rule"))
    for group in order:
        x, y = centroids.get(group, (float("nan"), float("nan")))
        print("%-10s %-11s %10.3f %10.3f  %-5s %s" % (group, groups[group]["role"], x / 1000, y / 1000,
                                                    "ok" if kinds_ok[group] else "BAD", ", ".join(notes[group])))
    return order, cells, used, problems


def main():
    parser = argparse.ArgumentParser(description="Check the spare groups of one level.")
    parser.add_argument("--level", required=True, choices=("ftnd_part", "ftnd_cluster"))
    parser.add_argument("--sites", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--used", help="spares wired by a metal-only stage, one port a line")
    options = parser.parse_args()

    print("spare check: %s, %s and %s against %s" % (options.level, options.def_file, options.netlist, options.sites))
    try:
        order, cells, used, problems = check_level(options)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print("spare check: FAIL %s: %s" % (options.level, error))
        return 1
    for problem in problems:
        print("spare check: %s" % problem)
    if problems:
        print("spare check: FAIL %s, %d problems" % (options.level, len(problems)))
        return 1
    print("spare check: PASS %s, %d groups, %d cells%s" % (options.level, len(order), len(cells),
          ", %d of them used as %s lists them" % (len(used), options.used) if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
