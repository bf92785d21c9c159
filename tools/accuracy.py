#!/usr/bin/env python3
"""Track accuracy of the bit-exact model on synthetic sequences with known motion."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time
from multiprocessing import Pool

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import cases  # noqa: E402
import seqgen  # noqa: E402
from truth import Truth  # noqa: E402

TRACKED, NEW, OVERLOAD, LINK_LOST, BAND_OVERWRITE, MEMORY_ERROR = 0, 1, 8, 9, 10, 11
MATCHED = (0, 2, 3, 4, 5, 6, 7)
TOLERANCE = 0.5
ACCURACY_TARGET = 0.95
DROP_TARGET = 0.90


class ListError(Exception):
    pass


def decode(word):
    return {"x": word & 0x3FFF, "y": (word >> 14) & 0x1FFF, "status": (word >> 27) & 0xF,
            "slot": (word >> 32) & 0x7FF}


def check_header(header, count):
    if (header >> 56) & 0xFF != 0xA5:
        raise ListError("header without list marker: %#x" % header)
    if (header >> 17) & 0xFFF != count:
        raise ListError("header count %d, list holds %d" % ((header >> 17) & 0xFFF, count))


def empty_counts():
    return {"frames": 0, "records": 0, "matched": 0, "accepted": 0, "accurate": 0,
            "hidden_accepted": 0, "bad": 0, "bad_dropped": 0, "bad_occluded": 0,
            "bad_occluded_dropped": 0, "bad_flat": 0, "bad_flat_dropped": 0, "overload": 0,
            "new": 0, "errors_px": []}


def score_frame(truth, t, records, previous, counts):
    """Score list t against the truth, updating previous (slot -> position in eighths)."""
    current = {}
    seen = set()
    rows = []
    for word in records:
        record = decode(word)
        slot, status = record["slot"], record["status"]
        if status == NEW:
            current[slot] = (record["x"], record["y"])
            counts["new"] += 1
            continue
        if slot not in previous:
            raise ListError("frame %d: status %d for slot %d that held no track" % (t, status, slot))
        if slot in seen:
            raise ListError("frame %d: slot %d listed twice" % (t, slot))
        seen.add(slot)
        if status == TRACKED:
            current[slot] = (record["x"], record["y"])
        elif (record["x"], record["y"]) != previous[slot]:
            raise ListError("frame %d: slot %d rejected away from its start" % (t, slot))
        if status == OVERLOAD:
            counts["overload"] += 1
        if status in MATCHED:
            rows.append((previous[slot], record))
    missing = set(previous) - seen
    if missing:
        raise ListError("frame %d: %d active tracks have no record" % (t, len(missing)))

    counts["frames"] += 1
    counts["records"] += len(records)
    if rows:
        start = np.array([r[0] for r in rows], float) / 8.0
        result = np.array([(r[1]["x"], r[1]["y"]) for r in rows], float) / 8.0
        accepted = np.array([r[1]["status"] == TRACKED for r in rows])
        true_x, true_y, layer = truth.move(t, start[:, 0], start[:, 1])
        hidden = truth.hidden(t, true_x, true_y, layer)
        covered = truth.hidden(t, true_x, true_y, layer, margin=5.0)
        flat = truth.untextured(t - 1, start[:, 0], start[:, 1]) | truth.untextured(t, true_x, true_y)
        error = np.maximum(np.abs(result[:, 0] - true_x), np.abs(result[:, 1] - true_y))
        good = accepted & ~hidden & (error <= TOLERANCE)
        bad = covered | flat

        counts["matched"] += len(rows)
        counts["accepted"] += int(accepted.sum())
        counts["accurate"] += int(good.sum())
        counts["hidden_accepted"] += int((accepted & hidden).sum())
        counts["bad"] += int(bad.sum())
        counts["bad_dropped"] += int((bad & ~accepted).sum())
        counts["bad_flat"] += int(flat.sum())
        counts["bad_flat_dropped"] += int((flat & ~accepted).sum())
        counts["bad_occluded"] += int((covered & ~flat).sum())
        counts["bad_occluded_dropped"] += int((covered & ~flat & ~accepted).sum())
        counts["errors_px"].extend(error[accepted & ~hidden].tolist())
    return current


def run_sequence(job):
    name, seed, width, height, frames, thresholds, save, model_root = job
    sys.path.insert(0, model_root)
    from model.trk_model import Camera
    if not os.path.abspath(sys.modules["model"].__file__).startswith(model_root):
        raise ListError("model imported from %s, not %s" % (sys.modules["model"].__file__, model_root))

    spec = cases.make(name, seed, width, height, frames)
    sequence = seqgen.Sequence(spec, width, height, seed)
    truth = Truth(sequence.truth())
    camera = Camera(width=width, height=height, **thresholds)
    counts = empty_counts()
    previous = {}
    started = time.time()
    for t in range(sequence.frames):
        image = sequence.render(t)
        if save:
            folder = os.path.join(save, "%s_%d" % (name, seed))
            os.makedirs(folder, exist_ok=True)
            image.tofile(os.path.join(folder, "frame_%04d.raw" % t))
        track_list = camera.frame(image)
        check_header(track_list.header, len(track_list.records))
        if t == 0:
            previous = {}
            for word in track_list.records:
                record = decode(word)
                if record["status"] != NEW:
                    raise ListError("first frame holds a status other than NEW")
                previous[record["slot"]] = (record["x"], record["y"])
            counts["new"] += len(previous)
            continue
        previous = score_frame(truth, t, track_list.records, previous, counts)
    if save:
        with open(os.path.join(save, "%s_%d" % (name, seed), "truth.json"), "w") as handle:
            json.dump(truth.data, handle, indent=1)
    counts["seconds"] = round(time.time() - started, 1)
    return name, seed, counts


def ratio(numerator, denominator):
    return numerator / denominator if denominator else None


def summarise(counts):
    errors = np.array(counts["errors_px"]) if counts["errors_px"] else np.zeros(0)
    return {
        "frames": counts["frames"] + 1,
        "matched": counts["matched"],
        "accepted": counts["accepted"],
        "accepted_fraction": ratio(counts["accepted"], counts["matched"]),
        "accurate": counts["accurate"],
        "accuracy": ratio(counts["accurate"], counts["accepted"]),
        "accepted_hidden": counts["hidden_accepted"],
        "error_median_px": float(np.median(errors)) if errors.size else None,
        "error_p99_px": float(np.percentile(errors, 99)) if errors.size else None,
        "bad": counts["bad"],
        "bad_dropped": counts["bad_dropped"],
        "drop_fraction": ratio(counts["bad_dropped"], counts["bad"]),
        "bad_flat": counts["bad_flat"],
        "drop_fraction_flat": ratio(counts["bad_flat_dropped"], counts["bad_flat"]),
        "bad_occluded": counts["bad_occluded"],
        "drop_fraction_occluded": ratio(counts["bad_occluded_dropped"], counts["bad_occluded"]),
        "overload": counts["overload"],
        "new": counts["new"],
    }


def merge(totals, counts):
    for key, value in counts.items():
        if key == "seconds":
            continue
        totals[key] = totals.get(key, [] if isinstance(value, list) else 0) + value


def percent(value):
    return "   n/a" if value is None else "%6.2f" % (100.0 * value)


def row(name, figures):
    return "%-11s %6d %8d %8s %8s %7d %7s %7s %7s %8d" % (
        name, figures["frames"], figures["matched"], percent(figures["accepted_fraction"]),
        percent(figures["accuracy"]), figures["bad"], percent(figures["drop_fraction"]),
        percent(figures["drop_fraction_flat"]), percent(figures["drop_fraction_occluded"]),
        figures["overload"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--set", choices=("measurement", "tuning"), default="measurement")
    parser.add_argument("--seeds", type=int, nargs="*", help="override the set's seeds")
    parser.add_argument("--cases", nargs="*", default=sorted(cases.CASES))
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--height", type=int, default=720)
    parser.add_argument("--frames", type=int, default=None, help="override every case's frame count")
    parser.add_argument("--texture-min", type=int, default=400)
    parser.add_argument("--unique-ratio", type=int, default=9)
    parser.add_argument("--harris-min", type=int, default=20000)
    parser.add_argument("--path-cost-max", type=int, default=560)
    parser.add_argument("--jobs", type=int, default=min(os.cpu_count() or 1, 12))
    parser.add_argument("--json", help="write the summary here")
    parser.add_argument("--save", help="also write the rendered frames and truth under this folder")
    parser.add_argument("--model-root", default=ROOT, help="checkout root whose model/ package is run")
    args = parser.parse_args()

    seeds = args.seeds if args.seeds else (cases.MEASUREMENT_SEEDS if args.set == "measurement" else cases.TUNING_SEEDS)
    if args.set == "measurement" and args.seeds and set(args.seeds) & set(cases.TUNING_SEEDS):
        parser.error("tuning seeds cannot be measured")
    for name in args.cases:
        if name not in cases.CASES:
            parser.error("unknown case %s" % name)
    thresholds = {"texture_min": args.texture_min, "unique_ratio": args.unique_ratio,
                  "harris_min": args.harris_min, "path_cost_max": args.path_cost_max}
    model_root = os.path.abspath(args.model_root)
    jobs = [(name, seed, args.width, args.height, args.frames, thresholds, args.save, model_root)
            for name in args.cases for seed in seeds]

    with Pool(args.jobs) as pool:
        try:
            results = pool.map(run_sequence, jobs)
        except ListError as error:
            print("FAIL: malformed track list: %s" % error, file=sys.stderr)
            return 2

    per_case = {}
    overall = {}
    for name, seed, counts in results:
        merge(per_case.setdefault(name, {}), counts)
        merge(overall, counts)

    print("%-11s %6s %8s %8s %8s %7s %7s %7s %7s %8s" % ("case", "frames", "matched", "accept%", "within%",
                                                         "bad", "drop%", "flat%", "occl%", "overload"))
    summary = {"generated_by": "tools/accuracy.py " + " ".join(sys.argv[1:]),
               "cases": {}, "width": args.width, "height": args.height, "seeds": list(seeds),
               "set": args.set, "thresholds": thresholds, "norm": "per-axis maximum",
               "tolerance_px": TOLERANCE}
    for name in args.cases:
        figures = summarise(per_case[name])
        figures["frames"] = per_case[name]["frames"] + len(seeds)
        summary["cases"][name] = figures
        print(row(name, figures))
    figures = summarise(overall)
    figures["frames"] = overall["frames"] + len(jobs)
    summary["overall"] = figures
    print(row("overall", figures))

    accuracy_met = figures["accuracy"] is not None and figures["accuracy"] >= ACCURACY_TARGET
    drop_met = figures["drop_fraction"] is not None and figures["drop_fraction"] >= DROP_TARGET
    summary["targets"] = {"accuracy": {"target": ACCURACY_TARGET, "met": accuracy_met},
                          "drop": {"target": DROP_TARGET, "met": drop_met}}
    commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True)
    summary["commit"] = commit.stdout.strip() or None
    model_state = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--", "model"],
                                 capture_output=True, text=True)
    summary["model_uncommitted"] = sorted(line[3:] for line in model_state.stdout.splitlines())
    with open(os.path.join(model_root, "model", "trk_model.py"), "rb") as handle:
        summary["model_sha256"] = hashlib.sha256(handle.read()).hexdigest()
    print("accuracy target %s, drop target %s" % ("met" if accuracy_met else "MISSED",
                                                  "met" if drop_met else "MISSED"))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=1)
    return 0 if accuracy_met and drop_met else 1


if __name__ == "__main__":
    sys.exit(main())
