"""Bit-exact model of one camera of trk_subsys."""

import numpy as np

# status codes
TRACKED = 0
NEW = 1
SEARCH_BORDER = 2
IMAGE_EDGE = 3
LOW_TEXTURE = 4
NOT_UNIQUE = 5
BACK_BORDER = 6
BACK_MISMATCH = 7
OVERLOAD = 8
LINK_LOST = 9
BAND_OVERWRITE = 10
MEMORY_ERROR = 11

STATUS_NAMES = (
    "TRACKED", "NEW", "SEARCH_BORDER", "IMAGE_EDGE", "LOW_TEXTURE",
    "NOT_UNIQUE", "BACK_BORDER", "BACK_MISMATCH", "OVERLOAD", "LINK_LOST",
    "BAND_OVERWRITE", "MEMORY_ERROR",
)

# header flag bits
FLAG_LINK_LOST = 1 << 29
FLAG_MEMORY_ERROR = 1 << 30
FLAG_BAND_OVERWRITE = 1 << 31
FLAG_OVERLOAD = 1 << 32

LIST_MARKER = 0xA5
ADMISSION_LIMIT = 19
PATH_COST_MAX = 560
MARGIN = 8
CELL_WIDTH = 32
CELL_HEIGHT = 24
PATCH_SIZE = 13
AGE_LIMIT = 2047
SEARCH_RADIUS = {3: (4, 1), 2: (2, 1), 1: (2, 1), 0: (2, 2)}

# register widths
TEXTURE_MIN_MASK = 0xFFFF
UNIQUE_RATIO_MASK = 0x1F
PATH_COST_MAX_MASK = 0xFFF
HARRIS_MIN_MASK = 0x7FFFFFFF

_WINDOW = np.arange(-2, 3)
_CENSUS_PAD = 3


# Pyramid and census

def _reduce(pixels):
    height, width = pixels.shape
    padded = np.pad(pixels.astype(np.int32), 1, mode="edge")
    vertical = (padded[0:height:2] + 2 * padded[1:height + 1:2]
                + padded[2:height + 2:2])
    total = (vertical[:, 0:width:2] + 2 * vertical[:, 1:width + 1:2]
             + vertical[:, 2:width + 2:2])
    return ((total + 8) >> 4).astype(np.uint8)


def level0(video):
    """Level 0 from 12-bit video (bits 11:4)."""
    return ((np.asarray(video).astype(np.int64) >> 4) & 0xFF).astype(np.uint8)


def pyramid(l0):
    """Levels 0 to 3 of an 8-bit frame, as uint8 arrays."""
    levels = [np.ascontiguousarray(l0, dtype=np.uint8)]
    for _ in range(3):
        levels.append(_reduce(levels[-1]))
    return levels


def _census_padded(pixels):
    # Positions -3 .. size+2 on each axis. Every census further out equals
    # the one at -3 or size+2, because all its clamped reads hit the edge.
    height, width = pixels.shape
    reach = _CENSUS_PAD + 2
    padded = np.pad(pixels, reach, mode="edge")
    rows = height + 2 * _CENSUS_PAD
    cols = width + 2 * _CENSUS_PAD
    centre = padded[2:2 + rows, 2:2 + cols]
    result = np.zeros((rows, cols), dtype=np.uint32)
    bit = 0
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dx == 0 and dy == 0:
                continue
            neighbour = padded[2 + dy:2 + dy + rows, 2 + dx:2 + dx + cols]
            result |= (neighbour < centre).astype(np.uint32) << np.uint32(bit)
            bit += 1
    return result


def census(level):
    """24-bit census of every pixel of a level, reads clamped to the level."""
    full = _census_padded(np.asarray(level, dtype=np.uint8))
    return full[_CENSUS_PAD:-_CENSUS_PAD, _CENSUS_PAD:-_CENSUS_PAD].copy()


class Level:
    """One pyramid level with clamped pixel and census reads."""

    def __init__(self, pixels):
        self.pixels = np.ascontiguousarray(pixels, dtype=np.uint8)
        self.height, self.width = self.pixels.shape
        self._census = None

    @property
    def census_padded(self):
        if self._census is None:
            self._census = _census_padded(self.pixels)
        return self._census

    def pixel(self, x, y):
        return self.pixels[np.clip(y, 0, self.height - 1),
                           np.clip(x, 0, self.width - 1)]

    def census_at(self, x, y):
        pad = _CENSUS_PAD
        return self.census_padded[
            np.clip(y, -pad, self.height - 1 + pad) + pad,
            np.clip(x, -pad, self.width - 1 + pad) + pad]


class Pyramid:
    """The four levels of one frame, census computed on first use."""

    def __init__(self, l0):
        self.levels = [Level(p) for p in pyramid(l0)]

    def __getitem__(self, index):
        return self.levels[index]


