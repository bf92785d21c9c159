#!/usr/bin/env python3
"""Track count of the model against the admission limit, on full-size sequences."""

import argparse
import json
import os
import sys
from concurrent.futures import ProcessPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "model"))

from common import NEW, OVERLOAD, History, model, sequence  # noqa: E402


def run(job):
    name, seed, limit, frames, max_tracks, width, height = job
    package = model()
    seq = sequence(name, seed, width, height, frames)
    camera = package.Camera(width=width, height=height, max_tracks=max_tracks,
                            admission_limit=limit)
    history = History(camera)
    rows = []
    for t in range(seq.frames):
        header, records = history.frame(seq.render(t))
        rows.append({"active_at_start": header["active"],
                     "overload": sum(r["status"] == OVERLOAD for r in records),
                     "new": sum(r["status"] == NEW for r in records),
                     "active_after": len(history.position)})
    return {"case": name, "seed": seed, "limit": limit, "frames": rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", nargs="*", default=["static", "drift", "zoom_in", "zoom_out"])
    parser.add_argument("--limits", type=int, nargs="*", default=[14, 16, 17, 18, 19])
    parser.add_argument("--seed", type=int, default=101)
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--max-tracks", type=int, default=1126)
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--height", type=int, default=720)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--json", help="write every frame's counts here")
    args = parser.parse_args()

    jobs = [(name, args.seed, limit, args.frames, args.max_tracks, args.width, args.height)
            for limit in args.limits for name in args.cases]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run, jobs))

    # Tracks after each frame, from the second frame on
    print("%-10s %5s %8s %8s %8s %9s" % ("case", "limit", "min", "max", "at_max", "overload"))
    for r in results:
        after = [f["active_after"] for f in r["frames"][1:]]
        print("%-10s %5d %8d %8d %8d %9d" % (
            r["case"], r["limit"], min(after), max(after),
            sum(a == args.max_tracks for a in after), sum(f["overload"] for f in r["frames"])))
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"max_tracks": args.max_tracks, "results": results}, out, indent=1)


if __name__ == "__main__":
    main()
