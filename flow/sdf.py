"""Reader of the SDF that nextpnr writes for a routed design, shared by the hold and I/O route checks."""

import re

from lpf_clocks import CheckError

# Clock pins of sequential cells, besides those that a SETUPHOLD check names
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "DP16KD": {"CLKA", "CLKB"},
    "PDPW16KD": {"CLKW", "CLKR"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK"},
    "SIOLOGIC": {"CLK"},
}

NUMBER = r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?"
TRIPLE = rf"\(({NUMBER}):({NUMBER}):({NUMBER})\)"
NAME = r"((?:\\.|[^\s()\\])+)"
SDF_INTERCONNECT = re.compile(rf"^\(INTERCONNECT {NAME} {NAME} {TRIPLE} {TRIPLE}\)$")
SDF_IOPATH = re.compile(rf"^\(IOPATH {NAME} {NAME} {TRIPLE} {TRIPLE}\)$")
SDF_SETUPHOLD = re.compile(rf"^\(SETUPHOLD \((posedge|negedge) {NAME}\) \((posedge|negedge) {NAME}\) "
                           rf"{TRIPLE} {TRIPLE}\)$")
SDF_OTHER_CHECK = re.compile(rf"^\((PERIOD|WIDTH) \((posedge|negedge) {NAME}\) {TRIPLE}\)$")
SDF_CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]*)"\)$')
SDF_INSTANCE = re.compile(rf"^\(INSTANCE(?: {NAME})?\s*\)$")
SDF_HEADER = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DATE|VERSION) "[^"]*"\)$')
SDF_DIVIDER = re.compile(r"^\(DIVIDER /\)$")
SDF_TIMESCALE = re.compile(r"^\(TIMESCALE (1|10|100) ?(ps|ns)\)$")
SDF_GROUPS = {"(DELAYFILE": 0, "(CELL": 1, "(DELAY": 2, "(ABSOLUTE": 3, "(TIMINGCHECK": 2}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Cell:
    def __init__(self):
        self.kind = None
        self.instance = None
        self.paths = []
        self.checks = []

    def clock_pins(self):
        return {clock for _, clock, _, _ in self.checks} | CLOCK_PINS.get(self.kind, set())


def records(path):
    """Every routed connection as ("route", source pin, sink pin, min, max) and
    every cell at its end as ("cell", Cell), in file order. Delays are in ps, the
    min being the lesser of the rise and fall minima and the max the greater of
    their maxima. A cell's paths are (source, sink, min, max) and its checks
    (data, clock, edge, hold), with pins named without the instance."""
    scale = None
    depth = 0
    opened = False
    cell = None

    def delays(match, first):
        rise = [float(match.group(first + i)) * scale for i in range(3)]
        fall = [float(match.group(first + 3 + i)) * scale for i in range(3)]
        return min(rise[0], fall[0]), max(rise[2], fall[2])

    with open(path, errors="replace") as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.strip()
            if not line:
                continue
            where = f"{path}:{number}"

            # Groups
            if line in SDF_GROUPS:
                if SDF_GROUPS[line] != depth or (line == "(DELAYFILE" and opened):
                    raise CheckError(f"{where}: {line[1:]} at depth {depth}")
                if line == "(DELAYFILE":
                    opened = True
                elif line == "(CELL":
                    cell = Cell()
                depth += 1
                continue
            if line == ")":
                depth -= 1
                if depth < 0:
                    raise CheckError(f"{where}: unbalanced parenthesis")
                if depth == 1 and cell is not None:
                    if cell.instance is None:
                        raise CheckError(f"{path}: cell of type {cell.kind} without INSTANCE")
                    yield "cell", cell
                    cell = None
                continue

            # Header
            if depth == 1 and (SDF_HEADER.match(line) or SDF_DIVIDER.match(line)):
                continue
            match = SDF_TIMESCALE.match(line)
            if match and depth == 1:
                scale = int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
                continue
            if scale is None:
                raise CheckError(f"{where}: no TIMESCALE before: {line}")

            # Cell contents
            match = SDF_CELLTYPE.match(line)
            if match and depth == 2:
                cell.kind = match.group(1)
                continue
            match = SDF_INSTANCE.match(line)
            if match and depth == 2:
                cell.instance = unescape(match.group(1) or "")
                continue
            match = SDF_INTERCONNECT.match(line)
            if match and depth == 4:
                source = unescape(match.group(1))
                sink = unescape(match.group(2))
                if "/" not in source or "/" not in sink:
                    raise CheckError(f"{where}: pin without cell: {line}")
                yield ("route", source, sink) + delays(match, 3)
                continue
            match = SDF_IOPATH.match(line)
            if match and depth == 4:
                cell.paths.append((unescape(match.group(1)), unescape(match.group(2))) + delays(match, 3))
                continue
            match = SDF_SETUPHOLD.match(line)
            if match and depth == 3:
                hold = float(match.group(10)) * scale
                cell.checks.append((unescape(match.group(2)), unescape(match.group(4)), match.group(3), hold))
                continue
            if SDF_OTHER_CHECK.match(line) and depth == 3:
                continue
            raise CheckError(f"{where}: unparsed line: {line}")

    if not opened:
        raise CheckError(f"{path}: no DELAYFILE")
    if depth != 0:
        raise CheckError(f"{path}: ends inside an open group (depth {depth}), truncated")
