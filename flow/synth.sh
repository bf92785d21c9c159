#!/usr/bin/env bash
# Synthesis of the whole prototype, with the FPGA versions of the generic cells
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: synth.sh OUT_DIR}
mkdir -p "$out"
cd "$root"

sources=(rtl/fpga/*.v rtl/subsys/*.v rtl/shell/*.v)
for file in rtl/subsys/trk_subsys.v rtl/shell/trk_sdram_top.v rtl/shell/trk_top.v; do
    if [ ! -f "$file" ]; then
        echo "synth: FAIL, $file is missing" >&2
        exit 1
    fi
done

TMPDIR=/tmp yosys -q -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS ${sources[*]}
    synth_ecp5 -nowidelut -top trk_top -json $out/trk_top.json
    tee -o $out/stat.txt stat
"

if grep -q '^ERROR' "$out/synth.log"; then
    echo "synth: FAIL, errors in $out/synth.log" >&2
    exit 1
fi
echo "synth: netlist in $out/trk_top.json"
