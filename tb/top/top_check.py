#!/usr/bin/env python3
"""Images for the top-level bench, and the check of its lists against the model."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import cases  # noqa: E402
import seqgen  # noqa: E402
from model import Camera, decode_header, decode_record  # noqa: E402

SEQUENCES = (("drift", 111), ("subpixel", 112))


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    for camera, (case, seed) in enumerate(SEQUENCES):
        folder = os.path.join(args.out, "seq%d" % camera)
        spec = cases.make(case, seed, args.width, args.height, args.images)
        seqgen.write_sequence(spec, folder, args.width, args.height, seed)
        with open(os.path.join(args.out, "images%d.hex" % camera), "w") as out:
            for index in range(args.images):
                image = seqgen.read_frame(folder, index, args.width, args.height)
                out.write("\n".join("%02x" % value for value in image.reshape(-1)))
                out.write("\n")
    return 0


def parse(path):
    sofs = {}
    lists = {}
    # reader actions made after each list event: actions[(epoch, camera)][frame]
    actions = {}
    last_event = {}
    lines = open(path).read().splitlines()
    index = 0
    problems = []
    finished = False
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        if not fields:
            continue
        if fields[0] == "SOF":
            epoch, camera, image = int(fields[1]), int(fields[2]), int(fields[3])
            sofs.setdefault((epoch, camera), []).append(image)
        elif fields[0] == "LIST":
            epoch, camera, frame, slot, count, flags = (int(v) for v in fields[1:7])
            words = []
            for _ in range(count + 1):
                if index >= len(lines) or not lines[index].startswith("W "):
                    raise SystemExit("error: list of camera %d frame %d is cut short in %s" % (camera, frame, path))
                words.append(int(lines[index].split()[1], 16))
                index += 1
            lists.setdefault((epoch, camera), []).append(
                {"frame": frame, "slot": slot, "count": count, "flags": flags, "words": words})
        elif fields[0] == "EVT":
            epoch, camera, frame = int(fields[1]), int(fields[2]), int(fields[3])
            last_event[(epoch, camera)] = frame
        elif fields[0] == "APB":
            epoch, camera, action, slot = int(fields[1]), int(fields[2]), fields[3], int(fields[4])
            after = last_event.get((epoch, camera), -1)
            actions.setdefault((epoch, camera), {}).setdefault(after, []).append((action, slot))
        elif fields[0] in ("ERROR", "FAIL") or fields[0].startswith("%Error"):
            problems.append(lines[index - 1])
        elif fields[0] == "END":
            finished = True
    return sofs, lists, actions, problems, finished


def describe(word, header):
    if header:
        fields = decode_header(word)
        return "frame %(frame)d camera %(camera)d count %(count)d flags %(flags)x drops %(drops)d active %(active)d marker %(marker)02x" % fields
    fields = decode_record(word)
    return "x %.3f y %.3f %s slot %d cost %d age %d" % (
        fields["x"] / 8.0, fields["y"] / 8.0, fields["status_name"], fields["slot"], fields["cost"], fields["age"])


def check(args):
    sofs, lists, actions, problems, finished = parse(args.log)
    images = {}
    for camera in range(2):
        folder = os.path.join(args.dir, "seq%d" % camera)
        images[camera] = [seqgen.read_frame(folder, i, args.width, args.height) for i in range(args.images)]

    failures = list(problems)
    if not finished:
        failures.append("the simulation did not reach its END line")
    compared = 0
    epochs = sorted({key[0] for key in list(sofs) + list(lists)})
    last_epoch = epochs[-1] if epochs else 0
    for epoch in epochs:
        for camera in range(2):
            got = sorted(lists.get((epoch, camera), []), key=lambda entry: entry["frame"])
            starts = sofs.get((epoch, camera), [])
            frames = [entry["frame"] for entry in got]
            if frames != list(range(len(frames))):
                failures.append("epoch %d camera %d: list frames %s are not 0, 1, 2, ..." % (epoch, camera, frames))
                continue
            # Only the frame cut by a core reset or by the end of the run may lack its list
            missing = len(starts) - len(got)
            if missing > 1 or missing < 0:
                failures.append("epoch %d camera %d: %d frame starts but %d lists" % (epoch, camera, len(starts), len(got)))
            if epoch == last_epoch and len(got) < 3:
                failures.append("epoch %d camera %d: only %d lists" % (epoch, camera, len(got)))

            model = Camera(args.width, args.height, args.max_tracks, camera, "manual")
            replay = actions.get((epoch, camera), {})
            for action, slot in replay.get(-1, []):
                failures.append("epoch %d camera %d: reader %s before the first list" % (epoch, camera, action))
            for entry in got:
                flags = entry["flags"]
                if flags & 1:
                    expected = model.lost()
                elif flags & 2:
                    expected = model.memerr()
                elif entry["frame"] < len(starts):
                    expected = model.frame(images[camera][starts[entry["frame"]]])
                else:
                    failures.append("epoch %d camera %d list %d has no frame start" % (epoch, camera, entry["frame"]))
                    break
                compared += 1
                # The reader's actions after this list's event come before the next list starts
                for action, slot in replay.get(entry["frame"], []):
                    if action == "lock":
                        model.lock(slot)
                    elif action == "unlock":
                        model.unlock()
                    else:
                        model.ack(slot)
                want = expected.words()
                label = "epoch %d camera %d list %d" % (epoch, camera, entry["frame"])
                if entry["slot"] != expected.slot:
                    failures.append("%s: slot %d, model %d" % (label, entry["slot"], expected.slot))
                if want != entry["words"]:
                    shown = 0
                    total = sum(1 for a, b in zip(want, entry["words"]) if a != b) + abs(len(want) - len(entry["words"]))
                    failures.append("%s: %d words differ" % (label, total))
                    for position in range(max(len(want), len(entry["words"]))):
                        a = entry["words"][position] if position < len(entry["words"]) else None
                        b = want[position] if position < len(want) else None
                        if a != b and shown < 4:
                            name = "header" if position == 0 else "record %d" % (position - 1)
                            failures.append("    %s got      %s" % (name, "-" if a is None else "%016x %s" % (a, describe(a, position == 0))))
                            failures.append("    %s expected %s" % (name, "-" if b is None else "%016x %s" % (b, describe(b, position == 0))))
                            shown += 1
                else:
                    print("%s: %d records match (%s)" % (label, len(want) - 1,
                                                         "lost" if flags & 1 else "memory error" if flags & 2 else "frame"))
    if compared == 0:
        failures.append("no list was compared")
    for line in failures:
        print("FAIL " + line if not line.startswith("    ") else line)
    print("top check: %s, %d lists compared" % ("PASS" if not failures else "FAIL", compared))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("prepare", "check"):
        command = sub.add_parser(name)
        command.add_argument("--width", type=int, default=1280)
        command.add_argument("--height", type=int, default=96)
        command.add_argument("--images", type=int, default=8)
        command.add_argument("--max-tracks", type=int, default=1024)
        if name == "prepare":
            command.add_argument("out")
        else:
            command.add_argument("dir")
            command.add_argument("log")
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    sys.exit(main())
