#!/usr/bin/env python3
# Saloum-DET model self-test

import itertools
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import saloum_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# Feedback table at the top code

def entry_for(level, stepping, entry=model.feedback_entry, fraction=12345):
    """Table entry 15, whose value is -(RA + RB), with V >>> 19 equal to level."""
    value = level * (1 << 19) + fraction
    return entry(-value, 0, 15, stepping)


def feedback_failures(entry=model.feedback_entry):
    failures = []
    expected = {
        4096: (4094, 2047, 2047),
        4095: (4094, 2047, 2047),
        4094: (4094, 2047, 2047),
        4093: (4093, 2046, 2047),
        3: (3, 1, 2),
        0: (0, 0, 0),
        -1: (-1, -1, 0),
        -3: (-3, -2, -1),
        -4095: (-4095, -2048, -2047),
        -4096: (-4096, -2048, -2048),
        -5000: (-4096, -2048, -2048),
    }
    for level, (truncated, base, rounded) in expected.items():
        got = (entry_for(level, 0, entry)[0], entry_for(level, 0, entry)[1], entry_for(level, 1, entry)[1])
        if got != (truncated, base, rounded):
            failures.append(f"level {level}: got {got}, want {(truncated, base, rounded)}")

    # Rounding never leaves the 12-bit word
    for level in range(-4200, 4200, 7):
        for stepping in (0, 1):
            word = entry_for(level, stepping, entry)[1]
            if not -2048 <= word <= 2047:
                failures.append(f"level {level} stepping {stepping}: word {word} wraps")
                break
    return failures


def wrong_top_entry(residual_a, residual_b, index, stepping):
    ha, hb, a, b = (index >> 3) & 1, (index >> 2) & 1, (index >> 1) & 1, index & 1
    value = -(model.sign(a) * model.sign(ha) * residual_a + model.sign(b) * model.sign(hb) * residual_b)
    truncated = min(max(value >> 19, -4096), 4095)
    return truncated, (truncated >> 1) + (truncated & 1 if stepping else 0)


def test_feedback_top_code():
    failures = feedback_failures()
    assert not failures, failures
    assert feedback_failures(wrong_top_entry), "a top code of 4095 went unnoticed"


# Sticky overrun bit of the second stepping

def overrun_bit_failures(rule=model.overrun_bit):
    failures = []
    expected = [
        # previous, overrun, write of one, next
        (0, 0, 0, 0), (0, 1, 0, 1), (1, 0, 0, 1), (1, 1, 0, 1),
        (1, 0, 1, 0), (0, 0, 1, 0),
        (0, 1, 1, 1), (1, 1, 1, 1),
    ]
    for previous, overrun, write_one, want in expected:
        got = rule(previous, overrun, write_one)
        if got != want:
            failures.append(f"bit {previous}, overrun {overrun}, write of one {write_one}: got {got}, want {want}")
    return failures


def clear_first(previous, overrun, write_one):
    return int((previous or overrun) and not write_one)


def test_overrun_bit_rule():
    failures = overrun_bit_failures()
    assert not failures, failures
    assert overrun_bit_failures(clear_first), "a clear that wins over an overrun in its cycle passed"


class KeepingControl(model.Control):
    """Wrong on purpose: a core reset leaves the sticky bit set."""

    def clear(self, cycle):
        kept = getattr(self, "overrun_bit", 0)
        super().clear(cycle)
        self.overrun_bit = kept


def sticky_failures(control_class=model.Control):
    stimulus, params, _ = model.read_case(CASES / "sticky")
    full = control_class(stimulus, 1)
    full.run(stimulus.run_cycles)
    overruns = [cycle for epoch in full.epochs for cycle, _ in epoch.overruns]
    resets = [epoch.first_cycle for epoch in full.epochs[1:]]
    failures = []
    if len(overruns) != 2 or len(resets) != 1 or not overruns[0] < resets[0] < overruns[1]:
        return [f"overruns at {overruns} and resets at {resets} do not bracket one reset"]
    for cycles, want in ((overruns[0] + 1, 1), (overruns[1], 0), (stimulus.run_cycles, params[12])):
        control = control_class(stimulus, 1)
        control.run(cycles)
        if control.overrun_bit != want:
            failures.append(f"STATUS bit 0 is {control.overrun_bit} after {cycles} cycles, want {want}")
    base = control_class(stimulus, 0)
    base.run(stimulus.run_cycles)
    if base.overrun_bit:
        failures.append("the base stepping sets STATUS bit 0")
    return failures


