# Reads the bench's sources from the design file and checks the run list, for
# the scripts that run the bench in the simulator. Our own models of the SRAM
# and the clock gate stand in for the kit's cells.
if ! design=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["bench"]["top"])
print(design["bench"].get("timescale", "1ns/1ps"))
print("\n".join(design["files"] + design["bench"]["files"]))' "$design_file"); then
  echo "$design_file cannot be read"
  echo "0 passed, 1 failed"
  exit 1
fi
mapfile -t fields <<< "$design"
top=${fields[0]}
timescale=${fields[1]}
sources=("${fields[@]:2}" rtl/sim/*.sv)

if [ ! -s "$runs" ]; then
  echo "no runs in $runs"
  echo "0 passed, 1 failed"
  exit 1
fi
