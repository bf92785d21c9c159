#!/usr/bin/env python3
"""Images for the top-level bench, and the check of its lists and host reads against the model."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import cases  # noqa: E402
import seqgen  # noqa: E402
from model import LINK_LOST, NEW, TRACKED, Camera, decode_header, decode_record  # noqa: E402

SEQUENCES = (("drift", 111), ("subpixel", 112))

# Aborted lists that each fault must give, per camera, over the whole run
ABORTS = {
    "none": {}, "usb": {}, "core": {},
    "lock": {1: "lost"}, "pclk": {1: "lost"}, "pix1": {1: "lost"}, "pix0": {0: "lost"},
    "sdram": {0: "memory error", 1: "memory error"},
}
REGISTER_VALUES = {(0, 0x000): ("ID", 0x54524B01), (1, 0x000): ("USB_ID", 0x55534201)}
# A register read sent this long before a link event may lose its response
CUT_WINDOW_US = 100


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
        elif fields[0] in ("ERROR", "ERROR:", "FAIL") or fields[0].startswith("%Error"):
            problems.append(lines[index - 1])
        elif fields[0] == "END":
            finished = True
    return sofs, lists, actions, problems, finished


def host_log(path):
    """Register reads, link events and the host's stream from the bench log."""
    commands, links, words = [], [], []
    expected_words = None
    for line in open(path).read().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "CMD":
            commands.append({"tag": int(fields[1]), "shell": int(fields[2]), "address": int(fields[3]),
                             "time": int(fields[4]), "written": int(fields[5]),
                             "release": len(fields) > 6 and fields[6] == "release"})
        elif fields[0] == "LINK":
            links.append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] == "RX":
            expected_words = int(fields[1])
        elif fields[0] == "R":
            words.extend(int(value, 16) for value in fields[1:])
    return commands, links, words, expected_words


def check_host(log, lists, failures):
    """Every register read gets one correct response, unless a link event
    followed it closely, and every list that reaches the host is one that the
    table wrote."""
    import usb_check
    commands, links, words, expected_words = host_log(log)
    if expected_words is None:
        failures.append("no RX line, the host's stream is missing")
        return
    if len(words) < expected_words:
        failures.append("%d stream words, RX says %d" % (len(words), expected_words))
        return
    words = words[:expected_words]
    if not commands:
        failures.append("the host sent no register read")
    if len(commands) > 2048:
        failures.append("%d register reads, more than the 11-bit tag tells apart" % len(commands))
    downs = [(written, time) for state, written, time in links if state == 0]
    packets = usb_check.packets_of(words, [written for written, _ in downs], failures)
    responses = {}
    stored = {}
    for (epoch, camera), got in lists.items():
        for entry in got:
            stored.setdefault((camera, entry["frame"]), []).append(entry["words"])
    host_lists = 0
    for packet in packets:
        if packet.get("cut") or packet["type"] == 6:
            continue
        body = packet["body"]
        if packet["type"] == 1 and len(body) == 4:
            responses.setdefault(body[0] & 0x7FF, []).append((body[1] & 1, body[2] | body[3] << 16))
        elif packet["type"] == 2 and len(body) >= 4 and len(body) % 4 == 0:
            got = usb_check.words64(body)
            camera, frame = got[0] >> 16 & 1, got[0] & 0xFFFF
            if got not in stored.get((camera, frame), []):
                failures.append("host list of camera %d frame %d at word %d is not a list in SDRAM"
                                % (camera, frame, packet["at"]))
            host_lists += 1
        else:
            failures.append("packet of type %d with %d words at word %d" % (packet["type"], len(body), packet["at"]))
    excused = 0
    for command in commands:
        name, value = REGISTER_VALUES.get((command["shell"], command["address"]), ("0x%03x" % command["address"], None))
        label = "read of %s (tag %d, sent at %d us)" % (name, command["tag"], command["time"])
        answers = responses.get(command["tag"] & 0x7FF, [])
        cut = any(command["time"] <= time <= command["time"] + CUT_WINDOW_US for _, time in downs)
        if command["release"]:
            label = "read of %s waiting at the release (tag %d)" % (name, command["tag"])
            cut = False
        if len(answers) > 1 or (not answers and not cut):
            failures.append("%s: %d responses" % (label, len(answers)))
            continue
        if not answers:
            excused += 1
            continue
        status, result = answers[0]
        if status:
            failures.append("%s: status 1" % label)
        elif value is not None and result != value:
            failures.append("%s: 0x%08x, expected 0x%08x" % (label, result, value))
        elif command["release"]:
            print("register read waiting at the release: %s = 0x%08x" % (name, result))
    unknown = sorted(set(responses) - {command["tag"] & 0x7FF for command in commands})
    if unknown:
        failures.append("responses to tags %s that no read carried" % unknown)
    links_seen = sum(1 for packet in packets if packet["type"] == 6)
    if links_seen != len(downs) + 1:
        failures.append("%d link packets for %d link events" % (links_seen, len(downs)))
    print("host: %d register reads, %d lost at a link event, %d lists received, %d link packets"
          % (len(commands), excused, host_lists, links_seen))


