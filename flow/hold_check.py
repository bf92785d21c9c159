#!/usr/bin/env python3
"""Worst hold slack of every LPF clock, from the SDF of the routed design."""

import argparse
import json
import math
import os
import re
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lpf_clocks import CheckError, read_lpf  # noqa: E402
from sdf import records  # noqa: E402

# Unrelated clock pairs that the clock and reset plan lists as crossings. Paths
# between them are reported on their own and are never hold misses.
ASYNC_CROSSINGS = {
    frozenset(("cam0_pclk", "clk_core")): "camera 0 bridge FIFO, PCLK alive",
    frozenset(("cam1_pclk", "clk_core")): "camera 1 bridge FIFO, PCLK alive",
    frozenset(("clk_usb", "clk_core")): "USB FIFOs, USB clock heartbeat",
    frozenset(("usb_ifclk", "clk_usb")): "IFCLK watch toggle",
    frozenset(("clk_capture", "clk_sdram")): "SDRAM read ring and its start",
}

PLL_TYPES = {"EHXPLLL"}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")


def ns(value):
    return f"{value / 1000.0:.3f}"


class Design:
    """Timing graph of the routed design, one node per cell pin."""

    def __init__(self):
        self.index = {}
        self.names = []
        self.fanout = []
        self.cell_type = {}
        self.clock_to_out = []
        self.checks = {}

    def node(self, name):
        number = self.index.get(name)
        if number is None:
            number = len(self.names)
            self.index[name] = number
            self.names.append(name)
            self.fanout.append([])
        return number


def read_sdf(path, max_routes):
    design = Design()
    for record in records(path):
        if record[0] == "route":
            _, source, sink, low, high = record
            if max_routes:
                low = high
            design.fanout[design.node(source)].append((design.node(sink), low, high))
            continue

        cell = record[1]
        design.cell_type[cell.instance] = cell.kind
        clock_pins = cell.clock_pins()
        for source, sink, low, high in cell.paths:
            arc_from = design.node(f"{cell.instance}/{source}")
            arc_to = design.node(f"{cell.instance}/{sink}")
            if source in clock_pins:
                design.clock_to_out.append((arc_from, arc_to, low))
            else:
                design.fanout[arc_from].append((arc_to, low, high))
        for data, clock, edge, hold in cell.checks:
            key = (design.node(f"{cell.instance}/{data}"), design.node(f"{cell.instance}/{clock}"), edge)
            design.checks[key] = max(design.checks.get(key, -math.inf), hold)

    if not design.checks:
        raise CheckError(f"{path}: no SETUPHOLD checks")
    return design


def parameter(value):
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    if isinstance(value, str) and re.fullmatch(r"-?\d+", value.strip()):
        return int(value)
    return value


def read_netlist(path, clock_names):
    """Driver pin of every LPF clock net, the PLL settings and the cell names."""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one module, found {len(modules)}")
    top = next(iter(modules.values()))

    wanted = {}
    for name in clock_names:
        if name not in top["netnames"]:
            raise CheckError(f"{path}: clock net {name} is not in the routed netlist")
        wanted.setdefault(top["netnames"][name]["bits"][0], []).append(name)

    outputs = {}
    pads = {}
    plls = {}
    for cell_name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                for clock in wanted.get(bit, []):
                    if directions.get(port) == "output":
                        outputs.setdefault(clock, []).append(f"{cell_name}/{port}")
                    elif cell["type"] == "TRELLIS_IO" and port == "B":
                        pads.setdefault(clock, []).append(f"{cell_name}/O")
        if cell["type"] in PLL_TYPES:
            plls[cell_name] = {key: parameter(value) for key, value in cell["parameters"].items()}

    # A port clock is driven from outside, through its pad's input buffer
    sources = {}
    for clock in clock_names:
        found = outputs.get(clock) or pads.get(clock) or []
        if len(found) != 1:
            raise CheckError(f"{path}: clock net {clock} has {len(found)} drivers {found}")
        sources[clock] = found[0]
    return sources, plls, set(top["cells"])


class Clock:
    def __init__(self, name, mhz, source):
        self.name = name
        self.period = Fraction(10**6) / mhz
        self.source = source
        self.pll = None
        self.phase = Fraction(0)
        self.ends = 0
        self.timed = 0
        self.worst = None
        self.leaves = {}