def test_sticky_case():
    failures = sticky_failures()
    assert not failures, failures
    assert sticky_failures(KeepingControl), "a sticky bit that survives a core reset passed"


# Modular comparison and tournament

def comparison_failures(greater=model.pm_greater):
    failures = []
    top = model.PM_MASK
    cases = [
        (1, 0, True), (0, 1, False), (7, 7, False),
        (0, top, True), (top, 0, False),
        (5, top - 2, True), (top - 2, 5, False),
        (model.PM_HALF - 1, 0, True), (model.PM_HALF, 0, False),
        (100000, top - 20000, True),
    ]
    for x, y, want in cases:
        if greater(x, y) != want:
            failures.append(f"{x} > {y} gave {greater(x, y)}")
    return failures


def test_modular_comparison():
    failures = comparison_failures()
    assert not failures, failures
    assert comparison_failures(lambda x, y: x > y), "plain comparison passed the wrap cases"


def lowest_best(values):
    best = max(values)
    return values.index(best)


def tournament_failures(pick=model.tournament):
    failures = []
    for base in (0, model.PM_MASK - 1, model.PM_HALF - 2):
        for offsets in itertools.product(range(3), repeat=4):
            candidates = [(base + offset) & model.PM_MASK for offset in offsets]
            if pick(candidates) != lowest_best(list(offsets)):
                failures.append(f"{offsets} at {base}: picked {pick(candidates)}")
    return failures


def highest_tie_tournament(c):
    w01 = 1 if not model.pm_greater(c[0], c[1]) else 0
    w23 = 3 if not model.pm_greater(c[2], c[3]) else 2
    return w23 if not model.pm_greater(c[w01], c[w23]) else w01


def test_tournament_ties():
    failures = tournament_failures()
    assert not failures, failures[:3]
    assert model.tournament([9, 9, 9, 9]) == 0
    assert model.tournament([1, 3, 3, 2]) == 1
    assert model.tournament([4, 4, 6, 6]) == 2
    assert tournament_failures(highest_tie_tournament), "a tie rule favouring the highest index passed"


def test_best_state():
    assert model.best_state([3, 9, 9, 1, 0, 9, 2, 2]) == 1
    assert model.best_state([model.PM_MASK, 0, 1, 1]) == 2


# Trellis tables

def trellis_failures(trellis):
    failures = []
    states = trellis.states
    edges = set()
    for q in range(states):
        predecessors = trellis.predecessors[q]
        if len(set(predecessors)) != 4:
            failures.append(f"state {q} has predecessors {predecessors}")
        a, b = trellis.bits(q)
        for d, p in enumerate(predecessors):
            if trellis.next_state(p, a, b) != q:
                failures.append(f"predecessor {d} of state {q} does not lead to it")
            edges.add((p, q))
    for p in range(states):
        successors = {trellis.next_state(p, a, b) for a in (0, 1) for b in (0, 1)}
        if len(successors) != 4:
            failures.append(f"state {p} has successors {sorted(successors)}")
        for q in successors:
            if (p, q) not in edges:
                failures.append(f"branch {p} to {q} has no decision")
    if len(edges) != 4 * states:
        failures.append(f"{len(edges)} branches, {4 * states} expected")

    # Decision d names the predecessor of the specification's table
    for q, d in itertools.product(range(states), range(4)):
        p = trellis.predecessors[q][d]
        d1, d0 = d >> 1, d & 1
        if states == 4:
            want = (d1, d0, None)
        elif states == 8:
            want = (d1, d1 ^ (q & 1), d0)
        else:
            want = ((q >> 1) & 1, q & 1, 2 * d1 + d0)
        low = None if states == 4 else p & (1 if states == 8 else 3)
        if (*trellis.bits(p), low) != want:
            failures.append(f"decision {d} of state {q} names {p}")
            break

    # State bits follow the history
    rng = np.random.default_rng(1)
    bits = rng.integers(0, 2, (200, 2))
    state = 0
    for n in range(2, len(bits)):
        state = trellis.next_state(state, *bits[n])
        if n < 4:
            continue
        if trellis.bits(state) != tuple(bits[n]):
            failures.append(f"state {state} does not hold the newest bits")
            break
        if states == 8 and state & 1 != bits[n - 1][0] ^ bits[n - 1][1]:
            failures.append(f"state {state} does not hold a2 xor b2")
            break
        if states == 16 and state & 3 != 2 * bits[n - 1][0] + bits[n - 1][1]:
            failures.append(f"state {state} does not hold a2 b2")
            break
    return failures


