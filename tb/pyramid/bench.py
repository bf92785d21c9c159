"""Stimulus and checks for the trk_pyramid testbench."""

import argparse
import bisect
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model.trk_model import pyramid, cell_candidates  # noqa: E402

CAM_BASE = 0x400000
DEPTH = (85, 48, 24, 16)
# a patch of cell row j must be out before row 24 j + LAST_SAFE_ROW completes
LAST_SAFE_ROW = DEPTH[0] - 7
CELL_W, CELL_H = 32, 24


def make_frames(width, height, count, seed, style="texture"):
    """Smooth texture with bright blocks, moved a little each frame.

    The "periodic" style repeats one 8 x 8 block, so equal responses meet in
    every cell and the raster-order tie rule decides the candidate.
    """
    rng = np.random.default_rng(seed)
    if style == "periodic":
        frames = []
        for index in range(count):
            block = rng.integers(0, 256, size=(8, 8))
            tiled = np.tile(block, (height // 8 + 1, width // 8 + 1))[:height, :width]
            frames.append(tiled.astype(np.uint8))
        return frames
    big_h, big_w = height + 64, width + 64
    noise = rng.integers(0, 256, size=(big_h // 4 + 2, big_w // 4 + 2)).astype(np.float64)
    base = np.kron(noise, np.ones((4, 4)))[:big_h, :big_w]
    kernel = np.array([1, 4, 6, 4, 1], dtype=np.float64) / 16
    for axis in (0, 1):
        base = np.apply_along_axis(lambda v: np.convolve(v, kernel, mode="same"), axis, base)
    for _ in range(width * height // 4000):
        y, x = rng.integers(0, big_h - 20), rng.integers(0, big_w - 20)
        h, w = rng.integers(4, 20, size=2)
        base[y:y + h, x:x + w] = rng.integers(0, 256)
    frames = []
    for index in range(count):
        dy, dx = (3 * index) % 17, (5 * index) % 23
        frame = base[dy:dy + height, dx:dx + width]
        frames.append(np.clip(frame, 0, 255).astype(np.uint8))
    return frames


def write_hex(frames, path):
    with open(path, "w") as handle:
        for frame in frames:
            beats = frame.reshape(-1, 2).astype(np.uint32)
            words = beats[:, 0] | (beats[:, 1] << 8)
            handle.write("\n".join("%04x" % w for w in words))
            handle.write("\n")


class Failure(Exception):
    pass


OVERLOAD = False
LATE_PATCHES = False
BAND_LATE = False


def split_epochs(log_path):
    """The log as lists of (line number, text), one list per reset epoch."""
    epochs = [[]]
    with open(log_path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("X "):
                epochs.append([])
            else:
                epochs[-1].append((number, line))
    return epochs


def check(log_path, frames, width, height, harris_min, expect_aborts, expect_stall, expect_mem_errors):
    epochs = split_epochs(log_path)
    errors = []
    summaries = []
    aborts = 0
    final = None
    for index, lines in enumerate(epochs):
        last = index == len(epochs) - 1
        epoch_errors, summary, epoch_final, epoch_aborts = check_epoch(
            lines, frames, width, height, harris_min, index == 0, last, expect_stall,
            expect_mem_errors)
        errors += ["epoch %d: %s" % (index, e) for e in epoch_errors] if len(epochs) > 1 else epoch_errors
        summaries.append(summary)
        aborts += epoch_aborts
        final = epoch_final if last else final
    if aborts != expect_aborts:
        errors.append("expected %d aborts, saw %d" % (expect_aborts, aborts))
    if len(epochs) > 1:
        summaries.append("%d resets" % (len(epochs) - 1))
    return errors, "; ".join(summaries), final


def check_epoch(lines, frames, width, height, harris_min, first, last, expect_stall,
                expect_mem_errors):
    errors = []

    def fail(message):
        errors.append(message)
        if len(errors) > 40:
            raise Failure("too many errors:\n  " + "\n  ".join(errors))

    heights = [height >> l for l in range(4)]
    widths = [width >> l for l in range(4)]
    tiles = [None] + [(widths[l] + 31) // 32 for l in (1, 2, 3)]
    tile_rows = [None] + [(heights[l] + 31) // 32 for l in (1, 2, 3)]
    level_base = {1: 0}
    level_base[2] = tiles[1] * tile_rows[1] * 1024
    level_base[3] = level_base[2] + tiles[2] * tile_rows[2] * 1024
    cells_x = width // CELL_W
    cells = cells_x * (height // CELL_H)

    offers = []            # (frame index, cycle)
    starts = {}            # seq -> dict
    start_order = []
    current_seq = 0
    rows = {}              # (seq, level, row) -> dict(word -> int)
    reader = [None] * 4
    bursts = []            # (addr, len, seq, first offered, accepted)
    beats = []             # (addr, data, cycle)
    row_last = {}          # (frame index, row) -> cycle of its last beat
    cand_dumps = []
    mem_done = []          # frm_overrun with each frm_mem_done
    ends = []
    aborts = []
    final = None

    if True:
        for number, line in lines:
            part = line.split()
            if not part:
                continue
            kind = part[0]
            try:
                if kind == "ERROR":
                    fail("bench: " + line.strip())
                elif kind == "O":
                    offers.append((int(part[1]), int(part[2])))
                elif kind == "S":
                    seq = int(part[1]) & 255
                    frame = offers[-1][0] if offers else None
                    starts[seq] = dict(frame=frame, base=[int(v) for v in part[2:6]], abs0=int(part[6]))
                    start_order.append(seq)
                    current_seq = seq
                elif kind == "L":
                    level, seq, row, ring = (int(v) for v in part[1:5])
                    reader[level] = (seq, row)
                    rows[(seq, level, row)] = dict(ring=ring, words={})
                elif kind == "B":
                    level, word, data = int(part[1]), int(part[2]), int(part[3], 16)
                    if reader[level] is None:
                        if first:
                            raise ValueError("band word before its row")
                        continue
                    seq, row = reader[level]
                    rows[(seq, level, row)]["words"][word] = data
                elif kind == "R":
                    bursts.append((int(part[1], 16), int(part[2]), int(part[3]) & 255,
                                   int(part[4]), int(part[5])))
                elif kind == "W":
                    beats.append((int(part[1], 16), int(part[2], 16), int(part[3])))
                elif kind == "Z":
                    row_last[(int(part[1]), int(part[2]))] = int(part[3])
                elif kind == "D":
                    mem_done.append(int(part[3]))
                    cand_dumps.append({})
                elif kind == "C":
                    cand_dumps[-1][int(part[1])] = int(part[2], 16)
                elif kind == "E":
                    ends.append(int(part[1]))
                elif kind == "A":
                    aborts.append(int(part[1]))
                elif kind in ("M", "V"):
                    pass
                elif kind == "F":
                    final = line.strip()
                else:
                    raise ValueError("unknown line")
            except (ValueError, IndexError, KeyError) as error:
                raise Failure("log line %d: cannot parse %r (%s)" % (number, line.strip(), error))

    if final is None and last:
        raise Failure("the simulation did not finish (no F line)")
    if final is not None and not last:
        raise Failure("summary line before the last reset")
    if not last:
        final = "F frames 0 ends 0 mem_done 0 aborts 0 stalls 0 mem_errors 0 overruns 0 errors 0 cycles 0"
        expect_stall = False
        expect_mem_errors = 0
    fields = final.split()[1:]
    figures = dict(zip(fields[0::2], (int(v) for v in fields[1::2])))
    for name in ("frames", "ends", "mem_done", "aborts", "stalls", "mem_errors", "overruns",
                 "errors", "cycles"):
        if name not in figures:
            raise Failure("summary line lacks %s: %s" % (name, final))
    if expect_stall and figures["stalls"] == 0:
        fail("ready never went low at a frame start, though the candidate buffer was held")
    # a starved writer may hold a frame start until the buffer of the frame two before is free
    if not expect_stall and not OVERLOAD and figures["stalls"] != 0:
        fail("ready went low for %d cycles" % figures["stalls"])
    if not OVERLOAD and figures["overruns"] != 0:
        fail("the writer fell behind %d times" % figures["overruns"])
    if figures["mem_errors"] != expect_mem_errors:
        fail("memory error reported %d times, expected %d" % (figures["mem_errors"], expect_mem_errors))

    # frames that started and were not cut
    aborted_seqs = set()
    for seq in start_order:
        level0 = sum(1 for key in rows if key[0] == seq and key[1] == 0)
        if level0 < height:
            aborted_seqs.add(seq)
    good = [seq for seq in start_order if seq not in aborted_seqs]
    if len(mem_done) != len(good):
        fail("memory done %d times for %d complete frames" % (len(mem_done), len(good)))
    if len(ends) != len(good):
        fail("frame end %d times for %d complete frames" % (len(ends), len(good)))

    levels = {}
    candidates = {}
    for seq in good:
        image = frames[starts[seq]["frame"]]
        levels[seq] = pyramid(image)
        candidates[seq] = cell_candidates(image, harris_min)

    # ring positions run on across frames
    written = [0, 0, 0, 0]
    for seq in start_order:
        expected = [written[l] % DEPTH[l] for l in range(4)]
        if starts[seq]["base"] != expected:
            fail("frame %d ring base %s, expected %s" % (seq, starts[seq]["base"], expected))
        if starts[seq]["abs0"] != written[0] % (1 << 20):
            fail("frame %d abs0 %d, expected %d" % (seq, starts[seq]["abs0"], written[0]))
        for l in range(4):
            done_rows = sum(1 for key in rows if key[0] == seq and key[1] == l)
            written[l] += done_rows

    # band content
    band_words = 0
    for seq in good:
        for l in range(4):
            pixels = levels[seq][l]
            per_word = 4 if l == 0 else 2
            for row in range(heights[l]):
                entry = rows.get((seq, l, row))
                if entry is None:
                    fail("frame %d level %d row %d never completed" % (seq, l, row))
                    continue
                if entry["ring"] != (starts[seq]["base"][l] + row) % DEPTH[l]:
                    fail("frame %d level %d row %d at ring %d" % (seq, l, row, entry["ring"]))
                line = pixels[row]
                for word in range(widths[l] // per_word):
                    want = 0
                    for byte in range(per_word):
                        want |= int(line[per_word * word + byte]) << (8 * byte)
                    got = entry["words"].get(word)
                    band_words += 1
                    if got != want:
                        fail("frame %d level %d row %d word %d: %s, expected %0*x"
                             % (seq, l, row, word, "missing" if got is None else "%x" % got,
                                2 * per_word, want))

    # memory writes
    by_seq_parity = {}
    for seq in start_order:
        by_seq_parity[seq] = (seq - 1) & 1
    expected_tiles = set()
    expected_patches = set()
    for seq in good:
        for l in (1, 2, 3):
            for y in range(heights[l]):
                for tx in range(tiles[l]):
                    expected_tiles.add((seq, l, y, tx))
        for cell in np.nonzero(candidates[seq]["valid"])[0]:
            expected_patches.add((seq, int(cell)))
    seen_tiles = {}
    seen_patches = {}
    patch_bursts = []      # (seq, cell, first offered, last beat, data correct)
    beat_index = 0
    checked_bytes = 0

    def data_error(message):
        if not OVERLOAD:
            fail(message)

    for addr, length, seq_now, offered, _ in bursts:
        offset = addr - CAM_BASE
        parity = (offset >> 19) & 1
        seq = seq_now if by_seq_parity.get(seq_now, -1) == parity else (seq_now - 1) & 255
        burst_beats = beats[beat_index:beat_index + length + 1]
        beat_index += length + 1
        if len(burst_beats) != length + 1:
            if not last and beat_index >= len(beats) and (seq in aborted_seqs):
                beat_index = len(beats)
                continue
            fail("burst at %06x has %d beats of %d" % (addr, len(burst_beats), length + 1))
            continue
        if seq in aborted_seqs or seq not in levels:
            continue
        region = offset >> 20
        inner = offset & 0x7FFFF
        if region == 0:
            level = 1 if inner < level_base[2] else 2 if inner < level_base[3] else 3
            tile, within = divmod(inner - level_base[level], 1024)
            ty, tx = divmod(tile, tiles[level])
            y = ty * 32 + within // 32
            key = (seq, level, y, tx)
            if length != 3 or within % 32:
                fail("tile burst at %06x length %d" % (addr, length))
            seen_tiles[key] = seen_tiles.get(key, 0) + 1
            pixels = levels[seq][level]
            for number, (beat_addr, data, _) in enumerate(burst_beats):
                x0 = tx * 32 + (within % 32) + 8 * number
                for byte in range(8):
                    x = x0 + byte
                    if x < widths[level] and y < heights[level]:
                        checked_bytes += 1
                        if (data >> (8 * byte)) & 255 != pixels[y, x]:
                            data_error("frame %d level %d tile row y %d x %d: %02x, expected %02x"
                                       % (seq, level, y, x, (data >> (8 * byte)) & 255, pixels[y, x]))
                            break
        elif region == 2:
            cell, within = divmod(inner, 256)
            if length != 25 or within:
                fail("patch burst at %06x length %d" % (addr, length))
            seen_patches[(seq, cell)] = seen_patches.get((seq, cell), 0) + 1
            cand = candidates[seq][cell] if cell < cells else None
            if cand is None or not cand["valid"]:
                fail("frame %d patch for cell %d without a candidate" % (seq, cell))
                continue
            image = levels[seq][0]
            x, y = int(cand["x"]), int(cand["y"])
            want = np.zeros((13, 16), dtype=np.uint8)
            want[:, :13] = image[y - 6:y + 7, x - 6:x + 7]
            flat = want.reshape(-1)
            correct = True
            for number, (beat_addr, data, _) in enumerate(burst_beats):
                got = [(data >> (8 * b)) & 255 for b in range(8)]
                checked_bytes += 8
                if got != list(flat[8 * number:8 * number + 8]):
                    data_error("frame %d patch of cell %d beat %d: %s, expected %s"
                               % (seq, cell, number, got, list(flat[8 * number:8 * number + 8])))
                    correct = False
                    break
            patch_bursts.append((seq, cell, offered, burst_beats[-1][2], correct))
        else:
            fail("write outside the coarse and candidate areas at %06x" % addr)
    if beat_index != len(beats):
        fail("%d write beats outside any burst" % (len(beats) - beat_index))
    dropped_rows = set()
    for key in expected_tiles:
        if seen_tiles.get(key, 0) == 0 and OVERLOAD:
            dropped_rows.add(key[:3])
        elif seen_tiles.get(key, 0) != 1:
            fail("tile row %s written %d times" % (key, seen_tiles.get(key, 0)))
    for key in seen_tiles:
        if key not in expected_tiles:
            fail("unexpected tile row %s" % (key,))
    missing = set()
    for key in expected_patches:
        if seen_patches.get(key, 0) == 0 and OVERLOAD:
            missing.add(key)
        elif seen_patches.get(key, 0) != 1:
            fail("patch %s written %d times" % (key, seen_patches.get(key, 0)))

    timing = patch_timing(patch_bursts, starts, start_order, row_last, width, height, fail)
    if not OVERLOAD:
        for seq, flag in zip(good, mem_done):
            if flag:
                fail("frame %d reported an overrun with its memory done" % seq)
    else:
        # Every dropped tile row and late patch must pulse overrun once. A patch with
        # wrong data or none at all was surely read late or skipped; one whose last beat
        # left after row 24j + LAST_SAFE_ROW was complete may have been read late.
        wrong = [burst[0] for burst in patch_bursts if not burst[4]] + [key[0] for key in missing]
        late = timing["possibly_late"]
        lowest = len(dropped_rows) + len(wrong)
        highest = len(dropped_rows) + len(late) + len(missing)
        if figures["overruns"] == 0:
            fail("the writer never fell behind, though memory was starved")
        if LATE_PATCHES and len(late) + len(missing) == 0:
            fail("no patch was late, so the case does not test the overrun of a patch")
        if BAND_LATE and not late:
            fail("no patch was out after row 24j + %d, so the case does not test the band deadline"
                 % LAST_SAFE_ROW)
        if not lowest <= figures["overruns"] <= highest:
            fail("overrun pulsed %d times for %d dropped tile rows and %d to %d late patches"
                 % (figures["overruns"], len(dropped_rows), len(wrong), len(late) + len(missing)))
        for seq, flag in zip(good, mem_done):
            surely = any(row[0] == seq for row in dropped_rows) or seq in wrong
            maybe = surely or seq in late or any(key[0] == seq for key in missing)
            if flag != surely and not (flag and maybe):
                fail("frame %d gave frm_overrun %d with its memory done" % (seq, flag))
        summary = ("frames %d complete %d, overruns %d, dropped tile rows %d, patches %d: "
                   "%d wrong, %d missing, %d out after row 24j + %d, frames flagged %s"
                   % (len(start_order), len(good), figures["overruns"], len(dropped_rows),
                      len(patch_bursts), len(wrong) - len(missing), len(missing), len(late),
                      LAST_SAFE_ROW, mem_done))
        return errors, summary, final, len(aborts)

    # candidate tables, one dump per memory done in frame order
    cand_checked = 0
    for seq, dump in zip(good, cand_dumps):
        model = candidates[seq]
        if len(dump) != cells:
            fail("frame %d candidate dump has %d cells" % (seq, len(dump)))
        for cell in range(cells):
            got = dump.get(cell)
            if got is None:
                continue
            valid = got >> 18
            cand_checked += 1
            if valid != int(model[cell]["valid"]):
                fail("frame %d cell %d valid %d, expected %d" % (seq, cell, valid, model[cell]["valid"]))
                continue
            if valid:
                key, xm, ym = (got >> 10) & 255, (got >> 5) & 31, got & 31
                want = (int(model[cell]["key"]), int(model[cell]["x"]) % 32, int(model[cell]["y"]) % 24)
                if (key, xm, ym) != want:
                    fail("frame %d cell %d: key %d x %d y %d, expected %s" % (seq, cell, key, xm, ym, want))

    summary = ("frames %d complete %d aborted %d, band words %d, memory bytes %d, "
               "tile rows %d, patches %d, cells %d, latest patch start %s rows after its cell row"
               % (len(start_order), len(good), len(aborted_seqs), band_words, checked_bytes,
                  len(seen_tiles), len(seen_patches), cand_checked, timing["latest"]))
    return errors, summary, final, len(aborts)


def patch_timing(patch_bursts, starts, start_order, row_last, width, height, fail):
    """Candidate patch starts against the pacing rule and the band deadline.

    Patch i of cell row j may start once 24 (i + 1) <= (W / 32) (n - n_j + 1), with n
    the frame's complete rows and n_j = 24 j + 30. After the last row n goes on one row
    every P cycles, P being the time between the last two rows. Row 24 j - 6 is replaced
    by row 24 j - 6 + DEPTH[0] (24 j + 79), counted across frames, which may come in once
    row 24 j + 78 is complete."""
    cells_x = width // CELL_W
    last_beats = {}
    for (frame, row), cycle in row_last.items():
        last_beats.setdefault(frame, []).append(cycle)
    for cycles in last_beats.values():
        cycles.sort()

    def rows_complete(frame, cycle):
        # a request seen at a clock edge can only follow rows completed before it
        done = last_beats.get(frame, [])
        count = bisect.bisect_left(done, cycle)
        if count == height and height > 1:
            count += max(0, (cycle - done[-1] - 1) // (done[-1] - done[-2]))
        return count

    complete_at = {}
    for seq in start_order:
        frame, base = starts[seq]["frame"], starts[seq]["abs0"]
        for row in range(height):
            if (frame, row) in row_last:
                complete_at[base + row] = row_last[(frame, row)]

    latest = None
    possibly_late = []
    early = []
    late = []
    for seq, cell, offered, finished, _ in patch_bursts:
        frame = starts[seq]["frame"]
        j, i = divmod(cell, cells_x)
        ready = CELL_H * j + 30
        rows_in = rows_complete(frame, offered)
        if CELL_H * (i + 1) > cells_x * (rows_in - ready + 1):
            early.append("frame %d cell row %d patch %d started at cycle %d with %d rows in, "
                         "before the pacing rule allows" % (seq, j, i, offered, rows_in))
        latest = rows_in - ready if latest is None else max(latest, rows_in - ready)
        deadline = complete_at.get(starts[seq]["abs0"] + CELL_H * j + LAST_SAFE_ROW)
        if deadline is None:
            continue
        if finished > deadline:
            possibly_late.append(seq)
            late.append("frame %d cell row %d patch %d (offered at cycle %d, last beat at %d) was "
                        "not out of the band when row %d was complete at cycle %d"
                        % (seq, j, i, offered, finished, CELL_H * j + LAST_SAFE_ROW, deadline))
    for message in early[:4]:
        fail(message)
    if len(early) > 4:
        fail("%d of %d patches started before the pacing rule allows" % (len(early), len(patch_bursts)))
    if not OVERLOAD:
        for message in late[:4]:
            fail(message)
        if len(late) > 4:
            fail("%d of %d patches were not out of the band in time" % (len(late), len(patch_bursts)))
    return {"latest": latest, "possibly_late": possibly_late}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--height", type=int, default=96)
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--harris-min", type=int, default=20000)
    parser.add_argument("--aborts", type=int, default=0)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-stall", action="store_true")
    parser.add_argument("--style", default="texture", choices=("texture", "periodic"))
    parser.add_argument("--mem-errors", type=int, default=0)
    parser.add_argument("--overload", action="store_true",
                        help="memory too slow on purpose: every lost tile row and late patch must "
                             "pulse overrun, and memory data only tell which patches were late")
    parser.add_argument("--late-patches", action="store_true",
                        help="with --overload, the case must make some patches late")
    parser.add_argument("--band-late", action="store_true",
                        help="with --overload, some patch must still be going out when its "
                             "band deadline passes")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()
    args.sim = os.path.abspath(args.sim)
    args.work = os.path.abspath(args.work)
    global OVERLOAD, LATE_PATCHES, BAND_LATE
    OVERLOAD = args.overload
    LATE_PATCHES = args.late_patches
    BAND_LATE = args.band_late

    os.makedirs(args.work, exist_ok=True)
    frames = make_frames(args.width, args.height, args.frames, args.seed, args.style)
    hex_path = os.path.join(args.work, "frames.hex")
    log_path = os.path.join(args.work, "tb.log")
    write_hex(frames, hex_path)
    if os.path.exists(log_path):
        os.remove(log_path)
    command = [args.sim, "+frames=" + hex_path, "+log=" + log_path,
               "+seed=%d" % args.seed, "+harris_min=%d" % args.harris_min] + ["+" + p for p in args.plusargs]
    try:
        result = subprocess.run(command, cwd=args.work, timeout=args.timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        print("FAIL simulation timed out after %d s" % args.timeout)
        return 1
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print("FAIL simulator exit code %d" % result.returncode)
        return 1
    if not os.path.exists(log_path):
        print("FAIL no log written")
        return 1
    try:
        errors, summary, final = check(log_path, frames, args.width, args.height,
                                       args.harris_min, args.aborts, args.expect_stall,
                                       args.mem_errors)
    except Failure as error:
        print("FAIL %s" % error)
        return 1
    print(final)
    print(summary)
    if errors:
        for message in errors[:40]:
            print("  " + message)
        print("FAIL %d mismatches" % len(errors))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
