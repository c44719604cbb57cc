import heapq
from dataclasses import dataclass, field

import numpy as np

import prototype

STREAMS = 32
GROUPS = 8
RING_BITS = 4096
WORD_BITS = 128
SAMPLES = 8
TAPS = 2048
JOB_CYCLES = 512
SAMPLE_CYCLES = JOB_CYCLES // SAMPLES
FIFO_DEPTH = 4

MASK14 = (1 << 14) - 1
MASK16 = (1 << 16) - 1
MASK20 = (1 << 20) - 1
MASK36 = (1 << 36) - 1
Q_MAX = (1 << 23) - 1
STEP_MAX = (1 << 20) - 1
STEP_MIN_LEGAL = 474463
STEP_MAX_LEGAL = 585790
OVERLOAD_CYCLES = 32

# cycles by which the block's take and sample edges may stand off the model's
EDGE_SLACK = 16

ID_VALUE = 0x41535243
LAG_RESET = 1152
TIMEOUT_RESET = 0x8000

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STREAM_EN = 0x008
ADDR_LAG = 0x00C
ADDR_TIMEOUT = 0x010
ADDR_IRQ_EN = 0x014
ADDR_STATUS = 0x018
ADDR_LATE = 0x020
ADDR_XRUN = 0x024
ADDR_OVERLOAD = 0x028
ADDR_TRK_ERR = 0x02C
ADDR_COEF_ADDR = 0x040
ADDR_COEF_DATA = 0x060
ADDR_COEF_READ = 0x080
ADDR_TRK = 0x100
COMMIT_DROP_BIT = 1 << 8

OP_WRITE = 0x01
OP_RST_ASSERT = 0x02
OP_RST_RELEASE = 0x03
OP_PRESET_ASSERT = 0x04
OP_PRESET_RELEASE = 0x05
OP_READY_LOW = 0x06
OP_READY_HIGH = 0x07
OP_READY_RANDOM = 0x08
OP_READ = 0x09
OP_END = 0xFF

STATUS_NAMES = ("late", "xrun", "overload", "trk_err")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


# ratio tracker

@dataclass
class TrackResult:
    locked: bool
    position: int
    step: int
    error: bool


