#!/usr/bin/env python3
"""Tail and first-dispatch timeline of a 720p subsystem bench run, per frame and key."""

import argparse
import os
import re
import sys
from collections import defaultdict

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import BAND_OVERWRITE, Camera  # noqa: E402

BAND_DEPTH = 85
TAIL_FIRST_KEY = 84


def model_jobs(folder, camera, frames, width, height):
    """Admitted jobs of every frame as (slot, key), in dispatch order."""
    model = Camera(width, height, 1126, camera, "manual")
    jobs = []
    for index in range(frames):
        image = np.fromfile(os.path.join(folder, "cam%d" % camera, "frame_%04d.raw" % index),
                            dtype=np.uint8).reshape(height, width)
        model.event("frame", image)
        jobs.append([(job["slot"], job["key"]) for job in model.jobs if job["admitted"]])
    return jobs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of tb/top/run_one")
    parser.add_argument("--height", type=int, default=720)
    parser.add_argument("--width", type=int, default=1280)
    args = parser.parse_args()
    height, width = args.height, args.width

    # bench settings
    settings = {}
    with open(os.path.join(args.run, "plusargs")) as handle:
        for text in handle:
            if "=" in text:
                name, value = text.strip().lstrip("+").split("=", 1)
                settings[name] = value
    line = int(settings["line_cycles"])
    active = int(settings["active_cycles"])
    vblank = int(settings["vblank_lines"])
    frames = int(settings["events0"])

    # frame starts and list events
    starts = defaultdict(dict)
    lists = defaultdict(dict)
    handoffs = defaultdict(list)
    with open(os.path.join(args.run, "sim.log")) as handle:
        for text in handle:
            found = re.match(r"NOTE cycle (\d+): camera (\d) frame start, event (\d+)", text)
            if found:
                starts[int(found[2])][int(found[3])] = int(found[1])
            found = re.match(r"NOTE cycle (\d+): camera (\d) list event frame (\d+)", text)
            if found:
                lists[int(found[2])][int(found[3])] = int(found[1])

            # job handoffs, printed only by a build with a probe in trk_camera
            found = re.match(r"PROBE (\d+) camera (\d) job key", text)
            if found:
                handoffs[int(found[2])].append(int(found[1]))

    results = defaultdict(list)
    with open(os.path.join(args.run, "engine_cycles.txt")) as handle:
        next(handle)
        for text in handle:
            cycle, camera, slot, status, cycles = (int(v) for v in text.split())
            results[camera].append((cycle, slot, status, cycles))

    def row_done(camera, frame, row):
        """Cycle of the last beat of a frame row at the camera driver."""
        return starts[camera][frame] + row * line + active - 1

    print("vertical blanking %d lines, line time %d cycles" % (vblank, line))
    print("cam frame tail_tracks tail_end_lt list_lt list_ms next_first_key "
          "next_handoff_row next_count_row next_needs_row overwrites")
    late = defaultdict(list)
    for camera in (0, 1):
        jobs = model_jobs(args.run, camera, frames, width, height)
        keys = {}
        for frame_jobs in jobs:
            keys.update(dict(frame_jobs))

        # A frame's results come after the previous frame's list event and before its own
        by_frame = defaultdict(list)
        for entry in results[camera]:
            frame = next((f for f in range(frames) if f in lists[camera] and entry[0] < lists[camera][f]),
                         frames)
            by_frame[frame].append(entry)

        for frame in range(1, frames):
            entries = by_frame[frame]
            frame_keys = {**keys, **dict(jobs[frame])}
            model_slots = [slot for slot, _ in jobs[frame]]
            exact = [slot for _, slot, _, _ in entries] == model_slots
            last_line = row_done(camera, frame, height - 1)
            tail = [e for e in entries if frame_keys.get(e[1], -1) >= TAIL_FIRST_KEY]
            tail_end = max(e[0] for e in entries) if entries else last_line
            listed = lists[camera].get(frame)

            # Each key's last result against the cycle from which the guard
            # would fire, when the row that replaces its oldest row may be coming in
            finish = defaultdict(int)
            overwrites = defaultdict(int)
            for cycle, slot, status, _ in entries:
                key = frame_keys.get(slot, -1)
                finish[key] = max(finish[key], cycle)
                if status == BAND_OVERWRITE:
                    overwrites[key] += 1
            for key in sorted(finish):
                row = max(8 * key - 26, 0) + BAND_DEPTH - 1
                if row >= height and frame + 1 not in starts[camera]:
                    continue
                due = row_done(camera, frame + 1, row - height) if row >= height \
                    else row_done(camera, frame, row)
                late[(camera, key)].append(((finish[key] - due) / line, overwrites[key]))

            # Next frame's first job: its handoff to the engine, and the start of
            # its counted cycles, which waits for the rows the key needs
            following = by_frame.get(frame + 1, [])
            if following and frame + 1 in starts[camera] and listed:
                cycle, slot, _, cycles = following[0]
                key = {**keys, **dict(jobs[frame + 1])}.get(slot, -1)
                first_row = starts[camera][frame + 1] + active - 1
                handoff = next((c for c in handoffs[camera] if c > listed), None)
                dispatch = "%d %s %.1f %d" % (
                    key, "%.1f" % ((handoff - first_row) / line) if handoff else "-",
                    (cycle - cycles - first_row) / line, min(8 * key + 47, height - 1))
            else:
                dispatch = "- - - -"
            shown = ",".join("%d:%d" % (k, n) for k, n in sorted(overwrites.items()) if n) or "0"
            print("%d %d %d %.1f %s %s %s %s%s" % (
                camera, frame, len(tail), (tail_end - last_line) / line,
                "%.1f" % ((listed - last_line) / line) if listed else "-",
                "%.3f" % ((listed - last_line) / 50000.0) if listed else "-",
                dispatch, shown, "" if exact else " (results differ from the model's jobs)"))

    # latest finish of each key against its due cycle, in line times (positive is late)
    print("key margin_cam0_lt margin_cam1_lt frames_late overwrites")
    for key in sorted({key for _, key in late}):
        entries = late[(0, key)] + late[(1, key)]
        worst = ["%.1f" % max(m for m, _ in late[(c, key)]) if late[(c, key)] else "-" for c in (0, 1)]
        print("%d %s %s %d %d" % (key, worst[0], worst[1], sum(m > 0 for m, _ in entries),
                                  sum(n for _, n in entries)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
