#!/usr/bin/env python3
# DMS test case generator

import random
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import dms_model  # noqa: E402

CASES_DIR = REPOSITORY / "tests" / "cases"
NOISE_SIGMA = 12
FULL = 4095

SEGMENT_KINDS = [
    "gradient",
    "vertical_edge",
    "horizontal_edge",
    "diagonal_edge",
    "column_stripes",
    "row_stripes",
    "checker",
    "saturated",
    "black",
    "texture",
]


# Parameter sets

def set_a(width, height):
    params = dms_model.reset_params()
    params["WIDTH"] = width
    params["HEIGHT"] = height
    return params


def set_b(width, height):
    params = set_a(width, height)
    params["CFA"] = 1
    params["GREEN_THRESHOLD"] = 200

    # BT.601 at full range, 512 for a gain of 1
    coef = [153, 301, 58, -86, -170, 256, 256, -214, -42]
    for k, value in enumerate(coef):
        params[f"CSC_COEF{k}"] = value

    params["LUMA_SHIFT"] = 1
    params["LUMA_WEIGHT"] = [255, 240, 212, 178, 140, 104, 72, 48, 30, 18, 10, 6, 4, 2, 1, 1]
    params["CHROMA_EDGE_THRESHOLD"] = 32
    params["CHROMA_EDGE_SHIFT"] = 1
    return params


def set_c(width, height):
    params = set_a(width, height)
    params["CFA"] = 3
    params["GREEN_THRESHOLD"] = 16383
    params["CSC_OFFSET0"] = -40
    params["CSC_OFFSET1"] = 900
    params["CSC_OFFSET2"] = 120
    params["LUMA_SHIFT"] = 0

    # Weight 0 is zero so that flat areas take the S = 0 path of the luma filter.
    params["LUMA_WEIGHT"] = [0, 255, 180, 120, 70, 36, 16, 6, 2, 1, 0, 0, 0, 0, 0, 0]

    params["CHROMA_ENABLE"] = 0
    params["CHROMA_EDGE_THRESHOLD"] = 1023
    return params


# Scene painting

def random_color(rng, low=0, high=FULL):
    return tuple(rng.randint(low, high) for _ in range(3))


def contrasting_pair(rng):
    dark = random_color(rng, 0, 900)
    bright = random_color(rng, 2400, FULL)
    return (dark, bright) if rng.random() < 0.5 else (bright, dark)


