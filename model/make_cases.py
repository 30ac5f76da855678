#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from synthetic frames and the reference model."""

import math
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tld_model as tld  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Lamp colors in white-balanced units
RED_LAMP = (1.0, 0.07, 0.04)
AMBER_LAMP = (1.0, 0.55, 0.05)
WHITE_LAMP = (1.0, 0.92, 0.85)

SENSOR_GAINS = [410, 256, 256, 330]
DARK_LEVEL = 48
NOISE = 3.0

# Backlog of the sweep: the previous frame's sweep (3,840 cycles) holds the map while
# the next frame streams, so candidates completed before this pixel may wait at the map.
SWEEP_WINDOW = 5120


# Engine settings

def gaussian_kernel(sigma, taps=7):
    """Four 10-bit coefficients of a Gaussian whose taps sum to about 1,024."""
    radius = taps // 2
    weights = [math.exp(-0.5 * (j / sigma) ** 2) for j in range(radius + 1)]
    total = weights[0] + 2 * sum(weights[1:])
    kernel = [min(1023, round(1024 * w / total)) for w in weights]
    return kernel + [0] * (4 - len(kernel))


def pixel_weight(center, pixel, sigma):
    """Share of a Gaussian spot at center that falls on the pixel [pixel - 0.5, pixel + 0.5]."""
    scale = 1.0 / (sigma * math.sqrt(2.0))
    return 0.5 * (math.erf((pixel + 0.5 - center) * scale) - math.erf((pixel - 0.5 - center) * scale))


def bias_table(sigma=0.75):
    """Bias gains that bring a white spot's 3x3 color sums to equal values, by phase and offset side."""
    table = []
    for phase in range(4):
        for entry in range(4):
            shift_x = 0.25 if entry & 2 else -0.05
            shift_y = 0.25 if entry & 1 else -0.05
            sums = [0.0, 0.0, 0.0]
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    cell = tld.bayer_phase((phase & 1) + dx, (phase >> 1) + dy)
                    channel = 0 if cell == 0 else 2 if cell == 3 else 1
                    sums[channel] += pixel_weight(shift_x, dx, sigma) * pixel_weight(shift_y, dy, sigma)
            reference = min(sums) * 250
            table.append(tuple(max(1, min(255, round(reference / s))) for s in sums))
    return table


@dataclass
class EngineSetting:
    sigma: float = 0.0
    ratio: float = 1.6
    threshold: int = 0x7FFF
    t_red: int = 6
    t_amber: int = 14
    t_wlo: int = 8
    t_whi: int = 28
    t_bmax: int = 8

    def words(self, taps=7):
        if self.sigma:
            kernel_a = gaussian_kernel(self.sigma, taps)
            kernel_b = gaussian_kernel(self.sigma * self.ratio, taps)
        else:
            kernel_a = gaussian_kernel(0.6, taps)
            kernel_b = gaussian_kernel(1.0, taps)
        words = {}
        for tap in range(4):
            words[tap] = kernel_a[tap]
            words[4 + tap] = kernel_b[tap]
        words[8] = self.threshold
        words[9] = self.t_red | (self.t_amber << 8) | (self.t_wlo << 16) | (self.t_whi << 24)
        words[10] = self.t_bmax
        for entry, (gain_r, gain_g, gain_b) in enumerate(bias_table()):
            words[16 + entry] = gain_r | (gain_g << 8) | (gain_b << 16)
        return words


OFF = EngineSetting()


@dataclass
class MapSetting:
    confirm_score: int = 600
    confirm_frames: int = 3
    prune_score: int = 40
    max_age: int = 3
    decay: int = 1


def register_writes(width, height, engines, map_setting, band_top=0, taps=7):
    writes = [
        (tld.REG_FRAME_SIZE, width | (height << 16)),
        (tld.REG_BAND_TOP, band_top),
        (tld.REG_WB_GAIN_A, SENSOR_GAINS[0] | (SENSOR_GAINS[1] << 16)),
        (tld.REG_WB_GAIN_B, SENSOR_GAINS[2] | (SENSOR_GAINS[3] << 16)),
        (tld.REG_MAP_CONFIRM, map_setting.confirm_score | (map_setting.confirm_frames << 16)),
        (tld.REG_MAP_PRUNE, map_setting.prune_score | (map_setting.max_age << 16)
         | (map_setting.decay << 24)),
    ]
    for engine, setting in enumerate(engines):
        base = tld.ENGINE_WINDOW + tld.ENGINE_STRIDE * engine
        for address, data in sorted(setting.words(taps).items()):
            writes.append((base + 4 * address, data))
    writes.append((tld.REG_CTRL, 1))
    return writes