def loss_tracks(lists, min_tracks, failures):
    """Tracks on both cameras when the first link is lost, and the lost list
    against the tracks active at its start."""
    losses = sorted((entry["frame"], key) for key, got in lists.items() for entry in got if entry["flags"] & 1)
    if not losses:
        failures.append("no link-loss list")
        return
    number, (epoch, lost_camera) = losses[0]
    before = {}
    for camera in range(2):
        found = [entry for entry in lists.get((epoch, camera), []) if entry["frame"] == number - 1]
        if not found:
            failures.append("camera %d: no list %d before the loss" % (camera, number - 1))
            continue
        before[camera] = found[0]
        active = decode_header(found[0]["words"][0])["active"]
        print("camera %d: %d tracks active at the loss (list %d)" % (camera, active, number - 1))
        if active < min_tracks:
            failures.append("camera %d: %d tracks active at the loss, fewer than %d" % (camera, active, min_tracks))
    if lost_camera not in before:
        return

    # The lost list holds exactly the tracks that the list before left active
    lost = next(entry for entry in lists[(epoch, lost_camera)] if entry["frame"] == number)
    records = [decode_record(word) for word in lost["words"][1:]]
    active = sorted(fields["slot"] for fields in map(decode_record, before[lost_camera]["words"][1:])
                    if fields["status"] in (TRACKED, NEW))
    unmarked = sum(1 for fields in records if fields["status"] != LINK_LOST)
    if unmarked:
        failures.append("camera %d list %d: %d records not LINK_LOST" % (lost_camera, number, unmarked))
    if sorted(fields["slot"] for fields in records) != active:
        failures.append("camera %d list %d: its %d records are not the %d tracks active at its start"
                        % (lost_camera, number, len(records), len(active)))
    print("camera %d list %d: %d tracks marked LINK_LOST of %d active" % (lost_camera, number, len(records) - unmarked,
                                                                      len(active)))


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
    if args.fault is not None:
        wanted = [0, 1] if args.fault == "core" else [0]
        if epochs != wanted:
            failures.append("core reset epochs %s, expected %s" % (epochs, wanted))
    aborts = {0: [], 1: []}
    for epoch in epochs:
        for camera in range(2):
            got = sorted(lists.get((epoch, camera), []), key=lambda entry: entry["frame"])
            starts = sofs.get((epoch, camera), [])
            frames = [entry["frame"] for entry in got]
            aborts[camera] += ["lost" if entry["flags"] & 1 else "memory error" for entry in got if entry["flags"] & 3]
            if frames != list(range(len(frames))):
                failures.append("epoch %d camera %d: list frames %s are not 0, 1, 2, ..." % (epoch, camera, frames))
                continue
            # The frame cut by a core reset gives no list, and the first list
            # after the reset is a frame of its own with number 0. Only the
            # last frame start of the run may lack its list otherwise.
            missing = len(starts) - len(got)
            if epoch < last_epoch and missing != 1:
                failures.append("epoch %d camera %d: %d frame starts and %d lists before the core reset, "
                                "the cut frame must give none" % (epoch, camera, len(starts), len(got)))
            elif missing > 1 or missing < 0:
                failures.append("epoch %d camera %d: %d frame starts but %d lists" % (epoch, camera, len(starts), len(got)))
            if epoch > 0 and got and got[0]["flags"] & 3:
                failures.append("epoch %d camera %d: the first list after the core reset is an aborted frame"
                                % (epoch, camera))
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
                if expected is None:
                    failures.append("epoch %d camera %d list %d: a loss list where the waiting camera gives none"
                                    % (epoch, camera, entry["frame"]))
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
    if args.fault is not None:
        if args.fault not in ABORTS:
            failures.append("unknown fault %s" % args.fault)
        for camera in range(2):
            want = [ABORTS.get(args.fault, {})[camera]] if camera in ABORTS.get(args.fault, {}) else []
            if aborts[camera] != want:
                failures.append("camera %d: aborted lists %s, the fault %s gives %s"
                                % (camera, aborts[camera] or "none", args.fault, want or "none"))
        check_host(args.log, lists, failures)
    if args.min_tracks is not None:
        loss_tracks(lists, args.min_tracks, failures)
    for line in failures:
        print("FAIL " + line if not line.startswith("    ") else line)
    print("top check: %s, %d lists compared" % ("PASS" if not failures else "FAIL", compared))
    return 0 if not failures else 1