def paint_segment(scene, exact, kind, left, right, rng):
    height = len(scene)
    width = right - left

    def put(r, c, color, is_exact=False):
        scene[r][c] = color
        exact[r][c] = is_exact

    if kind == "gradient":
        start = random_color(rng)
        end = random_color(rng)
        tilt = [rng.randint(-60, 60) for _ in range(3)]
        for r in range(height):
            for c in range(left, right):
                t = (c - left) / max(1, width - 1)
                put(r, c, tuple(min(FULL, max(0, round(start[k] + (end[k] - start[k]) * t + tilt[k] * r)))
                                for k in range(3)))

    elif kind == "vertical_edge":
        first, second = contrasting_pair(rng)
        split = left + rng.randint(2, width - 2)
        for r in range(height):
            for c in range(left, right):
                put(r, c, first if c < split else second)

    elif kind == "horizontal_edge":
        first, second = contrasting_pair(rng)
        split = rng.randint(2, height - 2)
        for r in range(height):
            for c in range(left, right):
                put(r, c, first if r < split else second)

    elif kind == "diagonal_edge":
        first, second = contrasting_pair(rng)
        slope = rng.choice([1, -1, 2, -2, 0.5, -0.5])
        pivot = width / 2 - slope * height / 2
        for r in range(height):
            for c in range(left, right):
                put(r, c, first if c - left < pivot + slope * r else second)

    elif kind == "column_stripes":
        first, second = contrasting_pair(rng)
        period = rng.choice([2, 2, 3, 4])
        for r in range(height):
            for c in range(left, right):
                put(r, c, first if (c - left) % period < period // 2 + period % 2 else second)

    elif kind == "row_stripes":
        first, second = contrasting_pair(rng)
        period = rng.choice([2, 2, 3])
        for r in range(height):
            for c in range(left, right):
                put(r, c, first if r % period == 0 else second)

    elif kind == "checker":
        first, second = contrasting_pair(rng)
        size = rng.choice([1, 1, 2])
        for r in range(height):
            for c in range(left, right):
                put(r, c, first if (r // size + (c - left) // size) % 2 == 0 else second)

    elif kind in ("saturated", "black"):
        background = random_color(rng, 300, 3800)
        if kind == "black":
            patch = (0, 0, 0)
        else:
            patch = rng.choice([(FULL, FULL, FULL), (FULL, FULL, FULL), (FULL, 0, 0), (0, 0, FULL), (FULL, FULL, 0)])
        top = rng.randint(0, max(0, height // 2 - 2))
        bottom = rng.randint(height // 2 + 2, height)
        inner_left = left + rng.randint(1, max(1, width // 4))
        inner_right = right - rng.randint(1, max(1, width // 4))
        for r in range(height):
            for c in range(left, right):
                if top <= r < bottom and inner_left <= c < inner_right:
                    put(r, c, patch, True)
                else:
                    put(r, c, background)

    elif kind == "texture":
        base = random_color(rng, 600, 3400)
        spread = rng.choice([150, 400, 900])
        for r in range(height):
            for c in range(left, right):
                put(r, c, tuple(min(FULL, max(0, base[k] + rng.randint(-spread, spread))) for k in range(3)))

    else:
        raise ValueError(kind)


def segment_scene(width, height, rng, kinds=None):
    scene = [[(0, 0, 0)] * width for _ in range(height)]
    exact = [[False] * width for _ in range(height)]

    # split the width into segments
    if kinds is None:
        bounds = [0]
        while bounds[-1] < width:
            bound = bounds[-1] + rng.randint(20, 72)
            bounds.append(width if width - bound < 20 else bound)
        kinds = []
        order = []
        while len(kinds) < len(bounds) - 1:
            if not order:
                order = SEGMENT_KINDS[:]
                rng.shuffle(order)
            kinds.append(order.pop())
    else:
        step = width / len(kinds)
        bounds = [round(n * step) for n in range(len(kinds) + 1)]

    for kind, left, right in zip(kinds, bounds, bounds[1:]):
        paint_segment(scene, exact, kind, left, right, rng)
    return scene, exact


def edges_scene(width, height, rng):
    scene = [[(0, 0, 0)] * width for _ in range(height)]
    exact = [[False] * width for _ in range(height)]
    dark = (300, 420, 380)
    light = (3300, 3500, 3200)
    white = (FULL, FULL, FULL)
    black = (0, 0, 0)

    for r in range(height):
        for c in range(width):
            color = None
            is_exact = False

            # horizontal edge
            if c < 24:
                color = dark if r < height // 2 else light

            # vertical edges, one into saturation
            elif c < 48:
                if c < 32:
                    color = light
                elif c < 40:
                    color = dark
                else:
                    color, is_exact = white, True

            # diagonal edges at 45 and 63 degrees
            elif c < 64:
                color = light if c - 48 > r else dark
            elif c < 80:
                color = dark if 2 * (c - 64) > r + 8 else light

            # saturated over black, and a saturated red patch
            else:
                if r < height // 2:
                    color = white
                elif c < 88:
                    color = black
                else:
                    color = (FULL, 0, 0)
                is_exact = True

            scene[r][c] = color
            exact[r][c] = is_exact
    return scene, exact


def bayer_sample(scene, exact, cfa, rng):
    raw = []
    for r, (colors, flags) in enumerate(zip(scene, exact)):
        row = []
        for c, (color, is_exact) in enumerate(zip(colors, flags)):
            site = dms_model.bayer_site(r, c, cfa)
            channel = 0 if site == dms_model.RED else 2 if site == dms_model.BLUE else 1
            value = color[channel]
            if not is_exact:
                value = min(FULL, max(0, value + round(rng.gauss(0, NOISE_SIGMA))))
            row.append(value)
        raw.append(row)
    return raw


def make_raw(width, height, cfa, seed, kinds=None, painter=None):
    rng = random.Random(seed)
    if painter is None:
        scene, exact = segment_scene(width, height, rng, kinds)
    else:
        scene, exact = painter(width, height, rng)
    return bayer_sample(scene, exact, cfa, rng)


# Case list

SMALL_KINDS = ["gradient", "column_stripes", "saturated", "diagonal_edge", "black"]
SMALL_KINDS_2 = ["horizontal_edge", "checker", "vertical_edge", "row_stripes", "texture", "saturated"]
WORD_END_KINDS = ["texture", "checker", "column_stripes"]


def case_list():
    s64 = make_raw(64, 12, 0, 13, SMALL_KINDS)
    return [
        ("wl_a", make_raw(1280, 8, 0, 11), set_a(1280, 8)),
        ("wl_b", make_raw(1280, 8, 1, 12), set_b(1280, 8)),
        ("s64_a", s64, set_a(64, 12)),
        ("s64_b", s64, set_b(64, 12)),
        ("s67_c", make_raw(67, 9, 3, 14, SMALL_KINDS_2), set_c(67, 9)),
        ("s64_h8", make_raw(64, 8, 2, 15, SMALL_KINDS_2), dict(set_a(64, 8), CFA=2)),
        ("edges", make_raw(96, 16, 0, 16, painter=edges_scene), set_a(96, 16)),
        ("s1280_c", make_raw(1280, 8, 3, 17), set_c(1280, 8)),

        # widths 65 to 70 with 67 above give every remainder of the 5- and 6-pixel words
        ("w65_a", make_raw(65, 12, 0, 18, WORD_END_KINDS), set_a(65, 12)),
        ("w66_b", make_raw(66, 10, 1, 19, SMALL_KINDS), set_b(66, 10)),
        ("w68_c", make_raw(68, 14, 3, 20, WORD_END_KINDS), set_c(68, 14)),
        ("w69_a", make_raw(69, 11, 2, 21, SMALL_KINDS_2), dict(set_a(69, 11), CFA=2)),
        ("w70_b", make_raw(70, 16, 1, 22, WORD_END_KINDS), set_b(70, 16)),

        # Widths of 3 and 4 modulo 5 make the lagging raw read wait a beat near its line end, at the
        # last words of the line. These two move those addresses from 10 to 13 up to 128 to 131 and
        # 253 to 255, so that every address bit of the waiting read takes both values.
        ("w658_b", make_raw(658, 12, 1, 23), set_b(658, 12)),
        ("w1279_c", make_raw(1279, 8, 3, 24), set_c(1279, 8)),
    ]


# Case files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(name, raw, params):
    width = params["WIDTH"]
    height = params["HEIGHT"]
    writes = dms_model.register_writes(params)
    write_lines(CASES_DIR / f"{name}.regs.hex",
                [f"{len(writes):08x}"] + [f"{word:08x}" for pair in writes for word in pair])
    write_lines(CASES_DIR / f"{name}.raw.hex",
                [f"{width:08x}", f"{height:08x}"] + [f"{pixel:03x}" for row in raw for pixel in row])

    # check the written registers against the set they came from
    read_back = dms_model.params_from_writes(dms_model.read_regs(CASES_DIR / f"{name}.regs.hex"))
    if read_back != dict(params, LUMA_TAPS=25):
        raise RuntimeError(f"{name}: register file does not reproduce its parameter set")

    planes = dms_model.ycbcr(raw, params)
    for taps, suffix in ((25, "out"), (13, "out13"), (21, "out21")):
        words = dms_model.output_words(*planes, dict(params, LUMA_TAPS=taps))
        write_lines(CASES_DIR / f"{name}.{suffix}.hex", [f"{word:08x}" for word in words])


def main():
    start = time.monotonic()
    CASES_DIR.mkdir(parents=True, exist_ok=True)
    cases = case_list()
    print(f"painted {len(cases)} images in {time.monotonic() - start:.1f} s", flush=True)

    for name, raw, params in cases:
        case_start = time.monotonic()
        write_case(name, raw, params)
        print(f"{name}: {params['WIDTH']} x {params['HEIGHT']}, CFA {params['CFA']}, "
              f"{time.monotonic() - case_start:.1f} s", flush=True)

    total = sum(path.stat().st_size for path in CASES_DIR.glob("*.hex"))
    print(f"wrote {len(cases)} cases, {total / 1e6:.2f} MB, in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
