# MUTANT SURVIVORS
# The stress wrapper runs the simulator, and the equivalence wrapper writes
# the reference, synthesizes the mutant copy and runs the checker on both.
SURVIVOR_STRESS := env SIMULATOR=$(SIMULATOR) bash tools/survivors_stress.sh
SURVIVOR_PROOF_BUDGET_S := 1800
SURVIVOR_EQUIVALENCE := python3 tools/survivors_equivalence.py --threads 1 --budget $(SURVIVOR_PROOF_BUDGET_S) \
                        $(addprefix --liberty ,$(ASAP7_SS_LIBERTY)) --clock clk --clock ring_clk \
                        --reset rst_n=0 --reset ring_rst_n=0 --constant scan_en=0 --constant scan_en_ring=0
