#!/usr/bin/env python3
# ================================================================
#  nefta_model.py  Bit-exact reference model of nefta_pcu
# ================================================================

import os
import struct
import sys
from collections import namedtuple

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------
#  Figures
# ----------------------------------------------------------------

FULL_SCALE      = 16383
DEGAMMA_POINTS  = 17
LATENCY         = 10
QUEUE_DEPTH     = 8
ZONE_COLUMNS    = 8
COUNT_LIMIT     = 2**18 - 1
ZONE_ROWS       = 12
ZONES           = ZONE_COLUMNS * ZONE_ROWS
NEUTRAL_KNEE    = 16383
NEUTRAL_SLOPE   = 65535
ROW_BLANKING    = 24
FRAME_BLANKING  = 512

ID_VALUE        = 0x4E504355
RESET_CONTROL   = 0
RESET_WIDTH     = 120
RESET_HEIGHT    = 180
RESET_KNEE      = 12288

ADDRESS_ID         = 0x000
ADDRESS_CONFIG     = 0x004
ADDRESS_CONTROL    = 0x008
ADDRESS_ZONE       = 0x00C
ADDRESS_KNEE       = 0x010
ADDRESS_STATUS     = 0x014
ADDRESS_TABLE_ADDR = 0x020
ADDRESS_TABLE_DATA = 0x024
REGISTER_ADDRESSES = (ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_CONTROL, ADDRESS_ZONE,
                      ADDRESS_KNEE, ADDRESS_STATUS, ADDRESS_TABLE_ADDR, ADDRESS_TABLE_DATA)
BUNDLE_ADDRESSES   = (ADDRESS_CONTROL, ADDRESS_ZONE, ADDRESS_KNEE)

STATUS_LEVEL     = 0x00F
STATUS_OVERFLOW  = 0x100
STATUS_PRESET    = 0x200
STATUS_SYNC_BUSY = 0x800

SELECT_DEGAMMA  = 0
SELECT_RESERVED = 7


class RuleError(Exception):
    pass


class ResponseError(Exception):
    pass


class ImageError(Exception):
    pass


# ----------------------------------------------------------------
#  Rounding
# ----------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# ----------------------------------------------------------------
#  Degamma
# ----------------------------------------------------------------

def degamma_segment_width(points):
    return 1024 // (points - 1)


def degamma_ramp(points=DEGAMMA_POINTS):
    width = degamma_segment_width(points)
    return [min(16 * width * k, FULL_SCALE) for k in range(points)]


