"""The sequence generator: determinism, exact motion and consistent truth."""

import time

import numpy as np

from common import Truth, cases, custom_sequence, sequence


def bilinear(image, x, y):
    x0, y0 = np.floor(x).astype(int), np.floor(y).astype(int)
    fx, fy = x - x0, y - y0
    image = image.astype(float)
    return ((1 - fy) * ((1 - fx) * image[y0, x0] + fx * image[y0, x0 + 1])
            + fy * ((1 - fx) * image[y0 + 1, x0] + fx * image[y0 + 1, x0 + 1]))


def test_deterministic():
    one = sequence("mixed", 41, 320, 96, 3)
    two = sequence("mixed", 41, 320, 96, 3)
    other = sequence("mixed", 42, 320, 96, 3)
    for t in range(3):
        assert np.array_equal(one.render(t), two.render(t))
    assert not np.array_equal(one.render(2), other.render(2))
    assert one.truth() == two.truth()


def test_integer_translation_is_exact():
    seq = custom_sequence([{"dx": 3.0, "dy": -2.0}], 320, 96, 43, noise=0.0)
    first, second = seq.render(0).astype(int), seq.render(1).astype(int)
    difference = np.abs(second[0:94, 3:320] - first[2:96, 0:317])
    assert difference.max() <= 1 and (difference == 0).mean() > 0.999


def test_subpixel_case_covers_every_eighth():
    truth = sequence("subpixel", 44, 320, 96).truth()
    offsets = {(round(8 * f["dx"]) % 8, round(8 * f["dy"]) % 8) for f in truth["frames"][1:]}
    assert len(offsets) == 64
    for frame in truth["frames"][1:]:
        assert abs(8 * frame["dx"] - round(8 * frame["dx"])) < 1e-9


def test_truth_follows_the_image():
    """Under zoom and occluders, pixels land where the truth says, and nowhere else."""
    for name in ("zoom_in", "zoom_out", "occlusion"):
        seq = sequence(name, 45, 640, 240, 8, noise=0.0)
        truth = Truth(seq.truth())
        t = 6
        before, after = seq.render(t - 1), seq.render(t)
        ys, xs = np.mgrid[20:220:3, 20:620:3]
        x, y = xs.ravel().astype(float), ys.ravel().astype(float)
        new_x, new_y, layer = truth.move(t, x, y)
        keep = ((new_x > 2) & (new_x < 636) & (new_y > 2) & (new_y < 236)
                & ~truth.hidden(t, new_x, new_y, layer, margin=-3.0))
        for index, occ in enumerate(truth.frames[t - 1]["occluders"]):
            if occ["visible"]:
                x0, y0, x1, y1 = occ["rect"]
                near = (x > x0 - 3) & (x < x1 + 3) & (y > y0 - 3) & (y < y1 + 3)
                keep &= ~(near & ~((x > x0 + 3) & (x < x1 - 3) & (y > y0 + 3) & (y < y1 - 3)))
        source = before[y[keep].astype(int), x[keep].astype(int)].astype(float)
        right = np.abs(bilinear(after, new_x[keep], new_y[keep]) - source)
        wrong = np.abs(bilinear(after, new_x[keep] + 1.0, new_y[keep]) - source)
        assert keep.sum() > 1000, name
        assert np.median(right) < 2.0 and np.median(wrong) > 2 * np.median(right) + 3, \
            (name, np.median(right), np.median(wrong))


def test_masks_match_rendered_content():
    seq = sequence("untextured", 46, 640, 240, 20, noise=0.0)
    truth = Truth(seq.truth())
    for t in (5, 19):
        image, mask = seq.render(t), truth.mask(t)
        frame = truth.frames[t]
        for index, occ in enumerate(frame["occluders"]):
            if not occ["visible"]:
                continue
            x0, y0, x1, y1 = [int(round(v)) for v in occ["rect"]]
            inner = image[max(y0 + 3, 0):min(y1 - 3, 240), max(x0 + 3, 0):min(x1 - 3, 640)]
            level = seq.occluders[index][0]["level"]
            assert inner.size and np.all(np.abs(inner.astype(float) - level) <= 1), (t, index)
        assert ((mask & 1) != 0).mean() > 0.1


def test_full_frame_render_time():
    seq = sequence("mixed", 47, 1280, 720, 2)
    started = time.time()
    seq.render(1)
    elapsed = time.time() - started
    print("    1280 x 720 frame rendered in %.2f s" % elapsed)
    assert elapsed < 10.0


def test_case_seed_sets_are_disjoint():
    assert not set(cases.MEASUREMENT_SEEDS) & set(cases.TUNING_SEEDS)
