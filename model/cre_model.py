from dataclasses import astuple, dataclass, fields, replace
from decimal import ROUND_HALF_UP, Decimal, localcontext

import numpy as np


# TABLES

def _round_half_up(value):
    return int(value.to_integral_value(rounding=ROUND_HALF_UP))


def _log2_entries():
    with localcontext() as context:
        context.prec = 60
        ln2 = Decimal(2).ln()
        return [_round_half_up(2048 * (1 + Decimal(n) / 64).ln() / ln2) for n in range(65)]


def _exp2_entries():
    with localcontext() as context:
        context.prec = 60
        ln2 = Decimal(2).ln()
        return [_round_half_up(32768 * (Decimal(k) / 64 * ln2).exp()) for k in range(65)]


LOG2_TABLE = _log2_entries()
EXP2_TABLE = _exp2_entries()

_LOG2 = np.array(LOG2_TABLE, dtype=np.int64)
_EXP2 = np.array(EXP2_TABLE, dtype=np.int64)


# ARITHMETIC UNITS

def sat16(values):
    return np.clip(values, -32768, 32767)


def log2q(values):
    v = np.maximum(np.asarray(values, dtype=np.int64), 1)
    _, exponent = np.frexp(v.astype(np.float64))
    k = exponent.astype(np.int64) - 1
    m = (v << (15 - k)) & 0x7FFF
    i = m >> 9
    t = m & 0x1FF
    low = _LOG2[i]
    high = _LOG2[i + 1]
    result = (k << 11) + low + (((high - low) * t + 256) >> 9)
    return np.minimum(result, 32767)


def exp2_parts(gain):
    g = np.asarray(gain, dtype=np.int64)
    n = g >> 11
    f = g & 0x7FF
    i = f >> 5
    t = f & 31
    low = _EXP2[i]
    high = _EXP2[i + 1]
    mantissa = low + (((high - low) * t + 16) >> 5)
    return mantissa, n


def apply_gain(center, mantissa, n):
    shift = 19 - np.asarray(n, dtype=np.int64)
    product = np.asarray(center, dtype=np.int64) * mantissa
    half = np.left_shift(np.int64(1), shift - 1)
    return np.minimum((product + half) >> shift, 4095)


def exp2_gain(center, gain):
    mantissa, n = exp2_parts(gain)
    return apply_gain(center, mantissa, n)


# CONFIGURATION

CONFIG_KEY = 0xC3E00A5F


@dataclass
class Config:
    frame_width: int = 1920
    frame_height: int = 1280
    bayer_phase: int = 0
    weight_fine: int = 43
    weight_tile: int = 43
    weight_cell: int = 42
    target_level: int = 30720
    gain_high: int = 12288
    gain_low: int = 12288
    haze_weight: int = 192

    def values(self):
        return [int(value) for value in astuple(self)]

    def valid(self):
        return config_values_valid(self.values())


REGISTER_NAMES = [field.name for field in fields(Config)]


def config_values_valid(values):
    if len(values) != 10:
        return False
    width, height, phase, fine, tile, cell, target, high, low, haze = values
    size_ok = (256 <= width <= 1920 and width % 128 == 0 and 256 <= height <= 1280 and height % 128 == 0)
    byte_ok = all(0 <= value <= 255 for value in (fine, tile, cell, haze))
    level_ok = all(0 <= value <= 32767 for value in (target, high, low))
    return size_ok and 0 <= phase <= 3 and byte_ok and level_ok


def check_word(values):
    total = sum(value & 0xFFFF for value in values) & 0xFFFF
    return ((~total & 0xFFFF) << 16) | total


def config_line_beats_raw(values):
    registers = [value & 0xFFFFFFFF for value in values]
    return [CONFIG_KEY] + registers + [check_word(values)]


def config_line_beats(config):
    if not config.valid():
        raise ValueError(f"configuration out of range: {config}")
    return config_line_beats_raw(config.values())


def parse_config_line(beats):
    if len(beats) != 12 or beats[0] != CONFIG_KEY:
        return None
    registers = list(beats[1:11])
    if any(beat >> 16 for beat in registers):
        return None
    if beats[11] != check_word(registers):
        return None
    if not config_values_valid(registers):
        return None
    return Config(*registers)


# TEST PATTERNS

_MASK32 = 0xFFFFFFFF


def pattern_hash(seed, y, x):
    y = np.asarray(y, dtype=np.uint64)
    x = np.asarray(x, dtype=np.uint64)
    z = ((seed * 0x9E3779B1) & _MASK32) + y * np.uint64(0x85EBCA77) + x * np.uint64(0xC2B2AE3D)
    z &= np.uint64(_MASK32)
    z ^= z >> np.uint64(15)
    z = (z * np.uint64(0x2C1B3C6D)) & np.uint64(_MASK32)
    z ^= z >> np.uint64(12)
    z = (z * np.uint64(0x297A2D39)) & np.uint64(_MASK32)
    z ^= z >> np.uint64(15)
    return z.astype(np.int64)


