"""Compare trk_engine results with the bit-exact model, and check cycles."""

import sys

import argparse

LIMIT = 320
BACKWARD = (6, 7)          # BACK_BORDER, BACK_MISMATCH
MEMORY_ERROR = 11
BAND_OVERWRITE = 10
NOT_UNIQUE = 5
TRACK_AREA = 0x180000      # track patches written by the frame with job_par = 1
BAND_DEPTH = 85            # level-0 rows held by the band


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--no-limit", action="store_true", help="do not check cycles a track")
    parser.add_argument("--memory-errors", type=int, default=0,
                        help="results expected to be MEMORY_ERROR instead of the model's")
    parser.add_argument("--error-pulses", type=int, default=0,
                        help="error pulses expected from the engine, at least")
    parser.add_argument("--aborts", type=int, default=0)
    parser.add_argument("--interval", action="store_true",
                        help="jobs run back to back: check the time between first band reads")
    parser.add_argument("--overwrites", action="store_true",
                        help="BAND_OVERWRITE may replace any result, and must appear")
    parser.add_argument("--path-gate", action="store_true",
                        help="some track must be rejected by the path cost alone")
    parser.add_argument("--path-equal", action="store_true",
                        help="some kept track must have a path cost equal to the threshold")
    args = parser.parse_args()
    data = args.data
    config = {}
    with open(data + "/config.txt") as f:
        for line in f:
            fields = line.split()
            if not fields or fields[0] not in ("cam_base", "path_only", "path_equal") or fields[0] in config:
                raise SystemExit("check: FAIL unparsed config line: %r" % line)
            config[fields[0]] = [int(v) for v in fields[1:]]
    if len(config) != 3 or len(config["cam_base"]) != 1:
        raise SystemExit("check: FAIL incomplete config")
    track_area = config["cam_base"][0] + TRACK_AREA
    expected = []
    with open(data + "/expect.txt") as f:
        for line in f:
            fields = line.split()
            if len(fields) != 11:
                raise SystemExit("check: FAIL unparsed expect line: %r" % line)
            expected.append(fields)
    key_of_slot = {}
    with open(data + "/jobs.txt") as f:
        for line in f:
            fields = line.split()
            if len(fields) != 7:
                raise SystemExit("check: FAIL unparsed job line: %r" % line)
            key_of_slot[int(fields[0])] = int(fields[6])
    results, writes, end, failures, aborts, dispatches = [], {}, None, [], 0, []
    # rows at the end of each job's last level-0 load, attached to its result
    pending_guard, guards = {}, []
    with open(data + "/results.txt") as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "R" and len(fields) == 11:
                results.append([int(v) for v in fields[1:]])
                guards.append(pending_guard.pop(results[-1][0], None))
            elif fields[0] == "G" and len(fields) == 4:
                pending_guard[int(fields[1])] = (int(fields[2]), fields[3] == "1")
            elif fields[0] == "W" and len(fields) == 3:
                writes[int(fields[1])] = int(fields[2], 16)
            elif fields[0] == "E" and len(fields) == 4:
                end = [int(v) for v in fields[1:]]
            elif fields[0] == "D" and len(fields) == 2:
                dispatches.append(int(fields[1]))
            elif fields[0] == "F":
                failures.append(line.strip())
            elif fields[0] == "A" and len(fields) in (3, 4):
                aborts += fields[2] == "abort"
                if fields[2] == "abort":
                    pending_guard = {}
            
            else:
                raise SystemExit("check: FAIL unparsed result line: %r" % line)
    errors = list(failures)
    if end is None:
        errors.append("no end record, the simulation did not finish")
    if len(results) != len(expected):
        errors.append("%d results for %d jobs" % (len(results), len(expected)))
    if aborts != args.aborts:
        errors.append("%d aborts, expected %d" % (aborts, args.aborts))
    if end is not None and args.memory_errors and end[1] < 1:
        errors.append("no error pulse from the engine")
    if end is not None and end[1] < args.error_pulses:
        errors.append("%d error pulses from the engine, expected %d" % (end[1], args.error_pulses))
    memory_errors = 0
    overwrites = 0

    cycles = []
    guard_checked = 0
    for index, (got, want) in enumerate(zip(results, expected)):
        slot, status, cx, cy, dx, dy, ix, iy, cost, used = got
        cycles.append(used)
        w_slot, w_status, w_cost = int(want[0]), int(want[1]), int(want[2])
        problems = []

        # guard: written - depth >= oldest row, at the end of the level-0 load
        guard = guards[index]
        if status != MEMORY_ERROR and slot in key_of_slot:
            if guard is None:
                if status == BAND_OVERWRITE:
                    problems.append("BAND_OVERWRITE without a level-0 load")
            elif not guard[1]:
                rows, _ = guard
                oldest = max(8 * key_of_slot[slot] - 26, 0)
                fired = rows - BAND_DEPTH >= oldest
                guard_checked += 1
                if fired != (status == BAND_OVERWRITE):
                    problems.append("status %d with %d rows written and oldest row %d"
                                    % (status, rows, oldest))

        address = track_area + 256 * slot
        if status == BAND_OVERWRITE and args.overwrites:
            overwrites += 1
            if writes.pop(address, None) is not None:
                problems.append("patch written for BAND_OVERWRITE")
            if problems:
                errors.append("job %d slot %d (%s): %s" % (index, w_slot, want[9], "; ".join(problems)))
            continue
        if status == MEMORY_ERROR and args.memory_errors:
            memory_errors += 1
            writes.pop(address, None)
            continue
        if slot != w_slot:
            problems.append("slot %d, expected %d" % (slot, w_slot))
        if status != w_status:
            problems.append("status %d, expected %d" % (status, w_status))
        if cost != w_cost:
            problems.append("cost %d, expected %d" % (cost, w_cost))
        if want[3] != "-":
            c = (int(want[3]) & 0x3FFF, int(want[4]) & 0x1FFF)
            D = (int(want[5]), int(want[6]))
            C = (int(want[7]) & 0x7FF, int(want[8]) & 0x3FF)
            if (cx, cy) != c or (dx, dy) != D or (ix, iy) != C:
                problems.append("c %s D %s C %s, expected %s %s %s" % ((cx, cy), (dx, dy), (ix, iy), c, D, C))
        if used > LIMIT and not args.no_limit:
            problems.append("%d cycles, over %d" % (used, LIMIT))
        written = writes.pop(address, None)
        if w_status == 0:
            patch = bytes.fromhex(want[10])
            if written is None:
                problems.append("no patch written")
            else:
                stored = written.to_bytes(208, "little")
                rows = [stored[16 * r:16 * r + 13] for r in range(13)]
                pads = [stored[16 * r + 13:16 * r + 16] for r in range(13)]
                if b"".join(rows) != patch or any(p != b"\0\0\0" for p in pads):
                    problems.append("patch differs")
        elif written is not None and w_status not in BACKWARD:
            problems.append("patch written for status %d" % w_status)
        if problems:
            errors.append("job %d slot %d (%s): %s" % (index, w_slot, want[9], "; ".join(problems)))
    for address in writes:
        errors.append("unexpected write at 0x%x" % address)
    if args.overwrites and not overwrites:
        errors.append("no BAND_OVERWRITE result")
    if memory_errors != args.memory_errors:
        errors.append("%d MEMORY_ERROR results, expected %d" % (memory_errors, args.memory_errors))

    # Path cost gate, on the results compared above
    status_of = {got[0]: got[1] for got in results}
    path_only = [slot for slot in config["path_only"] if status_of.get(slot) == NOT_UNIQUE]
    path_equal = [slot for slot in config["path_equal"] if status_of.get(slot) == 0]
    print("check: %d of %d tracks rejected by the path cost alone, %d of %d kept on the threshold" % (
        len(path_only), len(config["path_only"]), len(path_equal), len(config["path_equal"])))
    if args.path_gate and not path_only:
        errors.append("no track rejected by the path cost alone")
    if args.path_equal and not path_equal:
        errors.append("no track kept with its path cost on the threshold")

    if args.interval:
        # jobs of one stripe after the first run at the engine's own pace
        keys = []
        with open(data + "/jobs.txt") as f:
            keys = [int(line.split()[6]) for line in f if line.strip()]
        gaps = [dispatches[i + 1] - dispatches[i] for i in range(len(dispatches) - 1)
                if i + 1 < len(keys) and keys[i] == keys[i + 1]]
        if not gaps:
            errors.append("no back-to-back jobs")
        else:
            print("check: %d jobs back to back, interval min %d max %d" % (len(gaps) + 1, min(gaps), max(gaps)))
            if max(gaps) > LIMIT:
                errors.append("interval %d between first band reads, over %d" % (max(gaps), LIMIT))
    if cycles:
        ordered = sorted(cycles)
        print("check: %d guard decisions checked" % guard_checked)
        print("check: %d results, cycles a track min %d median %d max %d" % (
            len(cycles), ordered[0], ordered[len(ordered) // 2], ordered[-1]))
    for line in errors[:40]:
        print("check: FAIL " + line)
    if errors:
        print("check: FAIL, %d problems" % len(errors))
        sys.exit(1)
    print("check: PASS")


if __name__ == "__main__":
    main()
