#!/usr/bin/env python3
"""Routed delay from the fabric registers that drive output pads to their I/O cells."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lpf_clocks import CheckError  # noqa: E402
from sdf import records  # noqa: E402

# Pads driven from fabric registers, whose clock-to-Q and route the pin
# budgets count beyond an I/O cell register: name, ports, clock, budget in ns.
# The SDF has no clock-to-output arc for an I/O cell register, so the whole
# clock-to-Q and route of the fabric register is counted, which can only
# overstate the figure.
PAD_GROUPS = [
    # Memory controller document, section "SDRAM pin timing budget"
    ("SDRAM write", r"sdram_dq\[\d+\]", "clk_sdram", 3.0),
    # USB bridge document, section "Pin timing", the assumed fabric route
    ("FIFOADR1", r"usb_fifoadr1", "clk_usb", 2.5),
]

PAD_PINS = {"I": "output", "T": "enable"}
CONSTANT_DRIVERS = {"$PACKER_GND", "$PACKER_VCC"}
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def read_netlist(path):
    """Cells, net names and drivers of the routed netlist, and every pad on a
    top-level port with that port's direction."""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one module, found {len(modules)}")
    top = next(iter(modules.values()))

    port_of = {}
    for port, entry in top["ports"].items():
        for index, bit in enumerate(entry["bits"]):
            name = f"{port}[{index}]" if len(entry["bits"]) > 1 else port
            port_of[bit] = (name, entry["direction"])
    net_names = {}
    for name, entry in top["netnames"].items():
        for bit in entry["bits"]:
            net_names.setdefault(bit, []).append(name)
    drivers = {}
    for cell_name, cell in top["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (cell_name, port)

    pads = []
    for cell_name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pad_bits = cell["connections"].get("B", [])
        if len(pad_bits) == 1 and pad_bits[0] in port_of:
            port, direction = port_of[pad_bits[0]]
            pads.append((port, direction, cell_name, cell.get("attributes", {}).get("NEXTPNR_BEL")))
    return top["cells"], net_names, drivers, pads


def clock_of(cells, net_names, drivers, register):
    """LPF clock name of a register, through the global buffer that drives it."""
    bits = cells[register]["connections"].get("CLK", [])
    if len(bits) != 1 or bits[0] not in drivers:
        return None
    buffer, _ = drivers[bits[0]]
    if cells[buffer]["type"] != "DCCA":
        return None
    source = cells[buffer]["connections"].get("CLKI", [])
    return net_names.get(source[0], [None])[0] if len(source) == 1 else None


def read_sdf(path):
    """Fan-in of every pin with its max delay, and the register clock-to-output arcs."""
    fanin = {}
    cell_types = {}
    for record in records(path):
        if record[0] == "route":
            _, source, sink, _, high = record
            fanin.setdefault(sink, []).append((source, high, False))
            continue
        cell = record[1]
        cell_types[cell.instance] = cell.kind
        clock_pins = cell.clock_pins()
        for source, sink, _, high in cell.paths:
            fanin.setdefault(f"{cell.instance}/{sink}", []).append(
                (f"{cell.instance}/{source}", high, source in clock_pins))
    return fanin, cell_types


def launches(fanin, cell_types, end):
    """Registers in the fan-in cone of a pin, each with its clock-to-output and its
    longest data path to the pin, and any other source that the cone reaches."""
    cone = {end: 0.0}
    order = [end]
    index = 0
    while index < len(order):
        node = order[index]
        index += 1
        for source, _, is_clock in fanin.get(node, []):
            if not is_clock and source not in cone:
                cone[source] = 0.0
                order.append(source)

    # Longest path to the pin; the cone has no loops, so len(cone) passes settle it
    for _ in range(len(cone)):
        changed = False
        for node in order:
            for source, delay, is_clock in fanin.get(node, []):
                if not is_clock and cone[node] + delay > cone[source]:
                    cone[source] = cone[node] + delay
                    changed = True
        if not changed:
            break
    else:
        raise CheckError(f"loop in the fan-in of {end}")

    registers = {}
    others = []
    for node in order:
        arcs = fanin.get(node, [])
        clock_arcs = [delay for _, delay, is_clock in arcs if is_clock]
        if clock_arcs:
            cell = node.rsplit("/", 1)[0]
            registers[cell] = (max(clock_arcs), cone[node])
        elif not arcs and node != end:
            cell = node.rsplit("/", 1)[0]
            if cell not in CONSTANT_DRIVERS:
                others.append(f"{node} ({cell_types.get(cell, 'unknown cell')})")
    return registers, others


def location(text):
    match = BEL.match(text or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def port_order(item):
    return item[0].split("[")[0], int(re.sub(r"\D", "", item[0]) or 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="nextpnr --sdf of the routed design")
    parser.add_argument("netlist", help="nextpnr --write JSON of the same run")
    parser.add_argument("--check", nargs=3, action="append", metavar=("PORTS", "CLOCK", "NS"),
                        help="pad ports (a regular expression), the clock of their registers and the budget, "
                             "in place of the budgets' own list")
    args = parser.parse_args()

    groups = PAD_GROUPS
    rows = []
    summaries = []
    failures = []
    try:
        if args.check:
            groups = [(ports, ports, clock, float(limit)) for ports, clock, limit in args.check]
        cells, net_names, drivers, pads = read_netlist(args.netlist)
        fanin, cell_types = read_sdf(args.sdf)
        if set(cell_types) - {""} != set(cells):
            raise CheckError(f"{args.sdf} and {args.netlist} have different cells, not one run")

        for name, ports, clock, limit in groups:
            pattern = re.compile(ports)
            matched = sorted((pad for pad in pads if pattern.fullmatch(pad[0])), key=port_order)
            if not matched:
                raise CheckError(f"{args.netlist}: no pad matches {ports}")
            group_rows = []
            for port, direction, pad, site in matched:
                if site is None:
                    raise CheckError(f"{args.netlist}: pad {pad} of {port} is not placed")
                pins = PAD_PINS if direction == "inout" else {"I": "output"}
                for pin, role in pins.items():
                    registers, others = launches(fanin, cell_types, f"{pad}/{pin}")
                    for other in others:
                        failures.append(f"{port} {role} is reached from {other}, not from a register")
                    if not registers:
                        failures.append(f"{port} {role}: no register found")
                    for register, (clock_to_out, path) in sorted(registers.items()):
                        if cells.get(register, {}).get("type") != "TRELLIS_FF":
                            failures.append(f"{port} {role}: {register} is a {cell_types.get(register)}, "
                                            f"not a fabric register")
                        found = clock_of(cells, net_names, drivers, register)
                        if found != clock:
                            failures.append(f"{port} {role}: {register} is clocked by "
                                            f"{found or 'no global clock'}, not {clock}")
                        total = (clock_to_out + path) / 1000.0
                        register_site = cells.get(register, {}).get("attributes", {}).get("NEXTPNR_BEL")
                        here, there = location(register_site), location(site)
                        distance = abs(here[0] - there[0]) + abs(here[1] - there[1]) if here and there else -1
                        group_rows.append((port, role, site, register, register_site, distance,
                                           clock_to_out / 1000.0, path / 1000.0, total, limit))
                        if total > limit:
                            failures.append(f"{port} {role}: {register} {total:.3f} ns over {limit:.3f} ns")
            rows.extend(group_rows)
            if group_rows:
                worst = max(group_rows, key=lambda row: row[8])
                count = len({row[3] for row in group_rows})
                drive = "1 register drives" if count == 1 else f"{count} registers drive"
                inputs = "1 pad input" if len(group_rows) == 1 else f"{len(group_rows)} pad inputs"
                summaries.append(f"{name}: {drive} {inputs}; worst {worst[8]:.3f} ns "
                                 f"({worst[0]} {worst[1]}) against {limit:.3f} ns")
    except (OSError, json.JSONDecodeError, KeyError, ValueError, re.error, CheckError) as error:
        print(f"io route: FAIL, {error}")
        return 1

    print(f"{'Pin':<15} {'Role':<7} {'Pad':<14} {'Register site':<20} {'Tiles':>5} "
          f"{'CQ ns':>6} {'Route ns':>8} {'Total ns':>8} {'Budget':>6}  Register")
    for port, role, site, register, register_site, distance, clock_to_out, path, total, limit in rows:
        print(f"{port:<15} {role:<7} {site:<14} {str(register_site):<20} {distance:>5} "
              f"{clock_to_out:>6.3f} {path:>8.3f} {total:>8.3f} {limit:>6.3f}  {register}")
    for line in summaries:
        print(line)

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("io route: FAIL")
        return 1
    print("io route: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