def pattern(kind, seed, height, width):
    y = np.arange(height, dtype=np.int64)[:, None]
    x = np.arange(width, dtype=np.int64)[None, :]

    # scene
    if kind == 0:
        z = pattern_hash(seed, y, x)
        band = ((x >> 6) + 3 * (y >> 6) + (seed & 3)) & 3
        scale = np.array([1, 8, 64, 255], dtype=np.int64)[band]
        texture = (z >> 8) & 0xFF
        pixels = (texture + 1) * scale
        pixels = np.where((z & 0xFF) == 0, 65535, pixels)
        pixels = np.where((z & 0xFF) == 1, 0, pixels)
        return pixels.astype(np.uint16)

    # coordinates
    if kind == 1:
        pixels = ((y & 63) << 10) | (x & 1023)
        return np.broadcast_to(pixels, (height, width)).astype(np.uint16)

    raise ValueError(f"unknown pattern kind {kind}")


# FINE SCALE

_B3 = (1, 2, 1)
_B7 = (1, 6, 15, 20, 15, 6, 1)


def mirrored(pixels, radius):
    return np.pad(np.asarray(pixels, dtype=np.int64), radius, mode="reflect")


def fine_scale(pixels):
    height, width = pixels.shape
    padded = mirrored(pixels, 3)

    # centre luma
    rows = sum(weight * padded[2 + i:2 + i + height, :] for i, weight in enumerate(_B3))
    luma_sum = sum(weight * rows[:, 2 + j:2 + j + width] for j, weight in enumerate(_B3))
    luma = (luma_sum + 8) >> 4

    # binomial, vertical then horizontal
    vertical = sum(weight * padded[i:i + height, :] for i, weight in enumerate(_B7))
    horizontal = sum(weight * vertical[:, j:j + width] for j, weight in enumerate(_B7))
    fine = (horizontal + 2048) >> 12
    return luma, fine


# STATISTICS

_BAYER_SAMPLES = {  # red, blue, first green, second green as indices of q00, q01, q10, q11
    0: (0, 3, 1, 2),
    1: (1, 2, 0, 3),
    2: (2, 1, 0, 3),
    3: (3, 0, 1, 2),
}


@dataclass
class Stats:
    tile_sum: np.ndarray   # [NTY, NTX]
    tile_mean: np.ndarray  # [NTY, NTX]
    tile_dark: np.ndarray  # [NTY, NTX]
    cell_sum: np.ndarray   # [NCY, NCX]
    cell_mean: np.ndarray  # [NCY, NCX]

    def tile_trans(self, haze_weight):
        return tile_transmission(self.tile_dark, haze_weight)


def tile_transmission(tile_dark, haze_weight):
    return 256 - ((int(haze_weight) * np.asarray(tile_dark, dtype=np.int64)) >> 16)


def quad_values(pixels, bayer_phase):
    p = np.asarray(pixels, dtype=np.int64)
    quads = (p[0::2, 0::2], p[0::2, 1::2], p[1::2, 0::2], p[1::2, 1::2])
    luma = (quads[0] + quads[1] + quads[2] + quads[3] + 2) >> 2
    red, blue, green_first, green_second = (quads[index] for index in _BAYER_SAMPLES[bayer_phase])
    green = (green_first + green_second) >> 1
    dark = np.minimum(np.minimum(red, green), blue)
    return log2q(luma), dark


