#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench stimulus and expected drive words
# ============================================================================

import argparse
import math
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import narmada_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, 'tests', 'cases')
MAX_LINES = 262144

ADAPT = 0x01
OUTPUT = 0x02
CLEAR = 0x04
RST_SMP = 0x08
RST_CORE = 0x10
RST_DRV = 0x20

SAMPLES = 0x1000
MATRIX = 0x2000
FACTOR = 0x3000
REGISTER = 0x4000
COMMIT = 0x5000


# ---------------------------------------------------------------------------
# Shaft and microphones
# ---------------------------------------------------------------------------

class Rotor:
    def __init__(self):
        self.countdown = None
        self.lengths = deque()
        self.length = 64
        self.phase = 0

    def plan(self, lead, lengths):
        self.countdown = lead
        self.lengths = deque(lengths)

    def peek(self):
        return self.countdown == 0, self.phase / self.length

    def next(self):
        mark = self.countdown == 0
        if mark:
            self.phase = 0
            if self.lengths:
                self.length = self.lengths.popleft()
                self.countdown = self.length
            else:
                self.countdown = None
        angle = self.phase / self.length
        self.phase += 1
        if self.countdown is not None:
            self.countdown -= 1
        return mark, angle


class Acoustics:
    def __init__(self, rng, tones, noise=40, hot=()):
        self.rng = rng
        self.noise = noise
        self.tones = []
        for harmonic, level in tones:
            amplitudes = [level * rng.uniform(0.3, 1.0) for _ in range(32)]
            phases = [rng.uniform(0, 2 * math.pi) for _ in range(32)]
            self.tones.append((harmonic, amplitudes, phases))
        self.hot = set(hot)

    def samples(self, angle):
        values = []
        for channel in range(32):
            total = self.rng.gauss(0, self.noise)
            for harmonic, amplitudes, phases in self.tones:
                total += amplitudes[channel] * math.cos(2 * math.pi * harmonic * angle + phases[channel])
            if channel in self.hot:
                total *= 4
            values.append(max(-32768, min(32767, int(round(total)))))
        return values


# ---------------------------------------------------------------------------
# Transfer matrices and factors
# ---------------------------------------------------------------------------

def pack(parts):
    value = 0
    for position, part in enumerate(parts):
        value |= (int(part) & 0xFFFF) << (16 * position)
    return value


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def cholesky(normal):
    size = len(normal)
    lower = [[0j] * size for _ in range(size)]
    for row in range(size):
        for column in range(row + 1):
            inner = sum(lower[row][k] * lower[column][k].conjugate() for k in range(column))
            rest = normal[row][column] - inner
            if row == column:
                lower[row][row] = complex(math.sqrt(rest.real), 0)
            else:
                lower[row][column] = rest / lower[column][column]
    return lower