def _as_pyramid(value):
    if isinstance(value, Pyramid):
        return value
    value = list(value)
    if len(value) == 4:
        result = Pyramid.__new__(Pyramid)
        result.levels = [v if isinstance(v, Level) else Level(v) for v in value]
        return result
    raise ValueError("a pyramid is a Pyramid or a list of four levels")


def _patch_census(patches):
    # census at offsets -4..4 around the patch centre, shape [T, 9, 9]
    patches = patches.astype(np.int16)
    centre = patches[:, 2:11, 2:11]
    result = np.zeros(centre.shape, dtype=np.uint32)
    bit = 0
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dx == 0 and dy == 0:
                continue
            neighbour = patches[:, 2 + dy:11 + dy, 2 + dx:11 + dx]
            result |= (neighbour < centre).astype(np.uint32) << np.uint32(bit)
            bit += 1
    return result


def _hamming(a, b):
    return np.bitwise_count(np.bitwise_xor(a, b)).astype(np.int64)


# Harris and grid

def harris(l0):
    """Harris response R of every level-0 pixel (int64).

    R is given inside the margin of 8 only and is zero outside it.
    """
    pixels = np.asarray(l0, dtype=np.uint8).astype(np.int64)
    height, width = pixels.shape
    padded = np.pad(pixels, 1, mode="edge")
    ix = (padded[1:-1, 2:] - padded[1:-1, :-2]) >> 1
    iy = (padded[2:, 1:-1] - padded[:-2, 1:-1]) >> 1

    def box(values):
        p = np.pad(values, 1, mode="edge")
        return sum(p[1 + b:1 + b + height, 1 + a:1 + a + width]
                   for b in (-1, 0, 1) for a in (-1, 0, 1))

    a = box(ix * ix) >> 4
    b = box(iy * iy) >> 4
    g = box(ix * iy) >> 4
    response = a * b - g * g - (((a + b) * (a + b)) >> 4)

    result = np.zeros((height, width), dtype=np.int64)
    inner = (slice(MARGIN, height - MARGIN), slice(MARGIN, width - MARGIN))
    result[inner] = response[inner]
    return result


def strength_key(response):
    """Key 8e + m of positive responses (e: leading one, m: next 3 bits)."""
    response = np.asarray(response, dtype=np.int64)
    positive = np.maximum(response, 1)
    exponent = np.frexp(positive.astype(np.float64))[1].astype(np.int64) - 1
    mantissa = ((positive << 3) >> exponent) & 7
    return np.where(response > 0, 8 * exponent + mantissa, 0)


CANDIDATE_DTYPE = np.dtype([("valid", bool), ("x", np.int64), ("y", np.int64),
                            ("R", np.int64), ("key", np.int64)])