def pll_phases(clocks, plls, design):
    for clock in clocks.values():
        cell, port = clock.source.rsplit("/", 1)
        if design.cell_type.get(cell) not in PLL_TYPES:
            continue
        if port not in PLL_OUTPUTS or cell not in plls:
            raise CheckError(f"clock {clock.name} comes from {clock.source}, not a PLL output")
        settings = plls[cell]
        try:
            divider = int(settings[f"{port}_DIV"])
            steps = Fraction(int(settings.get(f"{port}_CPHASE", 0))) \
                + Fraction(int(settings.get(f"{port}_FPHASE", 0)), 8)
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"PLL {cell}: unreadable divider or phase of {port}")
        clock.pll = cell
        clock.vco = clock.period / divider
        clock.steps = steps

    groups = {}
    for clock in clocks.values():
        if clock.pll is not None:
            groups.setdefault(clock.pll, []).append(clock)
    for cell, members in groups.items():
        vco = members[0].vco
        for clock in members:
            if abs(clock.vco - vco) > vco / 200:
                raise CheckError(f"PLL {cell}: the LPF frequencies of {members[0].name} and "
                                 f"{clock.name} give different VCO periods")
        # Only phases within one PLL matter, so the earliest output is zero
        base = min(clock.steps for clock in members)
        for clock in members:
            clock.phase = (clock.steps - base) * vco


def hold_window(launch, launch_edge, capture, capture_edge):
    """Least time from a launch edge back to the last capture edge at or before it."""
    launch_offset = launch.phase + (launch.period / 2 if launch_edge == "negedge" else 0)
    capture_offset = capture.phase + (capture.period / 2 if capture_edge == "negedge" else 0)
    common = Fraction(math.lcm(launch.period.numerator, capture.period.numerator),
                      math.gcd(launch.period.denominator, capture.period.denominator))
    edges = common / launch.period
    if edges.denominator != 1 or edges > 10000:
        raise CheckError(f"clocks {launch.name} and {capture.name} have no short common period")
    return min((launch_offset + k * launch.period - capture_offset) % capture.period
               for k in range(int(edges)))


