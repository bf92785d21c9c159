"""Stimulus and checks for the trk_pyramid testbench."""

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model.trk_model import pyramid, cell_candidates  # noqa: E402

CAM_BASE = 0x400000
DEPTH = (80, 48, 24, 16)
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
    bursts = []            # (addr, len, seq)
    beats = []             # (addr, data)
    cand_dumps = []
    mem_done = []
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
                    bursts.append((int(part[1], 16), int(part[2]), int(part[3]) & 255))
                elif kind == "W":
                    beats.append((int(part[1], 16), int(part[2], 16)))
                elif kind == "D":
                    mem_done.append(int(part[1]))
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
    if not expect_stall and figures["stalls"] != 0:
        fail("ready went low for %d cycles" % figures["stalls"])
    if OVERLOAD and figures["overruns"] == 0:
        fail("the writer never fell behind, though memory was starved")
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

    if OVERLOAD:
        # data are lost on purpose here, so only progress is checked
        summary = "frames %d complete %d, overruns %d" % (len(start_order), len(good), figures["overruns"])
        return errors, summary, final, len(aborts)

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
    beat_index = 0
    checked_bytes = 0
    for addr, length, seq_now in bursts:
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
            for number, (beat_addr, data) in enumerate(burst_beats):
                x0 = tx * 32 + (within % 32) + 8 * number
                for byte in range(8):
                    x = x0 + byte
                    if x < widths[level] and y < heights[level]:
                        checked_bytes += 1
                        if (data >> (8 * byte)) & 255 != pixels[y, x]:
                            fail("frame %d level %d tile row y %d x %d: %02x, expected %02x"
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
            for number, (beat_addr, data) in enumerate(burst_beats):
                got = [(data >> (8 * b)) & 255 for b in range(8)]
                checked_bytes += 8
                if got != list(flat[8 * number:8 * number + 8]):
                    fail("frame %d patch of cell %d beat %d: %s, expected %s"
                         % (seq, cell, number, got, list(flat[8 * number:8 * number + 8])))
                    break
        else:
            fail("write outside the coarse and candidate areas at %06x" % addr)
    if beat_index != len(beats):
        fail("%d write beats outside any burst" % (len(beats) - beat_index))
    for key in expected_tiles:
        if seen_tiles.get(key, 0) != 1:
            fail("tile row %s written %d times" % (key, seen_tiles.get(key, 0)))
    for key in seen_tiles:
        if key not in expected_tiles:
            fail("unexpected tile row %s" % (key,))
    for key in expected_patches:
        if seen_patches.get(key, 0) != 1:
            fail("patch %s written %d times" % (key, seen_patches.get(key, 0)))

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
               "tile rows %d, patches %d, cells %d"
               % (len(start_order), len(good), len(aborted_seqs), band_words, checked_bytes,
                  len(seen_tiles), len(seen_patches), cand_checked))
    return errors, summary, final, len(aborts)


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
                        help="memory too slow on purpose: expect overruns, check only progress")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()
    args.sim = os.path.abspath(args.sim)
    args.work = os.path.abspath(args.work)
    global OVERLOAD
    OVERLOAD = args.overload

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
