"""List format, ordering, admission, seeding, aborts and the list ring."""

from collections import Counter

import numpy as np
import pytest

import spec_ref
from common import (LINK_LOST, MEMORY_ERROR, NEW, OVERLOAD, TRACKED, History, custom_sequence,
                    model, sequence)
from common import decode_record as decode

HARRIS_MIN = 20000
LIMIT = spec_ref.ADMISSION_LIMIT


def camera(seq, **args):
    return History(model().Camera(width=seq.width, height=seq.height, **args))


cell_of = spec_ref.cell_of


def candidates(image):
    return spec_ref.cell_candidates(image, HARRIS_MIN)


def next_key(record, height):
    """Stripe key in the next frame of a TRACKED or NEW record."""
    if record["status"] == NEW:
        return spec_ref.seed_key(record["x"] // 8, record["y"] // 8, height)
    velocity = (record["x"] - record["S"][0], record["y"] - record["S"][1])
    return spec_ref.stripe_key((record["x"], record["y"]), velocity, height)


def check_list(history, index, camera_number):
    header, rows, track_list = history.lists[index]
    assert header["marker"] == 0xA5
    assert header["camera"] == camera_number
    assert header["frame"] == index
    assert header["count"] == len(rows) == len(track_list.records)
    assert header["zero"] == 0
    assert header["band_overwrite"] == 0
    assert header["overload"] == int(any(r["status"] == OVERLOAD for r in rows))
    assert header["active"] == len(history.position)
    assert all(r["zero"] == 0 for r in rows)


def test_header_record_fields_and_ages():
    seq = sequence("drift", 21, 1280, 96, 6)
    history = camera(seq, camera=1)
    ages = {}
    for t in range(seq.frames):
        history.frame(seq.render(t))
        check_list(history, t, 1)
        header, rows, _ = history.lists[t]
        assert header["link_lost"] == header["memory_error"] == header["drops"] == 0
        for r in rows:
            if r["status"] == NEW:
                assert r["age"] == 0 and r["cost"] == 0
                assert r["x"] % 8 == 0 and r["y"] % 8 == 0
                assert 8 <= r["x"] // 8 <= seq.width - 9 and 8 <= r["y"] // 8 <= seq.height - 9
            elif r["status"] == TRACKED:
                assert r["age"] == ages[r["slot"]] + 1
                assert 0 <= r["cost"] <= 600
            else:
                assert r["age"] == ages[r["slot"]]
                assert (r["x"], r["y"]) == r["S"]
                assert r["cost"] <= 600
                if r["status"] == OVERLOAD:
                    assert r["cost"] == 0
        ages = {r["slot"]: r["age"] for r in rows if r["status"] in (NEW, TRACKED)}


def seeding_run(max_tracks, width=1280):
    """Checks the order and the seeding of every list, and counts how often each part of
    the stripe test changed the outcome: candidates selected only because those in full
    stripes were not eligible, selected candidates dropped in cell order, and candidates
    taken by the second round."""
    seq = sequence("drift", 22, width, 120, 5)
    history = camera(seq, max_tracks=max_tracks)
    promoted = dropped = second_round = 0
    for t in range(seq.frames):
        image = seq.render(t)
        held_before = set(history.position)
        header, rows = history.frame(image)
        old = [r for r in rows if r["status"] != NEW]
        new = [r for r in rows if r["status"] == NEW]
        assert rows == old + new
        assert {r["slot"] for r in old} == held_before

        order = [(spec_ref.stripe_key(r["S"], r["V"], seq.height), r["slot"]) for r in old]
        assert order == sorted(order)

        kept = [r for r in old if r["status"] == TRACKED]
        kept_slots = {r["slot"] for r in kept}
        free = [slot for slot in range(max_tracks) if slot not in kept_slots]
        assert [r["slot"] for r in new] == free[:len(new)]
        cells = [cell_of(r["x"] // 8, r["y"] // 8, seq.width) for r in new]
        assert cells == sorted(cells) and len(set(cells)) == len(cells)

        blocked = {cell_of((r["x"] + 4) >> 3, (r["y"] + 4) >> 3, seq.width) for r in kept}
        kept_keys = [next_key(r, seq.height) for r in kept]
        found = candidates(image)
        first, second = spec_ref.select_rounds(found, blocked, kept_keys, len(free), seq.height)
        assert sorted(first + second) == cells, (max_tracks, t, len(first), len(second), len(cells))
        for r, cell in zip(new, cells):
            assert (r["x"] // 8, r["y"] // 8) == found[cell][1:], (max_tracks, t, cell)

        count = np.bincount(kept_keys, minlength=seq.height // 8)
        ranked = sorted((cell for cell in found if cell not in blocked),
                        key=lambda cell: (-found[cell][0], cell))
        eligible = [cell for cell in ranked
                    if count[spec_ref.seed_key(*found[cell][1:], seq.height)] < LIMIT]
        promoted += len(set(eligible[:len(free)]) - set(ranked[:len(free)]))
        dropped += min(len(free), len(eligible)) - len(first)
        second_round += len(second)
    return promoted, dropped, second_round


def test_order_and_seeding():
    # Free slots to spare: the stripe test drops selected candidates in cell order.
    assert seeding_run(1126)[1] > 0

    # Few free slots: a candidate in a full stripe must not take a place in the selection.
    assert seeding_run(180)[0] > 0

    # 64 cells a row crowd the keys, so the first round falls short and the second one
    # takes candidates.
    assert seeding_run(250, width=2048)[2] > 0


def round_scene():
    """Placed corners with one strength band a cell row: 40 in key 2 (third strongest),
    30 in key 5 (strongest), 30 in key 7 and 10 in key 10 (weakest)."""
    width, height = 1280, 96
    rng = np.random.default_rng(29)
    groups = ((14.5, 40, (74.0, 80.0)), (37.5, 30, (110.0, 116.0)), (54.5, 30, (90.0, 96.0)),
              (78.5, 10, (66.0, 70.0)))
    points = []
    for y, count, (low, high) in groups:
        for column in sorted(rng.permutation(width // 32)[:count]):
            points.append([32 * column + 8 + rng.uniform(0.0, 14.0), y, int(rng.integers(2)),
                           float(rng.uniform(low, high))])
    return custom_sequence([{"dx": 0.0, "dy": 0.0}] * 2, width, height, 30, corners=points,
                           corner_sigma=5.0, corner_sharpness=0.6, contrast=12.0)


def test_second_seeding_round():
    seq = round_scene()
    image, next_image = seq.render(0), seq.render(1)
    found = candidates(image)
    keys = Counter(spec_ref.seed_key(x, y, seq.height) for _, x, y in found.values())
    assert keys[5] > LIMIT and keys[7] > LIMIT, keys

    for max_tracks in (50, 65):
        first, second = spec_ref.select_rounds(found, set(), [], max_tracks, seq.height)
        taken = sorted(first + second)
        taken_keys = Counter(spec_ref.seed_key(*found[cell][1:], seq.height) for cell in taken)
        print("    %d slots: first round %d, second round %d, by key %s"
              % (max_tracks, len(first), len(second), sorted(taken_keys.items())))
        assert len(first) < max_tracks and second
        assert max(taken_keys.values()) == LIMIT
        # some second-round cells come before first-round ones, so the list interleaves them
        assert taken != first + second
        if max_tracks == 50:
            assert len(taken) == max_tracks
        else:
            # the second round falls short too, and a third one would have found these
            room = [cell for cell in found if cell not in taken
                    and taken_keys[spec_ref.seed_key(*found[cell][1:], seq.height)] < LIMIT]
            assert len(taken) < max_tracks and room, (len(taken), len(room))

        history = camera(seq, max_tracks=max_tracks)
        header, rows = history.frame(image)
        check_list(history, 0, 0)
        assert all(r["status"] == NEW for r in rows)
        assert [cell_of(r["x"] // 8, r["y"] // 8, seq.width) for r in rows] == taken
        assert [r["slot"] for r in rows] == list(range(len(taken)))
        assert [(r["x"] // 8, r["y"] // 8) for r in rows] == [found[cell][1:] for cell in taken]

        # the next frame tracks them all and seeds the slots left, from the spec's rules
        tracks = {slot: (history.position[slot], history.velocity[slot]) for slot in history.position}
        header, rows = history.frame(next_image)
        check_list(history, 1, 0)
        tracked = {r["slot"]: ((r["x"], r["y"]), (r["x"] - r["S"][0], r["y"] - r["S"][1]))
                   for r in rows if r["status"] == TRACKED}
        assert len(tracked) == len(taken)
        refused, new = spec_ref.frame_outcome(tracks, tracked, candidates(next_image), seq.width,
                                              seq.height, max_tracks)
        assert not refused and header["overload"] == 0
        assert [(r["slot"], cell_of(r["x"] // 8, r["y"] // 8, seq.width))
                for r in rows if r["status"] == NEW] == new
        assert len(new) == (0 if max_tracks == 50 else max_tracks - len(taken))


def test_selection_with_few_free_slots():
    seq = sequence("static", 23, 1280, 96, 2)
    history = camera(seq, max_tracks=37)
    image = seq.render(0)
    header, rows = history.frame(image)
    found = candidates(image)
    assert len(found) > 37
    taken = spec_ref.select(found, set(), [], 37, seq.height)
    assert [cell_of(r["x"] // 8, r["y"] // 8, seq.width) for r in rows] == taken
    assert [r["slot"] for r in rows] == list(range(len(taken)))
    header, rows = history.frame(seq.render(1))
    assert header["active"] <= 37


def test_overload_beyond_the_admission_limit():
    # A static textured band in key 5 and two textured bands that move 6 rows a frame
    # towards it, from keys 3 and 4 down and from keys 6 and 7 up. With the prediction of
    # one stripe, all three meet in key 5 at the start of frame 2.
    width, height = 2048, 96
    flat = [{"rect": [-300.0, -300.0, width + 300.0, 35.5], "level": 110.0},
            {"rect": [-300.0, 44.5, width + 300.0, height + 300.0], "level": 110.0}]
    bands = [{"rect": [-300.0, 21.5, width + 300.0, 29.5], "velocity": [0.0, 6.0]},
             {"rect": [-300.0, 49.5, width + 300.0, 58.5], "velocity": [0.0, -6.0]}]
    seq = custom_sequence([{"dx": 0.0, "dy": 0.0}] * 2, width, height, 24, flat=flat,
                          occluders=bands)
    history = camera(seq)
    seeded_in = {}
    for t in range(2):
        header, rows = history.frame(seq.render(t))
        assert header["overload"] == 0
        kept = Counter(next_key(r, height) for r in rows if r["status"] == TRACKED)
        new = Counter(next_key(r, height) for r in rows if r["status"] == NEW)
        for key in new:
            assert kept[key] + new[key] <= LIMIT, (t, key, kept[key], new[key])
        seeded_in.update((r["slot"], next_key(r, height)) for r in rows if r["status"] == NEW)

    # frame 1 keeps more than the limit for key 5 and so seeds none there
    assert kept[5] > LIMIT and new[5] == 0, (kept[5], new[5])

    header, rows = history.frame(seq.render(2))
    by_key = {}
    for r in rows:
        if r["status"] != NEW:
            by_key.setdefault(spec_ref.stripe_key(r["S"], r["V"], height), []).append(r)
    assert len(by_key[5]) > LIMIT, {k: len(g) for k, g in by_key.items()}
    assert {seeded_in[r["slot"]] for r in by_key[5]} >= {3, 5, 7}
    for group in by_key.values():
        slots = [r["slot"] for r in group]
        assert slots == sorted(slots)
        for number, r in enumerate(group):
            assert (r["status"] == OVERLOAD) == (number >= LIMIT), (number, r["status"])
    assert header["overload"] == 1
    check_list(history, 2, 0)


def test_static_scene_refuses_no_new_track():
    # The first and last cell rows have 16 rows inside the margin. Flat rows around them
    # leave texture on rows 12 to 20 and 700 to 708 only, so that their corners crowd
    # keys 2 and 88 beyond the limit.
    width, height = 1280, 720
    flat = [{"rect": [-300.0, -300.0, width + 300.0, 11.5], "level": 120.0},
            {"rect": [-300.0, 20.5, width + 300.0, 24.0], "level": 120.0},
            {"rect": [-300.0, 696.0, width + 300.0, 699.5], "level": 120.0},
            {"rect": [-300.0, 708.5, width + 300.0, height + 300.0], "level": 120.0}]
    seq = sequence("static", 28, width, height, 5, flat=flat)
    history = camera(seq)
    found, lists = [], []
    seeded = set()
    for t in range(seq.frames):
        image = seq.render(t)
        header, rows = history.frame(image)
        found.append(candidates(image))
        refused = [r["slot"] for r in rows if r["status"] == OVERLOAD]
        new = [r["slot"] for r in rows if r["status"] == NEW]
        lists.append((len(refused), len(seeded & set(refused)), len(new)))
        seeded = set(new)
    crowd = np.bincount([spec_ref.seed_key(x, y, seq.height) for _, x, y in found[0].values()])
    with_rule = spec_ref.static_lists(found, seq.height, 1126)
    without_rule = spec_ref.static_lists(found, seq.height, 1126, stripe_room=False)
    print("    candidates in keys 2 and 88: %d, %d" % (crowd[2], crowd[88]))
    print("    model (OVERLOAD, of them new, NEW) per frame %s" % lists)
    print("    without the stripe test %s" % without_rule)

    assert crowd[2] > LIMIT and crowd[88] > LIMIT
    assert lists == with_rule
    assert lists[0][2] == 1126
    assert all(overloads == 0 for overloads, _, _ in lists)
    for unchecked, refused_new, _ in without_rule[1:]:
        assert unchecked >= 8 and refused_new == unchecked


def abort_check(history, track_list, status, flag):
    assert track_list is not None, "no list"
    before = dict(history.position)
    header, rows = history.feed(track_list)
    other = {"link_lost": "memory_error", "memory_error": "link_lost"}[flag]
    assert header[flag] == 1 and header[other] == 0
    assert header["band_overwrite"] == header["overload"] == 0
    assert header["active"] == 0 and header["count"] == len(before)
    assert [r["slot"] for r in rows] == sorted(before)
    for r in rows:
        assert r["status"] == status
        assert (r["x"], r["y"]) == before[r["slot"]]
        assert r["cost"] == 0


def test_link_lost_and_memory_error_lists():
    seq = sequence("drift", 25, 1280, 96, 6)
    history = camera(seq)
    history.frame(seq.render(0))
    history.frame(seq.render(1))
    abort_check(history, history.camera.lost(), LINK_LOST, "link_lost")
    header, rows = history.frame(seq.render(2))
    assert rows and all(r["status"] == NEW for r in rows)
    history.frame(seq.render(3))
    abort_check(history, history.camera.memerr(), MEMORY_ERROR, "memory_error")
    header, rows = history.frame(seq.render(4))
    assert rows and all(r["status"] == NEW for r in rows)
    assert [h["frame"] for h, _, _ in history.lists] == list(range(7))


def test_beats_without_frame_start():
    # Waiting after reset and after a loss, the camera drops such beats without
    # a list. After a finished frame, or after a memory-error list between
    # frames, they abort the next frame.
    seq = sequence("drift", 28, 1280, 96, 6)
    history = camera(seq)
    assert history.camera.beats() is None
    assert history.camera.frame_count == 0 and history.camera.ring.register() == 0
    header, rows = history.frame(seq.render(0))
    assert header["frame"] == 0 and history.lists[0][2].slot == 0
    assert rows and all(r["status"] == NEW for r in rows)
    history.frame(seq.render(1))
    abort_check(history, history.camera.beats(), LINK_LOST, "link_lost")
    assert history.camera.losses == 1
    assert history.camera.beats() is None
    assert history.camera.event("beats") is None
    header, rows = history.frame(seq.render(2))
    assert header["frame"] == 3 and rows and all(r["status"] == NEW for r in rows)
    abort_check(history, history.camera.memerr(), MEMORY_ERROR, "memory_error")
    track_list = history.camera.beats()
    abort_check(history, track_list, LINK_LOST, "link_lost")
    assert track_list.records == [] and history.camera.losses == 2
    assert history.camera.beats() is None
    assert [h["frame"] for h, _, _ in history.lists] == list(range(6))

    # A reset is a new camera: the cut frame gives nothing and numbering restarts
    history = camera(seq)
    assert history.camera.beats() is None
    header, rows = history.frame(seq.render(3))
    assert header["frame"] == 0 and rows and all(r["status"] == NEW for r in rows)


def check_counters(history, losses, memory_errors):
    cam = history.camera
    registers = cam.registers()
    last = history.lists[-1][2]
    assert registers["FRAME_COUNT"] == cam.frame_count == len(history.lists)
    assert registers["LAST_LIST"] == last.slot | (last.frame << 16)
    assert registers["ACTIVE"] == len(history.position)
    assert registers["LOSSES"] == cam.losses == losses
    assert cam.memory_errors == memory_errors


def numbering(history):
    """Frame number, ring slot and abort flags (29, 30) of every list."""
    return [(h["frame"], t.slot, h["link_lost"], h["memory_error"]) for h, _, t in history.lists]


def seeds_only(history, image):
    header, rows = history.frame(image)
    assert rows and all(r["status"] == NEW for r in rows)
    assert [r["slot"] for r in rows] == list(range(len(rows)))
    assert header["count"] == header["active"] == len(rows)
    return header


@pytest.mark.parametrize("cut", ["beats", "lost"])
def test_loss_after_memory_error_between_frames(cut):
    seq = sequence("drift", 31, 1280, 96, 3)
    history = camera(seq)
    history.frame(seq.render(0))
    header, _ = history.frame(seq.render(1))
    held = header["active"]
    assert held > 0

    # stand-alone error list, every held track at S in slot order
    abort_check(history, history.camera.memerr(), MEMORY_ERROR, "memory_error")
    assert history.lists[2][0]["count"] == held
    check_counters(history, losses=0, memory_errors=1)

    # The error list leaves the camera running, so the cut aborts the next frame
    # with a list of the now empty table.
    track_list = getattr(history.camera, cut)()
    abort_check(history, track_list, LINK_LOST, "link_lost")
    assert track_list.records == []
    check_counters(history, losses=1, memory_errors=1)
    assert history.camera.beats() is None

    seeds_only(history, seq.render(2))
    check_counters(history, losses=1, memory_errors=1)
    assert numbering(history) == [(0, 0, 0, 0), (1, 1, 0, 0), (2, 2, 0, 1), (3, 3, 1, 0),
                                  (4, 0, 0, 0)]


@pytest.mark.parametrize("after", ["reset", "loss"])
def test_memory_error_while_waiting(after):
    seq = sequence("drift", 32, 1280, 96, 3)
    history = camera(seq)
    if after == "loss":
        history.frame(seq.render(0))
        history.frame(seq.render(1))
        abort_check(history, history.camera.lost(), LINK_LOST, "link_lost")
    losses = history.camera.losses
    first = len(history.lists)

    # no records, since the table is empty
    track_list = history.camera.memerr()
    abort_check(history, track_list, MEMORY_ERROR, "memory_error")
    assert track_list.records == [] and track_list.frame == first
    check_counters(history, losses=losses, memory_errors=1)

    # still waiting, so stray beats give nothing
    assert history.camera.beats() is None
    assert history.camera.event("beats") is None
    check_counters(history, losses=losses, memory_errors=1)

    header = seeds_only(history, seq.render(2))
    assert header["frame"] == first + 1
    check_counters(history, losses=losses, memory_errors=1)
    expected = [(0, 0, 0, 0), (1, 1, 0, 0), (2, 2, 1, 0)] if after == "loss" else []
    expected += [(first, first % 4, 0, 1), (first + 1, (first + 1) % 4, 0, 0)]
    assert numbering(history) == expected


def test_memory_error_within_frame():
    seq = sequence("drift", 33, 1280, 96, 3)
    history = camera(seq)
    history.frame(seq.render(0))
    header, _ = history.frame(seq.render(1))
    held = header["active"]
    assert held > 0

    # The cut frame gives only the error list, and the pyramid still takes it
    # to its end, so stray beats after it abort the next frame.
    abort_check(history, history.camera.memerr(in_frame=True), MEMORY_ERROR, "memory_error")
    assert history.lists[2][0]["count"] == held
    track_list = history.camera.beats()
    abort_check(history, track_list, LINK_LOST, "link_lost")
    assert track_list.records == []
    check_counters(history, losses=1, memory_errors=1)
    assert history.camera.beats() is None

    seeds_only(history, seq.render(2))
    assert numbering(history) == [(0, 0, 0, 0), (1, 1, 0, 0), (2, 2, 0, 1), (3, 3, 1, 0),
                                  (4, 0, 0, 0)]

    # first frame after reset, waiting before it
    history = camera(seq)
    abort_check(history, history.camera.memerr(in_frame=True), MEMORY_ERROR, "memory_error")
    track_list = history.camera.beats()
    abort_check(history, track_list, LINK_LOST, "link_lost")
    check_counters(history, losses=1, memory_errors=1)
    assert numbering(history) == [(0, 0, 0, 1), (1, 1, 1, 0)]


def test_memory_error_events():
    seq = sequence("drift", 34, 1280, 96, 1)
    image = seq.render(0)
    between, within = camera(seq), camera(seq)
    for history, kind in ((between, "memerr"), (within, "frame_memerr")):
        history.frame(image)
        abort_check(history, history.camera.event("beats"), LINK_LOST, "link_lost")
        abort_check(history, history.camera.event(kind), MEMORY_ERROR, "memory_error")
        check_counters(history, losses=1, memory_errors=1)

    # waiting after the loss: only the error within a frame ends that
    assert between.camera.event("beats") is None
    abort_check(within, within.camera.event("beats"), LINK_LOST, "link_lost")
    check_counters(within, losses=2, memory_errors=1)

    with pytest.raises(ValueError):
        between.camera.event("memory_error")



@pytest.mark.parametrize("call", ["memerr", "event"])
def test_memory_error_with_a_loss(call):
    seq = sequence("drift", 35, 1280, 96, 3)
    history = camera(seq)
    history.frame(seq.render(0))
    header, _ = history.frame(seq.render(1))
    held = header["active"]
    assert held > 0

    # A loss and an error in one cycle give one MEMORY_ERROR list and count no loss
    cam = history.camera
    track_list = cam.memerr(lost=True) if call == "memerr" else cam.event("lost_memerr")
    abort_check(history, track_list, MEMORY_ERROR, "memory_error")
    assert len(track_list.records) == held
    check_counters(history, losses=0, memory_errors=1)

    # the loss cut the pyramid, so the camera waits for a frame start
    assert cam.beats() is None
    assert cam.event("beats") is None
    check_counters(history, losses=0, memory_errors=1)

    header = seeds_only(history, seq.render(2))
    assert header["frame"] == 3
    check_counters(history, losses=0, memory_errors=1)
    assert numbering(history) == [(0, 0, 0, 0), (1, 1, 0, 0), (2, 2, 0, 1), (3, 3, 0, 0)]

def ring_run(reader, frames, actions=None):
    seq = sequence("static", 26, 320, 96, 1)
    package = model()
    cam = package.Camera(width=320, height=96, reader=reader)
    image = seq.render(0)
    slots, drops = [], []
    for number in range(frames):
        if actions and number in actions:
            actions[number](cam)
        track_list = cam.frame(image)
        header = track_list.header
        assert (header >> 56) == 0xA5
        slots.append(track_list.slot)
        drops.append((header >> 33) & 0xFF)
    return slots, drops


def test_ring_reader_ack():
    assert ring_run("ack", 6) == ([0, 1, 2, 3, 0, 1], [0] * 6)


def test_ring_reader_none():
    assert ring_run("none", 7) == ([0, 1, 2, 3, 0, 1, 2], [0, 0, 0, 0, 1, 1, 1])


def test_ring_lock_and_ack():
    # slot 0 locked with 1 to 3 full: the oldest unlocked full slot is dropped, then
    # after the acknowledgements the writer takes the next free slot in ring order
    actions = {4: lambda cam: cam.lock(0), 8: lambda cam: cam.ack(0), 9: lambda cam: cam.ack(2)}
    slots, drops = ring_run("manual", 10, actions)
    assert slots == [0, 1, 2, 3, 1, 2, 3, 1, 0, 2], slots
    assert drops == [0, 0, 0, 0, 1, 1, 1, 1, 0, 0], drops


def test_age_saturates_at_2047():
    seq = sequence("static", 27, 320, 96, 1)
    image = seq.render(0)
    cam = model().Camera(width=320, height=96, max_tracks=4)
    ages = []
    for number in range(2051):
        records = [decode(word) for word in cam.frame(image).records]
        assert all(r["status"] == (NEW if number == 0 else TRACKED) for r in records)
        ages.append(sorted({r["age"] for r in records}))
    assert ages[0] == [0] and ages[1] == [1] and ages[2046] == [2046]
    assert ages[2047] == ages[2048] == ages[2050] == [2047]
