#!/bin/bash
set -u
cd "$(dirname "$0")/.."

simulator=${SIMULATOR:-poppy}
seconds=${STRESS_SECONDS:-1800}
if [ $# -lt 5 ]; then
  echo "usage: tools/survivors_stress.sh LOG SEED CYCLES unknown|zero|random SOURCE..." >&2
  exit 2
fi
log=$1
seed=$2
cycles=$3
start=$4
shift 4
mkdir -p "$(dirname "$log")"

if ! command -v "$simulator" > /dev/null; then
  echo "the simulator $simulator is not installed" | tee "$log"
  exit 1
fi

# START STATE
# A random start draws every register and memory word of both copies apart,
# so a copy can never agree with the other by sharing an unreset value.
case "$start" in
  unknown) options=() ;;
  zero) options=(--x-initial 0) ;;
  random) options=("--two-state=random:$seed" --two-state-module swf_slice --two-state-module swf_slice_mutant) ;;
  *) echo "unknown start state $start" | tee "$log"; exit 2 ;;
esac

# PINNING
# The simulator keeps a second thread beside its one simulating thread, so a
# run is held to the CPU that STRESS_CPU names, where one is named.
pin=()
if [ -n "${STRESS_CPU:-}" ]; then
  pin=(taskset -c "$STRESS_CPU")
fi

"${pin[@]}" timeout "$seconds" "$simulator" sim --threads 1 --build-threads 1 --timescale 1ns/1ps --seed "$seed" \
  --top swf_survivors_stress_tb "${options[@]}" "$@" +seed="$seed" +cycles="$cycles" < /dev/null > "$log" 2>&1