class OrderData:
    def __init__(self, rng, scale, beta=0.1, raw_factor=None):
        self.rng = rng
        self.entries = [[complex(clamp16(rng.uniform(-scale, scale)), clamp16(rng.uniform(-scale, scale)))
                         for _ in range(16)] for _ in range(32)]
        if raw_factor == 'wild':
            self._raw_factor(2000, 30000, 9000)
        elif raw_factor == 'tame':
            self._raw_factor(3000, 5000, 300)
        else:
            self._host_factor(beta)

    def _host_factor(self, beta):
        scaled = [[entry / 32768 for entry in row] for row in self.entries]
        normal = [[sum(scaled[c][i].conjugate() * scaled[c][j] for c in range(32)) for j in range(16)]
                  for i in range(16)]
        mean = sum(normal[i][i].real for i in range(16)) / 16
        for i in range(16):
            normal[i][i] += beta * mean
        lower = cholesky(normal)
        self.reciprocal = [clamp16(4096 / lower[i][i].real) for i in range(16)]
        self.lower = [[complex(clamp16(lower[i][j].real * 4096), clamp16(lower[i][j].imag * 4096))
                       for j in range(16)] for i in range(16)]

    def _raw_factor(self, low, high, spread):
        rng = self.rng
        self.reciprocal = [rng.randint(low, high) for _ in range(16)]
        self.lower = [[complex(rng.randint(-spread, spread), rng.randint(-spread, spread)) for _ in range(16)]
                      for _ in range(16)]

    def matrix_words(self):
        words = []
        for word in range(256):
            even = self.entries[(2 * word) // 16][(2 * word) % 16]
            odd = self.entries[(2 * word + 1) // 16][(2 * word + 1) % 16]
            words.append(pack([even.real, even.imag, odd.real, odd.imag]))
        return words

    def factor_words(self):
        rng = self.rng
        words = [0] * 72
        for word in range(8):
            words[word] = pack([self.reciprocal[2 * word], rng.randint(-32768, 32767),
                                self.reciprocal[2 * word + 1], rng.randint(-32768, 32767)])
        for row in range(1, 16):
            for pair in range((row + 1) // 2):
                even = self.lower[row][2 * pair]
                if 2 * pair + 1 < row:
                    odd = self.lower[row][2 * pair + 1]
                else:
                    odd = complex(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                words[8 + model.ROW_BASE[row] + pair] = pack([even.real, even.imag, odd.real, odd.imag])
        return words

    def perturb(self, count):
        rng = self.rng
        for _ in range(count):
            channel = rng.randrange(32)
            speaker = rng.randrange(16)
            self.entries[channel][speaker] = complex(rng.randint(-12000, 12000), rng.randint(-12000, 12000))


# ---------------------------------------------------------------------------
# Stimulus builder
# ---------------------------------------------------------------------------

class Stimulus:
    def __init__(self, name, seed, spacing=36):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.chip = model.Chip()
        self.words = []
        self.rotor = Rotor()
        self.acoustics = Acoustics(self.rng, [])
        self.spacing = spacing
        self.header_noise = False
        self.last_frame_start = -1e9
        self.purpose = []
        self.orders = {}
        self.jitter = None
        self.short_high = False
        self.due = []

    # events

    def now(self):
        return self.chip.time

    def emit(self, word):
        self.words.append(word)
        self.chip.feed(word)

    def idle(self, cycles):
        cycles = int(math.ceil(cycles))
        while cycles > 0:
            step = min(cycles, 0xFFFFFF)
            if self.due:
                step = min(step, max(1, int(math.ceil((self.due[0][0] - self.now()) / self.chip.port_step))))
            self.emit((model.EVENT_IDLE << 28) | step)
            cycles -= step
            self.due_marker()

    def idle_until(self, time):
        if time > self.now():
            self.idle((time - self.now()) / self.chip.port_step)

    def tach(self, level):
        self.emit((model.EVENT_TACH << 28) | level)

    def reset(self, nanoseconds=200):
        self.emit((model.EVENT_RESET << 28) | nanoseconds)

    def bist(self, nanoseconds=100):
        self.emit((model.EVENT_BIST << 28) | nanoseconds)

    def wait_bist(self):
        self.emit(model.EVENT_WAIT_BIST << 28)

    def port_clock(self, picoseconds):
        self.emit((model.EVENT_PORT_CLOCK << 28) | picoseconds)

    def port_high(self, picoseconds):
        self.emit((model.EVENT_PORT_HIGH << 28) | picoseconds)

    # Short and long high times alternate around the point where the bench
    # drives the word, a quarter period after the rising edge.
    def jitter_high(self):
        self.short_high = not self.short_high
        if self.short_high:
            return self.jitter.randrange(6000, 9000)
        return self.jitter.randrange(11000, 34000)

    def test_entry(self, high):
        self.emit((model.EVENT_TEST_ENTRY << 28) | (high << 8))

    def scan_enable(self, level):
        self.emit((model.EVENT_SCAN_ENABLE << 28) | level)

    # In the test modes smp_data[15:8] stay at the level set on entry and only
    # the scan inputs, smp_data[7:0], carry data.
    def test_frame(self, high):
        words = [(high << 8) | self.rng.randrange(256) for _ in range(33)]
        self.port_words(words)
        self.idle(1)

    def marker(self, code):
        self.emit((model.EVENT_MARKER << 28) | code)

    # A marker set for a later time goes in at the first port cycle that
    # reaches it, also inside a burst.
    def marker_at(self, time, code):
        self.due = sorted(self.due + [(time, code)])

    def due_marker(self):
        while self.due and self.now() >= self.due[0][0]:
            self.marker(self.due.pop(0)[1])

    def end(self):
        self.idle(40)
        self.emit(model.EVENT_END << 28)

    def port_words(self, words):
        for word in words:
            self.due_marker()
            if self.jitter is not None:
                self.port_high(self.jitter_high())
            self.emit((model.EVENT_WORD << 28) | (1 << 16) | (word & 0xFFFF))

    def packet(self, words, quiet=True):
        if quiet:
            self.idle_until(self.chip.last_commit + model.QUIET)
        self.port_words(words)
        self.idle(1)

    # packets

    def registers(self, base, values, quiet=True):
        self.packet([REGISTER | base] + list(values), quiet)

    def control(self, value, quiet=True):
        self.registers(0, [value], quiet)

    def configure(self, control, harmonics, mu, leak, average, swap, quiet=True):
        self.registers(0, [control] + list(harmonics) + [mu, leak, average, swap], quiet)

    def memory(self, kind, order, base, words, quiet=True):
        payload = []
        for word in words:
            payload += [(word >> (16 * position)) & 0xFFFF for position in range(4)]
        self.packet([kind | (order << 9) | base] + payload, quiet)

    def load(self, order, data, quiet=True):
        self.orders[order] = data
        self.memory(MATRIX, order, 0, data.matrix_words(), quiet)
        self.memory(FACTOR, order, 0, data.factor_words(), quiet)

    def commit(self, mask, quiet=True):
        self.packet([COMMIT, mask], quiet)

    # frames

    def frame(self, spacing=None, advance=True):
        if spacing is None:
            spacing = self.spacing
        if advance:
            mark, angle = self.rotor.next()
        else:
            mark, angle = self.rotor.peek()
        data = self.acoustics.samples(angle)
        self.idle_until(self.last_frame_start + spacing)
        if mark:
            self.idle_until(self.chip.last_samples_word + model.TACH_GUARD)
            self.tach(1)
            self.idle(10)
            self.tach(0)
        else:
            self.idle_until(self.chip.last_tach_edge + model.TACH_GUARD - 32)
        self.last_frame_start = self.now()
        header = SAMPLES | (self.rng.randrange(0x1000) if self.header_noise else 0)
        self.packet([header] + data, quiet=False)
        return mark

    def frames(self, count, spacing=None, after=None):
        for _ in range(count):
            mark = self.frame(spacing)
            if after is not None:
                after(mark)

    def until_mark(self, spacing=None, after=None):
        while True:
            mark = self.frame(spacing)
            if after is not None:
                after(mark)
            if mark:
                return

    def start(self):
        self.reset(400)
        self.idle(8)

    # The tach synchronizer leaves reset low, so a tach held high through the
    # end of a reset reads as an edge and the first frame becomes a mark frame.
    def reset_with_tach_high(self, nanoseconds=400):
        self.tach(1)
        self.idle(10)
        self.reset(nanoseconds)
        self.idle(8)
        self.tach(0)

    # Mark frame with a CTRL write in the same stream, right ahead of its
    # SAMPLES burst or a given number of idle cycles behind it. The port clock
    # is changed only after the tach pulse, which keeps its guard in time.
    def mark_frame_with_control(self, control, ahead=False, gap=1, port=40000):
        chip = self.chip
        while not self.rotor.peek()[0]:
            self.frame()
        mark, angle = self.rotor.next()
        if not mark:
            raise RuntimeError('%s: no mark planned for this frame' % self.name)
        data = self.acoustics.samples(angle)
        self.idle_until(self.last_frame_start + self.spacing)
        if ahead:
            self.idle_until(chip.last_commit + model.QUIET)
        self.idle_until(chip.last_samples_word + model.TACH_GUARD)
        self.tach(1)
        self.idle(10)
        self.tach(0)
        self.idle_until(chip.last_tach_edge + model.TACH_GUARD)
        self.last_frame_start = self.now()
        if port != 40000:
            self.port_clock(port)
        if ahead:
            self.port_words([REGISTER, control])
            self.idle(1)
        self.port_words([SAMPLES] + data)
        self.idle(1)
        if not ahead:
            self.idle(gap - 1)
            self.port_words([REGISTER, control])
            self.idle(1)
        if port != 40000:
            self.port_clock(40000)

    def until_locked(self):
        while not self.chip.tracker.locked:
            self.frame()

    def settle_after_reset(self):
        self.idle_until(self.chip.clear_until + 1)

    # output

    def write(self, description, root=CASES):
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)

        events = []
        for word in self.words:
            if events and (word >> 28) == model.EVENT_IDLE and (events[-1] >> 28) == model.EVENT_IDLE:
                total = (events[-1] & 0xFFFFFF) + (word & 0xFFFFFF)
                if total <= 0xFFFFFF:
                    events[-1] = (model.EVENT_IDLE << 28) | total
                    continue
            events.append(word)
        if events[-1] != model.EVENT_END << 28:
            events.append(model.EVENT_END << 28)

        expect = [(mask << 16) | value for mask, value in self.chip.expect]
        if len(events) > MAX_LINES or len(expect) + 1 > MAX_LINES:
            raise RuntimeError('%s: case files exceed %d lines' % (self.name, MAX_LINES))

        with open(os.path.join(directory, 'stim.hex'), 'w') as handle:
            handle.write(''.join('%08x\n' % word for word in events))
        with open(os.path.join(directory, 'expect.hex'), 'w') as handle:
            handle.write(''.join('%08x\n' % word for word in expect))
            handle.write('%08x\n' % (model.EVENT_END << 28))
        with open(os.path.join(directory, 'expect.len'), 'w') as handle:
            handle.write('%x\n' % len(expect))

        counts = self.chip.counts
        cycles = int(self.chip.core_cycles())
        summary = {
            'stim': len(events),
            'expect': len(expect),
            'frames': counts['frames'],
            'cycles': cycles,
        }
        lines = [
            'Case %s, generated by model/gen_cases.py from seed %d.' % (self.name, self.seed),
            '',
        ]
        lines += description
        if self.purpose:
            lines += [''] + self.purpose
        lines += [
            '',
            'Stimulus events          %d' % len(events),
            'Expected drive words     %d' % len(expect),
            'Drive frames             %d' % counts['frames'],
            'Estimated core cycles    %d' % cycles,
            '',
            'Model counts: marks %d, extractions %d, solves %d, order swaps %d, orders kept %d,'
            % (counts['marks'], counts['extractions'], counts['solves'], counts['swaps'], counts['kept']),
            'late solves %d, short revolutions %d, saturated gradient elements %d, saturated'
            % (counts['late'], counts['short'], counts['gradient_saturated']),
            'substitution results %d, saturated amplitudes %d, saturated samples %d, nonzero'
            % (counts['substitution_saturated'], counts['amplitude_saturated'], counts['sample_saturated']),
            'samples %d.' % counts['sample_nonzero'],
            '',
            'Masked: status words 3 and 4 (solve cycles) in every status packet.',
        ]
        if counts['muted'] or counts['held_solves']:
            lines.append('Held by the tach alarm: revolutions not extracted %d, solves not started %d.'
                         % (counts['muted'], counts['held_solves']))
        if counts['uncertain_clears']:
            lines.append('Masked: the alarm bits and error counts that a CTRL.clear may or may not reach before')
            lines.append('the status is sampled, in %d of the %d frames followed closely by a clear.'
                         % (counts['uncertain_clears'], counts['late_clears']))
        if counts['masked_frames']:
            lines.append('Masked: status word 0 bit 5 (memory clear done) in %d frames committed while'
                         % counts['masked_frames'])
            lines.append('a memory clear may still run.')
        if self.chip.test_mode:
            lines.append('Masked: the low byte of every word of a frame sent in a test mode, and every')
            lines.append('word from the first shift round on.')
        with open(os.path.join(directory, 'case.txt'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        return summary


# ---------------------------------------------------------------------------
# Shared sequences
# ---------------------------------------------------------------------------

def gains(rng, low=0x2000, high=0x7000):
    return [rng.randrange(low, high) for _ in range(16)]


def tones_for(rng, harmonics, level):
    tones = [(harmonic, level * rng.uniform(0.5, 1.0)) for harmonic in sorted(set(harmonics))]
    tones.append((rng.randint(20, 40), level * 0.3))
    return tones


def standard_start(stimulus, harmonics, mu, leak, average, swap, orders, scale=5000, control=ADAPT | OUTPUT):
    rng = stimulus.rng
    stimulus.start()
    stimulus.configure(control, harmonics, mu, leak, average, swap)
    stimulus.registers(16, gains(rng))
    mask = 0
    for order in orders:
        stimulus.load(order, OrderData(rng, scale))
        mask |= 1 << order
    stimulus.commit(mask)
    stimulus.settle_after_reset()
    return mask


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run_smoke():
    stimulus = Stimulus('smoke', 101)
    rng = stimulus.rng
    harmonics = [1, 3, 2, 4, 5, 6, 7, 8]
    standard_start(stimulus, harmonics, mu=0x6000, leak=0, average=1, swap=32, orders=[0, 1])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1, 3], 7000))
    stimulus.rotor.plan(3, [64] * 7)
    stimulus.frames(3 + 64 * 6 + 40)
    stimulus.control(ADAPT)
    stimulus.frames(8)
    stimulus.control(ADAPT | OUTPUT)
    stimulus.frames(56)

    # gains reach the parser back to back from a fast port clock
    stimulus.idle_until(stimulus.chip.last_commit + model.QUIET)
    stimulus.port_clock(5000)
    stimulus.port_words([REGISTER | 16] + gains(rng, 0x1000, 0x7000))
    stimulus.idle(1)
    stimulus.port_clock(40000)
    stimulus.frames(6)

    # FIFO overflow by register bursts above the last register
    stimulus.idle_until(stimulus.chip.last_commit + model.QUIET)
    stimulus.port_clock(6000)
    for _ in range(150):
        stimulus.port_words([REGISTER | 64] + [0x6000] * rng.randint(1, 5))
        stimulus.idle(rng.randint(1, 2))
    stimulus.idle(40)
    stimulus.port_clock(40000)
    stimulus.idle(5)
    stimulus.frames(4)
    stimulus.control(ADAPT | OUTPUT | CLEAR)
    stimulus.frames(4)

    # BIST with every unit idle
    chip = stimulus.chip
    quiet = chip.last_commit + model.DRIVE_BUSY
    if chip.extract_time is not None:
        quiet = max(quiet, chip.extract_time + model.EXTRACT_BUSY)
    if chip.solve_time is not None:
        quiet = max(quiet, chip.solve_time + model.SOLVE_DONE)
    stimulus.idle_until(quiet)
    stimulus.bist(100)
    stimulus.wait_bist()
    stimulus.settle_after_reset()
    stimulus.frames(3)
    stimulus.end()
    return stimulus, [
        'Reset, registers, orders 0 and 1 loaded and committed, revolutions of 64 frames with output',
        'and adaptation on. Lock at the fourth mark, the first extraction at the fifth, and amplitudes',
        'that move from the sixth mark on, with bank swaps 32 frames after each mark. CTRL.output is',
        'cleared for eight frames while the amplitudes are nonzero.',
        '',
        'The sixteen gains are then written in one REGISTER burst at a port clock of 5 ns, so that the',
        'parser takes its words on consecutive cycles. At 6 ns a stream of 150 REGISTER bursts of 1 to',
        '5 words to address 64 overflows the FIFO. Every payload word is 0x6000, which would raise',
        'bad_header if a burst ever lost its header. The overflow alarm is set and the overflow count',
        'is masked until CTRL.clear. Last, a BIST run is started while every unit is idle and must end.',
    ]


# Power window: the solve of the eighth mark, which the RTL takes 4,202
# cycles for (status word 3). The mark frame commits about 3.5 smp_clk
# cycles after its last word.
WINDOW_SOLVE = 4202
WINDOW_COMMIT = 4


def run_workload():
    stimulus = Stimulus('workload', 102, spacing=34)
    rng = stimulus.rng
    harmonics = [1, 2, 3, 4, 6, 8, 11, 0]
    standard_start(stimulus, harmonics, mu=0xC000, leak=5, average=1, swap=40, orders=range(8), scale=6000)
    stimulus.acoustics = Acoustics(rng, tones_for(rng, harmonics, 5000), hot=(5,))
    stimulus.rotor.plan(2, [64] * 8)
    state = {'marks': 0, 'since': None}

    # register stream during the solves of the fifth and sixth marks, power
    # window on the solve of the eighth
    def traffic(mark):
        if mark:
            state['marks'] += 1
            state['since'] = 0
            if state['marks'] == 8:
                start = stimulus.chip.last_samples_word + WINDOW_COMMIT
                stimulus.marker_at(start, 1)
                stimulus.marker_at(start + math.ceil(WINDOW_SOLVE * model.CORE_NS / model.SMP_NS), 2)
            return
        if state['since'] is None or state['marks'] not in (5, 6):
            return
        state['since'] += 1
        if state['since'] > 14:
            return
        stimulus.registers(9, [0xC000, 5, 1, 40], quiet=False)
        if state['since'] % 4 == 2:
            speaker = rng.randrange(16)
            stimulus.registers(16 + speaker, [rng.randrange(0x2000, 0x7000)])

    for _ in range(2 + 64 * 8 + 45):
        traffic(stimulus.frame())
    stimulus.end()
    stimulus.purpose.append('The power window runs from the commit of the eighth mark frame for %d core cycles.'
                            % WINDOW_SOLVE)
    return stimulus, [
        'All eight orders loaded (harmonics 1, 2, 3, 4, 6, 8, 11 and 0) with sustained operation at 64',
        'frames a revolution. SAMPLES packets follow each other with one idle cycle, 34 smp_clk cycles',
        'a frame, which is the full rate of the port. From the fifth mark on every solve covers all',
        'eight orders and overlaps the extraction of the last revolution and the synthesis of every',
        'frame. During the first 14 frames of the solves of the fifth and sixth marks a register write',
        'stream (MU, LEAK, AVG and SWAP with unchanged values, and GAIN changes) stretches the frame',
        'spacing. The solves of the seventh to ninth marks run with every frame at the full rate.',
        'Markers 1 and 2 bracket the solve of the eighth mark, from the commit of its mark frame to',
        'its last amplitude write.',
    ]


def run_config_in_solve():
    stimulus = Stimulus('config_in_solve', 103)
    rng = stimulus.rng
    harmonics = [2, 5, 1, 3, 4, 6, 7, 9]
    standard_start(stimulus, harmonics, mu=0x9000, leak=0, average=0, swap=32, orders=[0, 1, 2])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [2, 5, 1], 6000))
    stimulus.rotor.plan(2, [64] * 9)
    marks = 0

    def stream(order, commit):
        data = OrderData(rng, 7000)
        stimulus.idle_until(stimulus.chip.last_commit + model.QUIET)
        stimulus.load(order, data)
        if commit:
            stimulus.commit(1 << order)

    while marks < 9:
        mark = stimulus.frame()
        if not mark:
            continue
        marks += 1
        if marks == 7:
            stream(1, commit=True)
        if marks == 8:
            stream(2, commit=False)
            stimulus.frames(40)
            stimulus.commit(0x04)
    stimulus.frames(44)
    stimulus.end()
    return stimulus, [
        'Orders 0, 1 and 2 adapt at 64 frames a revolution. During the solve of the seventh mark the',
        'matrix and factor of order 1 are replaced and committed before the bank swap, and during the',
        'solve of the eighth mark those of order 2 are replaced with the commit after the swap. The',
        'rewritten order keeps its amplitudes at that swap while the others move, and the next solve',
        'uses exactly the new data.',
    ]


