# Model accuracy on the synthetic sequences

## Path cost gate

The uniqueness gate now also rejects a track whose path cost, the sum of
the winner costs of its four levels, is above `PATH_COST_MAX` (reset 560,
specification, "Gates"). It is there for motion beyond the searched range,
where every level's winner is wrong but the level-0 one can still pass the
ratio and the backward check. The measurement was run with the defaults on
the working-tree model with the gate (on top of commit 20e8bb3,
`model/trk_model.py` sha256 da441d5ec0da9013...), and the summary was copied
to `summary_path_gate.json`:

```
python3 tools/accuracy.py --jobs 6 --json build/pathgate/accuracy.json
```

```
case        frames  matched  accept%  within%     bad   drop%   flat%   occl% overload
drift           60    64068    97.74    99.86       0     n/a     n/a     n/a      114
fast            60    64039    96.40    99.89       0     n/a     n/a     n/a      143
mixed           60    64055    94.15    99.70    1289   99.30   99.28   99.32      100
occlusion       60    64103    96.17    99.83    1318   99.32   99.42   99.20       79
static          30    30402    99.98   100.00       0     n/a     n/a     n/a        0
subpixel       195   215877    98.29    99.95       0     n/a     n/a     n/a      315
untextured      60    63754    96.01    99.57     282   99.65   99.65     n/a      128
zoom_in         48    50549    95.22    99.77       0     n/a     n/a     n/a      121
zoom_out        48    50469    98.40    99.88       0     n/a     n/a     n/a      201
overall        621   667316    97.09    99.85    2889   99.34   99.40   99.26     1201
accuracy target met, drop target met
```

For the figures without the gate, the same model was run with
`--path-cost-max 4095`, above the largest possible path cost of 2,400
(`summary_path_gate_off.json`, `--jobs 3`):

| `PATH_COST_MAX` | Matched | Kept | Kept within 1/2 px | Must-drop tracks | Dropped | Flat dropped | Covered dropped |
|---|---|---|---|---|---|---|---|
| 4095 (no gate) | 667,319 | 97.11 % | 99.81 % | 2,983 | 94.47 % | 96.03 % | 92.28 % |
| 560 | 667,316 | 97.09 % | 99.85 % | 2,889 | 99.34 % | 99.40 % | 99.26 % |

Both targets are met, 99.85 % within half a pixel against 95 % and 99.34 %
dropped against 90 %. Kept tracks fall by 0.02 points. The drop figure rises
in `mixed` (93.33 to 99.30 %), `occlusion` (94.90 to 99.32 %) and
`untextured` (97.87 to 99.65 %), so the gate also removes most of the
occluder-edge tracks for which `UNIQUE_RATIO` 9 was chosen. We have not gone
back to that choice.

The threshold was chosen on the tuning seeds 901 to 903, on an earlier copy
of the model whose seeding has changed since. It is the lowest multiple of
20 at which tuning-seed versions of the review's vertical-reach and
steady-motion tests keep their limits (0.75 and 0.90 kept) and stay within
0.2 points of their figures without the gate. Those tuning-seed versions
did not exist when the first value, 460, was tried. That value lies 20 below
the lowest path cost of a wrong track beyond the range on the tuning seeds,
and it was seen to fail the two review tests on their own seeds (0.65 at
-15 rows, 0.815 at a motion of (-17.25, 14.5)). Only then were the
tuning-seed versions built, and 560 was chosen on them. The review tests on
their own seeds have therefore informed the threshold and do not check it
independently. The tracks lost at 460 were mostly new tracks moving 13 to
15 rows, beyond the sure reach.

| Threshold | Beyond the range, kept | Outside cases, kept | Vertical reach, worst phase | Steady motion, worst |
|---|---|---|---|---|
| none | 7.91 % | 218 of 3,333 | 0.76 | 0.914 |
| 460 | 0.00 % | 0 | 0.64 | 0.819 |
| 540 | 0.13 % | 8 | 0.76 | 0.902 |
| 560 | 0.27 % | 14 | 0.76 | 0.912 |
| 600 | 0.81 % | 33 | 0.76 | 0.914 |

