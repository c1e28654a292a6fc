# Saloum-DET reference model

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# Specification constants
STATES = 8
COEF_LATENCY = 32
EST_LATENCY_MAX = 96
READ_DELAY = 5
SET_RELEASE = 16
MIN_FRAME = 512
DRAIN_STEPS = 1600
MARKS = 4
EVENTS = 16
DRAIN_IDLE_RESET = 0x400
DRAIN_IDLE_MASK = 0xFFC0

# Derived sizes
WORDS = 256
PERIOD = 256
DECODE_LAG = 6 * PERIOD
PILOT_BITS = 128
PM_BITS = 18
PM_MASK = (1 << PM_BITS) - 1
PM_HALF = 1 << (PM_BITS - 1)
TOP_CODE = 4094
BOTTOM_CODE = -4096

H0 = (1, 3, 5, 7, 7, 5, 3, 1)
H1 = (0, 0, 1, 2, 2, 1, 0, 0)

SAMPLE_BITS = 10
FIELD_BITS = 12


# Number formats

def sign(bit):
    return 1 - 2 * bit


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def field_signed(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field_unsigned(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def to_field(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


def pm_greater(x, y):
    difference = (x - y) & PM_MASK
    return 0 < difference < PM_HALF


def tournament(candidates):
    w01 = 1 if pm_greater(candidates[1], candidates[0]) else 0
    w23 = 3 if pm_greater(candidates[3], candidates[2]) else 2
    return w23 if pm_greater(candidates[w23], candidates[w01]) else w01


def best_state(metrics):
    best = 0
    for state in range(1, len(metrics)):
        if pm_greater(metrics[state], metrics[best]):
            best = state
    return best


# Trellis tables

class Trellis:
    def __init__(self, states=STATES):
        if states not in (4, 8, 16):
            raise ValueError("STATES must be 4, 8 or 16")
        self.states = states
        self.low_bits = states.bit_length() - 3
        self.predecessors = [[self.predecessor(q, d) for d in range(4)] for q in range(states)]

        # Candidate wiring: predecessor, branch metric index, feedback branch
        self.wiring = []
        for q in range(states):
            a, b = self.bits(q)
            row = []
            for d in range(4):
                p = self.predecessors[q][d]
                pa, pb = self.bits(p)
                row.append((p, 8 * a + 4 * b + 2 * pa + pb, 2 * a + b))
            self.wiring.append(row)

    def bits(self, state):
        top = state >> self.low_bits
        return top >> 1, top & 1

    def next_state(self, p, a, b):
        pa, pb = self.bits(p)
        if self.states == 4:
            return 2 * a + b
        if self.states == 8:
            return 4 * a + 2 * b + (pa ^ pb)
        return 8 * a + 4 * b + 2 * pa + pb

    def predecessor(self, q, d):
        d1, d0 = d >> 1, d & 1
        if self.states == 4:
            return 2 * d1 + d0
        if self.states == 8:
            x = q & 1
            return 4 * d1 + 2 * (d1 ^ x) + d0
        x1, x2 = (q >> 1) & 1, q & 1
        return 8 * x1 + 4 * x2 + 2 * d1 + d0


# Estimate packet and coefficient sets

@dataclass
class Estimate:
    tag: int
    delay_a: int
    delay_b: int
    gain_a: tuple
    gain_b: tuple
    rho_a: int
    rho_b: int
    kappa_a: int
    kappa_b: int
    xi: int

    def beats(self):
        beat0 = (self.tag & 0xFF
                 | self.delay_a << 8
                 | self.delay_b << 12
                 | to_field(self.gain_a[0], FIELD_BITS) << 16
                 | to_field(self.gain_a[1], FIELD_BITS) << 28
                 | to_field(self.gain_b[0], FIELD_BITS) << 40
                 | to_field(self.gain_b[1], FIELD_BITS) << 52)
        beat1 = (to_field(self.rho_a, FIELD_BITS)
                 | to_field(self.rho_b, FIELD_BITS) << 12
                 | to_field(self.kappa_a, FIELD_BITS) << 24
                 | to_field(self.kappa_b, FIELD_BITS) << 36
                 | to_field(self.xi, FIELD_BITS) << 48)
        return [beat0, beat1, 0, 0]


def parse_packet(beat0, beat1):
    return Estimate(
        tag=field_unsigned(beat0, 0, 8),
        delay_a=field_unsigned(beat0, 8, 4),
        delay_b=field_unsigned(beat0, 12, 4),
        gain_a=(field_signed(beat0, 16, 12), field_signed(beat0, 28, 12)),
        gain_b=(field_signed(beat0, 40, 12), field_signed(beat0, 52, 12)),
        rho_a=field_signed(beat1, 0, 12),
        rho_b=field_signed(beat1, 12, 12),
        kappa_a=field_signed(beat1, 24, 12),
        kappa_b=field_signed(beat1, 36, 12),
        xi=field_signed(beat1, 48, 12))


@dataclass
class CoefficientSet:
    estimate: Estimate
    cross: int
    q_a: int
    q_b: int
    truncation: list
    feedback: list
    serial: int = 0


def feedback_entry(residual_a, residual_b, index, stepping):
    ha, hb, a, b = (index >> 3) & 1, (index >> 2) & 1, (index >> 1) & 1, index & 1
    value = -(sign(a) * sign(ha) * residual_a + sign(b) * sign(hb) * residual_b)
    truncated = min(max(value >> 19, BOTTOM_CODE), TOP_CODE)
    word = truncated >> 1
    if stepping:
        word += truncated & 1
    return truncated, word


def overrun_bit(previous, overrun, write_one):
    """STATUS bit 0 of the second stepping after one cycle; an overrun in the cycle of a clearing write is kept."""
    return int(bool(overrun) or (bool(previous) and not write_one))


def coefficient_set(estimate, stepping):
    gai, gaq = estimate.gain_a
    gbi, gbq = estimate.gain_b
    power_a = gai * gai + gaq * gaq
    power_b = gbi * gbi + gbq * gbq
    cross_ab = gai * gbi + gaq * gbq
    cross = sat((estimate.xi * cross_ab) >> 20, 12)
    q_a = sat((estimate.kappa_a * power_a) >> 20, 12)
    q_b = sat((estimate.kappa_b * power_b) >> 20, 12)
    residual_a = estimate.rho_a * power_a
    residual_b = estimate.rho_b * power_b
    truncation = []
    feedback = []
    for index in range(16):
        truncated, word = feedback_entry(residual_a, residual_b, index, stepping)
        truncation.append(truncated)
        feedback.append(word)
    return CoefficientSet(estimate, cross, q_a, q_b, truncation, feedback)


# Stimulus as the bench drives it

@dataclass
class Stimulus:
    reset_n: np.ndarray
    valid: np.ndarray
    user: np.ndarray
    samples: np.ndarray
    est_data: list
    est_last: list
    est_earliest: list
    drain_idle: int = DRAIN_IDLE_RESET
    stepping: int = 0
    run_cycles: int = 0

    @property
    def cycles(self):
        return len(self.valid)


def pack_sample_line(reset_n, valid, user, samples):
    word = 0
    for position, value in enumerate(samples):
        word |= to_field(int(value), SAMPLE_BITS) << (SAMPLE_BITS * position)
    return word | (int(user) & 0x1FF) << 80 | (int(valid) & 1) << 89 | (int(reset_n) & 1) << 90


def unpack_sample_lines(words):
    count = len(words)
    samples = np.zeros((count, 8), dtype=np.int64)
    reset_n = np.zeros(count, dtype=np.int64)
    valid = np.zeros(count, dtype=np.int64)
    user = np.zeros(count, dtype=np.int64)
    for line, word in enumerate(words):
        for position in range(8):
            samples[line, position] = field_signed(word, SAMPLE_BITS * position, SAMPLE_BITS)
        user[line] = (word >> 80) & 0x1FF
        valid[line] = (word >> 89) & 1
        reset_n[line] = (word >> 90) & 1
    return reset_n, valid, user, samples


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def read_case(folder):
    folder = Path(folder)
    params = read_hex(folder / "params.hex")
    reset_n, valid, user, samples = unpack_sample_lines(read_hex(folder / "samples.hex"))
    est_words = read_hex(folder / "estimates.hex")
    if len(valid) != params[0] or len(est_words) != params[1]:
        raise ValueError(f"{folder}: line counts disagree with params.hex")
    stimulus = Stimulus(
        reset_n=reset_n, valid=valid, user=user, samples=samples,
        est_data=[word & ((1 << 64) - 1) for word in est_words],
        est_last=[(word >> 96) & 1 for word in est_words],
        est_earliest=[(word >> 64) & 0xFFFFFFFF for word in est_words],
        drain_idle=params[3], stepping=params[4], run_cycles=params[6])
    expected = read_hex(folder / "expected.hex") if (folder / "expected.hex").exists() else None
    return stimulus, params, expected


def write_case(folder, stimulus, expected, counted_bits, counters):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    lines = [pack_sample_line(stimulus.reset_n[c], stimulus.valid[c], stimulus.user[c], stimulus.samples[c])
             for c in range(stimulus.cycles)]
    write_hex(folder / "samples.hex", lines, 23)
    beats = [(last & 1) << 96 | (earliest & 0xFFFFFFFF) << 64 | data
             for data, last, earliest in zip(stimulus.est_data, stimulus.est_last, stimulus.est_earliest)]
    write_hex(folder / "estimates.hex", beats, 25)
    write_hex(folder / "expected.hex", expected, 2)
    params = [stimulus.cycles, len(beats), len(expected), stimulus.drain_idle, stimulus.stepping,
              counted_bits, stimulus.run_cycles]
    params += [counters[name] & REGISTER_MASKS[name] for name in REGISTER_MASKS]
    if stimulus.stepping:
        params += [counters[name] & SECOND_STEPPING_MASKS[name] for name in SECOND_STEPPING_MASKS]
    write_hex(folder / "params.hex", params, 8)


# Final register values in params.hex, in this order
REGISTER_MASKS = {"FRAMES": 0xFFFF, "EST_DISCARDS": 0xFFFF, "ST_MISMATCH": 0xFFFF, "BYTES": 0xFFFF, "FB_LAST": 0x1FFF}

# Values that only second-stepping cases add after them
SECOND_STEPPING_MASKS = {"OVERRUN": 0x1}


# Control: cycle level

class Frame:
    def __init__(self, tag, start_beat, cycle, serial):
        self.tag = tag
        self.start_beat = start_beat
        self.cycle = cycle
        self.serial = serial
        self.paired = False
        self.dropped = False
        self.started = False
        self.slot = None
        self.coefficients = None
        self.ready_cycle = None
        self.max_delay = 0


class CoefficientSlot:
    def __init__(self, index):
        self.index = index
        self.state = "free"
        self.free_from = 0
        self.frame = None
        self.coefficients = None
        self.ready_cycle = None

    def release(self, cycle):
        self.state = "free"
        self.free_from = cycle
        self.frame = None


@dataclass
class Step:
    number: int
    cycle: int
    filler: bool
    restart: bool = False
    frame_start: bool = False
    slot: int = -1
    coefficients: CoefficientSet = None
    frame: Frame = None
    k: int = 0


@dataclass
class Epoch:
    index: int
    first_cycle: int
    drain_idle: int
    beat_cycle: list = field(default_factory=list)
    beat_source: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    marks: list = field(default_factory=list)
    mark_ties: list = field(default_factory=list)
    overruns: list = field(default_factory=list)
    last_cycle: int = 0


class Control:
    """Cycle model of smp_in, est_rx, coef_unit and align_ctrl."""

    def __init__(self, stimulus, stepping=None):
        self.stimulus = stimulus
        self.stepping = stimulus.stepping if stepping is None else stepping
        self.epochs = []
        self.counters = {"FRAMES": 0, "EST_DISCARDS": 0, "OVERRUNS": 0}
        self.fb_last = 0
        self.overrun_bit = 0
        self.warnings = []
        self.est_accept = []
        self.set_serial = 0
        self.frame_serial = 0

    # Epoch state cleared by a core reset
    def clear(self, cycle):
        drain_idle = self.stimulus.drain_idle if not self.epochs else DRAIN_IDLE_RESET
        drain_idle &= DRAIN_IDLE_MASK
        self.epoch = Epoch(len(self.epochs), cycle, drain_idle)
        self.epochs.append(self.epoch)
        self.slots = [CoefficientSlot(0), CoefficientSlot(1)]
        self.expected = None
        self.waiting_starts = {}
        self.packet_count = 0
        self.packet_beats = [0, 0]
        self.buffer = deque()
        self.coef_idle_from = 0
        self.read_index = 0
        self.read_k = 0
        self.running = False
        self.active_slot = None
        self.releases = []
        self.restart_pending = True
        self.last_kind = None
        self.draining = False
        self.drain_count = 0
        self.drain_armed = False
        self.last_real_cycle = None
        self.counters.update(FRAMES=0, EST_DISCARDS=0, OVERRUNS=0)
        self.fb_last = 0
        self.overrun_bit = 0

    def run(self, cycles):
        stimulus = self.stimulus
        sync_first, sync_second = 1, 1
        in_reset_before = True
        est_index = 0
        est_previous = -1
        est_count = len(stimulus.est_data)
        self.epoch = None

        for cycle in range(cycles):
            port = int(stimulus.reset_n[cycle]) if cycle < stimulus.cycles else 1
            in_reset = sync_second == 0
            sync_second, sync_first = sync_first, port

            if in_reset:
                in_reset_before = True
                continue
            if in_reset_before:
                self.clear(cycle)
                in_reset_before = False
            epoch = self.epoch
            epoch.last_cycle = cycle

            # Accept a sample beat
            beat = None
            if cycle < stimulus.cycles and stimulus.valid[cycle]:
                beat = len(epoch.beat_cycle)
                epoch.beat_cycle.append(cycle)
                epoch.beat_source.append(cycle)
                user = int(stimulus.user[cycle])
                if user & 0x100:
                    if epoch.frames and beat - epoch.frames[-1].start_beat < MIN_FRAME:
                        self.warnings.append(f"cycle {cycle}: frame shorter than MIN_FRAME")
                    frame = Frame(user & 0xFF, beat, cycle, self.frame_serial)
                    self.frame_serial += 1
                    epoch.frames.append(frame)
                    self.waiting_starts[beat] = frame
                    self.expected = frame

            # Drop a frame on its 257th beat
            if beat is not None and beat >= WORDS:
                self.check_overrun(beat - WORDS, cycle)

            # Accept an estimate beat
            if est_index < est_count:
                present = max(stimulus.est_earliest[est_index], est_previous + 1)
                if cycle >= present:
                    if len(self.buffer) < 2:
                        self.est_accept.append(cycle)
                        self.receive_beat(stimulus.est_data[est_index], stimulus.est_last[est_index], cycle)
                        est_previous = cycle
                        est_index += 1
                    else:
                        self.warnings.append(f"cycle {cycle}: est_ready low outside reset")

            self.coefficient_unit(cycle)
            self.issue_step(cycle)

        if est_index < est_count:
            self.warnings.append(f"{est_count - est_index} estimate beats never accepted")
        return self.epochs

    def check_overrun(self, start_beat, cycle):
        frame = self.waiting_starts.pop(start_beat, None)
        if frame is not None and not frame.started and not frame.dropped:
            if frame.ready_cycle is not None and frame.ready_cycle < cycle:
                return
            frame.dropped = True
            if self.expected is frame:
                self.expected = None
            self.restart_pending = True
            self.counters["OVERRUNS"] += 1
            if self.stepping:
                self.overrun_bit = overrun_bit(self.overrun_bit, True, False)
            self.epoch.overruns.append((cycle, frame))

    def receive_beat(self, data, last, cycle):
        if self.packet_count < 2:
            self.packet_beats[self.packet_count] = data
        if not last:
            self.packet_count += 1
            return
        complete = self.packet_count == 3
        self.packet_count = 0
        if not complete:
            self.counters["EST_DISCARDS"] += 1
            return
        estimate = parse_packet(*self.packet_beats)
        frame = self.expected
        if frame is None or frame.tag != estimate.tag:
            self.counters["EST_DISCARDS"] += 1
            return
        frame.paired = True
        self.expected = None
        self.buffer.append((estimate, frame, cycle))

    def coefficient_unit(self, cycle):
        # Take the head packet
        if self.buffer and cycle >= self.coef_idle_from and self.buffer[0][2] < cycle:
            slot = next((s for s in self.slots if s.state == "free" and s.free_from <= cycle), None)
            if slot is not None:
                estimate, frame, _ = self.buffer.popleft()
                coefficients = coefficient_set(estimate, self.stepping)
                coefficients.serial = self.set_serial
                self.set_serial += 1
                self.fb_last = coefficients.truncation[15]
                slot.state = "busy"
                slot.frame = frame
                slot.coefficients = coefficients
                slot.ready_cycle = cycle + COEF_LATENCY - 1
                self.coef_idle_from = cycle + COEF_LATENCY
                frame.slot = slot
                frame.coefficients = coefficients
                frame.max_delay = max(estimate.delay_a, estimate.delay_b)

        # Finish a set
        for slot in self.slots:
            if slot.state == "busy" and slot.ready_cycle == cycle:
                if slot.frame.dropped:
                    slot.release(cycle + 1)
                else:
                    slot.state = "ready"
                    slot.frame.ready_cycle = cycle

    def beat_ready(self, beat, cycle):
        epoch = self.epoch
        return beat < len(epoch.beat_cycle) and epoch.beat_cycle[beat] <= cycle - READ_DELAY

    def next_real_step(self, cycle):
        frames = self.epoch.frames
        if self.running:
            frame = frames[self.read_index]
            length = None
            if self.read_index + 1 < len(frames):
                length = frames[self.read_index + 1].start_beat - frame.start_beat
            if length is None or self.read_k < length:
                if self.beat_ready(frame.start_beat + frame.max_delay + self.read_k, cycle):
                    return frame, self.read_k
                return None
            self.running = False
            self.read_index += 1

        while self.read_index < len(frames) and frames[self.read_index].dropped:
            self.read_index += 1
        if self.read_index >= len(frames):
            return None
        frame = frames[self.read_index]
        if frame.slot is None or frame.slot.state != "ready":
            return None
        if self.beat_ready(frame.start_beat + frame.max_delay, cycle):
            return frame, 0
        return None

    def issue_step(self, cycle):
        epoch = self.epoch
        number = len(epoch.steps)
        real = self.next_real_step(cycle)

        if real is not None:
            frame, k = real
            restart = self.restart_pending or self.last_kind == "filler"
            if restart and self.last_kind == "real":
                epoch.marks.append([number - 1, number, None])
            step = Step(number, cycle, False, restart=restart, slot=frame.slot.index,
                        coefficients=frame.coefficients, frame=frame, k=k)
            if k == 0:
                self.start_frame(frame, number)
                step.frame_start = True
            epoch.steps.append(step)
            self.read_k = k + 1
            self.restart_pending = False
            self.draining = False
            self.drain_armed = True
            self.last_real_cycle = cycle
            self.last_kind = "real"
        elif self.draining or (self.drain_armed and epoch.drain_idle and cycle - self.last_real_cycle > epoch.drain_idle):
            if not self.draining:
                self.draining = True
                self.drain_count = 0

                # End the frame that the drain cuts
                if self.running:
                    self.running = False
                    self.read_index += 1
            if self.last_kind == "real":
                epoch.marks.append([number - 1, number, None])
            slot = self.active_slot.index if self.active_slot is not None else -1
            epoch.steps.append(Step(number, cycle, True, slot=slot))
            self.drain_count += 1
            if self.drain_count == DRAIN_STEPS:
                self.draining = False
                self.drain_armed = False
            self.last_kind = "filler"
        else:
            return

        # Release the previous set
        for release in list(self.releases):
            if release[0] == number:
                release[1].release(cycle + 1)
                self.releases.remove(release)

    def start_frame(self, frame, number):
        frame.started = True
        self.running = True
        self.counters["FRAMES"] += 1
        previous = self.active_slot
        if previous is not None and previous is not frame.slot:
            previous.state = "retiring"
            self.releases.append((number + SET_RELEASE, previous))
        frame.slot.state = "active"
        self.active_slot = frame.slot


# Datapath: step level

def filter_bank(samples, history_start=None):
    """Y0 and Y1 (I, Q) of both paths after every beat of one reset epoch.

    history_start gives another start value than zero to the history of a path and part ("AI", "BQ"),
    which the case generator uses to prove that a case reads the history that a core reset clears.
    """
    count = len(samples)
    outputs = {}
    history_start = history_start or {}
    for path, base in (("A", 0), ("B", 4)):
        for part, offset in (("I", 0), ("Q", 1)):
            sequence = np.zeros(2 * count + 6, dtype=np.int64)
            sequence[:6] = history_start.get(path + part, 0)
            sequence[6::2] = samples[:, base + offset]
            sequence[7::2] = samples[:, base + 2 + offset]
            for pulse, taps in (("0", H0), ("1", H1)):
                total = np.zeros(count, dtype=np.int64)
                for i, tap in enumerate(taps):
                    if tap:
                        total += tap * sequence[i:i + 2 * count:2]
                outputs[path + pulse + part] = total
    return outputs


def derotate(gain_i, gain_q, y_i, y_q, phase):
    direct = gain_i * y_i + gain_q * y_q
    cross = gain_i * y_q - gain_q * y_i
    value = np.where(phase & 1, cross, direct)
    value = np.where(phase >= 2, -value, value)
    return value >> 15


def branch_metrics(epoch, filters, errors):
    """Sixteen branch metrics of every real step, indexed as the steps."""
    real = [step for step in epoch.steps if not step.filler]
    count = len(real)
    metrics = np.zeros((len(epoch.steps), 16), dtype=np.int64)
    if not count:
        return metrics

    # Gather per step
    index = np.array([step.number for step in real])
    k = np.array([step.k for step in real], dtype=np.int64)
    start = np.array([step.frame.start_beat for step in real], dtype=np.int64)
    est = [step.coefficients.estimate for step in real]
    delay_a = np.array([e.delay_a for e in est], dtype=np.int64)
    delay_b = np.array([e.delay_b for e in est], dtype=np.int64)
    gain = np.array([e.gain_a + e.gain_b for e in est], dtype=np.int64)
    cross = np.array([step.coefficients.cross for step in real], dtype=np.int64)
    q_a = np.array([step.coefficients.q_a for step in real], dtype=np.int64)
    q_b = np.array([step.coefficients.q_b for step in real], dtype=np.int64)
    cycle = np.array([step.cycle for step in real], dtype=np.int64)
    beat_a = start + delay_a + k
    beat_b = start + delay_b + k

    # Check the alignment word is still there
    beat_cycle = np.array(epoch.beat_cycle + [1 << 62] * WORDS, dtype=np.int64)
    for beat in (beat_a, beat_b):
        overwritten = beat_cycle[beat + WORDS] <= cycle
        if overwritten.any():
            errors.append(f"epoch {epoch.index}: alignment word overwritten before step "
                          f"{int(index[overwritten.argmax()])} read it")

    phase = k & 3
    u = {}
    for path, beat, gi, gq in (("A", beat_a, gain[:, 0], gain[:, 1]), ("B", beat_b, gain[:, 2], gain[:, 3])):
        for pulse in "01":
            u[path + pulse] = derotate(gi, gq, filters[path + pulse + "I"][beat],
                                       filters[path + pulse + "Q"][beat], phase)

    for j in range(16):
        sa, sb, spa, spb = (sign((j >> shift) & 1) for shift in (3, 2, 1, 0))
        metrics[index, j] = (sa * u["A0"] + sb * u["B0"] + sa * spa * u["A1"] + sb * spb * u["B1"]
                             + sa * sb * cross + spa * q_a + spb * q_b)
    return metrics


def add_compare_select(epoch, metrics, trellis, trace=None):
    """Runs the trellis over one epoch; returns decisions and path metrics per step."""
    steps = epoch.steps
    states = trellis.states
    wiring = trellis.wiring
    decisions = np.zeros((len(steps), states), dtype=np.int8)
    history = np.zeros((len(steps), states), dtype=np.int64)
    zero_feedback = [[0, 0, 0, 0] for _ in range(states)]
    path = [0] * states
    feedback = zero_feedback
    spread = 0

    for number, step in enumerate(steps):
        following = steps[number + 1] if number + 1 < len(steps) else None
        table = None
        if following is not None and not following.filler and not following.restart:
            table = following.coefficients.feedback
        new_path = [0] * states
        new_feedback = [None] * states
        row = decisions[number]

        if step.filler:
            for q in range(states):
                candidates = [path[p] for p, _, _ in wiring[q]]
                d = tournament(candidates)
                new_path[q] = candidates[d]
                row[q] = d
            new_feedback = zero_feedback
        else:
            bm = metrics[number].tolist()
            for q in range(states):
                if step.restart:
                    candidates = [bm[j] & PM_MASK for _, j, _ in wiring[q]]
                else:
                    candidates = [(path[p] + bm[j] + feedback[p][branch]) & PM_MASK
                                  for p, j, branch in wiring[q]]
                d = tournament(candidates)
                new_path[q] = candidates[d]
                row[q] = d
                if table is None:
                    new_feedback[q] = [0, 0, 0, 0]
                else:
                    pa, pb = trellis.bits(wiring[q][d][0])
                    base = 8 * pa + 4 * pb
                    new_feedback[q] = table[base:base + 4]

        path = new_path
        feedback = new_feedback
        history[number] = path
        best = best_state(path)
        spread = max(spread, max((path[best] - value) & PM_MASK for value in path))
        if trace is not None:
            trace.append(step_record(epoch, step, metrics[number], row, path))

    return decisions, history, spread


def step_record(epoch, step, metrics, decisions, path):
    word = 0
    for q, d in enumerate(decisions):
        word |= int(d) << (2 * q)
    kind = "filler" if step.filler else ("restart" if step.restart else ("start" if step.frame_start else "real"))
    bm = " ".join(f"{int(v):6d}" for v in metrics) if not step.filler else "-"
    pm = " ".join(f"{v:05x}" for v in path)
    return (f"{epoch.index} {step.number:7d} {step.cycle:8d} {kind:7s} set={step.slot:2d} k={step.k:5d} "
            f"bm=[{bm}] word={word:0{(len(decisions) + 1) // 2}x} pm=[{pm}]")


def crossing_time(pointer, step):
    """Step number during which pointer reads the word of step."""
    period = step // PERIOD
    passage = pointer - period
    return PERIOD * (period + 1 + 2 * passage) + (PERIOD - 1 - step % PERIOD)


def traceback(epoch, decisions, history, trellis, warnings):
    """State at every step that a pointer decodes, -1 elsewhere."""
    count = len(epoch.steps)
    states = np.full(count, -1, dtype=np.int64)
    predecessors = trellis.predecessors

    # Marks by step, with their best state
    marks = {}
    for order, mark in enumerate(epoch.marks):
        step, recorded, _ = mark
        metrics = history[step].tolist()
        mark[2] = best_state(metrics)
        epoch.mark_ties.append([state for state, value in enumerate(metrics) if value == metrics[mark[2]]])
        marks[step] = (order, recorded, mark[2])
    recorded_times = [mark[1] for mark in epoch.marks]

    pointer = 2
    while PERIOD * pointer + PERIOD - 1 < count:
        state = 0
        bottom = PERIOD * (pointer - 2)
        for step in range(PERIOD * pointer + PERIOD - 1, bottom, -1):
            if step < bottom + PERIOD:
                states[step] = state
            mark = marks.get(step - 1)
            if mark is not None:
                order, recorded, best = mark
                time = crossing_time(pointer, step)
                newer = sum(1 for t in recorded_times[order + 1:] if t <= time)
                if recorded <= time and newer < MARKS:
                    state = best
                    continue
                warnings.append(f"epoch {epoch.index}: mark at step {step - 1} replaced before "
                                f"pointer {pointer} crossed it")
            state = predecessors[state][decisions[step, state]]
        states[bottom] = state
        pointer += 1
    return states


@dataclass
class Decoded:
    data: list = field(default_factory=list)
    frame_bits: dict = field(default_factory=dict)
    byte_info: list = field(default_factory=list)
    mismatches: int = 0
    epoch_bytes: int = 0


def space_time_decode(epoch, states, trellis, decoded):
    steps = epoch.steps
    last = len(steps) - DECODE_LAG
    decoded.mismatches = 0
    decoded.epoch_bytes = 0
    phase = 0
    pair = (0, 0)
    bits = []
    frame = None
    for number in range(max(last, 0)):
        step = steps[number]
        if step.filler:
            continue
        if step.frame_start:
            phase = 0
            bits = []
            frame = step.frame
        a, b = trellis.bits(int(states[number]))
        if phase == 0:
            pair = (a, b)
            bit = a
        else:
            bit = pair[1]
            if a != 1 - pair[1] or b != pair[0]:
                decoded.mismatches += 1
        phase ^= 1
        bits.append((step.k, bit))
        if len(bits) == 8:
            value = 0
            for _, b8 in bits:
                value = value << 1 | b8
            decoded.data.append(value)
            decoded.epoch_bytes += 1
            decoded.byte_info.append((epoch.index, frame.tag, frame.serial, bits[0][0], number + DECODE_LAG))
            decoded.frame_bits.setdefault(frame.serial, []).extend(bits)
            bits = []


@dataclass
class Result:
    data: list
    control: Control
    decoded: Decoded
    spread: int
    warnings: list
    errors: list
    trace: list

    def summary(self):
        counters = dict(self.control.counters)
        counters["ST_MISMATCH"] = self.decoded.mismatches
        counters["BYTES"] = self.decoded.epoch_bytes
        counters["FB_LAST"] = self.control.fb_last
        if self.control.stepping:
            counters["OVERRUN"] = self.control.overrun_bit
        return counters


def event_depth(epoch):
    """Largest number of step events queued for st_decode at once."""
    events = []
    steps = epoch.steps
    for number, step in enumerate(steps):
        if step.frame_start:
            events.append(number)
        elif step.filler:
            if number == 0 or not steps[number - 1].filler:
                events.append(number)
            if number + 1 == len(steps) or not steps[number + 1].filler:
                events.append(number)
    deepest = 0
    tail = 0
    for head, event in enumerate(events):
        while events[tail] + DECODE_LAG <= event:
            tail += 1
        deepest = max(deepest, head - tail + 1)
    return deepest


def run_model(stimulus, cycles=None, states=STATES, stepping=None, trace=False, history_start=None):
    cycles = cycles or stimulus.run_cycles or stimulus.cycles
    control = Control(stimulus, stepping)
    control.run(cycles)
    trellis = Trellis(states)
    decoded = Decoded()
    warnings = list(control.warnings)
    errors = []
    trace_lines = [] if trace else None
    spread = 0

    for epoch in control.epochs:
        samples = stimulus.samples[np.array(epoch.beat_source, dtype=np.int64)] if epoch.beat_source \
            else np.zeros((0, 8), dtype=np.int64)
        filters = filter_bank(samples, history_start)
        metrics = branch_metrics(epoch, filters, errors)
        decisions, history, epoch_spread = add_compare_select(epoch, metrics, trellis, trace_lines)
        spread = max(spread, epoch_spread)
        states_at = traceback(epoch, decisions, history, trellis, warnings)
        space_time_decode(epoch, states_at, trellis, decoded)
        depth = event_depth(epoch)
        if depth > EVENTS:
            warnings.append(f"epoch {epoch.index}: {depth} step events queued, more than {EVENTS}")

    if spread >= PM_HALF:
        errors.append(f"path metric spread {spread} reaches the 18-bit comparison range")
    return Result(decoded.data, control, decoded, spread, warnings, errors, trace_lines)


def write_trace(path, result):
    with open(path, "w") as handle:
        handle.write("# epoch step cycle kind set k bm[16] survivor_word pm[states]\n")
        for line in result.trace:
            handle.write(line + "\n")
        for epoch in result.control.epochs:
            for step, recorded, best in epoch.marks:
                handle.write(f"# mark epoch {epoch.index} step {step} recorded at {recorded} best {best}\n")


def main():
    parser = argparse.ArgumentParser(description="Run the Saloum-DET model on a case folder")
    parser.add_argument("case", help="folder with params.hex, samples.hex and estimates.hex")
    parser.add_argument("--states", type=int, default=STATES)
    parser.add_argument("--stepping", type=int, choices=(0, 1))
    parser.add_argument("--trace", help="write per-step records to this file")
    args = parser.parse_args()

    stimulus, params, expected = read_case(args.case)
    result = run_model(stimulus, states=args.states, stepping=args.stepping, trace=bool(args.trace))
    if args.trace:
        write_trace(args.trace, result)
    for line in result.warnings + result.errors:
        print("warning:", line)
    summary = result.summary()
    print(" ".join(f"{name}={value}" for name, value in summary.items()))
    status = 0
    masks = dict(REGISTER_MASKS)
    if "OVERRUN" in summary:
        masks.update(SECOND_STEPPING_MASKS)
    final = params[7:7 + len(masks)]
    for (name, mask), value in zip(masks.items(), final):
        if summary[name] & mask != value:
            print(f"{args.case}: {name} is {summary[name] & mask}, params.hex gives {value}")
            status = 1
    if expected is not None:
        if result.data == expected:
            print(f"{args.case}: {len(expected)} bytes match expected.hex")
        else:
            first = next((i for i, (x, y) in enumerate(zip(result.data, expected)) if x != y),
                         min(len(result.data), len(expected)))
            print(f"{args.case}: differs from expected.hex at byte {first} "
                  f"({len(result.data)} against {len(expected)} bytes)")
            return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
