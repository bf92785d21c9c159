#!/usr/bin/env python3
"""Pin list checker and generator for the LPF pin lines and the pin plan table."""

import argparse
import csv
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

GROUP_BANKS = {
    "camera0": {7},
    "camera1": {6},
    "sdram": {2, 3},
    "usb": {2, 3, 8},
    "board": {0, 1},
}
BANK_IO_TYPE = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS33", 3: "LVCMOS33",
                6: "LVCMOS18", 7: "LVCMOS18", 8: "LVCMOS33"}

# Bank 8 pins that a quad-SPI master boot leaves free after configuration
RELEASED = {"D7/IO7", "D6/IO6", "D5/MISO2/IO5", "D4/MOSI2/IO4", "CS1N",
            "DOUT/CSON", "WRITEN", "SN/CSN"}

# Pins whose I/O tile the bitstream database cannot set up with I/O registers
NO_IO_REGISTER = {"WRITEN"}

# Output slew that each group's pin timing budget assumes. The SDRAM and USB
# budgets take the pin plan's "I/O register to pin, LVCMOS33, fast slew"
# figure (memory controller document, section "SDRAM pin timing budget"; USB
# bridge document, section "Pin timing"). The camera I2C and power-down
# lines and the board's LEDs and trigger output have no pin timing budget and
# keep the device's slow default, which rings least on long lines.
BUDGET_SLEW = {
    "sdram": "FAST",
    "usb": "FAST",
    "camera0": "SLOW",
    "camera1": "SLOW",
    "board": "SLOW",
}
# The device's setting where the LPF names none: the cleared bit of the
# Trellis database's PIO SLEWRATE enumeration, which nextpnr leaves as it is
DEFAULT_SLEW = "SLOW"
SLEW_VALUES = ("FAST", "SLOW")

GROUP_TITLES = [
    ("clocks", "Clocks"),
    ("board", "Board"),
    ("camera0", "Camera 0"),
    ("camera1", "Camera 1"),
    ("sdram", "SDRAM"),
    ("usb", "USB bridge"),
]

FIELDS = ["port", "pin", "bank", "io_type", "direction", "group", "role", "mhz",
          "attributes"]


class PinError(Exception):
    pass


def load_iodb(path):
    with open(path) as handle:
        database = json.load(handle)
    if PACKAGE not in database.get("packages", {}):
        raise PinError(f"{path}: no package {PACKAGE}")
    sites = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, loc in database["packages"][PACKAGE].items():
        meta = sites.get((loc["col"], loc["row"], loc["pio"]))
        if meta is None:
            raise PinError(f"{path}: pin {pin} has no PIO metadata")
        pins[pin] = {"bank": meta["bank"], "function": meta.get("function", "")}
    return pins


def load_iodb_sites(path):
    """Column, row and PIO letter of every package pin."""
    with open(path) as handle:
        database = json.load(handle)
    if PACKAGE not in database.get("packages", {}):
        raise PinError(f"{path}: no package {PACKAGE}")
    return database["packages"][PACKAGE]


