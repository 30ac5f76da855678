"""Bit-exact reference model of Rhinebeck-TLD, written from the specification."""

from dataclasses import dataclass, field

import numpy as np


# Register map
REG_CTRL = 0x004
REG_FRAME_SIZE = 0x020
REG_BAND_TOP = 0x024
REG_WB_GAIN_A = 0x028
REG_WB_GAIN_B = 0x02C
REG_MAP_CONFIRM = 0x030
REG_MAP_PRUNE = 0x034
ENGINE_WINDOW = 0x400
ENGINE_STRIDE = 0x100

ENGINES = 4
HISTORY_DEPTH = 16
BAND_ROWS = 512
BANKS = 4
RECORDS_PER_BANK = 1920
TILES_PER_ROW = 60

RED = 1
AMBER = 2
WHITE = 3


def sat(value, bits):
    return max(0, min(value, (1 << bits) - 1))


def ssat(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(value, limit - 1))


def clamp(value, low, high):
    return max(low, min(value, high))


def bayer_phase(x, y):
    return 2 * (y & 1) + (x & 1)


# Configuration

@dataclass
class EngineConfig:
    kernel_a: list = field(default_factory=lambda: [0, 0, 0, 0])
    kernel_b: list = field(default_factory=lambda: [0, 0, 0, 0])
    threshold: int = 0
    t_red: int = 0
    t_amber: int = 0
    t_wlo: int = 0
    t_whi: int = 0
    t_bmax: int = 0
    bias: list = field(default_factory=lambda: [(0, 0, 0)] * 16)

    @classmethod
    def from_words(cls, words):
        """Decode the engine's configuration words (address -> cfg_data)."""
        word = lambda address: words.get(address, 0)
        bias = []
        for entry in range(16):
            value = word(16 + entry)
            bias.append((value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF))
        return cls(
            kernel_a=[word(a) & 0x3FF for a in range(0, 4)],
            kernel_b=[word(a) & 0x3FF for a in range(4, 8)],
            threshold=word(8) & 0x7FFF,
            t_red=word(9) & 0xFF,
            t_amber=(word(9) >> 8) & 0xFF,
            t_wlo=(word(9) >> 16) & 0xFF,
            t_whi=(word(9) >> 24) & 0xFF,
            t_bmax=word(10) & 0xFF,
            bias=bias,
        )


@dataclass
class Config:
    width: int
    height: int
    band_top: int
    gains: list
    confirm_score: int
    confirm_frames: int
    prune_score: int
    max_age: int
    decay: int
    engines: list

    @classmethod
    def from_writes(cls, writes):
        """Configuration in force after the register writes (address, data) and their commit."""
        registers = {}
        engine_words = [dict() for _ in range(ENGINES)]
        for address, data in writes:
            if address >= ENGINE_WINDOW:
                engine = (address - ENGINE_WINDOW) // ENGINE_STRIDE
                word = (address % ENGINE_STRIDE) // 4
                engine_words[engine][word] = data
            else:
                registers[address] = data
        if not registers.get(REG_CTRL, 0) & 1:
            raise ValueError("configuration never committed")

        value = lambda address: registers.get(address, 0)
        return cls(
            width=value(REG_FRAME_SIZE) & 0xFFF,
            height=(value(REG_FRAME_SIZE) >> 16) & 0xFFF,
            band_top=value(REG_BAND_TOP) & 0xFFF,
            gains=[value(REG_WB_GAIN_A) & 0x3FF, (value(REG_WB_GAIN_A) >> 16) & 0x3FF,
                   value(REG_WB_GAIN_B) & 0x3FF, (value(REG_WB_GAIN_B) >> 16) & 0x3FF],
            confirm_score=value(REG_MAP_CONFIRM) & 0xFFFF,
            confirm_frames=(value(REG_MAP_CONFIRM) >> 16) & 0x7,
            prune_score=value(REG_MAP_PRUNE) & 0xFFFF,
            max_age=(value(REG_MAP_PRUNE) >> 16) & 0xF,
            decay=(value(REG_MAP_PRUNE) >> 24) & 0x7,
            engines=[EngineConfig.from_words(words) for words in engine_words],
        )


# Line store

@dataclass
class Frame:
    rows: list = field(default_factory=list)
    short_line: bool = False
    long_line: bool = False
    early_start: bool = False
    complete: bool = False

    @property
    def raw(self):
        return np.array(self.rows, dtype=np.int64).reshape(len(self.rows), -1)


