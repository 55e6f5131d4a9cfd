#!/bin/bash
set -u
cd "$(dirname "$0")/.."

router=${ROUTER:-laypnr}
seconds=${FLAT_TIMING_SECONDS:-1800}
threads=${FLAT_TIMING_THREADS:-4}
if [ $# -ne 1 ]; then
  echo "usage: tools/flat_timing.sh LOG (the session's inputs come in FLAT_* variables)" >&2
  exit 2
fi
log=$1
mkdir -p "$(dirname "$log")"

if ! command -v "$router" > /dev/null; then
  echo "the router $router is not installed" | tee "$log"
  exit 1
fi
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} timeout "$seconds" \
  "$router" -exit -no_init -threads "$threads" tests/flat_timing.tcl < /dev/null > "$log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  echo "the timing session ran past $seconds s" >> "$log"
fi
exit "$status"
