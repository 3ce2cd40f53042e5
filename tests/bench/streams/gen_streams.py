#!/usr/bin/env python3
# Streams for the interface specification's stream rule (Latency and rate), written as bench cases
# into OUT_DIR: streams of tiles whose outputs keep four planes, and streams with one output in four
# falling back, spread or in runs. Usage: gen_streams.py OUT_DIR [NAME...]
# Each line printed is a stream's name, the bench run that checks it and its tile count.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import gen_top_cases as cases  # noqa: E402
from dru_model import MODE_MAX, MODE_MIN, MODE_SAMPLE0  # noqa: E402

PITCH = 64
EIGHT_MODES = [MODE_MIN, MODE_MAX, MODE_SAMPLE0, MODE_MIN, MODE_MAX, MODE_MIN, MODE_MAX, MODE_SAMPLE0]


def four_planes(mode):
    return cases.output_maker(lambda rng: cases.fitting_tile(rng, 4), False, mode, planes=4)


def any_planes(mode):
    return cases.output_maker(lambda rng: cases.fitting_tile(rng, rng.randint(1, 4)), False, mode)


def falling(mode):
    return cases.output_maker(lambda rng: cases.steep_tile(rng, 4), True, mode)


# One command a band of four rows of the surface, offered back to back. Surface tile i falls back
# where falls(i) holds, and every other tile keeps four planes (kept_four) or one to four.
def stream(name, seed, modes, falls=lambda i: False, kept_four=True):
    run = cases.Run(name, seed)
    config = cases.standard_config(run, PITCH)
    for band, mode in enumerate(modes):
        kept = four_planes(mode) if kept_four else any_planes(mode)
        makers = [falling(mode) if falls(PITCH * (4 * band + y) + x) else kept for y in range(4) for x in range(PITCH)]
        run.command(0, config, mode, 0x40 + band, 0, 4 * band, PITCH, 4, makers)
    run.expect(cases.ERRORS, 0)
    run.expect_counters([0])
    return run


def block(length, at_end):
    return lambda i: (i % (4 * length) >= 3 * length) if at_end else (i % (4 * length) < length)


# name: (bench run, seed, modes, falls, kept_four)
STREAMS = {
    "four_min": ("planes_rate", 3801, [MODE_MIN] * 8, lambda i: False, True),
    "four_modes": ("planes_rate", 3802, EIGHT_MODES, lambda i: False, True),
    "four_long": ("planes_rate", 3803, [MODE_MIN, MODE_MAX, MODE_SAMPLE0] * 6, lambda i: False, True),
    "spread_four": ("modes_rate", 3804, EIGHT_MODES, lambda i: i % 4 == 0, True),
    "spread_any": ("modes_rate", 3805, EIGHT_MODES, lambda i: i % 4 == 1, False),
    "runs8_four": ("modes_rate", 3806, EIGHT_MODES, block(8, False), True),
    "runs64_four": ("modes_rate", 3807, EIGHT_MODES, block(64, True), True),
    "runs256_four": ("modes_rate", 3808, EIGHT_MODES, block(256, True), True),
    "runs256_any": ("modes_rate", 3809, EIGHT_MODES, block(256, True), False),
    "runs1024_four": ("modes_rate", 3810, EIGHT_MODES * 2, block(1024, True), True),
}


def main():
    out = sys.argv[1]
    names = sys.argv[2:] or list(STREAMS)
    cases.CASES = os.path.join(out, "cases")
    cases.RECORD_LIMIT = 32768
    os.makedirs(cases.CASES, exist_ok=True)
    for name in names:
        if name not in STREAMS:
            raise SystemExit(f"gen_streams: no stream {name}")
        test, seed, modes, falls, kept_four = STREAMS[name]
        run = stream(name, seed, modes, falls, kept_four)
        run.write()
        print(name, test, len(run.tiles))


if __name__ == "__main__":
    main()
