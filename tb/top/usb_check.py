#!/usr/bin/env python3
"""Check of the host's stream from the top-level USB bench against the model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import top_check  # noqa: E402
from top_check import Camera, describe, seqgen  # noqa: E402

LINK_BODY = (0x1F2E, 0x3D4C)
REGISTERS = {
    (0, 0x000): "ID", (1, 0x000): "USB_ID", (1, 0x004): "STREAM",
    (0, 0x100): "FRAME_COUNT0", (0, 0x180): "FRAME_COUNT1",
    (0, 0x114): "LIST_STATE0", (0, 0x194): "LIST_STATE1",
    (1, 0x008): "USB_ERRORS", (1, 0x00C): "LISTS_SENT",
}
FIXED = {"ID": 0x54524B01, "USB_ID": 0x55534201, "STREAM": 3}


def read_log(path):
    words, commands, marks = [], [], {}
    expected_words = None
    for line in open(path).read().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "RX":
            expected_words = int(fields[1])
        elif fields[0] == "R":
            words.extend(int(value, 16) for value in fields[1:])
        elif fields[0] == "CMD":
            tag, shell, address, lists0, lists1, written = (int(v) for v in fields[1:7])
            commands.append({"tag": tag, "shell": shell, "address": address,
                             "lists": (lists0, lists1), "written": written})
        elif fields[0] == "MARK":
            marks[fields[1]] = int(fields[2])
    if expected_words is None:
        raise SystemExit("error: no RX line in %s" % path)
    if len(words) < expected_words:
        raise SystemExit("error: %d stream words in %s, RX says %d" % (len(words), path, expected_words))
    return words[:expected_words], commands, marks


def ring_log(path):
    """Ring commands and list starts of each camera, in the order the ring saw them."""
    steps = {0: [], 1: []}
    for line in open(path).read().splitlines():
        fields = line.split()
        if fields and fields[0] == "RING":
            steps[int(fields[1])].append((fields[2], int(fields[3])))
        elif fields and fields[0] == "START":
            steps[int(fields[1])].append(("start", int(fields[2])))
        elif fields and fields[0] == "DONE":
            steps[int(fields[1])].append(("finish", 0))
    return steps


def model_lists(args, sofs, lists, steps):
    """Expected words and slot of every list in SDRAM. The reader's commands
    are replayed into the model's ring where the ring saw them: those before a
    list's start ahead of its slot choice, those while it is written ahead of
    its finish."""
    images = {}
    for camera in range(2):
        folder = os.path.join(args.dir, "seq%d" % camera)
        images[camera] = [seqgen.read_frame(folder, i, args.width, args.height) for i in range(args.images)]
    expected = {}
    failures = []
    for (epoch, camera), got in lists.items():
        starts = sofs.get((epoch, camera), [])
        model = Camera(args.width, args.height, args.max_tracks, camera, "manual")
        ring = model.ring
        queue = list(steps[camera])
        start, finish = ring.start, ring.finish

        def apply(until):
            while queue and queue[0][0] != until:
                action, slot = queue.pop(0)
                if action == "lock":
                    ring.lock(slot)
                elif action == "unlock":
                    ring.unlock()
                elif action == "ack":
                    ring.ack(slot)
                else:
                    failures.append("camera %d: ring log has %s where %s was due" % (camera, action, until))
            if not queue:
                failures.append("camera %d: ring log ends before a list %s" % (camera, until))
                return None
            return queue.pop(0)[1]

        def hooked_start():
            logged = apply("start")
            slot = start()
            if logged is not None and logged != slot:
                failures.append("camera %d: the ring picked slot %d, the model %d" % (camera, logged, slot))
            return slot

        def hooked_finish(slot, sequence):
            apply("finish")
            return finish(slot, sequence)

        ring.start, ring.finish = hooked_start, hooked_finish
        for entry in sorted(got, key=lambda e: e["frame"]):
            if entry["flags"] & 1:
                result = model.lost()
            elif entry["flags"] & 2:
                result = model.memerr()
            elif entry["frame"] < len(starts):
                result = model.frame(images[camera][starts[entry["frame"]]])
            else:
                break
            expected[(camera, entry["frame"])] = (result.slot, result.words())
    return expected, failures


def packets_of(words, boundaries, failures):
    """Split the stream into packets. The host starts looking for a link packet
    at word 0 and at every link event, and drops whatever comes before it."""
    packets = []
    index = 0
    resync = True
    number = None
    pending = sorted(boundaries)
    while index < len(words):
        if pending and index >= pending[0]:
            pending.pop(0)
            resync = True
        if resync:
            found = None
            for start in range(index, len(words) - 4):
                if (words[start] == 0xA55A and words[start + 1] >> 12 == 6 and words[start + 2] == 2
                        and tuple(words[start + 3:start + 5]) == LINK_BODY):
                    found = start
                    break
            if found is None:
                failures.append("no link packet after word %d" % index)
                break
            link_number = words[found + 1] & 0xFF
            gap = None if number is None else (link_number - number) % 256
            packets.append({"type": 6, "at": found, "number": link_number, "body": [],
                            "skipped": found - index, "gap": gap})
            # The pin registers keep the write strobe that was on its way
            # when IFCLK stopped, so one word may land ahead of the link
            # packet. The host drops it with the rest.
            if found - index > (1 if packets else 0):
                failures.append("%d words before the link packet at word %d" % (found - index, found))
            number = (link_number + 1) % 256
            index = found + 5
            resync = False
            continue
        if words[index] != 0xA55A:
            failures.append("word %04x at %d where a packet should start" % (words[index], index))
            resync = True
            index += 1
            continue
        if index + 3 > len(words):
            failures.append("packet header at word %d is cut short" % index)
            break
        kind, packet_number, length = words[index + 1] >> 12, words[index + 1] & 0xFF, words[index + 2]
        end = index + 3 + length
        if pending and index < pending[0] < end:
            # Cut by the link event: the host drops it whole
            packets.append({"type": kind, "at": index, "number": packet_number, "cut": True,
                            "body": words[index + 3:pending[0]]})
            index = pending[0]
            continue
        if end > len(words):
            failures.append("packet of type %d at word %d ends after the stream (%d of %d body words)"
                            % (kind, index, len(words) - index - 3, length))
            break
        if packet_number != number:
            failures.append("packet number %d at word %d, expected %d" % (packet_number, index, number))
        number = (packet_number + 1) % 256
        packets.append({"type": kind, "at": index, "number": packet_number, "body": words[index + 3:end]})
        index = end
    return packets


def words64(body):
    return [body[i] | body[i + 1] << 16 | body[i + 2] << 32 | body[i + 3] << 48 for i in range(0, len(body), 4)]


def check(args):
    sofs, lists, _, problems, finished = top_check.parse(args.log)
    words, commands, marks = read_log(args.log)
    failures = list(problems)
    if not finished:
        failures.append("the simulation did not reach its END line")
    epochs = {key[0] for key in lists}
    if epochs - {0}:
        failures.append("core reset epochs %s are not expected here" % sorted(epochs))
    lists = {key: value for key, value in lists.items() if key[0] == 0}
    expected, replay_failures = model_lists(args, sofs, lists, ring_log(args.log))
    failures.extend(replay_failures)
    written = {camera: sorted(entry["frame"] for entry in lists.get((0, camera), [])) for camera in range(2)}
    sdram = {(camera, entry["frame"]): entry["words"] for (_, camera), got in lists.items() for entry in got}
    sdram_drops = {camera: sum(entry["words"][0] >> 33 & 0xFF for entry in lists.get((0, camera), []))
                   for camera in range(2)}

    # Lists in SDRAM against the model
    sdram_compared = 0
    for (_, camera), got in sorted(lists.items()):
        for entry in got:
            if (camera, entry["frame"]) not in expected:
                continue
            slot, want = expected[(camera, entry["frame"])]
            sdram_compared += 1
            label = "SDRAM camera %d list %d" % (camera, entry["frame"])
            if slot != entry["slot"]:
                failures.append("%s: slot %d, model %d" % (label, entry["slot"], slot))
            if want != entry["words"]:
                differing = [i for i in range(max(len(want), len(entry["words"])))
                             if i >= len(want) or i >= len(entry["words"]) or want[i] != entry["words"][i]]
                failures.append("%s: %d words differ from the model, first %s" % (
                    label, len(differing), "header" if differing[0] == 0 else "record %d" % (differing[0] - 1)))
    if sdram_compared != sum(len(got) for got in lists.values()):
        failures.append("%d of %d lists in SDRAM compared with the model"
                        % (sdram_compared, sum(len(got) for got in lists.values())))

    # Tracking against a run without the disturbance, whatever the model says
    if args.reference:
        reference = top_check.parse(args.reference)[1]
        same = 0
        for (epoch, camera), got in sorted(lists.items()):
            other = {entry["frame"]: entry["words"] for entry in reference.get((epoch, camera), [])}
            for entry in got:
                if entry["frame"] not in other:
                    failures.append("camera %d list %d is not in the reference run" % (camera, entry["frame"]))
                    continue
                mine, theirs = entry["words"], other[entry["frame"]]
                keep = ~(0xFF << 33)
                if mine[1:] != theirs[1:] or mine[0] & keep != theirs[0] & keep:
                    failures.append("camera %d list %d differs from the reference run beyond its drops field"
                                    % (camera, entry["frame"]))
                else:
                    same += 1
        print("INFO %d lists in SDRAM equal the reference run but for their drops field" % same)

    if args.corrupt:
        for camera, frame in sorted(expected):
            want = expected[(camera, frame)][1]
            if camera == 0 and len(want) > 2:
                record = (len(want) - 1) // 2
                want[1 + record] ^= 1 << 3
                print("INFO corrupted expected camera %d list %d record %d" % (camera, frame, record))
                break
    boundaries = [marks["stop"]] if "stop" in marks else []
    if args.cut:
        index = 0
        while index < len(words):
            if words[index] == 0xA55A and words[index + 1] >> 12 == 2 and words[index + 2] > 8:
                header = words64(words[index + 3:index + 7])[0]
                print("INFO cut camera %d list %d at word %d, two words removed"
                      % (header >> 16 & 1, header & 0xFFFF, index))
                end = index + 3 + words[index + 2]
                words = words[:end - 2] + words[end:]
                boundaries = [b - 2 if b >= end else b for b in boundaries]
                break
            index += 3 + words[index + 2] if words[index] == 0xA55A else 1

    packets = packets_of(words, boundaries, failures)

    # Lists against the model
    received = {0: [], 1: []}
    drops_after = {0: 0, 1: 0}
    compared = 0
    responses = {}
    cut = []
    links = [packet for packet in packets if packet["type"] == 6]
    for packet in packets:
        kind, body = packet["type"], packet["body"]
        if packet.get("cut"):
            cut.append(packet)
            continue
        if kind == 6:
            continue
        if kind == 1:
            if len(body) != 4:
                failures.append("response of %d words at word %d" % (len(body), packet["at"]))
                continue
            responses.setdefault(body[0] & 0x7FF, []).append((body[1] & 1, body[2] | body[3] << 16))
            continue
        if kind != 2:
            failures.append("packet of type %d at word %d" % (kind, packet["at"]))
            continue
        if len(body) < 4 or len(body) % 4:
            failures.append("list packet of %d words at word %d" % (len(body), packet["at"]))
            continue
        got = words64(body)
        header = got[0]
        camera, frame, count = header >> 16 & 1, header & 0xFFFF, header >> 17 & 0xFFF
        label = "camera %d list %d" % (camera, frame)
        if header >> 56 != 0xA5 or count + 1 != len(got):
            failures.append("%s at word %d: header %016x with %d records in a packet of %d"
                            % (label, packet["at"], header, count, len(got) - 1))
            continue
        if frame in received[camera]:
            failures.append("%s received twice" % label)
        if received[camera] and frame < received[camera][-1]:
            failures.append("%s after list %d" % (label, received[camera][-1]))
        received[camera].append(frame)
        if "resume" in marks and packet["at"] >= marks["resume"]:
            drops_after[camera] += header >> 33 & 0xFF
        stored = sdram.get((camera, frame))
        if stored is not None and stored != got:
            failures.append("%s differs from the list in SDRAM" % label)
        want = expected.get((camera, frame), (None, None))[1]
        if want is None:
            failures.append("%s has no list in SDRAM to compare with" % label)
            continue
        compared += 1
        if want != got:
            differing = [i for i in range(max(len(want), len(got)))
                         if i >= len(want) or i >= len(got) or want[i] != got[i]]
            first = differing[0]
            name = "header" if first == 0 else "record %d" % (first - 1)
            failures.append("%s %s differs (%d words differ)" % (label, name, len(differing)))
            for which, source in (("got", got), ("expected", want)):
                text = "-" if first >= len(source) else "%016x %s" % (source[first], describe(source[first], first == 0))
                failures.append("    %s %-8s %s" % (name, which, text))
        elif args.verbose:
            print("%s: %d records match" % (label, count))

    # Register reads
    values = {}
    for command in commands:
        name = REGISTERS.get((command["shell"], command["address"]), "0x%03x" % command["address"])
        answers = responses.get(command["tag"] & 0x7FF, [])
        if len(answers) != 1:
            failures.append("read of %s (tag %d): %d responses" % (name, command["tag"], len(answers)))
            continue
        status, value = answers[0]
        if status:
            failures.append("read of %s (tag %d): status 1" % (name, command["tag"]))
        if name in FIXED and value != FIXED[name]:
            failures.append("%s reads 0x%08x, expected 0x%08x" % (name, value, FIXED[name]))
        if name.startswith("FRAME_COUNT"):
            camera = int(name[-1])
            if value != command["lists"][camera]:
                failures.append("%s reads %d with %d lists written" % (name, value, command["lists"][camera]))
        values[name] = value
        print("INFO %s = 0x%08x" % (name, value))
    for name in ("LIST_STATE0", "LIST_STATE1", "LISTS_SENT", "USB_ERRORS"):
        if name not in values:
            failures.append("no final read of %s" % name)

    # Accounting: a list is received, dropped by the ring, still in the ring,
    # or lost at a link event
    for camera in range(2):
        state = values.get("LIST_STATE%d" % camera, 0)
        drops = state >> 8 & 0xFF
        waiting = sum(1 for slot in range(4) if state >> 2 * slot & 3 in (1, 2))
        sent = values.get("LISTS_SENT", 0) >> 16 * camera & 0xFFFF
        lost = len(written[camera]) - len(received[camera]) - drops - waiting
        print("INFO camera %d: %d lists written, %d received, %d dropped by the ring (%d in headers), "
              "%d left in the ring, %d sent by the reader, %d lost otherwise"
              % (camera, len(written[camera]), len(received[camera]), drops, sdram_drops[camera],
                 waiting, sent, lost))
        if drops != sdram_drops[camera]:
            failures.append("camera %d: LIST_STATE counts %d drops, the headers %d" % (camera, drops, sdram_drops[camera]))
        if args.scenario == "lists":
            if received[camera] != written[camera]:
                missing = sorted(set(written[camera]) - set(received[camera]))
                failures.append("camera %d: lists %s never reached the host" % (camera, missing))
            if drops or sent != len(received[camera]):
                failures.append("camera %d: %d drops, %d lists sent" % (camera, drops, sent))
        elif args.scenario == "stall":
            if lost != 0:
                failures.append("camera %d: %d lists unaccounted for" % (camera, lost))
            if drops == 0 or drops_after[camera] == 0:
                failures.append("camera %d: the stall caused no drop reported to the host" % camera)
            if sent != len(received[camera]):
                failures.append("camera %d: %d lists sent, %d received" % (camera, sent, len(received[camera])))
        elif args.scenario == "ifclk":
            if not 0 <= lost <= 1:
                failures.append("camera %d: %d lists lost at the link event, at most 1 allowed" % (camera, lost))
            late = [p for p in packets if p["type"] == 2 and not p.get("cut") and p["at"] >= marks.get("stop", 0)
                    and len(p["body"]) > 1 and (p["body"][1] & 1) == camera]
            if not late:
                failures.append("camera %d: no list reached the host after IFCLK returned" % camera)
    if args.scenario == "ifclk":
        if "stop" not in marks or "start" not in marks:
            failures.append("no IFCLK stop in the log")
        if len(links) != 2:
            failures.append("%d link packets, expected one at start-up and one after IFCLK returned" % len(links))
        else:
            print("INFO link packet after IFCLK returned at word %d, %d packet numbers skipped, %d words dropped "
                  "before it, %d packet cut at the stop"
                  % (links[1]["at"], (links[1]["gap"] or 0), links[1]["skipped"], len(cut)))
    elif len(links) != 1:
        failures.append("%d link packets, expected only the one at start-up" % len(links))
    if cut and args.scenario != "ifclk":
        failures.append("%d packets cut without a link event" % len(cut))

    if compared == 0:
        failures.append("no host list was compared")
    for line in failures:
        print(line if line.startswith("    ") else "FAIL " + line)
    print("usb check: %s, %d host lists and %d SDRAM lists compared, %d packets, %d responses"
          % ("PASS" if not failures else "FAIL", compared, sdram_compared, len(packets),
             sum(len(v) for v in responses.values())))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenario", required=True, choices=("lists", "stall", "ifclk"))
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--height", type=int, default=96)
    parser.add_argument("--images", type=int, default=8)
    parser.add_argument("--max-tracks", type=int, default=1024)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of an expected list")
    parser.add_argument("--cut", action="store_true", help="remove two words from the first list in the stream")
    parser.add_argument("--reference", help="log of the same frames without the disturbance")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("dir")
    parser.add_argument("log")
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