def unpack_beats(beats, width, height):
    """Split the raw tap (tuser, tlast, tdata) into frames of the programmed geometry.

    A line is complete when its W-th pixel is sent, and a frame when its H-th line is.
    A frame cut by an early frame start keeps the lines up to the cut, so it has fewer
    than H rows. When the cut falls where the last line has already sent all its pixels,
    the line store sends one more line of zeros to carry the end-of-frame flag.
    """
    frames = []
    frame = None
    line = []
    in_frame = False
    tail = False

    def padded(pixels):
        return pixels + [0] * (width - len(pixels))

    for tuser, tlast, tdata in beats:
        lanes = [(tdata >> (16 * lane)) & 0xFFF for lane in range(4)]

        # frame start, early or on time
        if tuser:
            if in_frame:
                frame.early_start = True
                frame.complete = True
                frame.rows.append(padded(line))
            frame = Frame()
            frames.append(frame)
            line = []
            in_frame = True
            tail = False

        # pixels past W up to raw_tlast
        if tail:
            frame.long_line = True
            tail = not tlast
            continue

        # lines past H, beats before the first frame
        if not in_frame:
            continue

        line.extend(lanes)
        if len(line) == width:
            tail = not tlast
        elif tlast:
            frame.short_line = True
        else:
            continue
        frame.rows.append(padded(line))
        line = []
        in_frame = len(frame.rows) < height
        frame.complete = not in_frame

    return frames


def white_balance(raw, gains):
    height, width = raw.shape
    y = np.arange(height)[:, None]
    x = np.arange(width)[None, :]
    phase = 2 * (y & 1) + (x & 1)
    gain = np.array(gains, dtype=np.int64)[phase]
    return np.minimum((raw * gain + 128) >> 8, 8191)


def column(balanced, x, y):
    """col_data for pixel (x, y): rows y-6 to y, row y-6 in the low bits, rows above the frame zero."""
    value = 0
    for r in range(7):
        row = y - 6 + r
        pixel = int(balanced[row, x]) if row >= 0 else 0
        value |= pixel << (13 * r)
    return value


# Scale engine

@dataclass
class Candidate:
    cx: int
    cy: int
    off_x: int
    off_y: int
    response: int
    color: int
    engine: int = 0

    def data(self):
        return ((self.cx << 38) | (self.cy << 26) | ((self.off_x & 0xF) << 22)
                | ((self.off_y & 0xF) << 18) | ((self.response & 0xFFFF) << 2) | self.color)


def gaussian(balanced, kernel, radius):
    """Separable pass, vertical first. Result [c - radius, c_x - radius] for centers inside the frame."""
    height, width = balanced.shape
    taps = [int(k) for k in kernel]

    vertical = taps[0] * balanced[radius:height - radius, :]
    for j in range(1, radius + 1):
        vertical = vertical + taps[j] * (balanced[radius - j:height - radius - j, :]
                                         + balanced[radius + j:height - radius + j, :])
    vertical = vertical >> 8

    horizontal = taps[0] * vertical[:, radius:width - radius]
    for i in range(1, radius + 1):
        horizontal = horizontal + taps[i] * (vertical[:, radius - i:width - radius - i]
                                             + vertical[:, radius + i:width - radius + i])
    return horizontal >> 12


def difference_of_gaussians(balanced, config, radius):
    """D over every center whose taps lie inside the frame, offset by radius in both axes."""
    first = gaussian(balanced, config.kernel_a, radius)
    second = gaussian(balanced, config.kernel_b, radius)
    return np.clip(first - second, -32768, 32767)


def refine(a, c, b):
    den = 2 * c - a - b
    q = (8 * abs(b - a) + den) // (2 * den)
    return q if b >= a else -q


def classify(balanced, cx, cy, off_x, off_y, config):
    sums = [0, 0, 0]
    for y in range(cy - 1, cy + 2):
        for x in range(cx - 1, cx + 2):
            phase = bayer_phase(x, y)
            channel = 0 if phase == 0 else 2 if phase == 3 else 1
            sums[channel] += int(balanced[y, x])

    entry = 4 * bayer_phase(cx, cy) + 2 * (off_x > 0) + (off_y > 0)
    gain_r, gain_g, gain_b = config.bias[entry]
    c_r = (sums[0] * gain_r) >> 7
    c_g = (sums[1] * gain_g) >> 7
    c_b = (sums[2] * gain_b) >> 7

    if c_r == 0:
        return 0
    if (config.t_wlo * c_r <= 16 * c_g <= config.t_whi * c_r
            and config.t_wlo * c_r <= 16 * c_b <= config.t_whi * c_r):
        return WHITE
    if 16 * c_b < config.t_bmax * c_r and 16 * c_g < config.t_red * c_r:
        return RED
    if 16 * c_b < config.t_bmax * c_r and 16 * c_g < config.t_amber * c_r:
        return AMBER
    return 0


