#!/usr/bin/env python3
# Saloum-DET bit error rate with the reference model

import argparse
import math
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from channel import make_link  # noqa: E402
from gen_cases import Case, Timeline, send_with_estimates  # noqa: E402
from saloum_model import PILOT_BITS, run_model  # noqa: E402

FRAME_BEATS = 3328
LATENCY = 60


def measure(es_n0_db, bits, seed, states):
    frames = math.ceil(bits / (FRAME_BEATS - PILOT_BITS))
    timeline = Timeline(np.random.default_rng(seed))
    link = make_link(0.4, 1.3, 2, 6, es_n0_db)
    timeline.idle(16)
    send_with_estimates(timeline, link, timeline.new_frames(frames, FRAME_BEATS), LATENCY)
    timeline.idle(8)
    stimulus = timeline.stimulus(run_cycles=timeline.cycle + 4000)
    started = time.time()
    result = run_model(stimulus, states=states)

    # Count data bits only, the pilot is known
    case = Case("ber", timeline, "")
    for frame in timeline.frames.values():
        frame.bits = [None] * PILOT_BITS + frame.bits[PILOT_BITS:]
    errors, counted = count_data_errors(case, result)
    problems = result.warnings + result.errors
    return es_n0_db, errors, counted, time.time() - started, problems


def count_data_errors(case, result):
    tags = {frame.serial: frame.tag for epoch in result.control.epochs for frame in epoch.frames}
    errors = 0
    counted = 0
    for serial, bits in result.decoded.frame_bits.items():
        sent = case.timeline.frames[tags[serial]].bits
        for k, bit in bits:
            if PILOT_BITS <= k < len(sent):
                counted += 1
                errors += bit != sent[k]
    return errors, counted


def main():
    parser = argparse.ArgumentParser(description="Measure the detector's bit error rate")
    parser.add_argument("--es-n0", type=float, nargs="+", default=[6.0, 8.0, 10.0], help="Es/N0 points in dB")
    parser.add_argument("--bits", type=int, default=200000, help="data bits per point")
    parser.add_argument("--states", type=int, default=8)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=3, help="worker processes, at most 4")
    args = parser.parse_args()

    jobs = max(1, min(args.jobs, 4))
    with ProcessPoolExecutor(jobs) as pool:
        futures = [pool.submit(measure, point, args.bits, args.seed + index, args.states)
                   for index, point in enumerate(args.es_n0)]
        print(f"{'Es/N0 dB':>8} {'bits':>8} {'errors':>7} {'BER':>9}  seconds")
        for future in futures:
            point, errors, counted, seconds, problems = future.result()
            for line in problems[:5]:
                print("warning:", line)
            print(f"{point:8.1f} {counted:8d} {errors:7d} {errors / counted:9.2e}  {seconds:.0f}")


if __name__ == "__main__":
    main()
