# Frame start after a full tail, and vertical blanking

The frame schedule in the specification asks for at least 9 lines of vertical
blanking. Its line-time model of a full tail on both cameras, followed by full
first keys in the next frame, has the overwrite guard fire below that (design
review, rows R1 and R2). We ran the nearest case that one corner a cell allows,
`tests/cases/top_full_tail.json`, in the subsystem bench at 720p. The 9-line run
is the one in `tb/top/run_full`. The other blankings used the same scenario
with `scenario.py --vblank N` through `tb/top/run_one`:

```
tb/top/run_one tests/cases/top_full_tail.json OUT BENCH --vblank 0
python3 runs/tail_blanking/timeline.py OUT
```

## Case

Both cameras run in phase over six frames of a static stripes scene, and the
memory model is set as for `full_stripes`. From the second frame on, the model
admits these tracks in every frame:

| Keys | Tracks a key | Tracks |
|---|---|---|
| 0 | none | 0 |
| 1 to 4 | 19 | 76 |
| 5 | 4 | 4 |
| 6 to 82 | 12 | 924 |
| 83 | 9 | 9 |
| 84 to 88 | 19 | 95 |
| 89 | 4 | 4 |
| total | | 1,112 |

R1's case needs keys 0 to 4 and 84 to 89 full. Key 0 can't take a track,
because its corners would lie above the margin. Keys 85 to 89 share the 80
cells of the last two cell rows, so the tail holds 99 tracks a camera, not
114. The other keys hold 12, close to R1's average of 12.5.

## Results

Figures are over frames 1 to 5 of both cameras. "Key 84" and "key 4" give the
key's last engine result against the cycle in which the row that replaces
its oldest row starts to come in. A negative figure means the key finished
early. The guard itself is checked at the last band read, which comes before
the result, so these figures understate the margin. Both keys are the
tightest of their group in every run.

| Blanking (lines) | Result | Tail end after last row (line times) | List after last row (ms) | Next frame's first job, at its row | Key 84 (line times) | Key 4 (line times) | `BAND_OVERWRITE` |
|---|---|---|---|---|---|---|---|
| 30 | pass | 38.4 to 39.5 | 0.880 to 0.916 | 18.3 to 20.0 | -33.8 | -3.4 | 0 |
| 9 | pass | 38.2 to 39.5 | 0.879 to 0.909 | 39.3 to 40.6 | -12.7 | -3.5 | 0 |
| 7 | pass | 38.3 to 39.3 | 0.879 to 0.921 | | -10.7 | -3.6 | 0 |
| 4 | pass | 38.4 to 39.4 | 0.882 to 0.921 | | -7.7 | -3.6 | 0 |
| 2 | pass | 38.4 to 39.2 | 0.881 to 0.908 | | -5.7 | -3.5 | 0 |
| 1 | FAIL (pyramid overrun) | 38.4 to 39.2 | 0.882 to 0.909 | | -4.8 | -3.4 | 0 |
| 0 | FAIL (pyramid overrun) | 38.3 to 39.2 | 0.880 to 0.913 | 48.3 to 49.8 | -3.7 | -3.6 | 0 |

Lines of the 9-line run in `tb/top/run_full`:

```
full_tail: pass (115 s, 12 lists)
STAT camera0 engine_results 5560 engine_max 396 engine_mean 278 engine_over_320 52
STAT camera0 latency_max_cycles 45269 latency_max_ms 0.905 loss_latency_cycles 0
STAT camera1 latency_max_cycles 45474 latency_max_ms 0.909 loss_latency_cycles 0
STAT memory beats_read 889600 beats_written 1102970 peak_reads 8 peak_writes 7 error_responses 0 rule_errors 0
STAT compared_lists 12 mismatched_lists 0 cycles 4914609
```

The guard stayed silent at every blanking, 0 included. Against the
specification's figures:

| Figure | Specification | Measured |
|---|---|---|
| tail at 30 lines of blanking | 39.0 line times (114 tracks) | 38.4 to 39.5 (99 tracks) |
| tail without blanking | 46.4 line times | 38.3 to 39.2 |
| tail end to the next frame's first dispatch | about 17.5 line times | 10.9 to 12.1 (list 1.2 to 2.4, sort 9.7) |
| first dispatch at 30 lines | next frame's row 27 | rows 18.3 to 20.0 |
| last list after the last active line, 30 lines | 1.04 ms before the USB transfer | 0.916 ms |

