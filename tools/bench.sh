#!/bin/bash
set -u
cd "$(dirname "$0")/.."

simulator=${SIMULATOR:-poppy}
design_file=${DESIGN:-designs/swf_slice.json}
out=${1:-build/sim_bench}
runs=${2:-tests/cases/bench_runs.txt}
period_ns=1.0
mkdir -p "$out"

# SOURCES
source tools/bench_sources.sh

# RUNS
# A run passes only when its last line is BENCH PASS and it printed no BENCH
# FAIL, since the simulator also exits with 0 after a failed run.
passed=0
failed=0
printf '%-24s %-6s %8s %8s  %s\n' run result cycles seconds figures
while read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$simulator" sim --threads 1 --build-threads 4 --timescale "$timescale" --top "$top" "${sources[@]}" \
    $line +period_ns="$period_ns" < /dev/null > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  cycles=$(grep -m 1 '^FIGURE cycles' "$log" | awk '{print $3}')
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | awk '{printf "%s=%s ", $2, $3}')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %-6s %8s %8.2f  %s\n' "$name" "$result" "${cycles:-?}" "$seconds" "$figures"
  if [ "$result" = FAIL ]; then
    grep -m 5 -i 'error' "$log" | cut -c 1-160
    echo "  exit $status, last line '${last:0:80}', log $log"
  fi
done < "$runs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