def run_bist_mid_solve():
    stimulus = Stimulus('bist_mid_solve', 104)
    rng = stimulus.rng
    harmonics = [3, 1, 2, 4, 5, 6, 7, 8]
    standard_start(stimulus, harmonics, mu=0xA000, leak=0, average=0, swap=32, orders=[0, 1])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [3, 1], 6000))
    stimulus.rotor.plan(2, [64] * 6)
    for _ in range(7):
        stimulus.until_mark()
    stimulus.frames(1)

    # BIST while the solve of the seventh mark runs
    stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY)
    stimulus.bist(100)
    stimulus.wait_bist()
    stimulus.settle_after_reset()
    stimulus.frames(3)
    stimulus.load(0, OrderData(rng, 5000))
    stimulus.commit(0x01)

    # the revolution cut by BIST must fail the steadiness check
    stimulus.rotor.plan(73 - stimulus.rotor.phase, [64] * 7)
    stimulus.until_mark()

    # host clears the tach alarm once lock is reported again
    stimulus.until_mark()
    stimulus.until_mark()
    stimulus.control(ADAPT | OUTPUT | CLEAR)
    stimulus.until_mark()
    stimulus.until_mark()
    stimulus.frames(44)

    # BIST inside a steady revolution while locked
    stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY)
    stimulus.bist(100)
    stimulus.wait_bist()
    stimulus.settle_after_reset()
    stimulus.frames(2)
    stimulus.load(0, OrderData(rng, 5000))
    stimulus.commit(0x01)
    for _ in range(3):
        stimulus.until_mark()
    stimulus.frames(44)
    stimulus.end()
    return stimulus, [
        'Orders 0 and 1 adapt until their amplitudes are nonzero. bist_start is pulsed 100 smp_clk',
        'cycles after the seventh mark frame, while that solve and the extraction of the previous',
        'revolution run. No frames are sent until bist_done. Afterwards every order is unloaded and',
        'u_err and u_amp read zero. Order 0 is reloaded and committed without a reset. Its first',
        'outputs are zero, the revolution cut by the run is made unsteady (73 frames) so that it is',
        'not extracted and raises the tach alarm. The host clears the alarm once lock is reported',
        'again, and the solves from the next mark on start from zero errors and amplitudes.',
        '',
        'A second run starts 44 frames after a mark, past its swap, in a steady revolution of 64',
        'frames. The tracker stays locked, and that revolution is complete and valid but is not',
        'extracted, because the run overwrote its angle buffer after point 0. Order 0 is reloaded and',
        'committed, the solves of the next two marks see zero errors, and the third adapts again.',
    ]


