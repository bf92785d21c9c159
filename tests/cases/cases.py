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
    "stripes": 6,
    "grid": 6,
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


# Subsystem bench cases, kept out of CASES and so out of the accuracy figures

# The specification's admission limit and MAX_TRACKS
STRIPE_LIMIT = 19
STRIPE_BUDGET = 1126

# The scene stays within this many pixels of its first position, since a step near half
# a pixel on both axes makes some of these corners fail the uniqueness check.
STRIPE_SHIFT = 0.2

# Corner rows within a cell row for keys 3c, 3c+1, 3c+2 and 3c+3 of cell row c. The
# Harris maximum lands 0.5 to 1.6 rows below the corner point, and every track must keep
# both its key and its cell, so that the cell is not seeded a second time.
CORNER_ROWS = (0.5, 6.5, 14.5, 20.5)

# Corners of one column closer than 12 rows disturb each other. A top corner must not sit
# under a third-row or bottom corner of the cell row above, a second-row one under a
# bottom one.
CORNER_CLASHES = {0: (2, 3), 1: (3,)}


def stripe_counts(width, height, keys, limit=STRIPE_LIMIT):
    """Corners per cell row for the top, second, third and bottom corner rows.

    `keys` lists the keys to fill to `limit`, or maps each key to its own track count.
    Keys 3c + 1 and 3c + 2 lie within cell row c. Key 3c takes what it can from the
    bottom of cell row c - 1 and the rest from the top of cell row c."""
    columns = width // 32
    cell_rows = height // 24
    last = height // 8 - 1
    need = dict(keys) if isinstance(keys, dict) else {k: limit for k in keys}
    counts = []
    carried = 0
    for c in range(cell_rows):
        top = max(need.get(3 * c, 0) - carried, 0) if c else 0
        middle = [need.get(3 * c + 1, 0), need.get(3 * c + 2, 0)]
        free = columns - top - sum(middle)
        if free < 0:
            raise ValueError("cell row %d cannot hold keys %d to %d" % (c, 3 * c, 3 * c + 2))
        bottom = min(need.get(3 * c + 3, 0), free) if 3 * c + 3 <= last and c + 1 < cell_rows else 0
        counts.append([top] + middle + [bottom])
        carried = bottom
    return counts


def stripe_keys(width, height, budget=STRIPE_BUDGET, limit=STRIPE_LIMIT):
    """Keys to fill, budget // limit of them. First the keys 3j - 3 and 3j - 2 of every
    cell row j, whose slack windows take the first candidate patches of that cell row,
    then the other tail keys and the rest from the bottom up, each only while the cells
    allow. At 19 a key the first group alone is 59 keys."""
    last = height // 8 - 1
    usable = range(1, last + 1)
    wanted = budget // limit
    preferred = [k for k in usable if k % 3 != 2]
    preferred += [k for k in usable if k % 3 == 2 and k >= last - 5]
    others = [k for k in reversed(usable) if k not in preferred]
    keys = []
    for k in preferred + others:
        if len(keys) == wanted:
            break
        try:
            stripe_counts(width, height, keys + [k], limit)
        except ValueError:
            continue
        keys.append(k)
    return sorted(keys)


def stripe_fill(width, height, groups, limit=STRIPE_LIMIT):
    """Track count of each key for groups [first, last, count], taken in order. Every
    key gets as many tracks, up to its count, as the cells left by the keys before it
    allow, so a group listed late can end up partly filled or empty."""
    need = {}
    for first, last, count in groups:
        for k in range(first, last + 1):
            for n in range(min(count, limit), 0, -1):
                try:
                    counts = stripe_counts(width, height, {**need, k: n}, limit)
                except ValueError:
                    continue

                # stripe_counts leaves out a key that no corner row reaches (key 0)
                placed = sum(row[slot] for c, row in enumerate(counts) for slot in range(4)
                             if 3 * c + slot == k)
                if placed == n:
                    need[k] = n
                    break
    return need


def stripe_layout(rng, width, height, keys, limit=STRIPE_LIMIT):
    """Corner points giving `limit` tracks to each key, one corner a cell."""
    columns = width // 32
    points = []
    previous = [set() for _ in CORNER_ROWS]
    for c, row_counts in enumerate(stripe_counts(width, height, keys, limit)):
        order = [int(v) for v in rng.permutation(columns)]
        taken = [set() for _ in CORNER_ROWS]
        used = set()
        for slot, count in enumerate(row_counts):
            blocked = set(used)
            for above in CORNER_CLASHES.get(slot, ()):
                blocked |= previous[above]
            allowed = [col for col in order if col not in blocked]
            if len(allowed) < count:
                raise ValueError("cell row %d has no room for its corners" % c)
            taken[slot] = set(allowed[:count])
            used |= taken[slot]
        for slot, chosen in enumerate(taken):
            y = min(max(24 * c + CORNER_ROWS[slot], 8.5), height - 12.0)
            for col in sorted(chosen):
                # Brighter corners put a second maximum above HARRIS_MIN into the cell
                # below, dimmer ones fall under it.
                x = 32 * col + 8 + rng.uniform(0.0, 14.0)
                points.append([x, y, int(rng.integers(2)), float(rng.uniform(78.0, 92.0))])
        previous = taken
    return points


def case_stripes(rng, width, height, frames, keys=None):
    # The background is a faint texture whose corners stay far below HARRIS_MIN, so
    # that the placed corners are the only candidates. Without `keys` (groups for
    # stripe_fill) the keys are those of stripe_keys, all at the limit.
    layout_rng = np.random.default_rng(rng.integers(1 << 62))
    chosen = stripe_fill(width, height, keys) if keys else stripe_keys(width, height)
    points = stripe_layout(layout_rng, width, height, chosen)
    place = np.zeros(2)
    motion = []
    for _ in range(frames - 1):
        target = rng.uniform(-STRIPE_SHIFT, STRIPE_SHIFT, size=2)
        motion.append({"dx": float(target[0] - place[0]), "dy": float(target[1] - place[1])})
        place = target
    return {"motion": motion, "corners": points, "corner_sigma": 5.0, "corner_sharpness": 0.6,
            "contrast": 12.0}


def grid_layout(rng, width, height):
    """One corner in every cell at a random row, 12 rows or more below the one above it."""
    points = []
    above = [None] * (width // 32)
    for c in range(height // 24):
        for col in range(width // 32):
            low = max(24 * c + CORNER_ROWS[0], 8.5)
            if above[col] is not None:
                low = max(low, above[col] + 12.0)
            high = min(24 * c + CORNER_ROWS[-1], height - 12.0)
            y = float(rng.uniform(low, high))
            x = 32 * col + 8 + rng.uniform(0.0, 14.0)
            points.append([x, y, int(rng.integers(2)), float(rng.uniform(78.0, 92.0))])
            above[col] = y
    return points


def case_grid(rng, width, height, frames):
    layout_rng = np.random.default_rng(rng.integers(1 << 62))
    return {"motion": still(frames), "corners": grid_layout(layout_rng, width, height),
            "corner_sigma": 5.0, "corner_sharpness": 0.6, "contrast": 12.0}


BENCH_CASES = {
    "stripes": case_stripes,
    "grid": case_grid,
}


def make(name, seed, width=1280, height=720, frames=None, **options):
    frames = frames or DEFAULT_FRAMES[name]
    rng = np.random.default_rng([seed, 7])
    spec = (CASES.get(name) or BENCH_CASES[name])(rng, width, height, frames, **options)
    spec.update({"name": name, "frames": frames})
    spec.setdefault("gain", 0.6)
    return spec
