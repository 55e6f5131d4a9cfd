A1 := $(BUILD)/a1
A1_PATCHES := $(sort $(wildcard eco/revision_a1_*.patch))
A1_PATCHED_FILES := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(A1_PATCHES) | sort -u)
A1_FOLDERS := $(sort rtl $(foreach file,$(A1_PATCHED_FILES),$(firstword $(subst /, ,$(file)))))

# PATCHED SOURCES
# As for revision B, each folder that a patch names is copied afresh and every
# patch applied to the copy, so the committed sources stay those of revision A.
$(A1)/sources.txt: $(A1_PATCHES) $(shell find $(A1_FOLDERS) -type f)
	rm -rf $(addprefix $(A1)/,$(A1_FOLDERS))
	mkdir -p $(A1)
	cp -r $(A1_FOLDERS) $(A1)/
	for patch in $(A1_PATCHES); do patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(A1) < $$patch || exit 1; done
	printf '%s\n' $(A1_PATCHED_FILES) > $@

# DESIGN FILE
$(A1)/designs/swf_slice.json: designs/swf_slice.json eco/revision_b_design.py $(A1)/sources.txt
	python3 eco/revision_b_design.py $< $@ --folder $(A1) --revision A1 $(addprefix --patch ,$(A1_PATCHES))

a1_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# SYNTHESIS
# The patched top, by the same script and with the partitions as black boxes,
# as revision A's top. Sign-off proves A1's final netlist against it.
$(A1)/synth/swf_slice/swf_slice.v: $(A1)/designs/swf_slice.json constraints/swf_slice_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIZE) swf_slice $(@D) constraints/swf_slice_func.sdc $(SYNTHESIS_THREADS) \
	  "$(BLACKBOXES_$(TOP))" "$(BLOCK_VIEWS_$(TOP))" $(call a1_files,$<) 2>&1 | tee $(@D)/synth.log

synth-a1: $(A1)/synth/swf_slice/swf_slice.v
	cat $(A1)/synth/swf_slice/counts.txt

# BENCH
# Every bench run on A1 in the simulator, and A1's lock, design and bench
# checks through sign-off. The patched bench writes every enable after each
# ring reset.
sim-bench-a1: $(A1)/designs/swf_slice.json
	DESIGN=$< $(SIMULATE_BENCH) $(A1)/sim_bench

A1_BENCH_CHECKS := lock,design,bench

bench-a1: $(A1)/designs/swf_slice.json
	$(SIGNOFF_RUN) signoff/swf_slice_a1.toml --only $(A1_BENCH_CHECKS) --out $(A1)/signoff_bench -D a1=$(A1)

# BAD INPUT
# A1's bench on revision A's RTL: the ring reset leaves every port open, so
# the ring reset run must fail where a port takes cells before its enable is
# written. The same run passes on A1.
A1_CASES := $(A1)/cases
A1_CASE_RUNS := tests/cases/revision_a1_enable_after_ring_reset.txt

$(A1_CASES)/revision_a.json: designs/swf_slice.json eco/revision_b_design.py $(A1)/sources.txt
	python3 eco/revision_b_design.py $< $@ --folder $(A1) --revision A1 --patch eco/revision_a1_bench.patch

a1-cases: $(A1)/designs/swf_slice.json $(A1_CASES)/revision_a.json
	DESIGN=$(A1)/designs/swf_slice.json $(SIMULATE_BENCH) $(A1_CASES)/on_a1 $(A1_CASE_RUNS)
	if DESIGN=$(A1_CASES)/revision_a.json $(SIMULATE_BENCH) $(A1_CASES)/on_revision_a $(A1_CASE_RUNS) \
	    > $(A1_CASES)/on_revision_a.log 2>&1; then \
	  echo "FAIL case revision_a1_enable_after_ring_reset: the run passed on revision A, log $(A1_CASES)/on_revision_a.log"; exit 1; \
	elif grep -q 'before its enable is written' $(A1_CASES)/on_revision_a/*.log; then \
	  echo "PASS case revision_a1_enable_after_ring_reset: the run failed on revision A as it must"; \
	  grep -h -m 3 'before its enable is written' $(A1_CASES)/on_revision_a/*.log; \
	else echo "FAIL case revision_a1_enable_after_ring_reset: no port was seen open, log $(A1_CASES)/on_revision_a.log"; exit 1; fi

.PHONY: synth-a1 sim-bench-a1 bench-a1 a1-cases
