#!/usr/bin/env python3
# Saloum-DET test case generator

import argparse
import filecmp
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import saloum_model  # noqa: E402
from channel import Frame, Link, Path as LinkPath, frame_bits, make_link, oracle, transmit  # noqa: E402
from saloum_model import (COEF_LATENCY, DECODE_LAG, DRAIN_IDLE_RESET, EST_LATENCY_MAX, PILOT_BITS,  # noqa: E402
                          Estimate, Stimulus, coefficient_set, event_depth, run_model, write_case, write_trace)

IDLE_START = 16
TAIL = 200
QUIET_ES_N0_DB = 30.0
NOISY_ES_N0_DB = 5.0
HISTORY_KEYS = ("AI", "AQ", "BI", "BQ")
SILENT_LAST_Q = 44
TRACE_FOLDER = Path("/var/cache/saloum/model")
CASE_FILES = ("params.hex", "samples.hex", "estimates.hex", "expected.hex", "README.txt")


@dataclass
class Timeline:
    """Cycle-by-cycle stimulus as the bench drives it."""
    rng: np.random.Generator
    drain_idle: int = DRAIN_IDLE_RESET
    stepping: int = 0
    reset_n: list = field(default_factory=list)
    valid: list = field(default_factory=list)
    user: list = field(default_factory=list)
    samples: list = field(default_factory=list)
    estimates: list = field(default_factory=list)
    frames: dict = field(default_factory=dict)
    next_tag: int = 1

    @property
    def cycle(self):
        return len(self.valid)

    def idle(self, count, garbage=False):
        for _ in range(count):
            self.reset_n.append(1)
            self.valid.append(0)
            if garbage:
                self.user.append(int(self.rng.integers(0, 512)))
                self.samples.append(self.rng.integers(-512, 512, 8))
            else:
                self.user.append(0)
                self.samples.append(np.zeros(8, dtype=np.int64))

    def new_frames(self, count, length):
        frames = []
        for _ in range(count):
            frame = Frame(self.next_tag, frame_bits(self.rng, length))
            self.next_tag = (self.next_tag + 1) & 0xFF
            self.frames[frame.tag] = frame
            frames.append(frame)
        return frames

    def send(self, link, frames, gap_rate=0.0, gap_max=0, pauses=None):
        """Drives one transmission; returns the cycle of every beat."""
        transmission = transmit(link, frames, self.rng)
        starts = dict(zip(transmission.frame_beats, frames))
        cycles = []
        for beat, row in enumerate(transmission.samples):
            if pauses and beat in pauses:
                self.idle(pauses[beat])
            if gap_rate and self.rng.random() < gap_rate:
                self.idle(int(self.rng.integers(1, gap_max + 1)), garbage=True)
            frame = starts.get(beat)
            cycles.append(self.cycle)
            self.reset_n.append(1)
            self.valid.append(1)
            self.user.append(0x100 | frame.tag if frame is not None else int(self.rng.integers(0, 256)))
            self.samples.append(row)
        transmission.cycles = cycles
        return transmission

    def send_silent(self, frame, last_row):
        """Drives one frame of zero samples whose last beat carries last_row; returns the cycle of every beat."""
        cycles = []
        for beat in range(len(frame.bits)):
            cycles.append(self.cycle)
            self.reset_n.append(1)
            self.valid.append(1)
            self.user.append(0x100 | frame.tag if beat == 0 else 0)
            self.samples.append(np.array(last_row if beat == len(frame.bits) - 1 else [0] * 8, dtype=np.int64))
        return cycles

    def pilot_cycle(self, transmission, index):
        return transmission.cycles[transmission.pilot_last_beats[index]]

    def estimate(self, estimate, last_cycle, last_beat=3, spacing=None):
        """Queues a packet whose est_last beat is due in last_cycle."""
        words = estimate.beats() + [0] * max(0, last_beat - 3)
        words = words[:last_beat + 1]
        spacing = spacing or [1] * last_beat
        earliest = [last_cycle]
        for gap in reversed(spacing):
            earliest.insert(0, earliest[0] - gap)
        for index, word in enumerate(words):
            self.estimates.append((earliest[index], int(index == last_beat), word))

    def pulse_reset(self, cycle, length):
        for c in range(cycle, cycle + length):
            self.reset_n[c] = 0

    def stimulus(self, run_cycles=0):
        self.estimates.sort(key=lambda item: item[0])
        return Stimulus(
            reset_n=np.array(self.reset_n, dtype=np.int64),
            valid=np.array(self.valid, dtype=np.int64),
            user=np.array(self.user, dtype=np.int64),
            samples=np.array(self.samples, dtype=np.int64).reshape(-1, 8),
            est_data=[item[2] for item in self.estimates],
            est_last=[item[1] for item in self.estimates],
            est_earliest=[item[0] for item in self.estimates],
            drain_idle=self.drain_idle, stepping=self.stepping, run_cycles=run_cycles)


