# ============================================================================
# test_schedule.py  Tests of the cycle model of the schedule
# ============================================================================

import random
import unittest
from dataclasses import replace

import detector as model
import schedule

REQUIRED_PERIOD = 736
REQUIRED_RATE = model.PARTITIONS * 2 * model.RETIRED / REQUIRED_PERIOD


def load_starts(partition):
    starts = []
    for engine in partition.engines:
        starts.extend((record["window"], record["load"]) for record in engine.history)
    return [cycle for _, cycle in sorted(starts)]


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
        memory = schedule.Memory("out_ram")
        memory.write(1, "engine0 P2B", 3, (0, 3))
        with self.assertRaises(schedule.ScheduleError):
            memory.write(2, "engine0 P2B", 3, (16, 3))


class Throughput(unittest.TestCase):

    def test_sustained_rate(self):
        cluster, periods, rate = schedule.sustained()
        print(f"\nsustained: cycles per 256 symbols {periods}, samples per cycle {rate:.3f}")
        for p, period in enumerate(periods):
            self.assertLessEqual(period, REQUIRED_PERIOD, f"u_part{p}")
        self.assertGreaterEqual(rate, REQUIRED_RATE)

    def test_engine_budget(self):
        # The collector is given enough credits that only the engines limit the rate
        timing = replace(schedule.Timing(), llr_credits=16)
        cluster, periods, rate = schedule.sustained(timing)
        engine = cluster.engine_periods(4)
        lags = cluster.load_lags(4)
        print(f"\nengines alone: period {min(engine)}..{max(engine)}, P1F lag up to {max(lags)},"
              f" samples per cycle {rate:.3f}")
        self.assertLessEqual(max(engine), 727)
        self.assertLessEqual(max(lags), 55)
        self.assertGreaterEqual(rate, REQUIRED_RATE)


class BurstyIngress(unittest.TestCase):
    # Bursts at full rate after long output gaps, with random ingress gaps

    def test_bursts_after_output_gaps(self):
        rng = random.Random(2)
        valid = []
        while len(valid) < 40000:
            valid.extend([True] * rng.randrange(20, 600))
            valid.extend([False] * rng.randrange(1, 300))
        ready = []
        while len(ready) < 40000:
            ready.extend([True] * rng.randrange(200, 3000))
            ready.extend([False] * rng.randrange(500, 4000))

        cluster = schedule.Cluster(in_valid=lambda c: valid[c], out_ready=lambda c: ready[c])
        cluster.run(40000)

        closest = min(b - a for p in cluster.partitions
                      for a, b in zip(load_starts(p), load_starts(p)[1:]))
        stats = cluster.stats()
        print(f"\nbursty: windows retired {len(cluster.retired)}, closest engine starts"
              f" {closest} cycles, {stats}")
        self.assertGreater(len(cluster.retired), 100)
        self.assertLess(closest, 368)
        self.assertGreater(stats.get("llr1_ram reads deferred", 0), 0)
        self.assertGreater(stats.get("out_ram reads deferred", 0), 0)


class CloseStarts(unittest.TestCase):
    # Engine starts 256 cycles apart, the case of windows k and k+8 at 4 samples per cycle

    def test_llr1_ram_shared_by_p2f_and_p1b(self):
        deferred = 0
        for offset in range(256, 261):
            bench = schedule.PartitionBench([0, offset]).run(2000)
            first, second = (engine.history[0] for engine in bench.partition.engines)
            p2f = (first["p2f"], first["p2f"] + schedule.STEPS - 1)
            p1b = (second["p1b"], second["p1b"] + schedule.STEPS - 1)
            self.assertTrue(overlap(p2f, p1b), f"offset {offset}: P2F and P1B do not overlap")
            self.assertEqual(len(bench.words), 2 * schedule.OUT_WORDS)
            deferred += bench.partition.stats["llr1_ram reads deferred"]
        print(f"\nstarts 256..260 apart: llr1_ram reads deferred {deferred}")
        self.assertGreater(deferred, 0)

    def test_out_ram_read_out_meets_p2b(self):
        deferred = 0
        for release in range(840, 880):
            bench = schedule.PartitionBench([0, 256], credit_return=lambda c: c >= release)
            bench.run(2500)
            first, second = (engine.history[0] for engine in bench.partition.engines)
            self.assertLess(first["end"], second["p2b"])
            self.assertTrue(second["p2b"] < release < second["end"],
                            f"release {release}: read-out does not resume during P2B")
            self.assertEqual(len(bench.words), 2 * schedule.OUT_WORDS)
            deferred += bench.partition.stats["out_ram reads deferred"]
        print(f"\ndelayed read-out: out_ram reads deferred {deferred}")
        self.assertGreater(deferred, 0)

    def test_canceller_interlock(self):
        # Two windows back to back, which the cluster never delivers, force the interlock
        bench = schedule.PartitionBench([0, 40]).run(2000)
        first, second = (engine.history[0] for engine in bench.partition.engines)
        lead = bench.timing.cancel_latency
        self.assertGreater(bench.partition.stats["P2F waits for the canceller"], 0)
        self.assertGreaterEqual(second["p2f"] - lead, first["p2f"] + schedule.STEPS - lead)
        self.assertEqual(len(bench.words), 2 * schedule.OUT_WORDS)


if __name__ == "__main__":
    unittest.main()
