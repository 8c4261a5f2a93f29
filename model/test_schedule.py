# ============================================================================
# test_schedule.py  Tests of the cycle model of the schedule
# ============================================================================

import random
import unittest

import detector as model
import schedule

REQUIRED_PERIOD = 736
REQUIRED_RATE = model.PARTITIONS * 2 * model.RETIRED / REQUIRED_PERIOD
REQUIRED_LLR_GAP = 24

# Engine cycles of the specification, budget and design
BUDGET = {"short turnarounds": 24, "P1B to P2F, idle": 29, "engine period": 677}
DESIGN = {
    "load start to first P1F step": 8,
    "P1F to P1B, idle":             5,
    "P1B to P2F, idle":             22,
    "P2F to P2B, idle":             7,
    "P2B, first to last step":      144,
    "P2B to next P1F, idle":        6,
    "engine period, load to load":  664,
}


def load_starts(partition):
    starts = [record["load"] for engine in partition.engines for record in engine.history]
    return sorted(starts)


def overlap(first, second):
    return first[0] <= second[1] and second[0] <= first[1]


class Ports(unittest.TestCase):

    def test_second_user_is_caught(self):
        port = schedule.Port("llr1_ram")
        port.claim(5, "engine0 P2F")
        with self.assertRaises(schedule.ScheduleError):
            port.claim(5, "engine1 P1B")
        port.claim(6, "engine1 P1B")

    def test_unread_word_is_protected(self):
        memory = schedule.Memory("smp_ram0")
        memory.write(1, "engine0 P2F", 7, (0, "c", 7))
        with self.assertRaises(schedule.ScheduleError):
            memory.write(2, "engine0 load", 7, (16, "y", 7))
        memory.read(3, "engine0 P2B", 7, (0, "c", 7), last=True)
        memory.write(4, "engine0 load", 7, (16, "y", 7))

    def test_wrong_word_is_caught(self):
        memory = schedule.Memory("llr1_ram")
        memory.write(1, "engine1 P1B", 40, (8, 1, 8))
        with self.assertRaises(schedule.ScheduleError):
            memory.read(2, "engine1 P2F", 40, (24, 1, 8))


class Throughput(unittest.TestCase):

    def test_partition_alone(self):
        bench = schedule.partition_alone()
        period = bench.cycles_per_256(schedule.FIRST_WINDOW)
        print(f"\npartition alone: {period:.1f} cycles per 256 symbols")
        self.assertLessEqual(period, REQUIRED_PERIOD)

    def test_sustained_rate(self):
        windows = 160
        cluster = schedule.cluster_sustained(windows=windows)
        rate = cluster.samples_per_cycle(schedule.FIRST_WINDOW, windows - 1)
        periods = [cluster.partition_period(p, schedule.FIRST_WINDOW)
                   for p in range(model.PARTITIONS)]
        print(f"\ncluster: {rate:.3f} samples per cycle, cycles per 256 symbols {periods}")
        for p, period in enumerate(periods):
            self.assertLessEqual(period, REQUIRED_PERIOD, f"u_part{p}")
        self.assertGreaterEqual(rate, REQUIRED_RATE)

    def test_engine_budget(self):
        figures = schedule.engine_figures([schedule.partition_alone().partition])
        short = sum(figures[name][1] for name in
                    ("P1F to P1B, idle", "P2F to P2B, idle", "P2B to next P1F, idle"))
        gap = figures["P1B to P2F, idle"][1]
        llr_gap = gap - (schedule.LLR_DELAY - schedule.ACS_DELAY)
        period = figures["engine period, load to load"][1]
        print(f"\nengine: short turnarounds {short}, P1B to P2F {gap}, last pass-1 LLR to"
              f" first pass-2 branch metric {llr_gap}, period {period}")
        self.assertLessEqual(short, BUDGET["short turnarounds"])
        self.assertLessEqual(gap, BUDGET["P1B to P2F, idle"])
        self.assertLessEqual(llr_gap, REQUIRED_LLR_GAP)
        self.assertLessEqual(period, BUDGET["engine period"])

    def test_turnarounds_as_specified(self):
        figures = schedule.engine_figures([schedule.partition_alone().partition])
        for name, cycles in DESIGN.items():
            self.assertEqual(figures[name], (cycles, cycles), name)