def load_list(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != FIELDS:
            raise PinError(f"{path}: header must be {','.join(FIELDS)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(FIELDS):
                raise PinError(f"{path}:{number}: expected {len(FIELDS)} fields, got {len(fields)}")
            rows.append(dict(zip(FIELDS, fields), line=number))
    if not rows:
        raise PinError(f"{path}: empty pin list")
    return rows


def pll_corner(function):
    """Corner PLL that a dedicated reference pin feeds (ULC, URC, LLC, LRC)."""
    if "GPLL" in function and "T_IN" in function:
        return function.split("_")[0]
    return None


def check(rows, pins):
    errors = []
    seen_pins = {}
    seen_ports = set()
    pll_users = {}
    for row in rows:
        where = f"line {row['line']} ({row['port']})"
        if row["port"] in seen_ports:
            errors.append(f"{where}: port listed twice")
        seen_ports.add(row["port"])
        if row["group"] not in GROUP_BANKS and row["group"] != "clocks":
            errors.append(f"{where}: unknown group {row['group']}")
        if row["role"] in ("clock", "pll_input", "clock_input"):
            try:
                if float(row["mhz"]) <= 0:
                    raise ValueError
            except ValueError:
                errors.append(f"{where}: clock without a frequency")

        if row["direction"] == "net":
            if row["pin"] or row["bank"]:
                errors.append(f"{where}: an internal net has no pin")
            continue
        if row["direction"] not in ("in", "out", "inout"):
            errors.append(f"{where}: bad direction {row['direction']}")

        pin = row["pin"]
        if pin not in pins:
            errors.append(f"{where}: pin {pin} is not a {PACKAGE} I/O")
            continue
        if pin in seen_pins:
            errors.append(f"{where}: pin {pin} already used by {seen_pins[pin]}")
        seen_pins[pin] = row["port"]

        bank = pins[pin]["bank"]
        function = pins[pin]["function"]
        if str(bank) != row["bank"]:
            errors.append(f"{where}: pin {pin} is in bank {bank}, list says {row['bank']}")
        if row["group"] in GROUP_BANKS and bank not in GROUP_BANKS[row["group"]]:
            errors.append(f"{where}: bank {bank} is not allowed for {row['group']}")
        if BANK_IO_TYPE.get(bank) != row["io_type"]:
            errors.append(f"{where}: {row['io_type']} in bank {bank}, which runs "
                          f"{BANK_IO_TYPE.get(bank)}")

        role = row["role"]
        if role == "pll_input" and not ("GPLL" in function and "T_IN" in function):
            errors.append(f"{where}: pin {pin} ({function or 'no function'}) is not a PLL input")
        if role == "clock_input" and not (function.startswith("PCLKT")
                                          or ("GPLL" in function and "T_IN" in function)):
            errors.append(f"{where}: pin {pin} ({function or 'no function'}) is not a primary "
                          "clock or PLL input")
        # An output whose pad also feeds a PLL through the dedicated reference pin
        if role == "pll_feedback":
            if pll_corner(function) is None:
                errors.append(f"{where}: pin {pin} ({function or 'no function'}) is not a PLL "
                              "reference input")
            if row["direction"] != "inout":
                errors.append(f"{where}: a fed-back clock pin must be inout, not "
                              f"{row['direction']}")
        if role in ("pll_input", "pll_feedback") and pll_corner(function):
            corner = pll_corner(function)
            if corner in pll_users:
                errors.append(f"{where}: pin {pin} feeds the {corner} PLL, which "
                              f"{pll_users[corner]} already uses")
            pll_users[corner] = row["port"]
        if bank == 8 and (role != "config_released" or function not in RELEASED):
            errors.append(f"{where}: bank 8 pin {pin} ({function}) is not released by a "
                          "quad-SPI boot")
        if function in NO_IO_REGISTER and row["direction"] != "out":
            errors.append(f"{where}: pin {pin} ({function}) takes no input register, so it "
                          "may only carry an output driven from the fabric")
        if role == "config_released" and bank != 8:
            errors.append(f"{where}: only bank 8 pins are configuration pins")

        # Output slew against the slew that the group's budget assumes
        attributes = dict(item.split("=", 1) if "=" in item else (item, "")
                          for item in row["attributes"].split())
        slew = attributes.get("SLEWRATE")
        if slew is not None and slew not in SLEW_VALUES:
            errors.append(f"{where}: bad SLEWRATE={slew}")
        if row["direction"] in ("out", "inout"):
            wanted = BUDGET_SLEW.get(row["group"])
            actual = slew or DEFAULT_SLEW
            if wanted is None:
                errors.append(f"{where}: no slew is set down for the {row['group']} outputs")
            elif actual != wanted:
                errors.append(f"{where}: output slew {actual}{'' if slew else ' (default)'}, "
                              f"but the {row['group']} budget assumes {wanted}")
        elif slew is not None:
            errors.append(f"{where}: SLEWRATE on an input")
    return errors


def port_base(port):
    return port.split("[")[0]


def bus_groups(rows):
    """Rows of one group folded into buses, in list order."""
    buses = []
    index = {}
    for row in rows:
        base = port_base(row["port"])
        if base in index:
            buses[index[base]].append(row)
        else:
            index[base] = len(buses)
            buses.append([row])
    return buses


def make_lpf(rows):
    lines = ["# Generated by flow/pins.py from flow/pins.csv", ""]
    for group, title in GROUP_TITLES:
        members = [row for row in rows if row["group"] == group]
        if not members:
            continue
        lines.append(f"# {title}")
        for row in members:
            if row["direction"] == "net":
                lines.append(f'FREQUENCY NET "{row["port"]}" {row["mhz"]} MHz;')
                continue
            attributes = " ".join([f"IO_TYPE={row['io_type']}"] + row["attributes"].split())
            lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["pin"]}";')
            lines.append(f'IOBUF PORT "{row["port"]}" {attributes};')
            if row["mhz"]:
                lines.append(f'FREQUENCY PORT "{row["port"]}" {row["mhz"]} MHz;')
        lines.append("")
    return "\n".join(lines)


def rst_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for line in body:
        out.append(" ".join(str(c).ljust(w) for c, w in zip(line, widths)).rstrip())
    out.append(rule)
    return out


def make_tables(rows, pins):
    used = {}
    for row in rows:
        if row["pin"]:
            used.setdefault(pins[row["pin"]]["bank"], []).append(row)
    available = {}
    for pin, info in pins.items():
        available[info["bank"]] = available.get(info["bank"], 0) + 1

    out = [".. pin-table-start", ""]
    bank_rows = []
    for bank in sorted(available):
        members = used.get(bank, [])
        io_types = sorted({row["io_type"] for row in members}) or ["unused"]
        groups = []
        for row in members:
            if row["group"] not in groups:
                groups.append(row["group"])
        bank_rows.append([str(bank), ", ".join(io_types), f"{len(members)} of {available[bank]}",
                          ", ".join(groups) or "none"])
    total = sum(len(v) for v in used.values())
    bank_rows.append(["all", "", f"{total} of {sum(available.values())}", ""])
    out += rst_table(["Bank", "I/O type", "Pins used", "Groups"], bank_rows)
    out.append("")

    for group, title in GROUP_TITLES:
        if group == "clocks":
            continue
        members = [row for row in rows if row["group"] == group]
        body = []
        for bus in bus_groups(members):
            first = bus[0]
            name = port_base(first["port"])
            if len(bus) > 1:
                name += f"[{len(bus) - 1}:0]"
            pin_text = " ".join(row["pin"] for row in bus)
            functions = {pins[row["pin"]]["function"] for row in bus
                         if row["role"] != "io"} - {""}
            body.append([f"``{name}``", first["direction"], first["bank"], pin_text,
                         ", ".join(sorted(functions))])
        out.append(title)
        out.append("~" * len(title))
        out.append("")
        out += rst_table(["Port", "Dir", "Bank", "Pins (bit 0 first)", "Pin function"], body)
        out.append("")
    out.append(".. pin-table-end")
    return out


def splice_doc(text, table):
    start = text.find(".. pin-table-start")
    end = text.find(".. pin-table-end")
    if start < 0 or end < start:
        raise PinError("pin plan document has no pin-table-start/end markers")
    end += len(".. pin-table-end")
    return text[:start] + "\n".join(table) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", default=os.path.join(ROOT, "flow", "pins.csv"))
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "trk_top.lpf"))
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "pins.rst"))
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--write", action="store_true",
                        help="rewrite the LPF and the document table instead of comparing")
    args = parser.parse_args()

    try:
        pins = load_iodb(args.iodb)
        rows = load_list(args.list)
        errors = check(rows, pins)
        if errors:
            for error in errors:
                print(f"FAIL {error}")
            print(f"pins: FAIL, {len(errors)} errors")
            return 1

        lpf = make_lpf(rows)
        with open(args.doc) as handle:
            doc = handle.read()
        new_doc = splice_doc(doc, make_tables(rows, pins))

        if args.write:
            with open(args.lpf, "w") as handle:
                handle.write(lpf)
            with open(args.doc, "w") as handle:
                handle.write(new_doc)
        else:
            with open(args.lpf) as handle:
                if handle.read() != lpf:
                    print(f"FAIL {args.lpf} is not what the pin list gives; run flow/pins.py --write")
                    return 1
            if doc != new_doc:
                print(f"FAIL {args.doc} table is not what the pin list gives; run flow/pins.py --write")
                return 1
    except (OSError, PinError, json.JSONDecodeError, KeyError) as error:
        print(f"pins: FAIL, {error}")
        return 1

    ports = sum(1 for row in rows if row["pin"])
    print(f"pins: PASS, {ports} pins, {len(rows) - ports} internal clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