@dataclass
class Case:
    name: str
    timeline: Timeline
    description: str
    counted: bool = False
    dirty: set = field(default_factory=set)
    overruns: int = 0
    resets: int = 0
    other_stepping: int = None
    overrun_bit: int = None
    noisy: bool = False
    history_check: bool = False
    first_mark_ties: list = None
    live_marks: int = None
    events: int = None


def quiet_link(seed, delay_a=2, delay_b=6, es_n0_db=QUIET_ES_N0_DB):
    rng = np.random.default_rng(seed)
    phase_a = float(rng.uniform(-np.pi, np.pi))
    phase_b = phase_a + float(rng.uniform(-1.0, 1.0))
    return make_link(phase_a, phase_b, delay_a, delay_b, es_n0_db=es_n0_db)


def turned_oracle(link, tag, first_bit):
    """Packet that the estimator measures on the pilot of a frame that starts first_bit bits into a transmission.

    The modulation turns a quarter per bit and runs on across frames, while the detector derotates from
    each frame start. A frame whose first bit is not a multiple of four into the transmission therefore
    sees the link turned, and the gains measured on its pilot include the turn.
    """
    turn = 1j ** (first_bit % 4)
    turned = Link(LinkPath(link.path_a.gain * turn, link.path_a.leak * turn, link.path_a.delay),
                  LinkPath(link.path_b.gain * turn, link.path_b.leak * turn, link.path_b.delay), link.es_n0_db)
    return oracle(turned, tag)


def silent_estimate(tag):
    """Packet with zero delays, equal gains and no cross terms, for a frame of silent beats."""
    return Estimate(tag=tag, delay_a=0, delay_b=0, gain_a=(1500, 1500), gain_b=(1500, 1500),
                    rho_a=0, rho_b=0, kappa_a=0, kappa_b=0, xi=0)


def send_with_estimates(timeline, link, frames, latency, **send_options):
    transmission = timeline.send(link, frames, **send_options)
    latencies = latency if isinstance(latency, list) else [latency] * len(frames)
    for index, frame in enumerate(frames):
        last = timeline.pilot_cycle(transmission, index) + latencies[index]
        timeline.estimate(oracle(link, frame.tag), last)
    return transmission


# Cases

def case_workload():
    timeline = Timeline(np.random.default_rng(101))
    link = quiet_link(1, 3, 7)
    timeline.idle(IDLE_START)
    timeline.drain_idle = 0x40
    send_with_estimates(timeline, link, timeline.new_frames(10, 3328), 60)
    return Case("workload", timeline, "ten 3,328-beat frames at the full sample rate, then a drain after 64 idle cycles",
                counted=True)


def case_gaps():
    timeline = Timeline(np.random.default_rng(102))
    link = quiet_link(2, 5, 1)
    timeline.idle(IDLE_START)
    frames = timeline.new_frames(5, 512)
    transmission = timeline.send(link, frames, gap_rate=0.15, gap_max=6)
    rng = timeline.rng
    for index, frame in enumerate(frames):
        spacing = [int(rng.integers(1, 12)) for _ in range(3)]
        last = timeline.pilot_cycle(transmission, index) + int(rng.integers(10, EST_LATENCY_MAX + 1))
        timeline.estimate(oracle(link, frame.tag), last, spacing=spacing)
    return Case("gaps", timeline, "random smp_tvalid gaps with garbage on the bus, and estimates with random waits")


