# ----------------------------------------------------------------------
# test_model.py
# Reference model checked against direct methods
# ----------------------------------------------------------------------

import math
import os
import sys
import unittest
from fractions import Fraction

# Limit the BLAS solves to four threads
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import cumbia_pre_model as m

# Every test runs its check on the model, which must pass, and on a
# broken copy named in the test, which must fail. MODEL_TEST_BROKEN=1
# runs only the broken copies, so that every test is seen to fail.
BROKEN = os.environ.get("MODEL_TEST_BROKEN") == "1"

VICTIM      = m.DEFAULT_POLY
PREFERRED   = (0x119, 0x134, 0x143)
PARITY      = np.array([m.parity(value) for value in range(m.SIZE)])


def circulant(poly):
    """Least-squares design matrix B[p, k] = +-1 data value at position p - k."""
    signs = channel.pattern(poly)
    positions = np.arange(m.PERIOD)
    return signs[(positions[:, None] - positions[None, :]) % m.PERIOD].astype(float)


def fold_lanes(lane_samples, start, periods):
    return [m.fold(samples, start, periods) for samples in lane_samples]


class ModelTest(unittest.TestCase):

    def verify(self, check, good, broken):
        if BROKEN:
            check(broken)
            return
        check(good)
        with self.assertRaises(AssertionError):
            check(broken)

    # ------------------------------------------------------------------
    # Taps against a direct least-squares solve
    # ------------------------------------------------------------------

    def test_taps_least_squares(self):
        """H against the rounded solution of the 511 x 511 system.

        The fit over N stacked periods equals the fit to the period
        mean, so the solve uses y / N. Broken copy: the sign of the
        first plan, h = (S + r) / (512 N).
        """
        rng = np.random.default_rng(11)
        cases = []
        for poly, periods in ((VICTIM, 1), (VICTIM, 3), (0x143, 7), (0x1B0, 64), (VICTIM, 256)):
            response = {int(lag): float(rng.normal(0, 40)) for lag in rng.choice(np.arange(-4, 20), 6, replace=False)}
            response[int(rng.integers(0, 4))] = float(rng.uniform(150, 350))
            start = int(rng.integers(0, m.PERIOD))
            wave = channel.waveform(response, channel.pattern(poly))
            positions = (start + np.arange(periods * m.PERIOD)) % m.PERIOD
            samples = channel.quantize(wave[positions] + rng.normal(0, 2, positions.size))
            cases.append((poly, periods, start, samples))

        def check(formula):
            for poly, periods, start, samples in cases:
                y, _ = m.fold(samples, start, periods)
                total, correlation = m.transform(y, poly)
                tap = np.asarray(formula(total, correlation, periods))
                solution = np.linalg.lstsq(circulant(poly), y / periods, rcond=None)[0]
                scaled = 1024 * solution
                assert np.all(np.abs(tap - scaled) <= 0.5 + 1e-6), "tap off the least-squares fit"
                clear = np.abs(np.abs(scaled - np.floor(scaled)) - 0.5) > 1e-6
                assert np.array_equal(tap[clear], np.rint(scaled[clear])), "tap not the rounded fit"

        self.verify(check, m.taps, lambda total, correlation, periods: m.taps(total, -correlation, periods))

    # ------------------------------------------------------------------
    # Fast transform against direct correlation
    # ------------------------------------------------------------------

    def test_transform_correlation(self):
        """S and r[k] against sum over p of (-1)^d(p-k) y[p].

        Every primitive polynomial is used with a random start state.
        Broken copy: readout masks whose recurrence drops the x^0 term.
        """
        rng = np.random.default_rng(12)
        limit = 17 << 17

        def broken_transform(values, poly, state):
            w = m.walsh_hadamard(m.first_stage(values, poly, state))
            masks = [1]
            for _ in range(m.PERIOD - 1):
                mask = masks[-1]
                masks.append(((mask << 1) & 0x1FF) ^ (((poly << 1) & 0x1FF) if mask & 0x100 else 0))
            return int(w[0]), w[masks]

        def check(transform):
            for poly in m.primitive_polynomials():
                state = int(rng.integers(1, m.SIZE))
                y = rng.integers(-limit, limit + 1, m.PERIOD)
                signs = 1 - 2 * m.data_bits(poly, state)
                positions = np.arange(m.PERIOD)
                direct = np.array([(signs[(positions - k) % m.PERIOD] * y).sum() for k in range(m.PERIOD)])
                total, correlation = transform(y, poly, state)
                assert total == y.sum(), f"S wrong for {poly:#x}"
                assert np.array_equal(correlation, direct), f"r wrong for {poly:#x}"

        self.verify(check, m.transform, broken_transform)

    # ------------------------------------------------------------------
    # Crosstalk with and without aggressors
    # ------------------------------------------------------------------

    def test_crosstalk(self):
        """Crosstalk near zero without aggressors, and as planted with one.

        The chain from samples to aggressor taps is linear. For a
        noiseless planted waveform w (one period, LSB) it gives window
        taps e = A(w - F(w)), where F is the victim fit over the span and
        A the least-squares fit to an aggressor sequence, both taken here
        by direct correlation in floating point. A victim response that
        lies inside the span gives nothing, so with no aggressor e = 0.
        E_expect = 1024 sum of e^2 over the T window taps (lanes x lags).
        The model differs from it by three terms, in sqrt(E) units:

        - noise: a least-squares tap from noise of variance s2 per sample
          (drawn noise plus 1/12 for rounding) has variance s2 / (256 N)
          LSB^2, so T taps give 4 T s2 / N on average, allowed 3 times;
        - victim fit: each v[j] is rounded by at most 1/2, which moves an
          aggressor tap by at most L (1 + C) / (1024 N) LSB, C being the
          largest victim-aggressor cross-correlation (33 for a preferred
          pair) and L the span length;
        - tap rounding and the truncated squares: at most T.

        The test requires |sqrt(E_xt) - sqrt(E_expect)| below the sum of
        the square roots of these terms. Without the span, the 64 LSB
        postcursor outside the ISI window must give more than 20 times
        the no-aggressor bound. Broken copy: the first plan, all 511
        taps of each aggressor transform summed without the victim fit.
        """
        rng = np.random.default_rng(13)
        periods, sigma, start = 4, 1.5, 200
        noise_variance = sigma ** 2 + 1 / 12

        victim = channel.channel_taps(190, 2.3, lags=range(-2, 10))
        for phase in victim:
            phase[8] = 64.0
        planted = channel.crosstalk_taps(30, 5.2, range(0, 10))
        states = (0x0A5, 0x133, 0x1C0)
        fields = m.RecordFields(periods=periods, aggressors=3, isi_pre=2, isi_post=4,
                                victim_pre=4, victim_length=12, victim_poly=VICTIM,
                                agg_poly=list(PREFERRED), agg_state=list(states),
                                agg_start=[3, 100, 300], agg_length=[16, 16, 16])
        one = m.RecordFields(**{**fields.__dict__, "aggressors": 1})
        no_span = m.RecordFields(**{**fields.__dict__, "victim_length": 0})

        def samples(aggressors):
            waves = channel.phase_waveforms(victim, VICTIM, aggressors)
            assert np.abs(waves).max() + 5 * sigma < 511, "samples would clip"
            return list(channel.record_samples(waves, start, periods, rng, sigma))

        clean = samples(())
        dirty = samples(((PREFERRED[0], states[0], planted),))
        planted_waves = channel.phase_waveforms([{}] * 4, VICTIM, ((PREFERRED[0], states[0], planted),))
        span = m.record_results(clean, start, fields)["span"]

        def direct_fit(values, signs, lags):
            positions = np.arange(m.PERIOD)
            return np.array([((1 + signs[(positions - k) % m.PERIOD]) * values).sum() / 512 for k in lags])

        def expected(case, waves):
            victim_signs = channel.pattern(VICTIM)
            span_lags = span[:case.victim_length]
            energy = 0.0
            for wave in waves:
                fit = direct_fit(wave, victim_signs, span_lags)
                reduced = wave - sum(v * channel.waveform({k: 1.0}, victim_signs) for v, k in zip(fit, span_lags))
                for a in range(case.aggressors):
                    signs = channel.pattern(case.agg_poly[a], case.agg_state[a])
                    lags = m.window_lags(case.agg_start[a], case.agg_length[a])
                    energy += 1024 * (direct_fit(reduced, signs, lags) ** 2).sum()
            return energy

        def bound(case):
            count = 4 * sum(case.agg_length[:case.aggressors])
            peak = max(channel.cross_correlation_peak(channel.pattern(VICTIM), channel.pattern(poly))
                       for poly in case.agg_poly[:case.aggressors])
            fit_error = case.victim_length * (1 + peak) / (1024 * case.periods)
            noise = 3 * 4 * count * noise_variance / case.periods
            return math.sqrt(noise) + math.sqrt(count * 1024 * fit_error ** 2) + math.sqrt(count)

        def windowed(lane_samples, case):
            return m.record_results(lane_samples, start, case)["crosstalk"]

        def all_taps(lane_samples, case):
            energy = 0
            for y, _ in fold_lanes(lane_samples, start, case.periods):
                for a in range(case.aggressors):
                    total, correlation = m.transform(y, case.agg_poly[a], case.agg_state[a])
                    energy += int(m.tap_square(m.taps(total, correlation, case.periods)).sum())
            return energy

        def check(crosstalk):
            limit = bound(fields)
            energy = crosstalk(clean, fields)
            assert math.sqrt(energy) <= limit, f"no aggressor: {energy} above {limit ** 2:.0f}"

            energy = crosstalk(clean, no_span)
            assert energy > 20 * limit ** 2, f"no span: {energy} not far above {limit ** 2:.0f}"

            for case in (fields, one):
                target = expected(case, planted_waves)
                energy = crosstalk(dirty, case)
                error = abs(math.sqrt(energy) - math.sqrt(target))
                assert error <= bound(case), f"planted: {energy} against {target:.0f}"

        self.assertEqual(m.record_results(clean, start, fields)["cursor"][0], 2)
        self.verify(check, windowed, all_taps)

    # ------------------------------------------------------------------
    # Residual
    # ------------------------------------------------------------------

    def test_residual(self):
        """E_res is exactly zero for N = 1 and exact for N > 1.

        Broken copy: the fault of the first plan, in which a ready
        freeze repeated one sample in the squared-sample sum.
        """
        rng = np.random.default_rng(14)
        cases = [(periods, [rng.integers(-512, 512, periods * m.PERIOD) for _ in range(4)])
                 for periods in (1, 1, 2, 5, 256)]

        def good(lane_samples, periods):
            folds = fold_lanes(lane_samples, 0, periods)
            return m.residual_energy(sum(q for _, q in folds), sum(int((y * y).sum()) for y, _ in folds), periods)

        def broken(lane_samples, periods):
            repeated = [np.insert(lane_samples[0], 10, lane_samples[0][10])[:-1]] + list(lane_samples[1:])
            folds = fold_lanes(lane_samples, 0, periods)
            energy = sum(int((s * s).sum()) for s in repeated)
            return m.residual_energy(energy, sum(int((y * y).sum()) for y, _ in folds), periods)

        def check(residual):
            for periods, lane_samples in cases:
                energy = residual(lane_samples, periods)
                if periods == 1:
                    assert energy == 0, f"N = 1 residual {energy}"
                exact = Fraction(0)
                for samples in lane_samples:
                    table = samples.reshape(periods, m.PERIOD)
                    mean = [Fraction(int(v), periods) for v in table.sum(axis=0)]
                    exact += sum((int(x) - mean[p]) ** 2 for row in table for p, x in enumerate(row))
                scaled = 1024 * exact
                assert abs(energy - scaled) <= Fraction(1, 2), f"N = {periods} residual {energy}"

        self.verify(check, good, broken)

    # ------------------------------------------------------------------
    # Readout masks
    # ------------------------------------------------------------------

    def test_readout_masks(self):
        """parity(u[k] & s_p) == d(p - k) for every p, k and primitive polynomial.

        Broken copy: the recurrence with the x^0 term of the feedback left out.
        """
        def broken_masks(poly):
            masks = [1]
            for _ in range(m.PERIOD - 1):
                mask = masks[-1]
                masks.append(((mask << 1) & 0x1FF) ^ (((poly << 1) & 0x1FF) if mask & 0x100 else 0))
            return masks

        def check(readout_masks):
            positions = np.arange(m.PERIOD)
            for poly in m.primitive_polynomials():
                states = np.array(m.lfsr_states(poly))
                masks = np.array(readout_masks(poly))
                assert np.array_equal(masks[:9], 1 << np.arange(9)), "u[k] = 1 << k below 9"
                predicted = PARITY[masks[:, None] & states[None, :]]
                bits = m.data_bits(poly)[(positions[None, :] - positions[:, None]) % m.PERIOD]
                assert np.array_equal(predicted, bits), f"masks wrong for {poly:#x}"

        self.verify(check, m.readout_masks, broken_masks)

    # ------------------------------------------------------------------
    # Pattern lock
    # ------------------------------------------------------------------

    def test_lock(self):
        """An all-zero seed never leaves seeding, and lock aligns at state 0x001.

        Every start state of three polynomials, after idle, random and
        erroneous prefixes, must lock on the UI whose state is 0x001 and
        count positions from it. Broken copies: a lock that confirms an
        all-zero seed, and one that locks at the 64th match.
        """
        rng = np.random.default_rng(16)

        class ZeroSeed(m.PatternLock):
            def step(self, bit):
                if self.mode == m.SEEDING and self.filled >= 8:
                    self.state = ((self.state << 1) & 0x1FF) | bit
                    self.mode = m.CONFIRMING
                    return self.mode
                return super().step(bit)

        class Unaligned(m.PatternLock):
            def step(self, bit):
                mode = super().step(bit)
                if mode == m.CONFIRMING and self.matches == m.MATCH_TARGET:
                    self.mode = m.LOCKED
                    self.position = 0
                return self.mode

        def check(lock_class):
            idle = lock_class(VICTIM)
            for _ in range(3000):
                assert idle.step(0) == m.SEEDING, "all-zero data left seeding"

            for poly in (VICTIM, 0x143, 0x1F4):
                states = m.lfsr_states(poly, 1, 3 * m.PERIOD)
                for offset in range(m.PERIOD):
                    prefix = [0] * int(rng.integers(0, 40)) + list(rng.integers(0, 2, int(rng.integers(0, 30))))
                    bits = [s & 1 for s in states[offset:offset + 2 * m.PERIOD]]
                    if offset % 5 == 0:
                        flip = int(rng.integers(12, 60))
                        bits[flip] ^= 1
                    pattern_lock = lock_class(poly)
                    for bit in prefix:
                        pattern_lock.step(int(bit))
                    locked_at = None
                    for index, bit in enumerate(bits):
                        pattern_lock.step(bit)
                        if pattern_lock.mode == m.LOCKED and locked_at is None:
                            locked_at = index
                            assert pattern_lock.state == 1, f"locked at state {pattern_lock.state:#x}"
                        if locked_at is not None:
                            assert pattern_lock.position == (offset + index) % m.PERIOD, "position"
                    assert locked_at is not None, f"no lock for {poly:#x} at offset {offset}"
                    assert locked_at <= 9 + 64 + 510 + 80, "lock too late"

        self.verify(check, m.PatternLock, ZeroSeed)
        if not BROKEN:
            with self.assertRaises(AssertionError):
                check(Unaligned)

    # ------------------------------------------------------------------
    # Extremes
    # ------------------------------------------------------------------

    def test_extremes(self):
        """Full-scale records stay inside the sizes of the specification.

        Records at N = 256 with every sample at -512, at +511, in UI
        alternation and following the data bit, three aggressors and
        the widest span. Each value must stay inside its stated range,
        so that no 48-bit accumulator and no main tap saturates. Only
        aggressor taps may reach sat20. Broken copy: squares and
        residual kept to 20 fraction bits, the overflow of the first
        plan.
        """
        periods = 256
        length = periods * m.PERIOD
        start = 17
        bits = m.data_bits(VICTIM)[(start + np.arange(length)) % m.PERIOD]
        alternating = np.where(np.arange(length) % 2 == 0, -512, 511)
        patterns = {
            "low": np.full(length, -512),
            "high": np.full(length, 511),
            "alternating": alternating,
            "data": np.where(bits == 1, 511, -512),
        }
        fields = m.RecordFields(periods=periods, aggressors=3, isi_pre=15, isi_post=16,
                                victim_pre=15, victim_length=16, victim_poly=VICTIM,
                                agg_poly=list(PREFERRED), agg_state=[0x001, 0x0F0, 0x1FF],
                                agg_start=[0, 200, 500], agg_length=[16, 16, 16])

        records = {}
        for name, values in patterns.items():
            lane_samples = [values, -1 - values, values, values[::-1].copy()]
            records[name] = (lane_samples, m.record_results(lane_samples, start, fields))

        def check(fraction_bits):
            drop = 20 - fraction_bits
            for name, (lane_samples, result) in records.items():
                assert max(int(np.abs(y).max()) for y in result["folds"]) <= 1 << 17, name
                assert max(q for q in result["sample_energies"]) < 1 << 36, name
                assert max(abs(v) for fit in result["fits"] for v in fit) <= 1 << 17, name
                assert max(int(np.abs(y).max()) for y in result["reduced"]) <= 17 << 17, name
                for values in result["folds"]:
                    stages = m.transform_stages(m.first_stage(values, VICTIM))
                    assert max(int(np.abs(s).max()) for s in stages) < 1 << 31, name
                for values in result["reduced"]:
                    for a in range(3):
                        stages = m.transform_stages(m.first_stage(values, PREFERRED[a], fields.agg_state[a]))
                        assert max(int(np.abs(s).max()) for s in stages) < 1 << 31, name
                for total, correlation in zip(result["totals"], result["correlations"]):
                    raw = m.round_half_even(2 * (total - correlation), periods)
                    assert raw.min() >= m.TAP_MIN and raw.max() <= m.TAP_MAX, f"{name}: main tap saturates"

                lane = result["cursor"][1]
                squares = (result["taps"][lane].astype(np.int64) ** 2) >> drop
                isi = int(squares.sum())
                crosstalk = sum(int(((t.astype(np.int64) ** 2) >> drop).sum())
                                for a in result["aggressors"] for t in a["taps"])
                q = sum(result["sample_energies"])
                y2 = sum(int((y * y).sum()) for y in result["folds"])
                residual = (q << fraction_bits) - int(m.round_half_even(y2 << fraction_bits, periods))
                for energy in (isi, crosstalk, residual):
                    assert 0 <= energy <= m.ENERGY_MAX, f"{name}: energy {energy:#x} saturates"

        self.verify(check, 10, 20)

    # ------------------------------------------------------------------
    # Committed cases
    # ------------------------------------------------------------------

    def test_cases(self):
        """The committed cases against the model and a direct solve.

        Each stimulus file is run through the model, whose beats and
        read-backs must equal the committed files. The taps of every
        record are then solved again from the raw stimulus words by
        least squares. Broken copy: lanes taken without the first-phase
        rotation.
        """
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        names = sorted(n for n in os.listdir(folder) if os.path.isdir(os.path.join(folder, n)))
        self.assertTrue(names, "no cases")

        def load(name, file):
            lines = [line for line in open(os.path.join(folder, name, file)) if not line.startswith("//")]
            values = [int(line, 16) for line in lines]
            self.assertEqual(values[0], len(values) - 1, f"{name}/{file}: count")
            return values[1:]

        runs = []
        for name in names:
            stimulus = load(name, "stimulus.hex")
            model = m.run(stimulus)
            self.assertEqual([s << 96 | b for s, b in model.beats], load(name, "expected.hex"), name)
            self.assertEqual([s << 40 | (b & ((1 << 40) - 1)) for s, b in model.readbacks],
                             load(name, "readback.hex"), name)
            runs.append((name, stimulus, model))

        inverses = {}

        def check(phase_of_lane):
            for name, stimulus, model in runs:
                for record in model.records:
                    fields = record["fields"]
                    length = fields.periods * m.PERIOD
                    words = [w for w in stimulus[:record["end"] + 1] if not w >> 43 & 1][-length:]
                    positions = (record["start_position"] + np.arange(length)) % m.PERIOD
                    if fields.victim_poly not in inverses:
                        inverses[fields.victim_poly] = np.linalg.inv(circulant(fields.victim_poly))
                    for lane in range(m.LANES):
                        phase = phase_of_lane(fields.first_phase, lane)
                        samples = np.array([m.to_signed(w >> (10 * phase), 10) for w in words])
                        y = np.zeros(m.PERIOD)
                        np.add.at(y, positions, samples)
                        solution = np.clip(1024 * inverses[fields.victim_poly] @ (y / fields.periods),
                                           m.TAP_MIN, m.TAP_MAX)
                        assert np.all(np.abs(record["taps"][lane] - solution) <= 0.5 + 1e-6), \
                            f"{name}: lane {lane} off the least-squares fit"

        self.verify(check, lambda first, lane: (first + lane) % 4, lambda first, lane: lane)


if __name__ == "__main__":
    unittest.main(verbosity=2)
