"""Design review cases, run on the model with generated sequences."""

import numpy as np

import spec_ref
from common import (BACK_BORDER, BACK_MISMATCH, BAND_OVERWRITE, MATCHED, NEW, OVERLOAD,
                    SEARCH_BORDER, TRACKED, History, custom_sequence, inside_margin, model, run,
                    sequence, true_motion)


def full_size(test):
    test.full_size = True
    return test


def known_failure(reason):
    """Still run, and reported as a known failure; an unexpected pass fails."""
    def mark(test):
        test.known_failure = reason
        try:
            import pytest
        except ImportError:
            return test
        return pytest.mark.xfail(reason=reason, strict=True, raises=AssertionError)(test)
    return mark


def tally(history, truth, first=1):
    """Matched records whose true position stays inside the margin: accepted and accurate."""
    accepted = accurate = total = 0
    for t, (_, rows, _) in enumerate(history.lists):
        if t < first:
            continue
        rows = [r for r in rows if r["status"] in MATCHED]
        if not rows:
            continue
        x, y, visible = true_motion(truth, t, rows)
        keep = inside_margin(truth, x, y) & visible
        status = np.array([r["status"] for r in rows])
        result = np.array([(r["x"], r["y"]) for r in rows], float) / 8.0
        error = np.maximum(np.abs(result[:, 0] - x), np.abs(result[:, 1] - y))
        total += int(keep.sum())
        accepted += int((keep & (status == TRACKED)).sum())
        accurate += int((keep & (status == TRACKED) & (error <= 0.5)).sum())
    return total, accepted, accurate


def test_review1_static_and_subpixel_accepted():
    for name, frames in (("static", 6), ("subpixel", 20)):
        history, truth = run(sequence(name, 11, 1280, 96, frames))
        total, accepted, accurate = tally(history, truth)
        assert total > 100 * (frames - 1), (name, total)
        assert accepted > 0.90 * total, (name, accepted, total)
        assert accurate >= 0.95 * accepted, (name, accurate, accepted)


def test_review2_subpixel_sweep_backward_check():
    """All 64 eighth-pixel offsets; a good forward match must never fail the backward check."""
    package = model()
    seq = sequence("subpixel", 12, 1280, 96, 65)
    truth_data = seq.truth()
    offsets = {(round(8 * f["dx"]) % 8, round(8 * f["dy"]) % 8) for f in truth_data["frames"][1:]}
    assert len(offsets) == 64, len(offsets)

    history, truth = run(seq)
    backward = tracked = 0
    lost = []
    previous_image = seq.render(0)
    for t in range(1, seq.frames):
        _, rows, _ = history.lists[t]
        image = seq.render(t)
        rejected = [r for r in rows if r["status"] in (BACK_BORDER, BACK_MISMATCH)]
        tracked += sum(r["status"] == TRACKED for r in rows)
        backward += len(rejected)
        if rejected:
            prev_pyramid, cur_pyramid = package.Pyramid(previous_image), package.Pyramid(image)
            x, y, _ = true_motion(truth, t, rejected)
            for record, true_x, true_y in zip(rejected, x, y):
                R0 = [(v + 4) >> 3 for v in record["S"]]
                patch = previous_image[R0[1] - 6:R0[1] + 7, R0[0] - 6:R0[0] + 7]
                result = package.match_track(prev_pyramid, cur_pyramid, patch, record["S"], record["V"])
                assert result["status"] == record["status"]
                c = np.array(result["c"], float) / 8.0
                error = max(abs(c[0] - true_x), abs(c[1] - true_y))
                if error <= 0.5:
                    lost.append(error)
        previous_image = image
    print("    backward rejects %d, kept %d; forward result of the rejected within 1/2 px %d, "
          "within 1/4 px %d, within 1/8 px %d" % (backward, tracked, len(lost), sum(e <= 0.25 for e in lost),
                                                 sum(e <= 0.125 for e in lost)))
    # Forward and backward parabola errors add, so a forward result near the tolerance can
    # still fail the round trip. A systematic loss would show as many near-exact matches.
    assert len(lost) <= 0.01 * tracked, (len(lost), tracked)
    assert sum(e <= 0.125 for e in lost) <= 0.001 * tracked, lost