def engine_candidates(balanced, height, config, engine=0, taps=7, keep_rejected=False):
    """Candidates of one engine for one frame, in raster order of the peak. With keep_rejected,
    the rejected peaks are listed too, with class 0."""
    radius = taps // 2
    rows, width = balanced.shape
    last_row = min(height, rows) - 5
    last_column = width - 5
    if last_row < 4 or last_column < 4:
        return []

    dog = difference_of_gaussians(balanced, config, radius)

    def d(x, y):
        return int(dog[y - radius, x - radius])

    # strict 3x3 maximum above threshold
    ys = slice(4 - radius, last_row + 1 - radius)
    xs = slice(4 - radius, last_column + 1 - radius)
    center = dog[ys, xs]
    peak = center > config.threshold
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dx == 0 and dy == 0:
                continue
            neighbor = dog[4 - radius + dy:last_row + 1 - radius + dy,
                           4 - radius + dx:last_column + 1 - radius + dx]
            peak &= center > neighbor

    candidates = []
    for row, col in zip(*np.nonzero(peak)):
        cx = int(col) + 4
        cy = int(row) + 4
        response = d(cx, cy)
        off_x = refine(d(cx - 1, cy), response, d(cx + 1, cy))
        off_y = refine(d(cx, cy - 1), response, d(cx, cy + 1))
        color = classify(balanced, cx, cy, off_x, off_y, config)
        if color or keep_rejected:
            candidates.append(Candidate(cx, cy, off_x, off_y, response, color, engine))
    return candidates


def marker_data(drops):
    return (1 << 50) | (drops & 0xFFFF)


# Merge

class Merge:
    """Round robin over the four links with the duplicate history of the current frame.

    Timing model: a candidate reaches its link head in the cycle of the pixel that
    completes it, (cy+4)*W + (cx+4), the markers right after the frame's last pixel, the
    merge takes one item a cycle and the map never holds it.
    """

    def __init__(self):
        self.pointer = 0
        self.history = []
        self.deepest = 0

    def is_duplicate(self, candidate):
        for hx, hy, engine in self.history:
            if (engine != candidate.engine and abs(candidate.cx - hx) <= 1
                    and abs(candidate.cy - hy) <= 1):
                return True
        return False

    def frame(self, engine_lists, width, pixels):
        """Merge one frame. Returns (accepted candidates, taken count, duplicate count)."""
        queues = []
        for engine, candidates in enumerate(engine_lists):
            items = [((c.cy + 4) * width + c.cx + 4, c) for c in candidates]
            items.append((pixels, None))
            queues.append(items)
        heads = [0] * ENGINES

        accepted = []
        taken = 0
        duplicates = 0
        markers = 0
        cycle = 0
        while markers < ENGINES:
            ready = [e for e in range(ENGINES)
                     if heads[e] < len(queues[e]) and queues[e][heads[e]][0] <= cycle]
            if not ready:
                cycle = min(queues[e][heads[e]][0] for e in range(ENGINES) if heads[e] < len(queues[e]))
                continue

            for e in ready:
                waiting = sum(1 for arrival, _ in queues[e][heads[e]:] if arrival <= cycle)
                self.deepest = max(self.deepest, waiting)

            # first ready link at or after the pointer
            link = min(ready, key=lambda e: (e - self.pointer) % ENGINES)
            self.pointer = (link + 1) % ENGINES
            item = queues[link][heads[link]][1]
            heads[link] += 1
            cycle += 1

            if item is None:
                markers += 1
                continue
            taken += 1
            if self.is_duplicate(item):
                duplicates += 1
                continue
            accepted.append(item)
            self.history.append((item.cx, item.cy, item.engine))
            self.history = self.history[-HISTORY_DEPTH:]

        # frame marker forwarded
        self.history = []
        return accepted, taken, duplicates


# Accumulation map

@dataclass
class Record:
    score: int = 0
    hits: int = 0
    xsum: int = 0
    ysum: int = 0
    red: int = 0
    amber: int = 0
    white: int = 0
    age: int = 0
    frames: int = 0

    def pack(self):
        return (self.score | (self.hits << 16) | (self.xsum << 21) | (self.ysum << 33)
                | (self.red << 45) | (self.amber << 49) | (self.white << 53)
                | (self.age << 57) | (self.frames << 61))

    @classmethod
    def unpack(cls, value):
        return cls(score=value & 0xFFFF, hits=(value >> 16) & 0x1F,
                   xsum=(value >> 21) & 0xFFF, ysum=(value >> 33) & 0xFFF,
                   red=(value >> 45) & 0xF, amber=(value >> 49) & 0xF,
                   white=(value >> 53) & 0xF, age=(value >> 57) & 0xF,
                   frames=(value >> 61) & 0x7)

    def color(self):
        largest = max(self.red, self.amber, self.white)
        if largest == 0:
            return 0
        if self.red == largest:
            return RED
        if self.amber == largest:
            return AMBER
        return WHITE