def case_est_late():
    timeline = Timeline(np.random.default_rng(103))
    link = quiet_link(3, 0, 12)
    timeline.idle(IDLE_START)
    send_with_estimates(timeline, link, timeline.new_frames(9, 512), EST_LATENCY_MAX)
    return Case("est_late", timeline, "every estimate's last beat exactly EST_LATENCY_MAX cycles after the pilot")


def case_overrun():
    timeline = Timeline(np.random.default_rng(104))
    link = quiet_link(4, 4, 2)
    timeline.idle(IDLE_START)
    frames = timeline.new_frames(5, 512)
    transmission = send_with_estimates(timeline, link, frames, [50, 60, EST_LATENCY_MAX + 1, 50, 50])
    late = timeline.pilot_cycle(transmission, 2) + 200
    timeline.estimate(oracle(link, frames[2].tag), late)

    # Drop every other frame, so that four marks lie 512 steps apart and three of them are live at once.
    # The kept frames' estimates end 96, 95, 95, 96 and 94 cycles after their pilots, so the cycles between
    # marks alternate between odd and even counts, and a mark store that lost its order would overwrite a
    # mark that a pointer still has to cross.
    kept_latency = iter([EST_LATENCY_MAX, EST_LATENCY_MAX - 1, EST_LATENCY_MAX - 1, EST_LATENCY_MAX,
                         EST_LATENCY_MAX - 2])
    alternate = timeline.new_frames(9, 512)
    latencies = [EST_LATENCY_MAX + 1 if index % 2 else next(kept_latency) for index in range(len(alternate))]
    send_with_estimates(timeline, link, alternate, latencies)
    return Case("overrun", timeline, "third frame's estimate one cycle past the limit, then a stale copy of it, "
                "then every other frame of nine dropped the same way, with the kept frames' estimates "
                "at the limit or up to two cycles inside it",
                dirty={frames[2].tag} | {frame.tag for frame in alternate[1::2]}, overruns=5, live_marks=3)


def case_core_reset(name, in_packet):
    timeline = Timeline(np.random.default_rng(105 if in_packet else 106))
    timeline.drain_idle = 0x40
    link = quiet_link(5 if in_packet else 6, 2, 9)
    timeline.idle(IDLE_START)
    send_with_estimates(timeline, link, timeline.new_frames(3, 512), 40)
    timeline.idle(0x40 + 2000)

    frames = timeline.new_frames(6, 512)
    transmission = send_with_estimates(timeline, link, frames, 40)
    if in_packet:
        cycle = timeline.pilot_cycle(transmission, 1) + 40 - 3
        description = "rst_core_n low for 3 cycles after the second beat of an estimate packet"
    else:
        cycle = transmission.cycles[512 + 260]
        description = "rst_core_n low for 3 cycles in the middle of a frame"
    timeline.pulse_reset(cycle, 3)
    return Case(name, timeline, description + ", then decoding resumes at the next whole frame",
                dirty={frames[0].tag, frames[1].tag}, resets=1)


def case_mistag():
    timeline = Timeline(np.random.default_rng(107))
    link = quiet_link(7, 6, 3)
    timeline.idle(IDLE_START)
    frames = timeline.new_frames(5, 512)
    transmission = send_with_estimates(timeline, link, frames, 50)
    pilot = [timeline.pilot_cycle(transmission, index) for index in range(len(frames))]

    # Stale, mistagged and wrongly cut packets ahead of the right ones
    timeline.estimate(oracle(link, frames[0].tag), pilot[1] + 10)
    timeline.estimate(oracle(link, frames[2].tag ^ 0x5A), pilot[2] + 10)
    timeline.estimate(oracle(link, frames[3].tag), pilot[3] + 10, last_beat=2)
    timeline.estimate(oracle(link, frames[3].tag), pilot[3] + 25, last_beat=4)
    return Case("mistag", timeline, "a stale packet, a mistagged packet, and packets of three and five beats")


