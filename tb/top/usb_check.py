#!/usr/bin/env python3
"""Check of the host's stream from the top-level USB bench against the model."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import top_check  # noqa: E402
from top_check import Camera, describe, seqgen  # noqa: E402
from model import ADMISSION_LIMIT, pyramid  # noqa: E402

LINK_BODY = (0x1F2E, 0x3D4C)
ID = 0x54524B01
USB_ID = 0x55534201
I2C_ADDRESS = {0: 0x2C, 1: 0x3A}
TRACE_ENTRIES = 2048
SCENARIOS = ("lists", "stall", "ifclk", "preview", "preview_loss", "commands", "full", "latency_not_found",
             "i2c_reset_cut")
CLEAR_PULSES = 9
# One quarter of an SCL period in ns by the fast bit, and a margin that
# covers the bench's sampling of done one clock later
QUARTER_NS = {1: 700.0, 0: 4800.0}
STOP_MARGIN_NS = 100.0


# Log

def read_log(path):
    log = {"words": [], "commands": [], "marks": {}, "sof": {}, "active_end": {}, "out": {},
           "host_in": {}, "events": {}, "ticks": [], "trace": [], "trig_in": [], "trig_out": [],
           "stat": {}}
    expected_words = None
    for line in open(path).read().splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "RX":
            expected_words = int(fields[1])
        elif key == "R":
            log["words"].extend(int(value, 16) for value in fields[1:])
        elif key == "CMD":
            command = {"tag": int(fields[1]), "kind": fields[2]}
            values = [int(v) for v in fields[3:]]
            if command["kind"] == "read":
                command.update(shell=values[0], address=values[1], lists=(values[2], values[3]), written=values[4])
            elif command["kind"] == "write":
                command.update(shell=values[0], address=values[1], value=values[2])
            elif command["kind"] == "i2c":
                command.update(camera=values[0], fast=values[1], device=values[2], write_count=values[3],
                               bytes=values[4], read_count=values[5])
            elif command["kind"] == "trace":
                command.update(first=values[0], count=values[1])
            elif command["kind"] == "opcode":
                command.update(opcode=values[0])
            log["commands"].append(command)
        elif key == "MARK":
            log["marks"][fields[1]] = int(fields[2]) if len(fields) > 2 and fields[2].isdigit() else 0
        elif key == "SOF" and len(fields) >= 7:
            epoch, camera, count, deser, time = int(fields[1]), int(fields[2]), int(fields[4]), int(fields[5]), float(fields[6])
            if epoch == 0:
                log["sof"][(camera, count)] = (deser, time)
        elif key == "ACTIVE_END":
            log["active_end"][(int(fields[1]), int(fields[2]))] = float(fields[3])
        elif key == "EVT" and len(fields) >= 5:
            log["events"].setdefault((int(fields[2]), int(fields[3])), float(fields[5]) if len(fields) > 5 else None)
        elif key == "OUT" and fields[1] == "list":
            log["out"].setdefault((int(fields[2]), int(fields[3])), (int(fields[4]), float(fields[5])))
        elif key == "HOSTIN" and fields[1] == "list":
            log["host_in"].setdefault((int(fields[2]), int(fields[3])), float(fields[5]))
        elif key == "TICK":
            values = fields[1:]
            log["ticks"].append({"frame": int(values[0]), "time": float(values[1]), "written": int(values[2]),
                                 "received": int(values[3]), "reads": int(values[4]), "writes": int(values[5]),
                                 "burst": int(values[8])})
        elif key == "TARM":
            log["trace"].append({"arm": int(fields[1]), "words": [], "done": None})
        elif key == "TV" and log["trace"]:
            log["trace"][-1]["words"].append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif key == "TDONE" and log["trace"]:
            log["trace"][-1]["done"] = int(fields[1])
        elif key == "TRIGIN":
            log["trig_in"].append(int(fields[1]))
        elif key == "TRIGOUT":
            log["trig_out"].append((int(fields[1]), int(fields[2])))
        elif key == "STAT" and len(fields) > 2:
            log["stat"][fields[1]] = fields[2:]
    if expected_words is None:
        raise SystemExit("error: no RX line in %s" % path)
    if len(log["words"]) < expected_words:
        raise SystemExit("error: %d stream words in %s, RX says %d" % (len(log["words"]), path, expected_words))
    log["words"] = log["words"][:expected_words]
    return log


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


def load_images(args):
    images = {}
    for camera in range(2):
        folder = os.path.join(args.dir, "seq%d" % camera)
        images[camera] = [seqgen.read_frame(folder, i, args.width, args.height) for i in range(args.images)]
    return images


def model_lists(args, images, sofs, lists, steps):
    """Expected words and slot of every list in SDRAM. The reader's commands
    are replayed into the model's ring where the ring saw them: those before a
    list's start ahead of its slot choice, those while it is written ahead of
    its finish."""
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
            if result is None:
                failures.append("camera %d list %d: a loss list where the waiting camera gives none"
                                % (camera, entry["frame"]))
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
            # A preview line may still be on its way when the run ends
            if kind != 3:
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


# Registers and I2C slaves as the documents describe them

def subsys_mapped(address):
    word = (address & 0x7F) >> 2
    if address & 3:
        return False
    if address >> 8 == 0 and not address & 0x80:
        return word <= 9
    if address >> 8 == 1:
        return word <= 9
    return False


def shell_mapped(address):
    return address & 3 == 0 and (address <= 0x00C or 0x010 <= address <= 0x02C or address == 0x030)


class Registers:
    def __init__(self, max_tracks):
        self.subsys = {0x000: ID, 0x004: 3, 0x00C: 0, 0x010: 400, 0x014: 9, 0x018: 20000,
                       0x01C: max_tracks | ADMISSION_LIMIT << 16, 0x020: 0, 0x024: 560}
        self.subsys_width = {0x00C: 0x1F, 0x020: 0xF, 0x024: 0xFFF}
        self.shell = {0x000: USB_ID, 0x004: 3, 0x010: 1024 << 16, 0x018: 0, 0x01C: 0, 0x020: 0,
                      0x024: 0, 0x028: 0, 0x02C: 0, 0x030: 1}
        self.shell_width = {0x004: 0xF, 0x010: 0x07FF0010, 0x018: 0xFFFFFFFF, 0x01C: 0xFFFFFFFF, 0x020: 0xFF,
                            0x024: 0xFFFFFFFF, 0x028: 0xFFFFFFFF, 0x02C: 0xFF}

    def write(self, shell, address, value):
        table, width = (self.shell, self.shell_width) if shell else (self.subsys, self.subsys_width)
        if address in width:
            table[address] = value & width[address]

    def read(self, shell, address):
        return (self.shell if shell else self.subsys).get(address)

    def trace(self):
        value = self.shell[0x018] | self.shell[0x01C] << 32 | self.shell[0x020] << 64
        mask = self.shell[0x024] | self.shell[0x028] << 32 | self.shell[0x02C] << 64
        return value, mask, self.shell[0x010] >> 16 & 0x7FF, self.shell[0x010] >> 4 & 1


class I2cSlave:
    def __init__(self, address, zero=False):
        self.address = address
        self.registers = [0] * 256 if zero else [i ^ 0x5A for i in range(256)]
        self.pointer = 0

    def transfer(self, device, write_count, data, read_count):
        if write_count > 4 or read_count > 4 or device != self.address:
            return 1, 0
        for k in range(write_count):
            byte = data >> 8 * k & 0xFF
            if k == 0:
                self.pointer = byte
            else:
                self.registers[self.pointer] = byte
                self.pointer = (self.pointer + 1) & 0xFF
        result = 0
        for k in range(read_count):
            result |= self.registers[self.pointer] << 8 * k
            self.pointer = (self.pointer + 1) & 0xFF
        return 0, result


# Checks

def check_commands(args, log, responses, values, failures, slaves=None):
    """Every command against the register map, the I2C slaves and the trace
    windows. Returns the number of commands compared and the trace windows."""
    registers = Registers(args.max_tracks)
    if args.scenario == "latency_not_found":
        del registers.shell[0x030]
    if slaves is None:
        slaves = {camera: I2cSlave(address) for camera, address in I2C_ADDRESS.items()}
    sessions = trace_windows(args, log, failures)
    session = -1
    compared = 0
    written = set()
    corrupt_register = args.corrupt_register
    corrupt_i2c = args.corrupt_i2c
    for command in log["commands"]:
        kind, tag = command["kind"], command["tag"]
        answers = responses.get(tag & 0x7FF, [])
        label = "%s (tag %d)" % (kind, tag)
        if len(answers) != 1:
            failures.append("%s: %d responses" % (label, len(answers)))
            continue
        answer = answers[0]
        compared += 1
        want_status, want_value, name = 0, None, None
        if kind in ("read", "write"):
            shell, address = command["shell"], command["address"]
            name = "%s 0x%03x" % ("shell" if shell else "subsystem", address)
            label = "%s of %s (tag %d)" % (kind, name, tag)
            mapped = shell_mapped(address) if shell else subsys_mapped(address)
            want_status = 0 if mapped else 1
            if kind == "write":
                want_value = 0
                written.add((shell, address))
                if mapped:
                    registers.write(shell, address, command["value"])
                    if shell and address == 0x010 and command["value"] & 1:
                        session += 1
            elif not mapped:
                want_value = 0
            elif shell and address == 0x014:
                if 0 <= session < len(sessions) and sessions[session]:
                    want_value = 0b110 | sessions[session]["start"] << 16
            elif not shell and address in (0x100, 0x180) and args.scenario != "latency_not_found":
                want_value = command["lists"][address >> 7 & 1]
            else:
                want_value = registers.read(shell, address)
            if want_value is not None and corrupt_register and kind == "read" and (shell, address) in written:
                want_value ^= 1
                corrupt_register = False
                print("INFO corrupted expected %s" % label)
        elif kind == "i2c":
            want_status, want_value = slaves[command["camera"]].transfer(
                command["device"], command["write_count"], command["bytes"], command["read_count"])
            label = "I2C camera %d device 0x%02x write %d read %d (tag %d)" % (
                command["camera"], command["device"], command["write_count"], command["read_count"], tag)
            if corrupt_i2c and command["read_count"] and not want_status:
                want_value ^= 1 << 8 * (command["read_count"] - 1)
                corrupt_i2c = False
                print("INFO corrupted expected %s" % label)
        elif kind == "trace":
            label = "trace entries %d to %d (tag %d)" % (command["first"], command["first"] + command["count"] - 1, tag)
            if command["count"] > TRACE_ENTRIES:
                want_status, want_value = 1, 0
            else:
                check_trace_read(args, command, answer, sessions[session] if 0 <= session < len(sessions) else None,
                                 label, failures)
                continue
        elif kind == "opcode":
            want_status, want_value = (0, USB_ID) if command["opcode"] == 0 else (1, 0)
        if answer["type"] != 1:
            failures.append("%s: answered by a packet of type %d" % (label, answer["type"]))
            continue
        if answer["status"] != want_status:
            failures.append("%s: status %d, expected %d" % (label, answer["status"], want_status))
        if want_value is not None and answer["value"] != want_value:
            failures.append("%s: 0x%08x, expected 0x%08x" % (label, answer["value"], want_value))
        if kind == "read":
            values[(command["shell"], command["address"])] = answer["value"]
        if args.verbose:
            print("INFO %s: status %d 0x%08x" % (label, answer["status"], answer["value"]))
    return compared, sessions


def trace_windows(args, log, failures):
    """The window each arm must capture, found from the words the bench saw
    at the trace input: the trigger is the first word from entry pre on that
    matches, or for trig_in the first word captured two edges after the
    first clock edge that sees the pin high."""
    arms = []
    registers = Registers(args.max_tracks)
    for command in log["commands"]:
        if command["kind"] == "write" and command["shell"] and shell_mapped(command["address"]):
            registers.write(1, command["address"], command["value"])
            if command["address"] == 0x010 and command["value"] & 1:
                arms.append(registers.trace())
    if len(arms) != len(log["trace"]):
        failures.append("trace: %d arms written, %d seen at the trace unit" % (len(arms), len(log["trace"])))
    sessions = []
    pins = list(log["trig_in"])
    for number, ((value, mask, pre, external), seen) in enumerate(zip(arms, log["trace"])):
        words = seen["words"]
        label = "trace %d" % (number + 1)
        trigger = next((index for index, (_, _, _, word) in enumerate(words)
                        if index >= pre and (word ^ value) & mask == 0), None)
        fire = None if trigger is None else words[trigger][2]
        by_pin = False
        if external:
            edges = [cycle for cycle in pins if cycle > seen["arm"]]
            if not edges:
                failures.append("%s: external trigger enabled but trig_in never rose" % label)
            else:
                edge = edges[0] + 2
                filled = sum(1 for w in words if w[2] < edge)
                at_edge = next((index for index, w in enumerate(words) if w[2] >= edge), None)
                if filled < pre:
                    failures.append("%s: trig_in rose with %d of %d pre-trigger words captured" % (label, filled, pre))
                elif at_edge is not None and (trigger is None or at_edge < trigger):
                    trigger, fire, by_pin = at_edge, edge, True
        if trigger is None:
            failures.append("%s: no trigger in the %d words logged" % (label, len(words)))
            sessions.append(None)
            continue
        first = trigger - pre
        window = [w[3] for w in words[first:first + TRACE_ENTRIES]]
        if len(window) < TRACE_ENTRIES:
            failures.append("%s: %d words logged from the window start, %d needed" % (label, len(window), TRACE_ENTRIES))
        sessions.append({"window": window, "start": words[first][1] % TRACE_ENTRIES, "trigger": trigger, "pre": pre,
                         "arm": seen["arm"], "fire": fire, "external": by_pin, "read": set()})
        print("INFO %s: armed at cycle %d, %s trigger at cycle %d on word %d, window start %d, %d words logged"
              % (label, seen["arm"], "trig_in" if by_pin else "compare", fire, trigger, sessions[-1]["start"],
                 len(words)))
    if args.corrupt_trace:
        for number, session in enumerate(sessions):
            if session and len(session["window"]) > session["pre"]:
                session["window"][session["pre"]] ^= 1 << 40
                print("INFO corrupted expected trace %d entry %d" % (number + 1, session["pre"]))
                break

    # trig_out falls on the edge after an arm, rises on the edge after the
    # trigger and stays high until the next arm
    for number, session in enumerate(sessions):
        if not session:
            continue
        label = "trace %d" % (number + 1)
        following = log["trace"][number + 1]["arm"] if number + 1 < len(log["trace"]) else None
        before = [level for level, cycle in log["trig_out"] if cycle <= session["arm"] + 1]
        if before and before[-1] == 1:
            failures.append("%s: trig_out still high after the arm" % label)
        changes = [(level, cycle) for level, cycle in log["trig_out"]
                   if session["arm"] + 1 < cycle and (following is None or cycle <= following)]
        if changes != [(1, session["fire"] + 1)]:
            failures.append("%s: trig_out changes %s after the arm, expected a rise at cycle %d and nothing more"
                            % (label, changes, session["fire"] + 1))
    return sessions


def check_trace_read(args, command, answer, session, label, failures):
    if answer["type"] != 5:
        failures.append("%s: answered by a packet of type %d, status %d" % (label, answer["type"], answer["status"]))
        return
    if answer["status"] != 0:
        failures.append("%s: status %d" % (label, answer["status"]))
    entries = answer["entries"]
    if len(entries) != command["count"]:
        failures.append("%s: %d entries" % (label, len(entries)))
        return
    if session is None:
        failures.append("%s: no trace window to compare with" % label)
        return
    window = session["window"]
    differing = [i for i in range(len(entries))
                 if command["first"] + i >= len(window) or entries[i] != window[command["first"] + i]]
    if differing:
        i = differing[0]
        want = window[command["first"] + i] if command["first"] + i < len(window) else None
        failures.append("%s: %d entries differ from the bus, first entry %d is %018x, the bus had %s"
                        % (label, len(differing), command["first"] + i, entries[i],
                           "nothing" if want is None else "%018x" % want))
    session["read"].update(range(command["first"], command["first"] + command["count"]))


def check_preview(args, images, sofs, log, packets, stream, failures):
    """Every complete preview frame against the model's level 1 of that frame.
    The host discards a frame that ends with status 1, and lines that no end
    packet closes. Returns a summary of the frames."""
    height1, width1 = args.height // 2, args.width // 2
    camera = stream >> 3 & 1
    starts = sofs.get((0, camera), [])
    levels = {}

    def level1(frame):
        if frame not in levels:
            levels[frame] = pyramid(images[camera][starts[frame]])[1] if frame < len(starts) else None
        return levels[frame]

    corrupt = args.corrupt_preview
    frames = []
    lines = []
    current = None
    for packet in packets:
        if packet.get("cut") or packet["type"] not in (3, 4):
            continue
        body = packet["body"]
        if not stream >> 2 & 1:
            failures.append("preview packet at word %d with the preview disabled" % packet["at"])
            return frames
        if packet["type"] == 3:
            if len(body) != 2 + width1 // 2:
                failures.append("preview line of %d words at word %d" % (len(body), packet["at"]))
                continue
            frame, line = body[0], body[1] & 0x1FF
            if body[1] >> 15 != camera:
                failures.append("preview line at word %d is of camera %d, STREAM selects %d"
                                % (packet["at"], body[1] >> 15, camera))
            if current is not None and frame != current:
                # Lines of a frame that no end packet closed are dropped
                frames.append({"frame": current, "status": None, "lines": lines})
                lines = []
            current = frame
            pixels = []
            for word in body[2:]:
                pixels.extend((word & 0xFF, word >> 8))
            lines.append((line, pixels, packet["at"]))
        else:
            if len(body) != 2:
                failures.append("preview end packet of %d words at word %d" % (len(body), packet["at"]))
                continue
            frame, status = body
            if current is not None and frame != current:
                failures.append("preview end of frame %d at word %d after lines of frame %d"
                                % (frame, packet["at"], current))
            frames.append({"frame": frame, "status": status, "lines": lines if frame == current else []})
            lines = []
            current = None
    if lines:
        frames.append({"frame": current, "status": None, "lines": lines})

    for entry in frames:
        frame, status, got = entry["frame"], entry["status"], entry["lines"]
        expected = level1(frame)
        later = level1(frame + 2)
        entry["stale"] = entry["wrong"] = 0
        numbers = [line for line, _, _ in got]
        if status == 0:
            if numbers != list(range(height1)):
                missing = sorted(set(range(height1)) - set(numbers))
                failures.append("preview frame %d ends with status 0 after lines %s (missing %s)"
                                % (frame, summary(numbers), summary(missing)))
            if expected is None:
                failures.append("preview frame %d has no frame start in the log" % frame)
                continue
        elif expected is None:
            continue
        for line, pixels, at in got:
            if line >= height1:
                failures.append("preview frame %d line %d at word %d is outside level 1" % (frame, line, at))
                continue
            want = [int(v) for v in expected[line]]
            if corrupt and status == 0:
                want[width1 // 3] ^= 0x10
                corrupt = False
                print("INFO corrupted expected preview frame %d line %d pixel %d" % (frame, line, width1 // 3))
            if pixels == want:
                continue
            # A line that frame N+2 overwrote while it was read mixes the two
            newer = None if later is None else [int(v) for v in later[line]]
            stale = newer is not None and all(p in (w, n) for p, w, n in zip(pixels, want, newer))
            entry["stale" if stale else "wrong"] += 1
            if status == 0:
                differing = [x for x in range(width1) if pixels[x] != want[x]]
                failures.append("preview frame %d line %d differs from the model's level 1 in %d pixels, first x %d "
                                "(%d, expected %d)%s" % (frame, line, len(differing), differing[0],
                                                         pixels[differing[0]], want[differing[0]],
                                                         ", the differing pixels are frame %d's: stale" % (frame + 2)
                                                         if stale else ""))
    return frames


def summary(numbers):
    if not numbers:
        return "none"
    runs = []
    start = previous = numbers[0]
    for value in numbers[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        runs.append("%d" % start if start == previous else "%d-%d" % (start, previous))
        if value is not None:
            start = previous = value
    return ",".join(runs)


def latencies(log, lists):
    """From the last active line of every frame to the last word of its list at
    the pins and at the host. Lists of lost or aborted frames are left out."""
    flags = {(camera, entry["frame"]): entry["flags"] for (_, camera), got in lists.items() for entry in got}
    rows = {}
    for (camera, frame), (index, pins) in sorted(log["out"].items()):
        if flags.get((camera, frame), 0) & 3:
            continue
        sof = log["sof"].get((camera, frame))
        if sof is None:
            continue
        end = log["active_end"].get((camera, sof[0]))
        if end is None:
            continue
        host = log["host_in"].get((camera, frame))
        rows[(camera, frame)] = {"end": end, "event": log["events"].get((camera, frame)), "pins": pins,
                                 "host": host, "latency": (pins - end) / 1e6,
                                 "host_latency": None if host is None else (host - end) / 1e6}
    return rows


def check_memory_failure(args, log, lists, failures):
    """A run whose SDRAM latency measurement fails (memory controller document,
    section "Ports and parameters"): MEM_STATUS through USB, SLVERR with the
    full beat count on every request, an idle SDRAM bus, the memory error at
    the subsystem and no list at the host."""
    fields = log["stat"].get("responses", [])
    stat = {}
    for name, value in zip(fields[::2], fields[1::2]):
        stat[name] = float(value)
    wanted = ("write_bursts", "write_answered", "write_okay", "write_slverr", "read_bursts", "read_answered",
              "read_okay_beats", "read_slverr_bursts", "rlast_errors", "reader_bursts", "reader_answered",
              "reader_okay_beats", "reader_slverr_beats", "reader_slverr_bursts", "oldest_waiting_ns", "init_failed_ns", "first_slverr_ns", "commands_after_failure",
              "dq_driven_after_failure")
    missing = [name for name in wanted if name not in stat]
    if missing:
        failures.append("no memory response figures %s in the log" % ", ".join(missing))
        stat = dict.fromkeys(wanted, 0.0) | stat

    # Requests and responses
    print("INFO init_failed at %.1f us, first SLVERR at %.1f us"
          % (stat["init_failed_ns"] / 1000, stat["first_slverr_ns"] / 1000))
    print("INFO subsystem: %d write bursts (%d answered, %d SLVERR), %d read bursts (%d answered, %d SLVERR); "
          "USB reader: %d read bursts (%d SLVERR); oldest request still waiting %.1f us"
          % (stat["write_bursts"], stat["write_answered"], stat["write_slverr"], stat["read_bursts"],
             stat["read_answered"], stat["read_slverr_bursts"], stat["reader_bursts"], stat["reader_slverr_bursts"],
             stat["oldest_waiting_ns"] / 1000))
    if not 200e3 <= stat["init_failed_ns"] <= 220e3:
        failures.append("init_failed rose at %.1f us, expected 200 to 220 us after the reset, once the wait "
                        "and the three measurements are over" % (stat["init_failed_ns"] / 1000))
    if stat["first_slverr_ns"] < stat["init_failed_ns"]:
        failures.append("SLVERR at %.1f us, before init_failed" % (stat["first_slverr_ns"] / 1000))
    if stat["write_bursts"] == 0:
        failures.append("no write burst to answer")
    if stat["write_okay"] or stat["read_okay_beats"] or stat["reader_okay_beats"]:
        failures.append("%d write responses, %d subsystem read beats and %d reader read beats without SLVERR"
                        % (stat["write_okay"], stat["read_okay_beats"], stat["reader_okay_beats"]))
    if (stat["write_slverr"] != stat["write_answered"] or stat["read_slverr_bursts"] != stat["read_answered"]
            or stat["reader_slverr_bursts"] != stat["reader_answered"]):
        failures.append("bursts answered without SLVERR")
    if stat["rlast_errors"]:
        failures.append("%d read beats with a misplaced rlast" % stat["rlast_errors"])
    if stat["oldest_waiting_ns"] > 50e3:
        failures.append("a request has waited %.1f us at the end" % (stat["oldest_waiting_ns"] / 1000))
    if stat["commands_after_failure"] or stat["dq_driven_after_failure"]:
        failures.append("after the failure the SDRAM saw %d commands and DQ driven on %d edges"
                        % (stat["commands_after_failure"], stat["dq_driven_after_failure"]))

    # Host stream and registers
    packets = packets_of(log["words"], [], failures)
    responses = {}
    for packet in packets:
        body = packet["body"]
        if packet["type"] == 1 and len(body) == 4:
            responses.setdefault(body[0] & 0x7FF, []).append(
                {"type": 1, "status": body[1] & 1, "value": body[2] | body[3] << 16})
        elif packet["type"] == 2:
            failures.append("a list packet reached the host at word %d" % packet["at"])
        elif packet["type"] != 6:
            failures.append("packet of type %d at word %d" % (packet["type"], packet["at"]))
    values = {}
    compared, _ = check_commands(args, log, responses, values, failures)
    reads = [command for command in log["commands"] if command["kind"] == "read" and command["shell"]
             and command["address"] == 0x030]
    status = [responses.get(command["tag"] & 0x7FF, [{}])[0].get("value") for command in reads]
    if len(status) != 2 or None in status:
        failures.append("MEM_STATUS read %d times with %s answered, one before and one after the failure"
                        % (len(status), status))
    else:
        before, after = status
        errors = [min(255, log["marks"].get(name, 0)) for name in ("error_bursts", "error_bursts_end")]
        print("INFO MEM_STATUS 0x%08x at start-up, 0x%08x at the end (%d bursts ended with SLVERR, "
              "%d to %d counted by the bench)" % (before, after, after >> 8 & 0xFF, errors[0], errors[1]))
        if before != 0:
            failures.append("MEM_STATUS 0x%08x before the measurement ended, expected 0" % before)
        if after & 1 or not after >> 1 & 1 or after & ~0xFF03:
            failures.append("MEM_STATUS 0x%08x at the end, expected bit 1 (latency not found) alone "
                            "beside the error count" % after)
        if not errors[0] <= after >> 8 & 0xFF <= errors[1] or after >> 8 & 0xFF == 0:
            failures.append("MEM_STATUS counts %d bursts with SLVERR, the bench %d to %d"
                            % (after >> 8 & 0xFF, errors[0], errors[1]))

    # The subsystem takes the memory error, and no list reaches the host
    irq = values.get((0, 0x008))
    sent = values.get((1, 0x00C))
    usb_errors = values.get((1, 0x008))
    if irq is None or sent is None or usb_errors is None:
        failures.append("no final read of IRQ_STATUS, LISTS_SENT or USB_ERRORS")
    else:
        print("INFO IRQ_STATUS 0x%08x, LISTS_SENT 0x%08x, USB_ERRORS 0x%08x" % (irq, sent, usb_errors))
        if not irq >> 4 & 1:
            failures.append("IRQ_STATUS 0x%08x does not show the memory error" % irq)
        if sent:
            failures.append("LISTS_SENT is 0x%08x, expected no list sent" % sent)
        if usb_errors >> 24 > min(255, stat["reader_slverr_beats"]):
            failures.append("USB_ERRORS counts %d memory read errors, the reader took %d SLVERR beats"
                            % (usb_errors >> 24, stat["reader_slverr_beats"]))

    # Every list header write fails, which gives no list event, and
    # FRAME_COUNT advances by the lists started (interface document, section
    # "Concurrent requests")
    starts = {0: 0, 1: 0}
    counted = {}
    for line in open(args.log).read().splitlines():
        fields = line.split()
        if fields and fields[0] == "START":
            starts[int(fields[1])] += 1
        elif len(fields) > 4 and fields[0] == "CMD" and fields[2:4] == ["read", "0"] and fields[4] in ("256", "384"):
            camera = int(fields[4]) >> 7 & 1
            counted[camera] = (int(fields[1]), starts[camera])
    for camera in range(2):
        events = len(lists.get((0, camera), []))
        frame_count = values.get((0, 0x100 + 0x80 * camera))
        tag, before = counted.get(camera, (None, None))
        print("INFO camera %d: %d lists started, %d list events, FRAME_COUNT %s" % (camera, starts[camera], events,
                                                                                   frame_count))
        if events:
            failures.append("camera %d: %d list events, expected none while every header write fails"
                            % (camera, events))
        if starts[camera] == 0:
            failures.append("camera %d started no list" % camera)
        if frame_count is None or before is None:
            failures.append("camera %d: no final read of FRAME_COUNT" % camera)
        elif not max(1, before - 1) <= frame_count <= starts[camera]:
            failures.append("camera %d: FRAME_COUNT %d, with %d lists started before its read (tag %d) and %d "
                            "by the end" % (camera, frame_count, before, tag, starts[camera]))

    for line in failures:
        print(line if line.startswith("    ") else "FAIL " + line)
    print("usb check: %s, %d packets, %d commands answered, SLVERR on %d bursts"
          % ("PASS" if not failures else "FAIL", len(packets), compared,
             stat["write_slverr"] + stat["read_slverr_bursts"] + stat["reader_slverr_bursts"]))
    return 0 if not failures else 1


def i2c_label(command):
    return "I2C camera %d device 0x%02x write %d read %d (tag %d)" % (
        command["camera"], command["device"], command["write_count"], command["read_count"], command["tag"])


def i2c_log(path, failures):
    """The bench's I2CIDLE and I2CSEQ lines by tag."""
    windows, sequences = {}, {}
    for line in open(path).read().splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("I2CIDLE", "I2CSEQ"):
            continue
        try:
            if (fields[0] == "I2CIDLE" and len(fields) == 14
                    and fields[4:14:2] == ["scl0", "sda0", "scl1", "sda1", "excused"]):
                entry = {"from": float(fields[2]), "to": float(fields[3])}
                entry.update((fields[i], int(fields[i + 1])) for i in range(4, 14, 2))
                windows.setdefault(int(fields[1]), []).append(entry)
            elif (fields[0] == "I2CSEQ" and len(fields) == 11
                    and fields[3:11:2] == ["conditions", "pulses", "held", "stop_ns"]):
                sequences.setdefault(int(fields[1]), []).append(
                    {"camera": int(fields[2]), "conditions": fields[4], "pulses": int(fields[6]),
                     "held": int(fields[8]), "stop_ns": float(fields[10])})
            else:
                failures.append("unparsed line: %s" % line)
        except ValueError:
            failures.append("unparsed line: %s" % line)
    return windows, sequences


