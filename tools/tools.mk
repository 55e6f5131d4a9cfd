# COMMANDS
SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# SYNTHESIS
SYNTHESIZE := $(SYNTHESIS) tools/synth.tcl
SYNTHESIS_THREADS := 4

# EQUIVALENCE
# Every SS library of the kit is listed, since a placed netlist may hold scan
# flops, lockup latches and repair buffers of any threshold.
ASAP7_LIBRARY_FOLDER := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBERTY := $(foreach family,SEQ INVBUF SIMPLE AO OA,$(foreach threshold,RVT LVT SLVT, \
                      $(wildcard $(ASAP7_LIBRARY_FOLDER)/asap7sc7p5t_$(family)_$(threshold)_SS_nldm_*.lib*))) \
                    $(ASAP7_LIBRARY_FOLDER)/fakeram7_64x256.lib
EQUIVALENCE_THREADS := 4
EQUIVALENCE_BUDGET_S := 1800
CHECK_EQUIVALENCE := python3 tools/eqcheck_run.py --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET_S) \
                     $(addprefix --liberty ,$(ASAP7_SS_LIBERTY))

# SIMULATION
SIMULATE_BENCH := SIMULATOR=$(SIMULATOR) bash tools/bench.sh
COMPARE_MODEL := SIMULATOR=$(SIMULATOR) bash tools/model_compare.sh

# PROJECT SIGN-OFF SCRIPTS
SIMULATE_NETLIST := env SIMULATOR=$(SIMULATOR) bash tools/simulate.sh
FLAT_TIMING_SESSION := env ROUTER=$(ROUTER) FLAT_TIMING_THREADS=2 bash tools/flat_timing.sh