def case_drain():
    timeline = Timeline(np.random.default_rng(108))
    timeline.drain_idle = 0x100
    timeline.idle(IDLE_START)

    # Open with a silent frame on the first beat after reset, so that its first steps read the cleared history.
    # Its last beat favours antenna bits (1, 1) and leaves states 6 and 7 tied at the best metric, so the
    # mark before the drain takes the lower of them, and the last byte shows which one it took.
    link = quiet_link(8, 3, 4, NOISY_ES_N0_DB)
    silent = timeline.new_frames(1, 512)[0]
    cycles = timeline.send_silent(silent, [0, SILENT_LAST_Q, 0, SILENT_LAST_Q] * 2)
    timeline.estimate(silent_estimate(silent.tag), cycles[PILOT_BITS - 1] + 45)
    timeline.idle(0x100 + 2000)

    # Send a plain transmission and drain it
    send_with_estimates(timeline, link, timeline.new_frames(3, 512), 45)
    timeline.idle(0x100 + 2000)

    # Cut a drain short by new data, with short gaps that the filter history must bridge
    link = quiet_link(9, 7, 2, NOISY_ES_N0_DB)
    send_with_estimates(timeline, link, timeline.new_frames(3, 512), 45, pauses={512 + 300: 0x100 + 400},
                        gap_rate=0.1, gap_max=3)
    timeline.idle(0x100 + 2000)

    # Drop a frame by overrun, then start a frame whose set is ready before its first words are written
    link = quiet_link(11, 5, 1, NOISY_ES_N0_DB)
    frames = timeline.new_frames(4, 512)
    transmission = timeline.send(link, frames, pauses={2 * 512 + 3: 60})
    for index, frame in enumerate(frames):
        if index == 2:
            last = transmission.cycles[transmission.frame_beats[index]] + 3
        else:
            last = timeline.pilot_cycle(transmission, index) + (EST_LATENCY_MAX + 1 if index == 1 else 45)
        timeline.estimate(oracle(link, frame.tag), last)
    return Case("drain", timeline, f"a silent frame read with zero delays from the first beat after reset, then "
                f"at {NOISY_ES_N0_DB:g} dB Es/N0 full drains between transmissions, a drain cut short by new data, "
                "an overrun and a frame whose set is ready before its first words are written",
                dirty={silent.tag, frames[1].tag}, overruns=1, noisy=True, history_check=True,
                first_mark_ties=[6, 7])


def case_drain_events():
    timeline = Timeline(np.random.default_rng(111))
    link = quiet_link(13)
    timeline.idle(IDLE_START)

    # Hold each frame's beats after beat 149, so that its real steps end at step 140 and a drain starts
    # 1,025 cycles later. The frame's other beats follow 7 cycles into the drain, and the next frame's first
    # step cuts the drain after 554 fillers. Frames then start 695 steps apart, and the fourth frame's
    # first filler (step 2,226) is the ninth event within 1,536 steps.
    held = 150
    latency = 20
    packet = oracle(link, 0)
    last_real = PILOT_BITS - 1 + latency + COEF_LATENCY + held - max(packet.delay_a, packet.delay_b) - 1
    pause = last_real + DRAIN_IDLE_RESET + 1 + 7 - held

    # Send frames of even length, which the channel's space-time coder needs
    frames = timeline.new_frames(9, 518)
    pauses = {518 * index + held: pause for index in range(len(frames))}
    transmission = timeline.send(link, frames, pauses=pauses)
    for index, frame in enumerate(frames):
        estimate = turned_oracle(link, frame.tag, transmission.frame_beats[index])
        timeline.estimate(estimate, timeline.pilot_cycle(transmission, index) + latency)
    return Case("drain_events", timeline, "nine 518-beat frames, each held after beat 149 until a drain has "
                "started, so that every frame adds a frame start and a filler run, and nine step events are "
                "queued at once, the ninth a first filler", events=9)


