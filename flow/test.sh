#!/usr/bin/env bash
# Every testbench runner and the model tests; a listed runner that is missing fails
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/shell/test

runners=$( (grep -v '^#' flow/tests.list; ls tb/*/run 2>/dev/null) | sort -u)
failed=()
passed=()

for runner in $runners; do
    name=$(echo "$runner" | tr '/' '_')
    if [ ! -x "$runner" ]; then
        echo "test $runner: FAIL, missing or not executable"
        failed+=("$runner")
        continue
    fi
    echo "test $runner: running"
    start=$(date +%s)
    if "$runner" > "build/shell/test/$name.log" 2>&1; then
        echo "test $runner: PASS in $(( $(date +%s) - start )) s"
        passed+=("$runner")
    else
        echo "test $runner: FAIL in $(( $(date +%s) - start )) s, last lines of build/shell/test/$name.log:"
        tail -n 15 "build/shell/test/$name.log" | sed 's/^/    /'
        failed+=("$runner")
    fi
done

if [ -d tests/model ]; then
    echo "test tests/model: running"
    if python3 -m pytest -q tests/model > build/shell/test/tests_model.log 2>&1; then
        echo "test tests/model: PASS"
        passed+=("tests/model")
    else
        echo "test tests/model: FAIL, last lines of build/shell/test/tests_model.log:"
        tail -n 15 build/shell/test/tests_model.log | sed 's/^/    /'
        failed+=("tests/model")
    fi
fi

echo "tests passed: ${#passed[@]}, failed: ${#failed[@]} ${failed[*]:-}"
[ ${#failed[@]} -eq 0 ]
