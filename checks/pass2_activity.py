# ============================================================================
# pass2_activity.py  Partition activity with both engines in pass 2
# ============================================================================

import argparse
import re
import sys

# Scheduler states in the order of their encoding
STATES = ("IDLE", "P1F", "P1B", "WAIT_CANCEL", "P2F", "WAIT_OUTPUT", "P2B")
IDLE = 0
PASS2_FORWARD = 4
PASS2_BACKWARD = 6
NEXT_STATE = {0: 1, 1: 2, 2: 3, 3: 4, 4: 5, 5: 6, 6: 0}
ENGINES = (0, 1)
STATE_BITS = 3


def fail(message):
    raise SystemExit(f"pass2_activity: {message}")


# ----------------------------------------------------------------------------
# Scheduler state registers
# ----------------------------------------------------------------------------
def state_nets(netlist):
    """Output net of each state bit of each engine, and whether it is inverted."""
    with open(netlist) as file:
        text = file.read()
    nets = {}
    pattern = r"\\u_scheduler\.state\[(\d)\]\[(\d)\]\S*\s+\((.*?)\);"
    for engine, bit, body in re.findall(pattern, text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^\s)]+)\s*\)", body))
        if "Q" in pins:
            nets[pins["Q"]] = (int(engine), int(bit), 0)
        elif "QN" in pins:
            nets[pins["QN"]] = (int(engine), int(bit), 1)
        else:
            fail(f"state register {engine}/{bit} has no Q or QN net")
    if len(nets) != len(ENGINES) * STATE_BITS:
        fail(f"{len(nets)} scheduler state bits in {netlist}, {len(ENGINES) * STATE_BITS} expected")
    return nets


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------
def read_header(file):
    """Header lines, and the name and width of each identifier code."""
    header = []
    signals = {}
    for line in file:
        header.append(line)
        fields = line.split()
        if fields[:1] == ["$var"]:
            signals[fields[3]] = (fields[4], int(fields[2]))
        if fields[:1] == ["$enddefinitions"]:
            return header, signals
    fail("dump has no end of definitions")


def changes(file):
    """Time in ps, identifier code and value of each change after the header."""
    time = None
    for line in file:
        line = line.strip()
        if not line or line in ("$dumpvars", "$end", "$dumpflush"):
            continue
        if line[0] == "#":
            time = int(line[1:])
            yield time, None, None
        elif line[0] in "01xzXZ":
            yield time, line[1:], line[0]
        elif line[0] in "bB":
            value, code = line[1:].split()
            yield time, code, value
        else:
            fail(f"unparsed dump line '{line}'")


def bit_toggles(before, after, width):
    if width == 1:
        return int(before != after)
    before = before.rjust(width, before[0] if before[0] in "xzXZ" else "0")
    after = after.rjust(width, after[0] if after[0] in "xzXZ" else "0")
    return sum(a != b for a, b in zip(before, after))


def line_of(code, value, width):
    return f"{value}{code}" if width == 1 else f"b{value} {code}"


# ----------------------------------------------------------------------------
# Pass-2 windows
# ----------------------------------------------------------------------------
def pass2_windows(dump, nets, signals):
    """Start and end in ps of the first whole pass 2 of each engine."""
    codes = {code: nets[name] for code, (name, _) in signals.items() if name in nets}
    if len(codes) != len(nets):
        fail(f"{len(codes)} of the {len(nets)} state nets are in the dump")
    bits = {}
    state = {engine: None for engine in ENGINES}
    entered = {engine: None for engine in ENGINES}
    windows = {}
    first = last = None

    def settle(time):
        for engine in ENGINES:
            values = [bits.get((engine, bit)) for bit in range(STATE_BITS)]
            if None in values:
                continue
            now = sum(value << bit for bit, value in enumerate(values))
            previous = state[engine]
            if now == previous:
                continue
            if previous is not None and NEXT_STATE.get(previous) != now:
                fail(f"engine {engine} went from state {previous} to {now} at {time} ps, "
                     "which the phase sequence does not allow")
            if previous is not None and now == PASS2_FORWARD:
                entered[engine] = time
            if previous == PASS2_BACKWARD and now == IDLE and entered[engine] is not None:
                windows.setdefault(engine, (entered[engine], time))
            state[engine] = now

    with open(dump) as file:
        read_header(file)
        for time, code, value in changes(file):
            if code is None:
                if last is not None:
                    settle(last)
                first = time if first is None else first
                last = time
            elif code in codes:
                engine, bit, inverted = codes[code]
                bits[(engine, bit)] = int(value) ^ inverted if value in "01" else None
        settle(last)
    for engine in ENGINES:
        if engine not in windows:
            fail(f"no whole pass 2 of engine {engine} between {first} and {last} ps")
    return windows, first, last


