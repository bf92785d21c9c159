"""Run the tracker model over a directory of raw frames and write its lists."""

import argparse
import os
import sys

import numpy as np

from .trk_model import Camera

EVENTS = ("frame", "lost", "memerr")


def read_events(directory):
    path = os.path.join(directory, "events.txt")
    if not os.path.exists(path):
        count = 0
        while os.path.exists(os.path.join(directory, "frame_%04d.raw" % count)):
            count += 1
        if count == 0:
            raise SystemExit("error: no frame_0000.raw and no events.txt in %s" % directory)
        return ["frame"] * count
    events = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if text not in EVENTS:
                raise SystemExit("error: %s line %d: unknown event %r" % (path, number, text))
            events.append(text)
    if not events:
        raise SystemExit("error: %s holds no event" % path)
    return events


def read_frame(directory, index, width, height):
    path = os.path.join(directory, "frame_%04d.raw" % index)
    if not os.path.exists(path):
        raise SystemExit("error: missing %s" % path)
    data = np.fromfile(path, dtype=np.uint8)
    if data.size != width * height:
        raise SystemExit("error: %s has %d bytes, expected %d" % (path, data.size, width * height))
    return data.reshape(height, width)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.run", description=__doc__)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--height", type=int, required=True)
    parser.add_argument("--frames", required=True, help="directory of frame_NNNN.raw files")
    parser.add_argument("--out", required=True, help="list file to write")
    parser.add_argument("--max-tracks", type=int, default=1126)
    parser.add_argument("--camera", type=int, default=0, choices=(0, 1))
    parser.add_argument("--reader", default="ack", choices=("ack", "none"))
    parser.add_argument("--texture-min", type=int, default=400)
    parser.add_argument("--unique-ratio", type=int, default=9)
    parser.add_argument("--harris-min", type=int, default=20000)
    parser.add_argument("--path-cost-max", type=int, default=560)
    args = parser.parse_args(argv)

    try:
        camera = Camera(args.width, args.height, args.max_tracks, args.camera, args.reader,
                        args.texture_min, args.unique_ratio, args.harris_min,
                        path_cost_max=args.path_cost_max)
    except ValueError as error:
        raise SystemExit("error: %s" % error)
    events = read_events(args.frames)

    # The file is written only once every event has run, so a failed run
    # leaves no partial list file behind.
    lines = []
    for index, event in enumerate(events):
        image = None
        if event == "frame":
            image = read_frame(args.frames, index, args.width, args.height)
        result = camera.event(event, image)
        lines.append("list %d %d %d" % (result.frame, result.slot, len(result.records)))
        lines.extend("%016x" % word for word in result.words())
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
