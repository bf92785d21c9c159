# nextpnr-ecp5 floorplan: regions before placement, I/O registers moved before routing
import re

# Camera units. Each camera keeps to its half of the device, and its pyramid
# and band levels 1 to 3 to a box around one EBR row on the left, near the
# camera pins. The halves overlap by 16 rows, so neither is filled past 60 %.
CAMERA_REGIONS = [
    # name, x0, y0, x1, y1, cell name prefixes
    ("camera0", 2, 2, 124, 55, ("subsys.camera0.", "cam0_rx.", "cam0_io.")),
    ("camera0_pyramid", 2, 8, 90, 36, ("subsys.camera0.pyramid.", "subsys.camera0.bands.l1[",
                                       "subsys.camera0.bands.l2[", "subsys.camera0.bands.l3[")),
    ("camera1", 2, 40, 124, 93, ("subsys.camera1.", "cam1_rx.", "cam1_io.")),
    ("camera1_pyramid", 2, 56, 90, 84, ("subsys.camera1.pyramid.", "subsys.camera1.bands.l1[",
                                        "subsys.camera1.bands.l2[", "subsys.camera1.bands.l3[")),
]

# Highest share of a region's sites that its cells may take
FILL_LIMIT = {"TRELLIS_COMB": 0.80, "TRELLIS_FF": 0.80, "TRELLIS_RAMW": 0.80}
FILL_LIMIT_OTHER = 1.0
PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

# Fabric registers of pads with a tight output budget, moved after placement
# to the nearest free slice within SEARCH tiles of their pads: the SDRAM write
# data and enables, and FIFOADR1, whose I/O tile has no register
MOVED_PADS = [
    (re.compile(r"^sdram_dq\[\d+\]$"), ("I", "T")),
    (re.compile(r"^usb_fifoadr1$"), ("I",)),
]
SEARCH = 12
RELOCATE = 40


class FloorplanError(Exception):
    pass


def bel_location(text):
    match = re.match(r"^X(\d+)/Y(\d+)/", text)
    if not match:
        raise FloorplanError(f"unreadable BEL {text}")
    return int(match.group(1)), int(match.group(2))


def port_net(cell, port):
    try:
        return cell.ports[port].net
    except (KeyError, IndexError):
        return None


