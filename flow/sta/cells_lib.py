#!/usr/bin/env python3
"""Check-only Liberty library for the subsystem's timing check.

Every delay here is a placeholder chosen for the constraint check, not a
figure of any process or PDK. The library only has to give each cell the arcs
that a real library has (clock pins, setup and hold, recovery and removal,
clock to output), so that the timer sees the same paths and checks.
"""

import argparse
import json
import os
import sys

# Placeholder delays in ns
GATE_DELAY = 0.08
SLOW_GATE_DELAY = 0.12
TRANSITION = 0.02
PIN_CAP = 0.002
FLOP_CLOCK_TO_Q = 0.15
FLOP_SETUP = 0.10
FLOP_HOLD = 0.05
FLOP_RECOVERY = 0.12
FLOP_REMOVAL = 0.06
RAM_CLOCK_TO_Q = 1.00
RAM_SETUP = 0.30
RAM_HOLD = 0.10
GATE_CELL_DELAY = 0.10
GATE_CELL_SETUP = 0.10
GATE_CELL_HOLD = 0.05

# The gates that flow/sta/gates_map.v maps yosys's internal gates to
# name: (inputs, function, timing sense of each input, area)
GATES = {
    "INV":  ("A", "!A", "negative_unate", 1),
    "AND2": ("A B", "A&B", "positive_unate", 2),
    "OR2":  ("A B", "A|B", "positive_unate", 2),
    "XOR2": ("A B", "(A&!B)|(!A&B)", "non_unate", 3),
    "MUX2": ("A B S", "(A&!S)|(B&S)", None, 3),
}

SLOW_GATES = {"XOR2", "MUX2"}


def scalar(name, value):
    return f'{name} (scalar) {{ values ("{value:.3f}"); }}'


def delay_arc(related, sense, delay, timing_type=None, rise=True, fall=True):
    lines = ["timing () {", f'  related_pin : "{related}";']
    if timing_type:
        lines.append(f"  timing_type : {timing_type};")
    if sense:
        lines.append(f"  timing_sense : {sense};")
    if rise:
        lines.append("  " + scalar("cell_rise", delay))
        lines.append("  " + scalar("rise_transition", TRANSITION))
    if fall:
        lines.append("  " + scalar("cell_fall", delay))
        lines.append("  " + scalar("fall_transition", TRANSITION))
    lines.append("}")
    return lines


def constraint_arc(related, timing_type, value):
    return ["timing () {",
            f'  related_pin : "{related}";',
            f"  timing_type : {timing_type};",
            "  " + scalar("rise_constraint", value),
            "  " + scalar("fall_constraint", value),
            "}"]


def indent(lines, depth):
    return ["  " * depth + line for line in lines]


def input_pin(name, extra=(), kind="pin", bus_type=None):
    lines = [f"{kind} ({name}) {{"]
    if bus_type:
        lines.append(f"  bus_type : {bus_type};")
    lines += ["  direction : input;", f"  capacitance : {PIN_CAP};"]
    lines += indent(list(extra), 1)
    lines.append("}")
    return lines


def header(name):
    return [
        "/* Check-only library for the trk_subsys SDC check. Its delays are",
        "   placeholders, not the figures of any process or PDK. */",
        f"library ({name}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, pf);",
        "  nom_process : 1;",
        "  nom_voltage : 1.0;",
        "  nom_temperature : 25;",
        "  default_input_pin_cap : 0.002;",
        "  default_output_pin_cap : 0;",
        "  default_inout_pin_cap : 0.002;",
        "  default_fanout_load : 1;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 20;",
        "  slew_lower_threshold_pct_fall : 20;",
        "  slew_upper_threshold_pct_rise : 80;",
        "  slew_upper_threshold_pct_fall : 80;",
        "  slew_derate_from_library : 1;",
        "  operating_conditions (nominal) {",
        "    process : 1;",
        "    voltage : 1.0;",
        "    temperature : 25;",
        "  }",
        "  default_operating_conditions : nominal;",
    ]


def gate_cells():
    lines = []
    for name, (inputs, function, sense, area) in GATES.items():
        delay = SLOW_GATE_DELAY if name in SLOW_GATES else GATE_DELAY
        lines += [f"cell ({name}) {{", f"  area : {area};"]
        for pin in inputs.split():
            lines += indent(input_pin(pin), 1)
        lines += ["  pin (Y) {", "    direction : output;", f'    function : "{function}";']
        for pin in inputs.split():
            pin_sense = sense or ("non_unate" if pin == "S" else "positive_unate")
            lines += indent(delay_arc(pin, pin_sense, delay), 2)
        lines += ["  }", "}"]
    return lines


