#!/usr/bin/env bash
# Every testbench runner and the model tests, side by side; a listed runner that is missing fails
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/shell/test
mkdir -p "$logs"

runners=$( (grep -v '^#' flow/tests.list; ls tb/*/run 2>/dev/null) | sort -u)
failed=()
passed=()
names=()

run_one() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $(( $(date +%s) - start ))" > "$logs/$name.result"
    else
        echo "FAIL $(( $(date +%s) - start ))" > "$logs/$name.result"
    fi
}

for runner in $runners; do
    name=$(echo "$runner" | tr '/' '_')
    rm -f "$logs/$name.result"
    if [ ! -x "$runner" ]; then
        echo "MISSING 0" > "$logs/$name.result"
    else
        run_one "$name" "$runner" &
    fi
    names+=("$runner")
done

if [ -d tests/model ]; then
    rm -f "$logs/tests_model.result"
    run_one tests_model python3 -m pytest -q tests/model &
    names+=("tests/model")
fi

wait

for runner in "${names[@]}"; do
    name=$(echo "$runner" | tr '/' '_')
    read -r verdict seconds < "$logs/$name.result" 2> /dev/null || verdict=CRASHED
    case "$verdict" in
        PASS)
            echo "test $runner: PASS in $seconds s"
            passed+=("$runner")
            ;;
        MISSING)
            echo "test $runner: FAIL, missing or not executable"
            failed+=("$runner")
            ;;
        *)
            echo "test $runner: FAIL, last lines of $logs/$name.log:"
            tail -n 15 "$logs/$name.log" | sed 's/^/    /'
            failed+=("$runner")
            ;;
    esac
done

echo "tests passed: ${#passed[@]}, failed: ${#failed[@]} ${failed[*]:-}"
[ ${#failed[@]} -eq 0 ]
