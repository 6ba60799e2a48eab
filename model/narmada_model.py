# ============================================================================
# narmada_model.py : bit-exact reference model of the chip data path
# ============================================================================

import math

# ---------------------------------------------------------------------------
# Time base and guard windows
# ---------------------------------------------------------------------------

# All times are in sample port cycles (40 ns). A core cycle is 8.695 ns.
SMP_NS = 40.0
CORE_NS = 8.695

# The guards below keep every predicted word independent of cycle timing.
# The model raises TimingHazard when a stimulus breaks one of them.
QUIET = 60            # frame inputs hold this long after a commit (276 core cycles)
DRIVE_BUSY = 100      # drive port idle this long after a commit (460 core cycles)
TACH_GUARD = 20       # tach edge to any SAMPLES last word
SOLVE_DONE = 1100     # a solve has ended (5,060 core cycles)
SOLVE_BUSY = 54       # a solve of one order or more cannot have ended (250 core cycles)
EXTRACT_BUSY = 2066   # extraction may still run (9,500 core cycles)
EXTRACT_GAP = 2152    # mark to mark when the first one extracts (9,900 core cycles)
SOFT_START_MIN = 1    # soft reset asserted, in cycles after the CTRL word
SOFT_START_MAX = 10
SOFT_END_MIN = 8      # soft reset released
SOFT_END_MAX = 20
CLEAR = 100           # memory clear after a reset or a BIST run ends
CLEAR_MIN = 55        # the clear after rst_n lasts at least this long (256 core cycles)
HANDOVER_MAX = 40     # SAMPLES last word to its status sampled (184 core cycles)
HANDOVER_MIN = 24     # status surely not yet sampled (110 core cycles)
PLACE_GUARD = 3       # point placement of a frame surely ended (14 core cycles)
PARSED = 4            # last word of a packet to a BIST edge that surely finds it parsed
PIN_SETTLE = 3        # words this close to rst_n are uncertain
TEST_FRAME_GAP = 400  # SAMPLES frames apart in the test modes, where a core cycle is a round
TEST_CLEAR = 300      # memory clear after entry to the test modes (256 rounds)
BIST_RUN = 1300       # nominal length of a BIST run, for the time line only

# FIFO occupancy when the port clock is faster than the core reads, in words.
# The estimate ignores the pointer synchronizers, which the margin covers.
FIFO_DEPTH = 16
FIFO_MARGIN = 5
FLOOD_SETTLE = 20     # overflow alarms have reached cfg_regs

# ---------------------------------------------------------------------------
# Alarm bits, status word 5
# ---------------------------------------------------------------------------

FIFO_OVERFLOW = 0x01
BAD_HEADER = 0x02
LENGTH_ERROR = 0x04
TACH = 0x08
SHORT_REV = 0x10
EXTRACT_OVERRUN = 0x20
SOLVE_LATE = 0x40

# ---------------------------------------------------------------------------
# Stimulus events
# ---------------------------------------------------------------------------

EVENT_WORD = 0x1
EVENT_IDLE = 0x2
EVENT_TACH = 0x3
EVENT_RESET = 0x4
EVENT_BIST = 0x5
EVENT_WAIT_FRAMES = 0x6
EVENT_MARKER = 0x7
EVENT_WAIT_BIST = 0x8
EVENT_PORT_CLOCK = 0x9
EVENT_PORT_HIGH = 0xA
EVENT_TEST_ENTRY = 0xB
EVENT_SCAN_ENABLE = 0xC
EVENT_END = 0xF


class TimingHazard(Exception):
    pass


# ---------------------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------------------

# Python's >> on an int rounds toward minus infinity, which is the >>> of
# the specification, so shifts are written with it throughout.
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def signed16(word):
    word &= 0xFFFF
    if word & 0x8000:
        return word - 0x10000
    return word


SINE = [round(32767 * math.sin(2 * math.pi * n / 128)) for n in range(128)]


def cosine(index):
    return SINE[(index + 32) % 128]


def sine(index):
    return SINE[index % 128]


# ---------------------------------------------------------------------------
# Configuration memory layout
# ---------------------------------------------------------------------------

