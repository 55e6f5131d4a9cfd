#!/bin/bash
set -u
cd "$(dirname "$0")/.."

simulator=${SIMULATOR:-poppy}
seconds=${SIMULATION_SECONDS:-1800}
cells=yes
if [ "${1:-}" = "--rtl" ]; then
  cells=no
  shift
fi
if [ $# -lt 3 ]; then
  echo "usage: tools/simulate.sh [--rtl] TOP LOG SOURCE..." >&2
  exit 2
fi
top=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# CELL MODELS
# Netlists take the kit's RVT models as a library, with wrappers for the LVT
# and SLVT cells, and our own models of the clock gate and the SRAM, which
# stand among the sources and so replace the kit's.
libraries=()
options=()
if [ "$cells" = yes ]; then
  if ! models=$(python3 tests/kit_models.py "$(dirname "$log")/threshold_wrappers.v"); then
    echo "the kit's cell models cannot be listed" | tee "$log"
    exit 1
  fi
  while read -r model; do
    libraries+=(-v "$model")
  done <<< "$models"
  options+=(-nospecify)
fi

if ! command -v "$simulator" > /dev/null; then
  echo "the simulator $simulator is not installed" | tee "$log"
  exit 1
fi
timeout "$seconds" "$simulator" sim --threads 1 --build-threads 4 --timescale 1ns/1ps "${options[@]}" --top "$top" \
  rtl/sim/*.sv "$@" "${libraries[@]}" < /dev/null > "$log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  echo "the simulation ran past $seconds s" >> "$log"
fi
exit "$status"