def inside(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# The nextpnr iterators cannot be used in comprehensions, so the cells are listed once
cells = []
for cell_name, cell in ctx.cells:
    cells.append((cell_name, cell))
placed = any(cell.bel is not None for _, cell in cells if str(cell.type) == "TRELLIS_COMB")

sites = {}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    kind = str(ctx.getBelType(bel))
    sites.setdefault(kind, {})
    sites[kind][(location.x, location.y)] = sites[kind].get((location.x, location.y), 0) + 1


def clusters():
    """Cells that nextpnr places as one cluster: a flip-flop with the LUT that
    feeds its DI, a carry chain, and a LUT RAM with its write port."""
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    def join(first, second):
        parent.setdefault(first, first)
        parent.setdefault(second, second)
        parent[root(first)] = root(second)

    links = {"TRELLIS_FF": ("DI",), "TRELLIS_COMB": ("FCI", "WAD0", "WAD1", "WAD2", "WAD3", "WD")}
    for cell_name, cell in cells:
        kind = str(cell.type)
        for port in links.get(kind, ()):
            net = port_net(cell, port)
            if net is not None and net.driver.cell is not None:
                join(cell_name, net.driver.cell.name)
        if "$RAMW_BLOCK" in cell_name:
            join(cell_name, cell_name.split("$RAMW_BLOCK")[0] + "$RAMW_SLICE")
    groups = {}
    for name in list(parent):
        groups.setdefault(root(name), []).append(name)
    return list(groups.values())


def place_regions():
    regions = {}
    members = {}
    for name, x0, y0, x1, y1, _ in CAMERA_REGIONS:
        regions[name] = (x0, y0, x1, y1)
        members[name] = []
        ctx.createRectangularRegion(name, x0, y0, x1, y1)

    # Longest prefix first
    prefixes = sorted(((prefix, region[0]) for region in CAMERA_REGIONS for prefix in region[5]),
                      key=lambda item: -len(item[0]))
    assigned = {}
    for cell_name, cell in cells:
        if str(cell.type) not in PLACED_TYPES:
            continue
        for prefix, region in prefixes:
            if cell_name.startswith(prefix):
                assigned[cell_name] = region
                break

    # Synthesis merges logic that both cameras share and names it after one of
    # them, so a LUT and the flip-flop that it feeds can be given disjoint
    # regions. No bel then suits the pair, and the static placer's legaliser
    # never returns. Each cluster therefore takes the innermost region of its
    # cells, and a cluster whose regions do not nest is left free.
    released = 0
    for group in clusters():
        names = {assigned[cell_name] for cell_name in group if cell_name in assigned}
        if not names:
            continue
        inner = [name for name in names if all(inside(regions[other], regions[name]) for other in names)]
        for cell_name in group:
            if inner:
                assigned[cell_name] = inner[0]
            elif assigned.pop(cell_name, None) is not None:
                released += 1
    types = {cell_name: str(cell.type) for cell_name, cell in cells}
    for cell_name, region in assigned.items():
        members[region].append((cell_name, types[cell_name]))

    # The static placer's legaliser searches for ever when a region cannot
    # take a cell, so a region short of sites stops the run here instead
    print(f"{'Region':<16} {'Tiles':>15}  Cells and sites")
    for name, box in regions.items():
        if not members[name]:
            raise FloorplanError(f"region {name} has no cells")
        demand = {}
        for other, other_box in regions.items():
            if inside(box, other_box):
                for _, kind in members[other]:
                    demand[kind] = demand.get(kind, 0) + 1
        usage = []
        for kind, count in sorted(demand.items()):
            room = sum(number for (x, y), number in sites.get(kind, {}).items()
                       if box[0] <= x <= box[2] and box[1] <= y <= box[3])
            usage.append(f"{kind} {count}/{room}")
            if count > FILL_LIMIT.get(kind, FILL_LIMIT_OTHER) * room:
                raise FloorplanError(f"region {name} cannot hold its {count} {kind} cells in {room} sites")
        print(f"{name:<16} {f'X{box[0]}-{box[2]} Y{box[1]}-{box[3]}':>15}  {', '.join(usage)}")

    for cell_name, region in assigned.items():
        ctx.constrainCellToRegion(cell_name, region)
    print(f"floorplan: {len(assigned)} cells in {len(regions)} regions, {released} left free "
          f"for clusters across regions")


def write_registers():
    """Register driving each moved pad's output and enable, with the pads it drives."""
    pads_of = {}
    found = [0] * len(MOVED_PADS)
    for cell_name, cell in cells:
        if str(cell.type) != "TRELLIS_IO":
            continue
        pad_net = port_net(cell, "B")
        if pad_net is None:
            continue
        kinds = [n for n, (pattern, _) in enumerate(MOVED_PADS) if pattern.match(pad_net.name)]
        if not kinds:
            continue
        found[kinds[0]] += 1
        pad = bel_location(str(cell.bel) if cell.bel is not None else str(cell.attrs["BEL"]))
        for port in MOVED_PADS[kinds[0]][1]:
            net = port_net(cell, port)
            driver = net.driver.cell if net is not None else None
            if driver is None or str(driver.type) != "TRELLIS_FF":
                raise FloorplanError(f"{pad_net.name} {port} is not driven by a fabric register")
            pads_of.setdefault(driver.name, set()).add(pad)
    for (pattern, _), count in zip(MOVED_PADS, found):
        if count == 0:
            raise FloorplanError(f"no pad matches {pattern.pattern}")
    return pads_of


def bound_cell(bel):
    cell = ctx.getBoundBelCell(bel)
    return cell if cell is not None and hasattr(cell, "name") else None


def lc_bels(x, y, slot):
    half = f"X{x}/Y{y}/SLICE{'ABCD'[slot // 2]}"
    return f"{half}.FF{slot % 2}", f"{half}.K{slot % 2}"


def feeding_lut(flop):
    data = port_net(flop, "DI")
    lut = data.driver.cell if data is not None else None
    return lut if lut is not None and str(lut.type) == "TRELLIS_COMB" else None


def plain_lut(lut):
    return "MODE" not in lut.params or str(lut.params["MODE"]) in ("", "LOGIC")


def relocate(moves):
    """Move every (cell, bel) at once, or undo all and return False unless each
    new bel is free and its tile stays valid."""
    old = [(cell, str(cell.bel)) for cell, _ in moves]
    for _, bel in old:
        ctx.unbindBel(bel)
    targets = [bel for _, bel in moves]
    done = False
    if len(set(targets)) == len(targets) and all(ctx.checkBelAvail(bel) for bel in targets):
        for cell, bel in moves:
            ctx.bindBel(bel, cell, STRENGTH_USER)
        done = all(ctx.isBelLocationValid(bel, False) for bel in targets)
        if not done:
            for bel in targets:
                ctx.unbindBel(bel)
    if not done:
        for cell, bel in old:
            ctx.bindBel(bel, cell, STRENGTH_WEAK)
    return done


def free_slot(unit, origin, avoid):
    """Nearest logic cell for a flip-flop and the LUT on its DI, or a lone
    flip-flop or LUT, outside the avoided tile."""
    flop, lut = unit

    def distance(tile):
        return abs(tile[0] - origin[0]) + abs(tile[1] - origin[1])

    for x, y in sorted((tile for tile in sites["TRELLIS_FF"] if tile != avoid and distance(tile) <= RELOCATE),
                       key=lambda t: (distance(t), t)):
        for slot in range(8):
            ff_bel, lut_bel = lc_bels(x, y, slot)
            moves = ([(flop, ff_bel)] if flop is not None else []) + ([(lut, lut_bel)] if lut is not None else [])
            if relocate(moves):
                return moves
    return None


# A region of a few tiles beside each pad made the static placer's final
# legalisation run on without end on the whole design, so these registers are
# moved once the placement is done. A register fed from a LUT through DI moves
# with that LUT, which must share its slice. Every flip-flop of a logic tile
# shares one clock and one set/reset net, so in a full device no tile near the
# pads may be free for a register of the SDRAM clock. The register then takes
# the nearest tile whose other flip-flops can be moved out, and they go to the
# nearest room that their own nets allow.
def move_write_registers():
    logic_tiles = sorted(sites["TRELLIS_FF"])
    pads_of = write_registers()
    moved_cells = set(pads_of)
    for register in pads_of:
        lut = feeding_lut(ctx.cells[register])
        if lut is not None:
            moved_cells.add(lut.name)
    moves = 0
    evicted = 0
    for register, pads in sorted(pads_of.items(), key=lambda item: (len(item[1]) > 1, item[0])):
        flop = ctx.cells[register]
        lut = feeding_lut(flop)
        if lut is not None and not plain_lut(lut):
            raise FloorplanError(f"{register} is fed by {lut.name}, a LUT in {lut.params['MODE']} mode")
        rows = sorted(y for _, y in pads)
        anchor = (min(x for x, _ in pads), rows[len(rows) // 2])

        def distance(tile):
            return abs(tile[0] - anchor[0]) + abs(tile[1] - anchor[1])

        near = sorted((tile for tile in logic_tiles if distance(tile) <= SEARCH), key=lambda t: (distance(t), t))
        old_bel = str(flop.bel)
        found = None
        for x, y in near:
            for slot in range(8):
                ff_bel, lut_bel = lc_bels(x, y, slot)
                own = [(flop, ff_bel)] + ([(lut, lut_bel)] if lut is not None else [])
                if [str(cell.bel) for cell, _ in own] == [bel for _, bel in own] or relocate(own):
                    found = own
                    break
            if found:
                break

        # No room: clear a tile of the flip-flops that do not share our nets
        if found is None:
            options = []
            for x, y in near:
                for slot in range(8):
                    ff_bel, lut_bel = lc_bels(x, y, slot)
                    units = []
                    movable = True
                    for other in range(8):
                        other_ff, other_lut = lc_bels(x, y, other)
                        occupant = bound_cell(other_ff)
                        partner = bound_cell(other_lut)
                        if occupant is not None and occupant.name in moved_cells:
                            movable = movable and other != slot
                            continue
                        feeder = feeding_lut(occupant) if occupant is not None else None
                        if feeder is not None and (partner is None or feeder.name != partner.name):
                            movable = False
                        take_lut = feeder is not None or (other == slot and lut is not None and partner is not None)
                        if take_lut and partner is not None and (partner.name in moved_cells or not plain_lut(partner)):
                            movable = False
                        if occupant is not None or take_lut:
                            units.append((occupant, partner if take_lut else None))
                    if movable:
                        options.append((len(units), distance((x, y)), (x, y), slot, units))
            for _, _, (x, y), slot, units in sorted(options, key=lambda o: o[:4]):
                ff_bel, lut_bel = lc_bels(x, y, slot)
                shifted = []
                for unit in units:
                    origin = [(cell, str(cell.bel)) for cell in unit if cell is not None]
                    if free_slot(unit, bel_location(origin[0][1]), (x, y)) is None:
                        break
                    shifted.append(origin)
                else:
                    own = [(flop, ff_bel)] + ([(lut, lut_bel)] if lut is not None else [])
                    if relocate(own):
                        found = own
                        evicted += sum(len(origin) for origin in shifted)
                        for origin in shifted:
                            print(f"{'  moved aside ' + origin[0][0].name:<44} {origin[0][1]:>22} -> "
                                  f"{origin[0][0].bel}")
                        break
                for origin in shifted:
                    if not relocate(origin):
                        raise FloorplanError(f"{origin[0][0].name} cannot go back to {origin[0][1]}")
            if found is None:
                raise FloorplanError(f"no slice for {register} within {SEARCH} tiles of its pads")
        if found[0][1] != old_bel:
            moves += 1
        print(f"{register:<44} {old_bel:>22} -> {found[0][1]}")
    print(f"floorplan: {moves} I/O registers moved beside their pads, {evicted} other cells moved aside")


if placed:
    move_write_registers()
else:
    write_registers()
    place_regions()