# Self-test on the log of a passing core-reset run: every corruption must make
# the check fail with its own message

def stream_edit(text, edit):
    """Applies edit(words) to the host's stream and writes it back."""
    lines = text.splitlines()
    words = [int(value, 16) for line in lines if line.startswith("R ") for value in line.split()[1:]]
    total = next(int(line.split()[1]) for line in lines if line.startswith("RX "))
    words = edit(words[:total])
    body = [line for line in lines if not line.startswith(("R ", "RX ", "END"))]
    body.append("RX %d" % len(words))
    for start in range(0, len(words), 16):
        chunk = words[start:start + 16]
        body.append("R " + " ".join("%04x" % word for word in chunk + [0] * (16 - len(chunk))))
    body.append("END")
    return "\n".join(body) + "\n"


def packet_at(words, kind, nth=0, test=lambda body: True):
    """Start of the nth packet of a type whose body passes test, walking the stream from its start."""
    index, seen = 0, 0
    while index + 3 <= len(words):
        if words[index] != 0xA55A:
            index += 1
            continue
        length = words[index + 2]
        if words[index + 1] >> 12 == kind and test(words[index + 3:index + 3 + length]):
            if seen == nth:
                return index
            seen += 1
        index += 3 + length
    raise SystemExit("self-test: no packet of type %d in the log" % kind)


def cut_last_sof(text, epoch, camera):
    lines = text.splitlines()
    last = max(i for i, line in enumerate(lines) if line.startswith("SOF %d %d " % (epoch, camera)))
    return "\n".join(lines[:last] + lines[last + 1:]) + "\n"


def flag_first_list(text, epoch, camera):
    lines = text.splitlines()
    for i, line in enumerate(lines):
        fields = line.split()
        if fields[:4] == ["LIST", str(epoch), str(camera), "0"]:
            fields[6] = "1"
            lines[i] = " ".join(fields)
            break
    return "\n".join(lines) + "\n"


def release_value(text):
    tag = next(int(line.split()[1]) for line in text.splitlines()
               if line.startswith("CMD ") and line.endswith(" release"))

    def edit(words):
        at = packet_at(words, 1, test=lambda body: body[0] & 0x7FF == tag & 0x7FF)
        return words[:at + 5] + [words[at + 5] ^ 1] + words[at + 6:]
    return stream_edit(text, edit)


def retag_response(words):
    at = packet_at(words, 1, nth=3)
    return words[:at + 3] + [words[at + 3] | 0x7FF] + words[at + 4:]


def flip_list(words):
    at = packet_at(words, 2)
    return words[:at + 8] + [words[at + 8] ^ 0x10] + words[at + 9:]


def drop_link(words):
    at = packet_at(words, 6, nth=1)
    return words[:at] + words[at + 5:]


def edit_lost_list(text, edit):
    """Applies edit(words) to the words of the first link-loss list and fixes its count."""
    lines = text.splitlines()
    at = next(i for i, line in enumerate(lines) if line.startswith("LIST ") and int(line.split()[6]) & 1)
    fields = lines[at].split()
    count = int(fields[5])
    words = [int(line.split()[1], 16) for line in lines[at + 1:at + 2 + count]]
    words = edit(words)
    fields[5] = str(len(words) - 1)
    body = [" ".join(fields)] + ["W %016x" % word for word in words]
    return "\n".join(lines[:at] + body + lines[at + 2 + count:]) + "\n"


