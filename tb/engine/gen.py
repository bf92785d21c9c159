"""Test data for the trk_engine testbench, from the bit-exact model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.trk_model import (  # noqa: E402
    NOT_UNIQUE, Pyramid, coarse_image, match_tracks, patch_bytes, track_result,
)

PREV_PARITY = 0          # frame N-1 slot; the job carries job_par = 1
TRACK_PATCHES = 0x100000
CANDIDATE_PATCHES = 0x200000


def texture(rng, width, height, blur):
    noise = rng.normal(0.0, 1.0, (height + 8 * blur, width + 8 * blur))
    kernel = np.ones(blur) / blur
    for _ in range(2):
        noise = np.apply_along_axis(lambda v: np.convolve(v, kernel, "same"), 1, noise)
        noise = np.apply_along_axis(lambda v: np.convolve(v, kernel, "same"), 0, noise)
    noise = noise[4 * blur:4 * blur + height, 4 * blur:4 * blur + width]
    noise = (noise - noise.mean()) / noise.std()
    return noise


def shifted(image, dx, dy):
    """Bilinear shift of a float image by (dx, dy), edges repeated."""
    height, width = image.shape
    ys, xs = np.mgrid[0:height, 0:width].astype(np.float64)
    sx = np.clip(xs - dx, 0, width - 1)
    sy = np.clip(ys - dy, 0, height - 1)
    x0 = np.floor(sx).astype(int)
    y0 = np.floor(sy).astype(int)
    x1 = np.minimum(x0 + 1, width - 1)
    y1 = np.minimum(y0 + 1, height - 1)
    fx = sx - x0
    fy = sy - y0
    return ((1 - fy) * ((1 - fx) * image[y0, x0] + fx * image[y0, x1])
            + fy * ((1 - fx) * image[y1, x0] + fx * image[y1, x1]))


def scene(rng, width, height):
    base = 128 + 45 * texture(rng, width, height, 5)
    # flat and weak regions, and a periodic one for ambiguous matches
    base[height // 3:height // 3 + 60, width // 2:width // 2 + 120] = 128.0
    weak = slice(2 * height // 3, 2 * height // 3 + 60), slice(width // 5, width // 5 + 120)
    base[weak] = 128 + 0.04 * (base[weak] - 128)
    rows = slice(height // 6, height // 6 + 50)
    cols = np.arange(3 * width // 4, 3 * width // 4 + 100)
    base[rows, cols] = 128 + 60 * np.sign(np.sin(cols * 2 * np.pi / 6.0))[None, :]
    return base


def to8(image, rng, noise):
    image = image + rng.normal(0.0, noise, image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--height", type=int, default=720)
    parser.add_argument("--tracks", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shift", type=float, nargs=2, default=(2.375, -1.625))
    parser.add_argument("--texture-min", type=int, default=400)
    parser.add_argument("--unique", type=int, default=13)
    parser.add_argument("--path-cost-max", default="560",
                        help="PATH_COST_MAX, or 'edge' for the path cost of a kept track")
    parser.add_argument("--cam-base", type=lambda v: int(v, 0), default=0)
    parser.add_argument("--plain", action="store_true", help="plain tracks only")
    parser.add_argument("--crowd", type=int, default=-1,
                        help="put every plain track in this stripe")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    width, height = args.width, args.height
    os.makedirs(args.out, exist_ok=True)

    world = scene(rng, width, height)
    prev8 = to8(world, rng, 0.6)
    cur8 = to8(shifted(world, args.shift[0], args.shift[1]), rng, 0.6)
    np.save(os.path.join(args.out, "prev.npy"), prev8)
    np.save(os.path.join(args.out, "cur.npy"), cur8)
    prev = Pyramid(prev8)
    cur = Pyramid(cur8)
    true = np.array(args.shift) * 8

    # Track mix
    count = args.tracks
    S = np.zeros((count, 2), dtype=np.int64)
    V = np.zeros((count, 2), dtype=np.int64)
    new = np.zeros(count, dtype=bool)
    kinds = rng.choice(["plain", "edge", "flat", "wild", "new", "far"], size=count,
                       p=[1, 0, 0, 0, 0, 0] if args.plain else [0.52, 0.12, 0.08, 0.08, 0.12, 0.08])
    used_cells = set()
    for i, kind in enumerate(kinds):
        if kind == "edge":
            side = rng.integers(4)
            x = rng.integers(0, 8 * width)
            y = rng.integers(0, 8 * height)
            near = rng.integers(0, 8 * 14)
            if side == 0:
                x = near
            elif side == 1:
                x = 8 * width - 1 - near
            elif side == 2:
                y = near
            else:
                y = 8 * height - 1 - near
            S[i] = (x, y)
            V[i] = np.rint(true + rng.normal(0, 12, 2))
        elif kind == "flat":
            S[i] = (8 * (width // 2 + rng.integers(10, 110)) + rng.integers(8),
                    8 * (height // 3 + rng.integers(5, 55)) + rng.integers(8))
            V[i] = np.rint(true + rng.normal(0, 12, 2))
        elif kind == "wild":
            S[i] = (rng.integers(8 * 20, 8 * (width - 20)), rng.integers(8 * 20, 8 * (height - 20)))
            V[i] = rng.integers(-2500, 2500, 2)
        elif kind == "far":
            S[i] = (rng.integers(8 * 20, 8 * (width - 20)), rng.integers(8 * 20, 8 * (height - 20)))
            V[i] = np.rint(true + rng.normal(0, 120, 2))
        elif kind == "new":
            while True:
                cx = rng.integers(16, width - 16)
                cy = rng.integers(16, height - 16)
                cell = (cy // 24) * (width // 32) + cx // 32
                if cell not in used_cells:
                    used_cells.add(cell)
                    break
            S[i] = (8 * cx, 8 * cy)
            new[i] = True
        elif args.crowd >= 0:
            row = np.clip(8 * args.crowd + rng.integers(-4, 4), 16, height - 16)
            S[i] = (rng.integers(8 * 16, 8 * (width - 16)), 8 * row + rng.integers(8))
            V[i] = (np.rint(true[0] + rng.normal(0, 10)), 0)
        else:
            S[i] = (rng.integers(8 * 16, 8 * (width - 16)), rng.integers(8 * 16, 8 * (height - 16)))
            V[i] = np.rint(true + rng.normal(0, 10, 2))
    V = np.clip(V, -32768, 32767)

    # Stripe keys, admission of 20 a key, (k, slot) order
    R0 = (S + 4) >> 3
    r3 = (R0 + 4) >> 3
    p3 = (V + 32) >> 6
    key = np.clip(r3[:, 1] + p3[:, 1], 0, height // 8 - 1)
    order = sorted(range(count), key=lambda i: (key[i], i))
    admitted, per_key = [], {}
    for i in order:
        per_key[key[i]] = per_key.get(key[i], 0) + 1
        if per_key[key[i]] <= 20:
            admitted.append(i)

    # Reference patches from the previous frame, clamped reads
    span = np.arange(-6, 7)
    patches = np.zeros((count, 13, 13), dtype=np.uint8)
    for i in range(count):
        ys = np.clip(R0[i, 1] + span, 0, height - 1)
        xs = np.clip(R0[i, 0] + span, 0, width - 1)
        patches[i] = prev8[np.ix_(ys, xs)]

    # At 'edge' the threshold equals the path cost of a track that the other
    # gates keep, so that track is kept on equality and a quarter are not
    if args.path_cost_max == "edge":
        open_batch = match_tracks(prev, cur, patches, S, V, args.texture_min, args.unique, 0xFFF)
        kept = sorted(int(open_batch["path"][i]) for i in admitted if open_batch["status"][i] == 0)
        path_cost_max = kept[3 * len(kept) // 4]
    else:
        path_cost_max = int(args.path_cost_max, 0)
    batch = match_tracks(prev, cur, patches, S, V, args.texture_min, args.unique, path_cost_max)

    # Memory image: coarse slot and patches of frame N-1, 64-bit words
    memory = {}
    coarse, _ = coarse_image(prev)
    base = args.cam_base + PREV_PARITY * 0x80000
    words = np.zeros(-(-len(coarse) // 8) * 8, dtype=np.uint8)
    words[:len(coarse)] = coarse
    for w, value in enumerate(words.view("<u8")):
        memory[(base >> 3) + w] = int(value)
    for i in range(count):
        if new[i]:
            cell = (R0[i, 1] // 24) * (width // 32) + R0[i, 0] // 32
            address = args.cam_base + CANDIDATE_PATCHES + PREV_PARITY * 0x80000 + 256 * cell
        else:
            address = args.cam_base + TRACK_PATCHES + PREV_PARITY * 0x80000 + 256 * i
        data = patch_bytes(patches[i]).view("<u8")
        for w, value in enumerate(data):
            memory[(address >> 3) + w] = int(value)
    with open(os.path.join(args.out, "mem.hex"), "w") as f:
        last = None
        for address in sorted(memory):
            if last is None or address != last + 1:
                f.write("@%x\n" % address)
            f.write("%016x\n" % memory[address])
            last = address

    # Current levels for the band model
    for level in range(4):
        with open(os.path.join(args.out, "level%d.hex" % level), "w") as f:
            f.write("\n".join("%02x" % v for v in cur[level].pixels.reshape(-1)))
            f.write("\n")

    # Jobs in admission order and their expected results
    with open(os.path.join(args.out, "jobs.txt"), "w") as jobs, \
            open(os.path.join(args.out, "expect.txt"), "w") as expect:
        for i in admitted:
            jobs.write("%d %d %d %d %d %d %d\n" % (i, S[i, 0], S[i, 1], V[i, 0] & 0xFFFF,
                                                   V[i, 1] & 0xFFFF, int(new[i]), key[i]))
            result = track_result(batch, i)

            def pair(name):
                value = result[name]
                return "- -" if value is None else "%d %d" % value

            patch = result["patch"]
            patch_hex = "-" if patch is None else "".join("%02x" % v for v in patch.reshape(-1))
            expect.write("%d %d %d %s %s %s %s %s\n" % (
                i, result["status"], result["cost"], pair("c"), pair("D"), pair("C"),
                kinds[i], patch_hex))

    with open(os.path.join(args.out, "debug.txt"), "w") as f:
        for i in admitted:
            result = track_result(batch, i)
            mins = [int(result["costs"][level].min()) for level in (3, 2, 1, 0)]
            f.write("slot %d R0 %s r %s p3 %s d3 %s d2 %s d1 %s d0 %s mins %s s %s E %s second %s b %s sb %s trip %s\n" % (
                i, result["R0"], result["r_l"][1:], result["p3"], result["d3"], result["d2"], result["d1"],
                result["d0"], mins, result["s"], result["E"], result["second"], result["b"], result["sb"],
                result["trip"]))

    # Tracks that only the path cost rejects, and kept ones on the threshold
    unique = 16 * batch["best"] <= args.unique * batch["second"]
    path_only = [i for i in admitted if batch["status"][i] == NOT_UNIQUE and unique[i]]
    path_equal = [i for i in admitted if batch["status"][i] == 0 and batch["path"][i] == path_cost_max]
    with open(os.path.join(args.out, "config.txt"), "w") as f:
        f.write("cam_base %d\n" % args.cam_base)
        f.write("path_only %s\n" % " ".join(str(i) for i in path_only))
        f.write("path_equal %s\n" % " ".join(str(i) for i in path_equal))
    with open(os.path.join(args.out, "path_cost_max.hex"), "w") as f:
        f.write("%03x\n" % (path_cost_max & 0xFFF))

    statuses = np.bincount(batch["status"][admitted], minlength=12)
    print("gen: %d tracks, %d admitted, status counts %s" % (count, len(admitted), statuses.tolist()))
    print("gen: PATH_COST_MAX %d, %d tracks rejected by the path cost alone, %d kept on the threshold"
          % (path_cost_max, len(path_only), len(path_equal)))


if __name__ == "__main__":
    main()
