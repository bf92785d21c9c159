#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of one unit at a target frequency
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
unit=${1:?usage: ooc.sh UNIT FREQ_MHZ}
freq=${2:?usage: ooc.sh UNIT FREQ_MHZ}
seed=$(cat "$root/flow/seed")
out="$root/build/shell/ooc/$unit"
mkdir -p "$out"
cd "$root"

TMPDIR=/tmp yosys -q -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS rtl/fpga/*.v rtl/subsys/*.v rtl/shell/*.v
    synth_ecp5 -nowidelut -top $unit -json $out/$unit.json
    tee -o $out/stat.txt stat
"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$unit.json" \
    --out-of-context --freq "$freq" --placer static --seed "$seed" \
    --report "$out/report.json" --log "$out/nextpnr.log" --quiet

python3 - "$out/report.json" "$freq" "$unit" <<'PY'
import json, sys
report, target, unit = sys.argv[1], float(sys.argv[2]), sys.argv[3]
with open(report) as handle:
    fmax = json.load(handle).get("fmax")
if not fmax:
    sys.exit(f"ooc {unit}: FAIL, no fmax section in {report}")
failed = False
for clock, entry in sorted(fmax.items()):
    achieved = float(entry["achieved"])
    verdict = "PASS" if achieved >= target else "FAIL"
    failed |= verdict == "FAIL"
    print(f"ooc {unit}: {clock} {achieved:.2f} MHz, target {target:.2f}, {verdict}")
sys.exit(1 if failed else 0)
PY
