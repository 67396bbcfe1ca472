#!/usr/bin/env python3
# ================================================================
#  make_cases.py  Generate the testbench stimulus and expect files
# ================================================================

import math
import os
import sys

import numpy as np

import nefta_model as model

ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES    = os.path.join(ROOT, "tests", "cases")
FIXTURES = "tests/fixtures"

# ----------------------------------------------------------------
#  Frame format
# ----------------------------------------------------------------

PAIRS        = 48
COLUMNS      = 2 * PAIRS
LINES        = 24
ZONE_WIDTH   = 6
ZONE_HEIGHT  = 2
HBLANK       = 24
LINE_BEATS   = PAIRS + HBLANK
VSYNC_BEATS  = 2 * LINE_BEATS
BACK_BEATS   = 2 * LINE_BEATS
FRONT_BEATS  = 3 * LINE_BEATS
KNEE         = 12288

DE    = 1
HSYNC = 2
VSYNC = 4

# Cycle estimate
PCLK_NS        = 7.27
AHB_CYCLES     = 3 * 20 / PCLK_NS
ERROR_CYCLES   = 4 * 20 / PCLK_NS
QUIESCE_CYCLES = model.LATENCY + 2 * AHB_CYCLES + 32
RESET_CYCLES   = 110

GAINS = np.array(model.GAIN_TABLE, dtype=np.int64)


# ----------------------------------------------------------------
#  Case writer
# ----------------------------------------------------------------

class Case:
    def __init__(self, name):
        self.name = name
        self.block = model.Block()
        self.lines = []
        self.results = []
        self.beats = 0
        self.cycles = 0.0
        self.table_writes = 0
        self.frames = 0

    def emit(self, text, cycles):
        try:
            self.results.extend(self.block.command(text))
        except (model.RuleError, model.ResponseError, model.ImageError) as error:
            raise SystemExit(f"{self.name}, stim line {len(self.lines) + 2}: {error}")
        self.lines.append(text)
        self.cycles += cycles

    def comment(self, text):
        self.lines.append(f"# {text}")

    def beat(self, control, words=(0, 0), backlights=(0, 0)):
        self.beats += 1
        self.emit(f"B {control:x} {words[0]:08x} {words[1]:08x} {backlights[0]:03x} {backlights[1]:03x}", 1)

    def open_image(self, path):
        self.emit(f"M {path}", 0)

    def image_beat(self, control, backlights):
        self.beats += 1
        self.emit(f"D {control:x} {backlights[0]:03x} {backlights[1]:03x}", 1)

    def write(self, address, data, refused=False):
        if self.block.write_refused(address) != refused:
            raise SystemExit(f"{self.name}: write of {data:08x} to {address:03x} answered otherwise")
        if refused:
            self.emit(f"E {address:03x} {data:08x}", ERROR_CYCLES)
        else:
            self.emit(f"W {address:03x} {data:08x}", AHB_CYCLES)

    def background(self, address, data):
        if self.block.write_refused(address, background=True):
            raise SystemExit(f"{self.name}: background write to {address:03x} would be refused")
        self.emit(f"C {address:03x} {data:08x}", 0)

    def read(self, address, expected=None, mask=0xFFFFFFFF):
        accepted, value, known = self.block.read(address)
        if not accepted:
            raise SystemExit(f"{self.name}: read of {address:03x} refused")
        mask &= known
        if expected is not None and (expected ^ value) & mask:
            raise SystemExit(f"{self.name}: read of {address:03x} gives {value:08x}, not {expected:08x}")
        self.emit(f"R {address:03x} {value & mask:08x} {mask:08x}", AHB_CYCLES)

    def refused_read(self, address):
        if self.block.read(address)[0]:
            raise SystemExit(f"{self.name}: read of {address:03x} accepted")
        self.emit(f"F {address:03x}", ERROR_CYCLES)

    def quiesce(self):
        self.emit("Q", QUIESCE_CYCLES)
        self.table_writes = 0

    def wait_background(self):
        self.emit("G", 0)

    def pixel_reset(self, nanoseconds):
        self.emit(f"P {nanoseconds}", nanoseconds / PCLK_NS + RESET_CYCLES)

    def fabric_reset(self, nanoseconds):
        self.emit(f"H {nanoseconds}", 0)

    # ------------------------------------------------------------
    #  Tables and registers
    # ------------------------------------------------------------

    def table_data(self, data):
        if self.table_writes == model.QUEUE_DEPTH:
            self.quiesce()
        self.write(model.ADDRESS_TABLE_DATA, data)
        self.table_writes += 1

    def load_table(self, select, start, words):
        self.write(model.ADDRESS_TABLE_ADDR, (select << 8) | start)
        for word in words:
            self.table_data(word)
        self.quiesce()

    def configure(self, knee=KNEE, enable=1):
        self.write(model.ADDRESS_ZONE, (ZONE_HEIGHT << 8) | ZONE_WIDTH)
        self.write(model.ADDRESS_KNEE, knee)
        self.write(model.ADDRESS_CONTROL, enable)
        self.quiesce()

    def set_enable(self, enable):
        self.write(model.ADDRESS_CONTROL, enable)
        self.quiesce()

    def entry_word(self, select, index):
        value = self.block.pixel.entry_value(select, index)
        if select == model.SELECT_DEGAMMA:
            return value
        return model.pack_regamma(*value)

    # ------------------------------------------------------------
    #  Output
    # ------------------------------------------------------------

    def save(self):
        header = f"# generated by model/make_cases.py, case {self.name}"
        expect = model.format_expect(self.results)
        with open(os.path.join(CASES, self.name + ".stim"), "w") as stim:
            stim.write("\n".join([header] + self.lines) + "\n")
        with open(os.path.join(CASES, self.name + ".expect"), "w") as output:
            output.write("\n".join([header] + expect) + "\n")

        # Replay the written file through a fresh model
        with open(os.path.join(CASES, self.name + ".stim")) as stim:
            replayed = model.run_stim(stim.read().splitlines())
        if replayed != expect:
            raise SystemExit(f"{self.name}: replay of the stim file disagrees with the generator")

        open_beats = sum(1 for text, uncertain in self.results if uncertain)
        return self.beats, self.cycles, self.frames, open_beats