def degamma(code, points):
    width = degamma_segment_width(len(points))
    shift = width.bit_length() - 1
    segment = code >> shift
    fraction = code & (width - 1)
    low = points[segment]
    high = points[segment + 1]

    # Python's right shift floors negative values, as the specification asks
    return (low * width + (high - low) * fraction + width // 2) >> shift


# ----------------------------------------------------------------
#  Reciprocal and gain
# ----------------------------------------------------------------

def seed_divisor(index):
    return 4128 + 64 * index


def seed_entry(index):
    divisor = seed_divisor(index)
    return ((1 << 23) + divisor) // (2 * divisor)


SEED_ROM = tuple(seed_entry(index) for index in range(64))

Reciprocal = namedtuple("Reciprocal", "b n m j x0 e t tr x1 g")


def floor_backlight(backlight):
    return max(backlight, 256)


def normalize_shift(b):
    n = 0
    while (b << n) < 2048:
        n += 1
    return n


def reciprocal(backlight):
    b = floor_backlight(backlight)
    n = normalize_shift(b)
    m = b << n
    j = (m >> 5) & 63
    x0 = SEED_ROM[j]
    e = m * x0
    t = (1 << 22) - e
    tr = rnd(t, 4)
    x1 = x0 * tr
    g = rnd(x1, 15 - n)
    return Reciprocal(b, n, m, j, x0, e, t, tr, x1, g)


GAIN_TABLE = tuple(reciprocal(backlight).g for backlight in range(4096))


def gain(backlight):
    return GAIN_TABLE[backlight]


# ----------------------------------------------------------------
#  Gain multiply, overflow and overshoot
# ----------------------------------------------------------------

def gain_multiply(linear, gain_value):
    return rnd(linear * gain_value, 11)


def overshoot(compensated):
    return max(max(compensated) - FULL_SCALE, 0)


def overflows(compensated):
    return max(compensated) > FULL_SCALE


# ----------------------------------------------------------------
#  Soft clip
# ----------------------------------------------------------------

def soft_clip(c, knee, slope):
    if c <= knee:
        return c
    return min(FULL_SCALE, knee + rnd((c - knee) * slope, 16))


# ----------------------------------------------------------------
#  Regamma
# ----------------------------------------------------------------

def regamma_index(y):
    if y < 128:
        return y >> 2, y & 3
    octave = y.bit_length() - 1
    width_bits = octave - 5
    index = 32 * (octave - 6) + ((y >> width_bits) & 31)
    return index, y & ((1 << width_bits) - 1)


def regamma_entry_start(index):
    if index < 32:
        return 4 * index
    octave = index // 32 + 6
    return (1 << octave) + (index % 32) * (1 << (octave - 5))


def regamma_entry_width(index):
    if index < 32:
        return 4
    return 1 << (index // 32 + 1)


def regamma_interpolate(point, slope, fraction):
    return min(4095, point + rnd(slope * fraction, 12))


def regamma(y, table):
    index, fraction = regamma_index(y)
    entry = table[index]
    if entry is None:
        raise RuleError(f"regamma entry {index} read before it was loaded")
    point, slope = entry
    return regamma_interpolate(point, slope, fraction)


def pack_regamma(point, slope):
    return (slope << 12) | point


def unpack_regamma(data):
    return data & 0xFFF, (data >> 12) & 0xFFFFF


# ----------------------------------------------------------------
#  Dither
# ----------------------------------------------------------------

DITHER_BASE = ((0, 8, 2, 10),
               (12, 4, 14, 6),
               (3, 11, 1, 9),
               (15, 7, 13, 5))


def dither_matrix(phase):
    base = DITHER_BASE
    rotations = (
        lambda y, x: base[y][x],
        lambda y, x: base[3 - x][y],
        lambda y, x: base[3 - y][3 - x],
        lambda y, x: base[x][3 - y],
    )
    rotate = rotations[phase]
    return tuple(tuple(rotate(y, x) for x in range(4)) for y in range(4))


DITHER_MATRICES = tuple(dither_matrix(phase) for phase in range(4))


def dither(v, column, line, phase):
    offset = DITHER_MATRICES[phase][line % 4][column % 4]
    return min(1023, (4 * v + offset) >> 4)


# ----------------------------------------------------------------
#  Knee update
# ----------------------------------------------------------------

def knee_update(count, peak, knee_register):
    if count == 0:
        return NEUTRAL_KNEE, NEUTRAL_SLOPE
    headroom = FULL_SCALE - knee_register
    r = headroom + peak
    if r < 4096:
        shift = 0
        b = r
    else:
        shift = r.bit_length() - 12
        b = min(4095, rnd(r, shift))
    g = gain(b)
    slope = min(65535, rnd(headroom * g, 7 + shift))
    return knee_register, slope


# ----------------------------------------------------------------
#  Pixel words
# ----------------------------------------------------------------

def unpack_pixel(word):
    return (word >> 20) & 1023, (word >> 10) & 1023, word & 1023


def pack_pixel(colours):
    red, green, blue = colours
    return (red << 20) | (green << 10) | blue


def widen(sample):
    return 4 * sample + sample // 64


def compensate(c, knee, slope, tables, column, line, phase):
    outputs = []
    for colour in range(3):
        y = soft_clip(c[colour], knee, slope)
        v = regamma(y, tables[colour])
        outputs.append(dither(v, column, line, phase))
    return tuple(outputs)


# ----------------------------------------------------------------
#  Bitmaps
# ----------------------------------------------------------------

def read_bmp(path):
    with open(path, "rb") as image:
        data = image.read()
    if len(data) < 54 or data[:2] != b"BM":
        raise ImageError(f"{path}: no BM signature")
    offset = struct.unpack_from("<I", data, 10)[0]
    header_size, width, height = struct.unpack_from("<Iii", data, 14)
    bits, compression = struct.unpack_from("<HI", data, 28)
    if header_size < 40:
        raise ImageError(f"{path}: information header of {header_size} bytes, 40 or more expected")
    if bits != 24 or compression != 0:
        raise ImageError(f"{path}: {bits} bits per pixel, compression {compression}; "
                         "24 bits without compression expected")
    if width <= 0 or height == 0:
        raise ImageError(f"{path}: {width} x {height} pixels")
    row_bytes = (3 * width + 3) & ~3
    if offset < 54 or offset + row_bytes * abs(height) > len(data):
        raise ImageError(f"{path}: pixel data at byte {offset} runs past the end of the file "
                         f"({len(data)} bytes)")

    # Each row is blue, green, red per pixel, padded to four bytes
    rows = []
    for row in range(abs(height)):
        base = offset + row * row_bytes
        rows.append([(data[base + 3 * x + 2], data[base + 3 * x + 1], data[base + 3 * x])
                     for x in range(width)])

    # A positive height stores the bottom row first
    if height > 0:
        rows.reverse()
    return rows


def bitmap_words(rows):
    return [pack_pixel(tuple(widen(sample) for sample in pixel)) for row in rows for pixel in row]


# ----------------------------------------------------------------
#  Pixel domain
# ----------------------------------------------------------------

def reset_registers():
    return {"enable": RESET_CONTROL, "width": RESET_WIDTH,
            "height": RESET_HEIGHT, "knee": RESET_KNEE}


class PixelDomain:
    def __init__(self, points=DEGAMMA_POINTS):
        self.points = points
        self.regamma_tables = [[[None] * 256 for colour in range(3)] for lane in range(2)]
        self.reset()

    def reset(self):
        self.degamma_points = degamma_ramp(self.points)

        # Tables survive a reset, but software must treat them as lost
        for lane in self.regamma_tables:
            for table in lane:
                table[:] = [None] * 256

        self.active = reset_registers()
        self.pending = reset_registers()
        self.phase = 0
        self.previous_de = 0
        self.previous_vsync = 0
        self.line = 0
        self.pair = 0

        # Zone unit after initialization
        self.parameters = [(NEUTRAL_KNEE, NEUTRAL_SLOPE)] * ZONES
        self.statistics = [None] * ZONES
        self.knee_registers = [(NEUTRAL_KNEE, NEUTRAL_SLOPE)] * ZONE_COLUMNS
        self.clear_accumulators()

        # Short blanking bookkeeping
        self.busy = 0
        self.busy_kind = None
        self.alternatives = []
        self.skipped = False

    # ------------------------------------------------------------
    #  Tables
    # ------------------------------------------------------------

    def entry_value(self, select, index):
        if select == SELECT_DEGAMMA:
            if index >= self.points:
                return None
            return self.degamma_points[index]
        lane, colour = divmod(select - 1, 3)
        return self.regamma_tables[lane][colour][index]

    def entry_changes(self, select, index, data):
        if select == SELECT_DEGAMMA:
            if index >= self.points:
                return False
            return self.degamma_points[index] != data & 0x3FFF
        return self.entry_value(select, index) != unpack_regamma(data)

    def write_entry(self, select, index, data):
        if select == SELECT_DEGAMMA:
            if index < self.points:
                self.degamma_points[index] = data & 0x3FFF
            return
        lane, colour = divmod(select - 1, 3)
        self.regamma_tables[lane][colour][index] = unpack_regamma(data)

    # ------------------------------------------------------------
    #  Zone unit
    # ------------------------------------------------------------

    def clear_accumulators(self):
        self.counts = [0] * ZONE_COLUMNS
        self.peaks = [0] * ZONE_COLUMNS

    def accumulators_empty(self):
        return not any(self.counts)

    def row_words(self):
        return [(self.counts[column], self.peaks[column]) for column in range(ZONE_COLUMNS)]

    def write_statistics(self, row):
        for column, word in enumerate(self.row_words()):
            self.statistics[row * ZONE_COLUMNS + column] = word
        self.clear_accumulators()

    def load_knee_registers(self, row):
        base = row * ZONE_COLUMNS
        self.knee_registers = list(self.parameters[base:base + ZONE_COLUMNS])

    def start_sequence(self, kind, length):
        possible = [self.knee_registers] + self.alternatives
        self.busy = length
        self.busy_kind = kind
        self.skipped = False
        return possible

    def skip_row_change(self, row):
        if not self.accumulators_empty():
            raise RuleError(f"row {row} ended with statistics while a zone sequence was running")
        base = row * ZONE_COLUMNS
        for column, word in enumerate(self.row_words()):
            if self.statistics[base + column] != word:
                raise RuleError(f"row {row} statistics lost by short blanking change the next knees")

        # The atomic model loads the next row; the block keeps its registers
        self.alternatives = [self.knee_registers] + self.alternatives
        self.skipped = True

    def row_change(self, row):
        if self.busy:
            self.skip_row_change(row)
            self.load_knee_registers(row + 1)
            return
        possible = self.start_sequence("row", ROW_BLANKING)
        self.write_statistics(row)
        self.load_knee_registers(row + 1)
        self.alternatives = possible

    def frame_sequence(self):
        if self.busy:
            raise RuleError("frame end while a zone sequence was running")
        possible = self.start_sequence("frame", FRAME_BLANKING)
        self.write_statistics(ZONE_ROWS - 1)
        knee = self.active["knee"]
        for zone in range(ZONES):
            word = self.statistics[zone]
            if word is None:
                raise RuleError(f"zone {zone} statistics read before they were written")
            self.parameters[zone] = knee_update(word[0], word[1], knee)
        self.load_knee_registers(0)
        self.alternatives = possible

    def line_end(self):
        self.line += 1
        self.pair = 0
        height = self.active["height"] or 256
        if self.line % height:
            return
        finished_row = self.line // height - 1
        if finished_row < ZONE_ROWS - 1:
            self.row_change(finished_row)
        else:
            self.frame_sequence()
            self.line = 0

    def frame_start(self):
        # Counts of a row cut short carry over into row 0
        self.line = 0
        self.pair = 0
        self.phase = (self.phase + 1) % 4
        self.active = dict(self.pending)

    def tick(self, de):
        # A row change runs in cycles; the frame sequence needs beats with DE low
        if not self.busy or (de and self.busy_kind == "frame"):
            return
        self.busy -= 1
        if self.busy == 0 and not self.skipped:
            self.alternatives = []

    # ------------------------------------------------------------
    #  Beats
    # ------------------------------------------------------------

    def active_pixels(self, words, backlights):
        width = self.active["width"] or 256
        zone_column = min(ZONE_COLUMNS - 1, self.pair // width)
        results = []
        uncertain = False
        for lane in range(2):
            codes = unpack_pixel(words[lane])
            gain_value = gain(backlights[lane])
            c = [gain_multiply(degamma(code, self.degamma_points), gain_value) for code in codes]
            if overflows(c):
                if self.busy:
                    raise RuleError("overflowing pixel while a zone sequence was running")
                self.counts[zone_column] = min(COUNT_LIMIT, self.counts[zone_column] + 1)
                self.peaks[zone_column] = max(self.peaks[zone_column], overshoot(c))
            if not self.active["enable"]:
                results.append(codes)
                continue
            column = 2 * self.pair + lane
            tables = self.regamma_tables[lane]
            knee, slope = self.knee_registers[zone_column]
            output = compensate(c, knee, slope, tables, column, self.line, self.phase)
            for registers in self.alternatives:
                other_knee, other_slope = registers[zone_column]
                other = compensate(c, other_knee, other_slope, tables, column, self.line, self.phase)
                if other != output:
                    uncertain = True
            results.append(output)
        self.pair += 1
        return results, uncertain

    def beat(self, control, words, backlights):
        de = control & 1
        vsync = (control >> 2) & 1
        line_ends = self.previous_de and not de
        frame_starts = vsync and not self.previous_vsync
        if line_ends and frame_starts:
            raise RuleError("line end and frame start in one beat")
        if frame_starts and de:
            raise RuleError("frame start on an active beat")
        self.previous_vsync = vsync
        self.previous_de = de

        if frame_starts:
            self.frame_start()
        if not de:
            if line_ends:
                self.line_end()
            self.tick(de)
            return 0, 0, False

        results, uncertain = self.active_pixels(words, backlights)
        self.tick(de)
        return pack_pixel(results[0]), pack_pixel(results[1]), uncertain


# ----------------------------------------------------------------
#  Block with its fabric side and table queue
# ----------------------------------------------------------------

Entry = namedtuple("Entry", "select index data blocked background")


class Block:
    def __init__(self, points=DEGAMMA_POINTS):
        self.points = points
        self.pixel = PixelDomain(points)
        self.reset_fabric_registers()
        self.preset_known = False
        self.sync_busy_known = False
        self.pending = []
        self.unsettled = False
        self.blocked = False
        self.level_known = True
        self.writes_since_quiet = 0
        self.background_since_wait = 0
        self.background_outstanding = False
        self.bundle_unsent = False
        self.bundle_before_frame = False
        self.last_command = None
        self.image = None
        self.image_path = None
        self.image_position = 0

    def reset_fabric_registers(self):
        self.control = RESET_CONTROL
        self.width = RESET_WIDTH
        self.height = RESET_HEIGHT
        self.knee = RESET_KNEE
        self.table_select = 0
        self.table_index = 0
        self.index_known = True
        self.overflow = 0
        self.preset = 0

    def fabric_registers(self):
        return {"enable": self.control, "width": self.width,
                "height": self.height, "knee": self.knee}

    # ------------------------------------------------------------
    #  Register file
    # ------------------------------------------------------------

    def write_refused(self, address, background=False):
        if address & 3 or address not in REGISTER_ADDRESSES:
            return True
        if address == ADDRESS_TABLE_DATA:
            if self.table_select == SELECT_RESERVED:
                return True
            if self.blocked and not background:
                if not self.level_known:
                    raise RuleError("table write into a blocked queue of unknown level")
                return len(self.pending) >= QUEUE_DEPTH
        return False

    def read_value(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE, 0xFFFFFFFF
        if address == ADDRESS_CONFIG:
            return self.points | (LATENCY << 8) | (QUEUE_DEPTH << 16), 0xFFFFFFFF
        if address == ADDRESS_CONTROL:
            return self.control, 0xFFFFFFFF
        if address == ADDRESS_ZONE:
            return self.width | (self.height << 8), 0xFFFFFFFF
        if address == ADDRESS_KNEE:
            return self.knee, 0xFFFFFFFF
        if address == ADDRESS_TABLE_ADDR:
            mask = 0xFFFFFFFF if self.index_known else 0xFFFFFF00
            return (self.table_index | (self.table_select << 8)) & mask, mask
        if address == ADDRESS_TABLE_DATA:
            return 0, 0xFFFFFFFF

        # Status bits that depend on timing are left out of the mask
        mask = 0xFFFFFFFF
        level = len(self.pending) if self.blocked else 0
        if not self.level_known:
            mask &= ~STATUS_LEVEL
        if not self.preset_known:
            mask &= ~STATUS_PRESET
        if not self.sync_busy_known:
            mask &= ~STATUS_SYNC_BUSY
        value = level | (self.overflow << 8) | (self.preset << 9)
        return value & mask, mask

    def read(self, address):
        if address & 3 or address not in REGISTER_ADDRESSES:
            return False, 0, 0
        value, mask = self.read_value(address)
        return True, value, mask

    def write(self, address, data, background=False):
        if self.write_refused(address, background):
            if address == ADDRESS_TABLE_DATA and self.table_select != SELECT_RESERVED:
                self.overflow = 1
            return False

        if address in BUNDLE_ADDRESSES:
            if background:
                raise RuleError("register bundle written in the background")
            self.bundle_unsent = True
            self.bundle_before_frame = False
            self.sync_busy_known = False
        if address == ADDRESS_CONTROL:
            self.control = data & 1
        elif address == ADDRESS_ZONE:
            self.width = data & 0xFF
            self.height = (data >> 8) & 0xFF
        elif address == ADDRESS_KNEE:
            self.knee = data & 0x3FFF
        elif address == ADDRESS_STATUS:
            if data & STATUS_OVERFLOW:
                self.overflow = 0
            if data & STATUS_PRESET:
                self.preset = 0
                self.preset_known = True
        elif address == ADDRESS_TABLE_ADDR:
            self.table_index = data & 0xFF
            self.table_select = (data >> 8) & 7
            self.index_known = True
        elif address == ADDRESS_TABLE_DATA:
            self.queue_entry(data, background)
        return True

    def queue_entry(self, data, background):
        if not self.index_known:
            raise RuleError("table write while TABLE_ADDR.INDEX depends on timing")
        if background:
            self.background_since_wait += 1
            self.background_outstanding = True
            self.level_known = False
            if self.background_since_wait > QUEUE_DEPTH:
                raise RuleError("more background table writes than the queue holds without a wait")
        else:
            self.writes_since_quiet += 1
            if not self.blocked:
                self.level_known = False
                if self.writes_since_quiet > QUEUE_DEPTH:
                    raise RuleError("more table writes than the queue holds without a quiesce")
        self.pending.append(Entry(self.table_select, self.table_index, data, self.blocked, background))
        self.table_index = (self.table_index + 1) & 0xFF

    # ------------------------------------------------------------
    #  Queue drain
    # ------------------------------------------------------------

    def drain(self):
        if self.pending:
            self.level_known = False
        for entry in self.pending:
            if self.pixel.entry_changes(entry.select, entry.index, entry.data):
                if entry.background:
                    raise RuleError("background table write changes its entry")
                self.unsettled = True
            self.pixel.write_entry(entry.select, entry.index, entry.data)
        self.pending = []

    def check_line_start(self):
        if self.unsettled:
            raise RuleError("table entry changed without a quiesce before the next active line")
        for entry in self.pending:
            if entry.blocked or entry.background:
                continue
            if self.pixel.entry_changes(entry.select, entry.index, entry.data):
                raise RuleError("table write in blanking without a quiesce before the next active line")

    # ------------------------------------------------------------
    #  Commands
    # ------------------------------------------------------------

    def beat(self, control, words, backlights):
        if self.bundle_unsent and not self.bundle_before_frame:
            raise RuleError("register write not followed by a quiesce before the next beat")
        de = control & 1
        if (control >> 2) & 1 and not self.pixel.previous_vsync and self.bundle_unsent:
            raise RuleError("frame start before the register bundle was sent")
        if de:
            self.check_line_start()
        else:
            self.drain()
        self.blocked = bool(de)
        return self.pixel.beat(control, words, backlights)

    def quiesce(self):
        if self.blocked and self.pending:
            raise RuleError("quiesce inside an active line with entries that cannot drain")
        if self.background_outstanding:
            raise RuleError("quiesce with background writes outstanding")
        self.drain()
        self.unsettled = False
        self.level_known = True
        self.writes_since_quiet = 0
        self.background_since_wait = 0
        self.pixel.pending = self.fabric_registers()
        self.bundle_unsent = False
        self.bundle_before_frame = False
        self.sync_busy_known = True

    def wait_background(self):
        self.background_outstanding = False
        self.background_since_wait = 0

    # An entry that may or may not drain before a reset is allowed only when it
    # rewrites the value its table entry holds, so the outcome is the same
    # either way. A background write still on the bus is taken, refused while
    # PBUSY is set, or abandoned by the fabric reset, and counts as done.
    def settle_at_reset(self, kind):
        if self.blocked and not self.background_outstanding:
            return
        for entry in self.pending:
            if self.pixel.entry_changes(entry.select, entry.index, entry.data):
                raise RuleError(f"{kind} reset with a table entry that may or may not have "
                                "drained and changes its value")
        self.background_outstanding = False
        self.background_since_wait = 0

    def pixel_reset(self, nanoseconds):
        if nanoseconds < 100:
            raise RuleError("pixel reset shorter than its minimum of 100 ns")

        # A refused background TABLE_DATA write leaves INDEX where it was
        if self.background_since_wait:
            self.index_known = False
        self.settle_at_reset("pixel")
        self.pixel.reset()
        self.pending = []
        self.unsettled = False
        self.blocked = False
        self.level_known = True
        self.writes_since_quiet = 0
        self.control = 0
        self.preset = 1
        self.preset_known = self.last_command != "H"
        self.bundle_unsent = True
        self.bundle_before_frame = True
        self.sync_busy_known = False

    def fabric_reset(self, nanoseconds):
        if nanoseconds < 60:
            raise RuleError("fabric reset shorter than its minimum of 60 ns")
        self.settle_at_reset("fabric")
        self.reset_fabric_registers()
        self.preset_known = True
        self.pending = []
        self.level_known = True
        self.writes_since_quiet = 0
        self.bundle_unsent = True
        self.bundle_before_frame = True
        self.sync_busy_known = False

    # ------------------------------------------------------------
    #  Stimulus lines
    # ------------------------------------------------------------

    # Stimulus commands, one a line, numbers in hex unless marked:
    #
    #   B c d0 d1 b0 b1   beat with control {vsync, hsync, de}, pixels and backlights
    #   M path            open a 24-bit BMP, relative to the project root
    #   D c b0 b1         beat whose pixels are the next two of the open bitmap
    #   W a d / E a d     register write answered OKAY / ERROR
    #   C a d             background write, not waited for
    #   R a d m / F a     read compared under mask m / read answered ERROR
    #   G                 wait for the background writes
    #   Q                 quiesce: stream drained, queue empty, bundle sent
    #   I n               n idle pclk cycles (decimal)
    #   P n / H n         pixel / fabric reset of n ns (decimal)
    #
    # D takes bitmap pixels in display order, top row first and left to right,
    # widens each sample as p10 = 4 p8 + p8 / 64 (integer division) and packs
    # them as {R, G, B}.

    def open_image(self, path):
        try:
            rows = read_bmp(os.path.join(ROOT, path))
        except OSError as error:
            raise ImageError(f"{path}: {error.strerror}") from None
        self.image = bitmap_words(rows)
        self.image_path = path
        self.image_position = 0

    def image_words(self):
        if self.image is None:
            raise ImageError("D line with no bitmap open")
        if self.image_position + 2 > len(self.image):
            raise ImageError(f"{self.image_path}: D line past the last of its {len(self.image)} pixels")
        words = tuple(self.image[self.image_position:self.image_position + 2])
        self.image_position += 2
        return words

    def command(self, text):
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            return []
        name = fields[0]
        arguments = fields[1:]
        expect = []

        # M takes no time and is not the last command before a reset
        if name == "M":
            if len(arguments) != 1:
                raise ImageError(f"{text.strip()}: one path expected")
            self.open_image(arguments[0])
            return expect

        if name in ("B", "D"):
            control = int(arguments[0], 16)
            if name == "B":
                words = (int(arguments[1], 16), int(arguments[2], 16))
                backlights = (int(arguments[3], 16), int(arguments[4], 16))
            else:
                words = self.image_words()
                backlights = (int(arguments[1], 16), int(arguments[2], 16))
            word0, word1, uncertain = self.beat(control, words, backlights)
            expect.append((f"{control:x} {word0:08x} {word1:08x}", uncertain))
        elif name in ("W", "E", "C"):
            address = int(arguments[0], 16)
            data = int(arguments[1], 16)
            accepted = self.write(address, data, background=name == "C")
            if accepted != (name != "E"):
                raise ResponseError(f"{text.strip()}: the model answers {'OKAY' if accepted else 'ERROR'}")
        elif name in ("R", "F"):
            address = int(arguments[0], 16)
            accepted, value, mask = self.read(address)
            if accepted != (name == "R"):
                raise ResponseError(f"{text.strip()}: the model answers {'OKAY' if accepted else 'ERROR'}")
            if name == "R":
                expected = int(arguments[1], 16)
                compared = int(arguments[2], 16)
                if compared & ~mask:
                    raise ResponseError(f"{text.strip()}: mask covers bits that depend on timing")
                if value & compared != expected:
                    raise ResponseError(f"{text.strip()}: the model reads {value:08x}")
        elif name == "G":
            self.wait_background()
        elif name == "Q":
            self.quiesce()
        elif name == "I":
            int(arguments[0])
        elif name == "P":
            self.pixel_reset(int(arguments[0]))
        elif name == "H":
            self.fabric_reset(int(arguments[0]))
        else:
            raise RuleError(f"unknown command {name}")

        self.last_command = name
        return expect


# ----------------------------------------------------------------
#  Expect file
# ----------------------------------------------------------------

def format_expect(results):
    lines = []
    index = 0
    while index < len(results):
        if not results[index][1]:
            lines.append(results[index][0])
            index += 1
            continue
        end = index
        while end < len(results) and results[end][1]:
            end += 1
        lines.append(f"# open {end - index}")
        lines.extend(text for text, uncertain in results[index:end])
        index = end
    return lines


def run_stim(lines, points=DEGAMMA_POINTS):
    block = Block(points)
    results = []
    for number, text in enumerate(lines, 1):
        try:
            results.extend(block.command(text))
        except (RuleError, ResponseError, ImageError) as error:
            raise type(error)(f"line {number}: {error}") from None
    return format_expect(results)


def main(arguments):
    if len(arguments) not in (1, 2):
        print("usage: nefta_model.py CASE.stim [CASE.expect]", file=sys.stderr)
        return 2
    with open(arguments[0]) as stim:
        try:
            expect = run_stim(stim.read().splitlines())
        except (RuleError, ResponseError, ImageError) as error:
            print(f"{arguments[0]}: {error}", file=sys.stderr)
            return 1
    if len(arguments) == 1:
        print("\n".join(expect))
        return 0
    with open(arguments[1]) as reference:
        given = [line for line in reference.read().splitlines() if line.strip()]
    given = [line for line in given if not line.startswith("#") or line.startswith("# open")]
    mine = expect
    if given != mine:
        for number, (left, right) in enumerate(zip(mine, given), 1):
            if left != right:
                print(f"expect line {number}: model {left!r}, file {right!r}", file=sys.stderr)
                break
        else:
            print(f"expect lengths differ: model {len(mine)}, file {len(given)}", file=sys.stderr)
        return 1
    print(f"{arguments[1]}: {len(mine)} lines agree with the model")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
