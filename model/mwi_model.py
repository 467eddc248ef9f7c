import copy
from dataclasses import dataclass, field

import numpy as np

MARKER = 0x4D574943
LANES = 4
SPACING_CODES = {0: 8, 1: 16, 2: 32}
TILE_WIDTH = 64
TILE_HEIGHT = 16

# ERROR FLAG BITS
FLAG_SHORT_ROW = 0
FLAG_LONG_ROW = 1
FLAG_CONFIG_IN_FRAME = 2
FLAG_RESET_IN_FRAME = 3
FLAG_INVALID_CONFIG = 4
FLAG_NO_CONFIG = 5
FLAG_FRAME_DISCARD = 6

MASK16 = 0xFFFF


def ceil_div(a, b):
    return -(-a // b)


@dataclass(frozen=True)
class Beat:
    data: int
    last: int
    user: int


@dataclass(frozen=True)
class Config:
    width: int
    height: int
    scode: int
    kernel: tuple  # kernel[phase][tap], signed 12 bit

    @property
    def spacing(self):
        return SPACING_CODES[self.scode]

    @property
    def shift(self):
        return self.spacing.bit_length() - 1

    @property
    def gx(self):
        return ceil_div(self.width, self.spacing) + 3

    @property
    def gy(self):
        return ceil_div(self.height, self.spacing) + 3

    @property
    def row_beats(self):
        return ceil_div(self.gx, 4)

    @property
    def line_beats(self):
        return self.width // LANES


# KERNEL TABLES

def bilinear_kernel():
    return tuple((0, 1024 - 64 * f, 64 * f, 0) for f in range(16))


def bicubic_kernel(a=-0.5):
    table = []
    for f in range(16):
        t = f / 16.0
        w0 = a * t ** 3 - 2 * a * t ** 2 + a * t
        w1 = (a + 2) * t ** 3 - (a + 3) * t ** 2 + 1
        w2 = -(a + 2) * t ** 3 + (2 * a + 3) * t ** 2 - a * t
        w3 = -a * t ** 3 + a * t ** 2
        taps = [int(round(1024 * w)) for w in (w0, w1, w2, w3)]
        taps[1] += 1024 - sum(taps)
        table.append(tuple(taps))
    return tuple(table)


def check_kernel(kernel):
    assert len(kernel) == 16
    for taps in kernel:
        assert len(taps) == 4
        for weight in taps:
            assert -2048 <= weight <= 2047


# FRAME LIMITS

# The widest and tallest frame that a configuration may give (interface:
# Configuration packet). The released block takes frames up to 1920 x 1536; the
# 2048-wide derivative mwi_wide takes frames up to 2048 x 1536 and keeps every
# other frame rule.
@dataclass(frozen=True)
class FrameLimits:
    max_width: int
    max_height: int


RELEASED_LIMITS = FrameLimits(max_width=1920, max_height=1536)
WIDE_LIMITS = FrameLimits(max_width=2048, max_height=1536)


def config_is_valid(width, height, scode, limits=RELEASED_LIMITS):
    return (64 <= width <= limits.max_width and width % 4 == 0
            and 16 <= height <= limits.max_height and scode in SPACING_CODES)


# PACKET ENCODING

def point_word(x, y):
    return ((y & MASK16) << 16) | (x & MASK16)


def config_packet(width, height, scode, kernel, marker=MARKER, filler=None,
                  length=9, last_beat=None):
    # filler(bits) gives the ignored fields, zero without it
    fill = filler or (lambda bits: 0)
    header = (width & MASK16) | ((height & MASK16) << 16) | ((scode & 3) << 32)
    header |= fill(62) << 34
    header |= (marker & 0xFFFFFFFF) << 96
    words = [header]
    for k in range(1, 9):
        word = 0
        for j in range(8):
            weight = kernel[2 * (k - 1) + (j >> 2)][j % 4]
            word |= (weight & 0xFFF) << (16 * j)
            word |= fill(4) << (16 * j + 12)
        words.append(word)
    while len(words) < length:
        words.append(fill(128))
    words = words[:length]
    if last_beat is None:
        last_beat = length - 1
    beats = []
    for index, word in enumerate(words):
        user = 1 if index == 0 else fill(1)
        beats.append(Beat(word, int(index == last_beat), user))
    return beats[:last_beat + 1]


def row_packet(points, filler=None):
    fill = filler or (lambda bits: 0)
    beats = []
    count = ceil_div(len(points), 4)
    for index in range(count):
        word = 0
        for j in range(4):
            position = 4 * index + j
            if position < len(points):
                x, y = points[position]
                word |= point_word(x, y) << (32 * j)
            else:
                word |= fill(32) << (32 * j)
        beats.append(Beat(word, int(index == count - 1), 0 if index == 0 else fill(1)))
    return beats


def decode_points(beats):
    points = []
    for beat in beats:
        for j in range(4):
            word = (beat.data >> (32 * j)) & 0xFFFFFFFF
            points.append((to_signed16(word & MASK16), to_signed16(word >> 16)))
    return points


def to_signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def to_signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# ARITHMETIC

def frame_coordinates(config, rows):
    kernel = np.array(config.kernel, dtype=np.int64)
    grid = np.array(rows, dtype=np.int64)  # [row][column][x, y]
    assert grid.shape == (config.gy, config.gx, 2)
    shift = config.shift
    spacing = config.spacing
    px = np.arange(config.width)
    cx = px >> shift
    fx = ((px % spacing) * 16) >> shift
    horizontal = kernel[fx]  # [px][tap]
    columns = cx[:, None] + np.arange(4)[None, :]
    out = np.zeros((config.height, config.width, 2), dtype=np.int64)
    for py in range(config.height):
        cy = py >> shift
        fy = ((py % spacing) * 16) >> shift
        taps = grid[cy:cy + 4]  # [tap][column][xy]
        vertical = (np.einsum("k,kcd->cd", kernel[fy], taps) + (1 << 5)) >> 6
        assert np.all(np.abs(vertical) < (1 << 23))
        gathered = vertical[columns]  # [px][tap][xy]
        total = np.einsum("pk,pkd->pd", horizontal, gathered)
        out[py] = np.clip((total + (1 << 13)) >> 14, -32768, 32767)
    return out[:, :, 0], out[:, :, 1]


def frame_coordinates_scalar(config, rows):
    # Loop form of the same formulas, to cross-check the array form
    w = config.kernel
    out_x = [[0] * config.width for _ in range(config.height)]
    out_y = [[0] * config.width for _ in range(config.height)]
    s = config.shift
    for py in range(config.height):
        cy = py >> s
        fy = ((py % config.spacing) * 16) >> s
        vertical = []
        for c in range(config.gx):
            pair = []
            for d in range(2):
                total = sum(w[fy][k] * rows[cy + k][c][d] for k in range(4))
                pair.append((total + 32) >> 6)
            vertical.append(pair)
        for px in range(config.width):
            cx = px >> s
            fx = ((px % config.spacing) * 16) >> s
            result = []
            for d in range(2):
                total = sum(w[fx][k] * vertical[cx + k][d] for k in range(4))
                result.append(min(32767, max(-32768, (total + 8192) >> 14)))
            out_x[py][px], out_y[py][px] = result
    return np.array(out_x), np.array(out_y)


# OUTPUT FORMATTING

@dataclass(frozen=True)
class OutBeat:
    data: int
    last: int
    user: int  # tuser[3:0]


def frame_beats(config, xs, ys):
    beats = []
    line_beats = config.line_beats
    for py in range(config.height):
        words = ((ys[py].astype(np.int64) & MASK16) << 16) | (xs[py].astype(np.int64) & MASK16)
        tile_row_last = py % TILE_HEIGHT == TILE_HEIGHT - 1 or py == config.height - 1
        for b in range(line_beats):
            data = 0
            for i in range(LANES):
                data |= int(words[LANES * b + i]) << (32 * i)
            last = b == line_beats - 1
            user = 0
            if py == 0 and b == 0:
                user |= 1
            if (LANES * b) % TILE_WIDTH == TILE_WIDTH - LANES or last:
                user |= 2
            if tile_row_last:
                user |= 4
            if last and py == config.height - 1:
                user |= 8
            beats.append(OutBeat(data, int(last), user))
    return beats


def box_word(x_min, y_min, x_max, y_max):
    return ((y_max & MASK16) << 48) | ((x_max & MASK16) << 32) | ((y_min & MASK16) << 16) | (x_min & MASK16)


def frame_boxes(config, xs, ys):
    boxes = []
    for top in range(0, config.height, TILE_HEIGHT):
        for left in range(0, config.width, TILE_WIDTH):
            tile_x = xs[top:top + TILE_HEIGHT, left:left + TILE_WIDTH]
            tile_y = ys[top:top + TILE_HEIGHT, left:left + TILE_WIDTH]
            boxes.append(box_word(int(tile_x.min()), int(tile_y.min()),
                                  int(tile_x.max()), int(tile_y.max())))
    return boxes


@dataclass
class Frame:
    config: Config
    rows: list  # Gy rows after completion, each Gx (x, y) points

    def key(self):
        return (self.config, tuple(tuple(row) for row in self.rows))

    def outputs(self):
        xs, ys = frame_coordinates(self.config, self.rows)
        return frame_beats(self.config, xs, ys), frame_boxes(self.config, xs, ys)


# RECEIVER AND FRAME BOOKKEEPING

# Frames that the block will send are appended to frames, in order
@dataclass
class Receiver:
    limits: FrameLimits = RELEASED_LIMITS
    config: Config = None
    flags: int = 0
    frames: list = field(default_factory=list)
    packet: list = field(default_factory=list)
    packet_kind: str = None
    frame_config: Config = None
    frame_rows: list = None  # None: no frame open
    row_zero_seen: bool = False
    packet_first: bool = True  # the next beat is the first of a packet

    def clone(self):
        return copy.deepcopy(self)

    def set_flag(self, bit):
        self.flags |= 1 << bit

    def frame_open(self):
        return self.frame_rows is not None

    def end_frame_early(self, bit):
        if not self.frame_open():
            return
        # A configuration packet meets a frame only after its row 0 is committed, so
        # only a fabric reset finds a pending frame (interface: Error flags)
        assert self.frame_rows or bit == FLAG_RESET_IN_FRAME
        if self.frame_rows:
            rows = list(self.frame_rows)
            while len(rows) < self.frame_config.gy:
                rows.append(rows[-1])
            self.frames.append(Frame(self.frame_config, rows))
            self.set_flag(bit)
        else:
            self.set_flag(FLAG_FRAME_DISCARD)
        self.frame_rows = None
        self.frame_config = None

    def start_packet(self, beat):
        is_header = beat.user == 1 and (beat.data >> 96) & 0xFFFFFFFF == MARKER
        if self.config is None:
            # Without an active configuration only a header at a packet's first
            # beat starts a packet, and every other beat is dropped on its own
            # (interface: Resets)
            self.packet_kind = "config" if is_header and self.packet_first else "dropped"
            return
        # With a configuration active the last beat read ended a packet
        assert self.packet_first
        # While a configuration is active, tuser alone marks a configuration packet, and
        # one without the marker is invalid (interface: Error flags)
        if beat.user == 1:
            self.end_frame_early(FLAG_CONFIG_IN_FRAME)
            self.packet_kind = "config"
        else:
            self.packet_kind = "row"
            if not self.frame_open():
                self.frame_config = self.config
                self.frame_rows = []

    def accept(self, beat):
        if not self.packet:
            self.start_packet(beat)
        self.packet_first = beat.last == 1
        if self.packet_kind == "dropped":
            self.set_flag(FLAG_NO_CONFIG)
            return
        self.packet.append(beat)
        if beat.last:
            kind = self.packet_kind
            beats = self.packet
            self.packet = []
            self.packet_kind = None
            if kind == "config":
                self.finish_config(beats)
            else:
                self.finish_row(beats)

    def finish_config(self, beats):
        header = beats[0].data
        width = header & MASK16
        height = (header >> 16) & MASK16
        scode = (header >> 32) & 3
        marker_ok = (header >> 96) & 0xFFFFFFFF == MARKER
        if len(beats) == 9 and marker_ok and config_is_valid(width, height, scode, self.limits):
            kernel = []
            for phase in range(16):
                beat = beats[1 + phase // 2].data
                taps = []
                for tap in range(4):
                    j = 4 * (phase % 2) + tap
                    taps.append(to_signed12(beat >> (16 * j)))
                kernel.append(tuple(taps))
            self.config = Config(width, height, scode, tuple(kernel))
        else:
            self.set_flag(FLAG_INVALID_CONFIG)
            self.config = None

    def finish_row(self, beats):
        config = self.frame_config
        points = decode_points(beats)
        if len(beats) < config.row_beats:
            self.set_flag(FLAG_SHORT_ROW)
            points = points + [points[-1]] * (config.gx - len(points))
        elif len(beats) > config.row_beats:
            self.set_flag(FLAG_LONG_ROW)
        points = points[:config.gx]
        self.frame_rows.append(points)
        if len(self.frame_rows) == config.gy:
            self.frames.append(Frame(config, self.frame_rows))
            self.frame_rows = None
            self.frame_config = None

    def fabric_reset(self):
        self.packet = []
        self.packet_first = True
        self.packet_kind = None
        self.end_frame_early(FLAG_RESET_IN_FRAME)
        self.config = None

    def compute_reset(self):
        self.packet = []
        self.packet_first = True
        self.packet_kind = None
        self.frame_rows = None
        self.frame_config = None
        self.config = None
        self.flags = 0