def flop_cell(name, reset_pin=None, reset_kind=None):
    lines = [f"cell ({name}) {{", "  area : 6;", "  ff (IQ, IQN) {",
             '    next_state : "D";', '    clocked_on : "CK";']
    if reset_kind == "clear":
        lines.append(f'    clear : "!{reset_pin}";')
    elif reset_kind == "preset":
        lines.append(f'    preset : "!{reset_pin}";')
    lines.append("  }")
    lines += indent(input_pin("CK", ["clock : true;"]), 1)
    lines += indent(input_pin("D", constraint_arc("CK", "setup_rising", FLOP_SETUP)
                              + constraint_arc("CK", "hold_rising", FLOP_HOLD)), 1)
    if reset_pin:
        lines += indent(input_pin(reset_pin,
                                  constraint_arc("CK", "recovery_rising", FLOP_RECOVERY)
                                  + constraint_arc("CK", "removal_rising", FLOP_REMOVAL)), 1)
    lines += ["  pin (Q) {", "    direction : output;", '    function : "IQ";']
    lines += indent(delay_arc("CK", "non_unate", FLOP_CLOCK_TO_Q, "rising_edge"), 2)
    if reset_kind == "clear":
        lines += indent(delay_arc(reset_pin, "positive_unate", FLOP_CLOCK_TO_Q, "clear",
                                  rise=False), 2)
    elif reset_kind == "preset":
        lines += indent(delay_arc(reset_pin, "negative_unate", FLOP_CLOCK_TO_Q, "preset",
                                  fall=False), 2)
    lines += ["  }", "}"]
    return lines


def gates_library():
    lines = header("trk_check_gates")
    body = gate_cells()
    body += flop_cell("DFF")
    body += flop_cell("DFFR", "RN", "clear")
    body += flop_cell("DFFS", "SN", "preset")
    lines += indent(body, 1)
    lines.append("}")
    return lines


def parameter(module, name):
    return int(module["parameter_default_values"][name], 2)


def macro_name(module):
    """Liberty name of one derived generic cell, from its sizes."""
    base = module["attributes"].get("hdlname", "")
    if base.startswith("gen_ram_") and "clk" in module["ports"]:
        words = 1 << parameter(module, "ADDR_W")
        return f"{base}_{words}x{parameter(module, 'DATA_W')}"
    return None


def macro_cell(name, module, bus_types):
    ports = module["ports"]
    is_gate = name == "gen_clkgate"
    lines = [f"cell ({name}) {{", "  area : 100;"]
    if is_gate:
        lines.append('  clock_gating_integrated_cell : "latch_posedge";')
    else:
        lines.append("  interface_timing : true;")
    for port, info in ports.items():
        width = len(info["bits"])
        kind = "bus" if width > 1 else "pin"
        bus_type = None
        if width > 1:
            bus_type = f"bus{width}"
            bus_types.add(width)
        if info["direction"] == "input" and port == "clk":
            extra = ["clock : true;"]
            if is_gate:
                extra.append("clock_gate_clock_pin : true;")
            lines += indent(input_pin(port, extra), 1)
        elif info["direction"] == "input":
            setup = GATE_CELL_SETUP if is_gate else RAM_SETUP
            hold = GATE_CELL_HOLD if is_gate else RAM_HOLD
            extra = []
            if is_gate:
                extra.append("clock_gate_test_pin : true;" if port == "test_en"
                             else "clock_gate_enable_pin : true;")
            extra += constraint_arc("clk", "setup_rising", setup)
            extra += constraint_arc("clk", "hold_rising", hold)
            lines += indent(input_pin(port, extra, kind, bus_type), 1)
        elif info["direction"] == "output":
            lines.append(f"  {kind} ({port}) {{")
            if bus_type:
                lines.append(f"    bus_type : {bus_type};")
            lines.append("    direction : output;")
            if is_gate:
                lines.append("    clock_gate_out_pin : true;")
                lines += indent(delay_arc("clk", "positive_unate", GATE_CELL_DELAY), 2)
            else:
                lines += indent(delay_arc("clk", "non_unate", RAM_CLOCK_TO_Q, "rising_edge"), 2)
            lines.append("  }")
        else:
            raise SystemExit(f"cells_lib: FAIL, port {port} of {name} is {info['direction']}")
    lines.append("}")
    return lines


def macros_library(macros):
    bus_types = set()
    cells = []
    for name, module in macros:
        cells += macro_cell(name, module, bus_types)
    lines = header("trk_check_macros")
    for width in sorted(bus_types):
        lines += [f"  type (bus{width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]
    lines += indent(cells, 1)
    lines.append("}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--macros", required=True,
                        help="yosys JSON of the generic memories and the clock gate")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    with open(args.macros) as handle:
        modules = json.load(handle)["modules"]

    # Macro names
    # The memories are derived per size, so each size becomes a cell of its
    # own, and yosys renames the derived modules to match.
    macros = []
    renames = []
    for module_name, module in sorted(modules.items()):
        if module_name == "gen_clkgate":
            macros.append((module_name, module))
            continue
        name = macro_name(module)
        if name is None:
            print(f"cells_lib: FAIL, {module_name} is not a one-clock generic memory "
                  "or the clock gate", file=sys.stderr)
            return 1
        macros.append((name, module))
        renames.append((module_name, name))
    if not any(name == "gen_clkgate" for name, _ in macros) or not renames:
        print("cells_lib: FAIL, no clock gate or no memory in the macro list", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "gates.lib"), "w") as handle:
        handle.write("\n".join(gates_library()) + "\n")
    with open(os.path.join(args.out, "macros.lib"), "w") as handle:
        handle.write("\n".join(macros_library(macros)) + "\n")
    with open(os.path.join(args.out, "macros.ys"), "w") as handle:
        for old, new in renames:
            handle.write(f"rename {old} {new}\n")
            handle.write(f"chtype -map {old} {new}\n")
        handle.write("blackbox " + " ".join(name for name, _ in macros) + "\n")

    print(f"cells_lib: {len(GATES) + 3} gates and flip-flops, {len(macros)} macros in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
