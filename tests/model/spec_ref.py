"""Small independent implementation of the matching arithmetic, for checking the model."""

import numpy as np


def clamped(level, x, y):
    height, width = level.shape
    return int(level[min(max(y, 0), height - 1), min(max(x, 0), width - 1)])


def pyramid_level(level):
    height, width = level.shape
    out_h, out_w = (height + 1) // 2, (width + 1) // 2
    weight = {-1: 1, 0: 2, 1: 1}
    out = np.zeros((out_h, out_w), dtype=np.uint8)
    for y in range(out_h):
        for x in range(out_w):
            total = 0
            for b in (-1, 0, 1):
                for a in (-1, 0, 1):
                    total += weight[a] * weight[b] * clamped(level, 2 * x + a, 2 * y + b)
            out[y, x] = (total + 8) >> 4
    return out


def census(level, x, y):
    centre = clamped(level, x, y)
    bits = 0
    bit = 0
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dx == 0 and dy == 0:
                continue
            if clamped(level, x + dx, y + dy) < centre:
                bits |= 1 << bit
            bit += 1
    return bits


def window_cost(ref_level, ref_x, ref_y, cur_level, cur_x, cur_y):
    total = 0
    for j in range(-2, 3):
        for i in range(-2, 3):
            a = census(ref_level, ref_x + i, ref_y + j)
            b = census(cur_level, cur_x + i, cur_y + j)
            total += bin(a ^ b).count("1")
    return total


