import numpy as np

LENGTH = 32768
PHASES = 16
TAPS = LENGTH // PHASES
STORED_TAPS = TAPS // 2
WORDS = 1024
LANES = 16
PHASE_SUM = 1 << 20
CUTOFF = 40 / 3072 / PHASES
BETA = 8.0


def design():
    half = LENGTH // 2
    m = np.arange(half, dtype=np.float64)
    centre = (LENGTH - 1) / 2
    ideal = np.sinc(2 * CUTOFF * (m - centre))
    window = np.kaiser(LENGTH, BETA)[:half]
    real = np.concatenate([ideal * window, (ideal * window)[::-1]])

    # each phase is scaled alone, and phase p mirrors phase 15 - p
    h = np.zeros(LENGTH, dtype=np.int64)
    for p in range(PHASES // 2):
        index = np.arange(TAPS) * PHASES + p
        mirror = LENGTH - 1 - index
        scaled = real[index] * PHASE_SUM / real[index].sum()
        rounded = np.round(scaled).astype(np.int64)

        # spread the rounding residue over the taps nearest to a half step
        residue = PHASE_SUM - int(rounded.sum())
        if residue:
            error = scaled - rounded
            order = np.argsort(-error if residue > 0 else error, kind="stable")
            rounded[order[:abs(residue)]] += 1 if residue > 0 else -1

        h[index] = rounded
        h[mirror] = rounded
    return h


def address(tap, phase):
    macro = 2 * (phase % 2) + ((tap >> 4) & 1)
    return (macro << 8) | ((phase >> 1) << 5) | ((tap >> 5) & 31), tap & 15


def storage(h):
    words = np.zeros((WORDS, LANES), dtype=np.int64)
    for phase in range(PHASES):
        for tap in range(STORED_TAPS):
            word, lane = address(tap, phase)
            words[word, lane] = h[PHASES * tap + phase]
    return words


def coef_data(words):
    lanes = np.asarray(words, dtype=np.int64) & 0xFFFF
    values = lanes[:, 0::2] | (lanes[:, 1::2] << 16)
    return [int(v) for v in values.reshape(-1)]


def words_from_data(values):
    values = np.asarray(values, dtype=np.int64).reshape(-1, LANES // 2)
    lanes = np.empty((len(values), LANES), dtype=np.int64)
    lanes[:, 0::2] = values & 0xFFFF
    lanes[:, 1::2] = (values >> 16) & 0xFFFF
    return np.where(lanes >= 0x8000, lanes - 0x10000, lanes)
