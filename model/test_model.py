import math
import random
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.cre_model import (  # noqa: E402
    CONFIG_KEY, EXP2_TABLE, LOG2_TABLE, Config, Engine, config_line_beats, config_line_beats_raw,
    exp2_gain, exp2_parts, fine_scale, frame_signatures, frame_stats, interpolate, log2q, pattern,
    restore_frame, row_signature)

failures = []


def check(condition, label):
    if not condition:
        failures.append(label)
        print(f"FAIL {label}")


# SCALAR REFERENCE
# Each step is written out per pixel, so the vector model is compared with a second reading.

def mirror(k, n):
    if k < 0:
        return -k
    if k >= n:
        return 2 * (n - 1) - k
    return k


def scalar_log2(value):
    v = max(value, 1)
    k = v.bit_length() - 1
    m = (v << (15 - k)) & 0x7FFF
    i = m >> 9
    t = m & 0x1FF
    r = (k << 11) + LOG2_TABLE[i] + (((LOG2_TABLE[i + 1] - LOG2_TABLE[i]) * t + 256) >> 9)
    return min(r, 32767)


def scalar_exp2_gain(center, gain):
    n = gain >> 11
    f = gain & 0x7FF
    i = f >> 5
    t = f & 31
    mantissa = EXP2_TABLE[i] + (((EXP2_TABLE[i + 1] - EXP2_TABLE[i]) * t + 16) >> 5)
    s = 19 - n
    return min((center * mantissa + (1 << (s - 1))) >> s, 4095)


