#!/usr/bin/env python3
"""Output slew in a routed configuration against the slew that each pin's budget assumes."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402

# Tiles that hold a PIO's slew bit (Trellis database), by device edge. Left
# and right PIOs keep it in the PIC tile one row below their own, top and
# bottom PIOs A and B in the tiles of their own column and the next.
SLEW_TILES = {
    "left": ("PICL1", "PICL1_DQS0", "PICL1_DQS3"),
    "right": ("PICR1", "PICR1_DQS0", "PICR1_DQS3"),
    "top": ("PIOT0", "PIOT1"),
    "bottom": ("PICB0", "PICB1", "EFB0_PICB0", "EFB1_PICB1", "EFB2_PICB0", "EFB3_PICB1", "SPICB0"),
}
TILE = re.compile(r"^\.tile (?:\w+_)?R(\d+)C(\d+):(\S+)$")
ENUM = re.compile(r"^enum: (PIO[A-D])\.(\w+) (\S+)$")


class SlewError(Exception):
    pass


def load_config(path):
    """Enum settings of every PIO in the configuration, by tile position."""
    tiles = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith(".tile"):
                match = TILE.match(line)
                current = None
                if match:
                    current = {}
                    key = (int(match.group(1)), int(match.group(2)))
                    tiles.setdefault(key, []).append((match.group(3), current))
                continue
            match = ENUM.match(line)
            if match and current is not None:
                current[(match.group(1), match.group(2))] = match.group(3)
    if not tiles:
        raise SlewError(f"{path}: no tiles")
    return tiles


def slew_site(site, max_row, max_col):
    """Edge, tile position and PIO letter that hold the slew bit of a pad."""
    col, row, pio = site["col"], site["row"], "PIO" + site["pio"]
    if col == 0:
        return "left", (row + 1, col), pio
    if col == max_col:
        return "right", (row + 1, col), pio
    if row == 0:
        return "top", (row, col + (pio == "PIOB")), pio
    if row == max_row:
        return "bottom", (row, col + (pio == "PIOB")), pio
    raise SlewError(f"PIO at column {col}, row {row} is on no edge")


def check(rows, sites, tiles):
    max_row = max(site["row"] for site in sites.values())
    max_col = max(site["col"] for site in sites.values())
    errors = []
    counts = {}
    for row in rows:
        if row["direction"] not in ("out", "inout"):
            continue
        edge, position, pio = slew_site(sites[row["pin"]], max_row, max_col)
        held = [settings for kind, settings in tiles.get(position, [])
                if kind in SLEW_TILES[edge] and (pio, "BASE_TYPE") in settings]
        where = f"{row['port']} ({row['pin']}, R{position[0]}C{position[1]} {pio})"
        if len(held) != 1:
            errors.append(f"{where}: {len(held)} {edge} PIC tiles set this PIO up, expected 1")
            continue
        slew = held[0].get((pio, "SLEWRATE"), pins.DEFAULT_SLEW)
        wanted = pins.BUDGET_SLEW.get(row["group"])
        counts[(row["group"], slew)] = counts.get((row["group"], slew), 0) + 1
        if slew != wanted:
            errors.append(f"{where}: slew {slew} in the configuration, but the {row['group']} "
                          f"budget assumes {wanted}")
    return errors, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="nextpnr text configuration (--textcfg)")
    parser.add_argument("--list", default=os.path.join(pins.ROOT, "flow", "pins.csv"))
    parser.add_argument("--iodb", default=pins.IODB)
    args = parser.parse_args()

    try:
        database = pins.load_iodb_sites(args.iodb)
        rows = [row for row in pins.load_list(args.list) if row["pin"]]
        missing = [row["port"] for row in rows if row["pin"] not in database]
        if missing:
            raise SlewError(f"pins not in the package: {', '.join(missing)}")
        errors, counts = check(rows, database, load_config(args.config))
    except (OSError, SlewError, pins.PinError, KeyError, ValueError) as error:
        print(f"slew: FAIL, {error}")
        return 1

    for (group, slew), count in sorted(counts.items()):
        print(f"{group:<8} {slew:<5} {count} outputs")
    for error in errors:
        print(f"FAIL {error}")
    if errors or not counts:
        print(f"slew: FAIL, {len(errors)} errors" if errors else "slew: FAIL, no outputs checked")
        return 1
    print(f"slew: PASS, {sum(counts.values())} outputs as their budgets assume")
    return 0


if __name__ == "__main__":
    sys.exit(main())
