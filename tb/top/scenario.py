#!/usr/bin/env python3
"""Prepare one top-level scenario: frames, expected lists and bench arguments."""

import argparse
import copy
import json
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
sys.path.insert(0, os.path.join(ROOT, "tests", "model"))

import cases  # noqa: E402
import seqgen  # noqa: E402
import spec_ref  # noqa: E402
from model import NEW, OVERLOAD, TRACKED, Camera, ListRing  # noqa: E402

DESCRIPTOR_MARK = 0xD5

TIMING_DEFAULTS = {
    "line_cycles": 1111,
    "active_cycles": 862,
    "vblank_lines": 30,
    "valid_gap": 0,
    "start_offset": [0, 0],
}
MEMORY_DEFAULTS = {
    "aw_stall": 0, "w_stall": 0, "ar_stall": 0, "r_gap": 0, "b_gap": 0,
    "read_latency": [2, 2], "write_latency": [1, 1], "seed": 1,
}


def fail(text):
    raise SystemExit("error: %s" % text)


def load(path):
    with open(path) as handle:
        scenario = json.load(handle)
    for key in ("name", "width", "height", "frames", "cameras"):
        if key not in scenario:
            fail("%s: missing key %r" % (path, key))
    if len(scenario["cameras"]) != 2:
        fail("%s: two cameras are needed" % path)
    return scenario


def render(sequence, width, height, count, folder):
    # "first" skips frames at the start of a sequence rendered "render" frames long
    seed = int(sequence.get("seed", 1))
    first = int(sequence.get("first", 0))
    total = int(sequence.get("render", count + first))
    if total < count + first:
        fail("sequence renders %d frames, %d needed" % (total, count + first))
    if "case" in sequence:
        spec = cases.make(sequence["case"], seed, width, height, total, **sequence.get("options", {}))
    else:
        spec = copy.deepcopy(sequence["spec"])
        spec.setdefault("gain", 0.6)
        spec["frames"] = total
        spec["motion"] = [dict(spec.get("step", {"dx": 0.0, "dy": 0.0})) for _ in range(total - 1)]
        spec["flat"] = [dict(area, rect=[area["rect"][0] * width, area["rect"][1] * height,
                                         area["rect"][2] * width, area["rect"][3] * height])
                        for area in spec.get("flat", [])]
    rendered = os.path.join(folder, "rendered")
    seqgen.write_sequence(spec, rendered, width, height, seed)
    images = []
    for index in range(count):
        image = seqgen.read_frame(rendered, first + index, width, height)
        image.tofile(os.path.join(folder, "frame_%04d.raw" % index))
        images.append(image)
    return images


def write_beats(image, path):
    beats = image[:, 0::2].astype(np.uint32) | (image[:, 1::2].astype(np.uint32) << 8)
    with open(path, "w") as out:
        out.write("\n".join("%04x" % value for value in beats.reshape(-1)))
        out.write("\n")


def events_for(scenario, camera):
    count = scenario["frames"]
    events = ["frame"] * count
    loss = scenario.get("link_loss")
    if loss and loss["camera"] == camera:
        # After the last beat, "event" finishes and the loss aborts the next frame
        if "after_end" in loss:
            if loss["event"] + 1 >= count:
                fail("a loss after the end of event %d needs a next event" % loss["event"])
            events[loss["event"] + 1] = "lost"
        else:
            events[loss["event"]] = "lost"
    stop = scenario.get("stop_loss")
    if stop and stop["camera"] == camera:
        if not 1 <= stop["event"] < count - 1:
            fail("the loss of a stopped camera needs a frame before and after it")
        events[stop["event"]] = "lost"
    stray = scenario.get("stray_beat")
    if stray and stray["camera"] == camera:
        if stray["event"] + 1 >= count:
            fail("a stray beat after the end of event %d needs a next event" % stray["event"])
        events[stray["event"] + 1] = "beats"
    error = scenario.get("slverr")
    if error:
        events[error["event"]] = "frame_memerr"
    reset = scenario.get("core_reset")
    if reset:
        events[reset["event"]] = "reset"
    return events


def after_loss(loss, timing, height):
    """A loss after a frame's last beat must cover the next frame start, which
    comes at most this many cycles after that beat, and end within that frame."""
    if loss["after_end"] < 1:
        fail("a loss after the end comes at least one cycle after the last beat")
    line_cycles = timing["line_cycles"]
    to_start = (timing["vblank_lines"] + 1) * line_cycles - timing["active_cycles"]
    frame_cycles = (height + timing["vblank_lines"]) * line_cycles
    if not to_start < loss["after_end"] + loss["cycles"] < to_start + frame_cycles:
        fail("a loss of %d cycles from %d cycles after the last beat must cover the next "
             "frame start (%d cycles on) and end within that frame"
             % (loss["cycles"], loss["after_end"], to_start))


