# ============================================================================
# eco_cone.py  Fan-in cones of changed registers from a netlist
# ============================================================================

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def read_directions(lefs):
    directions = {}
    macros = set()
    for lef in lefs:
        master = pin = None
        with open(lef) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    macros.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, macros


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def name_of(token):
    return token[1:] if token.startswith("\\") else token


def signal(tokens, index):
    """One bit at tokens[index]: a name, a bit of a bus, or a constant."""
    token = tokens[index]
    if "'" in token:
        value = token.split("'")[1][1:]
        return f"c:{value[-1]}", index + 1
    name = name_of(token)
    if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
        return f"{name}[{tokens[index + 2]}]", index + 4
    return name, index + 1


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    cells = {}
    aliases = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output"):
            direction = token
            index += 1
            width = None
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = name_of(tokens[index])
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = direction
                    else:
                        ports[name] = direction
                index += 1
        elif token == "assign":
            left, index = signal(tokens, index + 1)
            right, index = signal(tokens, index + 1)
            aliases[left] = right
        elif token in ("module", "wire", "endmodule"):
            while token != "endmodule" and tokens[index] != ";":
                index += 1
        elif re.match(r"[A-Za-z_\\]", token) and index + 2 < len(tokens) and tokens[index + 2] == "(":
            master, instance = token, name_of(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    bits = []
                    if tokens[index] == "{":
                        index += 1
                        while tokens[index] != "}":
                            if tokens[index] == ",":
                                index += 1
                                continue
                            bit, index = signal(tokens, index)
                            bits.append(bit)
                        index += 1
                    elif tokens[index] != ")":
                        bit, index = signal(tokens, index)
                        bits.append(bit)
                    for number, bit in enumerate(reversed(bits)):
                        pins[pin if len(bits) == 1 else f"{pin}[{number}]"] = bit
                    index += 1
                else:
                    index += 1
            cells[instance] = (master, pins)
            index += 1
        index += 1
    return ports, cells, aliases


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def base_name(instance):
    return instance.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--data-pins", nargs="+", default=None)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, macros = read_directions(args.lef)
    ports, cells, aliases = read_netlist(args.netlist)

    def resolve(bit):
        while bit in aliases:
            bit = aliases[bit]
        return bit

    drivers = {}
    for instance, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"eco_cone: no view of {master}")
        for pin, bit in pins.items():
            if directions[master].get(pin.split("[")[0]) == "OUTPUT":
                drivers[resolve(bit)] = (instance, pin)

    def boundary(bit):
        bit = resolve(bit)
        if bit.startswith("c:"):
            return bit
        if ports.get(bit) == "input":
            return f"p:{bit}"
        if bit not in drivers:
            sys.exit(f"eco_cone: {bit} has no driver")
        instance, pin = drivers[bit]
        master = cells[instance][0]
        if master in macros:
            return f"m:{instance}:{pin}"
        if SEQUENTIAL.match(master):
            return f"r:{base_name(instance)}:{pin}"
        return None

    # Registers by their names before synthesis's suffix
    wanted = []
    for instance, (master, pins) in cells.items():
        base = base_name(instance)
        stem = re.sub(r"\[\d+\]$", "", base)
        if SEQUENTIAL.match(master) and (base in args.registers or stem in args.registers):
            wanted.append(instance)
    if not wanted:
        sys.exit("eco_cone: no register matches " + " ".join(args.registers))
    found = {re.sub(r"\[\d+\]$", "", base_name(name)) for name in wanted} | \
            {base_name(name) for name in wanted}
    for name in args.registers:
        if name not in found:
            sys.exit(f"eco_cone: register {name} is not in the netlist")

    # Combinational cells behind each D pin
    cone = []
    seen = set()
    nets = {}

    def net_of(bit):
        outside = boundary(bit)
        if outside:
            return outside
        bit = resolve(bit)
        return nets.setdefault(bit, f"n:{len(nets)}")

    stack = []
    for instance in wanted:
        master, pins = cells[instance]
        for pin, bit in pins.items():
            if args.data_pins is not None and pin not in args.data_pins:
                continue
            if directions[master].get(pin) == "INPUT" and pin != "CLK" and not boundary(bit):
                stack.append(resolve(bit))
    while stack:
        bit = stack.pop()
        instance = drivers[bit][0]
        if instance in seen:
            continue
        seen.add(instance)
        cone.append(instance)
        master, pins = cells[instance]
        for pin, other in pins.items():
            if directions[master].get(pin) == "INPUT" and not boundary(other):
                stack.append(resolve(other))

    # Tcl lists for the patch stage
    with open(args.out, "w") as file:
        file.write("# Written by flow/eco_cone.py from " + args.netlist + "\n")
        file.write("set eco_cells {\n")
        for instance in sorted(cone):
            master, pins = cells[instance]
            connections = " ".join(f"{pin} {{{net_of(bit)}}}" for pin, bit in sorted(pins.items()))
            file.write(f"  {{{{{instance}}} {master} {{{connections}}}}}\n")
        file.write("}\n")
        file.write("set eco_registers {\n")
        for instance in sorted(wanted):
            master, pins = cells[instance]
            connections = " ".join(f"{pin} {{{net_of(bit)}}}" for pin, bit in sorted(pins.items())
                                   if directions[master].get(pin) == "INPUT"
                                   and (args.data_pins is None or pin in args.data_pins))
            file.write(f"  {{{{{instance}}} {master} {{{connections}}}}}\n")
        file.write("}\n")
    print(f"eco_cone: {len(wanted)} registers, {len(cone)} cells in their cones, "
          f"{len(nets)} nets inside")


if __name__ == "__main__":
    main()