def run_extract_ahead():
    stimulus = Stimulus('extract_ahead', 105)
    rng = stimulus.rng
    harmonics = [1, 2, 4, 7, 3, 5, 6, 8]
    standard_start(stimulus, harmonics, mu=0x8000, leak=3, average=0, swap=34, orders=[0, 1, 2, 3])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1, 2, 4, 7], 5000))
    stimulus.rotor.plan(2, [64] * 8)
    plan = {
        5: [(1, 256, False)],
        6: [(3, 256, True)],
        7: [(0, 128, False), (2, 128, False)],
        8: [(1, 256, True)],
        9: [(2, 192, True), (3, 64, False)],
    }
    marks = 0
    while marks < 9:
        if not stimulus.frame():
            continue
        marks += 1
        if marks not in plan:
            continue

        # u_tm writes during the gradient of this solve
        stimulus.idle_until(stimulus.chip.last_commit + model.QUIET)
        mask = 0
        for order, count, fresh in plan[marks]:
            data = stimulus.orders[order]
            if fresh:
                data.perturb(60)
            stimulus.memory(MATRIX, order, 0, data.matrix_words()[:count])
            mask |= 1 << order
        stimulus.commit(mask)
    stimulus.frames(40)
    stimulus.end()
    return stimulus, [
        'Four orders adapt at 64 frames a revolution. From the fifth mark on, long MATRIX packets',
        'rewrite parts of u_tm during every solve, so the gradient is stalled by configuration writes',
        'while the extractor averages the previous revolution into u_err. Some rewrites carry new',
        'entries. Every prediction assumes that each solve sees u_err before the concurrent extraction.',
    ]


def run_reset_domains():
    stimulus = Stimulus('reset_domains', 106)
    rng = stimulus.rng
    harmonics = [2, 1, 3, 4, 5, 6, 7, 8]
    control = ADAPT | OUTPUT
    standard_start(stimulus, harmonics, mu=0xA000, leak=0, average=0, swap=32, orders=[0, 1])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [2, 1], 6000))
    stimulus.rotor.plan(2, [64] * 9)
    for _ in range(6):
        stimulus.until_mark()
    stimulus.frames(40)

    # drive domain alone, between frames and ahead of a burst
    stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY)
    stimulus.control(control | RST_DRV)
    stimulus.idle(25)
    stimulus.frames(4)
    stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY)
    stimulus.control(control | RST_DRV)
    stimulus.frame(spacing=0)
    stimulus.frames(4)

    # sample domain alone, between frames and ahead of a burst
    stimulus.idle_until(stimulus.chip.last_commit + model.QUIET)
    stimulus.control(control | RST_SMP)
    stimulus.idle(25)
    stimulus.registers(16, [0x7FFF])
    stimulus.frames(3)
    stimulus.idle_until(stimulus.chip.last_commit + model.QUIET)
    stimulus.control(control | RST_SMP)
    stimulus.frame(spacing=0, advance=False)
    stimulus.idle(25)
    stimulus.frames(6)

    # core pipeline alone, during a solve
    stimulus.until_mark()
    stimulus.idle_until(stimulus.chip.last_commit + model.QUIET)
    stimulus.control(control | RST_CORE)
    stimulus.idle(25)
    stimulus.commit(0x03)
    stimulus.idle_until(stimulus.chip.clear_until + 1)
    stimulus.rotor.plan(3, [64])
    stimulus.frames(3 + 64 + 10)

    # core pipeline alone, ahead of a burst
    stimulus.idle_until(stimulus.chip.last_commit + model.QUIET)
    stimulus.control(control | RST_CORE)
    stimulus.rotor.plan(5, [64] * 6)
    stimulus.frame(spacing=0)
    stimulus.frames(2)
    stimulus.idle_until(stimulus.chip.clear_until + 1)
    stimulus.commit(0x03)
    stimulus.frames(2 + 64 * 5 + 40)
    stimulus.end()
    return stimulus, [
        'Orders 0 and 1 adapt to nonzero amplitudes. Then each soft reset is written alone through',
        'CTRL, with adapt and output kept set. rst_drv between frames and right ahead of a SAMPLES',
        'burst restarts the sequence number and nothing else. rst_smp between frames is harmless,',
        'and a SAMPLES burst right behind it is dropped whole (no drive frame, not counted). rst_core',
        'during a solve unloads every order, clears lock, banks and the revolution count, and a COMMIT',
        'right behind it is held until the memory clear ends, and the next revolution is counted',
        'afresh. rst_core right ahead of a SAMPLES burst gives a frame of a freshly reset pipeline.',
        'After it the chip locks again and adapts from zero amplitudes with the configuration it kept.',
    ]


def run_reset_pin():
    stimulus = Stimulus('reset_pin', 107)
    rng = stimulus.rng
    harmonics = [1, 4, 2, 3, 5, 6, 7, 8]
    control = ADAPT | OUTPUT
    standard_start(stimulus, harmonics, mu=0xB000, leak=1, average=0, swap=32, orders=[0])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1], 7000))
    stimulus.rotor.plan(2, [64] * 6)
    for _ in range(6):
        stimulus.until_mark()
    stimulus.frames(40)

    def restart():
        stimulus.idle(3)
        stimulus.commit(0x01)
        stimulus.settle_after_reset()
        stimulus.rotor.plan(None, [])

    # inside a REGISTER burst, whose tail would read as a COMMIT
    stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY)
    stimulus.port_words([REGISTER | 16, 0x1111, 0x2222, 0x3333])
    stimulus.reset(200)
    stimulus.port_words([COMMIT, 0x0002])
    stimulus.idle(1)
    restart()
    stimulus.frames(4)

    # inside a SAMPLES burst, early and at its last word
    for cut in (9, 31):
        stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY - cut)
        data = stimulus.acoustics.samples(0.25)
        stimulus.port_words([SAMPLES] + data[:cut])
        stimulus.reset(200)
        stimulus.port_words(data[cut:])
        stimulus.idle(1)
        restart()
        stimulus.frames(3)

    # between frames at several offsets
    for offset in (100, 137, 211):
        stimulus.idle_until(stimulus.chip.last_commit + offset)
        stimulus.reset(200)
        restart()
        stimulus.frames(3)

    # inside a MATRIX burst of an order that is not used again
    stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY)
    junk = OrderData(rng, 3000).matrix_words()[:20]
    payload = [MATRIX | (3 << 9)]
    for word in junk:
        payload += [(word >> (16 * position)) & 0xFFFF for position in range(4)]
    stimulus.port_words(payload[:45])
    stimulus.reset(200)
    stimulus.port_words(payload[45:])
    stimulus.idle(3)

    # configuration again, orders kept in u_tm and u_ch
    stimulus.configure(control, harmonics, 0xB000, 1, 0, 32)
    stimulus.registers(16, gains(rng))
    stimulus.commit(0x01)
    stimulus.settle_after_reset()
    stimulus.rotor.plan(2, [64] * 6)
    for _ in range(6):
        stimulus.until_mark()
    stimulus.frames(40)

    # a frame inside the memory clear, behind a held commit
    stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY)
    stimulus.reset(200)
    stimulus.idle(3)
    stimulus.port_clock(7000)
    stimulus.commit(0x01, quiet=False)
    stimulus.frame(spacing=0)
    stimulus.idle(2)
    stimulus.port_clock(40000)
    stimulus.settle_after_reset()
    stimulus.frames(3)

    # Test modes: a frame in capture, whose drive frame comes about 146
    # rounds after its last word. scan_en rises 156 rounds after it, so that
    # shift begins in the middle of the drive frame.
    stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY)
    stimulus.test_entry(SAMPLES >> 8)
    stimulus.idle(20)
    stimulus.test_frame(SAMPLES >> 8)
    stimulus.idle(156)
    stimulus.scan_enable(1)
    stimulus.idle(100)
    stimulus.end()
    return stimulus, [
        'Order 0 adapts to nonzero amplitudes, then rst_n is pulsed for 200 ns: inside a REGISTER',
        'burst whose tail would read as a COMMIT, inside a SAMPLES burst (after 9 and after 31 of its',
        '32 samples), between frames at 100, 137 and 211 smp_clk cycles after the last frame, and inside',
        'a MATRIX burst of an unused order. A COMMIT of order 0 placed 3 idle cycles after each release',
        'is accepted and held until the memory clear ends. The tail of every cut burst is dropped (the',
        'tail of the first would commit order 1). After the last reset the registers are written again',
        'and order 0 is committed without reloading, since u_tm and u_ch keep their contents through',
        'rst_n, and the chip locks and adapts again from zero amplitudes. A last rst_n is followed by',
        'a COMMIT and a SAMPLES frame at a port clock of 7 ns, so that the frame reports the memory',
        'clear still running and the commit still held (no active or ready order).',
        'Then rst_n is pulsed once more with test_mode raised and the core clock at 10 ns, a SAMPLES',
        'frame is sent in capture with smp_data[15:8] held at 0x10, and scan_en rises while its drive',
        'frame is sent. Its words are compared on drv_valid and drv_data[15:8] up to the first shift',
        'round, and the drive port must then move on the edges of group 3 alone.',
    ]