def stray_in_loss(stray, loss, timing, height):
    """A stray beat after a loss's event falls in that loss's frame slot, so it
    must come after the loss has ended and before the next frame start. Both
    count from the same last beat."""
    if "after_end" not in loss:
        fail("a stray beat after a lost event needs a loss after the end")
    to_start = (timing["vblank_lines"] + 1) * timing["line_cycles"] - timing["active_cycles"]
    next_start = to_start + (height + timing["vblank_lines"]) * timing["line_cycles"]
    if not loss["after_end"] + loss["cycles"] < stray["after_end"] < next_start:
        fail("a stray beat in the slot of a loss must come after the loss ends (%d cycles "
             "after the last beat) and before the next frame start (%d cycles)"
             % (loss["after_end"] + loss["cycles"], next_start))


def reader_entry(scenario, camera, number, model, result, index, kind):
    """Expected list entry after the reader's action on it, applied to the model's ring."""
    action = reader_action(scenario, camera, number)
    ring = model.ring
    ack_mask = 0
    lock = 0
    if action == "ack":
        ack_mask = 1 << result.slot
    elif action == "lock":
        lock = 1
        model.lock(result.slot)
    elif action == "release":
        for slot in range(4):
            if ring.slot_state(slot) in (ListRing.FULL, ListRing.LOCKED):
                ack_mask |= 1 << slot
    for slot in range(4):
        if ack_mask >> slot & 1:
            model.ack(slot)

    # The next list may already hold its slot when the reader looks.
    probe = copy.deepcopy(ring)
    return {
        "event": index, "frame": result.frame, "slot": result.slot,
        "words": result.words(), "ack_mask": ack_mask, "lock": lock,
        "list_state": ring.register(), "next_slot": probe.start(),
        "kind": kind,
    }


def reader_action(scenario, camera, number):
    """Reader action after list `number` of this camera: ('ack'|'lock'|'hold'|'release')."""
    reader = scenario.get("reader")
    if not reader or reader["camera"] != camera:
        return "ack"
    if number == reader["lock_at"]:
        return "lock"
    if reader["lock_at"] < number < reader["release_at"]:
        return "hold"
    if number == reader["release_at"]:
        return "release"
    return "ack"


def expected_lists(scenario, camera, images, events):
    """Run the model over the events and return descriptors, words and final registers."""
    width, height = scenario["width"], scenario["height"]

    # Thresholds stay at the model's defaults, which are the registers' reset
    # values, because the bench never writes them.
    def fresh():
        return Camera(width, height, scenario.get("max_tracks", 1126), camera, "manual")

    model = fresh()
    entries = []
    full_keys = []
    number = 0
    for index, event in enumerate(events):
        if event == "reset":
            model = fresh()
            number = 0
            full_keys.append(set())
            continue
        result = model.event(event, images[index] if event == "frame" else None)
        admitted = {}
        for job in model.jobs if event == "frame" else []:
            if job["admitted"]:
                admitted[job["key"]] = admitted.get(job["key"], 0) + 1
        full_keys.append({key for key, count in admitted.items() if count == model.admission_limit})
        if result is None:
            continue

        entries.append(reader_entry(scenario, camera, number, model, result, index, event))
        number += 1
    registers = model.registers()
    return entries, registers, full_keys