def test_trellis_tables():
    for states in (4, 8, 16):
        trellis = model.Trellis(states)
        failures = trellis_failures(trellis)
        assert not failures, (states, failures[:3])

        # Repeat one predecessor and see the check fail
        broken = model.Trellis(states)
        broken.predecessors[0][1] = broken.predecessors[0][0]
        assert trellis_failures(broken), f"a broken {states}-state table passed"


# Traceback across a mark

def traceback_states(with_mark, best=5):
    trellis = model.Trellis(8)
    count = 4 * model.PERIOD
    rng = np.random.default_rng(5)
    decisions = rng.integers(0, 4, (count, 8)).astype(np.int8)
    history = np.zeros((count, 8), dtype=np.int64)
    mark_step = 100
    history[mark_step] = [70 if state == best else state for state in range(8)]
    epoch = model.Epoch(0, 0, model.DRAIN_IDLE_RESET)
    epoch.steps = [None] * count
    if with_mark:
        epoch.marks = [[mark_step, mark_step + 1, None]]
    warnings = []
    states = model.traceback(epoch, decisions, history, trellis, warnings)
    return states, decisions, trellis, mark_step, best


def mark_failures(states, decisions, trellis, mark_step, best):
    failures = []
    if states[mark_step] != best:
        failures.append(f"state {states[mark_step]} at the mark, not its best state {best}")
    below = trellis.predecessors[best][decisions[mark_step, best]]
    if states[mark_step - 1] != below:
        failures.append("the step below the mark does not follow the best state's decision")
    above = states[mark_step + 1]
    if above < 0:
        failures.append("step above the mark not decoded")
    return failures


def test_traceback_mark():
    # Pick a best state off the path that the decisions alone give
    plain = traceback_states(False)
    best = (int(plain[0][plain[3]]) + 3) % 8
    failures = mark_failures(*traceback_states(True, best))
    assert not failures, failures
    assert mark_failures(*traceback_states(False, best)), "a traceback that ignores the mark passed"

    # Plain moves follow the decisions from state 0
    states, decisions, trellis, _, _ = traceback_states(True, best)
    for step in range(model.PERIOD - 1, 101, -1):
        assert states[step - 1] == trellis.predecessors[states[step]][decisions[step, states[step]]]


# Packet fields and a whole case

def test_packet_round_trip():
    estimate = model.Estimate(0xA5, 3, 15, (-2048, 2047), (1, -1), -7, 2047, -2048, 5, -300)
    beats = estimate.beats()
    assert model.parse_packet(beats[0], beats[1]) == estimate


def test_case_reproduces():
    folder = CASES / "overrun"
    stimulus, params, expected = model.read_case(folder)
    result = model.run_model(stimulus)
    assert result.data == expected, "overrun case differs from expected.hex"
    assert result.summary()["OVERRUNS"] == 5


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