def run_tach_range():
    stimulus = Stimulus('tach_range', 108, spacing=35)
    rng = stimulus.rng
    harmonics = [1, 2, 5, 3, 4, 6, 7, 8]
    standard_start(stimulus, harmonics, mu=0xE000, leak=0, average=0, swap=32, orders=[0, 2])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1, 5], 6000))

    # lock and adapt at 64 frames, then the tach stops
    stimulus.rotor.plan(2, [64] * 5)
    for _ in range(6):
        stimulus.until_mark()
    stimulus.frames(1024 + 5)

    # 1023 frames a revolution after the stop
    stimulus.rotor.plan(2, [1023] * 2 + [130])
    for _ in range(3):
        stimulus.until_mark()
    stimulus.frames(70)
    stimulus.control(ADAPT | OUTPUT | CLEAR)
    stimulus.until_mark()
    stimulus.frames(8)
    stimulus.end()
    return stimulus, [
        'Lock at 64 frames a revolution and adaptation of orders 0 and 2 to nonzero amplitudes. The',
        'tach then stops while locked: outputs stay on at point 127 until the 1024th frame after the',
        'mark, which clears lock, raises the tach alarm and zeroes the outputs. The tach restarts at',
        '1023 frames a revolution and locks after two revolutions, with points placed at N_prev 1023.',
        'The tach alarm is still set, so the outputs stay zero and the solve of that mark is held',
        'off. CTRL.clear 70 frames later brings the outputs back from the amplitudes held since the',
        'stop. A revolution of 130 frames (changed by more than N/8, and short) then clears lock and',
        'raises tach and short_rev again.',
    ]


def run_errors():
    stimulus = Stimulus('errors', 109)
    rng = stimulus.rng
    harmonics = [1, 2, 3, 4, 5, 6, 7, 8]
    standard_start(stimulus, harmonics, mu=0x7000, leak=2, average=0, swap=40, orders=[0, 1])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1, 2], 6000))
    stimulus.rotor.plan(2, [64] * 6 + [60])
    stimulus.frames(4)

    # headers and lengths
    for header in (0x0000, 0x6123, 0xF1FF):
        stimulus.packet([header, 0x1234])
    stimulus.frames(2)
    data = stimulus.acoustics.samples(0.0)
    stimulus.packet([SAMPLES] + data[:31])
    stimulus.packet([SAMPLES] + data + [0x0101])
    stimulus.packet([SAMPLES])
    stimulus.packet([COMMIT])
    stimulus.packet([COMMIT, 0x00FF, 0x00FF])
    stimulus.frames(2)

    # partial group, words past the region, register holes
    fresh = OrderData(rng, 9000).matrix_words()
    quad = [(fresh[10] >> (16 * position)) & 0xFFFF for position in range(4)]
    stimulus.packet([MATRIX | 10] + quad + [0x1357, 0x2468])
    stimulus.memory(MATRIX, 0, 254, fresh[254:256] + [0x7FFF7FFF7FFF7FFF])
    stimulus.memory(FACTOR, 1, 70, stimulus.orders[1].factor_words()[70:72] + [0x7FFF7FFF7FFF7FFF])
    stimulus.registers(11, [0, 40, 0x1234, 0x5678, 0x9ABC, 0x5000])
    stimulus.registers(31, [0x3000, 0x0000])
    stimulus.packet([COMMIT | 0x0ABC, 0x5A03])
    stimulus.frames(4)

    # fields that are ignored
    stimulus.packet([REGISTER | (5 << 9), 0xFFC3, 0xFF81, 0xFF82])
    stimulus.packet([REGISTER | (7 << 9) | 10, 0xFFE2, 0xFFF8, 0xFF28])
    stimulus.header_noise = True
    stimulus.frames(4)

    # counter saturation, then clear
    stimulus.idle_until(stimulus.chip.last_commit + model.QUIET)
    for _ in range(262):
        stimulus.packet([0x9000], quiet=False)
    stimulus.frames(2)
    stimulus.control(ADAPT | OUTPUT | CLEAR)
    stimulus.frames(2)
    stimulus.packet([0xE000])
    for _ in range(2):
        stimulus.until_mark()

    # a late solve: SWAP 1 and a second frame right behind the mark
    stimulus.until_mark()
    stimulus.frames(44)
    stimulus.registers(12, [1])
    stimulus.until_mark()
    stimulus.frame()
    stimulus.idle_until(stimulus.chip.last_commit + model.SOLVE_DONE + 20)
    stimulus.frames(3)

    # SWAP 0, which counts as 1
    stimulus.registers(12, [0])
    stimulus.until_mark()
    stimulus.frame()
    stimulus.idle_until(stimulus.chip.last_commit + model.SOLVE_DONE + 20)
    stimulus.frames(3)
    stimulus.registers(12, [40])

    # a revolution of 60 frames: out of range and short
    stimulus.until_mark()
    stimulus.until_mark()
    stimulus.frames(6)
    stimulus.control(ADAPT | OUTPUT | CLEAR)
    stimulus.frames(2)
    stimulus.packet([0x0000])
    stimulus.frames(2)
    stimulus.end()
    return stimulus, [
        'Bad headers (types 0, 6 and 15), SAMPLES of 31, 33 and 0 words, COMMIT of 0 and 2 words, a',
        'MATRIX packet with a trailing group of two words, MATRIX and FACTOR packets whose last group',
        'lies past the region (it would hit order 1 in u_tm if written), and REGISTER writes to',
        'addresses 13 to 15 and 32. Header fields and register bits that are ignored carry ones, and',
        'later SAMPLES headers carry random low bits. Alarms bad_header and length_error, the error',
        'counter up to its saturation at 255, CTRL.clear, a solve_late alarm with SWAP 1 and the swap',
        'made at the first frame after the solve, the same with SWAP 0, which counts as 1, and a',
        'revolution of 60 frames raising tach and short_rev.',
    ]