def hold_check(scenario, camera, images, events, entries):
    """Fails unless the model holds the scenario's track count and every list's OVERLOAD
    and NEW records are those of the specification's admission and selection."""
    hold = scenario["hold_tracks"]
    width, height = scenario["width"], scenario["height"]
    max_tracks = scenario.get("max_tracks", 1126)
    if any(event != "frame" for event in events) or len(entries) != len(events):
        fail("camera %d: a track count can only be held over plain frames" % camera)
    harris_min = Camera(width, height).harris_min
    position, velocity = {}, {}
    held = []
    for index, entry in enumerate(entries):
        header, words = entry["words"][0], entry["words"][1:]
        records = [{"x": word & 0x3FFF, "y": (word >> 14) & 0x1FFF, "status": (word >> 27) & 0xF,
                    "slot": (word >> 32) & 0x7FF} for word in words]
        tracks = {slot: (position[slot], velocity[slot]) for slot in position}
        tracked = {}
        for r in records:
            if r["status"] == TRACKED:
                start = position[r["slot"]]
                tracked[r["slot"]] = ((r["x"], r["y"]), (r["x"] - start[0], r["y"] - start[1]))
        found = spec_ref.cell_candidates(images[index], harris_min)
        refused, new = spec_ref.frame_outcome(tracks, tracked, found, width, height, max_tracks)
        overloads = [r["slot"] for r in records if r["status"] == OVERLOAD]
        seeds = [(r["slot"], spec_ref.cell_of(r["x"] // 8, r["y"] // 8, width))
                 for r in records if r["status"] == NEW]
        if overloads != refused:
            fail("camera %d list %d: %d OVERLOAD records, the specification gives %d"
                 % (camera, index, len(overloads), len(refused)))
        if seeds != new:
            first = next(n for n, (a, b) in enumerate(zip(seeds + [None], new + [None])) if a != b)
            fail("camera %d list %d: %d NEW records, the specification gives %d, first "
                 "difference at NEW record %d" % (camera, index, len(seeds), len(new), first))

        for r in records:
            slot = r["slot"]
            if r["status"] == NEW:
                position[slot], velocity[slot] = (r["x"], r["y"]), (0, 0)
            elif r["status"] == TRACKED:
                position[slot], velocity[slot] = tracked[slot]
            else:
                del position[slot], velocity[slot]
        active = (header >> 41) & 0xFFF
        if active != len(position):
            fail("camera %d list %d: header counts %d active tracks, the records %d"
                 % (camera, index, active, len(position)))
        if index >= hold["from_event"]:
            if active != hold["active"]:
                fail("camera %d list %d has %d active tracks, the scenario holds %d"
                     % (camera, index, active, hold["active"]))
            held.append((len(overloads), len(seeds)))
    if len(held) < hold["frames"]:
        fail("camera %d holds %d tracks over %d lists, the scenario needs %d"
             % (camera, hold["active"], len(held), hold["frames"]))
    print("camera %d: %d tracks from list %d on, OVERLOAD and NEW per list %s"
          % (camera, hold["active"], hold["from_event"], held))


# Directed cases
# A scenario can give each camera's outcome per event ("outcomes"): one or
# more of frame, memerr, lost, none (no list) and noevent (a list whose
# header write fails), a second one being a list of its own after the first.

OUTCOMES = ("frame", "memerr", "lost", "none", "noevent")
PROBES = {"header": 1, "start": 2, "abort": 3, "frame": 4}


# A stopped camera's frame start placed against a LIST_ACK pulse, an error
# response or a loss. After an error or a loss the placed frame starts this
# many cycles after the response or after the loss ends, inside the list of
# about 140 tracks, and the bench checks that the list is still being written.
ERROR_LIST_WINDOW = (43, 690)
LOSS_LIST_WINDOW = (69, 755)
LOSS_CYCLES = (13, 48)


def stopped_events(stopped, events):
    """The stream pauses at `event`, and the placed frame and the frames up
    to the restart are the stopped camera's. A pause after the placed frame
    takes the event after it."""
    first = stopped["event"]
    restart = stopped["restart"]["event"]
    pause = 1 if "pause" in stopped else 0
    if not 1 <= first < first + 1 + pause < restart < len(events) - 1:
        fail("a stopped camera needs a frame before its pause, the placed frame, and a frame "
             "after the one it restarts in")
    events[first] = "lost" if "loss" in stopped else "paused"
    events[first + 1] = "stopped"
    if pause:
        events[first + 2] = "paused"
    for index in range(first + 2 + pause, restart + 1):
        events[index] = "stopped"


def stopped_plusargs(stopped, other):
    openers = [key for key in ("ack", "error", "loss") if key in stopped]
    if len(openers) != 1:
        fail("a stopped camera's frame is placed against one of ack, error and loss")
    camera = stopped["camera"]
    plusargs = ["+stopped_camera=%d" % camera, "+stopped_event=%d" % stopped["event"],
                "+stopped_closed=%d" % stopped["closed"],
                "+restart_event=%d" % stopped["restart"]["event"],
                "+restart_line=%d" % stopped["restart"]["line"],
                # the driver pauses the stream at the event and raises the loss
                "+stop_loss_camera=%d" % camera, "+stop_loss_event=%d" % stopped["event"],
                "+stop_loss_cycles=%d" % stopped.get("loss", 0)]
    if "ack" in stopped:
        plusargs.append("+stopped_ack=%d" % stopped["ack"])
    else:
        low, high = ERROR_LIST_WINDOW if "error" in stopped else LOSS_LIST_WINDOW
        if not low <= stopped["after"] <= high:
            fail("the placed frame must start %d to %d cycles after the %s"
                 % (low, high, "error response" if "error" in stopped else "loss ends"))
        plusargs.append("+stopped_after=%d" % stopped["after"])
    if "error" in stopped:
        other_outcome = other.get("outcomes", [])[stopped["error"]["event"]:][:1]
        if other_outcome != ["memerr"]:
            fail("the error on camera %d's event %d needs the outcome memerr there"
                 % (1 - camera, stopped["error"]["event"]))
        plusargs += ["+stopped_error_event=%d" % stopped["error"]["event"],
                     "+stopped_error_line=%d" % stopped["error"]["line"]]
    if "loss" in stopped:
        if not LOSS_CYCLES[0] <= stopped["loss"] <= LOSS_CYCLES[1]:
            fail("the loss of the stopped camera lasts %d to %d cycles" % LOSS_CYCLES)
        plusargs.append("+stopped_loss=%d" % stopped["loss"])
    if "pause" in stopped:
        plusargs.append("+stopped_pause=%d" % stopped["pause"])
    second = stopped.get("second_loss")
    if second:
        if not stopped["event"] + 1 < second["event"] < stopped["restart"]["event"]:
            fail("the second loss comes in a frame of the stopped camera after the placed one")
        plusargs += ["+second_loss_event=%d" % second["event"], "+second_loss_line=%d" % second["line"],
                     "+second_loss_cycles=%d" % second["cycles"]]
    return plusargs


def stopped_tracks(stopped, entries):
    """Fails unless the list before the stop leaves the scenario's track count
    active, and an error or loss list holds exactly those tracks."""
    low, high = stopped["tracks"]
    before = [e for e in entries if e["event"] == stopped["event"] - 1 and e["kind"] == "frame"]
    if len(before) != 1:
        fail("camera %d: no frame list before the stop" % stopped["camera"])
    active = (before[0]["words"][0] >> 41) & 0xFFF
    if not low <= active <= high:
        fail("camera %d holds %d tracks at the stop, the scenario needs %d to %d"
             % (stopped["camera"], active, low, high))
    aborted = [len(e["words"]) - 1 for e in entries
               if e["kind"] in ("memerr", "lost") and stopped["event"] - 1 <= e["event"] <= stopped["event"]]
    if ("error" in stopped or "loss" in stopped) and aborted != [active]:
        fail("camera %d: the list of the stopped camera's tracks holds %s records, %d tracks are active"
             % (stopped["camera"], aborted, active))
    print("camera %d: %d tracks at the stop, %s in the list behind the closed gate"
          % (stopped["camera"], active, aborted or "none"))


def directed_events(scenario, camera, events):
    """Driver events with the directed kinds, and the model's outcomes."""
    events = list(events)
    eol = scenario.get("sof_eol")
    if eol and eol["camera"] == camera:
        events[eol["event"]] = "sof_eol"
    ctrl = scenario.get("ctrl")
    if ctrl and ctrl["camera"] == camera:
        for index in ctrl["events"]:
            if index < 1 or index >= len(events):
                fail("a stopped event needs an event before it")
            if events[index] == "frame":
                events[index] = "stopped"
    stopped = scenario.get("stopped_frame")
    if stopped and stopped["camera"] == camera:
        stopped_events(stopped, events)
    outcomes = scenario["cameras"][camera].get("outcomes")
    if outcomes is None:
        if any(event in ("sof_eol", "stopped", "paused") for event in events):
            fail("camera %d: a stopped frame or a start beat that ends its line needs outcomes" % camera)
        return events, None
    if len(outcomes) != len(events):
        fail("camera %d has %d outcomes for %d events" % (camera, len(outcomes), len(events)))
    outcomes = [entry.split() for entry in outcomes]
    for index, actions in enumerate(outcomes):
        if not actions or any(action not in OUTCOMES for action in actions):
            fail("camera %d event %d: outcome %r" % (camera, index, actions))
        if events[index] == "beats" and actions[0] not in ("lost", "none"):
            fail("camera %d event %d: beats without a frame start give lost or none" % (camera, index))
        if events[index] == "paused" and actions != ["none"] or \
                stopped and stopped["camera"] == camera and events[index] == "stopped" and actions != ["none"]:
            fail("camera %d event %d: a pause or a frame of the stopped camera gives no list" % (camera, index))
        # an aborted frame's list is not timed from the frame's end
        if events[index] == "frame" and actions[0] == "memerr":
            events[index] = "frame_memerr"
    return events, outcomes


def expected_outcomes(scenario, camera, images, events, outcomes, directed):
    """expected_lists for a scenario that gives its outcomes."""
    width, height = scenario["width"], scenario["height"]
    model = Camera(width, height, scenario.get("max_tracks", 1126), camera, "manual")
    ack = scenario.get("ack_at_start")
    failed = scenario.get("header_error")
    entries = []
    full_keys = []
    number = 0
    started = 0
    stopped = scenario.get("stopped_frame")
    for index, actions in enumerate(outcomes):
        full_keys.append(set())
        if stopped and stopped["camera"] == camera and index == stopped["event"] and "ack" in stopped:
            model.ack(stopped["ack"])
        for position, action in enumerate(actions):
            stray = position == 0 and events[index] == "beats"
            if action == "none" and not stray:
                continue
            if ack and ack["camera"] == camera and started == ack["list"]:
                model.ack(ack["slot"])
            kind = "frame" if action in ("frame", "noevent") else action

            # The error of a frame that streams in stands for that frame, a
            # later one comes between frames, and one that takes the abort of
            # a loss leaves the camera waiting. Beats without a frame start are
            # left to the model, which must agree with the outcome.
            if position == 0 and events[index] in ("frame_memerr", "beats"):
                kind = events[index]
            if position == 0 and events[index] == "lost" and action == "memerr":
                kind = "lost_memerr"
            result = model.event(kind, images[index] if kind == "frame" else None)
            if (result is None) != (action == "none"):
                print("ERROR camera %d event %d: the model gives %s for %s, the outcome is %s"
                      % (camera, index, "no list" if result is None else "a list", kind, action))
            if result is None:
                continue
            started += 1

            # A header that fails gives no event and frees its slot
            if action == "noevent":
                if not failed or failed["camera"] != camera or failed["list"] != result.frame:
                    fail("camera %d list %d has no event, but the scenario fails no header of it"
                         % (camera, result.frame))
                model.ring.state[result.slot] = ListRing.FREE
                last = entries[-1] if entries else {"frame": 0, "slot": 0}
                directed[camera] = {"slot": result.slot, "frame_count": model.frame_count,
                                    "last_list": (last["frame"] << 16) | last["slot"]}
                continue

            entry = reader_entry(scenario, camera, number, model, result, index, action)
            entry["inserted"] = int(position > 0)
            entries.append(entry)
            number += 1
    return entries, model.registers(), full_keys


def directed_plusargs(scenario, directed):
    plusargs = []
    error = scenario.get("frame_error")
    if error:
        plusargs += ["+frame_error_camera=%d" % error["camera"],
                     "+frame_error_event=%d" % error["event"],
                     "+frame_error_offset=%d" % error["offset"]]
    error = scenario.get("list_error")
    if error:
        plusargs += ["+list_error_camera=%d" % error["camera"],
                     "+list_error_frame=%d" % error["frame"],
                     "+mem_error_hold=%d" % error.get("hold", 0)]
        for index, (delay, count) in enumerate(error["windows"][:2]):
            plusargs += ["+list_error_delay%d=%d" % (index, delay),
                         "+list_error_count%d=%d" % (index, count)]
    error = scenario.get("header_error")
    if error:
        failed = directed.get(error["camera"])
        if failed is None:
            fail("the failed header of camera %d has no noevent outcome" % error["camera"])
        plusargs += ["+mem_header_error_camera=%d" % error["camera"],
                     "+mem_header_error_list=%d" % error["list"],
                     "+failed_frame_count=%d" % failed["frame_count"],
                     "+failed_last_list=%d" % failed["last_list"],
                     "+failed_slot=%d" % failed["slot"]]
    ctrl = scenario.get("ctrl")
    if ctrl:
        plusargs += ["+ctrl_camera=%d" % ctrl["camera"],
                     "+ctrl_events=%d" % sum(1 << index for index in ctrl["events"]),
                     "+ctrl_line=%d" % ctrl["line"]]
        # A stop in the tail of the frame before each stopped event, that
        # many cycles after its last beat, in place of one after its list
        if "after_end" in ctrl:
            offsets = ctrl["after_end"]
            if isinstance(offsets, int):
                offsets = [offsets] * len(ctrl["events"])
            if len(offsets) != len(ctrl["events"]) or min(offsets) < 1:
                fail("a CTRL stop after the end needs one offset of at least one cycle a stopped event")
            plusargs += ["+ctrl_after_end%d=%d" % (index, offset)
                         for index, offset in zip(ctrl["events"], offsets)]
    return plusargs


def reference_probe(scenario):
    """The probe of the run without the placed event: (camera, probe, count)."""
    placed = scenario.get("place_error")
    if placed:
        return placed["camera"], placed["probe"], placed["count"]
    ack = scenario.get("ack_at_start")
    if ack:
        return ack["camera"], "start", ack["list"]
    return None


def write_reference(out, scenario, plusargs):
    probe = reference_probe(scenario)
    if probe is None:
        return
    camera, name, count = probe
    with open(os.path.join(out, "reference"), "w") as handle:
        handle.write("\n".join(plusargs + ["+reference_mode=1", "+reference_probe=%d" % PROBES[name],
                                           "+reference_camera=%d" % camera,
                                           "+reference_count=%d" % count]) + "\n")


def place(path, out):
    """Place the scenario's event from the reference run's probe cycle."""
    scenario = load(path)
    camera, name, count = reference_probe(scenario)
    at = None
    phase = None
    sums = {}
    with open(os.path.join(out, "reference.log")) as handle:
        for text in handle:
            fields = text.split()
            if fields[:2] == ["REFERENCE", "cycle"]:
                at = int(fields[2])
            elif fields[:2] == ["REFERENCE", "sum"]:
                sums[int(fields[2])] = int(fields[3])
            elif fields[:2] == ["REFERENCE", "pclk_en"]:
                phase = int(fields[2])
    if at is None:
        fail("the reference run never reached camera %d %s %d" % (camera, name, count))
    plusargs = ["+reference_probe=%d" % PROBES[name], "+reference_camera=%d" % camera,
                "+reference_count=%d" % count, "+reference_cycle=%d" % at]
    placed = scenario.get("place_error")
    if placed:
        start = at + placed["offset"]
        recurs = name != "header" or placed["offset"] >= 0
        plusargs += ["+mem_error_at=%d" % start, "+mem_error_count=%d" % placed.get("errors", 1),
                     "+reference_recurs=%d" % recurs]
        if name == "header" and placed["offset"] < 0:
            plusargs += ["+no_header_camera=%d" % camera, "+no_header_frame=%d" % count]
        print("camera %d %s %d at cycle %d in the reference run, error response placed at cycle %d"
              % (camera, name, count, at, start))
    else:
        ack = scenario["ack_at_start"]
        # A register write pulses the ring in the cycle after an access edge,
        # which is a cycle with pclk_en low. The write's select rises four
        # cycles before the pulse.
        if phase:
            fail("the list start at cycle %d has pclk_en high, so no LIST_ACK pulse can reach it; "
                 "move the camera's start offset by one cycle" % at)
        start = at - 4
        plusargs += ["+ack_at=%d" % at, "+ack_camera=%d" % ack["camera"],
                     "+ack_slot=%d" % ack["slot"], "+reference_recurs=1"]
        print("camera %d list start %d at cycle %d in the reference run, LIST_ACK placed there"
              % (camera, count, at))
    if start - 1 not in sums:
        fail("the reference run has no port sum for cycle %d" % (start - 1))
    plusargs += ["+placed_from=%d" % start, "+reference_sum=%d" % sums[start - 1]]
    with open(os.path.join(out, "plusargs"), "a") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 0


def descriptor(entry):
    # 63:56 mark, 55:48 event, 47:46 next slot, 45 lock, 43:40 ack mask,
    # 39:38 slot, 37 inserted list, 36:32 zero, 31:16 frame, 15:0 record count
    count = len(entry["words"]) - 1
    return ((DESCRIPTOR_MARK << 56) | ((entry["event"] & 0xFF) << 48) | (entry.get("inserted", 0) << 37)
            | ((entry["next_slot"] & 3) << 46) | (entry["lock"] << 45)
            | ((entry["ack_mask"] & 0xF) << 40) | ((entry["slot"] & 3) << 38)
            | ((entry["frame"] & 0xFFFF) << 16) | (count & 0xFFFF))


def corrupt(entries, camera):
    """Flip one bit in the middle record of the first list with records."""
    for entry in entries:
        if len(entry["words"]) > 2:
            index = 1 + (len(entry["words"]) - 1) // 2
            entry["words"][index] ^= 1 << 3
            return "camera %d list %d record %d" % (camera, entry["frame"], index - 1)
    fail("no list with records to corrupt")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario")
    parser.add_argument("out")
    parser.add_argument("--frames", type=int, help="override the number of frames")
    parser.add_argument("--vblank", type=int, help="override the vertical blanking in lines")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected record bit (the comparison must fail)")
    parser.add_argument("--place", action="store_true",
                        help="place the scenario's event from the reference run in OUT")
    args = parser.parse_args()
    if args.place:
        return place(args.scenario, args.out)

    scenario = load(args.scenario)
    if args.frames:
        scenario["frames"] = args.frames
    width, height = scenario["width"], scenario["height"]
    os.makedirs(args.out, exist_ok=True)
    timing = dict(TIMING_DEFAULTS, **scenario.get("timing", {}))
    if args.vblank is not None:
        timing["vblank_lines"] = args.vblank
    memory = dict(MEMORY_DEFAULTS, **scenario.get("memory", {}))

    plusargs = ["+dir=%s" % os.path.abspath(args.out)]
    summary = {"name": scenario["name"], "lists": []}
    stray = scenario.get("stray_beat")
    stray_lists = None
    stripes = []
    directed = {}
    for camera, setup in enumerate(scenario["cameras"]):
        folder = os.path.join(args.out, "cam%d" % camera)
        events, outcomes = directed_events(scenario, camera, events_for(scenario, camera))
        images = render(setup["sequence"], width, height, len(events), folder)
        for index, image in enumerate(images):
            write_beats(image, os.path.join(folder, "frame_%04d.hex" % index))
        if outcomes:
            entries, registers, full_keys = expected_outcomes(scenario, camera, images, events,
                                                              outcomes, directed)
        else:
            entries, registers, full_keys = expected_lists(scenario, camera, images, events)
        stripes.append(full_keys)
        if "hold_tracks" in scenario:
            hold_check(scenario, camera, images, events, entries)
        stop = scenario.get("stop_loss")
        if stop and stop["camera"] == camera and "tracks" in stop:
            low, high = stop["tracks"]
            counts = [len(e["words"]) - 1 for e in entries if e["event"] == stop["event"]]
            if len(counts) != 1 or not low <= counts[0] <= high:
                fail("camera %d: the loss of the stopped camera lists %s tracks, the scenario needs %d to %d"
                     % (camera, counts, low, high))
            print("camera %d: %d tracks kept through the stop" % (camera, counts[0]))
        stopped = scenario.get("stopped_frame")
        if stopped and stopped["camera"] == camera:
            stopped_tracks(stopped, entries)
        if stray and stray["camera"] == camera and stray.get("after_list"):
            stray_lists = sum(1 for entry in entries if entry["event"] <= stray["event"])
        if args.corrupt and camera == 0:
            summary["corrupted"] = corrupt(entries, camera)

        words = []
        for entry in entries:
            words.append(descriptor(entry))
            words.extend(entry["words"])
            words.append(entry["list_state"])
        with open(os.path.join(folder, "expect.hex"), "w") as out:
            out.write("\n".join("%016x" % word for word in words) + "\n")

        codes = {"frame": 0, "lost": 1, "paused": 1, "memerr": 2, "frame_memerr": 2, "reset": 3, "beats": 4,
                 "stopped": 6, "sof_eol": 7}
        with open(os.path.join(folder, "events.hex"), "w") as out:
            out.write("\n".join("%x" % codes[event] for event in events) + "\n")

        plusargs += [
            "+events%d=%d" % (camera, len(events)),
            "+lists%d=%d" % (camera, len(entries)),
            "+words%d=%d" % (camera, len(words)),
            "+exp_frame_count%d=%d" % (camera, registers["FRAME_COUNT"]),
            "+exp_active%d=%d" % (camera, registers["ACTIVE"]),
            "+exp_overloads%d=%d" % (camera, registers["OVERLOADS"]),
            "+exp_losses%d=%d" % (camera, registers["LOSSES"]),
            "+start_offset%d=%d" % (camera, timing["start_offset"][camera]),
        ]
        summary["lists"].append([{"frame": e["frame"], "slot": e["slot"], "kind": e["kind"],
                                  "count": len(e["words"]) - 1} for e in entries])

    # stripes full at the admission limit on both cameras at once, where the scenario asks
    both = [sorted(first & second) for first, second in zip(*stripes)]
    summary["full_stripes"] = both
    wanted = scenario.get("full_stripes")
    if wanted:
        print("stripes full on both cameras by event: %s" % [len(keys) for keys in both])
        for index, keys in enumerate(both[wanted["from_event"]:], wanted["from_event"]):
            if len(keys) < wanted["count"]:
                fail("event %d has %d stripes full on both cameras, the scenario needs %d"
                     % (index, len(keys), wanted["count"]))

    # a memory at the usable rate makes the stripe deadline, not 320 cycles a
    # track, the engine's check
    if scenario.get("memory_bound"):
        plusargs.append("+memory_bound=1")

    defaults = Camera(width, height)
    plusargs += [
        "+texture_min=%d" % defaults.texture_min,
        "+unique_ratio=%d" % defaults.unique_ratio,
        "+harris_min=%d" % defaults.harris_min,
        "+path_cost_max=%d" % defaults.path_cost_max,
        "+line_cycles=%d" % timing["line_cycles"],
        "+active_cycles=%d" % timing["active_cycles"],
        "+vblank_lines=%d" % timing["vblank_lines"],
        "+valid_gap=%d" % timing["valid_gap"],
        "+aw_stall=%d" % memory["aw_stall"],
        "+w_stall=%d" % memory["w_stall"],
        "+ar_stall=%d" % memory["ar_stall"],
        "+r_gap=%d" % memory["r_gap"],
        "+b_gap=%d" % memory["b_gap"],
        "+read_latency_min=%d" % memory["read_latency"][0],
        "+read_latency_max=%d" % memory["read_latency"][1],
        "+write_latency_min=%d" % memory["write_latency"][0],
        "+write_latency_max=%d" % memory["write_latency"][1],
        "+mem_seed=%d" % memory["seed"],
    ]
    loss = scenario.get("link_loss")
    if loss and "after_end" in loss:
        after_loss(loss, timing, scenario["height"])
        plusargs += ["+loss_camera=%d" % loss["camera"], "+loss_cycles=%d" % loss["cycles"],
                     "+loss_after_end=%d" % loss["after_end"]]
    elif loss:
        plusargs += ["+loss_camera=%d" % loss["camera"], "+loss_line=%d" % loss["line"],
                     "+loss_cycles=%d" % loss["cycles"]]
    if stray:
        if stray["after_end"] < 1:
            fail("a stray beat comes at least one cycle after the last beat")
        if loss and loss["camera"] == stray["camera"] and loss["event"] + 1 == stray["event"]:
            stray_in_loss(stray, loss, timing, scenario["height"])
        plusargs += ["+stray_camera=%d" % stray["camera"],
                     "+stray_after_end=%d" % stray["after_end"]]
        if stray_lists is not None:
            plusargs.append("+stray_lists=%d" % stray_lists)

    # a loss or stray beat that must come after the event of the list before it
    after_list = sum(1 << abort["camera"] for abort in (loss, stray) if abort and abort.get("after_list"))
    if after_list:
        plusargs.append("+abort_after_list=%d" % after_list)
    stop = scenario.get("stop_loss")
    if stop:
        frame_cycles = (height + timing["vblank_lines"]) * timing["line_cycles"]
        if stop["after_stop"] < 1 or not 1 <= stop["cycles"] < frame_cycles:
            fail("the loss of a stopped camera comes after the stop and lasts less than a frame time")
        plusargs += ["+stop_loss_camera=%d" % stop["camera"], "+stop_loss_event=%d" % stop["event"],
                     "+stop_loss_after=%d" % stop["after_stop"], "+stop_loss_cycles=%d" % stop["cycles"]]
    stopped = scenario.get("stopped_frame")
    if stopped:
        if stop:
            fail("a scenario stops a camera once")
        plusargs += stopped_plusargs(stopped, scenario["cameras"][1 - stopped["camera"]])
    error = scenario.get("slverr")
    if error:
        plusargs += ["+slverr_line=%d" % error["line"],
                     "+slverr_read=%d" % (1 if error.get("kind") == "read" else 0)]
    reset = scenario.get("core_reset")
    if reset:
        plusargs += ["+reset_line=%d" % reset["line"], "+reset_cycles=%d" % reset["cycles"]]

    plusargs += directed_plusargs(scenario, directed)
    if "reserve" in memory:
        plusargs.append("+mem_write_reserve=%d" % memory["reserve"])
    write_reference(args.out, scenario, plusargs)

    with open(os.path.join(args.out, "plusargs"), "w") as out:
        out.write("\n".join(plusargs) + "\n")
    with open(os.path.join(args.out, "expected.json"), "w") as out:
        json.dump(summary, out, indent=1)
    print("%s: %d x %d, lists %s" % (scenario["name"], width, height,
                                       [len(lists) for lists in summary["lists"]]))
    if "corrupted" in summary:
        print("corrupted expected %s" % summary["corrupted"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
