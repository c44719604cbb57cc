import sys
from fractions import Fraction

import numpy as np

import asrc_model as am
import prototype


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    return passed


def direct_sums(h, history, newest, phase):
    j = np.arange(am.TAPS)

    def total(n, p):
        if p == 16:
            n, p = n + 1, 0
        return int(h[16 * j + p] @ history[n - j])

    return total(newest, phase), total(newest, phase + 1)


def check_fold():
    rng = np.random.default_rng(7)
    designed = prototype.design()
    half = rng.integers(-32768, 32768, prototype.LENGTH // 2)
    random = np.concatenate([half, half[::-1]])

    newest = 5000
    history = np.where(rng.integers(0, 2, newest + 2) == 1, 1, -1).astype(np.int64)
    ring = np.zeros(am.RING_BITS, dtype=np.int8)
    for b in range(newest - am.TAPS + 1, newest + 2):
        ring[b % am.RING_BITS] = history[b]

    failures = []
    cases = 0
    for label, h in (("designed", designed), ("random", random)):
        fir = am.FoldedFir(prototype.storage(h))
        for phase in range(16):
            reference = direct_sums(h, history, newest, phase)
            for alpha in (0, 1, 2048, 4095, int(rng.integers(0, 4096))):
                position = (newest << 16) | (phase << 12) | alpha
                folded = fir.sums(ring, position)
                a, b = reference
                expected = am.sat24((4096 * a + alpha * (b - a) + 2048) >> 12)
                got = fir.sample(ring, position)
                cases += 1
                if folded != reference or got != expected:
                    failures.append((label, phase, alpha))
    detail = f"{cases} samples at 16 phases, 2 prototypes"
    if failures:
        detail += f", mismatches at (prototype, p, alpha) {failures[:4]}"
    return report("folded FIR against direct convolution", not failures, detail)


def strobe_times(start, period, count):
    return [start + int(Fraction(period) * i) for i in range(count)]


def drive(tracker, fs_in, fs_out, lag):
    events = sorted([(t, 0) for t in fs_in] + [(t, 1) for t in fs_out])
    results = []
    for t, kind in events:
        if kind == 0:
            tracker.strobe_in(t)
        else:
            results.append((t, tracker.strobe_out(t, lag)))
    return results


TRACK_CASES = (
    ("both strobes in one cycle, r = 1.0", Fraction(62500, 3), Fraction(62500, 3), 0),
    ("fs_out one cycle before fs_in, r = 1.0", Fraction(62500, 3), Fraction(62500, 3), -1),
    ("fs_out one cycle after fs_in, r = 1.0", Fraction(62500, 3), Fraction(62500, 3), 1),
    ("r = 1.1", Fraction(62500, 3), Fraction(625000, 33), 0),
    ("r = 0.9", Fraction(18750), Fraction(62500, 3), 0),
    ("r = 1.05", Fraction(21875), Fraction(62500, 3), 9000),
    ("r = 0.95", Fraction(59375, 3), Fraction(62500, 3), 4000),
)


def check_positions(frames=3000):
    lag = 384
    worst = None
    failures = []
    for label, period_in, period_out, offset in TRACK_CASES:
        start = 1000
        fs_in = strobe_times(start, period_in, frames + 2)
        fs_out = strobe_times(start + 200 + offset if offset < 0 else start + offset, period_out,
                              int(frames * period_in / period_out))
        results = [(t, r) for t, r in drive(am.Tracker(0), fs_in, fs_out, lag) if r.locked]
        advance = 64 * period_out / period_in
        for (t0, r0), (t1, r1) in zip(results, results[1:]):
            last = r0.position + 7 * r0.step
            gap = am.signed(r1.position - last, 36)
            step = am.signed(r1.position - r0.position, 36) / 65536
            if worst is None or gap < worst[0]:
                worst = (gap, label)
            if gap <= 0 or abs(step - float(advance)) > 1:
                failures.append((label, t1, step))
                break
    detail = f"{len(TRACK_CASES)} strobe patterns, {frames} frames each"
    if worst is not None:
        detail += f", smallest gap to the previous frame's last sample {worst[0] / 65536:.3f} bits"
    if failures:
        detail += f", first failure {failures[0]}"
    return report("position never steps back", not failures, detail)


def check_range(frames=5000):
    failures = []
    spans = []
    for label, period_in, period_out in (("r = 1.1", Fraction(62500, 3), Fraction(625000, 33)),
                                         ("r = 0.9", Fraction(18750), Fraction(62500, 3))):
        fs_in = strobe_times(1000, period_in, frames)
        fs_out = strobe_times(7000, period_out, int((frames - 1) * period_in / period_out))
        results = drive(am.Tracker(0), fs_in, fs_out, 384)
        errors = sum(r.error for _, r in results)
        locked = [r.step for _, r in results[3:] if r.locked]
        unlocked = sum(not r.locked for _, r in results[3:])
        spans.append(f"{label} step {min(locked)} to {max(locked)}" if locked else label)
        if errors or unlocked:
            failures.append(f"{label}: {errors} range errors, {unlocked} unlocked frames")
    detail = ", ".join(spans)
    if failures:
        detail += ", " + ", ".join(failures)
    return report("ratio 0.9 and 1.1 pass the range check", not failures, detail)


def halfband_output(samples):
    return am.halfband(am.BackState(), samples)


def check_halfband():
    level = 300000
    constant = halfband_output([level] * 12)[12:]
    dc_exact = all(v == level for v in constant)

    impulse = 1 << 16
    response = np.array(halfband_output([impulse] + [0] * 15), dtype=np.float64) / impulse
    n = np.arange(len(response))

    def gain(f):
        return abs(np.sum(response * np.exp(-2j * np.pi * f * n))) / 2

    dc = gain(0.0)
    stop = 20 * np.log10(max(gain(0.474), 1e-30) / dc)
    passed = dc_exact and abs(dc - 1) < 1e-12 and stop <= -100
    detail = f"dc gain {dc:.6f}, constant input {'kept' if dc_exact else 'changed'}, " \
             f"{stop:.1f} dB at 0.474 of the output rate (limit -100 dB)"
    return report("half-band response", passed, detail)


def remod_run(amplitude, cycles=100000):
    state = am.BackState()
    t = np.arange(cycles)
    z = np.round(amplitude * (1 << 20) * np.sin(2 * np.pi * t * 1000 / 3.072e6)).astype(np.int64)
    peak = 0
    overloads = 0
    clips = 0
    for value in z:
        _, count, clipped = am.remodulate(state, [int(value)])
        overloads += count
        clips += clipped
        peak = max(peak, max(abs(x) for x in state.remod))
    return peak, clips, overloads


def check_remod():
    peak, clips, overloads = remod_run(0.55)
    high_peak, high_clips, high_overloads = remod_run(0.9)
    passed = clips == 0 and overloads == 0 and high_overloads > 0
    share = peak / (1 << 23)
    detail = f"0.55 of full scale: {clips} clipped cycles, largest integrator {share:.3f} of range; " \
             f"0.9: {high_overloads} overloads"
    return report("remodulator range", passed, detail)


def take_after(words, late_word=None):
    model = am.Model(prototype.storage(prototype.design()), [], [])
    model.config = {"engine": 1, "streams": 1, "lag": 0, "timeout": am.TIMEOUT_RESET}
    stream = model.streams[0]
    stream.started, stream.filling, stream.write = True, False, 8192

    # window 35 bits clear of an overrun at the check
    oldest = 8192 - 3968 + 35
    result = am.TrackResult(True, (oldest + am.TAPS - 1) << 16, 8 << 16, False)
    model.now = 100
    model.check(0, result, model.reset_epoch, 1)
    model.now = 150
    for _ in range(words):
        model.word((150, 0, 0))
    model.now = 200
    model.take(model.reset_epoch)
    if late_word is not None:
        for cycle in (late_word, late_word + 10):
            model.now = cycle
            model.word((cycle, 0, 0))
    return model


def check_recheck():
    kept = take_after(1)
    spoiled = take_after(2)
    held = take_after(1, late_word=230)
    job = kept.fir_job
    passed = (not job.silent and not kept.events and kept.streams[0].started
              and spoiled.fir_job.silent and spoiled.events == [(200, "xrun", 1)]
              and not spoiled.streams[0].started and spoiled.streams[0].filling
              and held.guards == [(230, 0, 200 + am.JOB_CYCLES)]
              and held.streams[0].write == 8192 + 2 * am.WORD_BITS
              and not kept.hazards and not spoiled.hazards and not held.hazards)
    release = held.guards[0][2] - 200 if held.guards else None
    detail = (f"one word since the check keeps the job, two make it silent with XRUN and a restart, "
              f"a word 30 cycles into the job waits until cycle {release} and the next one behind it")
    return report("window recheck at the take and ring guard", passed, detail)


def main():
    results = [check_fold(), check_positions(), check_range(), check_halfband(), check_remod(),
               check_recheck()]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