def tile_address(cx, cy, band_top):
    """(bank, i, word, lane, tx, ty) of a candidate, or None when it is out of band."""
    if cy < band_top or cy >= band_top + BAND_ROWS:
        return None
    tx = cx >> 4
    ty = (cy - band_top) >> 4
    bank = tx & 3
    i = TILES_PER_ROW * ty + (tx >> 2)
    return bank, i, i >> 2, i & 3, tx, ty


def update_record(record, candidate, band_top):
    px = clamp(8 * (candidate.cx & 15) + candidate.off_x, 0, 127)
    py = clamp(8 * ((candidate.cy - band_top) & 15) + candidate.off_y, 0, 127)
    record.score = sat(record.score + candidate.response, 16)
    record.hits = sat(record.hits + 1, 5)
    record.xsum = sat(record.xsum + px, 12)
    record.ysum = sat(record.ysum + py, 12)
    if candidate.color == RED:
        record.red = sat(record.red + 1, 4)
    elif candidate.color == AMBER:
        record.amber = sat(record.amber + 1, 4)
    elif candidate.color == WHITE:
        record.white = sat(record.white + 1, 4)
    record.age = 0


def sweep_record(record, config):
    """(new record, confirmed) for a record with hits > 0."""
    hit = record.age == 0
    new = Record(**record.__dict__)
    new.frames = sat(record.frames + 1, 3) if hit else record.frames
    new.age = sat(record.age + 1, 4)
    if config.decay:
        new.score = record.score - (record.score >> config.decay)
    if record.hits >= 8:
        new.hits >>= 1
        new.xsum >>= 1
        new.ysum >>= 1
        new.red >>= 1
        new.amber >>= 1
        new.white >>= 1

    prune = new.score < config.prune_score or new.age > config.max_age
    if prune:
        return Record(), False
    confirm = hit and new.score >= config.confirm_score and new.frames >= config.confirm_frames
    return new, confirm


def lamp_beat(record, tx, ty, frame_number):
    return (record.pack() | (tx << 64) | (ty << 72) | (record.color() << 80)
            | (frame_number << 96))


def summary_beat(lamps, frame_number):
    return (lamps & 0xFFFF) | (frame_number << 96) | (1 << 127)


class AccumulationMap:
    def __init__(self):
        self.records = [[Record() for _ in range(RECORDS_PER_BANK)] for _ in range(BANKS)]

    def update(self, candidate, band_top):
        """Apply one accepted candidate. False when it is out of band."""
        address = tile_address(candidate.cx, candidate.cy, band_top)
        if address is None:
            return False
        bank, i = address[0], address[1]
        update_record(self.records[bank][i], candidate, band_top)
        return True

    def sweep(self, config, frame_number):
        """Sweep after the frame marker. Returns the lamp beats (tdata) in stream order."""
        tiles_across = (config.width + 15) // 16
        lamps = []
        for i in range(RECORDS_PER_BANK):
            for bank in range(BANKS):
                tx = 4 * (i % TILES_PER_ROW) + bank
                ty = i // TILES_PER_ROW
                record = self.records[bank][i]
                if tx >= tiles_across or record.hits == 0:
                    continue
                new, confirm = sweep_record(record, config)
                self.records[bank][i] = new
                if confirm:
                    lamps.append(lamp_beat(new, tx, ty, frame_number))
        return lamps


# Whole block

@dataclass
class FrameResult:
    number: int
    engine_candidates: list
    accepted: list
    lamps: list
    snapshot: list


class Model:
    def __init__(self, writes, taps=7):
        self.config = Config.from_writes(writes)
        self.taps = taps
        self.merge = Merge()
        self.map = AccumulationMap()
        self.frame_number = 0

    def run_frame(self, frame):
        config = self.config
        balanced = white_balance(frame.raw, config.gains)
        rows = balanced.shape[0]

        lists = [engine_candidates(balanced, config.height, engine_config, engine, self.taps)
                 for engine, engine_config in enumerate(config.engines)]
        accepted, taken, duplicates = self.merge.frame(lists, config.width, rows * config.width)

        out_of_band = 0
        for candidate in accepted:
            if not self.map.update(candidate, config.band_top):
                out_of_band += 1

        number = self.frame_number
        lamps = self.map.sweep(config, number)
        beats = [(0, beat) for beat in lamps] + [(1, summary_beat(len(lamps), number))]
        self.frame_number = (number + 1) & 0xFFFF

        snap_frame = (number | (frame.short_line << 17) | (frame.long_line << 18)
                      | (frame.early_start << 19))
        drops = [0] * ENGINES
        snapshot = [snap_frame, sat(taken, 16), sat(duplicates, 16), sat(out_of_band, 16),
                    sat(len(lamps), 16)] + drops
        return FrameResult(number, lists, accepted, beats, snapshot)

    def run(self, beats):
        frames = unpack_beats(beats, self.config.width, self.config.height)
        return [self.run_frame(frame) for frame in frames if frame.complete]