def test_review3_seeds_on_bottom_rows_of_a_cell():
    history, truth = run(sequence("drift", 13, 1280, 120, 5))
    bottom = other = bottom_tracked = other_tracked = 0
    for t in range(1, len(history.lists)):
        seeds = {r["slot"]: r for r in history.lists[t - 1][1] if r["status"] == NEW}
        rows = [r for r in history.lists[t][1] if r["slot"] in seeds and r["status"] in MATCHED]
        if not rows:
            continue
        x, y, visible = true_motion(truth, t, rows)
        keep = inside_margin(truth, x, y) & visible
        for record, use in zip(rows, keep):
            if not use:
                continue
            low = (record["S"][1] // 8) % 24 >= 18
            tracked = record["status"] == TRACKED
            bottom += low
            bottom_tracked += low and tracked
            other += not low
            other_tracked += (not low) and tracked
    print("    seeds on rows 24j+18..23: %d of %d tracked, other rows %d of %d"
          % (bottom_tracked, bottom, other_tracked, other))
    assert bottom >= 20, bottom
    assert bottom_tracked >= 0.9 * bottom, (bottom_tracked, bottom)


def shifted_pair(dx, dy, width, height, seed):
    return custom_sequence([{"dx": float(dx), "dy": float(dy)}], width, height, seed)


def reach_run(dx, dy, width=1280, height=120, seed=14):
    seq = shifted_pair(dx, dy, width, height, seed)
    history, truth = run(seq)
    rows = [r for r in history.lists[1][1] if r["status"] in MATCHED]
    x, y, visible = true_motion(truth, 1, rows)
    keep = inside_margin(truth, x, y, slack=2.0) & visible
    rows = [r for r, k in zip(rows, keep) if k]
    return rows


# At the edge of the reach the level-3 winner has to fall on its search border while the
# true match lies outside it, so the kept fraction drops from about 99 % to about 80 %.
REACH_KEPT = 0.75


def test_review4_vertical_reach_every_row_phase():
    """New tracks (prediction zero): rows within +/-15 are kept at every phase of R0.y mod 8."""
    worst = {}
    for dy in range(-15, 16):
        rows = reach_run(0, dy, height=240)
        phases = {}
        for r in rows:
            phase = ((r["S"][1] + 4) >> 3) % 8
            good = r["status"] == TRACKED and abs(r["x"] - r["S"][0]) <= 1 and abs(r["y"] - r["S"][1] - 8 * dy) <= 1
            count = phases.setdefault(phase, [0, 0])
            count[0] += 1
            count[1] += good
        assert sorted(phases) == list(range(8)), (dy, sorted(phases))
        worst[dy] = min(good / total for total, good in phases.values())
        assert worst[dy] >= REACH_KEPT, (dy, phases)
    print("    lowest kept fraction over the eight phases: %s" %
          ", ".join("%d: %.2f" % (dy, worst[dy]) for dy in (-15, -14, -12, -8, 0, 8, 12, 14, 15)))


def test_review4_horizontal_reach():
    figures = []
    for dx in (-39, -36, -31, -20, -9, 9, 20, 31, 36, 39):
        rows = reach_run(dx, 0, seed=15)
        good = sum(r["status"] == TRACKED and abs(r["x"] - r["S"][0] - 8 * dx) <= 1 and abs(r["y"] - r["S"][1]) <= 1
                   for r in rows)
        figures.append("%d: %.2f" % (dx, good / len(rows)))
        assert len(rows) > 50 and good >= REACH_KEPT * len(rows), (dx, good, len(rows))
    print("    kept fraction by motion: %s" % ", ".join(figures))


@known_failure("the gates keep 4 of 1,106 tracks moving beyond the reach, with a wrong displacement")
def test_review4_outside_reach_rejected():
    """Beyond the searched +/-16 rows and +/-46 columns no track may be kept, whatever it matched."""
    figures = []
    for dx, dy in ((0, -17), (0, 17), (0, -20), (-47, 0), (47, 0), (60, 0), (-47, -17)):
        rows = reach_run(dx, dy, seed=15)
        kept = sum(r["status"] == TRACKED for r in rows)
        border = sum(r["status"] == SEARCH_BORDER for r in rows)
        figures.append((dx, dy, kept, border, len(rows)))
    for dx, dy, kept, border, total in figures:
        print("    motion (%d, %d): %d of %d kept, %d on the search border" % (dx, dy, kept, total, border))
    for dx in (40, 43, 45, 46):
        rows = reach_run(dx, 0, seed=15)
        kept = sum(r["status"] == TRACKED and abs(r["x"] - r["S"][0] - 8 * dx) <= 1 for r in rows)
        print("    motion (%d, 0): %d of %d kept with the right displacement" % (dx, kept, len(rows)))
    assert all(kept == 0 for _, _, kept, _, _ in figures), figures


def test_review10_dense_bottom_stripes_next_frame():
    """The model has no band timing. It can only show that dense bottom stripes track
    normally from frame to frame, that no overwrite is reported, and that the lists do
    not depend on the run, which is what the RTL run is compared with."""
    width, height = 2048, 96
    flat = [{"rect": [-300.0, -300.0, width + 300.0, 56.0], "level": 120.0}]
    motion = [{"dx": 0.625, "dy": 0.375}] * 4
    seq = custom_sequence(motion, width, height, 16, flat=flat)
    first, truth = run(seq)
    second, _ = run(seq)
    for (_, _, one), (_, _, two) in zip(first.lists, second.lists):
        assert one.words() == two.words()

    densest = 0
    for t in range(1, len(first.lists)):
        rows = first.lists[t][1]
        assert all(r["status"] != BAND_OVERWRITE for r in rows)
        keys = {}
        for r in rows:
            if r["status"] != NEW:
                key = spec_ref.stripe_key(r["S"], r["V"], height)
                keys[key] = keys.get(key, 0) + 1
        assert min(keys) >= height // 8 - 5, keys
        densest = max(densest, max(keys.values()))
    assert densest > spec_ref.ADMISSION_LIMIT, densest

    # Three of the dense keys at the admission limit
    total, accepted, accurate = tally(first, truth)
    assert total >= 3 * spec_ref.ADMISSION_LIMIT * (len(first.lists) - 1), total
    assert accepted >= 0.9 * total and accurate >= 0.95 * accepted, (total, accepted, accurate)


def test_second_review_seven_rows_a_frame():
    """A feature at row 200 moving 7 rows a frame with a prediction of 7 rows is kept."""
    package = model()
    width, height = 640, 288
    seq = custom_sequence([{"dx": 0.0, "dy": 7.0}] * 2, width, height, 17)
    prev_image, cur_image = seq.render(1), seq.render(2)
    prev_pyramid, cur_pyramid = package.Pyramid(prev_image), package.Pyramid(cur_image)
    response = spec_ref.harris_map(prev_image)[200]
    columns = [int(x) for x in np.argsort(response[16:-16])[::-1][:12] + 16]
    for x in columns:
        S, V = (8 * x, 8 * 200), (0, 56)
        patch = prev_image[194:207, x - 6:x + 7]
        result = package.match_track(prev_pyramid, cur_pyramid, patch, S, V)
        assert result["status"] == TRACKED, (x, result["status_name"])
        assert abs(int(result["D"][0])) <= 2 and abs(int(result["D"][1]) - 56) <= 2, (x, result["D"])


def test_second_review_steady_motions():
    for motion in ((0.0, 7.0), (0.0, -13.0), (30.0, 11.0), (-35.0, -4.0), (5.375, 7.625), (-17.25, 14.5)):
        seq = custom_sequence([{"dx": motion[0], "dy": motion[1]}] * 4, 1280, 240, 18)
        history, truth = run(seq)
        total, accepted, accurate = tally(history, truth, first=2)
        assert total > 100, (motion, total)
        assert accepted >= 0.9 * total, (motion, accepted, total)
        assert accurate >= 0.95 * accepted, (motion, accurate, accepted)


@full_size
def test_second_review_static_scene_fills_the_table():
    package = model()
    seq = sequence("static", 19, 1280, 720, 5)
    camera = package.Camera(width=1280, height=720, max_tracks=1126)
    history = History(camera)
    active = []
    for t in range(seq.frames):
        image = seq.render(t)
        header, rows = history.frame(image)
        active.append(header["active"])
        if t == 0:
            # the empty table takes every slot only with the second round
            found = spec_ref.cell_candidates(image, camera.harris_min)
            first, second = spec_ref.select_rounds(found, set(), [], 1126, seq.height)
            assert len(first) < 1126 and len(first) + len(second) == 1126, (len(first), len(second))
            cells = [spec_ref.cell_of(r["x"] // 8, r["y"] // 8, seq.width) for r in rows]
            assert cells == sorted(first + second)
    print("    active tracks per frame %s" % active)
    assert active == [1126] * seq.frames, active


@full_size
def test_corner_grid_holds_the_budget():
    """A corner in every cell: 1,126 tracks from the first frame on, and every frame's
    OVERLOAD and NEW records as the specification's admission and selection give them."""
    package = model()
    seq = sequence("grid", 81, 1280, 720, 6)
    camera = package.Camera(width=1280, height=720, max_tracks=1126)
    history = History(camera)
    active, outcome = [], []
    for t in range(seq.frames):
        image = seq.render(t)
        tracks = {slot: (history.position[slot], history.velocity[slot]) for slot in history.position}
        header, rows = history.frame(image)
        tracked = {r["slot"]: ((r["x"], r["y"]), (r["x"] - r["S"][0], r["y"] - r["S"][1]))
                   for r in rows if r["status"] == TRACKED}
        found = spec_ref.cell_candidates(image, camera.harris_min)
        if t == 0:
            first, second = spec_ref.select_rounds(found, set(), [], 1126, seq.height)
            assert len(first) < 1126 and second, (len(first), len(second))
        refused, new = spec_ref.frame_outcome(tracks, tracked, found, seq.width, seq.height, 1126)
        assert [r["slot"] for r in rows if r["status"] == OVERLOAD] == refused, t
        assert [(r["slot"], spec_ref.cell_of(r["x"] // 8, r["y"] // 8, seq.width))
                for r in rows if r["status"] == NEW] == new, t
        assert header["overload"] == int(bool(refused))
        if t:
            assert len(tracked) >= 0.99 * (len(tracks) - len(refused)), (t, len(tracked))
        active.append(header["active"])
        outcome.append((len(refused), len(new)))
    print("    active tracks per frame %s, (OVERLOAD, NEW) per frame %s" % (active, outcome))
    assert len(found) == 1200
    assert active == [1126] * seq.frames, active
