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