# Scenes

@dataclass
class Lamp:
    x: float
    y: float
    flux: float
    color: tuple
    sigma: float = 0.6


def render(width, height, lamps, rng, noise=NOISE):
    """Raw 12-bit Bayer frame of lamps on a noisy dark background."""
    image = DARK_LEVEL + rng.normal(0.0, noise, (height, width))
    for lamp in lamps:
        reach = int(math.ceil(4 * lamp.sigma)) + 1
        for py in range(int(lamp.y) - reach, int(lamp.y) + reach + 1):
            if py < 0 or py >= height:
                continue
            weight_y = pixel_weight(lamp.y, py, lamp.sigma)
            for px in range(int(lamp.x) - reach, int(lamp.x) + reach + 1):
                if px < 0 or px >= width:
                    continue
                phase = tld.bayer_phase(px, py)
                channel = 0 if phase == 0 else 2 if phase == 3 else 1
                balanced = lamp.flux * weight_y * pixel_weight(lamp.x, px, lamp.sigma) * lamp.color[channel]
                image[py, px] += balanced * 256.0 / SENSOR_GAINS[phase]
    return np.clip(np.rint(image), 0, 4095).astype(np.int64)


def pack_beat(pixels, high_bits=None):
    data = 0
    for lane, pixel in enumerate(pixels):
        junk = high_bits[lane] if high_bits is not None else 0
        data |= ((junk << 12) | int(pixel)) << (16 * lane)
    return data


def frame_beats(raw, rng=None):
    """Beats of one well-formed frame. With rng, bits 15:12 of every lane carry noise."""
    beats = []
    height, width = raw.shape
    for y in range(height):
        for x in range(0, width, 4):
            junk = rng.integers(0, 16, 4) if rng is not None else None
            beats.append((int(x == 0 and y == 0), int(x == width - 4), pack_beat(raw[y, x:x + 4], junk)))
    return beats


# Case output

@dataclass
class Case:
    name: str
    summary: str
    width: int
    height: int
    writes: list
    beats: list
    exact: bool = True
    taps: int = 7


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(case, results):
    folder = CASES / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    lamp_beats = [(last << 128) | data for result in results for last, data in result.lamps]
    snapshots = [word for result in results for word in result.snapshot]
    engine_items = []
    for result in results:
        for engine, candidates in enumerate(result.engine_candidates):
            for candidate in candidates:
                engine_items.append((engine << 51) | candidate.data())
            engine_items.append((engine << 51) | tld.marker_data(0))

    write_hex(folder / "counts.hex", [len(case.writes), len(case.beats), len(lamp_beats),
                                      len(results), len(results)], 8)
    write_hex(folder / "regs.hex", [(address << 32) | data for address, data in case.writes], 11)
    write_hex(folder / "raw.hex", [(tuser << 65) | (tlast << 64) | data for tuser, tlast, data in case.beats], 17)
    write_hex(folder / "lamps.hex", lamp_beats, 33)
    write_hex(folder / "snapshots.hex", snapshots, 8)
    write_hex(folder / "engines.hex", engine_items, 14)

    lamps = len(lamp_beats) - len(results)
    exactness = ("The expected lamp beats and snapshots are exact."
                 if case.exact else
                 "Only the counts named above are exact, because the outcome depends on timing.")
    text = (f"{case.summary} Frame {case.width} x {case.height}, {len(results)} frames, "
            f"{len(case.beats)} raw beats, {lamps} lamp beats and {len(results)} summary beats. "
            f"{exactness} engines.hex lists each frame's candidates engine by engine, each engine's "
            f"list ending with its marker (drop count 0 in the model).\n")
    (folder / "case.txt").write_text(wrap(text))


def wrap(text, width=100):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines) + "\n"


def run_case(case):
    model = tld.Model(case.writes, case.taps)
    return model.run(case.beats)


def earliest_completion(results, width):
    """Earliest completing pixel of any candidate in the frames after the first."""
    earliest = None
    for result in results[1:]:
        for candidates in result.engine_candidates:
            for candidate in candidates:
                pixel = (candidate.cy + 4) * width + candidate.cx + 4
                earliest = pixel if earliest is None else min(earliest, pixel)
    return earliest


