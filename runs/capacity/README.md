# Capacity study for the 1,126-track budget

`tools/capacity.py` runs the bit-exact model on the full-size sequences at
1280 x 720 with 1,126 slots and counts the active tracks after every frame,
for a set of admission limits. We ran it on the working tree that became the
commit of this record, whose model had the limit as a parameter and one
seeding round:

```
python3 tools/capacity.py --jobs 8 --json runs/capacity/capacity.json
```

Seed 101 of each case, 12 frames. Counts are taken from the second frame on
(11 frames), since the first frame seeds an empty table.

```
case       limit      min      max   at_max  overload
static        14     1114     1126        1        10
drift         14     1105     1123        0       155
zoom_in       14     1109     1121        0       220
zoom_out      14     1103     1123        0       313
static        16     1126     1126       11         4
drift         16     1122     1126        5        64
zoom_in       16     1120     1126        1       105
zoom_out      16     1120     1126        3       160
static        17     1126     1126       11         0
drift         17     1124     1126        8        40
zoom_in       17     1121     1126        2        67
zoom_out      17     1121     1126        7       109
static        18     1126     1126       11         0
drift         18     1124     1126        9        23
zoom_in       18     1123     1126        5        37
zoom_out      18     1123     1126        8        64
static        19     1126     1126       11         0
drift         19     1125     1126        9        11
zoom_in       19     1123     1126        6        22
zoom_out      19     1124     1126        9        46
```

At the first release's limit of 14 no sequence holds 1,126. At 19, the
limit that the deeper band allows (specification, "Admission limit"), the
static scene holds 1,126 on every frame, but the panning and zoom sequences
drop to 1,123 to 1,125 on two to five of the eleven frames. The same run
with no limit (`--limits 99 --cases drift zoom_in zoom_out`) holds 1,126 on
every frame, so the shortfall comes from the limit and not from a lack of
eligible candidates.

The cause is in the seed selection. The first F eligible candidates by
strength are selected and then visited in cell order, and a selected
candidate whose key has filled in the meantime is dropped without being
replaced. We tried a second round on a copy of the model, which ranks the
candidates still eligible and fills the slots that are left. With it, all
four sequences held 1,126 on all eleven frames at 19, with the same
`OVERLOAD` counts (0, 11, 23 and 47), and a third round changed nothing. The
specification now has the second round (section "Selection").