class BurstyIngress(unittest.TestCase):
    # Bursts at full rate after long output gaps, with random ingress gaps. The loads pace
    # the stream, so the engines of one partition start 360 cycles or more apart here and a
    # P2F ends before the other engine's P1B. The close starts below share llr1_ram through
    # the partition's own port instead.

    def test_bursts_after_output_gaps(self):
        cycles = 30000
        rng = random.Random(2)
        valid = []
        while len(valid) < cycles:
            valid.extend([True] * rng.randrange(20, 600))
            valid.extend([False] * rng.randrange(1, 300))
        ready = []
        while len(ready) < cycles:
            ready.extend([True] * rng.randrange(200, 3000))
            ready.extend([False] * rng.randrange(500, 4000))

        cluster = schedule.Cluster(in_valid=lambda c: valid[c], out_ready=lambda c: ready[c])
        cluster.run(cycles)

        spacing = [b - a for p in cluster.partitions
                   for a, b in zip(load_starts(p), load_starts(p)[1:])]
        stats = cluster.stats()
        print(f"\nbursty: windows retired {len(cluster.retired)}, engine starts"
              f" {min(spacing)} to {max(spacing)} cycles apart, {stats}")
        self.assertGreater(len(cluster.retired), 100)
        self.assertGreater(max(spacing) - min(spacing), REQUIRED_PERIOD)
        self.assertGreater(stats.get("cycles P2B waits for read-out", 0), 0)
        self.assertGreater(stats.get("out_ram reads deferred", 0), 0)


class CloseStarts(unittest.TestCase):
    # Engine starts 256 cycles apart, the case of windows k and k+8 at 4 samples per cycle

    def test_llr1_ram_shared_by_p2f_and_p1b(self):
        deferred = 0
        for offset in range(256, 261):
            bench = schedule.PartitionBench([0, offset]).finish()
            first, second = bench.histories()
            self.assertEqual(second["load"] - first["load"], offset)
            p2f = (first["P2F"], first["P2F end"])
            p1b = (second["P1B"], second["P1B end"])
            self.assertTrue(overlap(p2f, p1b), f"offset {offset}: P2F and P1B do not overlap")
            self.assertEqual(len(bench.words), 2 * schedule.OUT_WORDS)
            deferred += bench.partition.stats["llr1_ram reads deferred"]
        print(f"\nstarts 256 to 260 apart: llr1_ram reads deferred {deferred}")
        self.assertGreater(deferred, 0)

    def test_out_ram_read_out_meets_p2b(self):
        # The first window's read-out is held and released while the second one's P2B writes
        _, second = schedule.PartitionBench([0, 256]).finish().histories()
        deferred = 0
        for release in range(second["P2B"], second["P2B"] + 40):
            bench = schedule.PartitionBench([0, 256], credit_return=lambda c: c >= release)
            first, second = bench.finish().histories()
            self.assertLess(first["P2B end"], second["P2B"])
            self.assertTrue(second["P2B"] <= release < second["P2B end"])
            self.assertEqual(len(bench.words), 2 * schedule.OUT_WORDS)
            deferred += bench.partition.stats["out_ram reads deferred"]
        print(f"\ndelayed read-out: out_ram reads deferred {deferred}")
        self.assertGreater(deferred, 0)

    def test_canceller_interlock(self):
        # Two windows back to back, which the cluster never delivers, force the interlock
        bench = schedule.PartitionBench([0, 0]).finish()
        first, second = bench.histories()
        self.assertGreater(bench.partition.stats["cycles P2F waits for the canceller"], 0)
        self.assertGreater(second["P2F"], first["P2F end"])
        self.assertEqual(len(bench.words), 2 * schedule.OUT_WORDS)


if __name__ == "__main__":
    unittest.main()
