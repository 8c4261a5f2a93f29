# ============================================================================
# test_detector.py  Tests of the bit-exact detector model
# ============================================================================

import math
import random
import tempfile
import unittest
from pathlib import Path

import detector as model
import make_vectors


def random_window(rng, taps, sigma):
    stream, symbols = make_vectors.fir_stream(model.WINDOW, [(0, taps)], sigma, rng)
    return stream, symbols


def metric_spread(samples, taps):
    levels = model.interference(taps)
    forward = [0] * model.STATES
    backward = [0] * model.STATES
    spread = 0
    for n in range(model.WINDOW):
        forward = [max(forward[s] + model.branch(samples[n], levels[s], t >> 2)
                       for s in (2 * (t & 3), 2 * (t & 3) + 1)) for t in range(model.STATES)]
        spread = max(spread, max(forward) - min(forward))
    for n in reversed(range(model.WINDOW)):
        backward = [max(backward[model.next_state(s, u)] + model.branch(samples[n], levels[s], u)
                        for u in (0, 1)) for s in range(model.STATES)]
        spread = max(spread, max(backward) - min(backward))
    return spread


class SoftTable(unittest.TestCase):

    def test_table_is_rounded_tanh(self):
        expected = tuple(int(math.floor(15 * math.tanh(k / 4) + 0.5)) for k in range(16))
        self.assertEqual(model.SOFT_TABLE, expected)

    def test_soft_symbol_is_odd(self):
        for q in range(-15, 16):
            self.assertEqual(model.soft(q), -model.soft(-q))


def sequence_llrs(samples, taps):
    # Max-log-MAP over explicit symbol histories (b(n-1), b(n-2), b(n-3))
    histories = [(a, b, c) for a in (1, -1) for b in (1, -1) for c in (1, -1)]

    def metric(n, history, b):
        return b * (samples[n] - sum(g * h for g, h in zip(taps[:3], history)))

    forward = [{h: 0 for h in histories}]
    for n in range(model.WINDOW):
        following = {}
        for h in histories:
            for b in (1, -1):
                state = (b, h[0], h[1])
                value = forward[n][h] + metric(n, h, b)
                following[state] = max(following.get(state, value), value)
        forward.append(following)
    backward = {h: 0 for h in histories}
    llrs = [0] * model.WINDOW
    for n in reversed(range(model.WINDOW)):
        best = {1: None, -1: None}
        previous = {}
        for h in histories:
            for b in (1, -1):
                path = metric(n, h, b) + backward[(b, h[0], h[1])]
                total = forward[n][h] + path
                if best[b] is None or total > best[b]:
                    best[b] = total
                previous[h] = max(previous.get(h, path), path)
        llrs[n] = best[1] - best[-1]
        backward = previous
    return llrs


class Trellis(unittest.TestCase):

    def test_llrs_match_explicit_histories(self):
        rng = random.Random(9)
        for _ in range(10):
            stream, _ = random_window(rng, make_vectors.SET_B, 8.0)
            trace = model.process_window(stream, make_vectors.SET_B[1:], storage="exact")
            self.assertEqual(trace.llr1, sequence_llrs(stream, make_vectors.SET_B[1:]))

    def test_noise_free_decisions(self):
        # Taps 1 to 3 only, so the trellis is the whole channel and every decision is right
        channel = [48, 9, -7, 5] + [0] * 12
        rng = random.Random(7)
        for _ in range(5):
            stream, symbols = random_window(rng, channel, 0.0)
            trace = model.process_window(stream, channel[1:], storage="exact")
            for n in range(model.WINDOW):
                self.assertEqual(trace.llr1[n] < 0, symbols[n] < 0, f"position {n}")
            for i, q in enumerate(trace.q2):
                self.assertEqual(q < 0, symbols[model.OVERLAP + i] < 0)

    def test_cancel_pairs_follow_the_package(self):
        text = model.PACKAGE.read_text().replace(
            f"CANCEL_PAIRS     = {model.CANCEL_PAIRS};", "CANCEL_PAIRS     = 11;")
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "ftnd_pkg.sv"
            path.write_text(text)
            self.assertEqual(model.read_cancel_pairs(path), 11)

    def test_canceller_taps(self):
        # One soft symbol of +15 at position 80 and g(m) = m: c(80 +- m) = y - round(15 m / 16)
        taps = list(range(1, 16))
        softs = [0] * model.WINDOW
        softs[80] = 15
        samples = [0] * model.WINDOW
        cancelled = model.cancel(samples, softs, taps, model.CANCEL_PAIRS)
        for n in range(model.WINDOW):
            m = abs(n - 80)
            expected = -((15 * m + 8) >> 4) if 4 <= m <= 3 + model.CANCEL_PAIRS else 0
            self.assertEqual(cancelled[n], expected, f"position {n}")


