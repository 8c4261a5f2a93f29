#!/usr/bin/env python3
# ============================================================================
# schedule.py  Cycle model of the partition and cluster schedule
# ============================================================================

import argparse
import re
from collections import defaultdict, deque
from dataclasses import dataclass, fields, replace
from types import SimpleNamespace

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

# ----------------------------------------------------------------------------
# Sizes and latencies of the RTL
# ----------------------------------------------------------------------------

WINDOW        = model.WINDOW
SMP_WORDS     = 54
HALF          = 32
LLR1_WORDS    = 32
LLR1_LANES    = 5
OUT_WORDS     = model.WINDOW_WORDS
OUT_LANES     = 4
OUT_FIRST     = model.OVERLAP
OUT_LAST      = model.OVERLAP + model.RETIRED - 1
BEATS         = model.WINDOW_BEATS
STRIDE        = model.RETIRED // model.BEAT_SAMPLES
LEAD_BEATS    = model.OVERLAP // model.BEAT_SAMPLES
READER_WORDS  = 3
STAGED_WORDS  = 2

# Cycles from a request or a sample issue to its result
READ_LATENCY   = 3
ACS_DELAY      = 2
STORE_DELAY    = 4
LLR_DELAY      = 7
CANCEL_DELAY   = 5
EGRESS_DELAY   = 4
PORT_DELAY     = 1

# Spine registers of column q, which holds u_part(2q) and u_part(2q+1)
SAMPLE_REGISTERS        = (2, 3, 4, 5)
SAMPLE_CREDIT_REGISTERS = (2, 3, 4, 5)
LLR_REGISTERS           = (4, 3, 2, 1)
LLR_CREDIT_REGISTERS    = (5, 4, 3, 2)

P1F, P1B, P2F, P2B = "P1F", "P1B", "P2F", "P2B"
IDLE, WAIT_CANCEL, WAIT_OUTPUT = "idle", "wait for canceller", "wait for out_ram"
BACKWARD = (P1B, P2B)


@dataclass(frozen=True)
class Sizes:
    fifo_beats: int = PACKAGE["SMP_FIFO_BEATS"]
    llr_credits: int = PACKAGE["LLR_CREDITS"]
    pairs: int = PACKAGE["CANCEL_PAIRS"]


def column(partition):
    return partition // 2


def sample_round_trip(partition):
    # Out to the port, port register, FIFO entry, credit flop, back to the counter
    q = column(partition)
    return SAMPLE_REGISTERS[q] + PORT_DELAY + 1 + 1 + SAMPLE_CREDIT_REGISTERS[q] + 1


def llr_round_trip(partition):
    # Credit out to the port, port register, read-out, word back into the buffer
    q = column(partition)
    return LLR_CREDIT_REGISTERS[q] + PORT_DELAY + 1 + EGRESS_DELAY + LLR_REGISTERS[q] + 1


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

    def claim(self, cycle, user):
        if self.cycle == cycle:
            raise ScheduleError(f"{self.name}: {user} and {self.user} in cycle {cycle}")
        self.cycle = cycle
        self.user = user


class Memory(Port):
    # Words hold tags, and a word that has a reader to come may not be written again
    def __init__(self, name):
        super().__init__(name)
        self.tags = {}
        self.pending = set()

    def write(self, cycle, user, address, tag, read=True):
        self.claim(cycle, user)
        if address in self.pending:
            raise ScheduleError(f"{self.name}: {user} overwrites unread {self.tags[address]}"
                                f" at word {address} in cycle {cycle}")
        self.tags[address] = tag
        if read:
            self.pending.add(address)

    def read(self, cycle, user, address, expected, last=False):
        self.claim(cycle, user)
        found = self.tags.get(address)
        if found != expected:
            raise ScheduleError(f"{self.name}: {user} reads {found} instead of {expected}"
                                f" at word {address} in cycle {cycle}")
        if last:
            self.pending.discard(address)


# ----------------------------------------------------------------------------
# Sample reader of an engine
# ----------------------------------------------------------------------------