# ----------------------------------------------------------------------------
# Composition
# ----------------------------------------------------------------------------
def compose(arguments):
    nets = state_nets(arguments.netlist)
    with open(arguments.dump) as file:
        header, signals = read_header(file)
    windows, first, last = pass2_windows(arguments.dump, nets, signals)
    length = max(end - start for start, end in windows.values())
    for engine, (start, _) in windows.items():
        if start + length > last:
            fail(f"the window of engine {engine} ends after the dump at {last} ps")

    # Values at each window's start and changes inside it, taken as (start, start + length]
    values = {}
    opening = {engine: None for engine in ENGINES}
    inside = {engine: {} for engine in ENGINES}
    toggles = {engine: dict.fromkeys(signals, 0) for engine in ENGINES}
    whole_toggles = 0
    with open(arguments.dump) as file:
        read_header(file)
        for time, code, value in changes(file):
            if code is None:
                for engine, (start, _) in windows.items():
                    if opening[engine] is None and time > start:
                        opening[engine] = dict(values)
                continue
            if code not in signals:
                fail(f"dump changes undeclared code {code}")
            width = signals[code][1]
            if code in values:
                count = bit_toggles(values[code], value, width)
                whole_toggles += count
                for engine, (start, _) in windows.items():
                    if start < time <= start + length:
                        toggles[engine][code] += count
                        inside[engine].setdefault(code, []).append((time - start, value))
            values[code] = value
    for engine in ENGINES:
        if opening[engine] is None or len(opening[engine]) != len(signals):
            fail(f"dump lacks values of some signals at the window of engine {engine}")

    # Each signal follows the window in which it toggles more, engine 0's on a tie
    taken = dict.fromkeys(ENGINES, 0)
    events = {}
    initial = []
    composed_toggles = 0
    for code, (_, width) in signals.items():
        engine = max(ENGINES, key=lambda e: toggles[e][code])
        if toggles[engine][code] > min(toggles[e][code] for e in ENGINES):
            taken[engine] += 1
        composed_toggles += toggles[engine][code]
        initial.append(line_of(code, opening[engine][code], width))
        for offset, value in inside[engine].get(code, []):
            events.setdefault(offset, []).append(line_of(code, value, width))

    with open(arguments.out, "w") as file:
        file.writelines(header)
        file.write("#0\n$dumpvars\n")
        file.write("\n".join(initial) + "\n$end\n")
        for offset in sorted(events):
            file.write(f"#{offset}\n")
            file.write("\n".join(events[offset]) + "\n")
        if not events or max(events) < length:
            file.write(f"#{length}\n")

    span = last - first
    lines = []
    for engine in ENGINES:
        start, end = windows[engine]
        lines.append(f"pass 2 of engine {engine}: {start / 1000:.1f} to {end / 1000:.1f} ns, "
                     f"window {start / 1000:.1f} to {(start + length) / 1000:.1f} ns, "
                     f"{taken[engine]} signals toggle more in it")
    lines.append(f"bit toggles per ns: {whole_toggles * 1000 / span:.1f} over the whole dump "
                 f"({first / 1000:.1f} to {last / 1000:.1f} ns), "
                 f"{composed_toggles * 1000 / length:.1f} composed")
    with open(arguments.summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    compose(parser.parse_args())


main()
