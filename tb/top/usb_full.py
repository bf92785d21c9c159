#!/usr/bin/env python3
"""Images and figures of the full-length trk_top run with the USB host."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenario  # noqa: E402
import top_check  # noqa: E402
import usb_check  # noqa: E402
from model import BAND_OVERWRITE, TRACKED  # noqa: E402

LATENCY_MS = 3.0
SDRAM_MBPS = 280.0
HOST_MBPS = 20.0
RATE_TOLERANCE = 0.01

# 720p60 line of 1,650 pixels at 74.25 MHz, in ns
LINE_NS = 1650 * 1000.0 / 74.25
CORE_NS = 20.0
SDRAM_BURST_BYTES = 8
BAND_DEPTH = 85
TAIL_FIRST_KEY = 84


def prepare(args):
    case = scenario.load(args.case)
    os.makedirs(args.out, exist_ok=True)
    for camera, entry in enumerate(case["cameras"]):
        folder = os.path.join(args.out, "seq%d" % camera)
        images = scenario.render(entry["sequence"], case["width"], case["height"], args.images, folder)
        with open(os.path.join(args.out, "images%d.hex" % camera), "w") as out:
            for image in images:
                out.write("\n".join("%02x" % value for value in image.reshape(-1)))
                out.write("\n")
    print("prepared %d images a camera of %s at %d x %d" % (args.images, case["name"], case["width"], case["height"]))
    return 0


def rate(times):
    times = sorted(times)
    return (len(times) - 1) / ((times[-1] - times[0]) * 1e-9) if len(times) > 1 else 0.0


def figures(args):
    log = usb_check.read_log(args.log)
    lists = {key: value for key, value in top_check.parse(args.log)[1].items() if key[0] == 0}
    failures = []
    rows = []

    # Frames a second: frame ends at the camera, lists at the USB pins
    for camera in range(2):
        ends = [time for (cam, _), time in log["active_end"].items() if cam == camera]
        started = sorted(count for cam, count in log["sof"] if cam == camera)
        written = sorted(entry["frame"] for entry in lists.get((0, camera), []))
        out = {frame: time for (cam, frame), (_, time) in log["out"].items() if cam == camera}
        dropped = [frame for frame in written if frame not in out]
        camera_rate, list_rate = rate(ends), rate(list(out.values()))
        rows.append(("frames a second, camera %d" % camera,
                     "%.2f (camera %.2f), %d frames, %d lists at the host, %d dropped"
                     % (list_rate, camera_rate, len(started), len(out), len(dropped)),
                     "no frame dropped, within %d %% of the camera" % (100 * RATE_TOLERANCE)))
        if dropped or len(out) < args.min_frames or list_rate < camera_rate * (1 - RATE_TOLERANCE):
            failures.append("camera %d: %d lists at the host of %d written (dropped %s), %.2f lists a second "
                            "against %.2f frames" % (camera, len(out), len(written), dropped, list_rate, camera_rate))

    # Rates over whole frames of camera 0, from the counters at its frame ends
    ticks = log["ticks"]
    if len(ticks) < 3:
        failures.append("%d frame ends logged, at least 3 needed for the rates" % len(ticks))
    else:
        first, last = ticks[1], ticks[-1]
        seconds = (last["time"] - first["time"]) * 1e-9
        burst = last["burst"]
        reads = (last["reads"] - first["reads"]) * burst * 4 / seconds / 1e6
        writes = (last["writes"] - first["writes"]) * burst * 4 / seconds / 1e6
        pins = (last["written"] - first["written"]) * 2 / seconds / 1e6
        host = (last["received"] - first["received"]) * 2 / seconds / 1e6
        span = "frames %d to %d, %.1f ms" % (first["frame"], last["frame"], seconds * 1e3)
        rows.append(("SDRAM MB/s (READ and WRITE commands x %d x 4 bytes)" % burst,
                     "%.1f (%.1f read, %.1f written; %s)" % (reads + writes, reads, writes, span),
                     "%.0f (usable figure)" % SDRAM_MBPS))
        rows.append(("USB MB/s at the pins / at the host", "%.2f / %.2f" % (pins, host),
                     "%.0f (assumed host rate)" % HOST_MBPS))
        if reads + writes > SDRAM_MBPS:
            failures.append("SDRAM traffic %.1f MB/s over %.0f" % (reads + writes, SDRAM_MBPS))
        if pins > HOST_MBPS or host > HOST_MBPS:
            failures.append("USB traffic %.2f MB/s at the pins, %.2f at the host, over %.0f" % (pins, host, HOST_MBPS))

    # Latency of every frame, both cameras' lists in the queue
    latency = usb_check.latencies(log, lists)
    frames = sorted({frame for _, frame in latency})
    table = []
    worst = 0.0
    for frame in frames:
        pair = [latency.get((camera, frame)) for camera in range(2)]
        if None in pair:
            failures.append("frame %d: no latency for camera %d" % (frame, pair.index(None)))
            continue
        together = max(row["event"] for row in pair) < min(row["pins"] for row in pair)
        value = max(row["latency"] for row in pair)
        worst = max(worst, value)
        host = max(row["host_latency"] or 0.0 for row in pair)
        table.append((frame, pair[0]["latency"], pair[1]["latency"], value, host, together))
        if value > args.latency_ms:
            failures.append("frame %d: lists at the pins %.3f ms after the last active line, limit %.3f ms"
                            % (frame, value, args.latency_ms))
    if len(table) < args.min_frames:
        failures.append("%d frames with both latencies, at least %d needed" % (len(table), args.min_frames))
    rows.append(("latency, last active line to the last list word at the pins, worst",
                 "%.3f ms" % worst, "%.1f ms" % args.latency_ms))

    print("| Figure | Result | Limit |")
    print("|---|---|---|")
    for name, value, bound in rows:
        print("| %s | %s | %s |" % (name, value, bound))
    print()
    print("| Frame | Camera 0 (ms) | Camera 1 (ms) | Both at the pins (ms) | Both at the host (ms) | Both lists queued together |")
    print("|---|---|---|---|---|---|")
    for frame, first, second, value, host, together in table:
        print("| %d | %.3f | %.3f | %.3f | %.3f | %s |" % (frame, first, second, value, host, "yes" if together else "no"))
    print()
    for line in failures:
        print("FAIL " + line)
    print("full-top figures: %s" % ("PASS" if not failures else "FAIL"))
    return 0 if not failures else 1


def engine_log(path):
    """Job handoffs and results at each camera's engine, and the SDRAM
    command counts, from the ENG and SDRAM lines."""
    jobs, results, sdram = {0: [], 1: []}, {0: [], 1: []}, []
    for line in open(path):
        fields = line.split()
        if len(fields) == 6 and fields[0] == "ENG" and fields[2] == "job":
            jobs[int(fields[1])].append((float(fields[5]), int(fields[3]), int(fields[4])))
        elif len(fields) == 7 and fields[0] == "ENG" and fields[2] == "result":
            results[int(fields[1])].append((float(fields[5]), int(fields[3]), int(fields[4]), int(fields[6])))
        elif len(fields) == 4 and fields[0] == "SDRAM":
            sdram.append((float(fields[1]), int(fields[2]) + int(fields[3])))
    return jobs, results, sdram


def sdram_rate(sdram, begin, end):
    """MB/s of READ and WRITE commands between the samples nearest inside a window."""
    inside = [sample for sample in sdram if begin <= sample[0] <= end]
    if len(inside) < 2:
        return None
    (first, before), (last, after) = inside[0], inside[-1]
    return (after - before) * SDRAM_BURST_BYTES / ((last - first) * 1e-9) / 1e6


def register_counts(path):
    """OVERWRITES and OVERRUNS of both cameras at the end of the run."""
    for line in open(path):
        fields = line.split()
        if fields[:3] == ["STAT", "registers", "overwrites"] and len(fields) == 8 and fields[5] == "overruns":
            return [int(fields[3]), int(fields[4])], [int(fields[6]), int(fields[7])]
    return None, None


def guard(args):
    log = usb_check.read_log(args.log)
    lists = {key[1]: value for key, value in top_check.parse(args.log)[1].items() if key[0] == 0}
    jobs, results, sdram = engine_log(args.log)
    overwrites, overruns = register_counts(args.log)
    failures = []

    if args.plant:
        # One TRACKED record of the newest list of camera 0 turned into BAND_OVERWRITE
        newest = max(lists.get(0, []), key=lambda entry: entry["frame"], default=None)
        index = next((i for i, word in enumerate(newest["words"][1:], 1) if word >> 27 & 15 == TRACKED), None) \
            if newest else None
        if index is None:
            failures.append("no TRACKED record to plant an overwrite in")
        else:
            newest["words"][index] = newest["words"][index] & ~(15 << 27) | BAND_OVERWRITE << 27
            print("INFO planted BAND_OVERWRITE in camera 0 list %d record %d" % (newest["frame"], index - 1))
    if overwrites is None:
        failures.append("no OVERWRITES and OVERRUNS line in the log")
    if not results[0] or not results[1]:
        failures.append("no engine results in the log")
    if len(sdram) < 2:
        failures.append("no SDRAM command counts in the log")

    print("| Camera | List | Tail tracks | Tail end after the last active line (line times) "
          "| Engine busy after the last active line (line times) | SDRAM in the tail (MB/s) "
          "| List event (ms) | Next frame's first job (key, row) | Key 84 (line times) | Key 4 (line times) "
          "| Latest key (line times) | Overwrites by key | `BAND_OVERWRITE` records | Header bit 31 |")
    print("|---|---|---|---|---|---|---|---|---|---|---|---|---|---|")
    records = [0, 0]
    for camera in range(2):
        events = {frame: time for (cam, frame), time in log["events"].items() if cam == camera and time}
        keys = {}
        pending = sorted(jobs[camera])
        for entry in sorted(lists.get(camera, []), key=lambda entry: entry["frame"]):
            frame = entry["frame"]
            marked = sum(1 for word in entry["words"][1:] if word >> 27 & 15 == BAND_OVERWRITE)
            flagged = entry["words"][0] >> 31 & 1
            records[camera] += marked
            sof, following = log["sof"].get((camera, frame)), log["sof"].get((camera, frame + 1))
            last = log["active_end"].get((camera, sof[0])) if sof else None
            after = log["active_end"].get((camera, following[0])) if following else None
            if frame not in events or last is None:
                print("| %d | %d |%s %d | %d |" % (camera, frame, " |" * 10, marked, flagged))
                continue

            # Results of this frame come after the previous list event and
            # before its own, and each takes its key from its slot's last job
            begin, end = events.get(frame - 1, 0.0), events[frame]
            while pending and pending[0][0] <= end:
                _, slot, key = pending.pop(0)
                keys[slot] = key
            mine = [(time, slot, status) for time, slot, status, _ in results[camera] if begin < time <= end]
            busy = sum(cycles for time, _, _, cycles in results[camera] if last < time <= end)
            finish, late = {}, {}
            for time, slot, status in mine:
                key = keys.get(slot, -1)
                finish[key] = max(finish.get(key, 0.0), time)
                if status == BAND_OVERWRITE:
                    late[key] = late.get(key, 0) + 1

            # Each key's last result against the end of the row before the
            # one that replaces its oldest row
            def margin(key):
                row = max(8 * key - 26, 0) + BAND_DEPTH - 1
                if key not in finish or (row >= args.height and after is None):
                    return None
                due = after - (2 * args.height - 1 - row) * LINE_NS if row >= args.height \
                    else last - (args.height - 1 - row) * LINE_NS
                return (finish[key] - due) / LINE_NS

            margins = {key: margin(key) for key in finish if key >= 0}
            margins = {key: value for key, value in margins.items() if value is not None}
            latest = max(margins.items(), key=lambda item: item[1]) if margins else None
            first = next(((time, key) for time, _, key in jobs[camera] if time > end), None)
            tail_end = max(time for time, _, _ in mine) if mine else None
            rate = sdram_rate(sdram, last, tail_end) if tail_end else None
            shown = [
                "%d" % sum(1 for _, slot, _ in mine if keys.get(slot, -1) >= TAIL_FIRST_KEY),
                "%.1f" % ((tail_end - last) / LINE_NS) if tail_end else "",
                "%.1f" % (busy * CORE_NS / LINE_NS),
                "%.0f" % rate if rate else "",
                "%.3f" % ((end - last) / 1e6),
                "%d, %.1f" % (first[1], args.height - 1 - (after - first[0]) / LINE_NS)
                if first and after is not None else "",
                "%.1f" % margins[84] if 84 in margins else "",
                "%.1f" % margins[4] if 4 in margins else "",
                "%.1f (key %d)" % (latest[1], latest[0]) if latest else "",
                ", ".join("%d: %d" % item for item in sorted(late.items())) or "0",
            ]
            print("| %d | %d | %s | %d | %d |" % (camera, frame, " | ".join(shown), marked, flagged))
            if sum(late.values()) != marked:
                failures.append("camera %d list %d: %d BAND_OVERWRITE results at the engine, %d records in the list"
                                % (camera, frame, sum(late.values()), marked))
    print()
    print("| Camera | `BAND_OVERWRITE` records | `OVERWRITES` | `OVERRUNS` |")
    print("|---|---|---|---|")
    for camera in range(2):
        print("| %d | %d | %s | %s |" % (camera, records[camera], "-" if overwrites is None else overwrites[camera],
                                         "-" if overruns is None else overruns[camera]))
    print()
    if overwrites is None:
        overwrites, overruns = [0, 0], [0, 0]
    for camera in range(2):
        if records[camera] != overwrites[camera]:
            failures.append("camera %d: %d BAND_OVERWRITE records in the lists, OVERWRITES %d"
                            % (camera, records[camera], overwrites[camera]))
        if records[camera] or overwrites[camera] or overruns[camera]:
            failures.append("camera %d: guard fired (%d BAND_OVERWRITE records, OVERWRITES %d, OVERRUNS %d)"
                            % (camera, records[camera], overwrites[camera], overruns[camera]))
    for line in failures:
        print("FAIL " + line)
    print("guard: %s" % ("PASS, silent" if not failures else "FAIL"))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    command = sub.add_parser("prepare")
    command.add_argument("--case", required=True)
    command.add_argument("--images", type=int, required=True)
    command.add_argument("out")
    command = sub.add_parser("figures")
    command.add_argument("--latency-ms", type=float, default=LATENCY_MS)
    command.add_argument("--min-frames", type=int, default=6)
    command.add_argument("log")
    command = sub.add_parser("guard")
    command.add_argument("--height", type=int, default=720)
    command.add_argument("--plant", action="store_true", help="mark one TRACKED record as BAND_OVERWRITE")
    command.add_argument("log")
    args = parser.parse_args()
    return {"prepare": prepare, "figures": figures, "guard": guard}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