def parabola(minus, best, plus):
    num = minus - plus
    den = minus - 2 * best + plus
    if den == 0:
        return 0
    sign = 1 if num > 0 else -1 if num < 0 else 0
    return sign * ((8 * abs(num) + den) // (2 * den))


def gradient_energy(level, cx, cy):
    energy = 0
    for y in range(-4, 5):
        for x in range(-4, 4):
            energy += abs(clamped(level, cx + x + 1, cy + y) - clamped(level, cx + x, cy + y))
    for y in range(-4, 4):
        for x in range(-4, 5):
            energy += abs(clamped(level, cx + x, cy + y + 1) - clamped(level, cx + x, cy + y))
    return energy


def harris(level, x, y):
    def grad_x(px, py):
        return (clamped(level, px + 1, py) - clamped(level, px - 1, py)) >> 1

    def grad_y(px, py):
        return (clamped(level, px, py + 1) - clamped(level, px, py - 1)) >> 1

    sxx = syy = sxy = 0
    for b in (-1, 0, 1):
        for a in (-1, 0, 1):
            gx, gy = grad_x(x + a, y + b), grad_y(x + a, y + b)
            sxx += gx * gx
            syy += gy * gy
            sxy += gx * gy
    a_term, b_term, g_term = sxx >> 4, syy >> 4, sxy >> 4
    return a_term * b_term - g_term * g_term - (((a_term + b_term) * (a_term + b_term)) >> 4)


def harris_map(image):
    """Vectorised Harris response over the whole image (border pixels clamped)."""
    padded = np.pad(image.astype(np.int64), 2, mode="edge")
    grad_x = (padded[1:-1, 2:] - padded[1:-1, :-2]) >> 1
    grad_y = (padded[2:, 1:-1] - padded[:-2, 1:-1]) >> 1

    def box(values):
        height, width = values.shape[0] - 2, values.shape[1] - 2
        total = np.zeros((height, width), dtype=np.int64)
        for b in range(3):
            for a in range(3):
                total += values[b:b + height, a:a + width]
        return total

    a_term = box(grad_x * grad_x) >> 4
    b_term = box(grad_y * grad_y) >> 4
    g_term = box(grad_x * grad_y) >> 4
    return a_term * b_term - g_term * g_term - (((a_term + b_term) ** 2) >> 4)


def strength_key(response):
    leading = int(response).bit_length() - 1
    return 8 * leading + (((int(response) << 3) >> leading) & 7)


class CensusCache:
    def __init__(self, level):
        self.level = level
        self.values = {}

    def __call__(self, x, y):
        key = (x, y)
        if key not in self.values:
            self.values[key] = census(self.level, x, y)
        return self.values[key]


def cached_cost(reference, ref_x, ref_y, candidate, cand_x, cand_y):
    total = 0
    for j in range(-2, 3):
        for i in range(-2, 3):
            total += bin(reference(ref_x + i, ref_y + j) ^ candidate(cand_x + i, cand_y + j)).count("1")
    return total


def search(reference, ref_centre, candidate, centre, radius):
    """Costs over the search and the winner (first lowest in row-major scan)."""
    rx, ry = radius
    costs = {}
    best = None
    for dy in range(centre[1] - ry, centre[1] + ry + 1):
        for dx in range(centre[0] - rx, centre[0] + rx + 1):
            cost = cached_cost(reference, ref_centre[0], ref_centre[1],
                               candidate, ref_centre[0] + dx, ref_centre[1] + dy)
            costs[(dx, dy)] = cost
            if best is None or cost < costs[best]:
                best = (dx, dy)
    return costs, best


def match(prev_levels, cur_levels, S, V, texture_min=400, unique_ratio=13, path_cost_max=560):
    """One track through the coarse-to-fine search and the gates, written from the text."""
    height, width = cur_levels[0].shape
    prev = [CensusCache(level) for level in prev_levels]
    cur = [CensusCache(level) for level in cur_levels]
    R0 = tuple((s + 4) >> 3 for s in S)
    r = [R0] + [tuple((R0[a] + (1 << (l - 1))) >> l for a in range(2)) for l in (1, 2, 3)]
    p3 = tuple((v + 32) >> 6 for v in V)
    out = {"R0": R0, "p3": p3, "r": r}

    radius = {3: (4, 1), 2: (2, 1), 1: (2, 1), 0: (2, 2)}
    centre = p3
    for level in (3, 2, 1, 0):
        costs, best = search(prev[level], r[level], cur[level], centre, radius[level])
        out["d%d" % level] = best
        out["costs%d" % level] = costs
        if level:
            centre = (2 * best[0], 2 * best[1])
    d0, d1 = out["d0"], out["d1"]
    costs = out["costs0"]
    offset = (d0[0] - 2 * d1[0], d0[1] - 2 * d1[1])
    out["cost"] = costs[d0]
    if abs(offset[0]) == 2 or abs(offset[1]) == 2:
        out["status"] = 2
        return out

    s = (parabola(costs[(d0[0] - 1, d0[1])], costs[d0], costs[(d0[0] + 1, d0[1])]),
         parabola(costs[(d0[0], d0[1] - 1)], costs[d0], costs[(d0[0], d0[1] + 1)]))
    D = (8 * d0[0] + s[0], 8 * d0[1] + s[1])
    c = (S[0] + D[0], S[1] + D[1])
    C = ((c[0] + 4) >> 3, (c[1] + 4) >> 3)
    out.update({"s": s, "D": D, "c": c, "C": C})
    if C[0] < 8 or C[0] > width - 9 or C[1] < 8 or C[1] > height - 9:
        out["status"] = 3
        return out

    W0 = (R0[0] + d0[0], R0[1] + d0[1])
    out["E"] = gradient_energy(cur_levels[0], W0[0], W0[1])
    if out["E"] < texture_min:
        out["status"] = 4
        return out

    second = min(cost for (dx, dy), cost in costs.items()
                 if max(abs(dx - d0[0]), abs(dy - d0[1])) >= 2)
    out["second"] = second
    path = sum(out["costs%d" % level][out["d%d" % level]] for level in range(4))
    out["path"] = path
    if 16 * costs[d0] > unique_ratio * second or path > path_cost_max:
        out["status"] = 5
        return out

    back = {}
    b = None
    for by in range(-2, 3):
        for bx in range(-2, 3):
            back[(bx, by)] = cached_cost(cur[0], C[0], C[1], prev[0], R0[0] + bx, R0[1] + by)
            if b is None or back[(bx, by)] < back[b]:
                b = (bx, by)
    out["b"] = b
    if abs(b[0]) == 2 or abs(b[1]) == 2:
        out["status"] = 6
        return out
    sb = (parabola(back[(b[0] - 1, b[1])], back[b], back[(b[0] + 1, b[1])]),
          parabola(back[(b[0], b[1] - 1)], back[b], back[(b[0], b[1] + 1)]))
    landing = tuple(8 * (R0[a] + b[a]) + sb[a] for a in range(2))
    trip = tuple(D[a] + landing[a] - 8 * C[a] for a in range(2))
    out.update({"sb": sb, "landing": landing, "trip": trip})
    out["status"] = 7 if abs(trip[0]) > 4 or abs(trip[1]) > 4 else 0
    return out


def stripe_key(S, V, height):
    R0 = (S[1] + 4) >> 3
    r3 = (R0 + 4) >> 3
    p3 = (V[1] + 32) >> 6
    return min(max(r3 + p3, 0), height // 8 - 1)


# Seeding

CELL_WIDTH, CELL_HEIGHT, MARGIN = 32, 24, 8
ADMISSION_LIMIT = 19


def cell_of(x, y, width):
    return (y // CELL_HEIGHT) * (width // CELL_WIDTH) + x // CELL_WIDTH


def cell_candidates(image, harris_min):
    """Strongest candidate of every cell inside the margin: cell -> (strength key, x, y)."""
    height, width = image.shape
    if width % CELL_WIDTH:
        raise ValueError("width %d is not a whole number of cells" % width)
    response = harris_map(image)
    marked = np.full((-(-height // CELL_HEIGHT) * CELL_HEIGHT, width), -1, dtype=np.int64)
    inner = response[MARGIN:height - MARGIN, MARGIN:width - MARGIN]
    marked[MARGIN:height - MARGIN, MARGIN:width - MARGIN] = np.where(inner > harris_min, inner, -1)

    # Within one cell, row-major order is the frame's raster order, so argmax keeps the
    # first of equal responses.
    rows, columns = marked.shape[0] // CELL_HEIGHT, width // CELL_WIDTH
    cells = marked.reshape(rows, CELL_HEIGHT, columns, CELL_WIDTH).transpose(0, 2, 1, 3)
    cells = cells.reshape(rows, columns, CELL_HEIGHT * CELL_WIDTH)
    best = cells.argmax(axis=-1)
    found = {}
    for row, column in zip(*np.nonzero(cells.max(axis=-1) > harris_min)):
        index = int(best[row, column])
        x = CELL_WIDTH * int(column) + index % CELL_WIDTH
        y = CELL_HEIGHT * int(row) + index // CELL_WIDTH
        found[int(row) * columns + int(column)] = (strength_key(cells[row, column, index]), x, y)
    return found


def seed_key(x, y, height):
    """Next-frame stripe key of a new track on the corner (x, y)."""
    return stripe_key((8 * x, 8 * y), (0, 0), height)


def select_rounds(found, blocked, kept_keys, free, height, limit=ADMISSION_LIMIT):
    """Cells taken by the first and by the second seeding round, each in cell order.

    found is cell -> (strength key, x, y), blocked the cells holding the C of a track
    tracked in this frame, kept_keys the next keys of the kept tracks and free the number
    of free slots."""
    count = [0] * (height // 8)
    for key in kept_keys:
        count[key] += 1

    def next_key(cell):
        return seed_key(*found[cell][1:], height)

    def one_round(cells, slots):
        ranked = sorted(cells, key=lambda cell: (-found[cell][0], cell))[:slots]
        taken = []
        for cell in sorted(ranked):
            if count[next_key(cell)] < limit:
                count[next_key(cell)] += 1
                taken.append(cell)
        return taken

    eligible = [cell for cell in found if cell not in blocked and count[next_key(cell)] < limit]
    first = one_round(eligible, free)
    if len(first) == free:
        return first, []

    # the rest of the eligible cells, against the counts the first round left
    rest = [cell for cell in eligible if cell not in first and count[next_key(cell)] < limit]
    return first, one_round(rest, free - len(first))


def select(found, blocked, kept_keys, free, height, limit=ADMISSION_LIMIT, stripe_room=True):
    """Cells taken for new tracks, in cell order.

    stripe_room=False gives the rule without the stripe test, which has one round."""
    if not stripe_room:
        eligible = [cell for cell in found if cell not in blocked]
        return sorted(sorted(eligible, key=lambda cell: (-found[cell][0], cell))[:free])
    first, second = select_rounds(found, blocked, kept_keys, free, height, limit)
    return sorted(first + second)


def admission(tracks, height, limit=ADMISSION_LIMIT):
    """(key, slot, admitted) of every active track, in list order; tracks is slot -> (S, V)."""
    order = sorted((stripe_key(S, V, height), slot) for slot, (S, V) in tracks.items())
    rank = {}
    out = []
    for key, slot in order:
        rank[key] = rank.get(key, 0) + 1
        out.append((key, slot, rank[key] <= limit))
    return out


def frame_outcome(tracks, tracked, found, width, height, max_tracks, limit=ADMISSION_LIMIT):
    """OVERLOAD slots and NEW (slot, cell) pairs of one frame, both in list order.

    tracks is slot -> (S, V) at the frame start, tracked slot -> (c, D) of the tracks
    that matching kept and found the frame's cell candidates."""
    refused = [slot for _, slot, admitted in admission(tracks, height, limit) if not admitted]
    blocked = {cell_of((c[0] + 4) >> 3, (c[1] + 4) >> 3, width) for c, _ in tracked.values()}
    kept_keys = [stripe_key(c, D, height) for c, D in tracked.values()]
    free = [slot for slot in range(max_tracks) if slot not in tracked]
    taken = select(found, blocked, kept_keys, len(free), height, limit)
    return refused, list(zip(free, taken))


def static_lists(candidate_frames, height, max_tracks, limit=ADMISSION_LIMIT, stripe_room=True):
    """Lists of a static scene in which every admitted track is tracked in place.

    candidate_frames holds the cell candidates of each frame. Gives, per frame, the
    number of OVERLOAD records, how many of them were seeded in the frame before, and
    the number of NEW records."""
    tracks, cells = {}, {}
    seeded = set()
    out = []
    for found in candidate_frames:
        overloads = refused_new = 0
        for key, slot, admitted in admission(tracks, height, limit):
            if not admitted:
                overloads += 1
                refused_new += slot in seeded
                del tracks[slot], cells[slot]

        kept_keys = [stripe_key(S, V, height) for S, V in tracks.values()]
        taken = select(found, set(cells.values()), kept_keys, max_tracks - len(tracks), height,
                       limit, stripe_room)
        free = [slot for slot in range(max_tracks) if slot not in tracks]
        seeded = set(free[:len(taken)])
        for slot, cell in zip(free, taken):
            x, y = found[cell][1:]
            tracks[slot] = ((8 * x, 8 * y), (0, 0))
            cells[slot] = cell
        out.append((overloads, refused_new, len(taken)))
    return out