def frame_stats(pixels, config):
    height, width = pixels.shape
    if (height, width) != (config.frame_height, config.frame_width):
        raise ValueError(f"frame {width}x{height} does not match the configuration")
    quad_log, quad_dark = quad_values(pixels, config.bayer_phase)

    # tiles
    tiles_y = height // 64
    tiles_x = width // 64
    tile_sum = quad_log.reshape(tiles_y, 32, tiles_x, 32).sum(axis=(1, 3))
    tile_dark = quad_dark.reshape(tiles_y, 32, tiles_x, 32).min(axis=(1, 3))
    tile_mean = (tile_sum + 512) >> 10

    # cells
    cells_y = -(-tiles_y // 4)
    cells_x = -(-tiles_x // 4)
    padded = np.zeros((4 * cells_y, 4 * cells_x), dtype=np.int64)
    padded[:tiles_y, :tiles_x] = tile_sum
    cell_sum = padded.reshape(cells_y, 4, cells_x, 4).sum(axis=(1, 3))
    cell_height = 64 * np.minimum(4, tiles_y - 4 * np.arange(cells_y))
    cell_width = 64 * np.minimum(4, tiles_x - 4 * np.arange(cells_x))
    quad_count = (cell_height[:, None] // 2) * (cell_width[None, :] // 2)
    shift = np.log2(quad_count).astype(np.int64)
    cell_mean = (cell_sum + (np.int64(1) << (shift - 1))) >> shift

    return Stats(tile_sum, tile_mean, tile_dark, cell_sum, cell_mean)


# RECONSTRUCTION

def interpolate(grid, pitch, height, width):
    grid = np.asarray(grid, dtype=np.int64)
    rows, columns = grid.shape
    shift = pitch.bit_length() - 1

    u = np.arange(width, dtype=np.int64) - pitch // 2
    i0 = u >> shift
    a = u - pitch * i0
    left = np.clip(i0, 0, columns - 1)
    right = np.clip(i0 + 1, 0, columns - 1)

    v = np.arange(height, dtype=np.int64) - pitch // 2
    j0 = v >> shift
    b = (v - pitch * j0)[:, None]
    top = np.clip(j0, 0, rows - 1)
    bottom = np.clip(j0 + 1, 0, rows - 1)

    across = (pitch - a) * grid[:, left] + a * grid[:, right]
    return ((pitch - b) * across[top] + b * across[bottom] + pitch * pitch // 2) >> (2 * shift)


def reconstruct(stats, config, height, width):
    tile_log = interpolate(stats.tile_mean, 64, height, width)
    cell_log = interpolate(stats.cell_mean, 256, height, width)
    trans = interpolate(stats.tile_trans(config.haze_weight), 64, height, width)
    return tile_log, cell_log, trans


# RESTORATION

def limited_gain(center_log, fine_log, tile_log, cell_log, trans, config):
    r1 = center_log - fine_log
    r2 = center_log - tile_log
    r3 = center_log - cell_log
    weighted = config.weight_fine * r1 + config.weight_tile * r2 + config.weight_cell * r3
    ratio = sat16((weighted + 64) >> 7)
    gain = sat16(ratio + config.target_level - center_log)
    high = (config.gain_high * trans) >> 8
    return np.minimum(np.maximum(gain, -config.gain_low), high)


def restore_frame(pixels, config, previous_stats=None):
    height, width = pixels.shape
    if (height, width) != (config.frame_height, config.frame_width):
        raise ValueError(f"frame {width}x{height} does not match the configuration")
    center = np.asarray(pixels, dtype=np.int64)
    luma, fine = fine_scale(center)
    center_log = log2q(luma)
    fine_log = log2q(fine)

    # neutral terms without valid statistics
    if previous_stats is None:
        tile_log = center_log
        cell_log = center_log
        trans = np.full_like(center_log, 256)
    else:
        if previous_stats.tile_mean.shape != (height // 64, width // 64):
            raise ValueError("statistics were taken at another frame size")
        tile_log, cell_log, trans = reconstruct(previous_stats, config, height, width)

    gain = limited_gain(center_log, fine_log, tile_log, cell_log, trans, config)
    return exp2_gain(center, gain).astype(np.uint16)


# OUTPUT SIGNATURES

_FNV_OFFSET = 0x811C9DC5
_FNV_PRIME = 0x01000193


def row_signature(row):
    signature = _FNV_OFFSET
    for value in np.asarray(row).tolist():
        signature = ((signature ^ int(value)) * _FNV_PRIME) & _MASK32
    return signature


def frame_signatures(frame):
    frame = np.asarray(frame, dtype=np.uint64)
    signatures = np.full(frame.shape[0], _FNV_OFFSET, dtype=np.uint64)
    for column in range(frame.shape[1]):
        signatures = ((signatures ^ frame[:, column]) * np.uint64(_FNV_PRIME)) & np.uint64(_MASK32)
    return [int(value) for value in signatures]


# FRAME SEQUENCE

class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.active = Config()
        self.pending = Config()
        self.previous_stats = None  # bank written by the last frame, None while not valid
        self.used_neutral = True

    def config_line(self, beats):
        config = parse_config_line([int(beat) for beat in beats])
        if config is None:
            return False
        self.pending = config
        return True

    def bist(self):
        self.previous_stats = None

    def frame(self, pixels=None, complete=True, flush_done=True):
        size = (self.active.frame_width, self.active.frame_height)
        self.active = replace(self.pending)
        if (self.active.frame_width, self.active.frame_height) != size:
            self.previous_stats = None
        read_stats = self.previous_stats
        self.previous_stats = None
        self.used_neutral = read_stats is None

        # start of frame without pixel lines
        if pixels is None:
            return None

        # Return only the rows whose window lies within the lines that arrived, because the rest depend on the cut.
        height = self.active.frame_height
        width = self.active.frame_width
        pixels = np.asarray(pixels)
        lines = pixels.shape[0]
        if lines > height or pixels.shape[1] != width:
            raise ValueError(f"frame {pixels.shape[1]}x{lines} does not fit {width}x{height}")
        if lines < height:
            frame = np.zeros((height, width), dtype=np.uint16)
            frame[:lines] = pixels
            output = restore_frame(frame, self.active, read_stats)
            return output[:max(lines - 3, 0)]

        output = restore_frame(pixels, self.active, read_stats)
        if complete and flush_done:
            self.previous_stats = frame_stats(pixels, self.active)
        return output
