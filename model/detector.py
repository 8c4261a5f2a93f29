#!/usr/bin/env python3
# ============================================================================
# detector.py  Bit-exact reference model of the detector
# ============================================================================

import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "common" / "ftnd_pkg.sv"
CASES = ROOT / "tests" / "cases"


def read_cancel_pairs(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+CANCEL_PAIRS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"CANCEL_PAIRS not found in {path}")
    pairs = int(match.group(1))
    if not 6 <= pairs <= 12:
        raise ValueError(f"CANCEL_PAIRS = {pairs} is outside 6 .. 12")
    return pairs


CANCEL_PAIRS = read_cancel_pairs()

# Sizes
WINDOW = 160
OVERLAP = 16
RETIRED = 128
STATES = 8
TAPS = 15
PARTITIONS = 8
ENGINES = 2
BEAT_SAMPLES = 4
WINDOW_BEATS = WINDOW // BEAT_SAMPLES
WINDOW_WORDS = RETIRED // 4
STORED_MAX = 255
METRIC_BITS = 13
LLR1_LIMIT = 15
LLR2_LIMIT = 31
SOFT_TABLE = (0, 4, 7, 10, 11, 13, 14, 14, 14, 15, 15, 15, 15, 15, 15, 15)


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def larger(a, b, bits):
    # Modulo compare of the ACS arrays: a >= b when (a - b) mod 2^bits < 2^(bits-1)
    if bits is None:
        return a if a >= b else b
    return a if wrap(a - b, bits) >= 0 else b


def largest(values, bits):
    best = values[0]
    for value in values[1:]:
        best = larger(value, best, bits)
    return best


# ----------------------------------------------------------------------------
# Trellis
# ----------------------------------------------------------------------------

def symbol(bit):
    return 1 - 2 * bit


def interference(taps):
    values = []
    for state in range(STATES):
        d1 = (state >> 2) & 1
        d2 = (state >> 1) & 1
        d3 = state & 1
        values.append(taps[0] * symbol(d1) + taps[1] * symbol(d2) + taps[2] * symbol(d3))
    return values


def next_state(state, bit):
    return 4 * bit + (state >> 1)


def branch(sample, level, bit):
    return symbol(bit) * (sample - level)


def forward(samples, levels, storage="saturated", bits=None):
    metrics = [0] * STATES
    stored = []
    for n in range(WINDOW):
        best = largest(metrics, bits)
        row = []
        for state in range(STATES):
            distance = best - metrics[state]
            if bits is not None:
                distance = wrap(distance, bits)
            if storage == "saturated":
                distance = min(STORED_MAX, distance)
            row.append(distance)
        stored.append(row)

        updated = []
        for target in range(STATES):
            bit = target >> 2
            low = 2 * (target & 3)
            candidates = [metrics[s] + branch(samples[n], levels[s], bit) for s in (low, low + 1)]
            value = larger(candidates[0], candidates[1], bits)
            updated.append(wrap(value, bits) if bits is not None else value)
        metrics = updated
    return stored


def backward(samples, levels, stored, bits=None):
    metrics = [0] * STATES
    llrs = [0] * WINDOW
    for n in reversed(range(WINDOW)):
        if bits is not None:
            relative = [wrap(m - metrics[0], bits) for m in metrics]
        else:
            relative = metrics

        best = [None, None]
        for state in range(STATES):
            for bit in (0, 1):
                value = -stored[n][state] + branch(samples[n], levels[state], bit) \
                    + relative[next_state(state, bit)]
                if best[bit] is None or value > best[bit]:
                    best[bit] = value
        llrs[n] = best[0] - best[1]
        if bits is not None and not -(1 << bits) <= llrs[n] < (1 << bits):
            raise OverflowError(f"LLR {llrs[n]} exceeds {bits + 1} bits at step {n}")

        updated = []
        for state in range(STATES):
            candidates = [metrics[next_state(state, bit)] + branch(samples[n], levels[state], bit)
                          for bit in (0, 1)]
            value = larger(candidates[0], candidates[1], bits)
            updated.append(wrap(value, bits) if bits is not None else value)
        metrics = updated
    return llrs


# ----------------------------------------------------------------------------
# Soft mapper and canceller
# ----------------------------------------------------------------------------

def quantize(llr, limit):
    return clamp(llr >> 3, -limit, limit)


def soft(q):
    magnitude = SOFT_TABLE[abs(q)]
    return magnitude if q >= 0 else -magnitude


def cancel(samples, softs, taps, pairs=CANCEL_PAIRS):
    cancelled = []
    for n in range(WINDOW):
        total = 0
        for m in range(4, 4 + pairs):
            before = softs[n - m] if n - m >= 0 else 0
            after = softs[n + m] if n + m < WINDOW else 0
            total += taps[m - 1] * (before + after)
        cancelled.append(clamp(samples[n] - ((total + 8) >> 4), -256, 255))
    return cancelled


# ----------------------------------------------------------------------------
# One window, both passes
# ----------------------------------------------------------------------------

@dataclass
class WindowTrace:
    taps: list
    samples: list
    forward1: list = field(default_factory=list)
    llr1: list = field(default_factory=list)
    q1: list = field(default_factory=list)
    softs: list = field(default_factory=list)
    cancelled: list = field(default_factory=list)
    forward2: list = field(default_factory=list)
    llr2: list = field(default_factory=list)
    q2: list = field(default_factory=list)