class Timing:
    def __init__(self, design, clocks):
        self.design = design
        self.clocks = clocks
        self.clock_pins = {pin for _, pin, _ in design.checks} | {pin for pin, _, _ in design.clock_to_out}
        self.owner = {}
        self.early = {}
        self.late = {}
        self.parent = {}
        self.arrival = {}
        self.pairs = {}
        self.crossings = {}
        self.problems = []
        self.credits = {}

    def trace_clocks(self):
        design = self.design
        for clock in self.clocks.values():
            if clock.source not in design.index:
                raise CheckError(f"clock {clock.name}: source pin {clock.source} is not in the SDF")
            root = design.index[clock.source]

            # Network, up to the register clock pins
            members = {root}
            reach = [root]
            while reach:
                node = reach.pop()
                if node in self.clock_pins:
                    continue
                for sink, _, _ in design.fanout[node]:
                    if sink not in members:
                        members.add(sink)
                        reach.append(sink)
            fanin = dict.fromkeys(members, 0)
            for node in members:
                if node not in self.clock_pins:
                    for sink, _, _ in design.fanout[node]:
                        fanin[sink] += 1
            for node in members:
                if node in self.owner:
                    raise CheckError(f"clock networks of {self.owner[node].name} and {clock.name} "
                                     f"meet at {design.names[node]}")
                self.owner[node] = clock

            # Arrival in topological order
            self.early[root] = 0.0
            self.late[root] = 0.0
            self.parent[root] = None
            ready = [root]
            done = 0
            while ready:
                node = ready.pop()
                done += 1
                if node in self.clock_pins:
                    continue
                for sink, low, high in design.fanout[node]:
                    if sink in self.early:
                        # Where paths reconverge the shared path starts again
                        self.parent[sink] = None
                        self.early[sink] = min(self.early[sink], self.early[node] + low)
                        self.late[sink] = max(self.late[sink], self.late[node] + high)
                    else:
                        self.parent[sink] = node
                        self.early[sink] = self.early[node] + low
                        self.late[sink] = self.late[node] + high
                    fanin[sink] -= 1
                    if fanin[sink] == 0:
                        ready.append(sink)
            if done != len(members):
                raise CheckError(f"clock {clock.name}: loop in the clock network")

        # Leaves
        data_pins = {data for data, _, _ in design.checks}
        for node, clock in self.owner.items():
            if node in data_pins:
                self.problems.append(f"clock {clock.name} reaches the data input {design.names[node]}")
            if design.fanout[node] and node not in self.clock_pins:
                continue
            cell = design.names[node].rsplit("/", 1)[0]
            if node in self.clock_pins:
                kind = "register clock pins"
            elif design.cell_type.get(cell) in PLL_TYPES:
                kind = "PLL inputs"
            else:
                kind = "other pins"
            clock.leaves[kind] = clock.leaves.get(kind, 0) + 1

    def common_credit(self, first, second):
        """Spread of the clock path shared by two anchors, which hold need not count twice."""
        key = (first, second)
        if key not in self.credits:
            ancestors = set()
            node = first
            while node is not None:
                ancestors.add(node)
                node = self.parent[node]
            node = second
            while node is not None and node not in ancestors:
                node = self.parent[node]
            self.credits[key] = 0.0 if node is None else self.late[node] - self.early[node]
        return self.credits[key]

    def propagate(self):
        design = self.design

        # Launch edge of a register, from the checks on the same clock pin
        edges = {}
        for _, clock_pin, edge in design.checks:
            edges.setdefault(clock_pin, set()).add(edge)

        # Starts
        unclocked = []
        for clock_pin, output, delay in design.clock_to_out:
            if clock_pin not in self.owner:
                unclocked.append(design.names[clock_pin])
                continue
            pin_edges = edges.get(clock_pin, {"posedge"})
            if len(pin_edges) != 1:
                self.problems.append(f"register clock {design.names[clock_pin]} is checked on both edges")
                continue
            key = (self.parent[clock_pin], next(iter(pin_edges)))
            value = self.early[clock_pin] + delay
            slot = self.arrival.setdefault(output, {})
            if key not in slot or value < slot[key][0]:
                slot[key] = (value, clock_pin, delay, clock_pin)
        if unclocked:
            self.problems.append(f"{len(unclocked)} register outputs are clocked by no LPF clock, "
                                 f"e.g. {unclocked[0]}")

        # Least arrival, per launch anchor and edge, in topological order
        fanin = {}
        reach = list(self.arrival)
        seen = set(reach)
        while reach:
            node = reach.pop()
            for sink, _, _ in design.fanout[node]:
                fanin[sink] = fanin.get(sink, 0) + 1
                if sink not in seen:
                    seen.add(sink)
                    reach.append(sink)
        ready = [node for node in seen if fanin.get(node, 0) == 0]
        done = 0
        while ready:
            node = ready.pop()
            done += 1
            here = self.arrival.get(node)
            for sink, low, _ in design.fanout[node]:
                if here:
                    slot = self.arrival.setdefault(sink, {})
                    for key, entry in here.items():
                        value = entry[0] + low
                        if key not in slot or value < slot[key][0]:
                            slot[key] = (value, node, low, entry[3])
                fanin[sink] -= 1
                if fanin[sink] == 0:
                    ready.append(sink)
        if done != len(seen):
            stuck = [design.names[n] for n in seen if fanin.get(n, 0) > 0][:3]
            raise CheckError(f"combinational loop in the data paths, through {stuck}")

    def check_ends(self):
        design = self.design
        windows = {}
        unclocked = []
        for (data, clock_pin, edge), hold in design.checks.items():
            capture = self.owner.get(clock_pin)
            if capture is None:
                unclocked.append(design.names[clock_pin])
                continue
            capture.ends += 1
            required = self.late[clock_pin] + hold
            timed = False
            for (anchor, launch_edge), (value, _, _, launch_pin) in self.arrival.get(data, {}).items():
                launch = self.owner[launch_pin]
                if launch is not capture and (launch.pll is None or launch.pll != capture.pll):
                    entry = self.crossings.setdefault((launch.name, capture.name), [0, math.inf])
                    entry[0] += 1
                    entry[1] = min(entry[1], value - required)
                    continue
                window_key = (launch.name, launch_edge, capture.name, edge)
                if window_key not in windows:
                    windows[window_key] = float(hold_window(launch, launch_edge, capture, edge))
                credit = 0.0
                if launch is capture:
                    credit = self.common_credit(anchor, self.parent[clock_pin])
                slack = windows[window_key] + value - required + credit
                timed = True
                entry = self.pairs.setdefault((launch.name, capture.name), [0, math.inf])
                entry[0] += 1
                entry[1] = min(entry[1], slack)
                if capture.worst is None or slack < capture.worst["slack"]:
                    capture.worst = {"slack": slack, "data": data, "clock_pin": clock_pin,
                                     "edge": edge, "hold": hold, "key": (anchor, launch_edge),
                                     "window": windows[window_key], "credit": credit,
                                     "launch": launch}
            if timed:
                capture.timed += 1
        if unclocked:
            self.problems.append(f"{len(unclocked)} checks are clocked by no LPF clock, "
                                 f"e.g. {unclocked[0]}")

    def clock_path(self, pin):
        nodes = []
        node = pin
        while node is not None:
            nodes.append(self.design.names[node])
            node = self.parent.get(node)
        return " -> ".join(reversed(nodes))

    def path_report(self, worst):
        design = self.design
        steps = []
        node = worst["data"]
        while True:
            value, previous, delay, launch_pin = self.arrival[node][worst["key"]]
            steps.append((delay, value, f"{design.names[previous]} -> {design.names[node]}"))
            if previous == launch_pin:
                break
            node = previous
        clock_pin = worst["clock_pin"]
        lines = [f"    launch  {worst['launch'].name} {worst['key'][1]}, clock min "
                 f"{ns(self.early[launch_pin])} at {self.clock_path(launch_pin)}"]
        for delay, value, text in reversed(steps):
            lines.append(f"    {ns(delay):>7} {ns(value):>7}  {text}")
        lines.append(f"    capture {self.owner[clock_pin].name} {worst['edge']}, clock max "
                     f"{ns(self.late[clock_pin])} at {self.clock_path(clock_pin)}")
        lines.append(f"    hold {ns(worst['hold'])}, edge offset {ns(worst['window'])}, "
                     f"common path credit {ns(worst['credit'])}")
        return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="nextpnr --sdf of the routed design")
    parser.add_argument("netlist", help="nextpnr --write JSON of the same run")
    parser.add_argument("lpf", help="constraint file")
    parser.add_argument("--crossing", action="append", default=[], metavar="CLOCK,CLOCK",
                        help="asynchronous clock pair, in place of the clock plan's list")
    parser.add_argument("--max-routes", action="store_true",
                        help="take every routing delay at its max, as nextpnr's own hold check does")
    args = parser.parse_args()

    crossings = ASYNC_CROSSINGS
    if args.crossing:
        crossings = {frozenset(pair.split(",")): "given on the command line" for pair in args.crossing}

    try:
        targets = read_lpf(args.lpf, Fraction)
        sources, plls, cell_names = read_netlist(args.netlist, list(targets))
        design = read_sdf(args.sdf, args.max_routes)
        if set(design.cell_type) - {""} != cell_names:
            raise CheckError(f"{args.sdf} and {args.netlist} have different cells, not one run")
        clocks = {name: Clock(name, mhz, sources[name]) for name, mhz in targets.items()}
        pll_phases(clocks, plls, design)
        timing = Timing(design, clocks)
        timing.trace_clocks()
        timing.propagate()
        timing.check_ends()
    except (OSError, json.JSONDecodeError, KeyError, CheckError) as error:
        print(f"hold: FAIL, {error}")
        return 1

    failures = list(timing.problems)
    print(f"{'Clock':<14} {'MHz':>7} {'Phase ns':>8} {'Ends':>7} {'Timed':>7} {'Worst ns':>9}  Result")
    for clock in clocks.values():
        mhz = float(Fraction(10**6) / clock.period)
        head = f"{clock.name:<14} {mhz:>7.2f} {ns(float(clock.phase)):>8} {clock.ends:>7} {clock.timed:>7}"
        if clock.ends == 0:
            leaves = ", ".join(f"{count} {kind}" for kind, count in sorted(clock.leaves.items()))
            if set(clock.leaves) == {"PLL inputs"}:
                print(f"{head} {'-':>9}  PASS, no ends, feeds only {leaves}")
            else:
                print(f"{head} {'-':>9}  FAIL, no ends found ({leaves or 'no fanout'})")
                failures.append(f"clock {clock.name} has no ends")
        elif clock.worst is None:
            print(f"{head} {'-':>9}  PASS, no end has a launch of this or a related clock")
        else:
            slack = clock.worst["slack"]
            print(f"{head} {ns(slack):>9}  {'PASS' if slack >= 0 else 'FAIL'}")
            if slack < 0:
                failures.append(f"clock {clock.name} misses hold by {ns(-slack)} ns")

    print()
    print(f"{'Launch -> capture':<34} {'Ends':>7} {'Worst ns':>9}")
    for (launch, capture), (count, slack) in sorted(timing.pairs.items()):
        print(f"{launch + ' -> ' + capture:<34} {count:>7} {ns(slack):>9}")

    for clock in clocks.values():
        if clock.worst is not None:
            print()
            print(f"Worst hold path into {clock.name}, slack {ns(clock.worst['slack'])} ns")
            for line in timing.path_report(clock.worst):
                print(line)

    print()
    print(f"{'Asynchronous crossing':<34} {'Ends':>7} {'Least ns':>9}  Clock plan")
    for (launch, capture), (count, margin) in sorted(timing.crossings.items()):
        row = crossings.get(frozenset((launch, capture)))
        if row is None:
            row = "FAIL, not a listed crossing"
            failures.append(f"paths from {launch} to {capture} are neither related nor a listed crossing")
        print(f"{launch + ' -> ' + capture:<34} {count:>7} {ns(margin):>9}  {row}")
    if not timing.crossings:
        print("none")

    if failures:
        print()
        for failure in failures:
            print(f"FAIL {failure}")
        print("hold: FAIL")
        return 1
    print("hold: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