def largest_frame_list(results):
    return max(len(candidates) for result in results for candidates in result.engine_candidates)


def report(case, results):
    lamps = sum(len(result.lamps) - 1 for result in results)
    candidates = sum(result.snapshot[1] for result in results)
    duplicates = sum(result.snapshot[2] for result in results)
    pixels = case.width * case.height * len(results)
    print(f"{case.name:12s} {case.width}x{case.height} frames {len(results):3d} beats {len(case.beats):6d} "
          f"pixels {pixels:7d} candidates {candidates:4d} duplicates {duplicates:4d} lamps {lamps:4d}")


# Cases

def workload():
    rng = np.random.default_rng(101)
    width, height, frames = 256, 64, 8
    engines = [EngineSetting(sigma=0.5, threshold=60), EngineSetting(sigma=0.8, threshold=50),
               EngineSetting(sigma=1.2, threshold=40), EngineSetting(sigma=1.8, threshold=30)]
    writes = register_writes(width, height, engines, MapSetting(confirm_score=500, decay=2),
                             band_top=8)

    # a scene of cars: lamp pairs, one turn indicator and a street light
    lamps = [
        Lamp(30.3, 30.6, 6000, RED_LAMP, 0.6), Lamp(42.6, 30.9, 5600, RED_LAMP, 0.6),
        Lamp(100.2, 36.1, 9000, RED_LAMP, 0.8), Lamp(121.7, 36.4, 8800, RED_LAMP, 0.8),
        Lamp(160.4, 26.2, 5000, AMBER_LAMP, 0.6),
        Lamp(200.8, 44.3, 9000, WHITE_LAMP, 0.9), Lamp(228.1, 44.7, 8500, WHITE_LAMP, 0.9),
        Lamp(75.5, 52.2, 12000, AMBER_LAMP, 0.95),
    ]
    motion = [(0.35, 0.1), (0.3, 0.1), (-0.25, 0.05), (-0.25, 0.05), (0.1, -0.2),
              (0.4, 0.0), (0.4, 0.0), (-0.3, -0.1)]
    beats = []
    for frame in range(frames):
        moved = [Lamp(l.x + dx * frame, l.y + dy * frame, l.flux, l.color, l.sigma)
                 for l, (dx, dy) in zip(lamps, motion)]
        beats += frame_beats(render(width, height, moved, rng))
    return Case("workload", "Sustained workload: four engines at four scales on a scene of red, amber "
                "and white lamps moving slowly, confirmed after three frames. It gives the throughput "
                "and the activity for power. The lamp stream must not be held off for long (the "
                "candidates of every frame complete after the previous frame's sweep).",
                width, height, writes, beats)


def map_rate():
    rng = np.random.default_rng(202)
    width, height, frames = 256, 64, 3
    engines = [EngineSetting(sigma=0.45, ratio=1.6, threshold=80), OFF, OFF, OFF]
    writes = register_writes(width, height, engines, MapSetting(confirm_frames=2))

    lamps = []
    # full rate into one word: one-pixel lamps two pixels apart inside tile (2, 2)
    for x in range(36, 48, 2):
        lamps.append(Lamp(x, 40.0, 2600, WHITE_LAMP, 0.35))
    # second row in the same tile
    for x in range(36, 48, 2):
        lamps.append(Lamp(x, 44.0, 2600, WHITE_LAMP, 0.35))
    # early rows wait for the previous sweep and then drain two cycles apart into bank 2,
    # lanes 0 to 3 of word 0
    for x in (40, 104, 168, 232):
        lamps.append(Lamp(x, 6.0, 6000, RED_LAMP, 0.5))
    for x in (42, 106):
        lamps.append(Lamp(x, 8.0, 6000, RED_LAMP, 0.5))
    beats = []
    for frame in range(frames):
        beats += frame_beats(render(width, height, lamps, rng))
    return Case("map_rate", "Map update rate: rows of one-pixel lamps two pixels apart in one tile "
                "give candidates to one map word at the full bank rate, and lamps early in each frame "
                "wait for the previous sweep and then reach lanes 0 to 3 of one word of bank 2 two "
                "cycles apart (review rows R1 and R2). One engine is enabled, so the result does not "
                "depend on order.", width, height, writes, beats)


CASE_BUILDERS = [workload, map_rate]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for builder in CASE_BUILDERS:
        case = builder()
        results = run_case(case)
        report(case, results)
        write_case(case, results)


if __name__ == "__main__":
    main()