def process_window(samples, taps, pairs=CANCEL_PAIRS, storage="saturated", bits=None):
    if len(samples) != WINDOW or len(taps) != TAPS:
        raise ValueError("a window needs 160 samples and 15 taps")
    trace = WindowTrace(taps=list(taps), samples=list(samples))
    levels = interference(taps)

    # Pass 1
    trace.forward1 = forward(samples, levels, storage, bits)
    trace.llr1 = backward(samples, levels, trace.forward1, bits)
    trace.q1 = [quantize(llr, LLR1_LIMIT) for llr in trace.llr1]

    # Pass 2
    trace.softs = [soft(q) for q in trace.q1]
    trace.cancelled = cancel(samples, trace.softs, taps, pairs)
    trace.forward2 = forward(trace.cancelled, levels, storage, bits)
    trace.llr2 = backward(trace.cancelled, levels, trace.forward2, bits)
    trace.q2 = [quantize(llr, LLR2_LIMIT) for llr in trace.llr2[OVERLAP:OVERLAP + RETIRED]]
    return trace


# ----------------------------------------------------------------------------
# Stream, windows and tap sets
# ----------------------------------------------------------------------------

def window_samples(stream, k):
    first = RETIRED * k - OVERLAP
    samples = []
    for index in range(first, first + WINDOW):
        if index < 0:
            samples.append(0)
        elif index < len(stream):
            samples.append(stream[index])
        else:
            raise IndexError(f"window {k} needs stream sample {index}")
    return samples


def complete_windows(stream):
    return max(0, (len(stream) - (WINDOW - OVERLAP)) // RETIRED + 1)


def taps_of_window(k, commits):
    # Each commit is a pair of first window and taps, set A from window 0
    chosen = None
    for first, taps in sorted(commits, key=lambda item: item[0]):
        if first <= k:
            chosen = taps
    if chosen is None:
        raise ValueError(f"no tap set for window {k}")
    return chosen


def marked(k, commits):
    return any(first <= k < first + PARTITIONS * ENGINES for first, _ in commits)


def run_stream(stream, commits, windows=None, pairs=CANCEL_PAIRS):
    if windows is None:
        windows = complete_windows(stream)
    return [process_window(window_samples(stream, k), taps_of_window(k, commits), pairs)
            for k in range(windows)]


def partition_of(k):
    return k % PARTITIONS


def engine_of(k):
    return (k // PARTITIONS) % ENGINES


# ----------------------------------------------------------------------------
# Packing of beats and memory words
# ----------------------------------------------------------------------------

def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def unpack(word, width, count):
    return [signed(word >> (width * i), width) for i in range(count)]


def beats(samples):
    return [pack(samples[i:i + BEAT_SAMPLES], 8) for i in range(0, len(samples), BEAT_SAMPLES)]


def output_words(q2):
    return [pack(q2[i:i + 4], 6) for i in range(0, RETIRED, 4)]


def forward_words(stored):
    return [pack(row, 8) for row in stored]


def llr1_words(q1):
    return [pack(q1[i:i + 5], 5) for i in range(0, WINDOW, 5)]


# ----------------------------------------------------------------------------
# Hex files of tests/cases
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def stream_from_beats(words):
    stream = []
    for word in words:
        stream.extend(unpack(word, 8, BEAT_SAMPLES))
    return stream


def load_case(name, directory=CASES):
    directory = Path(directory)
    info = read_hex(directory / f"{name}_info.hex")
    stream = stream_from_beats(read_hex(directory / f"{name}_stream.hex"))
    commits = [(0, [signed(v, 8) for v in read_hex(directory / f"{name}_taps_a.hex")])]
    if info[4] != 0xFFFFFFFF:
        commits.append((info[4], [signed(v, 8) for v in read_hex(directory / f"{name}_taps_b.hex")]))
    return info, stream, commits


# ----------------------------------------------------------------------------
# Window dump
# ----------------------------------------------------------------------------

def print_rows(label, values, per_line, digits):
    print(f"{label}:")
    for i in range(0, len(values), per_line):
        text = " ".join(f"{v:{digits}}" for v in values[i:i + per_line])
        print(f"  {i:3d}: {text}")


def dump(name, k):
    info, stream, commits = load_case(name)
    if info[0] != CANCEL_PAIRS:
        print(f"note: vectors made with CANCEL_PAIRS = {info[0]}, model uses {CANCEL_PAIRS}")
    taps = taps_of_window(k, commits)
    trace = process_window(window_samples(stream, k), taps)
    print(f"case {name} window {k}: partition {partition_of(k)} engine {engine_of(k)}"
          f" marked {int(marked(k, commits))} CANCEL_PAIRS {CANCEL_PAIRS}")
    print("taps g(1..15):", " ".join(str(t) for t in taps))
    print("I(s):", " ".join(str(v) for v in interference(taps)))
    print_rows("y", trace.samples, 16, 4)
    print_rows("pass-1 fwd_ram words", [f"{w:016x}" for w in forward_words(trace.forward1)], 4, 16)
    print_rows("Q1", trace.q1, 16, 4)
    print_rows("llr1_ram words", [f"{w:07x}" for w in llr1_words(trace.q1)], 8, 7)
    print_rows("S", trace.softs, 16, 4)
    print_rows("c", trace.cancelled, 16, 4)
    print_rows("pass-2 fwd_ram words", [f"{w:016x}" for w in forward_words(trace.forward2)], 4, 16)
    print_rows("Q2 (positions 16..143)", trace.q2, 16, 4)
    print_rows("output words", [f"{w:06x}" for w in output_words(trace.q2)], 8, 6)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: detector.py CASE WINDOW")
    dump(sys.argv[1], int(sys.argv[2]))
