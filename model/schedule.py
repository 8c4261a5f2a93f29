#!/usr/bin/env python3
# ============================================================================
# schedule.py  Cycle model of the partition and cluster schedule
# ============================================================================

import argparse
import re
from collections import defaultdict, deque
from dataclasses import dataclass, fields, replace

import detector as model


def read_package(path=model.PACKAGE):
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", path.read_text()):
        values[name] = int(value)
    for name in ("CANCEL_PAIRS", "SMP_FIFO_BEATS", "LLR_CREDITS"):
        if name not in values:
            raise ValueError(f"{name} not found in {path}")
    return values


PACKAGE = read_package()

WINDOW = model.WINDOW
STEPS = WINDOW
SMP_WORDS = 54
LLR1_WORDS = 32
OUT_WORDS = 32
HALF = 32
BEATS = model.WINDOW_BEATS
STRIDE = model.RETIRED // model.BEAT_SAMPLES
LEAD_BEATS = model.OVERLAP // model.BEAT_SAMPLES


@dataclass(frozen=True)
class Timing:
    # Idle cycles between the last step of one phase and the first of the next. The three
    # short turnarounds share one budget of 8 cycles, which keeps an engine at 727 cycles.
    p1f_to_p1b: int = 3
    p1b_to_p2f: int = 24
    p2f_to_p2b: int = 3
    p2b_to_load: int = 2

    # Pipeline depths inside an engine
    llr_latency: int = 3
    cancel_latency: int = 6

    # Sample broadcast to the farthest partition, round trip 14 cycles
    bus_latency: int = 7
    credit_latency: int = 7
    fifo_beats: int = PACKAGE["SMP_FIFO_BEATS"]

    # LLR return from the farthest partition, round trip 11 cycles
    llr_latency_out: int = 6
    llr_credit_latency: int = 5
    llr_credits: int = PACKAGE["LLR_CREDITS"]

    pairs: int = PACKAGE["CANCEL_PAIRS"]


class ScheduleError(AssertionError):
    pass


# ----------------------------------------------------------------------------
# Single-port resources
# ----------------------------------------------------------------------------

class Port:
    def __init__(self, name):
        self.name = name
        self.cycle = None
        self.user = None

    def free(self, cycle):
        return self.cycle != cycle

    def claim(self, cycle, user):
        if self.cycle == cycle:
            raise ScheduleError(f"{self.name}: {self.user} and {user} in cycle {cycle}")
        self.cycle = cycle
        self.user = user


class Memory(Port):
    # Words hold tags, and a word must be read by its last reader before it is written again
    def __init__(self, name):
        super().__init__(name)
        self.tags = {}
        self.pending = set()

    def write(self, cycle, user, address, tag):
        self.claim(cycle, user)
        if address in self.pending:
            raise ScheduleError(f"{self.name}: {user} overwrites unread {self.tags[address]}"
                                f" at word {address} in cycle {cycle}")
        self.tags[address] = tag
        self.pending.add(address)

    def read(self, cycle, user, address, expected, last=False):
        self.claim(cycle, user)
        found = self.tags.get(address)
        if found != expected:
            raise ScheduleError(f"{self.name}: {user} reads {found} instead of {expected}"
                                f" at word {address} in cycle {cycle}")
        if last:
            self.pending.discard(address)

    def holds(self, address, tag):
        return self.tags.get(address) == tag


