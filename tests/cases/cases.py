"""Case definitions for the sequence generator; rectangles scale with the frame size."""

import itertools

import numpy as np

DEFAULT_FRAMES = {
    "static": 10,
    "subpixel": 65,
    "drift": 20,
    "fast": 20,
    "zoom_in": 16,
    "zoom_out": 16,
    "occlusion": 20,
    "untextured": 20,
    "mixed": 20,
}

# Seeds of the two sets never overlap. Thresholds may only be tuned on the tuning set.
MEASUREMENT_SEEDS = (101, 102, 103)
TUNING_SEEDS = (901, 902, 903)


def still(frames):
    return [{"dx": 0.0, "dy": 0.0} for _ in range(frames - 1)]


def case_static(rng, width, height, frames):
    return {"motion": still(frames)}


def case_subpixel(rng, width, height, frames):
    # every eighth-pixel offset pair once, in a shuffled order, on small integer steps
    offsets = list(itertools.product(range(8), range(8)))
    order = rng.permutation(len(offsets))
    motion = []
    for n in range(frames - 1):
        fx, fy = offsets[order[n % len(offsets)]]
        motion.append({"dx": int(rng.integers(-2, 3)) + fx / 8.0,
                       "dy": int(rng.integers(-1, 2)) + fy / 8.0})
    return {"motion": motion}


def case_drift(rng, width, height, frames):
    vx, vy = rng.uniform(-6, 6), rng.uniform(-4, 4)
    motion = []
    for _ in range(frames - 1):
        vx += rng.uniform(-0.5, 0.5)
        vy += rng.uniform(-0.5, 0.5)
        motion.append({"dx": vx, "dy": vy})
    return {"motion": motion}


def case_fast(rng, width, height, frames):
    # steady fast motion near the reach, reversing at no more than 6 rows a frame
    peak_x = rng.uniform(28, 36) * rng.choice((-1, 1))
    peak_y = rng.uniform(11, 14) * rng.choice((-1, 1))
    motion = []
    phase = rng.uniform(0, 2 * np.pi)
    for n in range(frames - 1):
        wave = np.cos(phase + 2 * np.pi * n / 24.0)
        motion.append({"dx": peak_x * wave, "dy": peak_y * wave})
    return {"motion": motion}


def case_zoom_in(rng, width, height, frames):
    rate = rng.uniform(1.005, 1.02)
    drift = rng.uniform(-1.5, 1.5, size=2)
    return {"motion": [{"zoom": rate, "dx": drift[0], "dy": drift[1]} for _ in range(frames - 1)]}


def case_zoom_out(rng, width, height, frames):
    rate = 1.0 / rng.uniform(1.005, 1.02)
    drift = rng.uniform(-1.5, 1.5, size=2)
    return {"motion": [{"zoom": rate, "dx": drift[0], "dy": drift[1]} for _ in range(frames - 1)]}


def occluders(rng, width, height, frames):
    textured_w, textured_h = 0.22 * width, 0.45 * height
    flat_w, flat_h = 0.18 * width, 0.55 * height
    # keep the occluders' own motion within the horizontal reach
    span = 0.55 * width / max(frames - 4, 12)
    return [
        {"rect": [-textured_w, 0.15 * height, 0.0, 0.15 * height + textured_h],
         "velocity": [span * rng.uniform(0.7, 0.8), rng.uniform(-0.6, 0.6)], "flat": False, "start": 1},
        {"rect": [width, 0.35 * height, width + flat_w, 0.35 * height + flat_h],
         "velocity": [-span * rng.uniform(0.7, 0.8), rng.uniform(-0.6, 0.6)], "flat": True,
         "level": float(rng.uniform(60, 200)), "start": 2},
    ]


def case_occlusion(rng, width, height, frames):
    vx, vy = rng.uniform(-3, 3), rng.uniform(-2, 2)
    return {"motion": [{"dx": vx, "dy": vy} for _ in range(frames - 1)],
            "occluders": occluders(rng, width, height, frames)}


def flat_areas(rng, width, height):
    areas = []
    for fx, fy in ((0.12, 0.2), (0.55, 0.55), (0.75, 0.1)):
        x0, y0 = fx * width + rng.uniform(-20, 20), fy * height
        areas.append({"rect": [x0, y0, x0 + 0.14 * width, y0 + 0.3 * height],
                      "level": float(rng.uniform(50, 210))})
    return areas


def case_untextured(rng, width, height, frames):
    # Flat areas fixed to the scene, a bright flat patch fixed to the image (glare) that
    # the scene slides under, and two flat patches that appear over texture mid-sequence.
    vx, vy = rng.uniform(3, 6) * rng.choice((-1, 1)), rng.uniform(-2, 2)
    glare = {"rect": [0.4 * width, 0.25 * height, 0.52 * width, 0.75 * height],
             "velocity": [0.0, 0.0], "flat": True, "level": 235.0}
    sudden = []
    for number, (fx, fy) in enumerate(((0.05, 0.1), (0.62, 0.45))):
        x0, y0 = fx * width + rng.uniform(0, 0.1 * width), fy * height
        sudden.append({"rect": [x0, y0, x0 + 0.15 * width, y0 + 0.4 * height], "velocity": [0.0, 0.0],
                       "flat": True, "level": float(rng.uniform(30, 230)),
                       "appear": (number + 1) * frames // 3})
    return {"motion": [{"dx": vx, "dy": vy} for _ in range(frames - 1)],
            "flat": flat_areas(rng, width, height), "occluders": [glare] + sudden}


def case_mixed(rng, width, height, frames):
    rate = rng.uniform(0.99, 1.01)
    vx, vy = rng.uniform(-4, 4), rng.uniform(-3, 3)
    return {"motion": [{"zoom": rate, "dx": vx + rng.uniform(-0.5, 0.5), "dy": vy + rng.uniform(-0.5, 0.5)}
                       for _ in range(frames - 1)],
            "flat": flat_areas(rng, width, height)[:2],
            "occluders": occluders(rng, width, height, frames)}


CASES = {
    "static": case_static,
    "subpixel": case_subpixel,
    "drift": case_drift,
    "fast": case_fast,
    "zoom_in": case_zoom_in,
    "zoom_out": case_zoom_out,
    "occlusion": case_occlusion,
    "untextured": case_untextured,
    "mixed": case_mixed,
}


def make(name, seed, width=1280, height=720, frames=None):
    frames = frames or DEFAULT_FRAMES[name]
    rng = np.random.default_rng([seed, 7])
    spec = CASES[name](rng, width, height, frames)
    spec.update({"name": name, "frames": frames})
    spec.setdefault("gain", 0.6)
    return spec