def run_bank_per_order():
    stimulus = Stimulus('bank_per_order', 110)
    rng = stimulus.rng
    harmonics = [1, 3, 2, 5, 4, 6, 7, 8]
    standard_start(stimulus, harmonics, mu=0x8000, leak=0, average=2, swap=32, orders=[0, 1, 2, 3])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1, 3, 2, 5], 6000))
    stimulus.rotor.plan(2, [64] * 12)
    for _ in range(7):
        stimulus.until_mark()

    # order 2 matrix rewritten during the solve of the seventh mark, no commit
    stimulus.idle_until(stimulus.chip.last_commit + model.QUIET)
    fresh = OrderData(rng, 9000).matrix_words()
    stimulus.memory(MATRIX, 2, 64, fresh[64:80])
    for _ in range(2):
        stimulus.until_mark()
    stimulus.frames(40)
    stimulus.commit(0x04)
    stimulus.until_mark()
    stimulus.frames(44)

    # every order rewritten after the swap, so the next solve covers none
    for order in range(4):
        stimulus.memory(MATRIX, order, 0, stimulus.orders[order].matrix_words()[:1])
    stimulus.until_mark()
    stimulus.frames(40)
    stimulus.commit(0x0F)
    stimulus.until_mark()
    stimulus.frames(44)
    stimulus.end()
    return stimulus, [
        'Orders 0 to 3 adapt at 64 frames a revolution. During the solve of the seventh mark sixteen',
        'matrix words of order 2 are rewritten without a commit. That order keeps exactly its',
        'amplitudes and bank through the swaps of the seventh, eighth and ninth marks while the others',
        'move on. It is committed after the ninth swap and the solve of the tenth mark adapts it',
        'again with the new matrix words. After the tenth swap word 0 of every order is written again',
        'with its own value and no commit, so the solve of the eleventh mark covers no order and ends',
        'at once with every bank kept. A COMMIT of all four lets the twelfth solve adapt them again.',
    ]