# ----------------------------------------------------------------
#  Tables
# ----------------------------------------------------------------

def half_up(value):
    return int(math.floor(value + 0.5))


def degamma_curve(gamma=2.2, points=model.DEGAMMA_POINTS):
    width = model.degamma_segment_width(points)
    return [min(model.FULL_SCALE, half_up(16383 * (k * width / 1024) ** gamma)) for k in range(points)]


def regamma_curve(gamma):
    def output(y):
        return 4096.0 * (y / 16384.0) ** (1.0 / gamma)

    # Scaled to reach 4096 at 16384, so the top codes saturate in I1
    words = []
    for index in range(256):
        start = model.regamma_entry_start(index)
        width = model.regamma_entry_width(index)
        point = min(4095, half_up(output(start)))
        slope = half_up((output(start + width) - point) * 4096 / width)
        words.append(model.pack_regamma(point, max(0, min(slope, (1 << 20) - 1))))
    return words


DEGAMMA = degamma_curve()
REGAMMA_GAMMAS = ((2.10, 2.20, 2.30), (2.15, 2.25, 2.35))
REGAMMA = [[regamma_curve(gamma) for gamma in lane] for lane in REGAMMA_GAMMAS]


def select_of(lane, colour):
    return 1 + 3 * lane + colour


def load_degamma(case, points=DEGAMMA):
    case.comment("degamma points")
    case.load_table(model.SELECT_DEGAMMA, 0, points)


def load_regamma(case, tables=REGAMMA):
    for lane in range(2):
        for colour in range(3):
            case.comment(f"regamma lane {lane} colour {'RGB'[colour]}")
            case.load_table(select_of(lane, colour), 0, tables[lane][colour])


def start(case, knee=KNEE, tables=REGAMMA):
    for index in range(8):
        case.beat(0)
    load_degamma(case)
    load_regamma(case, tables)
    case.comment("registers")
    case.configure(knee)
    case.read(model.ADDRESS_ID, model.ID_VALUE)
    case.read(model.ADDRESS_ZONE, (ZONE_HEIGHT << 8) | ZONE_WIDTH)
    case.read(model.ADDRESS_KNEE, knee)
    case.read(model.ADDRESS_CONTROL, 1)
    case.read(model.ADDRESS_STATUS, 0)


# ----------------------------------------------------------------
#  Content
# ----------------------------------------------------------------

class Curve:
    def __init__(self, points):
        self.linear = np.array([model.degamma(code, points) for code in range(1024)], dtype=np.int64)
        self.compensated = (self.linear[:, None] * GAINS[None, :] + 1024) >> 11
        self.cache = {}
        self.index = None

    def codes(self, backlight, low, high):
        key = (backlight, low, high)
        if key not in self.cache:
            column = self.compensated[:, backlight]
            self.cache[key] = np.nonzero((column >= low) & (column <= high))[0]
        return self.cache[key]

    def highest(self, limit):
        return (self.compensated <= limit).sum(axis=0) - 1

    def exact(self, c):
        if self.index is None:
            flat = self.compensated.ravel()
            self.order = np.argsort(flat, kind="stable")
            self.index = flat[self.order]
        low = np.searchsorted(self.index, c, "left")
        high = np.searchsorted(self.index, c, "right")
        return [divmod(int(position), 4096) for position in self.order[low:high]]