class StoredMetrics(unittest.TestCase):
    # Forward metrics stored as distance below the best state, 8 bits saturated

    def test_saturated_storage_keeps_decisions(self):
        rng = random.Random(20)
        setups = [(make_vectors.SET_A, 8.0, 120), (make_vectors.SET_B, 8.0, 60),
                  (make_vectors.SET_A, 12.0, 60)]
        counts = {"windows": 0, "saturated F": 0, "LLR values": 0, "decisions": 0,
                  "Q1": 0, "Q2": 0, "output decisions": 0}
        for channel, sigma, windows in setups:
            for _ in range(windows):
                stream, _ = random_window(rng, channel, sigma)
                stored = model.process_window(stream, channel[1:], storage="saturated")
                exact = model.process_window(stream, channel[1:], storage="exact")
                counts["windows"] += 1
                counts["saturated F"] += sum(v >= model.STORED_MAX for row in exact.forward1
                                             for v in row)
                pairs = list(zip(stored.llr1 + stored.llr2, exact.llr1 + exact.llr2))
                counts["LLR values"] += sum(a != b for a, b in pairs)
                counts["decisions"] += sum((a < 0) != (b < 0) for a, b in pairs)
                counts["Q1"] += sum(a != b for a, b in zip(stored.q1, exact.q1))
                counts["Q2"] += sum(a != b for a, b in zip(stored.q2, exact.q2))
                counts["output decisions"] += sum((a < 0) != (b < 0)
                                                  for a, b in zip(stored.q2, exact.q2))
        print("\nstored metrics:", ", ".join(f"{k} {v}" for k, v in counts.items()))
        self.assertGreater(counts["saturated F"], 0, "no window reached the saturation")
        self.assertEqual(counts["decisions"], 0)
        self.assertEqual(counts["output decisions"], 0)


class ModuloMetrics(unittest.TestCase):
    # 13-bit wrapping ACS arrays against unbounded integers

    def windows(self):
        rng = random.Random(30)
        cases = []
        for _ in range(40):
            stream, _ = random_window(rng, make_vectors.SET_A, 8.0)
            cases.append((stream, make_vectors.SET_A[1:]))
        for _ in range(40):
            taps = [rng.randrange(-128, 128) for _ in range(model.TAPS)]
            stream, _ = make_vectors.corner_stream(model.WINDOW, rng)
            cases.append((stream, taps))

        # Largest spread found over constant taps and periodic extreme samples
        pattern = [127, -128, -128]
        cases.append(([pattern[n % 3] for n in range(model.WINDOW)], [-128, -128, -128] + [0] * 12))
        return cases

    def test_wrapped_metrics_match(self):
        largest = 0
        for samples, taps in self.windows():
            largest = max(largest, metric_spread(samples, taps))
            exact = model.process_window(samples, taps)
            wrapped = model.process_window(samples, taps, bits=model.METRIC_BITS)
            self.assertEqual(wrapped.forward1, exact.forward1)
            self.assertEqual(wrapped.llr1, exact.llr1)
            self.assertEqual(wrapped.cancelled, exact.cancelled)
            self.assertEqual(wrapped.forward2, exact.forward2)
            self.assertEqual(wrapped.llr2, exact.llr2)
            self.assertEqual(wrapped.q2, exact.q2)
        print(f"\nlargest pass-1 metric spread {largest} (wrap limit 4096)")
        self.assertGreater(largest, 2048)
        self.assertLess(largest, 1 << (model.METRIC_BITS - 1))


class Vectors(unittest.TestCase):

    def test_cases_are_current(self):
        for name in make_vectors.CASE_NAMES:
            files, _ = make_vectors.case_files(make_vectors.build_case(name))
            for filename, content in files.items():
                path = model.CASES / filename
                self.assertTrue(path.exists(), f"{filename} missing")
                self.assertEqual(path.read_text(), content, f"{filename} out of date")

    def test_case_round_trip(self):
        info, stream, commits = model.load_case("commit")
        self.assertEqual(info[0], model.CANCEL_PAIRS)
        expected = model.read_hex(model.CASES / "commit_llr.hex")
        for k in (info[4] - 1, info[4]):
            trace = model.process_window(model.window_samples(stream, k),
                                         model.taps_of_window(k, commits))
            self.assertEqual(model.output_words(trace.q2),
                             expected[model.WINDOW_WORDS * k:model.WINDOW_WORDS * (k + 1)])


if __name__ == "__main__":
    unittest.main()