def cell_candidates(l0, harris_min, response=None):
    """Strongest candidate of every grid cell, as a structured array by cell.

    Fields valid, x, y, R, key. Cells without a candidate have valid False
    and zero in the other fields.
    """
    harris_min = int(harris_min) & HARRIS_MIN_MASK
    if response is None:
        response = harris(l0)
    height, width = response.shape
    rows, cols = height // CELL_HEIGHT, width // CELL_WIDTH
    marked = np.where(response > harris_min, response, -1)
    cells = (marked.reshape(rows, CELL_HEIGHT, cols, CELL_WIDTH)
             .transpose(0, 2, 1, 3).reshape(rows * cols, CELL_HEIGHT * CELL_WIDTH))
    first = cells.argmax(axis=1)
    best = cells[np.arange(rows * cols), first]
    valid = best > harris_min
    cell = np.arange(rows * cols)

    result = np.zeros(rows * cols, dtype=CANDIDATE_DTYPE)
    result["valid"] = valid
    result["x"] = np.where(valid, (cell % cols) * CELL_WIDTH + first % CELL_WIDTH, 0)
    result["y"] = np.where(valid, (cell // cols) * CELL_HEIGHT + first // CELL_WIDTH, 0)
    result["R"] = np.where(valid, best, 0)
    result["key"] = np.where(valid, strength_key(best), 0)
    return result


def cell_index(x, y, width):
    return (np.asarray(y) // CELL_HEIGHT) * (width // CELL_WIDTH) + np.asarray(x) // CELL_WIDTH


def stripe_key(S, V, height):
    """Stripe key k of tracks at S with displacement V (eighths)."""
    S = np.asarray(S, dtype=np.int64)
    V = np.asarray(V, dtype=np.int64)
    R0 = (S[..., 1] + 4) >> 3
    r3 = (R0 + 4) >> 3
    p3 = (V[..., 1] + 32) >> 6
    return np.clip(r3 + p3, 0, height // 8 - 1)


# Matching

def _parabola(minus, centre, plus):
    num = minus - plus
    den = minus - 2 * centre + plus
    safe = np.where(den == 0, 1, den)
    step = np.sign(num) * ((8 * np.abs(num) + safe) // (2 * safe))
    return np.where(den == 0, 0, step)


def _refine(costs, wy, wx):
    # parabola on both axes around an interior winner, clamped elsewhere
    count, rows, cols = costs.shape
    t = np.arange(count)
    centre = costs[t, wy, wx]
    sx = _parabola(costs[t, wy, np.maximum(wx - 1, 0)], centre,
                   costs[t, wy, np.minimum(wx + 1, cols - 1)])
    sy = _parabola(costs[t, np.maximum(wy - 1, 0), wx], centre,
                   costs[t, np.minimum(wy + 1, rows - 1), wx])
    return np.stack([sx, sy], axis=1)


def _search(level, ref, centres, base, radius):
    """Costs of every candidate around base + centre, and the winner."""
    rx, ry = radius
    dx = np.arange(-rx, rx + 1)
    dy = np.arange(-ry, ry + 1)
    at = base + centres
    x = (at[:, 0, None, None, None, None] + dx[None, None, :, None, None]
         + _WINDOW[None, None, None, None, :])
    y = (at[:, 1, None, None, None, None] + dy[None, :, None, None, None]
         + _WINDOW[None, None, None, :, None])
    candidates = level.census_at(x, y)
    costs = _hamming(candidates, ref[:, None, None]).sum(axis=(3, 4))
    flat = costs.reshape(len(costs), -1).argmin(axis=1)
    wy, wx = flat // len(dx), flat % len(dx)
    offset = np.stack([wx - rx, wy - ry], axis=1)
    return costs, wy, wx, offset


def match_tracks(prev_pyr, cur_pyr, patches, S, V, texture_min, unique_ratio,
                 path_cost_max=PATH_COST_MAX):
    """Match a batch of tracks. Returns a dict of arrays, one row per track.

    Every quantity is computed for every track, whatever the gates decide.
    Use track_result() to get the view of one track with the steps that the
    gates skip left out.
    """
    prev = _as_pyramid(prev_pyr)
    cur = _as_pyramid(cur_pyr)
    texture_min = int(texture_min) & TEXTURE_MIN_MASK
    unique_ratio = int(unique_ratio) & UNIQUE_RATIO_MASK
    path_cost_max = int(path_cost_max) & PATH_COST_MAX_MASK
    patches = np.asarray(patches, dtype=np.uint8).reshape(-1, PATCH_SIZE, PATCH_SIZE)
    S = np.asarray(S, dtype=np.int64).reshape(-1, 2)
    V = np.asarray(V, dtype=np.int64).reshape(-1, 2)
    count = len(S)
    track = np.arange(count)
    width, height = cur[0].width, cur[0].height

    # predictions
    R0 = (S + 4) >> 3
    r = [R0] + [(R0 + (1 << (level - 1))) >> level for level in (1, 2, 3)]
    p3 = (V + 32) >> 6
    key = np.clip(r[3][:, 1] + p3[:, 1], 0, height // 8 - 1)
    patch_census = _patch_census(patches)

    # coarse to fine
    costs, centres, winners, offsets = {}, {}, {}, {}
    centre = p3
    for level in (3, 2, 1, 0):
        if level:
            ref = prev[level].census_at(
                r[level][:, 0, None, None] + _WINDOW[None, None, :],
                r[level][:, 1, None, None] + _WINDOW[None, :, None])
        else:
            ref = patch_census[:, 2:7, 2:7]
        cost, wy, wx, offset = _search(cur[level], ref, centre, r[level],
                                       SEARCH_RADIUS[level])
        costs[level], centres[level] = cost, centre
        offsets[level], winners[level] = offset, (wy, wx)
        centre = 2 * (centre + offset)
    d = {level: centres[level] + offsets[level] for level in (3, 2, 1, 0)}
    path = sum(costs[level][track, winners[level][0], winners[level][1]] for level in (3, 2, 1, 0))

    # subpixel
    wy, wx = winners[0]
    best = costs[0][track, wy, wx]
    border = np.any(np.abs(offsets[0]) == 2, axis=1)
    s = _refine(costs[0], wy, wx)
    D = 8 * d[0] + s
    c = S + D
    C = (c + 4) >> 3
    edge = ((C[:, 0] < MARGIN) | (C[:, 0] > width - 1 - MARGIN)
            | (C[:, 1] < MARGIN) | (C[:, 1] > height - 1 - MARGIN))

    # texture
    W0 = R0 + d[0]
    span = np.arange(-4, 5)
    block = cur[0].pixel(W0[:, 0, None, None] + span[None, None, :],
                         W0[:, 1, None, None] + span[None, :, None]).astype(np.int64)
    E = (np.abs(np.diff(block, axis=2)).sum(axis=(1, 2))
         + np.abs(np.diff(block, axis=1)).sum(axis=(1, 2)))

    # uniqueness
    grid = np.arange(5)
    distance = np.maximum(np.abs(grid[None, None, :] - wx[:, None, None]),
                          np.abs(grid[None, :, None] - wy[:, None, None]))
    second = np.where(distance >= 2, costs[0], np.iinfo(np.int64).max).reshape(count, -1).min(axis=1)
    # Motion beyond the searched range leaves no aligned candidate at any
    # level, so every winner is poor although the level-0 one can look unique.
    ambiguous = (16 * best > unique_ratio * second) | (path > path_cost_max)

    # backward check
    back_ref = cur[0].census_at(C[:, 0, None, None] + _WINDOW[None, None, :],
                                C[:, 1, None, None] + _WINDOW[None, :, None])
    by = 4 + _WINDOW[:, None, None, None] + _WINDOW[None, None, :, None]
    bx = 4 + _WINDOW[None, :, None, None] + _WINDOW[None, None, None, :]
    back_windows = patch_census[track[:, None, None, None, None], by[None], bx[None]]
    back_costs = _hamming(back_windows, back_ref[:, None, None]).sum(axis=(3, 4))
    flat = back_costs.reshape(count, -1).argmin(axis=1)
    bwy, bwx = flat // 5, flat % 5
    b = np.stack([bwx - 2, bwy - 2], axis=1)
    back_border = np.any(np.abs(b) == 2, axis=1)
    sb = _refine(back_costs, bwy, bwx)
    landing = 8 * (R0 + b) + sb
    trip = D + landing - 8 * C
    mismatch = np.any(np.abs(trip) > 4, axis=1)

    # gates in order
    status = np.full(count, TRACKED, dtype=np.int64)
    stage = np.full(count, 6, dtype=np.int64)
    for number, (failed, code) in enumerate(
            [(border, SEARCH_BORDER), (edge, IMAGE_EDGE), (E < texture_min, LOW_TEXTURE),
             (ambiguous, NOT_UNIQUE), (back_border, BACK_BORDER), (mismatch, BACK_MISMATCH)]):
        first = failed & (status == TRACKED)
        status[first] = code
        stage[first] = number

    # patch for the next frame
    around = np.arange(-6, 7)
    new_patches = cur[0].pixel(C[:, 0, None, None] + around[None, None, :],
                               C[:, 1, None, None] + around[None, :, None])

    return {
        "count": count, "S": S, "V": V, "R0": R0, "r": r, "p3": p3, "key": key,
        "centres": centres, "costs": costs, "offsets": offsets, "d": d,
        "best": best, "path": path, "s": s, "D": D, "c": c, "C": C, "W0": W0, "E": E,
        "second": second, "back_costs": back_costs, "b": b, "sb": sb,
        "landing": landing, "trip": trip, "status": status, "stage": stage,
        "cost": best, "patches": new_patches,
    }


def _pair(values):
    return (int(values[0]), int(values[1]))


def track_result(batch, index):
    """One track of a match_tracks() batch as a dict of plain values.

    Quantities of a step that the gates never reached are None.
    """
    i = index
    stage = int(batch["stage"][i])
    result = {
        "status": int(batch["status"][i]),
        "status_name": STATUS_NAMES[int(batch["status"][i])],
        "S": _pair(batch["S"][i]),
        "V": _pair(batch["V"][i]),
        "R0": _pair(batch["R0"][i]),
        "r_l": [_pair(batch["r"][level][i]) for level in range(4)],
        "p3": _pair(batch["p3"][i]),
        "key": int(batch["key"][i]),
        "centres": {level: _pair(batch["centres"][level][i]) for level in range(4)},
        "costs": {level: batch["costs"][level][i].copy() for level in range(4)},
        "d3": _pair(batch["d"][3][i]),
        "d2": _pair(batch["d"][2][i]),
        "d1": _pair(batch["d"][1][i]),
        "d0": _pair(batch["d"][0][i]),
        "best": int(batch["best"][i]),
        "path": int(batch["path"][i]),
        "cost": int(batch["cost"][i]),
        "s": None, "D": None, "c": None, "C": None, "W0": None, "E": None,
        "second": None, "back_costs": None, "b": None, "sb": None,
        "landing": None, "trip": None, "patch": None,
    }
    if stage >= 1:
        for name in ("s", "D", "c", "C"):
            result[name] = _pair(batch[name][i])
    if stage >= 2:
        result["W0"] = _pair(batch["W0"][i])
        result["E"] = int(batch["E"][i])
    if stage >= 3:
        result["second"] = int(batch["second"][i])
    if stage >= 4:
        result["back_costs"] = batch["back_costs"][i].copy()
        result["b"] = _pair(batch["b"][i])
    if stage >= 5:
        for name in ("sb", "landing", "trip"):
            result[name] = _pair(batch[name][i])
    if stage == 6:
        result["patch"] = batch["patches"][i].copy()
    return result


def match_track(prev_pyr, cur_pyr, prev_patch13, S, V, texture_min=400, unique_ratio=9,
                path_cost_max=PATH_COST_MAX):
    """Match one track and return every intermediate result (see track_result)."""
    batch = match_tracks(prev_pyr, cur_pyr, np.asarray(prev_patch13)[None],
                         np.asarray(S)[None], np.asarray(V)[None],
                         texture_min, unique_ratio, path_cost_max)
    return track_result(batch, 0)


# Memory formats

CAMERA_BYTES = 0x400000
COARSE_OFFSET = (0x000000, 0x080000)
TRACK_PATCH_OFFSET = (0x100000, 0x180000)
CANDIDATE_OFFSET = (0x200000, 0x280000)
LIST_RING_OFFSET = 0x300000
LIST_SLOT_BYTES = 0x8000
PATCH_SLOT_BYTES = 256
TILE = 32


def camera_base(camera):
    return (camera & 1) * CAMERA_BYTES


def coarse_offsets(width, height):
    """Byte offsets of levels 1 to 3 within a coarse frame slot, and the end."""
    offsets = []
    position = 0
    for level in (1, 2, 3):
        offsets.append(position)
        tiles = -(-(width >> level) // TILE) * -(-(height >> level) // TILE)
        position += tiles * TILE * TILE
    return offsets, position


def coarse_image(levels):
    """Coarse levels 1 to 3 as stored in a frame slot.

    Returns the bytes (uint8) and a mask of the bytes that hold pixels.
    Padding bytes are zero here and are never read by the subsystem, so a
    testbench must compare only where the mask is set.
    """
    levels = [lv.pixels if isinstance(lv, Level) else np.asarray(lv, dtype=np.uint8)
              for lv in (levels.levels if isinstance(levels, Pyramid) else levels)]
    height, width = levels[0].shape
    offsets, size = coarse_offsets(width, height)
    image = np.zeros(size, dtype=np.uint8)
    mask = np.zeros(size, dtype=bool)
    for level, offset in zip((1, 2, 3), offsets):
        pixels = levels[level]
        rows, cols = pixels.shape
        tile_cols = -(-cols // TILE)
        tile_rows = -(-rows // TILE)
        padded = np.zeros((tile_rows * TILE, tile_cols * TILE), dtype=np.uint8)
        valid = np.zeros(padded.shape, dtype=bool)
        padded[:rows, :cols] = pixels
        valid[:rows, :cols] = True
        count = tile_rows * tile_cols * TILE * TILE
        image[offset:offset + count] = (padded.reshape(tile_rows, TILE, tile_cols, TILE)
                                        .transpose(0, 2, 1, 3).reshape(-1))
        mask[offset:offset + count] = (valid.reshape(tile_rows, TILE, tile_cols, TILE)
                                       .transpose(0, 2, 1, 3).reshape(-1))
    return image, mask


def patch_bytes(patch):
    """A 13 x 13 patch as its 208 stored bytes (13 rows of 16)."""
    rows = np.zeros((PATCH_SIZE, 16), dtype=np.uint8)
    rows[:, :PATCH_SIZE] = np.asarray(patch, dtype=np.uint8)
    return rows.reshape(-1)


def words_to_bytes(words):
    """64-bit words in memory order as little-endian bytes."""
    return np.array(words, dtype=np.uint64).astype("<u8").view(np.uint8)


# Track lists

def make_header(frame, camera, count, flags, drops, active):
    return ((frame & 0xFFFF) | ((camera & 1) << 16) | ((count & 0xFFF) << 17)
            | (flags & (0xF << 29)) | ((min(drops, 255) & 0xFF) << 33)
            | ((active & 0xFFF) << 41) | (LIST_MARKER << 56))


def make_record(x, y, status, slot, cost, age):
    return ((int(x) & 0x3FFF) | ((int(y) & 0x1FFF) << 14) | ((int(status) & 0xF) << 27)
            | ((int(slot) & 0x7FF) << 32) | ((int(cost) & 0x3FF) << 43)
            | ((min(int(age), AGE_LIMIT) & 0x7FF) << 53))


def decode_header(word):
    return {
        "frame": word & 0xFFFF,
        "camera": (word >> 16) & 1,
        "count": (word >> 17) & 0xFFF,
        "flags": (word >> 29) & 0xF,
        "link_lost": (word >> 29) & 1,
        "memory_error": (word >> 30) & 1,
        "band_overwrite": (word >> 31) & 1,
        "overload": (word >> 32) & 1,
        "drops": (word >> 33) & 0xFF,
        "active": (word >> 41) & 0xFFF,
        "zero": (word >> 53) & 0x7,
        "marker": (word >> 56) & 0xFF,
    }


def decode_record(word):
    status = (word >> 27) & 0xF
    return {
        "x": word & 0x3FFF,
        "y": (word >> 14) & 0x1FFF,
        "status": status,
        "status_name": STATUS_NAMES[status] if status < len(STATUS_NAMES) else "UNKNOWN",
        "zero": (word >> 31) & 1,
        "slot": (word >> 32) & 0x7FF,
        "cost": (word >> 43) & 0x3FF,
        "age": (word >> 53) & 0x7FF,
    }


class TrackList:
    """One track list as it lies in its ring slot."""

    def __init__(self, header, records, slot, frame, camera):
        self.header = header
        self.records = records
        self.slot = slot
        self.frame = frame
        self.camera = camera
        self.parity = frame % 2

    @property
    def address(self):
        return camera_base(self.camera) + LIST_RING_OFFSET + self.slot * LIST_SLOT_BYTES

    def words(self):
        return [self.header] + list(self.records)

    def decoded(self):
        return decode_header(self.header), [decode_record(w) for w in self.records]

    decode_header = staticmethod(decode_header)
    decode_record = staticmethod(decode_record)

    def __len__(self):
        return len(self.records)

    def __repr__(self):
        return "TrackList(frame=%d, slot=%d, count=%d)" % (self.frame, self.slot, len(self.records))


class ListRing:
    """Four list slots with the writer's slot choice, locks and drops."""

    FREE, FULL, LOCKED, WRITING = 0, 1, 2, 3

    def __init__(self):
        self.state = [self.FREE] * 4
        self.written = [-1] * 4
        self.locked = None
        self.previous = 3
        self.drops_total = 0
        self.drops_pending = 0

    def start(self):
        for step in range(1, 5):
            slot = (self.previous + step) % 4
            if self.state[slot] == self.FREE and slot != self.locked:
                break
        else:
            full = [s for s in range(4) if self.state[s] == self.FULL and s != self.locked]
            slot = min(full, key=lambda s: self.written[s])
            self.drops_total += 1
            self.drops_pending += 1
        self.state[slot] = self.WRITING
        self.previous = slot
        return slot

    def finish(self, slot, sequence):
        self.state[slot] = self.FULL
        self.written[slot] = sequence
        drops = min(self.drops_pending, 255)
        self.drops_pending = 0
        return drops

    def lock(self, slot):
        self.locked = slot & 3

    def unlock(self):
        self.locked = None

    def ack(self, slot):
        slot &= 3
        if self.state[slot] != self.WRITING:
            self.state[slot] = self.FREE
        if self.locked == slot:
            self.locked = None

    def ack_all(self):
        for slot in range(4):
            self.ack(slot)

    def slot_state(self, slot):
        return self.LOCKED if slot == self.locked else self.state[slot]

    def register(self):
        """LIST_STATE register value."""
        value = 0
        for slot in range(4):
            value |= self.slot_state(slot) << (2 * slot)
        return value | (min(self.drops_total, 255) << 8)


# Camera

class Camera:
    """Track table, matching, seeding and list ring of one camera."""

    def __init__(self, width=1280, height=720, max_tracks=1126, camera=0, reader="ack",
                 texture_min=400, unique_ratio=9, harris_min=20000,
                 admission_limit=ADMISSION_LIMIT, path_cost_max=PATH_COST_MAX):
        if width % 64 or width <= 0 or width * 8 > 0x3FFF + 1:
            raise ValueError("width must be a multiple of 64 and fit the 14-bit x field")
        if height % 24 or height < 96 or height * 8 > 0x1FFF + 1:
            raise ValueError("height must be a multiple of 24, at least 96, and fit 13 bits")
        if not 1 <= max_tracks <= 2047 or 2 * max_tracks > 0xFFF:
            raise ValueError("max_tracks must fit the 11-bit slot and 12-bit count fields")
        if reader not in ("ack", "none", "manual"):
            raise ValueError("reader is 'ack', 'none' or 'manual'")
        self.width = width
        self.height = height
        self.max_tracks = max_tracks
        self.camera = camera & 1
        self.reader = reader
        self.admission_limit = admission_limit

        # registers, sampled at each frame start
        self.texture_min = texture_min
        self.unique_ratio = unique_ratio
        self.harris_min = harris_min
        self.path_cost_max = path_cost_max

        # table
        self.S = np.zeros((max_tracks, 2), dtype=np.int64)
        self.V = np.zeros((max_tracks, 2), dtype=np.int64)
        self.age = np.zeros(max_tracks, dtype=np.int64)
        self.active = np.zeros(max_tracks, dtype=bool)
        self.patches = np.zeros((max_tracks, PATCH_SIZE, PATCH_SIZE), dtype=np.uint8)
        self.previous = None

        # After reset and after an aborted frame the camera waits for a frame start
        self.waiting = True

        # counters
        self.frame_count = 0
        self.overloads = 0
        self.overwrites = 0
        self.losses = 0
        self.memory_errors = 0
        self.ring = ListRing()

        # last frame, for debugging
        self.jobs = []
        self.batch = None
        self.candidates = None
        self.seeds = []
        self.lists = []

    @property
    def active_count(self):
        return int(self.active.sum())

    def ack(self, slot):
        self.ring.ack(slot)

    def lock(self, slot):
        self.ring.lock(slot)

    def unlock(self):
        self.ring.unlock()

    def _start_list(self):
        if self.reader == "ack":
            self.ring.ack_all()
        return self.ring.start()

    def _finish_list(self, slot, records, flags):
        frame = self.frame_count
        drops = self.ring.finish(slot, frame)
        header = make_header(frame, self.camera, len(records), flags, drops,
                             self.active_count)
        self.frame_count += 1
        result = TrackList(header, records, slot, frame, self.camera)
        self.lists.append(result)
        return result

    def frame(self, img8, texture_min=None, unique_ratio=None, harris_min=None,
              path_cost_max=None):
        """Process one complete frame and return its track list."""
        img8 = np.asarray(img8)
        if img8.shape != (self.height, self.width):
            raise ValueError("frame is %s, expected %s" % (img8.shape, (self.height, self.width)))
        if img8.dtype != np.uint8:
            raise ValueError("frame must be uint8 (level 0 is video bits 11:4)")
        if texture_min is not None:
            self.texture_min = texture_min
        if unique_ratio is not None:
            self.unique_ratio = unique_ratio
        if harris_min is not None:
            self.harris_min = harris_min
        if path_cost_max is not None:
            self.path_cost_max = path_cost_max
        sampled_texture = int(self.texture_min) & TEXTURE_MIN_MASK
        sampled_unique = int(self.unique_ratio) & UNIQUE_RATIO_MASK
        sampled_harris = int(self.harris_min) & HARRIS_MIN_MASK
        sampled_path = int(self.path_cost_max) & PATH_COST_MAX_MASK

        slot = self._start_list()
        current = Pyramid(img8)

        # stripe sort and admission
        slots = np.flatnonzero(self.active)
        keys = stripe_key(self.S[slots], self.V[slots], self.height)
        order = np.argsort(keys, kind="stable")
        slots, keys = slots[order], keys[order]
        rank = np.arange(len(keys)) - np.searchsorted(keys, keys, side="left")
        admitted = rank < self.admission_limit

        # matching
        chosen = slots[admitted]
        if len(chosen) and self.previous is None:
            raise RuntimeError("active tracks without a previous frame")
        if len(chosen):
            batch = match_tracks(self.previous, current, self.patches[chosen],
                                 self.S[chosen], self.V[chosen],
                                 sampled_texture, sampled_unique, sampled_path)
        else:
            batch = None
        self.batch = batch

        # results
        records = []
        jobs = []
        tracked_cells = []
        position = 0
        flags = 0
        for index, (track, key, admit) in enumerate(zip(slots, keys, admitted)):
            track = int(track)
            job = {"slot": track, "key": int(key), "order": index, "admitted": bool(admit)}
            if admit:
                status = int(batch["status"][position])
                cost = int(batch["cost"][position])
                job["batch_index"] = position
                job["result"] = track_result(batch, position)
                if status == TRACKED:
                    cx, cy = batch["c"][position]
                    self.S[track] = batch["c"][position]
                    self.V[track] = batch["D"][position]
                    self.age[track] = min(self.age[track] + 1, AGE_LIMIT)
                    self.patches[track] = batch["patches"][position]
                    ix, iy = batch["C"][position]
                    tracked_cells.append(int(cell_index(ix, iy, self.width)))
                    record = make_record(cx, cy, status, track, cost, self.age[track])
                else:
                    record = make_record(self.S[track, 0], self.S[track, 1], status, track,
                                         cost, self.age[track])
                    self.active[track] = False
                position += 1
            else:
                status = OVERLOAD
                job["result"] = None
                record = make_record(self.S[track, 0], self.S[track, 1], status, track, 0,
                                     self.age[track])
                self.active[track] = False
                self.overloads += 1
                flags |= FLAG_OVERLOAD
            job["status"] = status
            jobs.append(job)
            records.append(record)
        self.jobs = jobs

        # seeding
        candidates = cell_candidates(img8, sampled_harris)
        self.candidates = candidates
        eligible = candidates["valid"].copy()
        if tracked_cells:
            eligible[np.array(tracked_cells)] = False

        # stripe room in the next frame
        stripes = self.height // 8
        kept = np.flatnonzero(self.active)
        room = np.full(stripes, self.admission_limit, dtype=np.int64)
        if len(kept):
            np.subtract.at(room, stripe_key(self.S[kept], self.V[kept], self.height), 1)
        corners = np.stack([8 * candidates["x"].astype(np.int64),
                            8 * candidates["y"].astype(np.int64)], axis=-1)
        next_key = stripe_key(corners, np.zeros_like(corners), self.height)
        eligible &= room[next_key] > 0

        # two rounds, the second over what the first left
        free = np.flatnonzero(~self.active)
        taken = {}
        for round_index in range(2):
            cells = np.flatnonzero(eligible & (room[next_key] > 0))
            ranking = np.lexsort((cells, -candidates["key"][cells]))
            for cell in np.sort(cells[ranking[:len(free) - len(taken)]]):
                if room[next_key[cell]] > 0:
                    room[next_key[cell]] -= 1
                    eligible[cell] = False
                    taken[int(cell)] = round_index
        seeds = []
        for track, cell in zip(free[:len(taken)], sorted(taken)):
            track, cell = int(track), int(cell)
            x, y = int(candidates["x"][cell]), int(candidates["y"][cell])
            self.S[track] = (8 * x, 8 * y)
            self.V[track] = (0, 0)
            self.age[track] = 0
            self.active[track] = True
            self.patches[track] = img8[y - 6:y + 7, x - 6:x + 7]
            records.append(make_record(8 * x, 8 * y, NEW, track, 0, 0))
            seeds.append({"slot": track, "cell": cell, "x": x, "y": y,
                          "R": int(candidates["R"][cell]), "key": int(candidates["key"][cell]),
                          "round": taken[cell]})
        self.seeds = seeds

        self.previous = current
        self.waiting = False
        return self._finish_list(slot, records, flags)

    def _abort(self, status, flag):
        """Write the abort list and empty the table. Whether the camera then
        waits for a frame start is the caller's, because it follows the
        pyramid, which a memory error does not stop."""
        slot = self._start_list()
        records = []
        for track in np.flatnonzero(self.active):
            records.append(make_record(self.S[track, 0], self.S[track, 1], status,
                                       track, 0, self.age[track]))
        self.active[:] = False
        self.previous = None
        self.jobs = []
        self.batch = None
        self.candidates = None
        self.seeds = []
        return self._finish_list(slot, records, flag)

    def lost(self):
        """A frame aborted by link loss or a geometry error: a frame that had
        started, or the frame after a finished one. A loss while the camera
        waits for a frame start is no event, because the pyramid raises no
        abort then."""
        self.losses += 1
        result = self._abort(LINK_LOST, FLAG_LINK_LOST)
        self.waiting = True
        return result

    def memerr(self, in_frame=False, lost=False):
        """A memory error response and its MEMORY_ERROR list. Between frames
        the camera keeps its waiting state. With in_frame the error came while
        a frame streamed in; the pyramid still takes that frame to its end, so
        the camera no longer waits, but the frame gives no list of its own.
        With lost a loss or geometry error aborted the frame in the same cycle
        and the table wrote the one MEMORY_ERROR list for both, which counts
        no loss, and the camera waits as after any loss."""
        self.memory_errors += 1
        result = self._abort(MEMORY_ERROR, FLAG_MEMORY_ERROR)
        if in_frame:
            self.waiting = False
        if lost:
            self.waiting = True
        return result

    def beats(self):
        """Beats without a frame start. A waiting camera discards them and
        returns None. After a finished frame they are a geometry error, which
        aborts the next frame like a lost link."""
        if self.waiting:
            return None
        return self.lost()

    def event(self, kind, img8=None):
        if kind == "frame":
            return self.frame(img8)
        if kind == "lost":
            return self.lost()
        if kind == "memerr":
            return self.memerr()
        if kind == "frame_memerr":
            return self.memerr(in_frame=True)
        if kind == "lost_memerr":
            return self.memerr(lost=True)
        if kind == "beats":
            return self.beats()
        raise ValueError("unknown event %r" % (kind,))

    def registers(self):
        """Per-camera counter registers as the register block shows them."""
        last = self.lists[-1] if self.lists else None
        return {
            "FRAME_COUNT": self.frame_count & 0xFFFFFFFF,
            "ACTIVE": self.active_count,
            "OVERLOADS": self.overloads & 0xFFFFFFFF,
            "OVERWRITES": self.overwrites,
            "LOSSES": self.losses & 0xFFFFFFFF,
            "LIST_STATE": self.ring.register(),
            "LAST_LIST": 0 if last is None else (last.slot | ((last.frame & 0xFFFF) << 16)),
        }
