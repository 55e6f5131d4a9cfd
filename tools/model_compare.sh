#!/bin/bash
set -u
cd "$(dirname "$0")/.."

simulator=${SIMULATOR:-poppy}
design_file=${DESIGN:-designs/swf_slice.json}
out=${1:-build/model_compare}
runs=${2:-tests/cases/model_compare_runs.txt}
period_ns=1.0
mkdir -p "$out"

# SOURCES
source tools/bench_sources.sh

# TRACED RUNS
# Each trace is replayed on the reference model as the simulator prints it.
# A run passes when the model agrees in every cycle and the bench itself
# ends with BENCH PASS.
passed=0
failed=0
printf '%-28s %-6s %-26s %8s\n' run result cycles seconds
while read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$simulator" sim --threads 1 --build-threads 4 --timescale "$timescale" --top "$top" "${sources[@]}" \
    $line +period_ns="$period_ns" < /dev/null 2>&1 | tee "$log" \
    | python3 tests/compare_model.py --skip-other > "$log.compare" 2>&1
  statuses=("${PIPESTATUS[@]}")
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  cycles=$(tail -n 1 "$log.compare")
  if [ "${statuses[0]}" -eq 0 ] && [ "${statuses[2]}" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %-6s %-26s %8.2f\n' "$name" "$result" "${cycles:0:26}" "$seconds"
  if [ "$result" = FAIL ]; then
    head -n 5 "$log.compare"
    echo "  simulator exit ${statuses[0]}, model exit ${statuses[2]}, last line '${last:0:60}', log $log"
  fi
done < "$runs"

# MODEL TESTS
if ! python3 -c 'import pytest' 2> /dev/null; then
  python3 -m pip install --quiet pytest
fi
if python3 -m pytest -q tests/test_model.py > "$out/test_model.log" 2>&1; then
  result=pass
  passed=$((passed + 1))
else
  result=FAIL
  failed=$((failed + 1))
fi
printf '%-28s %-6s %s\n' tests/test_model.py "$result" "$(grep -v '^[[:space:]]*$' "$out/test_model.log" | tail -n 1)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