class Frame:
    def __init__(self, codes=None, backlight=None):
        self.codes = np.zeros((LINES, COLUMNS, 3), dtype=np.int64) if codes is None else codes
        self.backlight = np.zeros((LINES, COLUMNS), dtype=np.int64) if backlight is None else backlight
        self.hblank = [HBLANK] * LINES
        self.vsync_beats = VSYNC_BEATS
        self.back_beats = BACK_BEATS
        self.front_beats = FRONT_BEATS
        self.noise = None
        self.image = None

    def words(self, line, pair):
        return tuple(model.pack_pixel(tuple(int(v) for v in self.codes[line, 2 * pair + lane]))
                     for lane in range(2))

    def backlights(self, line, pair):
        return tuple(int(self.backlight[line, 2 * pair + lane]) for lane in range(2))


def zone_lines(row):
    return slice(ZONE_HEIGHT * row, ZONE_HEIGHT * (row + 1))


def zone_columns(column):
    return slice(2 * ZONE_WIDTH * column, 2 * ZONE_WIDTH * (column + 1))


def smooth_backlight(number):
    line = np.arange(LINES)[:, None]
    column = np.arange(COLUMNS)[None, :]
    first = np.cos(2 * np.pi * (column / 128 + line / 40 + number / 6))
    second = np.cos(2 * np.pi * (column / 61 - line / 29 + number / 4))
    return np.clip(np.rint(2150 + 1500 * first + 600 * second), 0, 4095).astype(np.int64)


def generated_frame(random, number):
    line = np.arange(LINES)[:, None]
    column = np.arange(COLUMNS)[None, :]
    frame = Frame(backlight=smooth_backlight(number))
    for colour in range(3):
        wave = np.sin(2 * np.pi * (column / (70 + 9 * colour) + number / 5 + colour / 3))
        ripple = np.cos(2 * np.pi * (line / 26 - column / 150))
        value = 560 + 380 * wave * ripple + random.integers(-40, 41, size=(LINES, COLUMNS))
        frame.codes[:, :, colour] = np.clip(value, 0, 1023)
    return frame


def clamp_overflow(frame, curve, lines=slice(None), limit=model.FULL_SCALE):
    highest = curve.highest(limit)[frame.backlight[lines]]
    frame.codes[lines] = np.minimum(frame.codes[lines], highest[..., None])


def fill(frame, random, curve, lines, columns, c_low, c_high, backlight_low=256, backlight_high=4095):
    for line in range(LINES)[lines]:
        for column in range(COLUMNS)[columns]:
            for attempt in range(64):
                backlight = int(random.integers(backlight_low, backlight_high + 1))
                choices = curve.codes(backlight, c_low, c_high)
                if len(choices):
                    break
            else:
                raise SystemExit(f"no code gives c in {c_low} to {c_high}")
            frame.backlight[line, column] = backlight
            for colour in range(3):
                frame.codes[line, column, colour] = random.choice(choices)


def add_overflow(frame, random, curve, row, column, count, peak_low, peak_high):
    positions = [(line, pixel) for line in range(LINES)[zone_lines(row)]
                 for pixel in range(COLUMNS)[zone_columns(column)]]
    chosen = random.choice(len(positions), size=count, replace=False)
    for number in chosen:
        line, pixel = positions[number]
        backlight = int(frame.backlight[line, pixel])
        choices = curve.codes(backlight, model.FULL_SCALE + peak_low, model.FULL_SCALE + peak_high)
        while not len(choices):
            backlight = int(random.integers(256, 1024))
            choices = curve.codes(backlight, model.FULL_SCALE + peak_low, model.FULL_SCALE + peak_high)
        frame.backlight[line, pixel] = backlight
        frame.codes[line, pixel, int(random.integers(0, 3))] = random.choice(choices)


# ----------------------------------------------------------------
#  Beat stream
# ----------------------------------------------------------------