The tail doesn't grow as the blanking shrinks, because the bench's memory
model stalls reads and writes independently. The tail is mostly reads (640 of
the 848 bytes of a track). With `r_gap` at 63 % the read channel moves
148 MB/s, so 2 x 99 x 640 B take 38.5 line times, which is the measured tail.
The next frame's coarse rows and candidate patches are writes, so they never
slow it, and R1's mechanism can't appear in this bench. Seeding is short here
(the list follows the tail by 1.2 to 2.4 line times), because every corner
already has its track. As a result, the next frame's first job reaches the
engine before row 55, which key 1 waits for, even without blanking. Key 4 is
held back by the run of full keys 1 to 4 (about 7.4 line times a key at the
read channel's pace), not by the tail, so its margin stays the same at every
blanking.

## Overrun without blanking

At 0 and 1 line the lists of frame 1 fail on both cameras. Their header
carries bit 31 (band overwrite or pyramid overrun), which the model never
sets. Frame 2 then reads words of frame 1's level 3 that were never written
(680 memory rule errors, the first at 0x0cb080, level-3 row 4). No track has
`BAND_OVERWRITE`. At cycle 844,118 (row 39.8 of frame 1) the pyramid's 8-entry
tile queue was full on both cameras and dropped a level-2 and a level-3 row.

Frame 1 is the first frame after frame 0 seeded all 1,112 tracks, so frame
0's list holds 1,112 `NEW` records. The list waits for frame 0's last
candidate patches, so it goes out in 32-beat bursts from row 29 to row 39 of
frame 1. From row 30 on, the list writers of both cameras took 192 to 256
write beats a line time, and the pyramids got 68 to 120. Their coarse rows
alone make about 105 a line time, and frame 1's first candidate patches start
at row 30. At 9 lines the same list goes out from row 20 to row 27, while the
pyramids get only 32 to 52 beats a line time, and no row is dropped. Frames 2
to 5, whose tails are full, never overrun.

Without blanking the camera is outside the specification's timing. The
overrun is reported in the header, as the specification says for a tile row
that finds its queue full. The model has no overrun, so this variant is kept
as this record and not as a check in `run_full`. The same list of all-new
tracks follows a rejoin after a link loss, and a core reset. We didn't probe
the queue's fill at 9 lines, so the margin there is not measured.

## How the figures were taken

`timeline.py` reads the bench log and `engine_cycles.txt` of a run and runs
the model again to map slots to keys. The bench doesn't expose the table's
job handoff or the pyramid's drops. We took them from a separate build in
which copies of `trk_camera.v` and `trk_pyramid.v` print them (`PROBE`
lines), and the script reads those lines when they are present. Those builds
gave the same lists and results as the plain bench. The write beats for each
client came from the same kind of build, in a window around the list's
writes.

## Not covered

- A tail of 114 tracks and a full key 0, which one corner a cell can't give.
- The USB readers. The subsystem bench has none, so the tracker has the
  memory to itself, while the specification's tail leaves 258 MB/s beside
  them.
- R1 and R2 with a shared memory. That needs the SDRAM controller of the
  top-level bench, and `tb/top/run_full_top` takes only the `full720` images.
- The overrun's onset, which was seen with one memory seed only.

## Through the SDRAM model

We ran the same images through the whole prototype in the USB bench. There
`trk_top` sits between both deserializer models, the SDRAM controller with the
SDRAM model behind its board traces, and the FX2 model as the host, which
drains both cameras' lists and camera 0's level-1 preview at 20 MB/s (assumed
host rate). The tracker's reads and writes, the USB readers and every other
client share one SDR bus, so R1's mechanism can show here. Seven
deserializer frames gave lists 0 to 5 on both cameras. List 0 holds the 1,112
`NEW` records, and lists 1 to 5 follow a full tail of 99 tracks on both
cameras, with keys 1 to 4 full, as in the subsystem runs.

The deserializer models take the vertical blanking as `+vblank_lines=<n>`
and cut the front porch first. The receiver finds the first active line 25
lines after the rising edge of VS (`V_START`), so the prototype as built
can't be run below 25 lines. For 9 and 0 lines the bench was built with a copy
of `trk_camrx` whose `V_START` equals the blanking. Everything else is the
prototype's RTL. The receiver bench (`tb/camrx`, Icarus) passed with the
changed model at 30 and 25 lines, and with such copies at 9 and 0 lines. With
the unchanged receiver at 9 lines it failed (`frame start inside a frame`).
At the default of 30 lines the top-level faults `pix0` and `core` at 96 lines,
which restart the deserializer's frame, passed with the changed model.

```
TOPTB_OUT=build/tailtop tb/top/run_full_tail 7 30 25 9 0
```

The runner wraps the bench in a module that prints every engine job and
result with its cycle count, the SDRAM command counts every quarter line, and
`OVERWRITES` and `OVERRUNS` at the end. `usb_full.py guard` turns these lines
into the figures below. It fails if the `BAND_OVERWRITE` records in the lists
differ from `OVERWRITES` or from the engine's results, or if any of the three
counts is not zero. Its self-test fails as it should on a planted
`BAND_OVERWRITE` record and on a log without the counts.

### Results

All four runs passed. Every list at the host equals its list in SDRAM and the
bit-exact model, all six preview frames came whole, and the guard stayed
silent. The figures are over lists 1 to 5 of both cameras, and key 84 is over
lists 1 to 4, because list 5 has no next frame. Rows are timed at the
deserializer pins, a little before they reach the subsystem, so the key
margins are slightly understated.

| Blanking (lines) | Result | Tail end after last row (line times) | Engine busy in the tail (line times) | SDRAM in the tail (MB/s) | Next frame's first job, at its row | Key 84 (line times) | Key 4 (line times) | `BAND_OVERWRITE`, `OVERWRITES`, `OVERRUNS` |
|---|---|---|---|---|---|---|---|---|
| 30 | pass | 26.5 to 26.9 | 23.8 to 24.0 | 309 to 314 | 8.9 to 10.0 | -35.8 to -36.1 | -4.8 to -5.5 | 0, 0, 0 |
| 25 | pass | 26.4 to 26.8 | 23.8 to 24.0 | 309 to 314 | 13.9 to 15.1 | -30.7 to -31.1 | -4.7 to -5.4 | 0, 0, 0 |
| 9 | pass | 28.6 to 29.2 | 23.8 to 24.0 | 312 to 316 | 30.0 to 31.1 | -14.7 to -15.1 | -4.8 to -5.5 | 0, 0, 0 |
| 0 | pass | 29.9 to 30.5 | 23.8 to 24.0 | 310 to 317 | 39.7 to 41.1 | -5.3 to -5.6 | -4.8 to -5.5 | 0, 0, 0 |

| Blanking (lines) | Lists 1 to 5 at the USB pins (ms) | List 0 at the USB pins (ms) | SDRAM, frames 1 to 6 (MB/s) | USB at the pins (MB/s) | Simulation (s) |
|---|---|---|---|---|---|
| 30 | 1.520 to 1.542 | 1.637 | 191.4 | 15.11 | 1,397 |
| 25 | 1.521 to 1.543 | 1.642 | 192.7 | 15.22 | 1,325 |
| 9 | 1.524 to 1.545 | 1.645 | 196.9 | 15.55 | 1,198 |
| 0 | 1.550 to 1.576 | 1.670 | 199.4 | 15.74 | 919 |

The latency runs from the last active line to the last word of both
cameras' lists at the USB pins, against the limit of 3 ms. Lines of the run
without blanking:

```
INFO latency: 12 lists, worst 1.670 ms (camera 1 list 0), limit 3.000 ms
usb_check: usb check: PASS, 12 host lists and 12 SDRAM lists compared, 2199 packets, 20 commands answered, 6 complete preview frames
| Camera | `BAND_OVERWRITE` records | `OVERWRITES` | `OVERRUNS` |
| 0 | 0 | 0 | 0 |
| 1 | 0 | 0 | 0 |
guard: PASS, silent
full tail, 0 lines: PASS
```

Against the specification and the subsystem bench:

| Figure | Specification | Subsystem bench | Through the SDRAM model |
|---|---|---|---|
| tail at 30 lines of blanking (line times) | 39.0 (114 tracks) | 38.4 to 39.5 | 26.5 to 26.9 |
| tail without blanking (line times) | 46.4 | 38.3 to 39.2 | 29.9 to 30.5 |
| first job at 30 lines, at the next frame's row | 27 | 18.3 to 20.0 | 8.9 to 10.0 |
| first job without blanking, at the next frame's row | 64 (R1) | 48.3 to 49.8 | 39.7 to 41.1 |
| lists at the USB pins, 30 lines (ms) | 2.87 | not measured | 1.542 |
| lists at the USB pins, no blanking (ms) | 3.03 (R2) | not measured | 1.576 |

The tail is shorter than in both earlier figures because the SDRAM moves more
than the schedule assumes. During the tail the bus carried 309 to 317 MB/s
for all clients, or 78 % of its 400 MB/s, where the frame schedule leaves the
tracker 258 MB/s. At 30 lines the engine was busy for 24 of the 26.7 line
times, so the tail is close to the engine's own pace. R1's mechanism does
show. The engine's work stays at 23.8 to 24.0 line times at every blanking,
yet the tail grows by 3.5 line times from 30 lines to none, because the next
frame's coarse rows and candidate patches then share the bus with it. The
line-time model of the specification has it grow by 7.4.

Key 4 is the tightest key in every list and its margin doesn't move with the
blanking. Its jobs wait for row 79 whatever the blanking, and they end about
5 line times before row 91 starts to come in. The next frame's first job
reached the engine by row 41.1 at the latest, 14 line times before row 55,
which key 1 waits for. So the tail, the list and seeding could together take
about 14 line times more before key 1 waits for anything but its rows, and
key 4's 5 line times come on top of that. Key 84 finishes 4.9 to 5.7 line
times after the last active line, so its margin is the 11 line times plus the
blanking, less that.

The pyramid overrun that the subsystem bench showed at 0 and 1 line did not
appear. `OVERRUNS` stayed 0 and header bit 31 was clear in every list, also
in frame 1, the frame in which frame 0's list of all-new tracks goes out.

### Not covered

- Blanking below 25 lines on the prototype's own receiver, which can't
  take it. The 9 and 0 line runs used the receiver copy described above.
- R1's own case, with tails of 114 tracks, a full key 0 and the other keys at
  12.5, and the USB readers at their limit of 20 MB/s. Here the readers moved
  15.1 to 15.7 MB/s.
- Other SDRAM board delays than the middle of their assumed range, other
  pixel-clock drifts, and runs longer than seven frames.
