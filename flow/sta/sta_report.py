#!/usr/bin/env python3
"""Verdict on one OpenSTA log of flow/sta/check.tcl."""

import argparse
import json
import os
import re
import sys

SECTIONS = ["check_setup", "gate_clocks", "apb_endpoints", "clocks", "slack"]
REPORTS = ["setup.rpt", "hold.rpt", "feedthrough.rpt"]

# check_setup headers, with their short names
CHECK_SETUP = [
    (r"input ports? missing set_input_delay", "missing input delay"),
    (r"output ports? missing set_output_delay", "missing output delay"),
    (r"unclocked register/latch pins?", "unclocked register"),
    (r"register/latch pins? with multiple clocks", "register with multiple clocks"),
    (r"unconstrained endpoints?", "unconstrained endpoint"),
    (r"combinational loops? in the design", "combinational loop"),
    (r"generated clocks? (?:that (?:is|are) )?not connected to a clock source",
     "generated clock without source"),
]
HEADER = re.compile(r"^Warning: There (?:is|are) (\d+) (.+)\.$")

# The multicycle paths of the APB inputs must end in trk_regs or at its two
# decoded outputs, which is what the proof of flow/sta/apb_proof.ys covers.
APB_REACH = re.compile(r"^(registers/.+|apb_prdata\[\d+\]|apb_pslverr)$")

NUMBER = r"(-?(?:\d+\.\d+|\d+|INF))"


def parse(lines):
    sections = {}
    findings = []
    unread = []
    result = {}
    done = False
    current = None
    body = []
    for number, line in enumerate(lines, 1):
        marker = re.match(r"^@@ (begin|end|read|done)\s*(\S*)\s*(\S*)$", line)
        if marker:
            kind, name, value = marker.groups()
            if kind == "begin" and current is None and name in SECTIONS:
                current, body = name, []
            elif kind == "end" and name == current:
                sections[current] = body
                if value:
                    result[current] = value
                current = None
            elif kind == "read" and current is None:
                pass
            elif kind == "done" and current is None:
                done = True
            else:
                unread.append((number, line))
            continue
        if re.match(r"^(Warning|Error) \d+: ", line):
            findings.append(f"tool message: {line}")
        elif current is not None:
            body.append((number, line))
        elif re.match(r"^(Warning|Error)\b", line):
            findings.append(f"tool message: {line}")
        elif line.strip():
            unread.append((number, line))
    if current is not None:
        unread.append((len(lines), f"section {current} not closed"))
    return sections, result, findings, unread, done


def read_check_setup(body, result, findings, unread, counts):
    header = None
    for number, line in body:
        match = HEADER.match(line)
        if match:
            header = None
            for pattern, name in CHECK_SETUP:
                if re.fullmatch(pattern, match.group(2)):
                    header = name
            if header is None:
                unread.append((number, line))
                continue
            counts[header] = int(match.group(1))
            findings.append(f"check_setup: {match.group(1)} {match.group(2)}")
        elif line.startswith("  ") and header is not None:
            continue
        else:
            unread.append((number, line))
    value = result.get("check_setup")
    if value not in ("0", "1"):
        unread.append((0, f"check_setup gave no result ({value})"))
    elif (value == "1") != (not counts):
        unread.append((0, f"check_setup returned {value} with {len(counts)} warnings"))


def read_gate_clocks(body, findings, unread, gates):
    for number, line in body:
        match = re.match(r"^gate (\S+) (\S+)(?: ([01]))?$", line)
        if not match:
            unread.append((number, line))
            continue
        pin, clock, generated = match.groups()
        gates[pin] = clock
        if clock == "none":
            findings.append(f"gate output {pin} has no clock of its own")
        elif generated != "1":
            findings.append(f"gate output {pin} has clock {clock}, not a generated clock")
    if not gates:
        unread.append((0, "no clock gate in the netlist"))


