#!/usr/bin/env python3
# ================================================================
#  sweeps.py  Exhaustive regamma index and gain sweeps
# ================================================================

import sys
from collections import Counter

import nefta_model as model

# The exact worst case is -2.0303 at b = 264, so the bound carries a third decimal
GAIN_ERROR_LOW   = -2.031
GAIN_ERROR_HIGH  = 0.50
QUOTED_HISTOGRAM = {0: 3575, 1: 260, 2: 261}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def round_half_up(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


# ----------------------------------------------------------------
#  Regamma index over every knee output
# ----------------------------------------------------------------

def sweep_regamma():
    hits = Counter()
    previous = -1
    for y in range(model.FULL_SCALE + 1):
        index, fraction = model.regamma_index(y)
        start = model.regamma_entry_start(index)
        width = model.regamma_entry_width(index)
        check(0 <= index <= 255, f"y {y}: index {index} outside 0 to 255")
        check(0 <= fraction < width, f"y {y}: fraction {fraction} outside entry {index} of width {width}")
        check(start + fraction == y, f"y {y}: entry {index} starts at {start}, fraction {fraction}")
        check(index >= previous, f"y {y}: index {index} below the previous {previous}")
        previous = index
        hits[index] += 1

    check(sorted(hits) == list(range(256)), "indices do not cover 0 to 255")
    for index in range(256):
        width = model.regamma_entry_width(index)
        check(hits[index] == width, f"entry {index}: {hits[index]} codes for a width of {width}")
    check(sum(model.regamma_entry_width(index) for index in range(256)) == 16384,
          "entry widths do not add up to 16384")

    print("R1 regamma index, knee outputs 0 to 16383")
    print(f"  entries hit            {len(hits)}")
    print(f"  codes per entry        {min(hits.values())} to {max(hits.values())}")
    print(f"  index 128, 16383       {model.regamma_index(128)}, {model.regamma_index(16383)}")
    print()


# ----------------------------------------------------------------
#  Gain over every backlight code
# ----------------------------------------------------------------

def sweep_gain():
    histogram = Counter()
    lowest = (10.0, None)
    highest = (-10.0, None)
    for backlight in range(4096):
        step = model.reciprocal(backlight)
        b = step.b
        check(step.e < 1 << 22, f"bl {backlight}: e {step.e} wider than 22 bits")
        check(0 < step.t < 1 << 22, f"bl {backlight}: t {step.t} outside 22 bits")
        check(step.tr < 1 << 18, f"bl {backlight}: tr {step.tr} wider than 18 bits")
        check(step.x1 < 1 << 28, f"bl {backlight}: x1 {step.x1} wider than 28 bits")
        check(step.g < 1 << 16, f"bl {backlight}: g {step.g} wider than 16 bits")
        check(2048 <= step.m < 4096, f"bl {backlight}: m {step.m} not normalized")

        error = step.g - (1 << 23) / b
        check(GAIN_ERROR_LOW <= error <= GAIN_ERROR_HIGH,
              f"bl {backlight}: gain {step.g} is {error:+.3f} from 2^23/b")
        lowest = min(lowest, (error, b))
        highest = max(highest, (error, b))
        histogram[round_half_up(1 << 23, b) - step.g] += 1

    check(dict(histogram) == QUOTED_HISTOGRAM,
          f"histogram {dict(histogram)} differs from the specification's {QUOTED_HISTOGRAM}")

    print("R2 gain, backlight codes 0 to 4095")
    print(f"  error bound            {GAIN_ERROR_LOW:+.3f} to {GAIN_ERROR_HIGH:+.3f}")
    print(f"  lowest error           {lowest[0]:+.4f} at b = {lowest[1]}")
    print(f"  highest error          {highest[0]:+.4f} at b = {highest[1]}")
    print("  round(2^23/b) - g      codes")
    for difference in sorted(histogram):
        print(f"  {difference:>14}         {histogram[difference]:>5}")
    print(f"  b = 256, 300           {model.gain(256)}, {model.gain(300)}")
    print()


# ----------------------------------------------------------------
#  Seed ROM
# ----------------------------------------------------------------

def print_seed_rom():
    print("Seed ROM, x0 = floor((2^23 + D) / (2 D)), D = 4128 + 64 j")
    print("   j     D    x0   hex     j     D    x0   hex")
    for j in range(32):
        left = (j, model.seed_divisor(j), model.SEED_ROM[j])
        right = (j + 32, model.seed_divisor(j + 32), model.SEED_ROM[j + 32])
        print("  ".join(f"{k:>3} {d:>5} {x:>5}  {x:03x}" for k, d, x in (left, right)))
    print()
    print("Raw-code index per shift n: j = bl[10-n : 5-n] once bl >= 256")
    for n in range(4):
        low = 2048 >> n
        high = (4096 >> n) - 1
        print(f"  n = {n}   bl {low:>4} to {high:>4}   j = bl[{10 - n}:{5 - n}]")
    print()


def main():
    sweep_regamma()
    sweep_gain()
    print_seed_rom()
    for message in failures[:20]:
        print("FAIL", message)
    if failures:
        print(f"{len(failures)} checks failed")
        return 1
    print("sweeps passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
