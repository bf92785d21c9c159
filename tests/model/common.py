"""Sequences, list decoding and track history for the model tests."""

import importlib
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import cases  # noqa: E402
import seqgen  # noqa: E402
from truth import Truth  # noqa: E402

TRACKED, NEW, SEARCH_BORDER, IMAGE_EDGE, LOW_TEXTURE, NOT_UNIQUE = 0, 1, 2, 3, 4, 5
BACK_BORDER, BACK_MISMATCH, OVERLOAD, LINK_LOST, BAND_OVERWRITE, MEMORY_ERROR = 6, 7, 8, 9, 10, 11
MATCHED = (TRACKED, SEARCH_BORDER, IMAGE_EDGE, LOW_TEXTURE, NOT_UNIQUE, BACK_BORDER, BACK_MISMATCH)


def model():
    """The model package under test; TRK_MODEL_ROOT points at another checkout's root."""
    root = os.environ.get("TRK_MODEL_ROOT", ROOT)
    if root not in sys.path[:1]:
        sys.path.insert(0, root)
    package = importlib.import_module("model")
    if not os.path.abspath(package.__file__).startswith(os.path.abspath(root)):
        raise RuntimeError("model imported from %s, expected under %s" % (package.__file__, root))
    return package


def decode_record(word):
    return {"x": word & 0x3FFF, "y": (word >> 14) & 0x1FFF, "status": (word >> 27) & 0xF,
            "zero": (word >> 31) & 1, "slot": (word >> 32) & 0x7FF, "cost": (word >> 43) & 0x3FF,
            "age": (word >> 53) & 0x7FF}


def decode_header(word):
    return {"frame": word & 0xFFFF, "camera": (word >> 16) & 1, "count": (word >> 17) & 0xFFF,
            "link_lost": (word >> 29) & 1, "memory_error": (word >> 30) & 1,
            "band_overwrite": (word >> 31) & 1, "overload": (word >> 32) & 1,
            "drops": (word >> 33) & 0xFF, "active": (word >> 41) & 0xFFF,
            "zero": (word >> 53) & 7, "marker": (word >> 56) & 0xFF}


def sequence(name, seed, width, height, frames=None, **changes):
    spec = cases.make(name, seed, width, height, frames)
    spec.update(changes)
    return seqgen.Sequence(spec, width, height, seed)


def custom_sequence(motion, width, height, seed, **extra):
    spec = {"name": "custom", "frames": len(motion) + 1, "motion": motion, "gain": 0.6}
    spec.update(extra)
    return seqgen.Sequence(spec, width, height, seed)


class History:
    """Runs a camera over frames and keeps, per list, each record with its start S and V."""

    def __init__(self, camera):
        self.camera = camera
        self.position = {}
        self.velocity = {}
        self.lists = []

    def feed(self, track_list):
        header = decode_header(track_list.header)
        rows = []
        for word in track_list.records:
            record = decode_record(word)
            slot = record["slot"]
            if record["status"] == NEW:
                record["S"], record["V"] = None, None
            else:
                if slot not in self.position:
                    raise AssertionError("status %d for free slot %d" % (record["status"], slot))
                record["S"], record["V"] = self.position[slot], self.velocity[slot]
            rows.append(record)
        for record in rows:
            slot = record["slot"]
            if record["status"] == NEW:
                self.position[slot] = (record["x"], record["y"])
                self.velocity[slot] = (0, 0)
            elif record["status"] == TRACKED:
                self.velocity[slot] = (record["x"] - record["S"][0], record["y"] - record["S"][1])
                self.position[slot] = (record["x"], record["y"])
            else:
                del self.position[slot]
                del self.velocity[slot]
        self.lists.append((header, rows, track_list))
        return header, rows

    def frame(self, image):
        return self.feed(self.camera.frame(image))


def run(seq, **camera_args):
    package = model()
    camera = package.Camera(width=seq.width, height=seq.height, **camera_args)
    history = History(camera)
    truth = Truth(seq.truth())
    for t in range(seq.frames):
        history.frame(seq.render(t))
    return history, truth


def true_motion(truth, t, rows):
    """True position in frame t (pixels) of every record's start, and whether it is visible."""
    start = np.array([r["S"] for r in rows], float) / 8.0
    x, y, layer = truth.move(t, start[:, 0], start[:, 1])
    return x, y, ~truth.hidden(t, x, y, layer)


def inside_margin(truth, x, y, slack=1.0):
    return (x >= 8 + slack) & (x <= truth.width - 9 - slack) & (y >= 8 + slack) & (y <= truth.height - 9 - slack)