class Reader:
    def __init__(self):
        self.reading = False
        self.issuing = False
        self.backward = False
        self.word = 0
        self.final_word = 0
        self.position = 0
        self.final_position = 0
        self.lane = 0
        self.buffered = 0
        self.arrivals = deque()

    def start(self, phase):
        self.backward = phase in BACKWARD
        self.reading = True
        self.issuing = True
        self.word = SMP_WORDS - 1 if self.backward else 0
        self.position = WINDOW - 1 if self.backward else 0
        self.lane = 0
        self.final_position = {P1B: 0, P2B: OUT_FIRST}.get(phase, WINDOW - 1)
        self.final_word = self.final_position // 3

    def request(self, limit):
        fits = self.buffered + len(self.arrivals) < READER_WORDS
        return self.reading and fits and (limit is None or self.word < limit)

    def valid(self, enable):
        return self.issuing and enable and self.buffered > 0

    def last(self):
        return self.position == self.final_position

    def update(self, cycle, grant, take):
        pushed = 0
        while self.arrivals and self.arrivals[0] == cycle:
            self.arrivals.popleft()
            pushed += 1
        popped = 0
        if take:
            end_lane = 0 if self.backward else 2
            popped = int(self.last() or self.lane == end_lane)
            if self.last():
                self.issuing = False
            if self.backward:
                self.position -= 1
                self.lane = 2 if self.lane == 0 else self.lane - 1
            else:
                self.position += 1
                self.lane = 0 if self.lane == 2 else self.lane + 1
        self.buffered += pushed - popped
        if grant:
            self.arrivals.append(cycle + READ_LATENCY)
            if self.word == self.final_word:
                self.reading = False
            self.word += -1 if self.backward else 1


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self, partition, index):
        self.index = index
        self.name = f"{partition.name}.engine{index}"
        self.smp = Memory(f"{partition.name}.smp_ram{index}")
        self.fwd = Memory(f"{partition.name}.fwd_ram{index}")
        self.reader = Reader()

        # Scheduler state, phase register and phase start
        self.state = IDLE
        self.phase = P1F
        self.start_cycle = None
        self.start_phase = None
        self.forward_pending = False
        self.loaded_words = 0

        # Cancelled samples written back three to a word
        self.cancel_position = 0
        self.cancel_lane = 0
        self.cancel_address = 0
        self.cancel_write = False

        # Word packers, each with one word waiting for its port
        self.llr1_lane = 0
        self.llr1_word = LLR1_WORDS - 1
        self.llr1_write = None
        self.out_lane = 0
        self.out_word = OUT_WORDS - 1
        self.out_write = None

        self.window = None
        self.record = None
        self.history = []

    def issue_enable(self):
        return not (self.phase in BACKWARD and self.forward_pending)

    def sample_valid(self):
        return self.reader.valid(self.issue_enable())

    def read_request(self):
        limit = self.loaded_words if self.phase == P1F else None
        return self.reader.request(limit)

    def start(self):
        phase = self.start_phase
        self.phase = phase
        self.reader.start(phase)
        if phase not in BACKWARD:
            self.forward_pending = True
        if phase == P1B:
            self.llr1_lane = 0
            self.llr1_word = LLR1_WORDS - 1
        elif phase == P2F:
            self.cancel_position = 0
            self.cancel_lane = 0
            self.cancel_address = 0
        elif phase == P2B:
            self.out_lane = 0
            self.out_word = OUT_WORDS - 1
        self.start_cycle = None


# ----------------------------------------------------------------------------
# Canceller with its pass-1 LLR prefetch
# ----------------------------------------------------------------------------

class Canceller:
    def __init__(self, partition, pairs):
        self.port = Port(f"{partition.name}.canceller")
        self.center = pairs + 3
        self.fill_last = (pairs + 3) // LLR1_LANES
        self.stage_first = (pairs + 4) // LLR1_LANES
        self.stage_lane = (pairs + 4) % LLR1_LANES
        self.active = False
        self.owner = 0
        self.start_cycle = None
        self.start_owner = 0
        self.request_word = 0
        self.arrival_word = 0
        self.fill_done = False
        self.staged = 0
        self.staged_in_flight = 0
        self.arrivals = deque()
        self.lane = 0
        self.next_position = 0

    def read_request(self):
        if not self.active or self.request_word >= LLR1_WORDS:
            return False
        staging = self.request_word >= self.stage_first
        return not staging or self.staged + self.staged_in_flight < STAGED_WORDS

    def beyond(self):
        return self.next_position >= WINDOW

    def ready(self):
        return self.active and self.fill_done and (self.beyond() or self.staged > 0)

    def start(self):
        if self.active:
            raise ScheduleError(f"{self.port.name}: started while active")
        self.active = True
        self.owner = self.start_owner
        self.request_word = 0
        self.arrival_word = 0
        self.fill_done = False
        self.staged = 0
        self.lane = self.stage_lane
        self.next_position = self.center + 1
        self.start_cycle = None

    def update(self, cycle, grant, step):
        popped = step and not self.beyond() and self.lane == LLR1_LANES - 1
        pushed = False
        if self.arrivals and self.arrivals[0] == cycle:
            self.arrivals.popleft()
            pushed = self.arrival_word >= self.stage_first
            if self.arrival_word == self.fill_last:
                self.fill_done = True
            self.arrival_word += 1
        if grant:
            if self.request_word >= self.stage_first:
                self.staged_in_flight += 1
            self.arrivals.append(cycle + READ_LATENCY)
            self.request_word += 1
        if pushed:
            self.staged_in_flight -= 1
        self.staged += int(pushed) - int(popped)
        if step:
            if self.next_position == WINDOW - 1 + self.center + 1:
                self.active = False
            self.lane = 0 if self.lane == LLR1_LANES - 1 else self.lane + 1
            self.next_position += 1


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