def check_idle(args, log, failures, skip=()):
    """The bus between I2C commands (USB bridge document, section "I2C bus
    timing"). Every command that runs a transfer must end one quarter after
    its STOP, or without a STOP when it gives up on a bus held low, and from
    its end until the next command starts SCL and SDA of both cameras must
    stay high. SDA that the bench holds low through a slave's stuck is
    reported apart."""
    windows, sequences = i2c_log(args.log, failures)
    expected = [command for command in log["commands"] if command["kind"] == "i2c"
                and command["write_count"] <= 4 and command["read_count"] <= 4 and command["tag"] not in skip]
    if not expected:
        failures.append("I2C idle bus: no I2C command to check")
    if not windows:
        failures.append("I2C idle bus: no I2CIDLE line in the log")
    lengths, excused, low = [], 0, 0
    for command in expected:
        label, tag = i2c_label(command), command["tag"] & 0x7FF
        window, sequence = windows.pop(tag, []), sequences.pop(tag, [])
        if len(window) != 1 or len(sequence) != 1:
            failures.append("%s: %d I2CIDLE and %d I2CSEQ lines, so the bus after it was not checked"
                            % (label, len(window), len(sequence)))
            continue
        window, sequence = window[0], sequence[0]
        lengths.append((window["to"] - window["from"]) / 1000.0)
        excused += window["excused"]
        low += any(window[line] for line in ("scl0", "sda0", "scl1", "sda1"))
        for line, name in (("scl0", "SCL of camera 0"), ("sda0", "SDA of camera 0"),
                           ("scl1", "SCL of camera 1"), ("sda1", "SDA of camera 1")):
            if window[line]:
                failures.append("%s: %s low between its end and the next command (%d times from %.3f us)"
                                % (label, name, window[line], window["from"] / 1000.0))
        if sequence["camera"] != command["camera"]:
            failures.append("%s: ran on camera %d" % (label, sequence["camera"]))
        if sequence["conditions"].endswith("P"):
            bound = QUARTER_NS[command["fast"]] + STOP_MARGIN_NS
            if not 0.0 <= sequence["stop_ns"] <= bound:
                failures.append("%s: ended %.1f ns after its STOP, limit %.0f ns (one quarter and %.0f ns)"
                                % (label, sequence["stop_ns"], bound, STOP_MARGIN_NS))
    for tag in sorted(set(windows) | set(sequences)):
        failures.append("I2C idle bus: lines for tag %d, which was to run no transfer" % tag)
    if lengths:
        print("INFO I2C idle bus: %d commands, %d with a line of either camera low between their end and the next "
              "start, windows of %.1f to %.1f us, %d SDA lows held by a slave's stuck"
              % (len(lengths), low, min(lengths), max(lengths), excused))


