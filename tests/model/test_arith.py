"""Bit-level checks of pyramid, census, Harris, parabola and one-track matching."""

import numpy as np

import spec_ref
from common import custom_sequence, model


def test_pyramid_hand_values():
    pyramid = model().pyramid

    image = np.zeros((8, 8), np.uint8)
    image[2, 2] = 160
    level1 = np.asarray(pyramid(image)[1])
    expected = np.zeros((4, 4), np.uint8)
    expected[1, 1] = 40
    assert level1.shape == (4, 4)
    assert np.array_equal(level1, expected), level1

    # corner pixel weighted 9/16 through the clamped border reads
    image = np.zeros((8, 8), np.uint8)
    image[0, 0] = 160
    level1 = np.asarray(pyramid(image)[1])
    assert level1[0, 0] == 90 and level1.sum() == 90, level1

    # rounding: weighted sums of 6 and then 8 at L1(0, 0) give 0 and 1
    image = np.zeros((8, 8), np.uint8)
    image[1, 2] = image[1, 0] = image[0, 1] = image[2, 1] = 1
    assert np.asarray(pyramid(image)[1])[0, 0] == 0
    image[1, 1] = 2
    assert np.asarray(pyramid(image)[1])[0, 0] == 1

    levels = pyramid(np.full((720, 1280), 77, np.uint8))
    assert [np.asarray(level).shape for level in levels] == [(720, 1280), (360, 640), (180, 320), (90, 160)]


def test_pyramid_random():
    rng = np.random.default_rng(5)
    image = rng.integers(0, 256, (24, 64), dtype=np.uint8)
    levels = model().pyramid(image)
    expected = image
    for level in range(1, 4):
        expected = spec_ref.pyramid_level(expected)
        assert np.array_equal(np.asarray(levels[level]), expected), "level %d" % level


def test_census_hand_value():
    level = np.full((5, 5), 150, np.uint8)
    level[2, 2] = 100
    level[0, 0] = 50      # bit 0, (-2, -2)
    level[1, 0] = 50      # bit 5, (-2, -1)
    level[4, 4] = 50      # bit 23, (2, 2)
    level[3, 3] = 100     # equal to the centre, not darker
    value = int(np.asarray(model().census(level))[2, 2])
    assert value == 0x800021, hex(value)


def test_census_random_with_border():
    rng = np.random.default_rng(6)
    level = rng.integers(0, 8, (9, 12), dtype=np.uint8)
    got = np.asarray(model().census(level))
    for y in range(level.shape[0]):
        for x in range(level.shape[1]):
            assert int(got[y, x]) == spec_ref.census(level, x, y), (x, y)


def test_harris_hand_value():
    package = model()
    image = np.zeros((24, 24), np.uint8)
    image[12:, 12:] = 64
    # corner at (12, 12): Sxx = Syy = 4 * 32^2, Sxy = 32^2, so A = B = 256, G = 64
    # and R = 65536 - 4096 - (512^2 >> 4) = 45056
    response = np.asarray(package.harris(image))
    assert response[12, 12] == 45056, response[12, 12]
    assert spec_ref.harris(image, 12, 12) == 45056
    assert package.strength_key(45056) == 123
    assert spec_ref.strength_key(45056) == 123


def test_harris_random():
    rng = np.random.default_rng(7)
    image = rng.integers(0, 256, (48, 64), dtype=np.uint8)
    got = np.asarray(model().harris(image))
    expected = spec_ref.harris_map(image)
    inner = (slice(8, 48 - 8), slice(8, 64 - 8))
    assert np.array_equal(got[inner], expected[inner])


def test_parabola_hand_values():
    # s is 4 num / den rounded half away from zero, in eighths
    assert spec_ref.parabola(10, 4, 8) == 1      # 0.8
    assert spec_ref.parabola(8, 4, 10) == -1
    assert spec_ref.parabola(10, 4, 10) == 0
    assert spec_ref.parabola(20, 0, 0) == 4      # 4.0, the largest
    assert spec_ref.parabola(7, 3, 5) == 1       # 4 * 2 / 6 = 1.33
    assert spec_ref.parabola(9, 3, 5) == 2       # 4 * 4 / 8 = 2.0
    assert spec_ref.parabola(6, 4, 7) == -1      # -0.8
    assert spec_ref.parabola(9, 0, 7) == 1       # 0.5, away from zero
    assert spec_ref.parabola(7, 0, 9) == -1
    assert spec_ref.parabola(5, 5, 5) == 0


def test_match_track_against_reference():
    package = model()
    seq = custom_sequence([{"dx": 1.375, "dy": -0.625}], 256, 96, 31)
    prev_image, cur_image = seq.render(0), seq.render(1)
    prev_levels = [np.asarray(level) for level in package.pyramid(prev_image)]
    cur_levels = [np.asarray(level) for level in package.pyramid(cur_image)]
    prev_pyramid, cur_pyramid = package.Pyramid(prev_image), package.Pyramid(cur_image)

    # strong corners with a few predictions, then random starts and predictions
    response = spec_ref.harris_map(prev_image)
    response[:12, :] = response[-12:, :] = 0
    response[:, :12] = response[:, -12:] = 0
    order = np.argsort(response.ravel())[::-1][:400:20]
    velocities = [(0, 0), (11, -5), (70, 30), (-130, 9)]
    tracks = [((int(i % 256)) * 8, (int(i // 256)) * 8, velocities[n % 4]) for n, i in enumerate(order)]
    rng = np.random.default_rng(3)
    for _ in range(100):
        tracks.append((int(rng.integers(8 * 8, 248 * 8)), int(rng.integers(8 * 8, 88 * 8)),
                       (int(rng.integers(-300, 300)), int(rng.integers(-120, 120)))))

    statuses = set()
    for sx, sy, V in tracks:
        S = (sx, sy)
        R0 = ((S[0] + 4) >> 3, (S[1] + 4) >> 3)
        patch = prev_image[R0[1] - 6:R0[1] + 7, R0[0] - 6:R0[0] + 7]
        got = package.match_track(prev_pyramid, cur_pyramid, patch, S, V, 400, 13)
        want = spec_ref.match(prev_levels, cur_levels, S, V, 400, 13)
        statuses.add(want["status"])
        assert got["status"] == want["status"], (S, V, got["status"], want["status"])
        for name in ("d3", "d2", "d1", "d0"):
            assert tuple(got[name]) == want[name], (S, V, name, got[name], want[name])
        assert got["cost"] == want["cost"], (S, V)
        for name in ("D", "c", "C", "E", "second", "b", "landing", "trip"):
            if name in want:
                value = got[name]
                value = tuple(int(v) for v in value) if isinstance(value, (tuple, list, np.ndarray)) else value
                assert value == want[name], (S, V, name, got[name], want[name])
    assert {0, 2, 3, 4, 5, 7} <= statuses, statuses