def run_random(name, seed, jump, factor, jitter=False):
    stimulus = Stimulus(name, seed)
    rng = stimulus.rng
    harmonics = [rng.randint(1, 12) for _ in range(8)]
    harmonics[rng.randrange(8)] = 0
    loaded = sorted(rng.sample(range(8), 3))
    mu = rng.randrange(0x8000, 0x10000)
    leak = rng.choice([0, 0, 4])
    average = rng.choice([0, 1, 2])
    swap = rng.randint(34, 90)
    stimulus.start()
    if jitter:
        stimulus.jitter = random.Random(seed + 1000)
    stimulus.configure(ADAPT | OUTPUT, harmonics, mu, leak, average, swap)
    stimulus.registers(16, gains(rng, 0x1000, 0xC000))
    for position, order in enumerate(loaded):
        if position == 2:
            stimulus.load(order, OrderData(rng, 32767, raw_factor=factor))
        else:
            stimulus.load(order, OrderData(rng, rng.randint(2500, 9000)))
    stimulus.commit((1 << loaded[0]) | (1 << loaded[1]))
    stimulus.settle_after_reset()
    stimulus.header_noise = True
    tones = tones_for(rng, [harmonics[k] for k in loaded], 6000) + [(harmonics[loaded[2]], 16000)]
    stimulus.acoustics = Acoustics(rng, tones, hot=(3, 7, 11, 19, 23, 29))

    # revolutions with jitter inside N/8, and a jump that loses lock
    lengths = []
    base = rng.randint(64, 72)
    length = base
    for index in range(8):
        if jump and index == 5:
            length = length + length // 4 + 3
            base = length
        elif rng.random() < 0.75:
            length = min(base + 10, length + rng.randint(0, length // 8))
        else:
            length = max(base - 6, 64, length - rng.randint(1, length // 8))
        lengths.append(length)
    stimulus.rotor.plan(2, lengths)
    total = 2 + sum(lengths) + 40
    stimulus.purpose.append('Revolution lengths: %s.' % ', '.join(str(n) for n in lengths))
    stimulus.purpose.append('Harmonics %s, MU 0x%04x, LEAK %d, AVG %d, initial SWAP %d, orders %s.'
                         % (harmonics, mu, leak, average, swap, loaded))

    # planned events, retried a few frames later while unsafe
    kinds = (['gain'] * 12 + ['harmonic'] * 5 + ['step'] * 4 + ['average'] * 3 + ['swap'] * 3
             + ['clear'] * 3 + ['matrix'] * 2 + ['factor'])
    schedule = [(rng.randrange(20, total - 30), kind) for kind in kinds]
    schedule.append((rng.randrange(total // 3, total // 2), 'raw'))
    schedule.append((rng.randrange(total * 5 // 8, total * 6 // 8), 'output'))
    schedule.append((rng.randrange(total * 6 // 8, total * 7 // 8), 'adapt'))
    schedule.sort()
    state = {'control': ADAPT | OUTPUT}

    def perform(kind):
        chip = stimulus.chip
        now = max(stimulus.now(), chip.last_commit + model.QUIET)
        if kind in ('harmonic', 'average') and chip.extract_busy(now):
            return False
        if kind == 'step' and chip.solve_busy(now):
            return False
        if kind == 'swap' and chip.pending_swap is not None:
            return False
        stimulus.idle_until(now)
        if kind == 'gain':
            speaker = rng.randrange(16)
            stimulus.registers(16 + speaker, [rng.randrange(0, 0x10000)])
        elif kind == 'harmonic':
            order = rng.choice(loaded + [rng.randrange(8)])
            harmonics[order] = rng.choice([0, rng.randint(1, 15), rng.randint(16, 127)])
            stimulus.registers(1 + order, [harmonics[order]])
        elif kind == 'step':
            stimulus.registers(9, [rng.randrange(0x4000, 0x10000), rng.choice([0, 0, 3, 7])])
        elif kind == 'average':
            stimulus.registers(11, [rng.randrange(3)])
        elif kind == 'swap':
            stimulus.registers(12, [rng.choice([rng.randint(34, 60), rng.randint(100, 255)])])
        elif kind == 'clear':
            stimulus.control(state['control'] | CLEAR)
        elif kind == 'output':
            stimulus.control(ADAPT)
            stimulus.frames(rng.randint(3, 12))
            stimulus.idle_until(chip.last_commit + model.QUIET)
            stimulus.control(ADAPT | OUTPUT)
        elif kind == 'adapt':
            stimulus.control(OUTPUT)
            stimulus.frames(rng.randint(20, 40))
            stimulus.idle_until(chip.last_commit + model.QUIET)
            stimulus.control(ADAPT | OUTPUT)
        elif kind == 'matrix':
            order = rng.choice(loaded[:2])
            fresh = OrderData(rng, rng.randint(3000, 9000)).matrix_words()
            first = rng.randrange(0, 240)
            stimulus.memory(MATRIX, order, first, fresh[first:first + rng.randint(1, 16)])
            stimulus.commit(1 << order)
        elif kind == 'factor':
            order = rng.choice(loaded[:2])
            stimulus.memory(FACTOR, order, 0, stimulus.orders[order].factor_words()[:rng.randint(8, 72)])
            stimulus.commit(1 << order)
        elif kind == 'raw':
            stimulus.commit(1 << loaded[2])
        return True

    frame = 0
    while frame < total:
        stimulus.frame(rng.randint(34, 44))
        frame += 1
        while schedule and schedule[0][0] <= frame:
            due, kind = schedule.pop(0)
            if not perform(kind):
                schedule.append((frame + 3, kind))
                schedule.sort()
            frame = stimulus.chip.counts['frames']
    stimulus.end()
    kind = 'saturates the substitution' if factor == 'wild' else 'lets its saturated gradient through'
    story = [
        'Random but legal traffic from seed %d. Three orders are loaded, the third committed later' % seed,
        'with a full-scale matrix and a factor that %s.' % kind,
        'Harmonics include 0 and values above 15. MU, LEAK, AVG and SWAP change only where no',
        'extraction or solve can see the change half way. Gains change, output and adaptation are',
        'switched off for a while in the second half, partial matrix and factor rewrites are followed',
        'by commits, and CTRL.clear is written. Frames are spaced 34 to 44 smp_clk cycles, and',
        'revolution lengths jitter inside N/8, so that a shorter revolution loses its last point and',
        'is not extracted.',
    ]
    if jump:
        story.append('One revolution jumps by a quarter, which loses lock until two steady ones follow.')
    if jitter:
        story.append('The high time of smp_clk changes at every port word, alternately 6 to 9 ns and 11 to')
        story.append('34 ns, on both sides of the point where the word changes. Only the rising edge samples.')
    return stimulus, story


def run_tach_mute():
    stimulus = Stimulus('tach_mute', 113)
    rng = stimulus.rng
    harmonics = [1, 2, 4, 3, 5, 6, 7, 8]
    control = ADAPT | OUTPUT
    standard_start(stimulus, harmonics, mu=0xC000, leak=0, average=2, swap=32, orders=[0, 1])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1, 2], 6000))
    stimulus.rotor.plan(2, [64] * 6 + [73] + [64] * 7)
    for _ in range(6):
        stimulus.until_mark()
    stimulus.frames(40)

    # alarm while playing, then new tones through the mute
    stimulus.until_mark()
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1, 2], 9000))
    for _ in range(4):
        stimulus.until_mark()
    stimulus.frames(40)
    stimulus.control(control | CLEAR)
    for _ in range(3):
        stimulus.until_mark()
    stimulus.frames(40)
    stimulus.end()
    return stimulus, [
        'Orders 0 and 1 adapt at 64 frames a revolution with AVG 2 until their amplitudes are nonzero.',
        'A revolution of 73 frames (changed by more than N/8) then clears lock and raises the tach',
        'alarm while the outputs play, and the microphone tones change. Lock returns two marks later,',
        'and the outputs stay zero, no solve starts and no revolution is extracted through two locked',
        'revolutions and 40 frames of a third. CTRL.clear brings the outputs back at the next frame',
        'from the held amplitudes, a solve starts at the next mark, the revolution in which the clear',
        'came is not extracted, and the next one is. The amplitudes of the following solves show',
        'whether any muted revolution was averaged into u_err.',
    ]


def run_tach_restart():
    stimulus = Stimulus('tach_restart', 114)
    rng = stimulus.rng
    harmonics = [2, 1, 3, 4, 5, 6, 7, 8]
    control = ADAPT | OUTPUT
    stimulus.start()
    stimulus.reset_with_tach_high()
    stimulus.configure(control, harmonics, 0xA000, 0, 1, 32)
    stimulus.registers(16, gains(rng))
    for order in (0, 1):
        stimulus.load(order, OrderData(rng, 5000))
    stimulus.commit(0x03)
    stimulus.settle_after_reset()
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [2, 1], 6000))

    # short first revolution, unsteady second, lock with the drive muted
    stimulus.rotor.plan(64, [73] * 5 + [83] + [73] * 2)
    stimulus.until_locked()
    stimulus.frames(4)
    stimulus.control(control | CLEAR)
    for _ in range(2):
        stimulus.until_mark()
    stimulus.frames(40)

    # alarm, then a core reset during the mute
    stimulus.until_mark()
    stimulus.until_mark()
    stimulus.frames(10)
    stimulus.idle_until(stimulus.chip.last_commit + model.QUIET)
    stimulus.control(control | RST_CORE)
    stimulus.idle(25)
    stimulus.commit(0x03)
    stimulus.settle_after_reset()

    # a tach edge ahead of the first frame commit
    stimulus.idle_until(stimulus.chip.last_samples_word + model.TACH_GUARD)
    stimulus.tach(1)
    stimulus.idle(10)
    stimulus.tach(0)
    stimulus.idle(model.TACH_GUARD)
    stimulus.rotor.plan(64, [73] * 6)
    stimulus.until_locked()
    stimulus.frames(44)

    # BIST during the mute, then the host clears the alarm
    stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY)
    stimulus.bist(100)
    stimulus.wait_bist()
    stimulus.settle_after_reset()
    stimulus.frames(2)
    stimulus.load(0, OrderData(rng, 5000))
    stimulus.commit(0x01)
    stimulus.until_mark()
    stimulus.frames(4)
    stimulus.control(control | CLEAR)
    stimulus.until_mark()
    stimulus.frames(40)
    stimulus.end()
    return stimulus, [
        'rst_n is pulsed with tach held high through its end, so the first frame is a mark frame and',
        'the first revolution is short (64 frames of a 73-frame shaft). The second is unsteady against',
        'it and raises the tach alarm, so the drive stays muted after lock until the host writes',
        'CTRL.clear once lock is reported, and a solve starts at the next mark. A revolution of 83',
        'frames raises the alarm again, and CTRL.rst_core is written during the mute: the alarm is',
        'kept, since the register block is reset only by rst_n, and the status packets show it until',
        'the next alarm. A tach edge then comes before the first frame commit after the core reset,',
        'which again gives a short first revolution (64 frames) and an unsteady second that raises',
        'the alarm again. After lock a BIST run is made during the mute, order 0 is reloaded, and',
        'the next mark still starts no solve. The host clears the alarm and the next mark solves.',
    ]


def run_tach_clear():
    stimulus = Stimulus('tach_clear', 115)
    rng = stimulus.rng
    harmonics = [1, 3, 2, 4, 5, 6, 7, 8]
    control = ADAPT | OUTPUT
    standard_start(stimulus, harmonics, mu=0xA000, leak=0, average=0, swap=32, orders=[0, 1])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1, 3], 6000))

    # Revolutions of 3 frames raise the tach alarm at every mark after the
    # first. CTRL.clear follows each mark frame at a port clock and a gap that
    # place it from about 2 to about 200 core cycles after the alarm.
    trials = [(7000, 1), (10000, 1), (40000, 1), (40000, 5), (40000, 11), (40000, 19),
              (40000, 29), (40000, 43)]
    stimulus.rotor.plan(2, [3] * (len(trials) + 1) + [73] * 4 + [83] + [73] * 2 + [83] + [73] * 5)
    stimulus.until_mark()
    for port, gap in trials:
        stimulus.mark_frame_with_control(control | CLEAR, gap=gap, port=port)
        stimulus.frames(2)

    # a clear right ahead of the mark frame leaves its alarm set
    stimulus.mark_frame_with_control(control | CLEAR, ahead=True)
    stimulus.until_locked()
    stimulus.frames(4)
    stimulus.control(control | CLEAR)

    # alarm erased right behind its mark frame: the next lock solves
    stimulus.until_mark()
    stimulus.mark_frame_with_control(control | CLEAR, gap=1, port=7000)
    stimulus.until_locked()
    stimulus.frames(40)

    # clear right ahead of an alarm: the next lock stays muted
    stimulus.mark_frame_with_control(control | CLEAR, ahead=True)
    stimulus.until_locked()
    stimulus.until_mark()
    stimulus.frames(40)
    stimulus.control(control | CLEAR)
    stimulus.until_mark()
    stimulus.frames(40)
    stimulus.end()
    return stimulus, [
        'Orders 0 and 1 are loaded. Revolutions of 3 frames raise the tach alarm at each mark after',
        'the first, and CTRL.clear follows each mark frame in the same stream: behind one idle cycle',
        'at port clocks of 7 and 10 ns (about 2 and 4 core cycles after the alarm, the first with the',
        'FIFO backed up), and behind 1, 5, 11, 19, 29 and 43 idle cycles at 40 ns (about 9 to 200',
        'core cycles).',
        'The status packet of the mark frame shows the alarm erased where the clear comes before',
        'the hand-over, shows it set where the clear comes after, and is masked in between. A clear',
        'in the cycle of the alarm cannot be made from the pins, so a clear right ahead of the mark',
        'frame stands for it, and that alarm stays set.',
        '',
        'After lock and a clear, a revolution of 83 frames raises the alarm with a clear queued',
        'right behind its mark frame at 7 ns: the alarm is erased, and the next lock plays and',
        'solves. Another revolution of 83 frames raises the alarm after a clear right ahead of its',
        'mark frame: the next lock stays muted and holds off two solves, until a last clear.',
    ]


def run_tach_clear_mark():
    stimulus = Stimulus('tach_clear_mark', 116)
    rng = stimulus.rng
    harmonics = [1, 2, 3, 4, 5, 6, 7, 8]
    control = ADAPT | OUTPUT
    standard_start(stimulus, harmonics, mu=0xC000, leak=0, average=0, swap=32, orders=[0, 1])
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1, 2], 8000))
    stimulus.rotor.plan(2, [64] * 3 + [73] + [64] * 7)
    for _ in range(4):
        stimulus.until_mark()

    # alarm before any extraction, lock again with the drive muted
    for _ in range(3):
        stimulus.until_mark()

    # The point 0 of the next revolution follows point 127 of this one
    # through the resampler, so it is written after a clear that follows
    # the mark frame this closely.
    stimulus.mark_frame_with_control(control | CLEAR, gap=1)
    for _ in range(3):
        stimulus.until_mark()
    stimulus.frames(40)
    stimulus.end()
    return stimulus, [
        'Orders 0 and 1 are loaded and the tracker locks at 64 frames a revolution. The first locked',
        'revolution is 73 frames long, so it raises the tach alarm before any revolution has been',
        'extracted. Lock returns two marks later with the drive muted, and at the next mark, while',
        'points are being placed, CTRL.clear follows the SAMPLES burst of the mark frame after one',
        'idle cycle. The revolution that starts at that mark frame started while the alarm was set',
        'and is not extracted, although its point 0 reaches the angle buffer only after the clear.',
        'The solves of the next two marks therefore still see zero errors, and only the third moves',
        'the amplitudes. An extraction of that revolution would show in the outputs from the swap',
        'of the second mark on.',
    ]