def hblank_control(index, length):
    start = min(4, length // 4)
    return HSYNC if start <= index < start + min(8, length // 2) else 0


def blank_control(position, vsync):
    control = VSYNC if vsync else 0
    if PAIRS + 4 <= position % LINE_BEATS < PAIRS + 12:
        control |= HSYNC
    return control


def blank_data(frame):
    if frame.noise is None:
        return (0, 0), (0, 0)
    words = tuple(int(frame.noise.integers(0, 1 << 30)) for lane in range(2))
    backlights = tuple(int(frame.noise.integers(0, 4096)) for lane in range(2))
    return words, backlights


def play(case, frame, hook=None):
    def offer(region, line, index, control, words=(0, 0), backlights=(0, 0)):
        if hook:
            hook(region, line, index)
        if region == "active" and frame.image:
            case.image_beat(control, backlights)
        else:
            case.beat(control, words, backlights)

    case.frames += 1
    case.comment(f"frame {case.frames}")
    if frame.image:
        case.open_image(frame.image)
    for index in range(frame.vsync_beats):
        offer("vsync", None, index, blank_control(index, True), *blank_data(frame))
    for index in range(frame.back_beats):
        offer("back", None, index, blank_control(index, False), *blank_data(frame))
    for line in range(LINES):
        for pair in range(PAIRS):
            offer("active", line, pair, DE, frame.words(line, pair), frame.backlights(line, pair))
        for index in range(frame.hblank[line]):
            offer("hblank", line, index, hblank_control(index, frame.hblank[line]), *blank_data(frame))
    for index in range(frame.front_beats):
        offer("front", None, index, blank_control(index, False), *blank_data(frame))


# ----------------------------------------------------------------
#  Workload
# ----------------------------------------------------------------

WORKLOAD_CROPS = ("astronaut_helmet", "coffee_table", "rocket_lights",
                  "astronaut_hair", "coffee_rim", "chelsea_eye")


def workload():
    case = Case("workload")
    start(case)
    case.comment("sustained frames")
    for number, name in enumerate(WORKLOAD_CROPS):
        path = f"{FIXTURES}/{name}.bmp"
        rows = model.read_bmp(os.path.join(ROOT, path))
        if len(rows) != LINES or len(rows[0]) != COLUMNS:
            raise SystemExit(f"{name}: {len(rows[0])} x {len(rows)}, {COLUMNS} x {LINES} expected")

        # The pixels stay in the file, which the testbench reads itself
        frame = Frame(backlight=smooth_backlight(number))
        frame.image = path
        play(case, frame)
    return case


# ----------------------------------------------------------------
#  Random stalls
# ----------------------------------------------------------------

def stalls():
    case = Case("stalls")
    random = np.random.default_rng(11)
    start(case)
    entries = [(select, int(index)) for select in range(1, 7) for index in random.choice(256, 6, replace=False)]
    entries += [(model.SELECT_DEGAMMA, int(index)) for index in random.choice(model.DEGAMMA_POINTS - 1, 6, replace=False)]

    def rewrite(position):
        select, index = entries[position % len(entries)]
        case.background(model.ADDRESS_TABLE_ADDR, (select << 8) | index)
        case.background(model.ADDRESS_TABLE_DATA, case.entry_word(select, index))
        case.background(model.ADDRESS_TABLE_DATA, case.entry_word(select, (index + 1) % 33 if select == 0 else (index + 1) % 256))

    counter = [0]

    # Rewrites of held values at the first and last beat of each line
    def hook(region, line, index):
        if region == "active" and index in (0, PAIRS - 1):
            rewrite(counter[0])
            counter[0] += 1
        if region == "hblank" and index == 0:
            case.wait_background()

    for number in range(3):
        frame = generated_frame(random, number)
        frame.noise = np.random.default_rng(100 + number)
        play(case, frame, hook)
        if number == 0:
            case.set_enable(0)
        if number == 1:
            case.set_enable(1)
    return case


# ----------------------------------------------------------------
#  Tables
# ----------------------------------------------------------------

SPARE_ENTRY = 180


def tables():
    case = Case("tables")
    random = np.random.default_rng(12)
    start(case)
    curve = Curve(DEGAMMA)

    first = generated_frame(random, 0)
    rewrites = {3: (2, 17), 4: (4, 90), 5: (6, 201), 6: (0, 12)}

    def background_hook(region, line, index):
        if region == "active" and line in rewrites and index == 10:
            select, entry = rewrites[line]
            case.background(model.ADDRESS_TABLE_ADDR, (select << 8) | entry)
            case.background(model.ADDRESS_TABLE_DATA, case.entry_word(select, entry))
        if region == "hblank" and line in rewrites and index == 0:
            case.wait_background()

    play(case, first, background_hook)

    # Blanking loads: a new lane 1 blue curve and one degamma point
    case.comment("blanking table writes")
    case.load_table(select_of(1, 2), 0, regamma_curve(1.8))
    middle = model.DEGAMMA_POINTS // 2
    case.load_table(model.SELECT_DEGAMMA, middle, [DEGAMMA[middle] + 300])
    curve = Curve(case.block.pixel.degamma_points)

    # Lane 0 green entries 40 to 48 cover y = 160 to 195
    second = generated_frame(random, 1)
    fill(second, random, curve, slice(None), slice(0, 48, 2), 150, 200, 3500, 4095)
    old_words = [case.entry_word(select_of(0, 1), index) for index in range(40, 49)]
    new_words = [model.pack_regamma(min(4095, (word & 0xFFF) + 150), word >> 12) for word in old_words]

    def full_queue_hook(region, line, index):
        if region == "active" and line == 9 and index == 20:
            case.comment("nine table writes while the queue cannot drain")
            case.write(model.ADDRESS_TABLE_ADDR, (select_of(0, 1) << 8) | 40)
            for word in new_words[:8]:
                case.write(model.ADDRESS_TABLE_DATA, word)
            case.write(model.ADDRESS_TABLE_DATA, new_words[8], refused=True)
            case.read(model.ADDRESS_STATUS, 8 | model.STATUS_OVERFLOW)
            case.write(model.ADDRESS_STATUS, model.STATUS_OVERFLOW)
            case.read(model.ADDRESS_STATUS, 8)
            case.read(model.ADDRESS_TABLE_ADDR, (select_of(0, 1) << 8) | 48)
        if region == "hblank" and line == 9 and index == 1:
            case.quiesce()

    play(case, second, full_queue_hook)
    if case.block.pixel.entry_value(select_of(0, 1), 48) != model.unpack_regamma(old_words[8]):
        raise SystemExit("tables: refused entry reached its table")

    # Refused select, degamma index past the last point, index wrap
    case.comment("register and table errors")
    case.write(model.ADDRESS_TABLE_ADDR, (model.SELECT_RESERVED << 8) | SPARE_ENTRY)
    case.write(model.ADDRESS_TABLE_DATA, model.pack_regamma(400, 0), refused=True)
    case.read(model.ADDRESS_TABLE_ADDR, (model.SELECT_RESERVED << 8) | SPARE_ENTRY)
    case.write(model.ADDRESS_TABLE_ADDR, model.DEGAMMA_POINTS)
    case.write(model.ADDRESS_TABLE_DATA, 4096)
    case.read(model.ADDRESS_TABLE_ADDR, model.DEGAMMA_POINTS + 1)
    case.write(model.ADDRESS_TABLE_ADDR, 0xFF)
    case.write(model.ADDRESS_TABLE_DATA, 0x2000)
    case.read(model.ADDRESS_TABLE_ADDR, 0)
    case.write(model.ADDRESS_TABLE_DATA, 40)
    case.quiesce()
    case.write(model.ADDRESS_ID, 0x12345678)
    case.read(model.ADDRESS_ID, model.ID_VALUE)
    case.read(model.ADDRESS_CONFIG, model.DEGAMMA_POINTS | (model.LATENCY << 8) | (model.QUEUE_DEPTH << 16))
    case.read(model.ADDRESS_TABLE_DATA, 0)
    case.refused_read(0x018)
    case.refused_read(0x00A)
    case.write(0x030, 1, refused=True)
    case.write(0x00E, 1, refused=True)
    case.read(model.ADDRESS_STATUS, 0)
    curve = Curve(case.block.pixel.degamma_points)

    # Regions that show point 0, entries 40 to 48, entry 180 and the last point
    third = generated_frame(random, 2)
    first = model.regamma_entry_start(SPARE_ENTRY)
    fill(third, random, curve, slice(0, 6), slice(None), 0, 40, 3000, 4095)
    fill(third, random, curve, slice(6, 16), slice(0, 48, 2), 150, 200, 3500, 4095)
    fill(third, random, curve, slice(16, 18), slice(None), first, first + model.regamma_entry_width(SPARE_ENTRY) - 1)
    third.codes[18:20] = random.integers(992, 1024, size=(2, COLUMNS, 3))
    third.backlight[18:20] = random.integers(3900, 4096, size=(2, COLUMNS))
    clamp_overflow(third, curve, slice(18, 20))
    play(case, third)
    return case


# ----------------------------------------------------------------
#  Regamma edges
# ----------------------------------------------------------------

def edge_targets():
    targets = {0, 127, 128, model.FULL_SCALE}
    for k in range(8, 14):
        targets |= {(1 << k) - 1, 1 << k}
    for index in range(256):
        first = model.regamma_entry_start(index)
        targets |= {first, first + model.regamma_entry_width(index) - 1}
    return sorted(targets)


def regamma_edges():
    case = Case("regamma_edges")
    random = np.random.default_rng(13)
    start(case)
    curve = Curve(DEGAMMA)
    targets = edge_targets()
    top = list(range(16320, model.FULL_SCALE + 1))
    reachable = {}
    for target in targets + top:
        reachable[target] = curve.exact(target)
        if not reachable[target]:
            raise SystemExit(f"regamma_edges: no code and backlight give c = {target}")

    sequence = 0
    for number in range(4):
        frame = Frame()
        for line in range(LINES):
            for column in range(COLUMNS):
                zone = column // (2 * ZONE_WIDTH)
                if zone < 6:
                    target = targets[sequence % len(targets)]
                    sequence += 1
                elif zone == 6:
                    target = model.FULL_SCALE if column % 2 else top[int(random.integers(len(top)))]
                else:
                    frame.codes[line, column] = 1023
                    frame.backlight[line, column] = int(random.integers(0, 600))
                    continue
                choices = reachable[target]
                code, backlight = choices[int(random.integers(len(choices)))]
                frame.codes[line, column] = code
                frame.backlight[line, column] = backlight
        play(case, frame)
    return case


# ----------------------------------------------------------------
#  Backlight codes
# ----------------------------------------------------------------

BACKLIGHT_STEP = 1597

# Four output steps of v per code of y, so every step of c moves q by one
STEEP_SLOPE = 4 << 12


def steep_regamma(offset):
    words = []
    for index in range(256):
        room = 4095 - 4 * (model.regamma_entry_width(index) - 1)
        words.append(model.pack_regamma((offset + 97 * index) % (room + 1), STEEP_SLOPE))
    return words


STEEP = [[steep_regamma(500 * (3 * lane + colour)) for colour in range(3)] for lane in range(2)]


def sensitive_codes(curve, backlight, lane):
    g = model.gain(backlight)
    linear = curve.linear
    top = int(curve.highest(model.FULL_SCALE)[backlight])
    candidates = range(top, max(top - 400, 0) - 1, -1)

    def moves(code, step):
        moved = model.gain_multiply(int(linear[code]), g + step)
        return moved != model.gain_multiply(int(linear[code]), g) and moved <= model.FULL_SCALE

    # One colour moves with g + 1, one with g - 1, the third is the top code
    up = next((code for code in candidates if moves(code, 1)), top)
    down = next((code for code in candidates if moves(code, -1) and code != up), top)
    codes = (up, down, top) if lane == 0 else (top, up, down)
    return codes


def backlight():
    case = Case("backlight")
    start(case, tables=STEEP)
    curve = Curve(DEGAMMA)
    sequence = 0
    for number in range(4):
        frame = Frame()
        for line in range(LINES):
            for pair in range(PAIRS):
                codes = (sequence % 4096, (sequence * BACKLIGHT_STEP + 2048) % 4096)
                sequence += 1
                for lane in range(2):
                    column = 2 * pair + lane
                    frame.backlight[line, column] = codes[lane]
                    frame.codes[line, column] = sensitive_codes(curve, codes[lane], lane)
        play(case, frame)
    if sequence < 4096:
        raise SystemExit("backlight: fewer beats than backlight codes")
    return case


# ----------------------------------------------------------------
#  Zone rows 0 and 11
# ----------------------------------------------------------------

def zones():
    case = Case("zones")
    random = np.random.default_rng(14)
    start(case)
    curve = Curve(DEGAMMA)
    every = slice(None)

    def plain(frame, rows, c_low=0, c_high=model.FULL_SCALE):
        for row in rows:
            fill(frame, random, curve, zone_lines(row), every, c_low, c_high)

    def overflow_row(frame, row, columns, base):
        for column in columns:
            add_overflow(frame, random, curve, row, column, 2 + 2 * column, base + 1500 * column, base + 1500 * column + 800)

    first = Frame()
    plain(first, range(11))
    plain(first, [11], 2000, 14000)
    overflow_row(first, 11, range(8), 400)
    play(case, first)

    # KNEE written during the second frame acts from the third frame start
    second = Frame()
    plain(second, range(1, 11))
    plain(second, [11], KNEE + 1, model.FULL_SCALE)
    plain(second, [0], 2000, 14000)
    overflow_row(second, 0, range(8), 2000)

    def knee_hook(region, line, index):
        if region == "active" and line == 8 and index == 0:
            case.write(model.ADDRESS_KNEE, 10240)
            case.quiesce()

    play(case, second, knee_hook)

    third = Frame()
    plain(third, range(1, 11))
    plain(third, [0, 11], KNEE + 1, model.FULL_SCALE)
    plain(third, [5], 2000, 14000)
    overflow_row(third, 5, (1, 4, 6), 600)
    play(case, third)

    fourth = Frame()
    plain(fourth, range(1, 12))
    plain(fourth, [0], KNEE + 1, model.FULL_SCALE)
    plain(fourth, [5], 10241, model.FULL_SCALE)
    play(case, fourth)
    return case


# ----------------------------------------------------------------
#  Pixel reset
# ----------------------------------------------------------------

def check_after_pixel_reset(case):
    case.read(model.ADDRESS_STATUS, model.STATUS_PRESET)
    case.read(model.ADDRESS_CONTROL, 0)
    case.read(model.ADDRESS_ZONE, (ZONE_HEIGHT << 8) | ZONE_WIDTH)
    case.write(model.ADDRESS_STATUS, model.STATUS_PRESET)
    case.read(model.ADDRESS_STATUS, 0)


def reset_pixel():
    case = Case("reset_pixel")
    random = np.random.default_rng(15)
    start(case)
    ramp = Curve(model.degamma_ramp())

    play(case, generated_frame(random, 0))

    # End points off the ramp, so a point that the reset leaves alone shows
    last = model.DEGAMMA_POINTS - 1
    case.comment("degamma end points off their reset values")
    case.load_table(model.SELECT_DEGAMMA, 0, [DEGAMMA[0] + 400])
    case.load_table(model.SELECT_DEGAMMA, last, [DEGAMMA[last] - 1500])

    # Minimum length inside an active line; the rest of the frame is bypassed
    second = generated_frame(random, 1)
    clamp_overflow(second, ramp, slice(10, None))

    def short_hook(region, line, index):
        if region == "active" and line == 10 and index == 20:
            case.comment("pixel reset, minimum length")
            case.pixel_reset(100)

    play(case, second, short_hook)
    check_after_pixel_reset(case)
    load_regamma(case)
    case.set_enable(1)

    # Degamma points left at their reset ramp for one frame, with codes in
    # the first and last segment
    width = model.degamma_segment_width(model.DEGAMMA_POINTS)
    third = generated_frame(random, 2)
    third.codes[0:4] = random.integers(0, width, size=(4, COLUMNS, 3))
    third.codes[20:24] = random.integers(1024 - width, 1024, size=(4, COLUMNS, 3))
    third.backlight[20:24] = random.integers(3900, 4096, size=(4, COLUMNS))
    clamp_overflow(third, ramp, slice(20, 24))
    play(case, third)
    load_degamma(case)

    fourth = generated_frame(random, 3)
    clamp_overflow(fourth, ramp, slice(15, None))

    def long_hook(region, line, index):
        if region == "active" and line == 15 and index == 33:
            case.comment("pixel reset, 1 us")
            case.pixel_reset(1000)

    play(case, fourth, long_hook)
    check_after_pixel_reset(case)
    case.quiesce()

    # ENABLE stays clear until software sets it again
    play(case, generated_frame(random, 4))
    return case


# ----------------------------------------------------------------
#  Fabric reset
# ----------------------------------------------------------------

def restore_registers(case):
    case.configure()
    case.read(model.ADDRESS_CONTROL, 1)


def reset_fabric():
    case = Case("reset_fabric")
    random = np.random.default_rng(16)
    start(case)
    curve = Curve(DEGAMMA)
    ramp = Curve(model.degamma_ramp())
    reset_zone = (model.RESET_HEIGHT << 8) | model.RESET_WIDTH

    play(case, generated_frame(random, 0))

    # Minimum length with a write and a read-back in the first cycles after it
    def mid_frame_hook(region, line, index):
        if region == "active" and line == 6 and index == 24:
            case.quiesce()
            case.comment("fabric reset, minimum length, then a write and a read-back")
            case.fabric_reset(60)
            case.write(model.ADDRESS_ZONE, (ZONE_HEIGHT << 8) | ZONE_WIDTH)
            case.read(model.ADDRESS_ZONE, (ZONE_HEIGHT << 8) | ZONE_WIDTH)
            case.read(model.ADDRESS_KNEE, model.RESET_KNEE)
            case.read(model.ADDRESS_CONTROL, 0)
            case.read(model.ADDRESS_STATUS, 0, ~model.STATUS_SYNC_BUSY)
            case.quiesce()
        if region == "active" and line == 14 and index == 10:
            case.quiesce()
            case.comment("fabric reset, 200 ns, beats flowing")
            case.fabric_reset(200)

    play(case, generated_frame(random, 1), mid_frame_hook)
    case.read(model.ADDRESS_ZONE, reset_zone)
    restore_registers(case)
    play(case, generated_frame(random, 2))

    # Fourth frame reads lane 0 red 150, lane 1 green 200 and the point at code 640
    fourth = generated_frame(random, 3)
    fill(fourth, random, curve, slice(None), slice(24, 36, 2), 1728, 1759)
    fill(fourth, random, curve, slice(None), slice(37, 48, 2), 5120, 5247)
    fourth.codes[:, 48:60, 2] = random.integers(640, 672, size=(LINES, 12))
    red = (select_of(0, 0), 150)
    green = (select_of(1, 1), 200)
    point = (model.SELECT_DEGAMMA, 640 // model.degamma_segment_width(model.DEGAMMA_POINTS))

    def stale(entry, offset):
        word = case.entry_word(*entry)
        if entry[0] == model.SELECT_DEGAMMA:
            return min(model.FULL_SCALE, word + offset)
        return model.pack_regamma(max(0, min(4095, (word & 0xFFF) + offset)), word >> 12)

    # Entry 14 lands in slot 6 and entry 21 leaves both pointers at 6
    spare = [(select_of(0, 2), 100 + index) for index in range(16)]
    plan = spare[:14] + [(red, stale(red, 300)), (green, stale(green, -200)), (point, stale(point, 2000)),
                         spare[14], spare[15], (point, None), (green, None), (red, None)]

    def pointer_hook(region, line, index):
        if region == "back" and index == 8:
            case.comment("queue pointers to 6 with a stale entry in slot 6")
            address = None
            for item in plan:
                entry, word = item if isinstance(item[0], tuple) else (item, None)
                if word is None:
                    word = case.entry_word(*entry)
                if entry != address:
                    case.write(model.ADDRESS_TABLE_ADDR, (entry[0] << 8) | entry[1])
                case.table_data(word)
                address = (entry[0], entry[1] + 1)
            case.quiesce()
            case.comment("fabric reset with both pointers at 6")
            case.fabric_reset(60)

    play(case, fourth, pointer_hook)
    restore_registers(case)

    # Both resets together inside an active line
    fifth = generated_frame(random, 4)
    clamp_overflow(fifth, ramp, slice(8, None))

    def both_hook(region, line, index):
        if region == "active" and line == 8 and index == 30:
            case.quiesce()
            case.comment("fabric and pixel reset together")
            case.fabric_reset(60)
            case.pixel_reset(100)

    play(case, fifth, both_hook)
    case.read(model.ADDRESS_ZONE, reset_zone)
    case.read(model.ADDRESS_CONTROL, 0)
    case.read(model.ADDRESS_STATUS, 0)
    return case


# ----------------------------------------------------------------
#  Short blanking
# ----------------------------------------------------------------

SHORT_ROW_END = 11
SHORT_VBLANK  = 100


def short_blank():
    case = Case("short_blank")
    random = np.random.default_rng(17)
    start(case)
    curve = Curve(DEGAMMA)

    play(case, generated_frame(random, 0))

    # Rows 5 and 6 overflow, row 11 does not, so only those knees change
    first = generated_frame(random, 1)
    clamp_overflow(first, curve)
    for row in (5, 6):
        for column in range(8):
            add_overflow(first, random, curve, row, column, 4 + column, 1000 + 900 * column, 1600 + 900 * column)
    play(case, first)

    # Short blanking frame without an overflowing pixel
    second = generated_frame(random, 2)
    fill(second, random, curve, slice(12, 14), slice(None), KNEE + 1, model.FULL_SCALE)
    clamp_overflow(second, curve)
    for line in range(LINES):
        if line % ZONE_HEIGHT == 0:
            second.hblank[line] = 4
    second.hblank[SHORT_ROW_END] = 4
    second.front_beats = SHORT_VBLANK - HBLANK - 24 - 32
    play(case, second)

    third = generated_frame(random, 3)
    clamp_overflow(third, curve)
    third.vsync_beats = 24
    third.back_beats = 32
    play(case, third)

    play(case, generated_frame(random, 4))
    play(case, generated_frame(random, 5))
    return case


# ----------------------------------------------------------------
#  Main
# ----------------------------------------------------------------

GENERATORS = (workload, stalls, tables, regamma_edges, backlight, zones,
              reset_pixel, reset_fabric, short_blank)


def main(names):
    os.makedirs(CASES, exist_ok=True)
    total_beats = 0
    print(f"{'case':<14} {'frames':>6} {'beats':>7} {'cycles':>8} {'open':>5}")
    for generator in GENERATORS:
        if names and generator.__name__ not in names:
            continue
        case = generator()
        beats, cycles, frames, open_beats = case.save()
        total_beats += beats
        print(f"{case.name:<14} {frames:>6} {beats:>7} {cycles:>8.0f} {open_beats:>5}")
    print(f"{'all':<14} {'':>6} {total_beats:>7}")
    print("cycles are estimated at three hclk cycles an AHB transfer and pix_out_ready held high")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
