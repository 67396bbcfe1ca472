#!/usr/bin/env python3
# ================================================================
#  selftest.py  Model steps against hand-worked figures
# ================================================================

import sys

import nefta_model as model

failures = []


def check(name, figure, by_hand, by_model):
    agree = figure == by_hand == by_model
    print(f"  {'ok  ' if agree else 'FAIL'} {name:<34} figure {figure!s:<10} hand {by_hand!s:<10} model {by_model!s:<10}")
    if not agree:
        failures.append(name)


# ----------------------------------------------------------------
#  Gain at b = 256 and b = 300
# ----------------------------------------------------------------

def gain_256_by_hand():
    x0 = (8388608 + 4128) // 8256
    e = 2048 * x0
    t = 4194304 - e
    tr = (t + 8) >> 4
    x1 = x0 * tr
    return (x1 + 2048) >> 12


def gain_300_by_hand():
    # 300 << 3 = 2400, whose bits [10:5] give j = 11 and D = 4832
    x0 = (8388608 + 4832) // 9664
    e = 2400 * x0
    t = 4194304 - e
    tr = (t + 8) >> 4
    x1 = x0 * tr
    return (x1 + 2048) >> 12


# ----------------------------------------------------------------
#  Dither, regamma index, clip and degamma
# ----------------------------------------------------------------

def dither_4095_by_hand():
    return min(1023, (4 * 4095 + 15) >> 4)


def dither_4095_by_model():
    outputs = {model.dither(4095, column, line, phase)
               for phase in range(4) for line in range(4) for column in range(4)}
    return outputs.pop() if len(outputs) == 1 else sorted(outputs)


def main():
    print("Hand-worked figures")
    check("gain b = 256", 32766, gain_256_by_hand(), model.gain(256))
    check("gain b = 300", 27961, gain_300_by_hand(), model.gain(300))
    check("gain bl = 100 floored to 256", 32766, gain_256_by_hand(), model.gain(100))
    check("dither of 4095, any position", 1023, dither_4095_by_hand(), dither_4095_by_model())
    check("regamma index of 128", (32, 0), (32 * (7 - 6) + ((128 >> 2) & 31), 128 & 3),
          model.regamma_index(128))
    check("regamma index of 16383", (255, 255), (32 * (13 - 6) + ((16383 >> 8) & 31), 16383 & 255),
          model.regamma_index(16383))
    check("regamma index of 127", (31, 3), (127 >> 2, 127 & 3), model.regamma_index(127))
    check("neutral clip of c = 20000", 16383, min(20000, 16383),
          model.soft_clip(20000, model.NEUTRAL_KNEE, model.NEUTRAL_SLOPE))
    check("degamma ramp at code 900", 14400, 16 * 900,
          model.degamma(900, model.degamma_ramp()))
    check("gain multiply 16383 x 2048", 16383, (16383 * 2048 + 1024) >> 11,
          model.gain_multiply(16383, model.gain(4095)))

    if failures:
        print(f"{len(failures)} failed: {', '.join(failures)}")
        return 1
    print("selftest passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
