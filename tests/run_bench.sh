#!/bin/bash
# Builds the top-level testbench once in Verilator, as sign-off does, and runs
# every entry of tests/cases/bench_runs.txt. Extra arguments go to every run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/verilator
period_ns=${PERIOD_NS:-1.0}
mkdir -p "$build"

sources=(rtl/*.sv rtl/sim/*.sv tb/swf_tb_pkg.sv tb/swf_slice_tb.sv)
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "${BUILD_JOBS:-4}" \
    --top-module swf_slice_tb -Mdir "$build" -o swf_slice_tb "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
printf '%-28s %-6s %9s %8s  %s\n' run result cycles seconds figures
while read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/swf_slice_tb" $line "$@" +period_ns="$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  cycles=$(grep -m 1 '^FIGURE cycles' "$log" | awk '{print $3}')
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | awk '{printf "%s=%s ", $2, $3}')
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %-6s %9s %8.2f  %s\n' "$name" "$result" "${cycles:-?}" "$seconds" "$figures"
done < tests/cases/bench_runs.txt
printf 'total %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