class Partition:
    def __init__(self, index, sizes, send_credit, send_word):
        self.index = index
        self.name = f"u_part{index}"
        self.sizes = sizes
        self.send_credit = send_credit
        self.send_word = send_word

        self.engines = [Engine(self, 0), Engine(self, 1)]
        self.canceller = Canceller(self, sizes.pairs)
        self.cancel_busy = False
        self.last_owner = 1
        self.llr1 = Memory(f"{self.name}.llr1_ram")
        self.out = Memory(f"{self.name}.out_ram")

        # Ingress FIFO and window load
        self.fifo = deque()
        self.loading = False
        self.owner = 0
        self.beats = 0
        self.words = 0
        self.held = 0

        # Egress read-out
        self.full = [False, False]
        self.half = 0
        self.readout_word = 0
        self.credits = sizes.llr_credits
        self.readout = deque()

        self.arrivals = defaultdict(list)
        self.events = defaultdict(list)
        self.stats = defaultdict(int)

    # Port inputs, registered once inside the partition
    def receive_beat(self, cycle, window, index):
        self.arrivals[cycle + PORT_DELAY].append(("beat", window, index))

    def receive_credit(self, cycle):
        # Usable in the cycle after the port register
        self.arrivals[cycle + PORT_DELAY + 1].append(("credit",))

    def later(self, cycle, kind, engine, *payload):
        self.events[cycle].append((kind, engine) + payload)

    def tick(self, cycle):
        self.receive(cycle)
        events = self.events.pop(cycle, [])
        now = self.decide(cycle)
        self.access(cycle, now, events)
        self.update_engines(cycle, now, events)
        self.update_egress(now)
        self.update_scheduler(cycle, now)
        self.update_ingress(cycle, now)

    def receive(self, cycle):
        for item in self.arrivals.pop(cycle, []):
            if item[0] == "beat":
                if len(self.fifo) >= self.sizes.fifo_beats:
                    raise ScheduleError(f"{self.name}: beat at a full FIFO in cycle {cycle}")
                self.fifo.append((item[1], item[2], cycle + 1))
            else:
                self.credits += 1
                if self.credits > self.sizes.llr_credits:
                    raise ScheduleError(f"{self.name}: more LLR credits than"
                                        f" {self.sizes.llr_credits}")

    # Combinational decisions of one cycle, all from the registers
    def decide(self, cycle):
        engines = self.engines
        canceller = self.canceller
        now = SimpleNamespace()

        # Sample RAM requests, write-back first
        now.cancel_write = [engine.cancel_write for engine in engines]
        now.request = [engine.read_request() for engine in engines]
        now.grant = [now.request[e] and not now.cancel_write[e] for e in range(2)]
        now.cancel_done = [now.cancel_write[e] and engines[e].cancel_address == SMP_WORDS - 1
                           for e in range(2)]

        # Samples taken by the engines and the canceller
        valid = [engine.sample_valid() for engine in engines]
        offered = [valid[e] and engines[e].phase == P2F for e in range(2)]
        if all(offered):
            raise ScheduleError(f"{self.name}: both engines offer samples to the canceller"
                                f" in cycle {cycle}")
        if all(engine.state == P2F for engine in engines):
            raise ScheduleError(f"{self.name}: both engines in P2F in cycle {cycle}")
        ready = canceller.ready()
        now.step = ready and offered[canceller.owner]
        now.take = [valid[e] and (engines[e].phase != P2F or (ready and canceller.owner == e))
                    for e in range(2)]
        now.reader_done = [now.take[e] and engines[e].reader.last() for e in range(2)]

        # Window load, behind the reader and the write-back on the sample RAM port
        now.fifo_ready = bool(self.fifo) and self.fifo[0][2] <= cycle
        now.load_start = not self.loading and now.fifo_ready and engines[self.owner].state == IDLE
        now.emit = now.emit_beat = False
        if self.loading:
            emit_held = self.held == 3
            now.emit_beat = not emit_held and self.beats != BEATS and now.fifo_ready
            emit_flush = not emit_held and self.beats == BEATS and self.held != 0
            load_ready = not now.cancel_write[self.owner] and not now.request[self.owner]
            now.emit = (emit_held or now.emit_beat or emit_flush) and load_ready
            if (emit_held or now.emit_beat or emit_flush) and not load_ready:
                self.stats["load words deferred"] += 1

        # llr1_ram port, writes first and engine 0 ahead of engine 1
        writes = [engine.llr1_write for engine in engines]
        now.llr1_grant = [writes[0] is not None, writes[1] is not None and writes[0] is None]
        request = canceller.read_request()
        now.llr1_read = request and not any(now.llr1_grant)
        if request and not now.llr1_read:
            self.stats["llr1_ram reads deferred"] += 1
        if writes[1] is not None and not now.llr1_grant[1]:
            self.stats["llr1_ram writes deferred"] += 1
        now.llr1_done = [now.llr1_grant[e] and writes[e][0] == 0 for e in range(2)]

        # out_ram port, writes first, then the read-out
        writes = [engine.out_write for engine in engines]
        now.out_grant = [writes[0] is not None, writes[1] is not None and writes[0] is None]
        wanted = self.full[self.half] and self.credits > 0
        now.out_read = wanted and not any(now.out_grant)
        if wanted and not now.out_read:
            self.stats["out_ram reads deferred"] += 1
        now.out_done = [now.out_grant[e] and writes[e][0] == 0 for e in range(2)]
        now.half_free = [not full for full in self.full]

        # Canceller grant, the engine that did not use it last first
        waiting = [engine.state == WAIT_CANCEL for engine in engines]
        now.cancel_grant = None
        if not self.cancel_busy:
            if waiting[0] and (not waiting[1] or self.last_owner == 1):
                now.cancel_grant = 0
            elif waiting[1]:
                now.cancel_grant = 1
        elif any(waiting):
            self.stats["cycles P2F waits for the canceller"] += 1
        return now

    # Sample issue into the branch metric unit of an engine
    def issue(self, cycle, engine, phase, position):
        window = engine.window
        self.later(cycle + ACS_DELAY, "step", engine, engine.record, phase, position)
        if phase in BACKWARD:
            passed = 1 if phase == P1B else 2
            engine.fwd.read(cycle, f"{engine.name} {phase}", position, (window, passed, position),
                            last=True)
            if phase == P1B or position <= OUT_LAST:
                self.later(cycle + LLR_DELAY, "llr", engine, window, passed)
        else:
            passed = 1 if phase == P1F else 2
            read = phase == P1F or position >= OUT_FIRST
            self.later(cycle + STORE_DELAY, "store", engine, window, passed, position, read)

    # Macro port accesses of one cycle
    def access(self, cycle, now, events):
        engines = self.engines
        canceller = self.canceller

        # Sample RAMs
        for e, engine in enumerate(engines):
            window = engine.window
            if now.cancel_write[e]:
                address = engine.cancel_address
                engine.smp.write(cycle, f"{engine.name} P2F", address, (window, "c", address),
                                 read=address >= OUT_FIRST // 3)
            if now.grant[e]:
                address = engine.reader.word
                kind = "c" if engine.phase == P2B else "y"
                engine.smp.read(cycle, f"{engine.name} {engine.phase}", address,
                                (window, kind, address), last=engine.phase in (P2F, P2B))
        if now.emit:
            engine = engines[self.owner]
            engine.smp.write(cycle, f"{engine.name} load", self.words,
                             (engine.window, "y", self.words))

        # Forward metric stores, then the samples taken
        now.forward_done = [False, False]
        for event in events:
            kind, engine = event[0], event[1]
            if kind == "store":
                window, passed, position, read = event[2:]
                engine.fwd.write(cycle, f"{engine.name} P{passed}F", position,
                                 (window, passed, position), read)
                now.forward_done[engine.index] = position == WINDOW - 1
        for e, engine in enumerate(engines):
            if not now.take[e]:
                continue
            if engine.phase == P2F:
                canceller.port.claim(cycle, f"{engine.name} P2F")
                self.later(cycle + CANCEL_DELAY, "cancelled", engine)
            else:
                self.issue(cycle, engine, engine.phase, engine.reader.position)

        # Shared ports
        for e, engine in enumerate(engines):
            if now.llr1_grant[e]:
                address, window = engine.llr1_write
                self.llr1.write(cycle, f"{engine.name} P1B", HALF * e + address,
                                (window, 1, address))
            if now.out_grant[e]:
                address, window = engine.out_write
                self.out.write(cycle, f"{engine.name} P2B", HALF * e + address, (window, address))
        if now.llr1_read:
            engine = engines[canceller.owner]
            address = canceller.request_word
            self.llr1.read(cycle, f"{engine.name} P2F", HALF * canceller.owner + address,
                           (engine.window, 1, address), last=True)
        if now.out_read:
            window, index = self.readout[0]
            if index != self.half:
                raise ScheduleError(f"{self.name}: read-out of half {self.half} for window"
                                    f" {window} of engine {index}")
            self.out.read(cycle, f"{self.name} read-out", HALF * self.half + self.readout_word,
                          (window, self.readout_word), last=True)
            self.send_word(cycle + EGRESS_DELAY, window, self.readout_word)

    def update_engines(self, cycle, now, events):
        engines = self.engines

        # Readers, phase starts and the canceller
        for e, engine in enumerate(engines):
            engine.reader.update(cycle, now.grant[e], now.take[e])
            if engine.start_cycle == cycle:
                engine.start()
            elif now.forward_done[e]:
                engine.forward_pending = False
            if now.llr1_grant[e]:
                engine.llr1_write = None
            if now.out_grant[e]:
                engine.out_write = None
            if now.cancel_write[e]:
                engine.cancel_write = False
                engine.cancel_address += 1
        self.canceller.update(cycle, now.llr1_read, now.step)
        if self.canceller.start_cycle == cycle:
            self.canceller.start()

        # Pipeline outputs
        for event in events:
            kind, engine = event[0], event[1]
            if kind == "step":
                record, phase, position = event[2:]
                record.setdefault(phase, cycle)
                record[phase + " end"] = cycle
            elif kind == "llr" and event[3] == 1:
                if engine.llr1_lane == LLR1_LANES - 1:
                    if engine.llr1_write is not None:
                        raise ScheduleError(f"{engine.name}: llr1 word {engine.llr1_word}"
                                            f" overwrites a waiting word in cycle {cycle}")
                    engine.llr1_write = (engine.llr1_word, event[2])
                    engine.llr1_word -= 1
                    engine.llr1_lane = 0
                else:
                    engine.llr1_lane += 1
            elif kind == "llr":
                if engine.out_lane == OUT_LANES - 1:
                    if engine.out_write is not None:
                        raise ScheduleError(f"{engine.name}: out word {engine.out_word}"
                                            f" overwrites a waiting word in cycle {cycle}")
                    engine.out_write = (engine.out_word, event[2])
                    engine.out_word -= 1
                    engine.out_lane = 0
                else:
                    engine.out_lane += 1
            elif kind == "cancelled":
                position = engine.cancel_position
                self.issue(cycle, engine, P2F, position)
                if engine.cancel_lane == 2 or position == WINDOW - 1:
                    engine.cancel_write = True
                engine.cancel_lane = 0 if engine.cancel_lane == 2 else engine.cancel_lane + 1
                engine.cancel_position += 1

    def update_egress(self, now):
        for e in range(2):
            if now.out_done[e]:
                if self.full[e]:
                    raise ScheduleError(f"{self.name}: out_ram half {e} written while full")
                self.full[e] = True
        if now.out_read:
            self.credits -= 1
            if self.readout_word == OUT_WORDS - 1:
                self.full[self.half] = False
                self.half ^= 1
                self.readout_word = 0
                self.readout.popleft()
            else:
                self.readout_word += 1

    def update_scheduler(self, cycle, now):
        if now.cancel_grant is not None:
            self.cancel_busy = True
            self.last_owner = now.cancel_grant
            self.canceller.start_cycle = cycle + 1
            self.canceller.start_owner = now.cancel_grant
        elif any(self.engines[e].state == P2F and now.cancel_done[e] for e in range(2)):
            self.cancel_busy = False

        for e, engine in enumerate(self.engines):
            following = None
            if engine.state == IDLE and now.load_start and self.owner == e:
                following = P1F
            elif engine.state == P1F and now.reader_done[e]:
                following = P1B
            elif engine.state == P1B and now.llr1_done[e]:
                engine.state = WAIT_CANCEL
            elif engine.state == WAIT_CANCEL and now.cancel_grant == e:
                following = P2F
            elif engine.state == P2F and now.cancel_done[e]:
                engine.state = WAIT_OUTPUT
            elif engine.state == WAIT_OUTPUT and now.half_free[e]:
                following = P2B
            elif engine.state == WAIT_OUTPUT:
                self.stats["cycles P2B waits for read-out"] += 1
            elif engine.state == P2B and now.reader_done[e]:
                engine.state = IDLE
                engine.history.append(engine.record)
            if following is not None:
                engine.state = following
                engine.start_cycle = cycle + 1
                engine.start_phase = following

    def update_ingress(self, cycle, now):
        engine = self.engines[self.owner]
        if now.load_start:
            window, index, _ = self.fifo[0]
            if index != 0:
                raise ScheduleError(f"{self.name}: load starts at beat {index} of window {window}")
            self.loading = True
            engine.window = window
            engine.loaded_words = 0
            engine.record = {"window": window, "load": cycle}
            self.readout.append((window, self.owner))
            return
        if not now.emit:
            return

        engine.loaded_words += 1
        if now.emit_beat:
            window, index, _ = self.fifo.popleft()
            if (window, index) != (engine.window, self.beats):
                raise ScheduleError(f"{self.name}: load of window {engine.window} takes"
                                    f" beat {index} of window {window} in cycle {cycle}")
            self.send_credit(cycle + 1)
        if self.words == SMP_WORDS - 1:
            engine.record["load end"] = cycle
            self.loading = False
            self.owner ^= 1
            self.beats = 0
            self.words = 0
            self.held = 0
        else:
            self.words += 1
            if self.held == 3:
                self.held = 0
            elif now.emit_beat:
                self.beats += 1
                self.held += 1
            else:
                self.held = 0


# ----------------------------------------------------------------------------
# Partition alone, fed window by window like its testbench
# ----------------------------------------------------------------------------

class PartitionBench:
    # Window i goes out from cycle starts[i] on, one beat per cycle while credits last
    def __init__(self, starts, sizes=Sizes(), credit_return=None):
        self.sizes = sizes
        self.starts = starts
        self.credit_return = credit_return or (lambda cycle: True)
        self.partition = Partition(0, sizes, self.on_credit, self.on_word)
        self.seen = defaultdict(list)
        self.credits = sizes.fifo_beats
        self.owed = 0
        self.window = 0
        self.beat = 0
        self.words = []
        self.done = []
        self.cycle = 0

    def on_credit(self, cycle):
        self.seen[cycle].append(("credit",))

    def on_word(self, cycle, window, word):
        self.seen[cycle].append(("word", window, word))

    def step(self):
        cycle = self.cycle

        # Outputs of the previous cycle
        for item in self.seen.pop(cycle - 1, []):
            if item[0] == "credit":
                self.credits += 1
                continue
            expected = len(self.words)
            window = model.PARTITIONS * (expected // OUT_WORDS)
            if item[1:] != (window, expected % OUT_WORDS):
                raise ScheduleError(f"bench got window {item[1]} word {item[2]}, expected"
                                    f" {window} {expected % OUT_WORDS} in cycle {cycle}")
            self.words.append((cycle, item[1], item[2]))
            self.owed += 1
            if item[2] == OUT_WORDS - 1:
                self.done.append(cycle)

        # Inputs of this cycle
        if self.window < len(self.starts) and cycle >= self.starts[self.window] and self.credits:
            self.credits -= 1
            self.partition.receive_beat(cycle, model.PARTITIONS * self.window, self.beat)
            self.beat += 1
            if self.beat == BEATS:
                self.beat = 0
                self.window += 1
        if self.owed and self.credit_return(cycle):
            self.owed -= 1
            self.partition.receive_credit(cycle)

        self.partition.tick(cycle)
        self.cycle += 1

    def finish(self, limit=100000):
        while len(self.done) < len(self.starts):
            if self.cycle >= limit:
                raise ScheduleError(f"partition bench: {len(self.done)} of {len(self.starts)}"
                                    f" windows done after {limit} cycles")
            self.step()
        return self

    def cycles_per_256(self, first):
        # Whole pairs of windows after the first, one window from each engine
        last = len(self.done) - 1
        if (last - first) % 2:
            last -= 1
        pairs = (last - first) // 2
        if pairs < 1:
            raise ScheduleError("too few windows for a figure")
        return (self.done[last] - self.done[first]) / pairs

    def histories(self):
        return [record for engine in self.partition.engines for record in engine.history]


# ----------------------------------------------------------------------------
# Cluster: distributor, spine, eight partitions, collector
# ----------------------------------------------------------------------------

class SkidBuffer:
    # Registered slice with one skid entry, carrying tokens instead of data
    def __init__(self):
        self.out = None
        self.skid = None
        self.in_ready = False

    def step(self, token, out_ready):
        take = token is not None and self.in_ready
        delivered = self.out if out_ready else None
        if self.out is None or out_ready:
            self.out = self.skid if self.skid is not None else (token if take else None)
            self.skid = None
        elif take:
            self.skid = token
        self.in_ready = self.skid is None
        return take, delivered


def windows_of_beat(beat):
    # Beat -4 is the first of the distributor's zero beats
    k = (beat + LEAD_BEATS) // STRIDE
    index = beat + LEAD_BEATS - STRIDE * k
    owners = [(k, index)]
    if k > 0 and index < BEATS - STRIDE:
        owners.insert(0, (k - 1, index + STRIDE))
    return owners


class Cluster:
    def __init__(self, sizes=Sizes(), in_valid=None, out_ready=None, stream_beats=None):
        self.sizes = sizes
        self.in_valid = in_valid or (lambda cycle: True)
        self.out_ready = out_ready or (lambda cycle: True)
        self.stream_beats = stream_beats
        self.arrivals = defaultdict(list)

        self.partitions = []
        for p in range(model.PARTITIONS):
            self.partitions.append(Partition(p, sizes, self.credit_sender(p), self.word_sender(p)))

        # Source, ingress skid buffer and distributor
        self.presented = None
        self.source_beat = 0
        self.ingress = SkidBuffer()
        self.next_beat = -LEAD_BEATS
        self.credits = [sizes.fifo_beats] * model.PARTITIONS
        self.accepted = {}

        # Collector and egress skid buffer
        self.buffers = [deque() for _ in range(model.PARTITIONS)]
        self.egress = SkidBuffer()
        self.window = 0
        self.word = 0
        self.retired = {}
        self.cycle = 0

    def credit_sender(self, p):
        def send(cycle):
            self.arrivals[cycle + SAMPLE_CREDIT_REGISTERS[column(p)] + 1].append(("credit", p))
        return send

    def word_sender(self, p):
        def send(cycle, window, word):
            self.arrivals[cycle + LLR_REGISTERS[column(p)]].append(("word", p, window, word))
        return send

    def step(self):
        cycle = self.cycle

        # Spine arrivals
        for item in self.arrivals.pop(cycle, []):
            if item[0] == "credit":
                self.credits[item[1]] += 1
                if self.credits[item[1]] > self.sizes.fifo_beats:
                    raise ScheduleError(f"sample credits of u_part{item[1]} above the FIFO depth")
            else:
                buffer = self.buffers[item[1]]
                if len(buffer) >= self.sizes.llr_credits:
                    raise ScheduleError(f"collector buffer {item[1]} overflow in cycle {cycle}")
                buffer.append((item[2], item[3], cycle + 1))

        # Source holds a beat until it is taken
        more = self.stream_beats is None or self.source_beat < self.stream_beats
        if self.presented is None and more and self.in_valid(cycle):
            self.presented = self.source_beat

        # Distributor, which cuts the stream and sends a beat when all its targets hold credits
        beat = self.next_beat
        send = False
        if self.ingress.out is not None:
            owners = windows_of_beat(beat)
            targets = [k % model.PARTITIONS for k, _ in owners]
            send = all(self.credits[p] > 0 for p in targets)
        if send:
            if beat >= 0 and self.ingress.out != beat:
                raise ScheduleError(f"distributor sends beat {beat} with beat {self.ingress.out}"
                                    f" at the ingress")
            for (k, index), p in zip(owners, targets):
                self.credits[p] -= 1
                self.partitions[p].receive_beat(cycle + SAMPLE_REGISTERS[column(p)], k, index)
            self.accepted[beat] = cycle
            self.next_beat += 1
        taken, _ = self.ingress.step(self.presented, send and beat >= 0)
        if taken:
            self.presented = None
            self.source_beat += 1

        for partition in self.partitions:
            partition.tick(cycle)

        # Collector, in symbol order
        p = self.window % model.PARTITIONS
        buffer = self.buffers[p]
        popped = None
        if buffer and buffer[0][2] <= cycle and self.egress.in_ready:
            window, word, _ = buffer.popleft()
            if (window, word) != (self.window, self.word):
                raise ScheduleError(f"collector got window {window} word {word}, expected"
                                    f" {self.window} {self.word} in cycle {cycle}")
            self.partitions[p].receive_credit(cycle + LLR_CREDIT_REGISTERS[column(p)])
            popped = (window, word)
            self.word += 1
            if self.word == OUT_WORDS:
                self.window += 1
                self.word = 0
        _, delivered = self.egress.step(popped, self.out_ready(cycle))
        if delivered is not None and delivered[1] == OUT_WORDS - 1:
            self.retired[delivered[0]] = cycle

        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self

    def finish(self, windows, limit=200000):
        while windows - 1 not in self.retired:
            if self.cycle >= limit:
                raise ScheduleError(f"cluster: {len(self.retired)} of {windows} windows retired"
                                    f" after {limit} cycles")
            self.step()
        return self

    # Figures over whole rounds of sixteen windows, timed at the egress
    def rounds(self, first, last):
        size = model.PARTITIONS * model.ENGINES
        count = (last - first) // size
        if count < 1:
            raise ScheduleError("too few retired windows for a figure")
        return [self.retired[first + size * (r + 1)] - self.retired[first + size * r]
                for r in range(count)]

    def samples_per_cycle(self, first, last):
        rounds = self.rounds(first, last)
        return model.PARTITIONS * model.ENGINES * model.RETIRED * len(rounds) / sum(rounds)

    def partition_period(self, p, first):
        # Two windows of one partition hold 256 symbols, one from each engine
        windows = [k for k in sorted(self.retired) if k % model.PARTITIONS == p and k >= first]
        ends = [self.retired[k] for k in windows]
        pairs = (len(ends) - 1) // 2
        if pairs < 1:
            raise ScheduleError(f"u_part{p}: too few retired windows for a figure")
        return (ends[2 * pairs] - ends[0]) / pairs

    def stats(self):
        total = defaultdict(int)
        for partition in self.partitions:
            for key, value in partition.stats.items():
                total[key] += value
        return dict(total)


# ----------------------------------------------------------------------------
# Sustained runs and their figures
# ----------------------------------------------------------------------------

BENCH_WINDOWS  = 64
FIRST_WINDOW   = 15
SETTLE_WINDOWS = 4


def partition_alone(sizes=Sizes(), windows=BENCH_WINDOWS):
    # Windows back to back, beats and LLR credits returned as fast as the testbench does
    return PartitionBench([0] * windows, sizes).finish()


def cluster_sustained(sizes=Sizes(), windows=BENCH_WINDOWS):
    # in_valid and out_ready held high for a stream of whole windows
    cluster = Cluster(sizes, stream_beats=STRIDE * windows + LEAD_BEATS)
    return cluster.finish(windows)


def engine_figures(partitions, skip=SETTLE_WINDOWS):
    # Idle cycles are the cycles without an ACS step between two phases
    figures = defaultdict(list)
    for partition in partitions:
        for engine in partition.engines:
            records = engine.history[skip:]
            for record in records:
                figures["load start to first P1F step"].append(record[P1F] - record["load"])
                figures["P1F to P1B, idle"].append(record[P1B] - record["P1F end"] - 1)
                figures["P1B to P2F, idle"].append(record[P2F] - record["P1B end"] - 1)
                figures["P2F to P2B, idle"].append(record[P2B] - record["P2F end"] - 1)
                figures["P2B, first to last step"].append(record["P2B end"] - record[P2B] + 1)
                figures["window load"].append(record["load end"] - record["load"] + 1)
            for record, following in zip(records, records[1:]):
                end = record["P2B end"]
                figures["P2B to next P1F, idle"].append(following[P1F] - end - 1)
                figures["idle before the next load"].append(following["load"] - end + 1)
                figures["engine period, load to load"].append(following["load"] - record["load"])
    return {name: (min(values), max(values)) for name, values in figures.items()}


def window_spacing(cluster, first=FIRST_WINDOW):
    # Cycles between the first beats of window k and k+1, by the column of window k
    spacing = defaultdict(set)
    k = first
    sent = cluster.accepted
    while STRIDE * (k + 1) - LEAD_BEATS in sent:
        cycles = sent[STRIDE * (k + 1) - LEAD_BEATS] - sent[STRIDE * k - LEAD_BEATS]
        spacing[column(k % model.PARTITIONS)].add(cycles)
        k += 1
    return dict(sorted(spacing.items()))


def show(name, figure):
    low, high = figure
    print(f"  {name:40s} {low}" + (f" to {high}" if high != low else ""))


def main():
    parser = argparse.ArgumentParser(description="Run the partition and the cluster with the"
                                                 " ingress held valid.")
    parser.add_argument("--windows", type=int, default=BENCH_WINDOWS)
    parser.add_argument("--long-windows", type=int, default=320)
    for item in fields(Sizes):
        parser.add_argument("--" + item.name.replace("_", "-"), type=int, default=None)
    arguments = parser.parse_args()
    changes = {item.name: getattr(arguments, item.name) for item in fields(Sizes)
               if getattr(arguments, item.name) is not None}
    sizes = replace(Sizes(), **changes)

    print(f"CANCEL_PAIRS {sizes.pairs}, SMP_FIFO_BEATS {sizes.fifo_beats},"
          f" LLR_CREDITS {sizes.llr_credits}")
    trips = [sample_round_trip(2 * q) for q in range(len(SAMPLE_REGISTERS))]
    print(f"sample credit round trip, columns 0 to 3  {trips}")
    trips = [llr_round_trip(2 * q) for q in range(len(LLR_REGISTERS))]
    print(f"LLR credit round trip, columns 0 to 3     {trips}")

    # Partition alone
    bench = partition_alone(sizes, arguments.windows)
    period = bench.cycles_per_256(FIRST_WINDOW)
    print(f"\nPartition alone, {arguments.windows} windows with the ingress held valid")
    print(f"  {'cycles per 256 retired symbols':40s} {period:.1f} from window {FIRST_WINDOW}")
    for name, figure in engine_figures([bench.partition]).items():
        show(name, figure)
    print("  counts over the whole run, start-up included")
    for name, count in sorted(bench.partition.stats.items()):
        print(f"  {name:40s} {count}")

    # Cluster, first as long as the testbench's run, then in steady state
    for windows in (arguments.windows, arguments.long_windows):
        cluster = cluster_sustained(sizes, windows)
        rounds = cluster.rounds(FIRST_WINDOW, windows - 1)
        rate = cluster.samples_per_cycle(FIRST_WINDOW, windows - 1)
        periods = [cluster.partition_period(p, FIRST_WINDOW) for p in range(model.PARTITIONS)]
        print(f"\nCluster, {windows} windows with in_valid and out_ready held high")
        show("cycles per round of 16 windows", (min(rounds), max(rounds)))
        print(f"  {'samples per cycle':40s} {rate:.3f} ({int(1000 * rate)} LLRs per 1000 cycles)"
              f" over {len(rounds)} rounds from window {FIRST_WINDOW}")
        show("cycles per 256 symbols, each partition", (min(periods), max(periods)))
        spacing = [sorted(cycles) for cycles in window_spacing(cluster).values()]
        print(f"  {'cycles per window by column 0 to 3':40s} {spacing}")
    for name in ("window load", "idle before the next load", "engine period, load to load"):
        show(name, engine_figures(cluster.partitions)[name])


if __name__ == "__main__":
    main()
