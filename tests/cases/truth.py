"""Ground truth of a generated sequence: where each point goes, and what covers it."""

import json
import os

import numpy as np

# A 9 x 9 window reaches 4 pixels from its centre, and the soft rectangle edge adds one.
WINDOW_MARGIN = 5.0

BACKGROUND = -1


def inside(rect, x, y, margin=0.0):
    x0, y0, x1, y1 = rect
    return (x >= x0 + margin) & (x < x1 - margin) & (y >= y0 + margin) & (y < y1 - margin)


def touches(rect, x, y, margin):
    x0, y0, x1, y1 = rect
    return (x >= x0 - margin) & (x < x1 + margin) & (y >= y0 - margin) & (y < y1 + margin)


class Truth:
    def __init__(self, data):
        self.data = data
        self.width, self.height = data["width"], data["height"]
        self.centre = data["centre"]
        self.frames = data["frames"]

    @classmethod
    def load(cls, folder):
        with open(os.path.join(folder, "truth.json")) as handle:
            return cls(json.load(handle))

    def layer(self, t, x, y):
        """Topmost layer at frame t: occluder index, or BACKGROUND."""
        x, y = np.asarray(x, float), np.asarray(y, float)
        layer = np.full(x.shape, BACKGROUND)
        for index, occ in enumerate(self.frames[t]["occluders"]):
            if occ["visible"]:
                layer = np.where(inside(occ["rect"], x, y), index, layer)
        return layer

    def move(self, t, x, y):
        """Position in frame t of the surface point at (x, y) in frame t-1, and its layer."""
        x, y = np.asarray(x, float), np.asarray(y, float)
        frame = self.frames[t]
        layer = self.layer(t - 1, x, y)
        cx, cy = self.centre
        zoom = frame["zoom"]
        new_x = cx + zoom * (x - cx) + frame["dx"]
        new_y = cy + zoom * (y - cy) + frame["dy"]
        for index, occ in enumerate(frame["occluders"]):
            vx, vy = occ["velocity"]
            new_x = np.where(layer == index, x + vx, new_x)
            new_y = np.where(layer == index, y + vy, new_y)
        return new_x, new_y, layer

    def hidden(self, t, x, y, layer, margin=0.0):
        """The point of the given layer is under a higher occluder in frame t."""
        covered = np.zeros(np.shape(x), bool)
        for index, occ in enumerate(self.frames[t]["occluders"]):
            if occ["visible"]:
                covered |= (index > layer) & inside(occ["rect"], x, y, margin)
        return covered

    def untextured(self, t, x, y):
        """The whole matching window around (x, y) in frame t shows flat content."""
        x, y = np.asarray(x, float), np.asarray(y, float)
        occluders = [occ for occ in self.frames[t]["occluders"] if occ["visible"]]
        flat = np.zeros(x.shape, bool)
        near_occluder = np.zeros(x.shape, bool)
        for occ in occluders:
            near_occluder |= touches(occ["rect"], x, y, WINDOW_MARGIN)
        for rect in self.frames[t]["flat"]:
            flat |= inside(rect, x, y, WINDOW_MARGIN) & ~near_occluder
        for index, occ in enumerate(occluders):
            if not occ["flat"]:
                continue
            above = np.zeros(x.shape, bool)
            for other in occluders[index + 1:]:
                above |= touches(other["rect"], x, y, WINDOW_MARGIN)
            flat |= inside(occ["rect"], x, y, WINDOW_MARGIN) & ~above
        return flat

    def mask(self, t):
        """Per pixel: 0 textured, 1 flat content, 2 covered by an occluder, 3 both."""
        ys, xs = np.mgrid[0:self.height, 0:self.width].astype(float)
        mask = np.zeros((self.height, self.width), np.uint8)
        frame = self.frames[t]
        occluded = np.zeros(mask.shape, bool)
        flat = np.zeros(mask.shape, bool)
        for rect in frame["flat"]:
            flat |= inside(rect, xs, ys)
        for occ in frame["occluders"]:
            if not occ["visible"]:
                continue
            here = inside(occ["rect"], xs, ys)
            occluded |= here
            flat = np.where(here, occ["flat"], flat)
        mask[flat] |= 1
        mask[occluded] |= 2
        return mask
