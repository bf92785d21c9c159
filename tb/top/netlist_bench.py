#!/usr/bin/env python3
"""Top-level bench on the flattened synth_ecp5 netlist of trk_top.

The bench reaches into the design by hierarchical names (dut.subsys.cam0_valid).
After flatten the same net is one wire named by its whole path, so a reference
becomes an escaped identifier (dut.\\subsys.cam0_valid ). `keep` lists the
wires for yosys to keep through ABC, `bench` writes the rewritten bench and
fails on any reference that the netlist does not declare, and `mutant` writes
a copy of the netlist with one LUT inverted, for the run that must fail.
"""
import json
import re
import sys

REFERENCE = re.compile(r"\bdut((?:\.[A-Za-z_]\w*(?:\[\d+\](?=\.))?)+)")
INSTANCE = re.compile(r"\btrk_top\s*#\s*\((?:[^()]|\([^()]*\))*\)\s*dut\s*\(")
DECLARED = re.compile(r"^\s*(?:wire|input|output|inout|reg)\b[^;]*?(\\\S+|\b[A-Za-z_]\w*)\s*;", re.M)
CELL = re.compile(r"^\s*[A-Za-z_]\w*\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def references(text):
    names = []
    for match in REFERENCE.finditer(text):
        name = match.group(1)[1:]
        if name not in names:
            names.append(name)
    return names


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def keep(bench_path):
    # yosys patterns treat [ and ] as a character class, so match them with ?
    names = references(open(bench_path).read())
    print(" ".join("w:" + re.sub(r"[\[\]]", "?", name) for name in names))


def bench(bench_path, netlist_path, out_path):
    text = open(bench_path).read()
    declared = set()
    for match in DECLARED.finditer(open(netlist_path).read()):
        name = match.group(1)
        declared.add(name[1:] if name.startswith("\\") else name)

    # A reference into a kept cell instance (dut.usb_pll.pll.global_delay)
    # names the cell by its flattened path, because the cell model carries the
    # rest of the name
    cells = {name.lstrip("\\") for name in CELL.findall(open(netlist_path).read())}
    owner = {}
    for name in references(text):
        if name in declared:
            continue
        parts = name.split(".")
        for end in range(len(parts) - 1, 0, -1):
            if ".".join(parts[:end]) in cells:
                owner[name] = ".".join(parts[:end])
                break
    inside = list(owner)
    missing = [name for name in references(text) if name not in declared and name not in inside]
    if missing:
        for name in missing:
            print(f"netlist bench: dut.{name} is not in the netlist")
        return 1

    # The netlist is built for one frame size and takes no parameters
    text, count = INSTANCE.subn("trk_top dut (", text)
    if count != 1:
        print("netlist bench: the trk_top instance dut was not found")
        return 1

    names = references(text)

    def rewrite(match):
        name = match.group(1)[1:]
        if name in owner:
            return "dut." + escaped(owner[name]) + name[len(owner[name]):]
        return "dut." + escaped(name)

    text = REFERENCE.sub(rewrite, text)
    open(out_path, "w").write(text)
    print(f"netlist bench: {len(names)} names referenced, bench written to {out_path}")
    return 0


def mutant(json_path, netlist_path, out_path, net="subsys.cam0_data", bit=7):
    """Inverts the LUT that computes one bit of a net, through the registers before it."""
    module = json.load(open(json_path))["modules"]["trk_top"]
    driver = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for signal in cell["connections"][port]:
                    driver[signal] = (name, cell)
    signal = module["netnames"][net]["bits"][bit]
    for _ in range(8):
        name, cell = driver.get(signal, (None, None))
        if cell is None or cell["type"] != "TRELLIS_FF":
            break
        signal = cell["connections"]["DI"][0]
    if cell is None or cell["type"] != "LUT4":
        print(f"netlist mutant: no LUT4 behind {net}[{bit}]")
        return 1

    text = open(netlist_path).read()
    lut = re.compile(r"LUT4 #\(\s*\.INIT\(16'h([0-9a-f]{4})\)\s*\)\s*" + re.escape(escaped(name)) + r"\s*\(")
    match = lut.search(text)
    if not match:
        print(f"netlist mutant: LUT4 {name} is not in {netlist_path}")
        return 1
    inverted = "%04x" % (int(match.group(1), 16) ^ 0xFFFF)
    open(out_path, "w").write(text[:match.start(1)] + inverted + text[match.end(1):])
    print(f"LUT4 {name} behind {net}[{bit}]: INIT 16'h{match.group(1)} inverted to 16'h{inverted}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "keep":
        keep(sys.argv[2])
    elif len(sys.argv) == 5 and sys.argv[1] == "bench":
        sys.exit(bench(*sys.argv[2:]))
    elif len(sys.argv) == 5 and sys.argv[1] == "mutant":
        sys.exit(mutant(*sys.argv[2:]))
    else:
        print("usage: netlist_bench.py keep TOP_TB | bench TOP_TB NETLIST OUT | mutant JSON NETLIST OUT")
        sys.exit(2)