def top_of_word(n):
    return min(3 * (n // 3) + 2, WINDOW - 1)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self, partition, index):
        self.index = index
        self.name = f"{partition.name}.engine{index}"
        self.smp = Memory(f"{partition.name}.smp_ram{index}")
        self.fwd = Memory(f"{partition.name}.fwd_ram{index}")
        self.phase = "free"
        self.free_at = 0
        self.window = None
        self.step = 0
        self.read_next = 0
        self.read_cycle = {}
        self.prefetch = None
        self.p2b_earliest = None
        self.record = None
        self.history = []


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

class Partition:
    def __init__(self, index, timing, send_credit, send_word):
        self.index = index
        self.name = f"u_part{index}"
        self.timing = timing
        self.send_credit = send_credit
        self.send_word = send_word

        self.engines = [Engine(self, 0), Engine(self, 1)]
        self.llr1 = Memory(f"{self.name}.llr1_ram")
        self.out = Memory(f"{self.name}.out_ram")
        self.canceller = Port(f"{self.name}.canceller")
        self.canceller_busy = []

        self.fifo = deque()
        self.windows = deque()
        self.window_count = 0
        self.load = None

        self.readout = deque()
        self.readout_word = 0
        self.unread = [None, None]
        self.credits = timing.llr_credits

        self.fixed = defaultdict(list)
        self.ends = defaultdict(list)

        self.stats = defaultdict(int)

    # Ingress
    def push_beat(self, cycle, window, index):
        if len(self.fifo) >= self.timing.fifo_beats:
            raise ScheduleError(f"{self.name}: FIFO overflow in cycle {cycle}")
        if index == 0:
            engine = self.window_count % 2
            self.windows.append((window, engine))
            self.readout.append((window, engine))
            self.window_count += 1
        self.fifo.append([window, model.BEAT_SAMPLES])

    def take_samples(self, cycle, window, count):
        available = sum(entry[1] for entry in self.fifo if entry[0] == window)
        if available < count:
            return False
        while count:
            entry = self.fifo[0]
            used = min(count, entry[1])
            entry[1] -= used
            count -= used
            if entry[1] == 0:
                self.fifo.popleft()
                self.send_credit(cycle)
        return True

    # Fixed accesses of a phase
    def plan(self, cycle, action):
        self.fixed[cycle].append(action)

    def plan_p1b(self, engine, start):
        k = engine.window
        e = engine.index
        user = f"{engine.name} P1B"
        for i in range(STEPS):
            n = STEPS - 1 - i
            t = start + i
            self.plan(t - 1, ("read", engine.fwd, user, n, (k, 1, n), True))
            if n == top_of_word(n):
                self.plan(t - 1, ("read", engine.smp, user, n // 3, (k, "y", n // 3), False))
            if n % 5 == 0:
                word = n // 5
                self.plan(t + self.timing.llr_latency,
                          ("write", self.llr1, user, HALF * e + word, (k, 1, word)))
        self.ends[start + STEPS - 1].append((engine, "p1b"))

    def plan_p2f(self, engine, start):
        k = engine.window
        user = f"{engine.name} P2F"
        lead = self.timing.cancel_latency
        for n in range(STEPS):
            t = start + n
            self.plan(t - lead, ("claim", self.canceller, user))
            self.plan(t, ("write", engine.fwd, user, n, (k, 2, n)))
            if n % 3 == 0:
                self.plan(t - lead - 1, ("read", engine.smp, user, n // 3, (k, "y", n // 3), True))
            if n == top_of_word(n):
                self.plan(t - lead + 1, ("write", engine.smp, user, n // 3, (k, "c", n // 3)))
        # The prefetch register takes word w once word w-1 is in use
        deadlines = []
        eligible = []
        for word in range(LLR1_WORDS):
            first = max(0, 5 * word - 3 - self.timing.pairs)
            deadlines.append(start + first - lead - 1)
            if word and deadlines[word] > deadlines[word - 1]:
                eligible.append(deadlines[word - 1] + 1)
            else:
                eligible.append(start - self.timing.p1b_to_p2f)
        engine.prefetch = {"word": 0, "deadlines": deadlines, "eligible": eligible}
        self.ends[start + STEPS - 1].append((engine, "p2f"))

    def plan_p2b(self, engine, start):
        k = engine.window
        e = engine.index
        user = f"{engine.name} P2B"
        for i in range(STEPS):
            n = STEPS - 1 - i
            t = start + i
            self.plan(t - 1, ("read", engine.fwd, user, n, (k, 2, n), True))
            if n == top_of_word(n):
                self.plan(t - 1, ("read", engine.smp, user, n // 3, (k, "c", n // 3), True))
            if model.OVERLAP <= n < model.OVERLAP + model.RETIRED and (n - model.OVERLAP) % 4 == 0:
                word = (n - model.OVERLAP) // 4
                self.plan(t + self.timing.llr_latency,
                          ("write", self.out, user, HALF * e + word, (k, word)))
        self.ends[start + STEPS - 1].append((engine, "p2b"))

    def reserve_canceller(self, earliest):
        lead = self.timing.cancel_latency
        start = earliest
        while True:
            first = start - lead
            last = start + STEPS - 1 - lead
            clash = [busy for busy in self.canceller_busy if busy[0] <= last and first <= busy[1]]
            if not clash:
                break
            start = max(busy[1] for busy in clash) + 1 + lead
        self.canceller_busy = [busy for busy in self.canceller_busy if busy[1] >= earliest - STEPS]
        self.canceller_busy.append((start - lead, start + STEPS - 1 - lead))
        if start != earliest:
            self.stats["P2F waits for the canceller"] += 1
        return start

    # One clock cycle
    def tick(self, cycle):
        timing = self.timing

        # Control decisions for this cycle
        for engine in self.engines:
            if engine.phase == "wait_p2b" and cycle + 1 >= engine.p2b_earliest:
                if self.unread[engine.index] is None:
                    engine.phase = "p2b"
                    self.unread[engine.index] = engine.window
                    engine.record["p2b"] = cycle + 1
                    self.plan_p2b(engine, cycle + 1)
                else:
                    self.stats["cycles P2B waits for read-out"] += 1
        if self.load is None and self.windows:
            window, index = self.windows[0]
            engine = self.engines[index]
            if engine.phase == "free" and cycle >= engine.free_at and \
                    self.fifo and self.fifo[0][0] == window:
                self.windows.popleft()
                engine.window = window
                engine.phase = "p1f"
                engine.step = 0
                engine.read_next = 0
                engine.read_cycle = {}
                engine.record = {"window": window, "load": cycle}
                self.load = {"engine": engine, "word": 0}

        # Fixed accesses, writes ahead of reads
        actions = self.fixed.pop(cycle, [])
        for action in actions:
            if action[0] == "write":
                _, memory, user, address, tag = action
                memory.write(cycle, user, address, tag)
            elif action[0] == "claim":
                action[1].claim(cycle, action[2])
        for action in actions:
            if action[0] == "read":
                _, memory, user, address, expected, last = action
                memory.read(cycle, user, address, expected, last)

        # Window load, priority on the sample RAM port
        if self.load is not None:
            engine = self.load["engine"]
            word = self.load["word"]
            count = min(3, WINDOW - 3 * word)
            if self.take_samples(cycle, engine.window, count):
                engine.smp.write(cycle, f"{engine.name} load", word, (engine.window, "y", word))
                self.load["word"] += 1
                if self.load["word"] == SMP_WORDS:
                    engine.record["load_end"] = cycle
                    self.load = None

        # Pass-1 forward sample reads
        for engine in self.engines:
            if engine.phase != "p1f" or engine.read_next >= SMP_WORDS:
                continue
            word = engine.read_next
            if word > engine.step // 3 + 1:
                continue
            if not engine.smp.holds(word, (engine.window, "y", word)) or not engine.smp.free(cycle):
                continue
            engine.smp.read(cycle, f"{engine.name} P1F", word, (engine.window, "y", word))
            engine.read_cycle[word] = cycle
            engine.read_next += 1

        # Pass-2 forward prefetch of pass-1 LLRs
        for engine in self.engines:
            prefetch = engine.prefetch
            if prefetch is None:
                continue
            word = prefetch["word"]
            deadline = prefetch["deadlines"][word]
            eligible = prefetch["eligible"][word]
            address = HALF * engine.index + word
            tag = (engine.window, 1, word)
            if cycle >= eligible and self.llr1.holds(address, tag):
                if self.llr1.free(cycle):
                    self.llr1.read(cycle, f"{engine.name} P2F", address, tag, True)
                    prefetch["word"] += 1
                    if prefetch["word"] == LLR1_WORDS:
                        engine.prefetch = None
                    continue
                self.stats["llr1_ram reads deferred"] += 1
            if cycle >= deadline:
                raise ScheduleError(f"{engine.name} P2F: llr1_ram word {word} missed its"
                                    f" deadline in cycle {cycle}")

        # Output read-out
        if self.readout and self.credits > 0:
            window, index = self.readout[0]
            word = self.readout_word
            address = HALF * index + word
            if self.out.holds(address, (window, word)):
                if self.out.free(cycle):
                    self.out.read(cycle, f"{self.name} read-out", address, (window, word), True)
                    self.credits -= 1
                    self.send_word(cycle, window, word)
                    self.readout_word += 1
                    if self.readout_word == OUT_WORDS:
                        self.readout.popleft()
                        self.readout_word = 0
                        if self.unread[index] == window:
                            self.unread[index] = None
                else:
                    self.stats["out_ram reads deferred"] += 1

        # Recursion steps and phase ends
        for engine in self.engines:
            if engine.phase == "p1f":
                n = engine.step
                done = engine.read_cycle.get(n // 3)
                if done is not None and done < cycle:
                    engine.fwd.write(cycle, f"{engine.name} P1F", n, (engine.window, 1, n))
                    if n == 0:
                        engine.record["p1f"] = cycle
                    engine.step += 1
                    if engine.step == STEPS:
                        engine.phase = "p1b"
                        start = cycle + timing.p1f_to_p1b + 1
                        engine.record["p1b"] = start
                        self.plan_p1b(engine, start)

        for engine, phase in self.ends.pop(cycle, []):
            if phase == "p1b":
                engine.phase = "p2f"
                start = self.reserve_canceller(cycle + timing.p1b_to_p2f + 1)
                engine.record["p2f"] = start
                self.plan_p2f(engine, start)
            elif phase == "p2f":
                engine.phase = "wait_p2b"
                engine.p2b_earliest = cycle + timing.p2f_to_p2b + 1
            elif phase == "p2b":
                engine.phase = "free"
                engine.free_at = cycle + timing.p2b_to_load + 1
                engine.record["end"] = cycle
                engine.history.append(engine.record)

    def return_credit(self):
        self.credits += 1
        if self.credits > self.timing.llr_credits:
            raise ScheduleError(f"{self.name}: more LLR credits than {self.timing.llr_credits}")


# ----------------------------------------------------------------------------
# Cluster: distributor, eight partitions, collector
# ----------------------------------------------------------------------------

def windows_of_beat(beat):
    # Beat -4 is the first of the distributor's zero beats
    k = (beat + LEAD_BEATS) // STRIDE
    index = beat + LEAD_BEATS - STRIDE * k
    owners = [(k, index)]
    if k > 0 and index < BEATS - STRIDE:
        owners.insert(0, (k - 1, index + STRIDE))
    return owners


class Cluster:
    def __init__(self, timing=Timing(), in_valid=None, out_ready=None, stream_beats=None):
        self.timing = timing
        self.in_valid = in_valid or (lambda cycle: True)
        self.out_ready = out_ready or (lambda cycle: True)
        self.stream_beats = stream_beats
        self.arrivals = defaultdict(list)

        self.partitions = []
        for p in range(model.PARTITIONS):
            self.partitions.append(Partition(p, timing, self.credit_sender(p), self.word_sender(p)))

        self.next_beat = -LEAD_BEATS
        self.credits = [timing.fifo_beats] * model.PARTITIONS
        self.accepted = {}

        self.buffers = [deque() for _ in range(model.PARTITIONS)]
        self.window = 0
        self.word = 0
        self.retired = {}
        self.cycle = 0

    def credit_sender(self, p):
        def send(cycle):
            self.arrivals[cycle + self.timing.credit_latency].append(("credit", p))
        return send

    def word_sender(self, p):
        def send(cycle, window, word):
            self.arrivals[cycle + self.timing.llr_latency_out].append(("word", p, window, word))
        return send

    def step(self):
        cycle = self.cycle

        # Arrivals
        for item in self.arrivals.pop(cycle, []):
            if item[0] == "beat":
                self.partitions[item[1]].push_beat(cycle, item[2], item[3])
            elif item[0] == "credit":
                self.credits[item[1]] += 1
            elif item[0] == "word":
                buffer = self.buffers[item[1]]
                if len(buffer) >= self.timing.llr_credits:
                    raise ScheduleError(f"collector buffer {item[1]} overflow in cycle {cycle}")
                buffer.append((item[2], item[3]))
            elif item[0] == "llr_credit":
                self.partitions[item[1]].return_credit()

        # Partitions
        for partition in self.partitions:
            partition.tick(cycle)

        # Collector, in symbol order
        buffer = self.buffers[self.window % model.PARTITIONS]
        if self.out_ready(cycle) and buffer:
            window, word = buffer.popleft()
            if (window, word) != (self.window, self.word):
                raise ScheduleError(f"collector got window {window} word {word}, expected"
                                    f" {self.window} {self.word} in cycle {cycle}")
            self.arrivals[cycle + self.timing.llr_credit_latency].append(
                ("llr_credit", self.window % model.PARTITIONS))
            self.word += 1
            if self.word == OUT_WORDS:
                self.retired[self.window] = cycle
                self.window += 1
                self.word = 0

        # Distributor
        beat = self.next_beat
        available = beat < 0 or ((self.stream_beats is None or beat < self.stream_beats)
                                 and self.in_valid(cycle))
        if available:
            owners = windows_of_beat(beat)
            parts = [k % model.PARTITIONS for k, _ in owners]
            if all(self.credits[p] > 0 for p in parts):
                for (k, index), p in zip(owners, parts):
                    self.credits[p] -= 1
                    self.arrivals[cycle + self.timing.bus_latency].append(("beat", p, k, index))
                self.accepted[beat] = cycle
                self.next_beat += 1

        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self

    # Figures
    def partition_period(self, p, skip):
        # Two windows of one partition hold 256 symbols, one from each engine
        ends = [self.retired[k] for k in sorted(self.retired) if k % model.PARTITIONS == p]
        ends = ends[skip:]
        pairs = (len(ends) - 1) // 2
        if pairs < 2:
            raise ScheduleError(f"u_part{p}: too few retired windows for a figure")
        return (ends[2 * pairs] - ends[0]) / pairs

    def samples_per_cycle(self, skip_windows):
        # Whole rounds of sixteen windows, from the first beat of one window to that of another
        round_windows = model.PARTITIONS * 2
        first = skip_windows
        last = first
        while STRIDE * (last + round_windows) - LEAD_BEATS in self.accepted:
            last += round_windows
        if last == first:
            raise ScheduleError("too few accepted beats for a figure")
        cycles = self.accepted[STRIDE * last - LEAD_BEATS] - self.accepted[STRIDE * first - LEAD_BEATS]
        return model.RETIRED * (last - first) / cycles

    def load_lags(self, skip):
        lags = []
        for partition in self.partitions:
            for engine in partition.engines:
                for record in engine.history[skip:]:
                    lags.append(record["p1f"] - record["load"])
        return lags

    def engine_periods(self, skip):
        periods = []
        for partition in self.partitions:
            for engine in partition.engines:
                loads = [record["load"] for record in engine.history[skip:]]
                periods.extend(b - a for a, b in zip(loads, loads[1:]))
        return periods

    def stats(self):
        total = defaultdict(int)
        for partition in self.partitions:
            for key, value in partition.stats.items():
                total[key] += value
        return dict(total)


# ----------------------------------------------------------------------------
# Partition alone, fed window by window
# ----------------------------------------------------------------------------

class PartitionBench:
    # Window i of the partition arrives from cycle starts[i] at one beat per cycle
    def __init__(self, starts, timing=Timing(), credit_return=None):
        self.timing = timing
        self.starts = starts
        self.credit_return = credit_return or (lambda cycle: True)
        self.arrivals = defaultdict(list)
        self.partition = Partition(0, timing, self.on_credit, self.on_word)
        self.credits = timing.fifo_beats
        self.window = 0
        self.beat = 0
        self.held = deque()
        self.words = []
        self.cycle = 0

    def on_credit(self, cycle):
        self.arrivals[cycle + self.timing.credit_latency].append(("credit",))

    def on_word(self, cycle, window, word):
        self.words.append((cycle, window, word))
        self.held.append(cycle)

    def step(self):
        cycle = self.cycle
        for item in self.arrivals.pop(cycle, []):
            if item[0] == "credit":
                self.credits += 1
            elif item[0] == "beat":
                self.partition.push_beat(cycle, item[1], item[2])
            elif item[0] == "llr_credit":
                self.partition.return_credit()

        self.partition.tick(cycle)

        while self.held and self.credit_return(cycle):
            self.held.popleft()
            self.arrivals[cycle + self.timing.llr_credit_latency].append(("llr_credit",))
            break

        if self.window < len(self.starts) and cycle >= self.starts[self.window] and self.credits:
            self.credits -= 1
            window = model.PARTITIONS * self.window
            self.arrivals[cycle + self.timing.bus_latency].append(("beat", window, self.beat))
            self.beat += 1
            if self.beat == BEATS:
                self.beat = 0
                self.window += 1
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self


# ----------------------------------------------------------------------------
# Sustained run
# ----------------------------------------------------------------------------

def sustained(timing=Timing(), cycles=24000, skip_windows=64):
    cluster = Cluster(timing).run(cycles)
    periods = [cluster.partition_period(p, skip_windows // model.PARTITIONS)
               for p in range(model.PARTITIONS)]
    rate = cluster.samples_per_cycle(skip_windows)
    return cluster, periods, rate


def main():
    parser = argparse.ArgumentParser(description="Run the schedule with the ingress held valid.")
    parser.add_argument("--cycles", type=int, default=24000)
    for item in fields(Timing):
        parser.add_argument("--" + item.name.replace("_", "-"), type=int, default=None)
    arguments = parser.parse_args()

    changes = {}
    for item in fields(Timing):
        value = getattr(arguments, item.name)
        if value is not None:
            changes[item.name] = value
    timing = replace(Timing(), **changes)

    cluster, periods, rate = sustained(timing, arguments.cycles)
    skip = 4
    lags = cluster.load_lags(skip)
    engine = cluster.engine_periods(skip)

    print("timing:", ", ".join(f"{item.name} {getattr(timing, item.name)}" for item in fields(Timing)))
    print(f"sample credit round trip {timing.bus_latency + timing.credit_latency} cycles,"
          f" LLR credit round trip {timing.llr_latency_out + timing.llr_credit_latency} cycles")
    print(f"windows retired {len(cluster.retired)} in {cluster.cycle} cycles")
    for p, period in enumerate(periods):
        print(f"u_part{p}  cycles per 256 retired symbols  {period:7.1f}")
    print(f"engine period (load to load)   min {min(engine)}  max {max(engine)}")
    print(f"P1F lag behind the load        min {min(lags)}  max {max(lags)}")
    print(f"cluster samples per cycle      {rate:.3f}")
    for key, value in sorted(cluster.stats().items()):
        print(f"{key:30s} {value}")


if __name__ == "__main__":
    main()
