#!/usr/bin/env bash
# Place and route on the committed seed and three others side by side
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=build/shell/synth/trk_top.json
committed=$(cat flow/seed)
others="101 202 303"

if [ ! -f "$netlist" ]; then
    echo "seeds: FAIL, $netlist is missing; run make synth" >&2
    exit 1
fi
mkdir -p build/shell/seeds
for seed in $committed $others; do
    flow/pnr.sh "$netlist" "build/shell/seeds/$seed" "$seed" > "build/shell/seeds/$seed.out" 2>&1 &
done
wait

committed_ok=0
others_ok=0
for seed in $committed $others; do
    echo "seed $seed"
    dir=build/shell/seeds/$seed
    timing=PASS
    python3 flow/timing_check.py "$dir/report.json" "$dir/nextpnr.log" constraints/trk_top.lpf \
        > "$dir.timing" 2>&1 || timing=FAIL
    hold=PASS
    python3 flow/hold_check.py "$dir/routed.sdf" "$dir/routed.json" constraints/trk_top.lpf \
        > "$dir.hold" 2>&1 || hold=FAIL
    io=PASS
    python3 flow/io_route_check.py "$dir/routed.sdf" "$dir/routed.json" > "$dir.io_route" 2>&1 || io=FAIL
    slew=PASS
    python3 flow/slew_check.py "$dir/trk_top.config" > "$dir.slew" 2>&1 || slew=FAIL
    verdict=FAIL
    if [ $timing = PASS ] && [ $hold = PASS ] && [ $io = PASS ] && [ $slew = PASS ]; then
        verdict=PASS
        if [ "$seed" = "$committed" ]; then committed_ok=1; else others_ok=$((others_ok + 1)); fi
    fi
    sed 's/^/    /' "$dir.timing"

    # Hold clock table and verdict
    awk 'table == 0 && /^$/ { table = 1; next } table == 0 || /^FAIL |^hold: /' "$dir.hold" | sed 's/^/    /'

    # Fabric output registers, worst route and verdict
    grep -E ' pad inputs?; |^FAIL |^io route: ' "$dir.io_route" | sed 's/^/    /'

    # Output slew in the configuration
    grep -E '^FAIL |^slew: ' "$dir.slew" | sed 's/^/    /'
    echo "seed $seed: $verdict (setup $timing, hold $hold, io route $io, slew $slew)"
done

echo "seeds: committed seed $committed $([ $committed_ok = 1 ] && echo meets || echo misses) timing, $others_ok of 3 others meet it"
[ $committed_ok = 1 ] && [ $others_ok -ge 1 ]