def case_drain_frames():
    timeline = Timeline(np.random.default_rng(112))
    link = quiet_link(14)
    timeline.drain_idle = 0x40
    timeline.idle(IDLE_START)

    # Hold each frame's beats after beat 19 until the drain after the previous frame has issued two fillers.
    # The packet's set is ready as the beats resume, so frames start 520 steps apart with two fillers
    # between them, and the fourth frame's start (step 1,560) is the ninth event within 1,536 steps.
    # A frame of 518 bits ends in a partial byte, so a frame start that is lost shows in the bytes.
    held = 20
    fillers = 2
    frames = timeline.new_frames(8, 518)
    pauses = {518 * index + held: timeline.drain_idle + fillers for index in range(len(frames))}
    transmission = timeline.send(link, frames, pauses=pauses)
    for index, frame in enumerate(frames):
        start = transmission.frame_beats[index]
        estimate = turned_oracle(link, frame.tag, start)
        timeline.estimate(estimate, transmission.cycles[start + held] - COEF_LATENCY)
    return Case("drain_frames", timeline, "eight 518-beat frames 520 steps apart, each held after beat 19 "
                "until a drain has issued two fillers, so that nine step events are queued at once, the ninth "
                "a frame start", events=9)


def residual_pair(power_a, power_b, want_sum, want_difference):
    """Residuals rho_a, rho_b whose table values meet both conditions."""
    rho = np.arange(-2048, 2048, dtype=np.int64)
    for rho_a in range(2047, 0, -1):
        total = rho_a * power_a + rho * power_b
        difference = rho_a * power_a - rho * power_b
        good = want_sum(total >> 19) & want_difference(difference >> 19)
        if good.any():
            return rho_a, int(rho[good.argmax()])
    raise ValueError("no residual pair found")


def odd(values):
    return (values & 1).astype(bool)