def check_bus_clear(args, log, failures):
    """I2C commands after a board reset that cut a read, and on a bus that
    the slave holds low (USB bridge document, section "Host commands"). The
    slaves' registers start at 0. After a cut the command must clear the bus
    in at most nine SCL pulses and then run as written, with the slave seeing
    a START and its address. On a bus held low it must end with status 1
    after at most nine pulses. A repeated START on a bus held low must wait
    for SDA, then make a START, a STOP and a fresh START; on a bus held for
    good it must end with status 1 after at most nine pulses."""
    cut_cases = ("read_bit2", "read_bit0", "write_bit2", "write_bit0", "slow_bit2")
    cuts, buses, stored, downs = {}, {}, {}, []
    for line in open(args.log).read().splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("I2CCUT", "I2CBUS", "I2CREG", "LINK"):
            continue
        try:
            if fields[0] == "I2CCUT" and len(fields) == 13:
                cuts[fields[1]] = {"tag": int(fields[2]), "bit": int(fields[6]), "driven": int(fields[8]),
                                   "held": int(fields[12])}
            elif fields[0] == "I2CBUS" and len(fields) == 15:
                buses[fields[1]] = {"tag": int(fields[2])}
                buses[fields[1]].update((fields[i], int(fields[i + 1])) for i in range(3, 15, 2))
            elif fields[0] == "I2CREG" and len(fields) == 4:
                stored[fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "LINK" and len(fields) == 3:
                if fields[1] == "0":
                    downs.append(int(fields[2]))
            else:
                failures.append("unparsed line: %s" % line)
        except ValueError:
            failures.append("unparsed line: %s" % line)
    if "i2c_cases" not in log["marks"]:
        failures.append("I2C: the cases did not finish before the end of the run")

    # Host stream, resynchronised on the link packet after every reset
    packets = packets_of(log["words"], downs, failures)
    responses = {}
    for packet in packets:
        body = packet["body"]
        if packet.get("cut"):
            failures.append("packet of type %d at word %d cut by a reset" % (packet["type"], packet["at"]))
        elif packet["type"] == 1 and len(body) == 4:
            responses.setdefault(body[0] & 0x7FF, []).append(
                {"type": 1, "status": body[1] & 1, "value": body[2] | body[3] << 16})
        elif packet["type"] != 6:
            failures.append("packet of type %d and %d words at word %d" % (packet["type"], len(body), packet["at"]))
    links = sum(1 for packet in packets if packet["type"] == 6)
    if len(downs) != len(cut_cases) or links != 1 + len(downs):
        failures.append("I2C: %d link drops and %d link packets, expected %d and %d"
                        % (len(downs), links, len(cut_cases), 1 + len(cut_cases)))

    # Registers and the commands that run to the end, against a slave with
    # every register 0. The cut commands have no response and the command on
    # the bus held low makes no transfer, so both are judged below.
    special = {cut["tag"] for cut in cuts.values()}
    for name in ("stuck", "rstart_held"):
        if name in buses:
            special.add(buses[name]["tag"])
    plain = dict(log, commands=[command for command in log["commands"] if command["tag"] not in special])
    slaves = {camera: I2cSlave(address, zero=True) for camera, address in I2C_ADDRESS.items()}
    compared, _ = check_commands(args, plain, responses, {}, failures, slaves)
    commands = {command["tag"]: command for command in log["commands"]}

    for name in cut_cases + ("stuck", "released"):
        bus = buses.get(name)
        if bus is None:
            failures.append("I2C %s: no I2CBUS line in the log" % name)
            continue
        command = commands.get(bus["tag"])
        if command is None or command["kind"] != "i2c":
            failures.append("I2C %s: no I2C command with tag %d" % (name, bus["tag"]))
            continue
        answers = responses.get(bus["tag"] & 0x7FF, [])
        answer = answers[0] if len(answers) == 1 else {"status": None, "value": 0}
        phases = (command["write_count"] > 0) + (command["read_count"] > 0)
        print("INFO I2C %s (tag %d): status %s, result 0x%08x; the slave saw %d STARTs, %d address matches and "
              "%d data bytes written; %d SCL pulses, %d with SDA low before the first START"
              % (name, bus["tag"], answer["status"], answer["value"], bus["starts"], bus["addressed"], bus["writes"],
                 bus["pulses"], bus["clearing"]))
        label = "I2C %s (tag %d)" % (name, bus["tag"])
        if name == "stuck":
            if len(answers) != 1 or answer["status"] != 1:
                failures.append("%s: %d responses, status %s, expected status 1 on a bus held low"
                                % (label, len(answers), answer["status"]))
            if not bus["sda_held"] or not 1 <= bus["pulses"] <= CLEAR_PULSES or bus["addressed"]:
                failures.append("%s: SDA held %d, %d SCL pulses and %d addresses seen, expected SDA held, 1 to %d "
                                "pulses and none" % (label, bus["sda_held"], bus["pulses"], bus["addressed"],
                                                     CLEAR_PULSES))
            continue
        if bus["starts"] < 1 or bus["addressed"] != phases:
            failures.append("%s: the slave saw %d STARTs and %d address matches, expected at least one START "
                            "and %d matches" % (label, bus["starts"], bus["addressed"], phases))
        if bus["clearing"] > CLEAR_PULSES:
            failures.append("%s: %d SCL pulses with SDA low before the START, at most %d"
                            % (label, bus["clearing"], CLEAR_PULSES))
        if command["write_count"] > 1:
            pointer, data = command["bytes"] & 0xFF, command["bytes"] >> 8 & 0xFF
            if bus["writes"] != command["write_count"] - 1:
                failures.append("%s: the slave took %d data bytes, %d written"
                                % (label, bus["writes"], command["write_count"] - 1))
            if name not in stored:
                failures.append("%s: no I2CREG line in the log" % label)
            elif stored[name] != (pointer, data):
                failures.append("%s: the slave holds 0x%02x at 0x%02x, 0x%02x written"
                                % (label, stored[name][1], stored[name][0], data))
        if name == "released":
            if bus["sda_held"]:
                failures.append("%s: SDA still held when the bench let go" % label)
            continue

        # The cut itself: a 0 driven by the slave, still held after the reset
        cut = cuts.get(name)
        if cut is None:
            failures.append("I2C %s: no I2CCUT line in the log" % name)
            continue
        print("INFO I2C %s: reset in bit %d of the first data byte (tag %d), SDA held after the reset %d and at "
              "the next command %d" % (name, cut["bit"], cut["tag"], cut["held"], bus["sda_held"]))
        if cut["driven"] != 0 or not cut["held"] or not bus["sda_held"] or bus["clearing"] < 1:
            failures.append("%s: the slave drove %d and SDA was %s after the reset, so the bus had nothing to clear"
                            % (label, cut["driven"], "held" if cut["held"] and bus["sda_held"] else "free"))
        cut_answers = len(responses.get(cut["tag"] & 0x7FF, []))
        if cut_answers:
            failures.append("I2C %s: the command cut by the reset (tag %d) got %d responses"
                            % (name, cut["tag"], cut_answers))

    # Repeated START on camera 0's bus held low from the end of the slave's
    # acknowledge of the pointer byte: for a few pulses, then for good, then
    # a read once the bench has let go
    _, sequences = i2c_log(args.log, [])
    for name in ("rstart_short", "rstart_held", "after_held"):
        bus = buses.get(name)
        if bus is None:
            failures.append("I2C %s: no I2CBUS line in the log" % name)
            continue
        label = "I2C %s (tag %d)" % (name, bus["tag"])
        answers = responses.get(bus["tag"] & 0x7FF, [])
        answer = answers[0] if len(answers) == 1 else {"status": None, "value": 0}
        sequence = sequences.get(bus["tag"] & 0x7FF, [])
        if len(sequence) != 1:
            failures.append("%s: %d I2CSEQ lines in the log" % (label, len(sequence)))
            continue
        sequence = sequence[0]
        print("INFO I2C %s (tag %d): status %s, result 0x%08x; conditions %s, %d SCL pulses, %d with SDA held; "
              "the slave saw %d STARTs and %d address matches"
              % (name, bus["tag"], answer["status"], answer["value"], sequence["conditions"], sequence["pulses"],
                 sequence["held"], bus["starts"], bus["addressed"]))
        if name == "rstart_short":
            if not 1 <= sequence["held"] < CLEAR_PULSES - 1:
                failures.append("%s: SDA held for %d SCL pulses at the repeated START, expected 1 to %d"
                                % (label, sequence["held"], CLEAR_PULSES - 2))
            if sequence["conditions"] != "SSPSP":
                failures.append("%s: bus conditions %s, expected SSPSP (START, the START once SDA is free, STOP, "
                                "fresh START, STOP)" % (label, sequence["conditions"]))
            if answer["status"] != 0 or bus["addressed"] != 2 or bus["writes"]:
                failures.append("%s: status %s, %d address matches and %d data bytes taken, expected status 0, "
                                "2 and 0" % (label, answer["status"], bus["addressed"], bus["writes"]))
        elif name == "rstart_held":
            if len(answers) != 1 or answer["status"] != 1:
                failures.append("%s: %d responses, status %s, expected status 1 on a bus held low"
                                % (label, len(answers), answer["status"]))
            if not 1 <= sequence["held"] <= CLEAR_PULSES:
                failures.append("%s: %d SCL pulses with SDA held, expected 1 to %d"
                                % (label, sequence["held"], CLEAR_PULSES))
            if bus["addressed"] != 1:
                failures.append("%s: %d address matches, expected only the one before the hold"
                                % (label, bus["addressed"]))
        else:
            if bus["sda_held"] or bus["clearing"] or sequence["held"] or sequence["conditions"] != "SSP":
                failures.append("%s: SDA held %d, %d clearing pulses and conditions %s, expected a free bus and SSP"
                                % (label, bus["sda_held"], bus["clearing"], sequence["conditions"]))
            if bus["addressed"] != 2:
                failures.append("%s: %d address matches, expected 2" % (label, bus["addressed"]))
    check_idle(args, log, failures, skip={cut["tag"] for cut in cuts.values()})

    for line in failures:
        print(line if line.startswith("    ") else "FAIL " + line)
    print("usb check: %s, %d packets, %d commands answered, %d I2C cases"
          % ("PASS" if not failures else "FAIL", len(packets), compared, len(buses)))
    return 0 if not failures else 1


def check(args):
    sofs, lists, _, problems, finished = top_check.parse(args.log)
    log = read_log(args.log)
    words, commands, marks = log["words"], log["commands"], log["marks"]
    failures = list(problems)
    if not finished:
        failures.append("the simulation did not reach its END line")
    pins = re.search(r"edges (\d+) (\d+), violations (\d+)", " ".join(log["stat"].get("pins", [])))
    if not pins:
        failures.append("no pin timing line in the log")
    elif int(pins.group(1)) == 0 or int(pins.group(2)) == 0 or int(pins.group(3)) != 0:
        failures.append("pin timing: %s bridge and %s register clock edges, %s violations" % pins.groups())
    if args.scenario == "ifclk" and "ifclk" not in log["stat"]:
        failures.append("no check of LOCK and the USB reset at the IFCLK stop in the log")
    epochs = {key[0] for key in lists}
    if epochs - {0}:
        failures.append("core reset epochs %s are not expected here" % sorted(epochs))
    lists = {key: value for key, value in lists.items() if key[0] == 0}
    if args.scenario == "latency_not_found":
        return check_memory_failure(args, log, lists, failures)
    if args.scenario == "i2c_reset_cut":
        return check_bus_clear(args, log, failures)
    images = load_images(args)
    expected, replay_failures = model_lists(args, images, sofs, lists, ring_log(args.log))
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

    # Lists against the model, responses by tag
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
        if kind in (3, 4, 6):
            continue
        if kind == 1:
            if len(body) != 4:
                failures.append("response of %d words at word %d" % (len(body), packet["at"]))
                continue
            responses.setdefault(body[0] & 0x7FF, []).append(
                {"type": 1, "status": body[1] & 1, "value": body[2] | body[3] << 16})
            continue
        if kind == 5:
            count = body[2] if len(body) > 2 else -1
            if len(body) != 3 + 5 * count:
                failures.append("trace packet of %d words for %d entries at word %d" % (len(body), count, packet["at"]))
                continue
            entries = [body[3 + 5 * k] | body[4 + 5 * k] << 16 | body[5 + 5 * k] << 32 | body[6 + 5 * k] << 48
                       | (body[7 + 5 * k] & 0xFF) << 64 for k in range(count)]
            responses.setdefault(body[0] & 0x7FF, []).append({"type": 5, "status": body[1] & 1, "entries": entries})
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

    # Commands: registers, I2C and trace
    values = {}
    commands_compared, sessions = check_commands(args, log, responses, values, failures)
    for command in commands:
        if command["kind"] == "read" and command["shell"] == 0 and command["address"] in (0x100, 0x180):
            print("INFO FRAME_COUNT%d = %d with %d lists written" % (
                command["address"] >> 7 & 1, values.get((0, command["address"]), -1),
                command["lists"][command["address"] >> 7 & 1]))
    final = {"LIST_STATE0": (0, 0x114), "LIST_STATE1": (0, 0x194), "LISTS_SENT": (1, 0x00C), "USB_ERRORS": (1, 0x008),
             "MEM_STATUS": (1, 0x030)}
    for name, key in final.items():
        if key not in values:
            failures.append("no final read of %s" % name)
        else:
            print("INFO %s = 0x%08x" % (name, values[key]))
    if args.scenario == "commands":
        kinds = {command["kind"] for command in commands}
        for needed in ("write", "read", "i2c", "trace"):
            if needed not in kinds:
                failures.append("no %s command in the commands scenario" % needed)
        check_idle(args, log, failures)
        stretches = [int(v) for v in log["stat"].get("i2c", ["stretches", "0", "0"])[1:3]]
        print("INFO I2C: SCL held by the slaves %d and %d times" % tuple(stretches))
        if stretches[1] == 0:
            failures.append("the camera 1 slave never stretched SCL")
        if {s["external"] for s in sessions if s} != {False, True}:
            failures.append("the trace did not trigger once by compare and once by trig_in")
        for number, session in enumerate(sessions):
            if session and len(session["read"]) != TRACE_ENTRIES:
                failures.append("trace %d: %d of %d entries read out" % (number + 1, len(session["read"]), TRACE_ENTRIES))

    # Preview
    stream = 3
    for command in commands:
        if command["kind"] == "write" and command["shell"] == 1 and command["address"] == 0x004:
            stream = command["value"] & 0xF
    frames = check_preview(args, images, sofs, log, packets, stream, failures)
    complete = [entry for entry in frames if entry["status"] == 0]
    short = [entry for entry in frames if entry["status"] == 1]
    for entry in frames:
        print("INFO preview frame %d: %d lines, %s, %d stale, %d otherwise wrong" % (
            entry["frame"], len(entry["lines"]),
            {0: "complete", 1: "cut short"}.get(entry["status"], "no end packet"), entry["stale"], entry["wrong"]))
    if stream >> 2 & 1:
        stale_beats = log["stat"].get("USB", [])
        if "another" in stale_beats:
            print("INFO preview beats read from SDRAM after another frame wrote them: %s"
                  % stale_beats[stale_beats.index("another") + 2])
        errors = values.get((1, 0x008))
        if errors is not None and errors >> 16 & 0xFF != len(short):
            failures.append("USB_ERRORS counts %d preview frames cut short, the host saw %d"
                            % (errors >> 16 & 0xFF, len(short)))
        if args.scenario == "preview":
            if [entry["frame"] for entry in short] != [args.cut_frame]:
                failures.append("preview frames %s cut short, expected only frame %d"
                                % ([entry["frame"] for entry in short], args.cut_frame))
            if len(complete) < 3:
                failures.append("%d complete preview frames, at least 3 expected" % len(complete))
        if args.scenario == "full":
            if short:
                failures.append("preview frames %s cut short" % [entry["frame"] for entry in short])
            if len(complete) < args.min_previews:
                failures.append("%d complete preview frames, at least %d expected" % (len(complete), args.min_previews))
        if not complete:
            failures.append("no complete preview frame")
    elif frames:
        failures.append("%d preview frames with the preview disabled" % len(frames))

    # Latency from the last active line
    if args.latency_ms is not None:
        rows = latencies(log, lists)
        worst = max(rows.items(), key=lambda item: item[1]["latency"]) if rows else None
        for (camera, frame), row in sorted(rows.items()):
            if row["latency"] > args.latency_ms:
                failures.append("camera %d list %d left %.3f ms after its last active line, limit %.3f ms"
                                % (camera, frame, row["latency"], args.latency_ms))
        missing = [(c, f) for c in range(2) for f in received[c] if (c, f) not in rows
                   and not any(e["frame"] == f and e["flags"] & 3 for e in lists.get((0, c), []))]
        if missing or not rows:
            failures.append("no latency for lists %s" % (missing or "at all"))
        if worst:
            print("INFO latency: %d lists, worst %.3f ms (camera %d list %d), limit %.3f ms"
                  % (len(rows), worst[1]["latency"], worst[0][0], worst[0][1], args.latency_ms))

    # Accounting: a list is received, dropped by the ring, still in the ring,
    # or lost at a link event
    for camera in range(2):
        state = values.get((0, 0x114 + 0x80 * camera), 0)
        drops = state >> 8 & 0xFF
        waiting = sum(1 for slot in range(4) if state >> 2 * slot & 3 in (1, 2))
        sent = values.get((1, 0x00C), 0) >> 16 * camera & 0xFFFF
        lost = len(written[camera]) - len(received[camera]) - drops - waiting
        print("INFO camera %d: %d lists written, %d received, %d dropped by the ring (%d in headers), "
              "%d left in the ring, %d sent by the reader, %d lost otherwise"
              % (camera, len(written[camera]), len(received[camera]), drops, sdram_drops[camera],
                 waiting, sent, lost))
        if drops != sdram_drops[camera]:
            failures.append("camera %d: LIST_STATE counts %d drops, the headers %d" % (camera, drops, sdram_drops[camera]))
        if args.scenario in ("lists", "preview", "preview_loss", "commands", "full"):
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
    print("usb check: %s, %d host lists and %d SDRAM lists compared, %d packets, %d commands answered, "
          "%d complete preview frames"
          % ("PASS" if not failures else "FAIL", compared, sdram_compared, len(packets), commands_compared,
             len(complete)))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenario", required=True, choices=SCENARIOS)
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--height", type=int, default=96)
    parser.add_argument("--images", type=int, default=8)
    parser.add_argument("--max-tracks", type=int, default=1126)
    parser.add_argument("--cut-frame", type=int, default=2, help="the preview frame the host stall cuts short")
    parser.add_argument("--min-previews", type=int, default=1, help="complete preview frames needed (full)")
    parser.add_argument("--latency-ms", type=float, help="limit from the last active line to the list at the pins")
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of an expected list")
    parser.add_argument("--cut", action="store_true", help="remove two words from the first list in the stream")
    parser.add_argument("--corrupt-preview", action="store_true", help="flip one expected preview pixel")
    parser.add_argument("--corrupt-register", action="store_true", help="flip one bit of an expected register read")
    parser.add_argument("--corrupt-i2c", action="store_true", help="flip one expected I2C read byte")
    parser.add_argument("--corrupt-trace", action="store_true", help="flip one bit of an expected trace entry")
    parser.add_argument("--reference", help="log of the same frames without the disturbance")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("dir")
    parser.add_argument("log")
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