ROW_BASE = [sum((length + 1) // 2 for length in range(1, row)) for row in range(16)]

MATRIX_WORDS = 256
FACTOR_WORDS = 72


def half(word, upper):
    shift = 32 if upper else 0
    return signed16(word >> shift), signed16(word >> (shift + 16))


def matrix_entry(words, channel, speaker):
    entry = 16 * channel + speaker
    return half(words[entry // 2], entry % 2)


def factor_reciprocal(words, row):
    return half(words[row // 2], row % 2)[0]


def factor_entry(words, row, column):
    return half(words[8 + ROW_BASE[row] + column // 2], column % 2)


# ---------------------------------------------------------------------------
# Data path arithmetic
# ---------------------------------------------------------------------------

def interpolate(older, newer, phase):
    return [x0 + (((x1 - x0) * phase) >> 7) for x0, x1 in zip(older, newer)]


def correlate(buffer, harmonic):
    result = []
    for channel in range(32):
        real = 0
        imag = 0
        for point in range(128):
            index = (harmonic * point) % 128
            sample = buffer[point][channel]
            real += sample * cosine(index)
            imag += sample * sine(index)
        result.append((saturate(real >> 14, 24), saturate((-imag) >> 14, 24)))
    return result


def average(old, new, shift):
    return (old[0] + ((new[0] - old[0]) >> shift),
            old[1] + ((new[1] - old[1]) >> shift))


def gradient(matrix, errors, counts=None):
    vector = []
    for speaker in range(16):
        real = 0
        imag = 0
        for channel in range(32):
            hr, hi = matrix_entry(matrix, channel, speaker)
            er, ei = errors[channel]
            real += hr * er + hi * ei
            imag += hr * ei - hi * er
        element = [saturate(real >> 15, 24), saturate(imag >> 15, 24)]
        if counts is not None and element != [real >> 15, imag >> 15]:
            counts['gradient_saturated'] += 1
        vector.append(element)
    return vector


def forward(factor, vector, counts=None):
    for row in range(16):
        real = 0
        imag = 0
        for column in range(row):
            lr, li = factor_entry(factor, row, column)
            wr, wi = vector[column]
            real += lr * wr - li * wi
            imag += lr * wi + li * wr
        tr = saturate(vector[row][0] - (real >> 12), 24)
        ti = saturate(vector[row][1] - (imag >> 12), 24)
        reciprocal = factor_reciprocal(factor, row)
        exact = [(tr * reciprocal) >> 12, (ti * reciprocal) >> 12]
        vector[row] = [saturate(exact[0], 24), saturate(exact[1], 24)]
        if counts is not None and vector[row] != exact:
            counts['substitution_saturated'] += 1
    return vector


def backward(factor, vector, counts=None):
    for row in reversed(range(16)):
        reciprocal = factor_reciprocal(factor, row)
        exact = [(vector[row][0] * reciprocal) >> 12, (vector[row][1] * reciprocal) >> 12]
        dr = saturate(exact[0], 24)
        di = saturate(exact[1], 24)
        if counts is not None and [dr, di] != exact:
            counts['substitution_saturated'] += 1
        vector[row] = [dr, di]
        for column in range(row):
            lr, li = factor_entry(factor, row, column)
            real = lr * dr + li * di
            imag = lr * di - li * dr
            vector[column] = [saturate(vector[column][0] - (real >> 12), 24),
                              saturate(vector[column][1] - (imag >> 12), 24)]
    return vector


def update(amplitude, step, mu, leak):
    leakage = (amplitude >> leak) if leak else 0
    return saturate(amplitude - leakage - ((step * mu) >> 16), 24)


def solve_order(matrix, factor, errors, amplitudes, mu, leak, counts=None):
    vector = gradient(matrix, errors, counts)
    forward(factor, vector, counts)
    backward(factor, vector, counts)
    result = []
    for speaker in range(16):
        ar, ai = amplitudes[speaker]
        dr, di = vector[speaker]
        new = (update(ar, dr, mu, leak), update(ai, di, mu, leak))
        if counts is not None and max(abs(new[0]), abs(new[1])) >= (1 << 23) - 1:
            counts['amplitude_saturated'] += 1
        result.append(new)
    return result


def synthesize(amplitudes, active, bank, harmonics, gains, point, counts=None):
    samples = []
    for speaker in range(16):
        total = 0
        for order in range(8):
            if not (active >> order) & 1:
                continue
            ar, ai = amplitudes[(bank >> order) & 1][order][speaker]
            index = (harmonics[order] * point) % 128
            total += ar * cosine(index) - ai * sine(index)
        level = saturate(total >> 23, 16)
        sample = saturate((level * gains[speaker]) >> 14, 16)
        if counts is not None:
            if level != total >> 23 or sample != (level * gains[speaker]) >> 14:
                counts['sample_saturated'] += 1
            if sample:
                counts['sample_nonzero'] += 1
        samples.append(sample)
    return samples


# ---------------------------------------------------------------------------
# Chip state
# ---------------------------------------------------------------------------

class Burst:
    def __init__(self, accepted):
        self.accepted = accepted
        self.words = []
        self.harmless = False
        self.may_overflow = False


class Swap:
    def __init__(self, time, covered, results):
        self.time = time
        self.covered = covered
        self.results = results
        self.dirty = 0
        self.frames = 0
        self.late = False


class Tracker:
    def __init__(self):
        self.pending = False
        self.started = False
        self.stopped = False
        self.index = 0
        self.previous = None
        self.previous_valid = False
        self.length = 0
        self.revolutions = 0
        self.locked = False
        self.placing = False
        self.place_length = 0
        self.next_point = 0
        self.position = 0
        self.last_point = 0
        self.buffer = None
        self.tainted = False
        self.muted = False


class Chip:
    def __init__(self):
        self.time = 0.0
        self.expect = []
        self.started = False
        self.ended = False
        self.counts = {name: 0 for name in (
            'frames', 'marks', 'solves', 'swaps', 'kept', 'late', 'extractions',
            'short', 'gradient_saturated', 'substitution_saturated', 'amplitude_saturated',
            'sample_saturated', 'sample_nonzero', 'masked_frames', 'cut', 'muted', 'held_solves',
            'late_clears', 'uncertain_clears')}
        self.matrix = [[None] * MATRIX_WORDS for _ in range(8)]
        self.factor = [[None] * FACTOR_WORDS for _ in range(8)]
        self.burst = None
        self.previous_valid = False
        self.tach_level = 0
        self.last_tach_edge = -1e9
        self.last_samples_word = -1e9
        self.last_word = -1e9
        self.recent_writes = []
        self.bist_running = False
        self.bist_done = 0
        self.bist_fail = 0
        self.pin_release = None
        self.last_commit = -1e9
        self.watch = None
        self.port_step = 1.0
        self.port_high = 0
        self.core_ns = CORE_NS
        self.test_mode = False
        self.shifted = False
        self.held_high = 0
        self.last_test_frame = -1e9
        self.fifo_level = 0.0
        self.flood_level = 0.0
        self.flood_possible = False
        self.flood_sure = False
        self.flood_first = None
        self.flood_last = -1e9
        self._reset_port()
        self._reset_core()
        self.seq = 0

    # -----------------------------------------------------------------------
    # Resets
    # -----------------------------------------------------------------------

    def _reset_port(self):
        self.adapt = 0
        self.output = 0
        self.harmonic = [k + 1 for k in range(8)]
        self.mu = 0
        self.leak = 0
        self.avg = 0
        self.swap = 1
        self.gain = [0x4000] * 16
        self.alarms = 0
        self.errors = 0
        self.overflows = 0
        self.overflows_unknown = False
        self.smp_resets = []
        self.core_resets = []
        self.drv_resets = []

    def _reset_core(self):
        self.tracker = Tracker()
        self.x0 = None
        self.x1 = None
        self.active = 0
        self.ready = 0
        self.bank = 0
        self.error_memory = [[(0, 0)] * 32 for _ in range(8)]
        self.amplitude = [[[(0, 0)] * 16 for _ in range(8)] for _ in range(2)]
        self.pending_swap = None
        self.solve_time = None
        self.extract_time = None
        self.clear_until = -1e9
        self.clear_sure_until = -1e9
        self.held_until = -1e9
        self.held_mask = 0

    # -----------------------------------------------------------------------
    # Stimulus input
    # -----------------------------------------------------------------------

    def feed(self, word):
        event = (word >> 28) & 0xF
        if self.ended:
            raise TimingHazard('event after END')
        if not self.started and event not in (EVENT_IDLE, EVENT_RESET):
            raise TimingHazard('the first active event must be a reset')
        if event == EVENT_WORD:
            self._cycle((word >> 16) & 1, word & 0xFFFF)
        elif event == EVENT_IDLE:
            cycles = word & 0xFFFFFF
            if cycles:
                self._cycle(0, 0)
                self._drain((cycles - 1) * self.port_step)
                self.time += (cycles - 1) * self.port_step
        elif event == EVENT_TACH:
            self._tach(word & 1)
        elif event == EVENT_RESET:
            self._reset_pin((word & 0xFFFF) / SMP_NS)
        elif event == EVENT_BIST:
            self._bist_start((word & 0xFFFF) / SMP_NS)
        elif event == EVENT_WAIT_FRAMES:
            raise TimingHazard('wait frames is not modelled')
        elif event == EVENT_MARKER:
            pass
        elif event == EVENT_WAIT_BIST:
            self._bist_wait()
        elif event == EVENT_PORT_CLOCK:
            self._port_clock(word & 0xFFFF)
        elif event == EVENT_PORT_HIGH:
            self._port_high(word & 0xFFFF)
        elif event == EVENT_TEST_ENTRY:
            self._test_entry((word >> 8) & 0xFF)
        elif event == EVENT_SCAN_ENABLE:
            self._scan_enable()
        elif event == EVENT_END:
            if self.burst is not None:
                self._end_burst()
            self.ended = True
        else:
            raise TimingHazard('unknown event %x' % event)

    def _cycle(self, valid, data):
        now = self.time
        if self.test_mode and valid and (data >> 8) != self.held_high:
            raise TimingHazard('smp_data[15:8] changed in a test mode')
        self._drain(self.port_step)
        if valid:
            if self.bist_running:
                raise TimingHazard('sample port traffic during BIST')
            if self.burst is None:
                if self.pin_release is not None and now < self.pin_release + PIN_SETTLE:
                    raise TimingHazard('burst starts too close to the end of rst_n')
                self.burst = Burst(not self.previous_valid)
                self.burst.harmless = (data >> 12) == 0x4 and (data & 0x1FF) >= 32
            self.burst.words.append((now, data))
            self.last_word = now
            if self.burst.accepted:
                self._fifo_write()
        elif self.burst is not None:
            if self.burst.accepted:
                self._fifo_write()
            self._end_burst()
        self.previous_valid = bool(valid)
        self.time = now + self.port_step

    # -----------------------------------------------------------------------
    # Port clock and FIFO occupancy
    # -----------------------------------------------------------------------

    def _port_clock(self, period_ps):
        if period_ps == 0:
            raise TimingHazard('port clock period of zero')
        if self.burst is not None:
            raise TimingHazard('port clock changed inside a burst')
        if self.port_high and period_ps <= self.port_high:
            raise TimingHazard('port clock period not above its high time')
        self.port_step = period_ps / 1000.0 / SMP_NS

    # The chip samples on the rising edge alone, so the high time changes
    # nothing that the model follows.
    def _port_high(self, high_ps):
        if high_ps and high_ps >= self.port_step * SMP_NS * 1000.0:
            raise TimingHazard('port clock high time not inside its period')
        self.port_high = high_ps

    def _drain(self, elapsed):
        self.fifo_level = max(0.0, self.fifo_level - elapsed * SMP_NS / self.core_ns)
        self.flood_level = max(0.0, self.flood_level - elapsed * SMP_NS / self.core_ns)

    # Words of a REGISTER burst above the last register change nothing, so
    # such a burst may meet a full FIFO. Any other burst must find room. The
    # flood level is not held at the depth: once it passes the depth by the
    # margin, at least one word has surely been dropped.
    def _fifo_write(self):
        burst = self.burst
        level = self.fifo_level + 1
        self.flood_level += 1
        if level + FIFO_MARGIN > FIFO_DEPTH:
            if not burst.harmless:
                raise TimingHazard('FIFO may overflow at %.1f' % self.time)
            burst.may_overflow = True
            if not self.flood_possible:
                self.flood_first = self.time
            self.flood_possible = True
            self.flood_last = self.time
            if self.flood_level > FIFO_DEPTH + FIFO_MARGIN:
                self.flood_sure = True
        self.fifo_level = min(level, float(FIFO_DEPTH))
        if not self.flood_possible:
            self.flood_level = self.fifo_level

    def _flood_end(self):
        if not self.flood_possible:
            return
        if not self.flood_sure:
            raise TimingHazard('FIFO overflow neither excluded nor certain')
        self.flood_possible = False
        self.flood_sure = False
        self.alarms |= FIFO_OVERFLOW
        self.overflows_unknown = True
        self._touch(self.flood_first)

    def _end_burst(self):
        burst = self.burst
        self.burst = None
        if not burst.accepted:
            return
        if burst.may_overflow:
            return
        if not burst.harmless:
            self._flood_end()
        start = burst.words[0][0]
        last = burst.words[-1][0]
        for word_time in self.smp_resets:
            if last < word_time + SOFT_START_MIN:
                continue
            if start > word_time + SOFT_END_MAX:
                continue
            if start < word_time + SOFT_END_MIN and last >= word_time + SOFT_START_MAX:
                return
            raise TimingHazard('burst at %.0f overlaps a sample domain reset uncertainly' % start)
        self._packet(burst.words, last + 1)

    # -----------------------------------------------------------------------
    # Packets
    # -----------------------------------------------------------------------

    def _packet(self, words, end):
        start, header = words[0]
        kind = header >> 12
        order = (header >> 9) & 7
        base = header & 0x1FF
        payload = words[1:]

        if kind == 0x1:
            if len(payload) == 32:
                self._commit_frame(payload[-1][0], [signed16(w) for _, w in payload])
            else:
                self._error(end, LENGTH_ERROR)

        elif kind in (0x2, 0x3):
            region = MATRIX_WORDS if kind == 0x2 else FACTOR_WORDS
            for group in range(len(payload) // 4):
                quad = payload[4 * group:4 * group + 4]
                value = 0
                for position, (_, w) in enumerate(quad):
                    value |= w << (16 * position)
                address = base + group
                if address < region:
                    self._config_write(quad[3][0], kind, order, address, value)
                else:
                    self._error(quad[3][0], LENGTH_ERROR)
            if len(payload) % 4:
                self._error(end, LENGTH_ERROR)

        elif kind == 0x4:
            for position, (when, w) in enumerate(payload):
                last = position == len(payload) - 1
                self._register(when, base + position, w, last)

        elif kind == 0x5:
            if len(payload) == 1:
                self._commit(end, payload[0][1] & 0xFF)
            else:
                self._error(end, LENGTH_ERROR)

        else:
            self._error(start, BAD_HEADER)

    def _error(self, when, alarm):
        self.alarms |= alarm
        self.errors += 1
        self._touch(when)

    def _alarm(self, alarm):
        self.alarms |= alarm
        if alarm & TACH:
            self.tracker.muted = True

    def _muted(self):
        return bool(self.alarms & TACH)

    def _config_write(self, when, kind, order, address, value):
        self._core_access(when)
        if when < self.held_until:
            raise TimingHazard('configuration write while a commit is held')
        memory = self.matrix if kind == 0x2 else self.factor
        memory[order][address] = value
        self.recent_writes = [write for write in self.recent_writes if when - write[0] <= PIN_SETTLE]
        self.recent_writes.append((when, memory, order, address))
        self.ready &= ~(1 << order)
        if self.pending_swap is not None:
            self.pending_swap.dirty |= 1 << order
        self._touch(when)

    # The parser is outside the core pipeline reset, so a commit that it takes
    # during that reset is held like one during the memory clear after it.
    def _commit(self, when, mask):
        if when < self.clear_until:
            self.held_until = max(self.held_until, self.clear_until)
            self.held_mask |= mask
        self.active |= mask
        self.ready |= mask
        self._touch(when)

    def _register(self, when, address, value, last):
        if address == 0:
            self.adapt = value & 1
            self.output = (value >> 1) & 1
            if value & 0x04:
                self._clear(when)
            if value & 0x08:
                if not last:
                    raise TimingHazard('words follow a sample domain reset in its own burst')
                self.smp_resets = [t for t in self.smp_resets if when - t < 100]
                self.smp_resets.append(when)
            if value & 0x10:
                self._soft_core(when)
            if value & 0x20:
                self._soft_drive(when)

        elif 1 <= address <= 8:
            harmonic = value & 0x7F
            if harmonic != self.harmonic[address - 1]:
                self._extract_quiet(when, 'HARM')
            self.harmonic[address - 1] = harmonic

        elif address == 9:
            if value != self.mu:
                self._solve_quiet(when, 'MU')
            self.mu = value

        elif address == 10:
            if (value & 0x1F) != self.leak:
                self._solve_quiet(when, 'LEAK')
            self.leak = value & 0x1F

        elif address == 11:
            if (value & 0x7) != self.avg:
                self._extract_quiet(when, 'AVG')
            self.avg = value & 0x7

        elif address == 12:
            if (value & 0xFF) != self.swap and self.pending_swap is not None:
                raise TimingHazard('SWAP changed while a swap is pending')
            self.swap = value & 0xFF

        elif 16 <= address <= 31:
            self.gain[address - 16] = value

        self._touch(when)

    def _clear(self, when):
        if when - self.flood_last < FLOOD_SETTLE:
            raise TimingHazard('CTRL.clear too close to a FIFO overflow')
        self.alarms = 0
        self.errors = 0
        self.overflows = 0
        self.overflows_unknown = False
        if self.watch is not None and when < self.watch[0] + QUIET:
            self._late_clear(when)

    # A clear soon after a commit cannot change the samples once the point
    # placement has ended, while the status packet shows it only if the clear
    # came before the hand-over. Bits that the clear may or may not reach are
    # masked, and the bits that it changed are not compared again.
    def _late_clear(self, when):
        commit, seq, words, clearing, inside, start = self.watch
        after = self._frame_words(seq, clearing, counts=False, inside=inside)
        delay = when - commit
        expected = list(words)
        settled = list(words)
        for index, ((mask, value), (_, other)) in enumerate(zip(words, after)):
            changed = (value ^ other) & mask
            if not changed:
                continue
            if index <= 16:
                if delay < PLACE_GUARD:
                    raise TimingHazard('CTRL.clear %.1f cycles after a commit may meet its placement' % delay)
            elif delay < HANDOVER_MIN:
                expected[index] = (mask, other & mask)
            elif delay <= HANDOVER_MAX:
                expected[index] = (mask & ~changed, value & mask & ~changed)
            settled[index] = (mask & ~changed, other & mask & ~changed)
        self.expect[start:start + len(words)] = expected
        self.watch = (commit, seq, settled, clearing, inside, start)
        self.counts['late_clears'] += 1
        if HANDOVER_MIN <= delay <= HANDOVER_MAX and expected != words:
            self.counts['uncertain_clears'] += 1

    def _extract_quiet(self, when, name):
        if self.extract_time is not None and when - self.extract_time < EXTRACT_BUSY:
            raise TimingHazard('%s changed while an extraction may run' % name)

    def _solve_quiet(self, when, name):
        if self.solve_time is not None and when - self.solve_time < SOLVE_DONE:
            raise TimingHazard('%s changed while a solve may run' % name)

    # -----------------------------------------------------------------------
    # Soft resets
    # -----------------------------------------------------------------------

    def _core_access(self, when, frame=False):
        for word_time in self.core_resets:
            if word_time + SOFT_START_MIN <= when <= word_time + SOFT_END_MAX:
                raise TimingHazard('core access at %.0f inside a core reset' % when)
        if frame:
            for word_time in self.drv_resets:
                if word_time + SOFT_START_MIN <= when <= word_time + SOFT_END_MAX:
                    raise TimingHazard('frame at %.0f inside a drive reset' % when)

    # bist_done and bist_fail belong to the BIST controller, which the core
    # reset leaves alone. A frame whose samples and status are surely with
    # the drive port before the reset acts is sent whole, so its words are
    # final.
    def _soft_core(self, when):
        if when - self.last_tach_edge < SOFT_END_MAX + 5:
            raise TimingHazard('tach active around a core reset')
        if self.watch is not None and when >= self.watch[0] + HANDOVER_MAX:
            self.watch = None
        self._reset_core()

        # the tach synchronizer leaves reset low, so a high tach reads as an edge
        self.tracker.pending = bool(self.tach_level)
        self.clear_until = when + SOFT_END_MAX + CLEAR
        self.core_resets.append(when)
        self._touch(when)

    def _soft_drive(self, when):
        if when - self.last_commit < DRIVE_BUSY:
            raise TimingHazard('drive reset while a frame may be in flight')
        self.seq = 0
        self.drv_resets.append(when)

    # -----------------------------------------------------------------------
    # Pin reset and BIST
    # -----------------------------------------------------------------------

    def _reset_pin(self, length):
        now = self.time
        if length < 5:
            raise TimingHazard('rst_n shorter than 200 ns')
        if now - self.last_commit < DRIVE_BUSY:
            raise TimingHazard('rst_n while a frame may be in flight')
        if now - self.last_tach_edge < 5:
            raise TimingHazard('tach edge around rst_n')
        if self.bist_running:
            raise TimingHazard('rst_n during BIST')

        # cut burst keeps only its settled memory writes
        if self.burst is not None and self.burst.accepted:
            self._cut_burst(now)
        if self.burst is not None:
            self.burst.accepted = False
        for when, memory, order, address in self.recent_writes:
            if when >= now - PIN_SETTLE:
                memory[order][address] = None
        self.recent_writes = []

        self.started = True
        self._reset_port()
        self._reset_core()
        self.tracker.pending = bool(self.tach_level)
        self.fifo_level = 0.0
        self.flood_level = 0.0
        self.flood_possible = False
        self.flood_sure = False
        self.watch = None
        self.seq = 0
        self.bist_done = 0
        self.bist_fail = 0
        self.time = now + length
        self.pin_release = self.time
        self.clear_until = self.time + CLEAR
        self.clear_sure_until = self.time + CLEAR_MIN

    # Entry to the test modes is a pin reset with test_mode set while rst_n is
    # low. Every unit then runs one cycle in each 40 ns round, so a round is
    # a core cycle and the memory clear takes 256 rounds.
    def _test_entry(self, high):
        if self.test_mode:
            raise TimingHazard('test mode entered twice')
        if self.port_step != 1.0 or self.port_high:
            raise TimingHazard('test mode entered with the port clock not at 40 ns')
        self._reset_pin(5)
        self.test_mode = True
        self.core_ns = SMP_NS
        self.held_high = high
        self.clear_until = self.time + TEST_CLEAR
        self.clear_sure_until = self.time + TEST_CLEAR

    # scan_en changes with the port idle, and the round after the change has
    # no group pulses, so the chip takes no word from this cycle. The scan
    # chains of a layout netlist move every register in shift, so no frame is
    # predicted after it.
    def _scan_enable(self):
        if not self.test_mode:
            raise TimingHazard('scan_en moved outside the test modes')
        if self.burst is not None or self.previous_valid:
            raise TimingHazard('scan_en moved inside a burst')
        self._drain(self.port_step)
        self.time += self.port_step
        self.shifted = True

    def _cut_burst(self, now):
        header = self.burst.words[0][1]
        kind = header >> 12
        if kind not in (0x2, 0x3):
            return
        order = (header >> 9) & 7
        base = header & 0x1FF
        memory = self.matrix if kind == 0x2 else self.factor
        region = MATRIX_WORDS if kind == 0x2 else FACTOR_WORDS
        payload = self.burst.words[1:]
        for group in range(len(payload) // 4):
            quad = payload[4 * group:4 * group + 4]
            address = base + group
            if address >= region:
                continue
            if quad[3][0] < now - PIN_SETTLE:
                value = 0
                for position, (_, w) in enumerate(quad):
                    value |= w << (16 * position)
                memory[order][address] = value
            else:
                memory[order][address] = None

    def _bist_start(self, length):
        now = self.time
        if self.burst is not None:
            raise TimingHazard('bist_start during a burst')
        if now - self.last_word < PARSED:
            raise TimingHazard('bist_start before the last packet has surely been parsed')
        if now - self.last_commit < DRIVE_BUSY:
            raise TimingHazard('bist_start while a frame may be in flight')
        if self.tracker.pending:
            raise TimingHazard('tach mark pending at bist_start')
        self.bist_running = True
        self.time = now + length

    def _bist_wait(self):
        if not self.bist_running:
            raise TimingHazard('wait bist without a run')
        self.time += BIST_RUN
        self.bist_running = False
        self.bist_done = 1
        self.bist_fail = 0

        # the run leaves unknown backgrounds in every macro
        self.matrix = [[None] * MATRIX_WORDS for _ in range(8)]
        self.factor = [[None] * FACTOR_WORDS for _ in range(8)]
        self.tracker.tainted = True

        # abandoned work and the memory clear
        self.pending_swap = None
        self.solve_time = None
        self.extract_time = None
        self.active = 0
        self.ready = 0
        self.bank = 0
        self.error_memory = [[(0, 0)] * 32 for _ in range(8)]
        self.amplitude = [[[(0, 0)] * 16 for _ in range(8)] for _ in range(2)]
        self.clear_until = self.time + CLEAR

    # -----------------------------------------------------------------------
    # Tach
    # -----------------------------------------------------------------------

    def _tach(self, level):
        now = self.time
        if level == self.tach_level:
            return
        if self.bist_running:
            raise TimingHazard('tach edge during BIST')
        if now - self.last_samples_word < TACH_GUARD:
            raise TimingHazard('tach edge too close to a SAMPLES packet')
        for word_time in self.core_resets:
            if word_time <= now <= word_time + SOFT_END_MAX + 5:
                raise TimingHazard('tach edge inside a core reset')
        if self.pin_release is not None and now < self.pin_release + 5:
            raise TimingHazard('tach edge right after rst_n')
        self.last_tach_edge = now
        self.tach_level = level
        if level:
            if self.tracker.pending:
                raise TimingHazard('two tach marks before one frame')
            self.tracker.pending = True

    # -----------------------------------------------------------------------
    # Frame commit
    # -----------------------------------------------------------------------

    def _commit_frame(self, when, data):
        self._core_access(when, frame=True)
        if self.shifted:
            raise TimingHazard('frame after shift, which scan chains would have moved')
        if self.test_mode:
            if when - self.last_test_frame < TEST_FRAME_GAP:
                raise TimingHazard('SAMPLES frames closer than %d rounds in a test mode' % TEST_FRAME_GAP)
            self.last_test_frame = when
        if when - self.last_tach_edge < TACH_GUARD:
            raise TimingHazard('SAMPLES last word too close to a tach edge')
        # A frame may see a held commit only if its status is surely sampled
        # before the clear after rst_n can end.
        inside = False
        if when < self.held_until:
            if when + HANDOVER_MAX > self.clear_sure_until:
                raise TimingHazard('frame while a commit is held in the memory clear')
            inside = True
        else:
            self.held_mask = 0
        self.last_samples_word = when
        clearing = when < self.clear_until

        self.x0 = self.x1
        self.x1 = data
        mark, buffer = self._track()

        if mark:
            if clearing:
                raise TimingHazard('mark frame during the memory clear')
            self.counts['marks'] += 1
            if self.pending_swap is not None:
                if when - self.pending_swap.time < SOLVE_DONE:
                    raise TimingHazard('mark before the solve has surely ended')
                self._do_swap()
            if self.extract_time is not None and when - self.extract_time < EXTRACT_GAP:
                raise TimingHazard('mark while the extraction may still run')
            self.extract_time = None
            if self.tracker.locked and self.adapt:
                if self._muted():
                    self.counts['held_solves'] += 1
                else:
                    self._start_solve(when)
            if buffer is not None:
                self._extract(buffer)
                self.extract_time = when
        else:
            self._swap_check(when)

        words = self._frame_words(self.seq, clearing, inside=inside)
        if clearing and not inside:
            self.counts['masked_frames'] += 1
        self.watch = (when, self.seq, words, clearing, inside, len(self.expect))
        self.expect.extend(words)
        self.counts['frames'] += 1
        self.seq = (self.seq + 1) & 0xFFF
        self.last_commit = when

    def _track(self):
        tracker = self.tracker
        buffer = None
        if tracker.pending:
            tracker.pending = False
            if tracker.started:
                length = 1024 if tracker.stopped else tracker.index + 1
                complete = False
                if tracker.placing:
                    self._place(length)
                    complete = tracker.next_point == 128
                    if not complete:
                        self._alarm(SHORT_REV)
                        self.counts['short'] += 1

                # The first revolution has no N_prev and is never valid.
                in_range = 64 <= length <= 1023
                known = tracker.previous is not None
                steady = known and abs(length - tracker.previous) <= tracker.previous // 8
                valid = in_range and steady
                if not valid and (known or not in_range):
                    self._alarm(TACH)
                tracker.locked = valid and tracker.previous_valid
                # A BIST run after point 0 overwrote the angle buffer, and a
                # revolution that the tach alarm touched is dropped likewise.
                if valid and complete:
                    if tracker.tainted:
                        self.counts['cut'] += 1
                    elif tracker.muted:
                        self.counts['muted'] += 1
                    else:
                        buffer = tracker.buffer
                tracker.previous_valid = valid
                tracker.previous = length
                tracker.length = length & 0x3FF
                tracker.revolutions = (tracker.revolutions + 1) & 0xFFFF
            tracker.started = True
            tracker.stopped = False
            tracker.index = 0
            tracker.placing = tracker.locked
            tracker.place_length = tracker.previous
            tracker.next_point = 0
            tracker.position = 0
            tracker.last_point = 0
            tracker.buffer = [None] * 128
            tracker.tainted = False
            tracker.muted = self._muted()
            if tracker.placing:
                self._place(0)
            return True, buffer

        if tracker.started and not tracker.stopped:
            if tracker.index == 1023:
                tracker.stopped = True
                tracker.locked = False
                tracker.placing = False
                tracker.previous_valid = False
                tracker.last_point = 0
                self._alarm(TACH)
            else:
                tracker.index += 1
                if tracker.placing:
                    self._place(tracker.index)
        return False, None

    def _place(self, frame):
        tracker = self.tracker
        while tracker.next_point < 128 and tracker.position <= 128 * frame:
            phase = tracker.position - 128 * (frame - 1)
            if not 1 <= phase <= 128:
                raise AssertionError('phase out of range')
            tracker.buffer[tracker.next_point] = interpolate(self.x0, self.x1, phase)
            tracker.last_point = tracker.next_point
            tracker.next_point += 1
            tracker.position += tracker.place_length

    # -----------------------------------------------------------------------
    # Extraction, solve and bank swap
    # -----------------------------------------------------------------------

    def _extract(self, buffer):
        self.counts['extractions'] += 1
        for order in range(8):
            coefficients = correlate(buffer, self.harmonic[order])
            memory = self.error_memory[order]
            for channel in range(32):
                memory[channel] = average(memory[channel], coefficients[channel], self.avg)

    def _start_solve(self, when):
        results = {}
        for order in range(8):
            if not (self.ready >> order) & 1:
                continue
            if None in self.matrix[order] or None in self.factor[order]:
                results[order] = None
                continue
            amplitudes = self.amplitude[(self.bank >> order) & 1][order]
            results[order] = solve_order(self.matrix[order], self.factor[order],
                                         self.error_memory[order], amplitudes,
                                         self.mu, self.leak, self.counts)
        self.pending_swap = Swap(when, self.ready, results)
        self.solve_time = when
        self.counts['solves'] += 1

    def _swap_check(self, when):
        pending = self.pending_swap
        if pending is None:
            return
        pending.frames += 1
        elapsed = when - pending.time
        if not pending.late:
            if pending.frames < max(self.swap, 1):
                return
            if elapsed >= SOLVE_DONE:
                self._do_swap()
            elif elapsed <= SOLVE_BUSY and pending.covered:
                pending.late = True
                self._alarm(SOLVE_LATE)
                self.counts['late'] += 1
            else:
                raise TimingHazard('swap frame %.0f cycles after the mark is uncertain' % elapsed)
        elif elapsed >= SOLVE_DONE:
            self._do_swap()
        elif elapsed > SOLVE_BUSY:
            raise TimingHazard('frame %.0f cycles after a late mark is uncertain' % elapsed)

    def _do_swap(self):
        pending = self.pending_swap
        self.pending_swap = None
        for order in range(8):
            if not (pending.covered >> order) & 1:
                continue
            if (pending.dirty >> order) & 1:
                self.counts['kept'] += 1
                continue
            result = pending.results[order]
            if result is None:
                raise TimingHazard('order %d swapped with unknown configuration data' % order)
            other = 1 - ((self.bank >> order) & 1)
            self.amplitude[other][order] = result
            self.bank ^= 1 << order
            self.counts['swaps'] += 1

    # -----------------------------------------------------------------------
    # Drive frames and status
    # -----------------------------------------------------------------------

    def _samples(self, counts=None, hidden=0):
        if not (self.tracker.locked and self.output) or self._muted():
            return [0] * 16
        return synthesize(self.amplitude, self.active & ~hidden, self.bank, self.harmonic,
                          self.gain, self.tracker.last_point, counts)

    def status(self, clearing=False, hidden=0):
        tracker = self.tracker
        active = self.active & ~hidden
        ready = self.ready & ~hidden
        word0 = (int(tracker.locked) | (int(self.alarms != 0) << 1) | (self.bist_done << 2)
                 | (self.bist_fail << 3) | (int(not clearing) << 5) | (active << 8))
        word1 = ready | (self.bank << 8)
        word2 = tracker.length & 0x3FF
        word6 = min(self.errors, 255) | (min(self.overflows, 255) << 8)
        word7 = tracker.revolutions & 0xFFFF
        return [word0, word1, word2, 0, 0, self.alarms, word6, word7]

    def _frame_words(self, seq, clearing, counts=True, inside=False):
        hidden = self.held_mask if inside else 0
        samples = self._samples(self.counts if counts else None, hidden)
        words = [(0xFFFF, 0x1000 | seq)]
        words += [(0xFFFF, sample & 0xFFFF) for sample in samples]
        words.append((0xFFFF, 0x2000 | seq))
        masks = [0xFFFF] * 8
        masks[3] = 0
        masks[4] = 0
        if clearing and not inside:
            masks[0] &= ~0x20
        if self.overflows_unknown:
            masks[6] &= 0x00FF
        for index, value in enumerate(self.status(clearing, hidden)):
            words.append((masks[index], value & masks[index]))

        # drv_data[7:0] carry the scan outputs in the test modes
        if self.test_mode:
            words = [(mask & 0xFF00, value & mask & 0xFF00) for mask, value in words]
        return words

    def _touch(self, when):
        if self.watch is None:
            return
        commit, seq, words, clearing, inside, _ = self.watch
        if when >= commit + QUIET:
            return
        again = self._frame_words(seq, clearing, counts=False, inside=inside)
        for (mask, value), (_, other) in zip(words, again):
            if (value ^ other) & mask:
                raise TimingHazard('state changed %.0f cycles after a frame commit' % (when - commit))

    # -----------------------------------------------------------------------
    # Builder queries
    # -----------------------------------------------------------------------

    def solve_busy(self, when):
        return self.solve_time is not None and when - self.solve_time < SOLVE_DONE

    def extract_busy(self, when):
        return self.extract_time is not None and when - self.extract_time < EXTRACT_BUSY

    def core_cycles(self):
        return self.time * SMP_NS / CORE_NS


# ---------------------------------------------------------------------------
# Replay of a case folder
# ---------------------------------------------------------------------------

def replay(directory):
    import os

    def read(name):
        with open(os.path.join(directory, name)) as handle:
            return [int(line, 16) for line in handle.read().split()]

    chip = Chip()
    for word in read('stim.hex'):
        chip.feed(word)
        if chip.ended:
            break
    count = read('expect.len')[0]
    expect = read('expect.hex')[:count]
    ours = [(mask << 16) | value for mask, value in chip.expect]
    if ours != expect:
        first = next(index for index, (a, b) in enumerate(zip(ours + [None] * count, expect)) if a != b)
        raise SystemExit('%s: expected words differ from word %d' % (directory, first))
    print('%s: %d frames, %d words, %.0f core cycles' % (directory, chip.counts['frames'],
                                                        len(ours), chip.core_cycles()))


if __name__ == '__main__':
    import sys
    for folder in sys.argv[1:]:
        replay(folder)
