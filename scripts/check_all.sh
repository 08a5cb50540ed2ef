#!/bin/bash
# Runs make targets side by side and closes with a pass and fail count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
pids=()
for target in "$@"; do
  make --no-print-directory "$target" > "build/ci/$target.log" 2>&1 &
  pids+=($!)
done

passed=0
failed=0
for index in "${!pids[@]}"; do
  target="${@:index+1:1}"
  if wait "${pids[$index]}"; then
    passed=$((passed + 1))
    echo "PASS  $target"
  else
    failed=$((failed + 1))
    echo "FAIL  $target (build/ci/$target.log)"
    tail -25 "build/ci/$target.log"
  fi
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
