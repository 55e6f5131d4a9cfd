# MUTANT SURVIVORS
# Outside CI. A survivor must agree with the slice at every port in every
# cycle, and each mutant of the bad inputs, which sign-off's bench catches,
# must differ.
include tools/survivors.mk

SURVIVORS_BUILD := $(BUILD)/survivors
SURVIVORS_CYCLES ?= 2000000
SURVIVORS_RUNS ?= 1:random,2:random,3:zero,4:unknown
SURVIVORS_CPUS ?=
SURVIVORS = python3 tests/survivors.py --simulate "$(SURVIVOR_STRESS)" --cycles $(SURVIVORS_CYCLES) \
  --runs $(SURVIVORS_RUNS) $(if $(SURVIVORS_CPUS),--cpus $(SURVIVORS_CPUS))

# Revision B's cases are patches of the revision-B RTL, which both copies
# take from revision A's sources with the ECO's patches (eco/eco.mk) applied.
SURVIVORS_REVB = $(SURVIVORS) $(addprefix --revision-patch ,$(REVB_PATCHES))

survivors:
	status=0; \
	$(SURVIVORS) --cases tests/cases/survivors/survivors.txt --out $(SURVIVORS_BUILD)/stress || status=1; \
	$(SURVIVORS_REVB) --cases tests/cases/survivors/survivors_revb.txt --out $(SURVIVORS_BUILD)/stress_revb || status=1; \
	exit $$status

survivors-cases:
	status=0; \
	$(SURVIVORS) --cases tests/cases/survivors/killed.txt --out $(SURVIVORS_BUILD)/cases || status=1; \
	$(SURVIVORS_REVB) --cases tests/cases/survivors/killed_revb.txt --out $(SURVIVORS_BUILD)/cases_revb || status=1; \
	exit $$status

survivors-revb:
	$(SURVIVORS_REVB) --cases tests/cases/survivors/survivors_revb.txt --out $(SURVIVORS_BUILD)/stress_revb

survivors-revb-cases:
	$(SURVIVORS_REVB) --cases tests/cases/survivors/killed_revb.txt --out $(SURVIVORS_BUILD)/cases_revb

.PHONY: survivors survivors-cases survivors-revb survivors-revb-cases

# PROOFS
# The equivalence checker compares the slice with the mutant copy from the
# reset on. A case passes only on a proof, and a bad input only on a
# difference that the checker names.
SURVIVORS_PROOF_CASES ?= port_group_24
SURVIVORS_PROOF_BAD_CASES ?= port_group_26
SURVIVORS_PROVE = python3 tests/survivors.py --prove "$(SURVIVOR_EQUIVALENCE)"

survivors-proof:
	$(SURVIVORS_PROVE) --cases tests/cases/survivors/survivors.txt --only $(SURVIVORS_PROOF_CASES) --out $(SURVIVORS_BUILD)/proof

survivors-proof-cases:
	$(SURVIVORS_PROVE) --cases tests/cases/survivors/killed.txt --only $(SURVIVORS_PROOF_BAD_CASES) --out $(SURVIVORS_BUILD)/proof_cases

# Revision B's top survivor 6 differs in the stress runs, so its proof
# passes only when the checker names a difference.
SURVIVORS_REVB_PROOF_MEMORY_GB ?= 6
SURVIVORS_REVB_PROVE = python3 tests/survivors.py --prove "$(SURVIVOR_EQUIVALENCE) --memory $(SURVIVORS_REVB_PROOF_MEMORY_GB)" \
  $(addprefix --revision-patch ,$(REVB_PATCHES))

survivors-revb-top-6:
	$(SURVIVORS_REVB_PROVE) --cases tests/cases/survivors/killed_revb.txt --only top_revb_6 --out $(SURVIVORS_BUILD)/proof_revb_top_6

.PHONY: survivors-proof survivors-proof-cases survivors-revb-top-6

# FOUR-STATE START
survivors-four-state:
	$(SURVIVORS) --cases tests/cases/survivors/four_state.txt --out $(SURVIVORS_BUILD)/four_state

.PHONY: survivors-four-state

# FOUR-STATE RESET CHECK
# The project's four-state reset check on the RTL with top 25 applied. The
# target passes when the check fails, as the unknown cursor says it must.
SURVIVORS_XCHECK := $(SURVIVORS_BUILD)/xcheck_top_25
SURVIVORS_XCHECK_FILES := rtl/swf_dispatcher.sv rtl/swf_port_group.sv rtl/swf_slice.sv

survivors-xcheck:
	rm -rf $(SURVIVORS_XCHECK)
	mkdir -p $(SURVIVORS_XCHECK)/copy/rtl
	cp $(SURVIVORS_XCHECK_FILES) $(SURVIVORS_XCHECK)/copy/rtl/
	patch -p1 --forward -d $(SURVIVORS_XCHECK)/copy -i $(abspath tests/cases/survivors/top_25.patch)
	if python3 tests/xcheck.py --out $(SURVIVORS_XCHECK)/run --simulate "$(SIMULATE_NETLIST)" --design designs/$(TOP).json \
	  $(foreach file,$(SURVIVORS_XCHECK_FILES),--replace $(file)=$(SURVIVORS_XCHECK)/copy/$(file)) \
	  > $(SURVIVORS_XCHECK)/xcheck.log 2>&1; then \
	  echo "FAIL: the four-state reset check passed on top 25, log $(SURVIVORS_XCHECK)/xcheck.log"; exit 1; \
	elif grep -q 'XCHECK cycle .* is unknown' $(SURVIVORS_XCHECK)/xcheck.log; then \
	  echo "PASS: the four-state reset check fails on top 25"; grep -m 3 'FAIL xcheck/rtl\|XCHECK cycle' $(SURVIVORS_XCHECK)/xcheck.log; \
	else echo "FAIL: no unknown output in the RTL run, log $(SURVIVORS_XCHECK)/xcheck.log"; exit 1; fi

.PHONY: survivors-xcheck
