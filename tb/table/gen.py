#!/usr/bin/env python3
"""Stimulus and model lists for the track table testbench."""

import argparse
import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
import model.trk_model as tm  # noqa: E402

# Event kinds shared with tb_table.v
FRAME, LOST_MID, LOST_AFTER, MEMERR_MID, MEMERR_IDLE, DISABLED, RESET = range(7)
(HDR_AFTER, HDR_ERR, ERR_AT_START, ERR_BEFORE_START, ERR_AT_START_DISABLED, ERR_TRIPLE,
 ERR_PRE_ISSUE, ERR_ISSUE, LOSS_ERR_IDLE, LOSS_ERR_OPEN, QUEUE_FULL) = range(7, 18)
# Ring operations before an event
OP_NONE, OP_LOCK, OP_UNLOCK, OP_LOCK_AT_START, OP_ACK_AT_START = range(5)


class Scripted:
    """Engine results and candidates in place of the model's image steps.

    The model's Camera then runs its own sort, admission, records, seeding,
    ring and aborts on them, and the testbench replays the same results.
    """

    def __init__(self, rng, width, height):
        self.rng = rng
        self.width = width
        self.height = height
        self.results = []
        self.jobs = []
        self.tracked_share = 0.75
        self.crowd_others = None

    def match_tracks(self, prev_pyr, cur_pyr, patches, S, V, texture_min, unique_ratio,
                     path_cost_max=None):
        n = len(S)
        rng = self.rng
        status = np.zeros(n, dtype=np.int64)
        cost = rng.integers(0, 601, n)
        D = np.zeros((n, 2), dtype=np.int64)
        for i in range(n):
            if rng.random() < self.tracked_share:
                big = rng.random() < 0.15
                span = (700, 400) if big else (150, 100)
                D[i] = (rng.integers(-span[0], span[0] + 1), rng.integers(-span[1], span[1] + 1))
                c = S[i] + D[i]
                C = (c + 4) >> 3
                if not (8 <= C[0] <= self.width - 9 and 8 <= C[1] <= self.height - 9):
                    D[i] = (0, 0)
            else:
                status[i] = rng.choice([2, 3, 4, 5, 6, 7, 10])
                D[i] = (rng.integers(-300, 301), rng.integers(-300, 301))
        c = S + D
        C = (c + 4) >> 3
        for i in range(n):
            self.results.append((int(status[i]), int(c[i, 0]) & 0x3FFF, int(c[i, 1]) & 0x1FFF,
                                 int(D[i, 0]) & 0xFFFF, int(D[i, 1]) & 0xFFFF,
                                 int(C[i, 0]) & 0x7FF, int(C[i, 1]) & 0x3FF, int(cost[i])))
            self.jobs.append((int(S[i, 0]), int(S[i, 1]), int(V[i, 0]), int(V[i, 1])))
        return {"status": status, "cost": cost, "c": c, "D": D, "C": C,
                "patches": np.zeros((n, 13, 13), dtype=np.uint8)}

    def candidates(self, style):
        rng = self.rng
        cols, rows = self.width // 32, self.height // 24
        cells = cols * rows
        result = np.zeros(cells, dtype=tm.CANDIDATE_DTYPE)
        # Crowd: one cell row of strong corners on a single key, and one of
        # weak corners whose last quarter is on the next key, around enough
        # others that the weak row is the first choice of the second round in
        # an empty table
        strong_row, weak_row = rows // 2, (rows // 2 + 2) % rows
        others = [cell for cell in range(cells) if cell // cols not in (strong_row, weak_row)]
        left_out = set(rng.choice(others, max(len(others) - self.crowd_others, 0),
                                  replace=False).tolist()) if style == "crowd" else set()
        for cell in range(cells):
            col, row = cell % cols, cell // cols
            if style == "crowd":
                valid = cell not in left_out
                if row in (strong_row, weak_row):
                    key = 200 if row == strong_row else 90
                    dx = int(rng.integers(0, 32))
                    dy = 18 if row == weak_row and 4 * col >= 3 * cols else 6
                else:
                    key = int(rng.integers(100, 140))
                    dx, dy = int(rng.integers(0, 32)), int(rng.integers(0, 24))
            elif style == "empty":
                valid, key, dx, dy = False, 0, 0, 0
            elif style == "cluster":
                valid = row == 2
                key = 100 + (cell % 3)
                dx, dy = int(rng.integers(0, 32)), 1
            elif style == "sparse":
                valid = rng.random() < 0.3
                key = int(rng.integers(0, 248))
                dx, dy = int(rng.integers(0, 32)), int(rng.integers(0, 24))
            else:
                valid = rng.random() < 0.85
                key = int(rng.integers(150, 156))
                dx, dy = int(rng.integers(0, 32)), int(rng.integers(0, 24))
            x = min(max(col * 32 + dx, 8), self.width - 9)
            y = min(max(row * 24 + dy, 8), self.height - 9)
            result[cell] = (valid, x, y, 0, key if valid else 0)
        return result


# Seeding that a case must reach, checked on the RTL's selections. A top
# slot of None stands for the last slot.
NEEDS = {
    "full": [("second_round", 1), ("first_only", 1), ("top_slot", None)],
    "second": [("second_round", 4), ("second_refused", 2), ("count_only", 1),
               ("top_slot", None), ("abort_marking", 1), ("abort_final", 1)],
    "second_short": [("second_round", 2), ("second_refused", 2), ("first_only", 1),
                     ("top_slot", None), ("abort_marking", 1), ("abort_final", 1)],
}


def scenario(name):
    """Steps: (kind, when, ring ops, overlap, candidate style)."""
    steps = []

    def add(kind, when=0, ops=(), overlap=False, style="dense"):
        steps.append((kind, when, tuple(ops), overlap, style))

    if name == "corners":
        every = [("ack", 0), ("ack", 1), ("ack", 2), ("ack", 3)]
        add(FRAME, style="cluster")
        add(FRAME, ops=every)
        # Errors after the header write and in its response
        add(HDR_AFTER, ops=every)
        add(FRAME, ops=every)
        add(HDR_ERR, ops=every)
        add(FRAME, ops=every)
        add(FRAME, ops=every)
        # Errors at a frame start, enabled and disabled, and a cycle before
        add(ERR_AT_START, ops=every)
        add(FRAME, ops=every)
        add(FRAME, ops=every)
        add(ERR_BEFORE_START, ops=every)
        add(FRAME, ops=every)
        add(ERR_AT_START_DISABLED, ops=every)
        add(FRAME, ops=every)
        add(FRAME, ops=every)
        # Three errors in a row on an idle table
        add(ERR_TRIPLE, ops=every)
        add(FRAME, ops=every)
        add(FRAME, ops=every, style="cluster")
        # Errors a cycle before the header issue and in it, under a full ring
        add(FRAME, ops=every)
        add(FRAME)
        add(FRAME)
        add(FRAME)
        add(ERR_PRE_ISSUE)
        add(FRAME, ops=every, style="cluster")
        add(FRAME)
        add(FRAME)
        add(FRAME)
        add(ERR_ISSUE)
        # Acknowledgements in the list-start cycle under a full ring
        add(FRAME, ops=every)
        add(FRAME)
        add(FRAME)
        add(FRAME)
        add(FRAME, ops=[("ack_at_start", "oldest")])
        add(FRAME, ops=[("ack_at_start", "newest")])
        # A loss between frames and an error in one cycle
        add(FRAME, ops=every)
        add(LOSS_ERR_IDLE, ops=every)
        add(FRAME, ops=every)
        add(FRAME, ops=every)
        add(LOSS_ERR_OPEN, ops=every)
        add(FRAME, ops=every)
        add(FRAME, ops=every)
        # A loss and an error that find the queue full
        add(QUEUE_FULL, ops=every)
        add(FRAME, ops=every)
        add(FRAME, ops=every)
        return steps

    if name in ("second", "second_short"):
        # First rounds that fall short, a frame without candidates and memory
        # errors in the marking pass and in the final take pass
        add(FRAME, style="crowd")
        add(FRAME, ops=[("ack", 0)], style="crowd")
        add(FRAME, ops=[("ack", 1)], style="crowd")
        add(MEMERR_MID, -10 if name == "second" else -2, ops=[("ack", 2)], style="crowd")
        add(FRAME, ops=[("ack", 3)], style="crowd")
        add(FRAME, ops=[("ack", 0)], style="dense")
        add(FRAME, ops=[("ack", 1)], style="empty")
        add(FRAME, ops=[("ack", 2)], style="crowd")
        add(MEMERR_MID, -24 if name == "second" else -5, ops=[("ack", 3)], style="crowd")
        add(FRAME, ops=[("ack", 0)], style="crowd")
        add(FRAME, ops=[("ack", 1)], style="crowd")
        return steps

    if name == "short":
        add(FRAME, ops=[("ack", 0)])
        add(FRAME, ops=[("ack", 0)])
        add(FRAME, ops=[("ack", 1)])
        add(LOST_MID, 5, ops=[("ack", 2)])
        add(FRAME, ops=[("ack", 3)])
        add(FRAME, ops=[("ack", 0)])
        return steps

    # Fill the table, then cluster one stripe to force overloads
    add(FRAME, style="cluster")
    add(FRAME, ops=[("ack", 0)])
    add(FRAME, ops=[("ack", 1)], style="dense")
    add(FRAME, ops=[("ack", 2)], style="sparse")
    add(FRAME, ops=[("ack", 3)])
    # Ring without a reader: the oldest full slot is dropped
    add(FRAME)
    add(FRAME)
    add(FRAME)
    # A locked slot under a full ring
    add(FRAME, ops=[("lock", 2)])
    add(FRAME)
    # Lock and list start in the same cycle
    add(FRAME, ops=[("ack", 0), ("ack", 1), ("lock_at_start",)])
    add(FRAME, ops=[("unlock",), ("ack", 0), ("ack", 1), ("ack", 2), ("ack", 3)])
    # Aborts
    add(LOST_MID, 30, ops=[("ack", 0), ("ack", 1), ("ack", 2), ("ack", 3)])
    add(FRAME, ops=[("ack", 0), ("ack", 1), ("ack", 2), ("ack", 3)], style="cluster")
    add(FRAME, ops=[("ack", 0), ("ack", 1), ("ack", 2), ("ack", 3)])
    add(MEMERR_MID, 40)
    add(FRAME, ops=[("ack", 0), ("ack", 1), ("ack", 2), ("ack", 3)])
    add(FRAME)
    add(LOST_AFTER)
    add(FRAME, ops=[("ack", 0), ("ack", 1), ("ack", 2), ("ack", 3)])
    add(FRAME)
    add(MEMERR_MID, -1)
    add(FRAME)
    add(MEMERR_IDLE)
    add(LOST_MID, 0)
    add(FRAME)
    add(DISABLED)
    add(FRAME)
    add(MEMERR_MID, 0)
    add(FRAME)
    # Reset in the middle of a frame, next frame in the first cycle after it
    add(RESET, 25)
    add(FRAME, ops=[("ack", 0)])
    add(FRAME, ops=[("ack", 1)])
    # Frames back to back, each starting while the previous one finishes
    add(FRAME, overlap=True)
    add(FRAME, overlap=True)
    add(FRAME, overlap=True, style="sparse")
    add(LOST_MID, 3, overlap=True)
    add(FRAME, overlap=True)
    add(FRAME, overlap=True)
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="full")
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--height", type=int, default=720)
    parser.add_argument("--tracks", type=int, default=1126)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    script = Scripted(rng, args.width, args.height)
    script.crowd_others = args.tracks - args.width // 32
    tm.match_tracks = script.match_tracks
    tm.track_result = lambda batch, index: None
    tm.Pyramid = lambda img8: object()
    pending = {}
    tm.cell_candidates = lambda img8, harris_min, response=None: pending["cand"]

    cam = tm.Camera(width=args.width, height=args.height, max_tracks=args.tracks,
                    camera=0, reader="manual")
    image = np.zeros((args.height, args.width), dtype=np.uint8)
    cells = (args.width // 32) * (args.height // 24)

    os.makedirs(args.out, exist_ok=True)
    events = open(os.path.join(args.out, "events.txt"), "w")
    results = open(os.path.join(args.out, "results.hex"), "w")
    offsets = open(os.path.join(args.out, "offsets.hex"), "w")
    cands = open(os.path.join(args.out, "cands.hex"), "w")
    expected = open(os.path.join(args.out, "expected.txt"), "w")
    jobs_out = open(os.path.join(args.out, "jobs_expected.txt"), "w")
    seeds_out = open(os.path.join(args.out, "seeds_expected.txt"), "w")

    def write_candidates(cand):
        for cell in range(cells):
            word = 0
            if cand[cell]["valid"]:
                word = ((1 << 18) | (int(cand[cell]["key"]) << 10)
                        | ((int(cand[cell]["x"]) % 32) << 5) | (int(cand[cell]["y"]) % 24))
            cands.write("%05x\n" % word)

    def new_camera():
        return tm.Camera(width=args.width, height=args.height, max_tracks=args.tracks,
                         camera=0, reader="manual")

    steps = scenario(args.case)
    pyramid_frame = 0
    result_count = 0
    lists = []
    for kind, when, ops, overlap, style in steps:
        ack_mask = 0
        lock_op, lock_slot = OP_NONE, 0
        for op in ops:
            if op[0] == "ack":
                cam.ack(op[1])
                ack_mask |= 1 << op[1]
            elif op[0] == "lock":
                cam.lock(op[1])
                lock_op, lock_slot = OP_LOCK, op[1]
            elif op[0] == "lock_at_start":
                # Lock the slot that the list would take, so the lock must win
                slot = copy.deepcopy(cam.ring).start()
                cam.lock(slot)
                lock_op, lock_slot = OP_LOCK_AT_START, slot
            elif op[0] == "ack_at_start":
                full = [x for x in range(4) if cam.ring.state[x] == cam.ring.FULL]
                order = sorted(full, key=lambda x: cam.ring.written[x])
                slot = order[0] if op[1] == "oldest" else order[-1]
                cam.ack(slot)
                lock_op, lock_slot = OP_ACK_AT_START, slot
            elif op[0] == "unlock":
                cam.unlock()
                lock_op = OP_UNLOCK
        # Acknowledgements go first, then the lock command
        events.write("%d %d %d %d %d %d\n" % (kind, when, ack_mask, lock_op, lock_slot,
                                              int(overlap)))

        if kind == RESET:
            # The interrupted frame has candidates but no list
            for cell in range(cells):
                cands.write("%05x\n" % 0)
            offsets.write("%05x%05x\n" % (len(script.results), 0))
            pyramid_frame += 1
            cam = new_camera()
            kind = FRAME
        if kind == ERR_BEFORE_START:
            lists.append(cam.memerr())
        has_frame = kind in (FRAME, LOST_MID, MEMERR_MID, DISABLED, HDR_AFTER, HDR_ERR,
                             ERR_AT_START, ERR_BEFORE_START, ERR_AT_START_DISABLED,
                             ERR_PRE_ISSUE, ERR_ISSUE, LOSS_ERR_OPEN)
        if has_frame:
            cand = script.candidates(style)
            write_candidates(cand)
            first = len(script.results)
            if kind in (FRAME, HDR_AFTER, HDR_ERR, ERR_BEFORE_START):
                ages = cam.age.copy()
                parity = cam.frame_count & 1
                pending["cand"] = cand
                script.jobs = []
                result = cam.frame(image)
                lists.append(result)
                rounds = [sum(seed["round"] == r for seed in cam.seeds) for r in (0, 1)]
                free = args.tracks - cam.active_count + len(cam.seeds)
                seeds_out.write("%d %d %d %d\n" % (pyramid_frame, free, rounds[0], rounds[1]))
                admitted = [j for j in cam.jobs if j["admitted"]]
                for job, state in zip(admitted, script.jobs):
                    jobs_out.write("%d %d %d %d %d %d %d %d %d\n" % (
                        pyramid_frame, job["slot"], state[0], state[1], state[2], state[3],
                        int(ages[job["slot"]] == 0), job["key"], parity))
                if kind == HDR_AFTER:
                    lists.append(cam.memerr())
                elif kind == HDR_ERR:
                    # No event, the slot goes back to free, LAST_LIST keeps its value
                    lists.pop()
                    cam.lists.pop()
                    cam.ring.state[result.slot] = cam.ring.FREE
                    lists.append(cam.memerr())
            elif kind == LOST_MID:
                lists.append(cam.lost())
            elif kind in (MEMERR_MID, ERR_AT_START, ERR_AT_START_DISABLED, ERR_PRE_ISSUE,
                          ERR_ISSUE):
                lists.append(cam.memerr())
            elif kind == LOSS_ERR_OPEN:
                lists.append(cam.memerr())
                lists.append(cam.lost())
            count = len(script.results) - first
            offsets.write("%05x%05x\n" % (first, count))
            pyramid_frame += 1
        elif kind == LOST_AFTER:
            lists.append(cam.lost())
        elif kind in (MEMERR_IDLE, ERR_TRIPLE, LOSS_ERR_IDLE):
            lists.append(cam.memerr())
        elif kind == QUEUE_FULL:
            # a frame, three frames cut by a loss, then a loss and an error held
            for index in range(4):
                cand = script.candidates("dense")
                write_candidates(cand)
                first = len(script.results)
                if index == 0:
                    pending["cand"] = cand
                    script.jobs = []
                    lists.append(cam.frame(image))
                else:
                    lists.append(cam.lost())
                offsets.write("%05x%05x\n" % (first, len(script.results) - first))
                pyramid_frame += 1
            lists.append(cam.memerr())

    # One packed word a result: status, cx, cy, dx, dy, ix, iy, cost
    for status, cx, cy, dx, dy, ix, iy, cost in script.results:
        word = status
        for value, bits in ((cx, 14), (cy, 13), (dx, 16), (dy, 16), (ix, 11), (iy, 10),
                            (cost, 10)):
            word = (word << bits) | value
        results.write("%024x\n" % word)
        result_count += 1

    # The model has no band overwrite guard, so it never raises header bit 31
    # for the BAND_OVERWRITE results that the script injects.
    for lst in lists:
        header = lst.header
        if any(((word >> 27) & 0xF) == tm.BAND_OVERWRITE for word in lst.records):
            header |= tm.FLAG_BAND_OVERWRITE
        expected.write("list %d %d %d\n" % (lst.frame, lst.slot, len(lst.records)))
        for word in [header] + list(lst.records):
            expected.write("%016x\n" % word)
    regs = cam.registers()
    expected.write("registers %d %d %d %d %04x\n" % (
        regs["FRAME_COUNT"], regs["ACTIVE"], regs["OVERLOADS"], regs["LOSSES"],
        regs["LIST_STATE"]))

    with open(os.path.join(args.out, "needs.txt"), "w") as f:
        for name, least in NEEDS.get(args.case, ()):
            f.write("%s %d\n" % (name, args.tracks - 1 if least is None else least))

    for f in (events, results, offsets, cands, expected, jobs_out, seeds_out):
        f.close()
    with open(os.path.join(args.out, "sizes.txt"), "w") as f:
        f.write("%d %d %d\n" % (len(steps), pyramid_frame, max(result_count, 1)))
    print("case %s: %d steps, %d pyramid frames, %d results, %d lists" % (
        args.case, len(steps), pyramid_frame, result_count, len(lists)))


if __name__ == "__main__":
    main()