def scalar_stats(frame, config):
    height, width = frame.shape
    p = [[int(value) for value in row] for row in frame]
    tiles_y, tiles_x = height // 64, width // 64
    tile_sum = [[0] * tiles_x for _ in range(tiles_y)]
    tile_dark = [[65535] * tiles_x for _ in range(tiles_y)]
    order = {0: (0, 3, 1, 2), 1: (1, 2, 0, 3), 2: (2, 1, 0, 3), 3: (3, 0, 1, 2)}[config.bayer_phase]
    for a in range(height // 2):
        for b in range(width // 2):
            q = (p[2 * a][2 * b], p[2 * a][2 * b + 1], p[2 * a + 1][2 * b], p[2 * a + 1][2 * b + 1])
            luma = (sum(q) + 2) >> 2
            green = (q[order[2]] + q[order[3]]) >> 1
            dark = min(q[order[0]], green, q[order[1]])
            tile_sum[a // 32][b // 32] += scalar_log2(luma)
            tile_dark[a // 32][b // 32] = min(tile_dark[a // 32][b // 32], dark)
    tile_mean = [[(value + 512) >> 10 for value in row] for row in tile_sum]
    cells_y, cells_x = math.ceil(height / 256), math.ceil(width / 256)
    cell_mean = [[0] * cells_x for _ in range(cells_y)]
    for cy in range(cells_y):
        for cx in range(cells_x):
            total = sum(tile_sum[ty][tx] for ty in range(4 * cy, min(4 * cy + 4, tiles_y))
                        for tx in range(4 * cx, min(4 * cx + 4, tiles_x)))
            cell_height = min(256, height - 256 * cy)
            cell_width = min(256, width - 256 * cx)
            s = ((cell_width // 2) * (cell_height // 2)).bit_length() - 1
            cell_mean[cy][cx] = (total + (1 << (s - 1))) >> s
    return tile_mean, tile_dark, cell_mean


def scalar_interp(grid, pitch, y, x):
    shift = pitch.bit_length() - 1
    rows, columns = len(grid), len(grid[0])
    u = x - pitch // 2
    i0 = u >> shift
    a = u - pitch * i0
    v = y - pitch // 2
    j0 = v >> shift
    b = v - pitch * j0
    ia, ib = min(max(i0, 0), columns - 1), min(max(i0 + 1, 0), columns - 1)
    ja, jb = min(max(j0, 0), rows - 1), min(max(j0 + 1, 0), rows - 1)
    h0 = (pitch - a) * grid[ja][ia] + a * grid[ja][ib]
    h1 = (pitch - a) * grid[jb][ia] + a * grid[jb][ib]
    return ((pitch - b) * h0 + b * h1 + pitch * pitch // 2) >> (2 * shift)


def scalar_pixel(frame, config, previous, y, x):
    height, width = frame.shape

    def pm(r, c):
        return int(frame[mirror(r, height), mirror(c, width)])

    b3 = [1, 2, 1]
    b7 = [1, 6, 15, 20, 15, 6, 1]
    luma = (sum(b3[i + 1] * b3[j + 1] * pm(y + i, x + j) for i in range(-1, 2) for j in range(-1, 2)) + 8) >> 4
    vertical = {c: sum(b7[i + 3] * pm(y + i, c) for i in range(-3, 4)) for c in range(x - 3, x + 4)}
    fine = (sum(b7[j + 3] * vertical[x + j] for j in range(-3, 4)) + 2048) >> 12
    lc, lf = scalar_log2(luma), scalar_log2(fine)

    if previous is None:
        m64, m256, trans = lc, lc, 256
    else:
        tile_mean, tile_dark, cell_mean = previous
        trans_grid = [[256 - ((config.haze_weight * dark) >> 16) for dark in row] for row in tile_dark]
        m64 = scalar_interp(tile_mean, 64, y, x)
        m256 = scalar_interp(cell_mean, 256, y, x)
        trans = scalar_interp(trans_grid, 64, y, x)

    def sat(v):
        return min(max(v, -32768), 32767)

    ratio = sat((config.weight_fine * (lc - lf) + config.weight_tile * (lc - m64)
                 + config.weight_cell * (lc - m256) + 64) >> 7)
    gain = sat(ratio + config.target_level - lc)
    gain = min(max(gain, -config.gain_low), (config.gain_high * trans) >> 8)
    return scalar_exp2_gain(int(frame[y, x]), gain)


# TABLES

print("LOG2_TABLE", LOG2_TABLE)
print("EXP2_TABLE", EXP2_TABLE)
check(len(LOG2_TABLE) == 65 and len(EXP2_TABLE) == 65, "table lengths")
check(LOG2_TABLE[:4] == [0, 46, 91, 135] and LOG2_TABLE[32] == 1198 and LOG2_TABLE[-1] == 2048, "log2 table values")
check(EXP2_TABLE[:3] == [32768, 33125, 33486] and EXP2_TABLE[32] == 46341 and EXP2_TABLE[-1] == 65536,
      "exp2 table values")
for n, entry in enumerate(LOG2_TABLE):
    exact = 2048 * math.log2(1 + n / 64)
    check(abs(entry - exact) <= 0.5 and abs(abs(entry - exact) - 0.5) > 1e-6, f"log2 entry {n}")
for k, entry in enumerate(EXP2_TABLE):
    exact = 32768 * 2 ** (k / 64)
    check(abs(entry - exact) <= 0.5 and abs(abs(entry - exact) - 0.5) > 1e-6, f"exp2 entry {k}")


# LOG2 AND EXP2

check(list(log2q([0, 1, 2, 3, 4096, 65535])) == [0, 0, 2048, 3246, 24576, 32767], "log2q hand values")
values = np.arange(65536)
check(np.array_equal(log2q(values), [scalar_log2(int(v)) for v in values]), "log2q against scalar")
check(np.all(np.diff(log2q(values)) >= 0), "log2q monotonic")
error = log2q(values[1:]) / 2048 - np.log2(values[1:])
print(f"log2q error {np.abs(error).max() * 2048:.3f} lsb")
check(np.abs(error).max() < 1 / 2048, "log2q within one lsb")

gains = np.arange(-32768, 32768)
mantissa, n = exp2_parts(gains)
check(n.min() == -16 and n.max() == 15 and mantissa.min() == 32768 and mantissa.max() <= 65536, "exp2 ranges")
check(np.abs(mantissa / 32768 * 2.0 ** n / 2.0 ** (gains / 2048) - 1).max() < 5e-5, "exp2 accuracy")
check(int(exp2_gain(16, 0)) == 1 and int(exp2_gain(24, 0)) == 2 and int(exp2_gain(8, 0)) == 1, "exp2 unity rounding")
check(int(exp2_gain(65535, 32767)) == 4095 and int(exp2_gain(0, 32767)) == 0, "exp2 saturation")
# n = -1, f = 1: M = 32768 + ((357 + 16) >> 5) = 32779, out = (65535 * 32779 + 2^19) >> 20 = 2049
check(int(exp2_gain(65535, -32768)) == 0 and int(exp2_gain(65535, -2047)) == 2049, "exp2 low end")
rng = random.Random(7)
for _ in range(2000):
    center, gain = rng.randrange(65536), rng.randrange(-32768, 32768)
    if int(exp2_gain(center, gain)) != scalar_exp2_gain(center, gain):
        check(False, f"exp2_gain {center} {gain}")
        break


# CONFIGURATION LINE

beats = config_line_beats(Config())
check(beats[0] == CONFIG_KEY and beats[1] == 1920 and len(beats) == 12, "config line layout")
total = sum(Config().values()) & 0xFFFF
check(beats[11] == (((~total) & 0xFFFF) << 16 | total), "config check word")
check(not Config(frame_width=1984).valid() and not Config(frame_height=200).valid(), "config size range")
check(not Config(bayer_phase=4).valid() and Config(gain_low=32767, haze_weight=255).valid(), "config value range")


# HAND-COMPUTED PIXELS

# uniform 4096, neutral: Lc = Lf = 24576, R = 0, g = 30720 - 24576 = 6144, n = 3, M = 32768
config = Config(frame_width=256, frame_height=256)
flat = np.full((256, 256), 4096, dtype=np.uint16)
check(np.all(restore_frame(flat, config, None) == 2048), "uniform neutral frame")

# uniform 256 after uniform 1024: Lc = Lf = 16384, M64 = M256 = 20480, R = (-85 * 4096 + 64) >> 7 = -2720,
# g = -2720 + 30720 - 16384 = 11616 below the limit (12288 * 253) >> 8 = 12144, n = 5, f = 1376,
# M = EXP2_TABLE[43] = 52204, out = (256 * 52204 + 2^13) >> 14 = 816
dim = np.full((256, 256), 1024, dtype=np.uint16)
dark = np.full((256, 256), 256, dtype=np.uint16)
stats = frame_stats(dim, config)
check(np.all(stats.tile_mean == 20480) and np.all(stats.cell_mean == 20480), "uniform statistics means")
check(np.all(stats.tile_dark == 1024) and np.all(stats.tile_trans(192) == 253), "uniform transmission")
check(EXP2_TABLE[43] == 52204, "exp2 entry 43")
check(np.all(restore_frame(dark, config, stats) == 816), "uniform frame after brighter frame")

# same with gain_high 4096: limit (4096 * 253) >> 8 = 4048, n = 1, f = 2000, i = 62, t = 16,
# M = 64132 + ((64830 - 64132) * 16 + 16 >> 5) = 64481, out = (256 * 64481 + 2^17) >> 18 = 63
check(EXP2_TABLE[62:64] == [64132, 64830], "exp2 entries 62 and 63")
limited = Config(frame_width=256, frame_height=256, gain_high=4096)
check(np.all(restore_frame(dark, limited, stats) == 63), "gain limit by transmission")

# bright pixels saturate: flat 4096 after 1024 gives g = 8864, 4096 * 2^(8864 / 2048) / 16 above 4095
check(np.all(restore_frame(flat, config, stats) == 4095), "output saturation")


# AGAINST THE SCALAR REFERENCE

for kind, seed, width, height, phase in ((0, 3, 384, 256, 1), (1, 0, 256, 384, 2), (0, 11, 640, 384, 3)):
    config = Config(frame_width=width, frame_height=height, bayer_phase=phase, weight_fine=90,
                    weight_tile=200, weight_cell=17, target_level=26000, gain_high=9000, gain_low=7000,
                    haze_weight=255)
    # The scene has a zero in every tile, so a floor per tile is added to give the transmission a range.
    floor = ((np.arange(height)[:, None] >> 6) * 7 + (np.arange(width)[None, :] >> 6) * 13) % 16 * 4096
    previous = np.maximum(pattern(0, seed + 1, height, width), floor).astype(np.uint16)
    current = pattern(kind, seed, height, width)
    stats = frame_stats(previous, config)
    reference = scalar_stats(previous, config)
    check(np.ptp(stats.tile_trans(config.haze_weight)) > 200, f"transmission range {width}x{height}")
    check(np.array_equal(stats.tile_mean, reference[0]), f"tile_mean {width}x{height}")
    check(np.array_equal(stats.tile_dark, reference[1]), f"tile_dark {width}x{height}")
    check(np.array_equal(stats.cell_mean, reference[2]), f"cell_mean {width}x{height}")

    outputs = {None: restore_frame(current, config, None), 1: restore_frame(current, config, stats)}
    points = [(y, x) for y in (0, 1, 2, 3, 31, 32, 33, 127, height - 4, height - 3, height - 2, height - 1)
              for x in (0, 1, 2, 3, 95, 96, 160, 255, width - 4, width - 3, width - 2, width - 1)]
    points += [(rng.randrange(height), rng.randrange(width)) for _ in range(200)]
    for key, previous_terms in ((None, None), (1, reference)):
        mismatches = [(y, x) for y, x in points
                      if outputs[key][y, x] != scalar_pixel(current, config, previous_terms, y, x)]
        check(not mismatches, f"pixels {width}x{height} kind {kind} statistics {key}: {mismatches[:4]}")


# PROPERTIES

grid = np.arange(20, dtype=np.int64).reshape(4, 5) * 1000 + 7
surface = interpolate(grid, 64, 256, 320)
check(np.array_equal(surface[32::64, 32::64], grid), "interpolation at grid points")
check(surface[0, 0] == grid[0, 0] and surface[-1, -1] == grid[-1, -1], "interpolation held at edges")
check(np.all(interpolate(np.full((3, 2), 999), 256, 640, 384) == 999), "interpolation of a constant")

frame = pattern(0, 5, 256, 384)
config = Config(frame_width=384, frame_height=256)
luma, fine = fine_scale(frame)
check(luma.max() <= 65535 and fine.max() <= 65535 and fine.min() >= 0, "fine scale range")
check(np.array_equal(restore_frame(frame[:, ::-1], config)[:, ::-1], restore_frame(frame, config)),
      "neutral frame symmetric left to right")
check(np.array_equal(restore_frame(frame[::-1], config)[::-1], restore_frame(frame, config)),
      "neutral frame symmetric top to bottom")

phase_stats = [frame_stats(frame, Config(frame_width=384, frame_height=256, bayer_phase=phase)) for phase in range(4)]
check(all(np.array_equal(s.tile_mean, phase_stats[0].tile_mean) for s in phase_stats), "phase leaves means")
shifted = frame_stats(frame[:, ::-1], Config(frame_width=384, frame_height=256, bayer_phase=1))
check(np.array_equal(shifted.tile_dark[:, ::-1], phase_stats[0].tile_dark), "phase follows a flipped frame")

coordinates = pattern(1, 0, 256, 1920)
check(coordinates[5, 1000] == (5 << 10 | 1000) and coordinates[70, 1030] == (6 << 10 | 6), "coordinate pattern")
scene = pattern(0, 9, 1280, 1920)
check(scene.dtype == np.uint16 and (scene == 65535).any() and (scene == 0).any(), "scene has extremes")

row = [0, 4095, 17]
signature = 0x811C9DC5
for value in row:
    signature = ((signature ^ value) * 0x01000193) % 2 ** 32
check(row_signature(row) == signature and row_signature([]) == 0x811C9DC5, "row signature")
check(frame_signatures(np.array([row, row[::-1]]))[0] == signature, "frame signatures")


# FRAME SEQUENCE

small = Config(frame_width=256, frame_height=256)
frames = [pattern(0, seed, 256, 256) for seed in range(4)]
engine = Engine()
check(engine.config_line(config_line_beats(small)), "config line committed")
output = engine.frame(frames[0])
check(engine.used_neutral and np.array_equal(output, restore_frame(frames[0], small, None)), "first frame neutral")
output = engine.frame(frames[1])
expected = restore_frame(frames[1], small, frame_stats(frames[0], small))
check(not engine.used_neutral and np.array_equal(output, expected), "second frame reads the first")

tuned = Config(frame_width=256, frame_height=256, haze_weight=0, weight_cell=0, bayer_phase=3)
check(engine.config_line(config_line_beats(tuned)), "second config line committed")
output = engine.frame(frames[2])
check(np.array_equal(output, restore_frame(frames[2], tuned, frame_stats(frames[1], small))),
      "configuration applied at start of frame, earlier phase kept for statistics")

bad_lines = {
    "short line": config_line_beats(small)[:11],
    "long line": config_line_beats(small) + [0],
    "wrong key": [CONFIG_KEY ^ 1] + config_line_beats(small)[1:],
    "upper half": config_line_beats_raw([1920 | 1 << 16] + small.values()[1:]),
    "check word": config_line_beats(small)[:11] + [0],
    "range": config_line_beats_raw([256, 256, 4] + small.values()[3:]),
}
for label, line in bad_lines.items():
    check(not engine.config_line(line), f"rejected {label}")
check(engine.pending == tuned, "pending set kept after rejected lines")

output = engine.frame(frames[3][:100], complete=False)
check(output.shape == (97, 256), "aborted frame returns the rows that left")
check(not engine.used_neutral, "aborted frame still read valid statistics")
engine.frame(frames[0])
check(engine.used_neutral, "frame after an aborted frame is neutral")
engine.frame(frames[1], flush_done=False)
engine.frame(frames[2])
check(engine.used_neutral, "frame after an early start of frame is neutral")
engine.frame(frames[3])
engine.bist()
engine.frame(frames[0])
check(engine.used_neutral, "frame after BIST is neutral")

check(engine.config_line(config_line_beats(Config(frame_width=384, frame_height=256))), "size change committed")
engine.frame(pattern(0, 1, 256, 384))
check(engine.used_neutral, "size change is neutral")
engine.frame(pattern(0, 2, 256, 384))
check(not engine.used_neutral, "same size again reads statistics")
engine.frame(None)
engine.frame(pattern(0, 3, 256, 384))
check(engine.used_neutral, "start of frame without lines leaves no statistics")
engine.reset()
check(engine.active == Config() and engine.pending == Config(), "reset restores configuration")


# FULL FRAME RUN TIME

full = Config()
first = pattern(0, 1, 1280, 1920)
second = pattern(0, 2, 1280, 1920)
start = time.perf_counter()
stats = frame_stats(first, full)
output = restore_frame(second, full, stats)
elapsed = time.perf_counter() - start
print(f"1920x1280 statistics and restoration {elapsed:.2f} s, mean output {output.mean():.1f}")
check(output.max() <= 4095, "output is 12 bits")

if failures:
    print(f"MODEL FAIL {len(failures)}")
    sys.exit(1)
print("MODEL PASS")