The model tests were run on the same model (`python3 -m pytest -q
tests/model`): 36 passed, 1 expected failure, and
`test_match_track_against_reference` failed, because the test's own text
reference did not have the gate yet (status 5 from the model against 0 from
the reference). With the gate added to a copy of that reference, 37 passed.
The expected failure `test_review4_outside_reach_rejected` now keeps 4 of
1,106 tracks moving beyond the range, against 97 of 1,106 on the same model
with `PATH_COST_MAX` at 4095, so known issue 3 stays open.

Not checked: real camera images, blur and rotation, any of which raises the
costs at every level. The sequences have noise of one grey level, which is
why the threshold is a register rather than a constant.

## Earlier runs

Seed selection now leaves out a candidate whose stripe in the next frame
already holds the admission limit of 14 (specification, "Selection"). The
measurement was run again with the defaults on that model (`python3
tools/accuracy.py --jobs 4 --model-root <copy> --json
runs/model_accuracy/summary_stripe_room.json`, on a copy of the model whose
frame processing is that of commit fe868f3; the commit adds only the waiting
camera's `beats()`, which no accuracy sequence uses): 97.07 % of matched tracks kept, 99.80 %
of kept tracks within half a pixel (target 95 %), and 94.32 % of the
must-drop tracks dropped (target 90 %). Both targets are met. `OVERLOAD`
records fell from 17,314 to 5,897 over the 621 frames, and in the static case
from 744 to 10, because new tracks are no longer seeded into stripes that
refuse them.

```
case        frames  matched  accept%  within%     bad   drop%   flat%   occl% overload
drift           60    57424    97.74    99.85       0     n/a     n/a     n/a      657
fast            60    57154    96.44    99.88       0     n/a     n/a     n/a      906
mixed           60    57216    94.33    99.46    1198   93.07   95.04   90.78      508
occlusion       60    57466    96.22    99.65    1230   94.88   96.55   93.07      337
static          30    27539    99.98   100.00       0     n/a     n/a     n/a       10
subpixel       195   194176    98.14    99.95       0     n/a     n/a     n/a     1628
untextured      60    57368    95.96    99.54     248   97.58   97.58     n/a      482
zoom_in         48    45211    95.32    99.78       0     n/a     n/a     n/a      525
zoom_out        48    44987    98.30    99.87       0     n/a     n/a     n/a      844
overall        621   598541    97.07    99.80    2676   94.32   96.08   91.97     5897
```

Before that, with the admission limit lowered from 15 to 14 (commit f0fdb80,
`summary_limit14.json`), the figures were 97.04 % kept, 99.80 % within half a
pixel and 94.43 % dropped, with 17,314 `OVERLOAD` records.

The sections below are the earlier runs.

With the admission limit at 15 tracks a stripe the measurement was run
again with the defaults on the model of commit 3d97683 (`python3 tools/accuracy.py --json
runs/model_accuracy/summary_defaults_3d97683.json`, run on the working tree
whose `model/` was then committed unchanged as 3d97683): 97.07 % of matched
tracks kept, 99.81 % of kept tracks within half a pixel (target 95 %), and
94.30 % of the must-drop tracks dropped (target 90 %). Both targets are met.
`OVERLOAD` records, which neither figure counts, rose from 832 to 10,479 over
the 621 frames, in every case.

```
case        frames  matched  accept%  within%     bad   drop%   flat%   occl% overload
drift           60    57403    97.74    99.87       0     n/a     n/a     n/a      965
fast            60    57415    96.41    99.88       0     n/a     n/a     n/a      953
mixed           60    57186    94.31    99.47    1185   93.00   94.68   91.03     1182
occlusion       60    57036    96.19    99.65    1225   94.86   96.39   93.19     1332
static          30    27270    99.98   100.00       0     n/a     n/a     n/a      378
subpixel       195   193957    98.19    99.95       0     n/a     n/a     n/a     2651
untextured      60    57195    96.03    99.56     256   97.66   97.66     n/a     1173
zoom_in         48    45199    95.23    99.78       0     n/a     n/a     n/a      881
zoom_out        48    45116    98.32    99.87       0     n/a     n/a     n/a      964
overall        621   597777    97.07    99.81    2666   94.30   95.89   92.14    10479
```

The sections below are the earlier runs at the limit of 20.

`UNIQUE_RATIO` now resets to 9. The measurement was run again with the
defaults at commit 8b3f768, where that value first became the default:
`python3 tools/accuracy.py --json runs/model_accuracy/summary_defaults_8b3f768.json`.
It gave exactly the figures of the `UNIQUE_RATIO` 9 row below: 97.14 % of
matched tracks kept, 99.82 % of kept tracks within half a pixel (target 95 %),
and 94.44 % of the must-drop tracks dropped (target 90 %). Both targets are
met. The runs below were made before the change, at commit 5962b9d.

The bit-exact model was run over the measurement set (nine cases, seeds 101 to 103,
621 frames at 1280 x 720) at the default thresholds and with `UNIQUE_RATIO` at 9,
the value chosen on the tuning seeds 901 to 903. The run used commit 5962b9d, with
`model/` unchanged from that commit (`model/trk_model.py` sha256 e5f1f072be707da7...).
Both summaries are in this folder. Metric definitions are in the model verification
document.

```
python3 tools/accuracy.py --json runs/model_accuracy/summary_default.json
python3 tools/accuracy.py --unique-ratio 9 --json runs/model_accuracy/summary_unique9.json
```

| Thresholds | Matched | Kept | Kept within 1/2 px | Must-drop tracks | Dropped | Flat dropped | Covered dropped |
|---|---|---|---|---|---|---|---|
| defaults (400, 13, 20000) | 607,508 | 97.91 % | 99.61 % | 2,994 | 81.00 % | 86.41 % | 73.21 % |
| `UNIQUE_RATIO` 9 | 607,424 | 97.14 % | 99.82 % | 2,682 | 94.44 % | 95.91 % | 92.40 % |

At the defaults the accuracy target (95 %) is met and the drop target (90 %) is
missed at 81.0 %. The kept must-drop tracks are tracks next to an occluder edge. On
the tuning seeds at the defaults, 581 of the 600 kept ones started within 40 pixels of
an occluder edge (160 within 8 pixels), which is inside the level-3 window and search.
When the occluder covers them, the coarse levels lock onto the moving edge, and the
level-0 match along the edge passes the uniqueness gate at 13/16.
With `UNIQUE_RATIO` at 9 both targets are met, at a cost of 0.8 points of kept tracks.
On the tuning seeds the same change moved the drop figure from 80.40 % to 94.65 % and
kept tracks from 97.84 % to 97.01 %.

Per case with `UNIQUE_RATIO` 9:

```
case        frames  matched  accept%  within%     bad   drop%   flat%   occl% overload
drift           60    58320    97.77    99.88       0     n/a     n/a     n/a       48
fast            60    58329    96.40    99.88       0     n/a     n/a     n/a       39
mixed           60    58251    94.38    99.50    1196   93.14   94.68   91.26      117
occlusion       60    58251    96.30    99.67    1240   94.92   96.21   93.46      117
static          30    27648    99.98   100.00       0     n/a     n/a     n/a        0
subpixel       195   196407    98.31    99.96       0     n/a     n/a     n/a      201
untextured      60    58206    96.15    99.58     246   98.37   98.37     n/a      162
zoom_in         48    46020    95.18    99.77       0     n/a     n/a     n/a       60
zoom_out        48    45992    98.42    99.89       0     n/a     n/a     n/a       88
overall        621   607424    97.14    99.82    2682   94.44   95.91   92.40      832
```

Not checked here: real camera images, low-contrast texture (every generated texture is
far above `TEXTURE_MIN`, and raising it to 800 on the tuning seeds changed the drop
figure by less than a point), rotation, and motion beyond the reach. A separate model
test shows that 15 to 34 % of the tracks whose motion lies beyond the searched reach
are kept with a wrong displacement at the defaults, which no sequence here exercises.