def read_apb_endpoints(body, findings, unread):
    count = 0
    for number, line in body:
        match = re.match(r"^endpoint (\S+)$", line)
        if not match:
            unread.append((number, line))
            continue
        count += 1
        if not APB_REACH.match(match.group(1)):
            findings.append(f"APB multicycle path ends at {match.group(1)}, outside trk_regs")
    if count == 0:
        findings.append("no timed path from the APB inputs")
    return count


def read_clocks(body, unread, clocks):
    for number, line in body:
        if re.match(r"^Clock\s+Period\s+Waveform$", line) or re.match(r"^-+$", line):
            continue
        match = re.match(r"^(\S+)\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER
                         + r"(\s+\(generated\))?$", line)
        if match:
            clocks[match.group(1)] = {"period": match.group(2),
                                      "generated": bool(match.group(5))}
        else:
            unread.append((number, line))


def read_slack(body, unread, slack):
    for number, line in body:
        match = re.match(r"^(worst slack|tns) (max|min) " + NUMBER + r"$", line)
        if match:
            slack[f"{match.group(1)} {match.group(2)}"] = match.group(3)
        else:
            unread.append((number, line))
    for key in ("worst slack max", "worst slack min", "tns max", "tns min"):
        if key not in slack:
            unread.append((0, f"no '{key}' line"))


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit 0 when every section is there and read and nothing is found, 1 on "
               "findings, 2 when a section is missing or a line cannot be read.")
    parser.add_argument("log", help="OpenSTA log")
    parser.add_argument("--reports", help="folder of the path reports (default: the log's)")
    parser.add_argument("--json", help="summary to write")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"sta_report: FAIL, cannot read {args.log}: {error}")
        return 2

    sections, result, findings, unread, done = parse(lines)
    for name in SECTIONS:
        if name not in sections:
            unread.append((0, f"section {name} missing"))
    if not done:
        unread.append((0, "log does not reach its end marker"))

    counts, gates, clocks, slack = {}, {}, {}, {}
    endpoints = 0
    if "check_setup" in sections:
        read_check_setup(sections["check_setup"], result, findings, unread, counts)
    if "gate_clocks" in sections:
        read_gate_clocks(sections["gate_clocks"], findings, unread, gates)
    if "apb_endpoints" in sections:
        endpoints = read_apb_endpoints(sections["apb_endpoints"], findings, unread)
    if "clocks" in sections:
        read_clocks(sections["clocks"], unread, clocks)
        if not clocks:
            findings.append("no clock defined")
    if "slack" in sections:
        read_slack(sections["slack"], unread, slack)

    # Path reports
    folder = args.reports or os.path.dirname(os.path.abspath(args.log))
    for name in REPORTS:
        path = os.path.join(folder, name)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError:
            unread.append((0, f"report {name} missing"))
            continue
        if clocks and "slack (" not in text:
            unread.append((0, f"report {name} has no path"))

    summary = {
        "log": args.log,
        "check_setup": counts,
        "gate_clocks": gates,
        "clocks": clocks,
        "apb_endpoints": endpoints,
        "slack": slack,
        "findings": findings,
        "unread": [f"line {number}: {line}" for number, line in unread],
    }
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=1)

    print(f"sta_report: {args.log}")
    clock_text = ", ".join(f"{name} {value['period']} ns" for name, value in clocks.items())
    gate_text = ", ".join(f"{pin} {clock}" for pin, clock in gates.items())
    print(f"  clocks: {clock_text or 'none'}")
    print(f"  gate clocks: {gate_text or 'none'}")
    print(f"  APB multicycle endpoints: {endpoints}")
    print("  slack (placeholder library, not judged): "
          + ", ".join(f"{key} {value}" for key, value in slack.items()))
    for finding in findings[:20]:
        print(f"  finding: {finding}")
    for number, line in unread[:20]:
        print(f"  unread: line {number}: {line}")
    if unread:
        print("sta_report: FAIL, the log is incomplete or has lines that were not read")
        return 2
    if findings:
        print(f"sta_report: FAIL, {len(findings)} findings")
        return 1
    print("sta_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