def run_core_reset_commit():
    stimulus = Stimulus('core_reset_commit', 117)
    rng = stimulus.rng
    harmonics = [1, 2, 3, 5, 4, 6, 7, 8]
    control = ADAPT | OUTPUT
    stimulus.start()
    stimulus.configure(control, harmonics, 0xA000, 0, 1, 32)
    stimulus.registers(16, gains(rng))
    for order in range(4):
        stimulus.load(order, OrderData(rng, 5000))
    stimulus.settle_after_reset()
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1, 2, 5], 6000))
    stimulus.frames(2)

    # COMMIT behind the core reset, 4 down to 1 idle cycles after the CTRL word
    for gap in (4, 3, 2, 1):
        stimulus.control(control | RST_CORE)
        stimulus.idle(gap - 1)
        stimulus.commit(0x0B, quiet=False)
        stimulus.settle_after_reset()
        stimulus.frames(3)

    stimulus.rotor.plan(2, [64] * 7)
    for _ in range(7):
        stimulus.until_mark()
    stimulus.frames(44)
    stimulus.end()
    return stimulus, [
        'Orders 0 to 3 are loaded and not committed. CTRL.rst_core is written with adapt and output,',
        'and a COMMIT of orders 0, 1 and 3 follows the CTRL word after 4, 3, 2 and then 1 idle cycles,',
        'so that the parser takes it while the core pipeline is in reset. Each commit is held until',
        'the memory clear after the reset has ended, and the status packets then show 0x0B as the',
        'active and ready masks. After the last one the tracker locks at 64 frames a revolution, and',
        'the three orders play and adapt while order 2 stays silent.',
    ]


def run_core_reset_bist():
    stimulus = Stimulus('core_reset_bist', 118)
    rng = stimulus.rng
    control = ADAPT | OUTPUT
    stimulus.start()
    stimulus.configure(control, [1, 2, 3, 4, 5, 6, 7, 8], 0x8000, 0, 0, 32)
    stimulus.settle_after_reset()
    stimulus.acoustics = Acoustics(rng, tones_for(rng, [1], 6000))
    stimulus.frames(2)

    # a core reset after a finished run
    stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY)
    stimulus.bist(30)
    stimulus.wait_bist()
    stimulus.settle_after_reset()
    stimulus.frames(2)
    stimulus.control(control | RST_CORE)
    stimulus.settle_after_reset()
    stimulus.frames(3)

    # bist_start rises 3 to 9 port cycles after the CTRL word, inside the reset
    for spacing in range(3, 10):
        stimulus.idle_until(stimulus.chip.last_commit + model.DRIVE_BUSY)
        stimulus.control(control | RST_CORE, quiet=False)
        stimulus.idle(spacing - 1)
        stimulus.bist(30)
        stimulus.wait_bist()
        stimulus.settle_after_reset()
        stimulus.frames(2)
    stimulus.end()
    return stimulus, [
        'A BIST run ends with bist_done set and bist_fail clear, and a CTRL.rst_core written after it',
        'leaves both as they were. CTRL.rst_core is then written with adapt and output, and',
        'bist_start is pulsed high for 30 ns 3, 4, 5, 6, 7, 8 and 9 smp_clk cycles after the CTRL',
        'word (about 14 to 41 core cycles), so that the edge comes after the parser has taken the',
        'word and while the core pipeline is in reset. Each pulse starts a BIST run, and bist_done',
        'rises at its end.',
    ]


def run_core_reset_frame():
    stimulus = Stimulus('core_reset_frame', 119)
    rng = stimulus.rng
    harmonics = [1, 2, 3, 4, 5, 6, 7, 9]
    control = ADAPT | OUTPUT
    standard_start(stimulus, harmonics, mu=0xC000, leak=0, average=1, swap=32, orders=range(8), scale=6000)
    stimulus.acoustics = Acoustics(rng, tones_for(rng, harmonics, 5000))

    # CTRL word 40 to 42 cycles after the last SAMPLES word, once the frame is handed over
    for delay in (40, 41, 42):
        stimulus.rotor.plan(2, [64] * 7)
        for _ in range(7):
            stimulus.until_mark()
        stimulus.frames(40)
        stimulus.idle_until(stimulus.chip.last_samples_word + delay - 1)
        stimulus.control(control | RST_CORE, quiet=False)
        stimulus.idle(25)
        stimulus.commit(0xFF)
        stimulus.settle_after_reset()
    stimulus.frames(3)
    stimulus.end()
    return stimulus, [
        'All eight orders adapt at 64 frames a revolution until every speaker plays a nonzero',
        'sample. CTRL.rst_core is then written with adapt and output 40, 41 and 42 smp_clk cycles',
        'after the last word of a SAMPLES packet, so that the reset reaches the core while the',
        'drive frame of that packet is being sent. The frame is sent whole with the samples and',
        'status handed over before the reset. A COMMIT of all orders is held through the memory',
        'clear, and the chip locks and adapts again from zero amplitudes before the next trial.',
    ]


def run_core_reset_held():
    stimulus = Stimulus('core_reset_held', 120)
    control = ADAPT | OUTPUT
    stimulus.start()
    stimulus.configure(control, [1, 2, 3, 4, 5, 6, 7, 8], 0x8000, 0, 0, 32)
    stimulus.settle_after_reset()
    stimulus.frames(1)

    # held COMMIT, then a second CTRL.rst_core before the memory clear ends
    for gap, spacing in ((3, 20), (30, 10)):
        stimulus.control(control | RST_CORE)
        stimulus.idle(gap - 1)
        stimulus.commit(0x0B, quiet=False)
        stimulus.idle(spacing - 1)
        stimulus.control(control | RST_CORE, quiet=False)
        stimulus.settle_after_reset()
        stimulus.frames(2)

    # COMMIT right behind the second CTRL.rst_core
    stimulus.control(control | RST_CORE)
    stimulus.idle(19)
    stimulus.control(control | RST_CORE, quiet=False)
    stimulus.commit(0x0B, quiet=False)
    stimulus.settle_after_reset()
    stimulus.frames(2)
    stimulus.end()
    return stimulus, [
        'No order is loaded and no tach mark is given. CTRL.rst_core is written with adapt and',
        'output, and a COMMIT of orders 0, 1 and 3 follows the CTRL word after 3 idle cycles (inside',
        'the reset) and, in a second trial, after 30 (inside the memory clear after it), so that it',
        'is held. A second CTRL.rst_core follows the COMMIT before the clear has ended, and removes',
        'the held commit as it removes the flags, so the status packets after that clear show 0x00',
        'as the active and ready masks. In the last trial the COMMIT comes one idle cycle after the',
        'second CTRL word, is held through that reset and its clear, and then shows 0x0B.',
    ]


RUNS = [
    ('smoke', run_smoke),
    ('workload', run_workload),
    ('config_in_solve', run_config_in_solve),
    ('bist_mid_solve', run_bist_mid_solve),
    ('extract_ahead', run_extract_ahead),
    ('reset_domains', run_reset_domains),
    ('reset_pin', run_reset_pin),
    ('tach_range', run_tach_range),
    ('errors', run_errors),
    ('bank_per_order', run_bank_per_order),
    ('random_a', lambda: run_random('random_a', 111, jump=False, factor='tame', jitter=True)),
    ('random_b', lambda: run_random('random_b', 112, jump=True, factor='wild')),
    ('tach_mute', run_tach_mute),
    ('tach_restart', run_tach_restart),
    ('tach_clear', run_tach_clear),
    ('tach_clear_mark', run_tach_clear_mark),
    ('core_reset_commit', run_core_reset_commit),
    ('core_reset_bist', run_core_reset_bist),
    ('core_reset_frame', run_core_reset_frame),
    ('core_reset_held', run_core_reset_held),
]


def main():
    parser = argparse.ArgumentParser(description='Write the testbench cases into tests/cases.')
    parser.add_argument('runs', nargs='*', help='runs to write (default: all)')
    parser.add_argument('--output', default=CASES, help='case folder (default: tests/cases)')
    arguments = parser.parse_args()
    names = arguments.runs or [name for name, _ in RUNS]
    table = dict(RUNS)
    for name in names:
        if name not in table:
            parser.error('unknown run %s' % name)
    print('%-16s %8s %8s %7s %9s' % ('run', 'stim', 'expect', 'frames', 'cycles'))
    for name in names:
        stimulus, description = table[name]()
        summary = stimulus.write(description, arguments.output)
        print('%-16s %8d %8d %7d %9d' % (name, summary['stim'], summary['expect'],
                                         summary['frames'], summary['cycles']))


if __name__ == '__main__':
    main()