class Tracker:
    def __init__(self, start):
        self.k = 0
        self.last_in = start
        self.last_out = start
        self.seen_in = False
        self.seen_out = False
        self.average_in = 0
        self.average_out = 0
        self.n_in = 0
        self.n_out = 0
        self.locked = False

    def unlock(self):
        self.n_in = 0
        self.n_out = 0
        self.average_in = 0
        self.average_out = 0
        self.seen_in = False
        self.seen_out = False
        self.locked = False

    @staticmethod
    def averaged(average, count, period):
        if count == 0:
            return 16 * period
        return (average + ((16 * period - average) >> 4)) & MASK20

    def strobe_in(self, t):
        if self.seen_in:
            period = min(t - self.last_in, MASK16)
            self.average_in = self.averaged(self.average_in, self.n_in, period)
            self.n_in = min(self.n_in + 1, 2)
        self.seen_in = True
        self.last_in = t
        self.k = (self.k + 1) & MASK14

    def quotient(self, d):
        return min((d << 26) // self.average_in, Q_MAX)

    def strobe_out(self, t, lag):
        if self.seen_out:
            period = min(t - self.last_out, MASK16)
            self.average_out = self.averaged(self.average_out, self.n_out, period)
            self.n_out = min(self.n_out + 1, 2)
        self.seen_out = True
        self.last_out = t

        if self.n_in < 2 or self.n_out < 2:
            self.locked = False
            return TrackResult(False, 0, 0, False)

        d = min(t - self.last_in, MASK16)
        q = self.quotient(d)
        step = min((self.average_out << 19) // self.average_in, STEP_MAX)
        position = ((self.k << 22) + q - (lag << 16)) & MASK36
        if not STEP_MIN_LEGAL <= step <= STEP_MAX_LEGAL:
            self.unlock()
            return TrackResult(False, position, step, True)
        self.locked = True
        return TrackResult(True, position, step, False)


# folded polyphase FIR

def fold_indices():
    first = np.zeros((prototype.PHASES, TAPS, 2), dtype=np.int64)
    second = np.zeros((prototype.PHASES, TAPS, 2), dtype=np.int64)
    lanes = np.arange(2 * prototype.LANES)
    for p in range(prototype.PHASES):
        for c in range(TAPS // 32):
            if c < 32:
                phase_first, phase_second, group = p, (p + 1) % 16, c
            else:
                phase_first, phase_second, group = 15 - p, (14 - p) % 16, 63 - c
            even = phase_first if phase_first % 2 == 0 else phase_second
            odd = phase_second if phase_first % 2 == 0 else phase_first

            # macros 0 and 1 give the even phase, 2 and 3 the odd one
            even_word = ((lanes >> 4) << 8) | ((even >> 1) << 5) | group
            odd_word = ((2 + (lanes >> 4)) << 8) | ((odd >> 1) << 5) | group
            even_read = np.stack([even_word, lanes & 15], axis=1)
            odd_read = np.stack([odd_word, lanes & 15], axis=1)
            if c >= 32:
                even_read = even_read[::-1]
                odd_read = odd_read[::-1]

            # phase swap
            if phase_first % 2 == 0:
                first[p, 32 * c:32 * c + 32] = even_read
                second[p, 32 * c:32 * c + 32] = odd_read
            else:
                first[p, 32 * c:32 * c + 32] = odd_read
                second[p, 32 * c:32 * c + 32] = even_read
    return first, second


FOLD_FIRST, FOLD_SECOND = fold_indices()
TAP_OFFSETS = np.arange(TAPS, dtype=np.int64)


class FoldedFir:
    def __init__(self, words):
        words = np.asarray(words, dtype=np.int64)
        self.first = words[FOLD_FIRST[..., 0], FOLD_FIRST[..., 1]]
        self.second = words[FOLD_SECOND[..., 0], FOLD_SECOND[..., 1]]

    def samples(self, ring, position, step):
        positions = [(position + i * step) & MASK36 for i in range(SAMPLES)]
        return [self.sample(ring, value) for value in positions]

    def sums(self, ring, position):
        newest = (position >> 16) & MASK20
        phase = (position >> 12) & 15
        shift = 1 if phase == 15 else 0
        history = ring[(newest - TAP_OFFSETS) & (RING_BITS - 1)]
        shifted = ring[(newest + shift - TAP_OFFSETS) & (RING_BITS - 1)]
        return int(self.first[phase] @ history), int(self.second[phase] @ shifted)

    def sample(self, ring, position):
        alpha = position & 4095
        a, b = self.sums(ring, position)
        return sat24((4096 * a + alpha * (b - a) + 2048) >> 12)


# back end

@dataclass
class BackState:
    halfband: list = field(default_factory=lambda: [0] * 5)
    comb_v: int = 0
    comb_d1: int = 0
    comb_d2: int = 0
    integrators: list = field(default_factory=lambda: [0] * 3)
    remod: list = field(default_factory=lambda: [0] * 5)
    clipped: int = 0


REMOD_SHIFTS = (2, 3, 2, 2, 1)
REMOD_FEEDBACK = (262144, 504234, 911986, 974675, 1243061)


def halfband(state, samples):
    out = []
    history = state.halfband
    for u in samples:
        h1, h2, h3, h4, h5 = history
        total = 3 * u - 25 * h1 + 150 * h2 + 150 * h3 - 25 * h4 + 3 * h5 + 128
        out.append(sat24(total >> 8))
        out.append(h2)
        history = [u, h1, h2, h3, h4]
    state.halfband = history
    return out


def comb(state, values):
    out = []
    i1, i2, i3 = state.integrators
    for v in values:
        d1 = wrap32(v - state.comb_v)
        d2 = wrap32(d1 - state.comb_d1)
        d3 = wrap32(d2 - state.comb_d2)
        state.comb_v, state.comb_d1, state.comb_d2 = v, d1, d2
        for r in range(4):
            e = d3 if r == 0 else 0
            i1 = wrap32(i1 + e)
            i2 = wrap32(i2 + i1)
            i3 = wrap32(i3 + i2)
            out.append(sat24(i3 >> 4))
    state.integrators = [i1, i2, i3]
    return out


def remodulate(state, values):
    bits = []
    overloads = 0
    clips = 0
    x = state.remod
    for z in values:
        y = 1 if x[4] >= 0 else 0
        v = 1 if y else -1
        inputs = (z, x[0], x[1], x[2], x[3])
        new = []
        clipped = False
        for i in range(5):
            total = x[i] + (inputs[i] >> REMOD_SHIFTS[i]) - v * REMOD_FEEDBACK[i]
            limited = sat24(total)
            clipped |= limited != total
            new.append(limited)
        x = new
        bits.append(y)
        if clipped:
            clips += 1
            state.clipped += 1
        else:
            state.clipped = 0
        if state.clipped == OVERLOAD_CYCLES:
            x = [0] * 5
            state.clipped = 0
            overloads += 1
    state.remod = x
    return bits, overloads, clips


def back_end(state, samples):
    bits, overloads, _ = remodulate(state, comb(state, halfband(state, samples)))
    word = 0
    for i, bit in enumerate(bits):
        word |= bit << i
    return word, overloads


# block level

# latencies in cycles: config from an APB write to the core copy, release from a reset release to
# the configuration capture, result from fs_out to the first window check, check between the checks
# of one group, take from a check to the job start, back from the end of a job's tap groups to its
# m_valid, pop from m_valid to the word being taken, commit from COEF_DATA7 to the macro write.
@dataclass(frozen=True)
class Timing:
    config: int = 60
    release: int = 20
    result: int = 62
    check: int = 2
    take: int = 2
    back: int = 96
    pop: int = 1
    pop_random: int = 8
    commit: int = 60


NOMINAL = Timing()
EARLY = Timing(config=20, release=6, result=8, check=1, take=1, back=78, pop=1, pop_random=1,
               commit=30)
LATE = Timing(config=150, release=100, result=450, check=8, take=6, back=200, pop=3, pop_random=64,
              commit=150)
STORE_TO_VALID = 2


@dataclass
class Job:
    stream: int
    group: int
    checked: int
    position: int
    step: int
    silent: bool
    ring: object
    frame: int
    replaced: int = 0
    started: int = -1
    pushed: int = -1
    popped: int = -1
    zero_state: bool = True
    coef_version: int = 0
    spoiled: bool = False


class StreamState:
    def __init__(self):
        self.reset()

    def reset(self):
        self.started = False
        self.start_frame = -1
        self.write = 0
        self.first = 0
        self.filling = True
        self.ring = np.full(RING_BITS, -1, dtype=np.int8)
        self.state_valid = False


class Model:
    def __init__(self, words, strobes, control, source=None, timing=NOMINAL, status_drained=False):
        self.timing = timing
        self.status_drained = status_drained
        self.coef_words = [np.array(words, dtype=np.int64)]
        self.firs = [None]
        self.strobes = strobes
        self.control = control
        self.source = source
        self.heap = []
        self.order = 0
        self.now = 0

        self.apb = self.apb_reset_values()
        self.apb_in_reset = False
        self.core_in_reset = False
        self.core_ready = True
        self.core_ready_at = 0
        self.preset_seen = False
        self.config = {"engine": 0, "streams": 0, "lag": LAG_RESET, "timeout": TIMEOUT_RESET}
        self.trackers = [None] * GROUPS
        self.tracker_epoch = [0] * GROUPS
        self.timeout_epoch = [0] * GROUPS
        self.streams = [StreamState() for _ in range(STREAMS)]
        self.queue = []
        self.fir_job = None
        self.fir_free = 0
        self.in_back = []
        self.fifo = []
        self.ready_mode = OP_READY_HIGH
        self.ready_since = 0
        self.last_pop = -1
        self.reset_epoch = 0
        self.pending_commit = None
        self.events = []
        self.clears = []
        self.jobs = [[] for _ in range(STREAMS)]
        self.lost = []
        self.hazards = []
        self.guards = []
        self.reads = []
        self.sent_words = []
        self.end = None
        self.frame_counter = [0] * GROUPS
        self.preset_windows = []
        self.preset_start = 0
        self.waiting_words = []
        self.port_free = 0
        self.accepted = [[] for _ in range(STREAMS)]

    @staticmethod
    def apb_reset_values():
        return {ADDR_CTRL: 0, ADDR_STREAM_EN: 0, ADDR_LAG: LAG_RESET, ADDR_TIMEOUT: TIMEOUT_RESET,
                ADDR_IRQ_EN: 0, ADDR_COEF_ADDR: 0, "staging": [0] * 8}

    # event queue

    def at(self, time, priority, action, *args):
        heapq.heappush(self.heap, (time, priority, self.order, action, args))
        self.order += 1

    def run(self, end):
        self.end = end
        for time, fs_in, fs_out in self.strobes:
            self.at(time, 3, self.strobe, fs_in, fs_out)
        for record in self.control:
            self.at(record[0], 0, self.control_record, record)
        while self.heap and self.heap[0][0] <= end:
            time, _, _, action, args = heapq.heappop(self.heap)
            self.now = time
            action(*args)
        return self

    def add_word(self, cycle, stream, data):
        self.sent_words.append((cycle, stream, data))
        self.at(cycle, 4, self.word, (cycle, stream, data))

    # configuration

    def effective_config(self):
        if self.preset_seen or self.core_in_reset:
            return {"engine": 0, "streams": 0, "lag": LAG_RESET, "timeout": TIMEOUT_RESET}
        return {"engine": self.apb[ADDR_CTRL] & 1, "streams": self.apb[ADDR_STREAM_EN],
                "lag": self.apb[ADDR_LAG] & 0xFFF, "timeout": self.apb[ADDR_TIMEOUT] & MASK16}

    def active(self, s):
        return bool(self.config["engine"] and (self.config["streams"] >> s) & 1)

    def group_runs(self, g):
        return bool(self.config["engine"] and (self.config["streams"] >> (4 * g)) & 15)

    def apply_config(self, epoch=None):
        if epoch is not None and epoch != self.reset_epoch:
            return
        if self.core_in_reset:
            return
        new = self.effective_config()
        old = self.config
        self.config = new
        for s in range(STREAMS):
            if not self.active(s):
                self.streams[s].started = False
                self.streams[s].filling = True
                self.streams[s].state_valid = False
        if not new["engine"]:
            if old["engine"] and self.busy():
                self.hazards.append((self.now, "engine stopped with jobs in flight"))
            self.queue = []
        else:
            self.queue = [job for job in self.queue if self.active(job.stream)]
        for g in range(GROUPS):
            runs = self.group_runs(g)
            if runs and self.trackers[g] is None:
                self.trackers[g] = Tracker(self.now)
                self.tracker_epoch[g] += 1
                self.arm_timeouts(g)
            elif not runs and self.trackers[g] is not None:
                self.trackers[g] = None
                self.tracker_epoch[g] += 1
            elif runs and new["timeout"] != old["timeout"]:
                self.arm_timeouts(g)
        self.schedule_fir()

    def arm_timeouts(self, g):
        tracker = self.trackers[g]
        self.timeout_epoch[g] += 1
        self.arm_timeout(g, "in", tracker.last_in)
        self.arm_timeout(g, "out", tracker.last_out)

    def arm_timeout(self, g, kind, last):
        self.at(last + self.config["timeout"], 2, self.timeout, g, kind, self.timeout_epoch[g], last)

    def timeout(self, g, kind, epoch, last):
        tracker = self.trackers[g]
        if tracker is None or epoch != self.timeout_epoch[g]:
            return
        if (tracker.last_in if kind == "in" else tracker.last_out) != last:
            return
        tracker.unlock()
        self.event("trk_err", 1 << g)

    # status

    def event(self, name, bits, time=None):
        time = self.now if time is None else time
        self.events.append((time, name, bits))

    def final_status(self, overloads):
        status = dict.fromkeys(STATUS_NAMES, 0)
        records = [(t, 0, name, bits) for t, name, bits in self.events + list(overloads)]
        records += [(t, 1, name, bits) for t, name, bits in self.clears]
        for t, kind, name, bits in sorted(records, key=lambda r: (r[0], r[1])):
            if kind == 0:
                if not self.apb_ignores(t):
                    status[name] |= bits
            elif name == "all":
                status = dict.fromkeys(STATUS_NAMES, 0)
            else:
                status[name] &= ~bits
        return status

    def apb_ignores(self, t):
        return any(start <= t <= end for start, end in self.preset_windows)

    # resets

    def core_reset(self):
        self.core_in_reset = True
        self.core_ready = False
        self.reset_epoch += 1
        for g in range(GROUPS):
            self.trackers[g] = None
            self.tracker_epoch[g] += 1
            self.timeout_epoch[g] += 1
        for stream in self.streams:
            stream.reset()
        self.lost += [job for job in self.queue]
        if self.fir_job is not None:
            self.lost.append(self.fir_job)
        self.lost += self.in_back + self.fifo
        self.queue = []
        self.fir_job = None
        self.in_back = []
        self.fifo = []
        self.fir_free = self.now
        self.port_free = 0
        self.config = {"engine": 0, "streams": 0, "lag": LAG_RESET, "timeout": TIMEOUT_RESET}
        if self.pending_commit is not None:
            self.pending_commit = None
            self.event("trk_err", COMMIT_DROP_BIT)

    def core_release(self):
        self.core_in_reset = False
        self.core_ready_at = self.now + 4
        self.at(self.now + 4, 0, self.set_core_ready, self.reset_epoch)
        self.at(self.now + self.timing.release, 1, self.apply_config, self.reset_epoch)

    def set_core_ready(self, epoch):
        if epoch == self.reset_epoch and not self.core_in_reset:
            self.core_ready = True

            # words held by s_ready during reset enter one per cycle
            for i, word in enumerate(self.waiting_words):
                self.at(self.now + i, 4, self.word, word)
            self.waiting_words = []

    def busy(self):
        return bool(self.queue or self.fir_job or self.in_back or self.fifo)

    def preset_assert(self):
        if self.busy():
            self.hazards.append((self.now, "presetn with jobs in flight"))
        self.apb_in_reset = True
        self.preset_start = self.now
        self.apb = self.apb_reset_values()
        self.clears.append((self.now, "all", 0))
        self.pending_commit = None
        self.preset_seen = True
        self.at(self.now + 5, 1, self.apply_config)

    def preset_release(self):
        self.apb_in_reset = False
        self.preset_windows.append((self.preset_start, self.now + 60))
        self.preset_seen = False
        self.at(self.now + self.timing.release, 1, self.apply_config)

    # control records

    def control_record(self, record):
        cycle, op, address, data = record
        if op == OP_WRITE:
            self.apb_write(address, data)
        elif op == OP_READ:
            self.reads.append((record, self.apb_read(address)))
        elif op == OP_RST_ASSERT:
            self.core_reset()
        elif op == OP_RST_RELEASE:
            self.core_release()
        elif op == OP_PRESET_ASSERT:
            self.preset_assert()
        elif op == OP_PRESET_RELEASE:
            self.preset_release()
        elif op in (OP_READY_LOW, OP_READY_HIGH, OP_READY_RANDOM):
            self.ready_mode = op
            self.ready_since = self.now
            self.schedule_pop()
        elif op == OP_END:
            self.end = self.now

    def apb_write(self, address, data):
        if self.apb_in_reset:
            return
        if address in (ADDR_CTRL, ADDR_STREAM_EN, ADDR_LAG, ADDR_TIMEOUT):
            mask = {ADDR_CTRL: 1, ADDR_STREAM_EN: 0xFFFFFFFF, ADDR_LAG: 0xFFF,
                    ADDR_TIMEOUT: MASK16}[address]
            self.apb[address] = data & mask
            if not self.preset_seen:
                self.at(self.now + self.timing.config, 1, self.apply_config, self.reset_epoch)
        elif address == ADDR_IRQ_EN:
            self.apb[address] = data & 0x1F
        elif address in (ADDR_LATE, ADDR_XRUN, ADDR_OVERLOAD, ADDR_TRK_ERR):
            name = STATUS_NAMES[(address - ADDR_LATE) // 4]
            self.clears.append((self.now, name, data))
        elif address == ADDR_COEF_ADDR:
            self.apb[address] = data & 0x3FF
        elif ADDR_COEF_DATA <= address < ADDR_COEF_DATA + 32:
            index = (address - ADDR_COEF_DATA) // 4
            self.apb["staging"][index] = data & 0xFFFFFFFF
            if index == 7 and self.core_ready and self.stopped():
                word = self.apb[ADDR_COEF_ADDR]
                self.pending_commit = (word, list(self.apb["staging"]))
                self.apb[ADDR_COEF_ADDR] = (word + 1) & 0x3FF
                self.at(self.now + self.timing.commit, 1, self.commit, self.pending_commit)

    def commit(self, pending):
        if self.pending_commit is not pending:
            return
        self.pending_commit = None
        word, staging = pending
        words = self.coef_words[-1].copy()
        words[word] = prototype.words_from_data(staging)[0]
        self.coef_words.append(words)
        self.firs.append(None)

    def stopped(self):
        return (not self.config["engine"] and self.fir_job is None and not self.in_back
                and not self.core_in_reset)

    # no word in the output FIFO or its port register, STATUS[3] from eco 1 on
    def drained(self):
        return not self.fifo

    def apb_read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address in (ADDR_CTRL, ADDR_STREAM_EN, ADDR_LAG, ADDR_TIMEOUT, ADDR_IRQ_EN,
                       ADDR_COEF_ADDR):
            return self.apb[address]
        if ADDR_COEF_DATA <= address < ADDR_COEF_DATA + 32:
            return self.apb["staging"][(address - ADDR_COEF_DATA) // 4]
        if address == ADDR_STATUS:
            locked = sum(1 << g for g in range(GROUPS)
                         if self.trackers[g] is not None and self.trackers[g].locked)
            drained = self.status_drained and self.drained()
            return (int(self.core_ready) | (int(self.core_ready and self.stopped()) << 1)
                    | (int(drained) << 3) | (locked << 8))
        if ADDR_LATE <= address <= ADDR_TRK_ERR:
            return self.final_status(())[STATUS_NAMES[(address - ADDR_LATE) // 4]]
        if ADDR_COEF_READ <= address < ADDR_COEF_READ + 32:
            lanes = self.coef_words[-1][self.apb[ADDR_COEF_ADDR]]
            data = prototype.coef_data(lanes.reshape(1, -1))
            return data[(address - ADDR_COEF_READ) // 4]
        if ADDR_TRK <= address < ADDR_TRK + 64:
            tracker = self.trackers[(address - ADDR_TRK) // 8]
            if tracker is None:
                return 0
            return tracker.average_out if address & 4 else tracker.average_in
        return 0

    # strobes and stream input

    def strobe(self, fs_in, fs_out):
        if self.core_in_reset:
            return
        for g in range(GROUPS):
            tracker = self.trackers[g]
            if tracker is None or not (fs_in >> g) & 1:
                continue
            tracker.strobe_in(self.now)
            self.arm_timeout(g, "in", self.now)
            if tracker.k % 2 == 0:
                for s in range(4 * g, 4 * g + 4):
                    stream = self.streams[s]
                    if self.active(s) and not stream.started:
                        stream.started = True
                        stream.start_frame = tracker.k
                        stream.write = (tracker.k << 6) & MASK20
                        stream.first = stream.write
                        stream.filling = True
            if self.source is not None:
                self.source.frame(self, g, tracker.k, self.now)
        for g in range(GROUPS):
            tracker = self.trackers[g]
            if tracker is None or not (fs_out >> g) & 1:
                continue
            result = tracker.strobe_out(self.now, self.config["lag"])
            self.arm_timeout(g, "out", self.now)
            if result.error:
                self.event("trk_err", 1 << g)
            self.frame_counter[g] += 1
            self.at(self.now + self.timing.result, 5, self.result, g, result,
                    self.tracker_epoch[g], self.frame_counter[g])

    def word(self, word, deferred=False):
        if self.core_in_reset or not self.core_ready:
            self.waiting_words.append(word)
            return

        # words behind a word that the ring guard holds enter one per cycle after it
        if self.now < self.port_free and not deferred:
            self.at(self.port_free, 4, self.word, word, True)
            self.port_free += 1
            return

        cycle, s, data = word
        stream = self.streams[s]
        if not stream.started:
            return
        # a deferred word enters when the guard lets the word ahead of it go, so never earlier
        release = self.guard_release(s, stream.write, self.now)
        early = release if deferred else self.guard_release(s, stream.write, self.now - EDGE_SLACK)
        late = self.guard_release(s, stream.write, self.now + EDGE_SLACK)
        if (early is None) != (late is None):
            self.hazards.append((self.now, f"word of stream {s} meets the ring guard at a sample edge"))
        if release is not None:
            self.guards.append((self.now, s, release))
            self.port_free = max(self.port_free, release)

        bits = np.array([1 if (data >> b) & 1 else -1 for b in range(WORD_BITS)], dtype=np.int8)
        base = stream.write & (RING_BITS - 1)
        stream.ring[base:base + WORD_BITS] = bits
        stream.write = (stream.write + WORD_BITS) & MASK20
        self.accepted[s].append(self.now)

    # end of the samples of the job in the FIR that still need bits that a word written at
    # `write` replaces, or None when no sample being read needs them
    def guard_release(self, s, write, time):
        job = self.fir_job
        if job is None or job.stream != s or job.silent or time >= job.started + JOB_CYCLES:
            return None
        release = None
        for i in range(max(0, (time - job.started) // SAMPLE_CYCLES), SAMPLES):
            oldest = (((job.position + i * job.step) >> 16) - (TAPS - 1)) & MASK20
            if signed(write - RING_BITS + WORD_BITS - 1 - oldest, 20) >= 0:
                release = job.started + SAMPLE_CYCLES * (i + 1)
        return release

    # window check and job queue

    def result(self, g, result, epoch, frame):
        if epoch != self.tracker_epoch[g] or self.trackers[g] is None:
            return
        order = 0
        for s in range(4 * g, 4 * g + 4):
            if self.active(s):
                order += 1
                self.at(self.now + order * self.timing.check, 5, self.check, s, result,
                        self.reset_epoch, frame)

    def check(self, s, result, epoch, frame):
        if epoch != self.reset_epoch or not self.active(s):
            return
        stream = self.streams[s]
        newest_first = (result.position >> 16) & MASK20
        newest_last = ((result.position + 7 * result.step) >> 16) & MASK20
        low = newest_first - (TAPS - 1)
        high = newest_last + 1
        silent = True
        if not stream.started or not result.locked:
            pass
        elif stream.filling and signed(low - stream.first, 20) < 0:
            pass
        else:
            stream.filling = False
            under = signed(stream.write - 1 - high, 20) < 0
            over = signed(low - (stream.write - 3968), 20) < 0
            if under or over:
                self.event("xrun", 1 << s)
                stream.started = False
                stream.filling = True
            else:
                silent = False

        ring = None if silent else stream.ring.copy()
        for job in self.queue:
            if job.stream == s:
                job.position = result.position
                job.step = result.step
                job.silent = silent
                job.ring = ring
                job.frame = frame
                job.checked = self.now
                job.replaced += 1
                self.event("late", 1 << s)
                return
        self.queue.append(Job(s, s // 4, self.now, result.position, result.step, silent, ring, frame))
        self.schedule_fir()

    # engine, back end and output FIFO

    def credit(self):
        in_flight = (self.fir_job is not None) + len(self.in_back)
        return in_flight < FIFO_DEPTH - len(self.fifo)

    def schedule_fir(self):
        if self.fir_job is not None or not self.queue or self.core_in_reset:
            return
        head = self.queue[0]
        start = max(self.fir_free, head.checked + self.timing.take, self.now)
        self.at(start, 6, self.take, self.reset_epoch)

    def take(self, epoch):
        if epoch != self.reset_epoch or self.fir_job is not None or not self.queue:
            return
        head = self.queue[0]
        if self.now < max(self.fir_free, head.checked + self.timing.take):
            self.schedule_fir()
            return
        if not self.credit():
            return
        self.queue.pop(0)
        if not head.silent:
            self.recheck(head)
        head.started = self.now
        head.coef_version = len(self.coef_words) - 1
        self.fir_job = head
        self.fir_free = self.now + JOB_CYCLES
        self.at(self.fir_free, 6, self.fir_done, head, self.reset_epoch)

    # window recheck at the take, on the write count two cycles later
    def recheck(self, job):
        s = job.stream
        stream = self.streams[s]
        oldest = ((job.position >> 16) - (TAPS - 1)) & MASK20

        def spoiled(write):
            return signed(oldest - (write - RING_BITS), 20) < 0

        before = sum(self.now - EDGE_SLACK <= t for t in self.accepted[s][-4:])
        after = sum(1 for time, _, _, action, args in self.heap
                    if action == self.word and args[0][1] == s and time <= self.now + EDGE_SLACK)
        outcomes = {spoiled(stream.write + WORD_BITS * n) for n in range(-before, after + 1)}
        if len(outcomes) > 1:
            self.hazards.append((self.now, f"word of stream {s} races its recheck"))
        if spoiled(stream.write):
            job.silent = True
            job.ring = None
            job.spoiled = True
            self.event("xrun", 1 << s)
            stream.started = False
            stream.filling = True

    def fir_done(self, job, epoch):
        if epoch != self.reset_epoch:
            return
        self.fir_job = None
        self.in_back.append(job)
        self.at(self.now + self.timing.back, 7, self.push, job, self.reset_epoch)
        self.schedule_fir()

    def push(self, job, epoch):
        if epoch != self.reset_epoch:
            return
        self.in_back.remove(job)
        stream = self.streams[job.stream]
        job.zero_state = not stream.state_valid
        stream.state_valid = self.active(job.stream)
        job.pushed = self.now
        self.fifo.append(job)
        self.schedule_pop()

    def schedule_pop(self):
        if not self.fifo or self.ready_mode == OP_READY_LOW:
            return
        delay = self.timing.pop_random if self.ready_mode == OP_READY_RANDOM else self.timing.pop
        head = self.fifo[0]
        time = max(head.pushed + delay, self.last_pop + 1, self.ready_since + delay, self.now)
        self.at(time, 8, self.pop, head, self.reset_epoch, self.ready_mode, self.ready_since)

    def pop(self, job, epoch, mode, since):
        if epoch != self.reset_epoch or not self.fifo or self.fifo[0] is not job:
            return
        if mode != self.ready_mode or since != self.ready_since:
            return
        self.fifo.pop(0)
        job.popped = self.now
        self.last_pop = self.now
        self.jobs[job.stream].append(job)
        self.schedule_pop()
        self.schedule_fir()

    # output words

    def fir(self, version):
        if self.firs[version] is None:
            self.firs[version] = FoldedFir(self.coef_words[version])
        return self.firs[version]

    def outputs(self):
        words = [[] for _ in range(STREAMS)]
        overloads = []
        for s in range(STREAMS):
            state = BackState()
            overloaded = False
            for job in self.jobs[s]:
                if job.zero_state or overloaded:
                    state = BackState()
                if job.silent:
                    samples = [0] * SAMPLES
                else:
                    samples = self.fir(job.coef_version).samples(job.ring, job.position, job.step)
                word, count = back_end(state, samples)
                overloaded = count > 0
                if overloaded:
                    overloads.append((job.pushed - STORE_TO_VALID, "overload", 1 << s))
                words[s].append(word)
        return words, overloads

    # everything that the latencies of the block must not change
    def outcome(self):
        produced = tuple(tuple((job.frame, job.group, job.silent, job.zero_state, job.replaced)
                               for job in self.jobs[s]) for s in range(STREAMS))
        events = tuple(sorted((name, bits) for _, name, bits in self.events))
        return produced, events, tuple(self.sent_words), tuple(
            (record, value) for record, value in self.reads)
