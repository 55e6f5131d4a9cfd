#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
summary=()

# STEPS
# Each step runs to its end and logs apart, and a failed step does not stop
# the ones after it.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    summary+=("PASS  $name  $((SECONDS - start)) s")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $name  $((SECONDS - start)) s  (log $logs/$name.log)")
    tail -n 30 "$logs/$name.log"
  fi
  echo "${summary[-1]}"
}

# The port group is placed, its netlist is proved against the RTL, and every
# level's constraints are held to its limits.
placed_netlist=build/equivalence/netlists/swf_port_group/placed.v

step bench make bench SIGNOFF_RUN="signoff run -j 12"
step sim-bench make sim-bench
step model-compare make model-compare
step synth-swf_port_group make synth-swf_port_group
step place-swf_port_group make placed-swf_port_group
step equivalence-swf_port_group make equivalence-swf_port_group \
  EQUIVALENCE_NETLIST_swf_port_group=$placed_netlist EQUIVALENCE_REMOVED_PORTS_swf_port_group=scan_out
step floorplan-swf_port_group python3 tests/check_floorplan.py --build build --platform "$FLOW_HOME/platforms/asap7" \
  --pending signoff/pending swf_port_group
step early-swf_port_group make early-swf_port_group EARLY_INPUT_swf_port_group=build/swf_port_group/placed.def
step synth-swf_planes make synth-swf_planes
step early-swf_planes make early-swf_planes
step synth-swf_slice make synth-swf_slice
step early-swf_slice make early-swf_slice

# The 1100 MHz grade: its lock, design and bench checks, with the bench's
# clock at the grade's period, and every level's constraints before routing.
step grade-1100-bench make GRADE=1100 bench BENCH_CHECKS=lock,design,bench SIGNOFF_RUN="signoff run -j 12"
step grade-1100-synth make GRADE=1100 synth
step grade-1100-place-swf_port_group make GRADE=1100 placed-swf_port_group
step grade-1100-early-swf_port_group make GRADE=1100 early-swf_port_group \
  EARLY_INPUT_swf_port_group=build/grade_1100/swf_port_group/placed.def
step grade-1100-early-swf_planes make GRADE=1100 early-swf_planes
step grade-1100-early-swf_slice make GRADE=1100 early-swf_slice

# Revision A1: its lock, design and bench checks, and its ring reset run on
# revision A's RTL, which must fail.
step a1-bench make bench-a1 SIGNOFF_RUN="signoff run -j 12"
step a1-cases make a1-cases

# SUMMARY
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