def topcode_estimates(link, tags):
    """Packets at the top code, at 4093 with saturated terms, and with small gains and odd entries."""
    packets = [oracle(link, tag) for tag in tags]
    power_a = sum(value * value for value in packets[0].gain_a)
    power_b = sum(value * value for value in packets[0].gain_b)

    # Saturate at the top code
    packets[0].rho_a, packets[0].rho_b = residual_pair(
        power_a, power_b, lambda t: t >= 4095, lambda t: odd(t) & (abs(t) < 4094))

    # Reach 4093, which rounds up to the top word
    packets[1].rho_a, packets[1].rho_b = residual_pair(
        power_a, power_b, lambda t: t == 4093, lambda t: t == t)
    packets[1].kappa_a = 2047
    packets[1].xi = -2048

    # Small gains, so that one unit of feedback decides
    small = packets[2]
    small.gain_a = tuple(value // 40 for value in small.gain_a)
    small.gain_b = tuple(value // 40 for value in small.gain_b)
    small_a = sum(value * value for value in small.gain_a)
    small_b = sum(value * value for value in small.gain_b)
    small.rho_a, small.rho_b = residual_pair(
        small_a, small_b, lambda t: odd(t) & (t < 16), lambda t: odd(t) & (abs(t) < 16))
    return packets


def case_topcode(name, stepping):
    timeline = Timeline(np.random.default_rng(109))
    timeline.stepping = stepping
    link = quiet_link(10, 3, 5)
    timeline.idle(IDLE_START)
    frames = timeline.new_frames(5, 512)
    transmission = timeline.send(link, frames)
    special = topcode_estimates(link, [frame.tag for frame in frames[1:4]])
    for index, frame in enumerate(frames):
        estimate = special[index - 1] if 1 <= index <= 3 else oracle(link, frame.tag)
        timeline.estimate(estimate, timeline.pilot_cycle(transmission, index) + 55)
    tables = [coefficient_set(estimate, stepping).truncation for estimate in special]
    assert max(tables[0]) == 4094 and 4093 in tables[1] and any(value & 1 for value in tables[2])
    stepping_name = "rounded (second stepping)" if stepping else "truncated (base stepping)"
    return Case(name, timeline, f"feedback tables at the top code, at 4093 and at small odd values, "
                f"{stepping_name}", dirty={frame.tag for frame in frames[1:4]}, other_stepping=1 - stepping)


def case_sticky():
    timeline = Timeline(np.random.default_rng(110))
    timeline.stepping = 1
    timeline.drain_idle = 0x40
    link = quiet_link(12, 4, 2)
    timeline.idle(IDLE_START)

    # Drop the third frame, whose estimate comes one cycle past the limit, and send a stale copy later
    frames = timeline.new_frames(5, 512)
    transmission = send_with_estimates(timeline, link, frames, [50, 60, EST_LATENCY_MAX + 1, 50, 50])
    timeline.estimate(oracle(link, frames[2].tag), timeline.pilot_cycle(transmission, 2) + 200)
    timeline.idle(0x40 + 2000)

    # Reset the core in the middle of a frame, then drop the fifth frame after the reset
    resumed = timeline.new_frames(6, 512)
    transmission = send_with_estimates(timeline, link, resumed, [40, 40, 40, 40, EST_LATENCY_MAX + 1, 40])
    timeline.pulse_reset(transmission.cycles[512 + 260], 3)
    return Case("sticky", timeline, "second stepping: an overrun sets STATUS bit 0, a core reset in the middle of "
                "a frame clears it, and an overrun after the reset sets it again",
                dirty={frames[2].tag, resumed[0].tag, resumed[1].tag, resumed[4].tag}, overruns=2, resets=1,
                overrun_bit=1)


BUILDERS = {
    "workload": case_workload,
    "gaps": case_gaps,
    "est_late": case_est_late,
    "overrun": case_overrun,
    "core_reset_frame": lambda: case_core_reset("core_reset_frame", False),
    "core_reset_packet": lambda: case_core_reset("core_reset_packet", True),
    "mistag": case_mistag,
    "drain": case_drain,
    "topcode": lambda: case_topcode("topcode", 0),
    "topcode_rounded": lambda: case_topcode("topcode_rounded", 1),
    "sticky": case_sticky,
    "drain_events": case_drain_events,
    "drain_frames": case_drain_frames,
}

# Base-stepping cases that the second stepping's bench plays too, so both steppings must decode them alike
SHARED_CASES = ("workload", "gaps", "est_late", "core_reset_frame", "core_reset_packet", "mistag", "drain",
                "drain_events", "drain_frames")


# Checks on the model's run

def bit_errors(case, result):
    """Decoded frame bits against the bits sent, for every frame not marked dirty."""
    tags = {}
    for epoch in result.control.epochs:
        for frame in epoch.frames:
            tags[frame.serial] = frame.tag
    errors = 0
    counted = 0
    for serial, bits in result.decoded.frame_bits.items():
        tag = tags[serial]
        if tag in case.dirty:
            continue
        sent = case.timeline.frames[tag].bits
        for k, bit in bits:
            if k < len(sent):
                counted += 1
                errors += bit != sent[k]
    return errors, counted


def decodes_alike(stimulus, result, marks):
    """Whether the model with a smaller mark store gives the same bytes and registers."""
    kept = saloum_model.MARKS
    saloum_model.MARKS = marks
    try:
        other = run_model(stimulus)
    finally:
        saloum_model.MARKS = kept
    return other.data == result.data and other.summary() == result.summary()


def in_flight_at_reset(result):
    """Bits that leave within 64 cycles before a core reset, whose byte timing the model cannot place."""
    problems = []
    epochs = result.control.epochs
    for epoch in epochs[:-1]:
        steps = epoch.steps
        for number in range(DECODE_LAG, len(steps)):
            if steps[number].cycle > epoch.last_cycle - 64 and not steps[number - DECODE_LAG].filler:
                problems.append(f"epoch {epoch.index}: step {number - DECODE_LAG} leaves just before the reset")
                break
    return problems


def build(name, trace=False):
    case = BUILDERS[name]()
    timeline = case.timeline
    timeline.idle(8)
    stimulus = timeline.stimulus(run_cycles=timeline.cycle + 4 * DRAIN_IDLE_RESET + 2000)
    result = run_model(stimulus, trace=trace)

    # Stop the run shortly after the last step
    last_step = max((epoch.steps[-1].cycle for epoch in result.control.epochs if epoch.steps), default=0)
    stimulus.run_cycles = max(stimulus.cycles, last_step + TAIL)

    problems = list(result.warnings) + list(result.errors) + in_flight_at_reset(result)
    overruns = sum(len(epoch.overruns) for epoch in result.control.epochs)
    if overruns != case.overruns:
        problems.append(f"{overruns} overruns, {case.overruns} intended")
    if len(result.control.epochs) != case.resets + 1:
        problems.append(f"{len(result.control.epochs) - 1} core resets seen, {case.resets} intended")
    errors, counted = bit_errors(case, result)
    if errors and not case.noisy:
        problems.append(f"{errors} bit errors in {counted} clean bits")
    if case.history_check:
        for key in HISTORY_KEYS:
            if run_model(stimulus, history_start={key: -1}).data == result.data:
                problems.append(f"the bytes do not depend on the {key} filter history that a reset clears")
    if case.first_mark_ties is not None:
        ties = result.control.epochs[0].mark_ties[:1]
        if ties != [case.first_mark_ties]:
            problems.append(f"the first mark's best metric is shared by states {ties}, not {case.first_mark_ties}")
    if case.live_marks is not None and decodes_alike(stimulus, result, marks=case.live_marks - 1):
        problems.append(f"a store of {case.live_marks - 1} marks decodes the case alike")
    depth = max(event_depth(epoch) for epoch in result.control.epochs)
    if case.events is not None and depth < case.events:
        problems.append(f"at most {depth} step events queued at once, {case.events} intended")
    if not result.data:
        problems.append("no bytes decoded")
    if case.other_stepping is not None and run_model(stimulus, stepping=case.other_stepping).data == result.data:
        problems.append("the other stepping gives the same bytes")
    if name in SHARED_CASES:
        other = run_model(stimulus, stepping=1 - timeline.stepping)
        shared = result.summary()
        changed = [key for key, value in other.summary().items() if key in shared and shared[key] != value]
        if other.data != result.data or changed:
            problems.append(f"the second stepping decodes differently (bytes {'differ' if other.data != result.data else 'agree'}, "
                            f"registers {changed})")
    if case.overrun_bit is not None and result.summary().get("OVERRUN") != case.overrun_bit:
        problems.append(f"STATUS bit 0 ends at {result.summary().get('OVERRUN')}, {case.overrun_bit} intended")
    return case, stimulus, result, problems, (counted, errors), depth


def write(folder, name, trace=False):
    case, stimulus, result, problems, (counted, errors), depth = build(name, trace)
    if problems:
        for line in problems[:10]:
            print(f"  {name}: {line}")
        raise SystemExit(f"{name}: the model run does not meet the case's intent")
    target = Path(folder) / name
    counted_bits = 8 * len(result.data) if case.counted else 0
    write_case(target, stimulus, result.data, counted_bits, result.summary())
    summary = ", ".join(f"{key} {value}" for key, value in result.summary().items())
    (target / "README.txt").write_text(
        f"Generated by model/gen_cases.py (python3 model/gen_cases.py --out tests/cases): "
        f"{case.description}; {summary}.\n")
    if trace:
        TRACE_FOLDER.mkdir(parents=True, exist_ok=True)
        write_trace(TRACE_FOLDER / f"{name}.trace", result)
    print(f"{name}: {stimulus.cycles} cycles, run {stimulus.run_cycles}, {len(stimulus.est_data)} estimate beats, "
          f"{len(result.data)} bytes, {errors} bit errors in {counted} bits, {depth} step events queued at most, "
          f"{summary}")


def check(reference, names):
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            write(scratch, name)
        failed = 0
        for name in names:
            for file_name in CASE_FILES:
                fresh = Path(scratch) / name / file_name
                kept = Path(reference) / name / file_name
                if not kept.exists() or not filecmp.cmp(fresh, kept, shallow=False):
                    print(f"differs: {name}/{file_name}")
                    failed += 1
    if failed:
        raise SystemExit(f"{failed} case files differ from the generator's output")
    print(f"{len(names)} cases match the generator")


def main():
    parser = argparse.ArgumentParser(description="Write the Saloum-DET test cases")
    parser.add_argument("--out", default="tests/cases", help="case folder")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--only", nargs="+", choices=sorted(BUILDERS), help="cases to write")
    parser.add_argument("--trace", action="store_true", help=f"write per-step records under {TRACE_FOLDER}")
    args = parser.parse_args()

    names = args.only or list(BUILDERS)
    if args.check:
        check(args.out, names)
        return
    for name in names:
        write(args.out, name, args.trace)


if __name__ == "__main__":
    main()