def lower_active(text, camera, active):
    """Sets the active count in the header of the camera's list before the first loss."""
    lines = text.splitlines()
    number = next(int(line.split()[3]) for line in lines if line.startswith("LIST ") and int(line.split()[6]) & 1)
    at = next(i for i, line in enumerate(lines)
              if line.startswith("LIST ") and line.split()[2:4] == [str(camera), str(number - 1)])
    header = int(lines[at + 1].split()[1], 16)
    header = header & ~(0xFFF << 41) | active << 41
    lines[at + 1] = "W %016x" % header
    return "\n".join(lines) + "\n"


LOSS_SELFTEST = (
    ("lost list missing a track", lambda text: edit_lost_list(text, lambda words: words[:-1]),
     "are not the"),
    ("lost track not marked", lambda text: edit_lost_list(
        text, lambda words: words[:1] + [words[1] & ~(0xF << 27) | TRACKED << 27] + words[2:]),
     "records not LINK_LOST"),
    ("fewer tracks at the loss", lambda text: lower_active(text, 0, 0),
     "camera 0: 0 tracks active at the loss, fewer than"),
)

SELFTEST = (
    ("cut frame with a list", "core", lambda text: cut_last_sof(text, 0, 1), "the cut frame must give none"),
    ("aborted first list after the reset", "core", lambda text: flag_first_list(text, 1, 0),
     "the first list after the core reset is an aborted frame"),
    ("wrong value read at the release", "core", release_value, "expected 0x54524b01"),
    ("response with another tag", "core", lambda text: stream_edit(text, retag_response), "that no read carried"),
    ("host list unlike SDRAM", "core", lambda text: stream_edit(text, flip_list), "is not a list in SDRAM"),
    ("missing link packet", "core", lambda text: stream_edit(text, drop_link), "link packet"),
    ("link loss that did not happen", "pclk", lambda text: text, "the fault pclk gives ['lost']"),
    ("core reset that did not happen", "none", lambda text: text, "core reset epochs [0, 1], expected [0]"),
)


def selftest(args):
    import contextlib
    import io
    text = open(args.log).read()
    os.makedirs(args.out, exist_ok=True)
    status = 0
    if args.loss:
        runs = tuple((name, args.loss, corrupt, message) for name, corrupt, message in LOSS_SELFTEST)
    else:
        args.min_tracks = None
        runs = SELFTEST
    for name, fault, corrupt, message in (("uncorrupted", args.loss or "core", lambda text: text, None),) + runs:
        path = os.path.join(args.out, name.replace(" ", "_") + ".log")
        with open(path, "w") as out:
            out.write(corrupt(text))
        args.log, args.fault = path, fault
        report = io.StringIO()
        with contextlib.redirect_stdout(report):
            result = check(args)
        if message is None:
            good = result == 0
        else:
            good = result != 0 and message in report.getvalue()
        print("%s: %s" % (name, "pass" if good else "FAIL"))
        if not good:
            status = 1
            print("\n".join("    " + line for line in report.getvalue().splitlines()[-8:]))
    print("top check self-test: %s" % ("PASS" if status == 0 else "FAIL"))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("prepare", "check", "selftest"):
        command = sub.add_parser(name)
        command.add_argument("--width", type=int, default=1280)
        command.add_argument("--height", type=int, default=96)
        command.add_argument("--images", type=int, default=8)
        command.add_argument("--max-tracks", type=int, default=1126)
        command.add_argument("--min-tracks", type=int,
                             help="tracks that each camera must hold at the first link loss")
        if name == "prepare":
            command.add_argument("out")
        elif name == "check":
            command.add_argument("--fault", help="the run's fault: checks its aborted lists and the host's reads")
            command.add_argument("dir")
            command.add_argument("log")
        else:
            command.add_argument("--loss", help="corrupt the lost list of a passing run with this fault instead")
            command.add_argument("dir")
            command.add_argument("log", help="log of a passing core-reset run, or with --loss of a passing run of that fault")
            command.add_argument("out", help="folder for the corrupted logs")
    args = parser.parse_args()
    return {"prepare": prepare, "check": check, "selftest": selftest}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
