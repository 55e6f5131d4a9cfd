SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.DEFAULT_GOAL := synth

BUILD := build
PARTITIONS := swf_port_group swf_planes
TOP := swf_slice
LEVELS := $(PARTITIONS) $(TOP)
SIGNOFF_RUN := signoff run -j 4

# GRADES
# A faster grade builds the same RTL in a build folder of its own, from design
# files and sign-off configurations named with the grade (make GRADE=1100
# ...). Its design file gives the core period, which every SDC reads from
# CORE_PERIOD_PS; the base leaves it unset and its SDCs take 1,000 ps.
GRADES := 1100
GRADE ?=
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of the grades: $(GRADES))
endif
BUILD := build/grade_$(GRADE)
LAYOUT_BUILD := $(BUILD)
GRADE_SUFFIX := _$(GRADE)
export CORE_PERIOD_PS := $(shell python3 -c 'import json, sys; print(round(1000 * json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]))' designs/$(TOP)_$(GRADE).json)
else
unexport CORE_PERIOD_PS
endif

include tools/tools.mk
-include flow/layout.mk
-include model/murphi/model.mk

# DESIGN FILES
# Each level's sources and clocks are read from its design file.
design_query = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(2)))' designs/$(1)$(GRADE_SUFFIX).json)
rtl_files = $(call design_query,$(1),design["files"])
clock_ports = $(call design_query,$(1),[clock["port"] for clock in design["clocks"]])

# The top keeps the partitions as black boxes without timing views. Read when
# present, the views made the top's netlist depend on whether the partitions
# had been laid out first, so a clean build gave another netlist. Between the
# partitions the top holds only its register stage and wires, and its layout
# times and repairs every path through a partition's pins against the views.
BLACKBOXES_$(TOP) := $(PARTITIONS)
BLOCK_VIEWS_$(TOP) :=

# SYNTHESIS
define synthesis_rule
$(BUILD)/synth/$(1)/$(1).v: designs/$(1).json constraints/$(1)_func.sdc tools/synth.tcl $(call rtl_files,$(1))
	mkdir -p $$(@D)
	$(SYNTHESIZE) $(1) $$(@D) constraints/$(1)_func.sdc $(SYNTHESIS_THREADS) \
	  "$(BLACKBOXES_$(1))" "$(BLOCK_VIEWS_$(1))" $(call rtl_files,$(1)) 2>&1 | tee $$(@D)/synth.log

synth-$(1): $(BUILD)/synth/$(1)/$(1).v
	cat $(BUILD)/synth/$(1)/counts.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level))))

synth: $(addprefix synth-,$(LEVELS))

# LAYOUT STAGES
# Each stage of a level's layout, by name, from the layout's make include.
LAYOUT_STAGES := floorplan grid scan global_place placed cts global_route routed eco final
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),\
  $(eval $(stage)-$(level): $(BUILD)/$(level)/$(stage).odb)))

# EQUIVALENCE
# The synthesized netlist is checked unless EQUIVALENCE_NETLIST_<level> names
# a later one. A netlist with stitched chains also names its scan outputs in
# EQUIVALENCE_REMOVED_PORTS_<level>, since the RTL ties them low. scan_en is
# held at 0, and each level names its other scan enables.
EQUIVALENCE_CONSTANTS_$(TOP) := scan_en_ring=0
equivalence-%: $(BUILD)/synth/$$*/$$*.v $$(EQUIVALENCE_NETLIST_$$*)
	$(CHECK_EQUIVALENCE) --folder $(BUILD)/equivalence/$* --top $* \
	  --netlist $(or $(EQUIVALENCE_NETLIST_$*),$(BUILD)/synth/$*/$*.v) --stages $(BUILD)/synth/$*/stages \
	  $(addprefix --clock ,$(call clock_ports,$*)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS_$*)) $(addprefix --constant ,$(EQUIVALENCE_CONSTANTS_$*)) \
	  $(call rtl_files,$*)

equivalence: $(addprefix equivalence-,$(LEVELS))

# The router writes the netlist of a placed database, as LEVEL/STAGE.v.
$(BUILD)/equivalence/netlists/%.v: $(BUILD)/%.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(basename $@).tcl
	$(ROUTER) -exit -no_init $(basename $@).tcl > $(basename $@).log 2>&1

# EARLY SIGN-OFF
# Constraints and taps of a level before routing, on its placed DEF where the
# layout names one in EARLY_INPUT_<level>, else on its synthesized netlist.
# The top's run takes the partitions' views where their layouts have written
# them, and else leaves out the paths through the partitions.
view_option = -D $(1)_$(2)=$(wildcard $(BUILD)/swf_$(1)/abstract/swf_$(1)_$(3).lib)
EARLY_OPTIONS_$(TOP) = $(foreach level,port_group planes,$(call view_option,$(level),slow,SS) \
                         $(call view_option,$(level),typical,TT) $(call view_option,$(level),fast,FF))

early-%: $(BUILD)/synth/$$*/$$*.v
	$(SIGNOFF_RUN) signoff/$*$(GRADE_SUFFIX).toml --early $(or $(EARLY_INPUT_$*),$(BUILD)/synth/$*/$*.v) --out $(BUILD)/early/$* \
	  $(EARLY_OPTIONS_$*)

early: $(addprefix early-,$(LEVELS))

# BENCH
# The bench's runs, its coverage and its mutants through sign-off.
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	$(SIGNOFF_RUN) signoff/$(TOP)$(GRADE_SUFFIX).toml --only $(BENCH_CHECKS) --out $(BUILD)/bench

# Every bench run in the simulator, and traced runs replayed on the reference model.
sim-bench:
	$(SIMULATE_BENCH) $(BUILD)/sim_bench

model-compare:
	$(COMPARE_MODEL) $(BUILD)/model_compare

.PHONY: sim-bench model-compare

# SIGN-OFF
# Every level is rebuilt to its final layout and judged, the partitions first,
# since the top's check of levels reads their runs. The layout's make include
# builds the final DEF and GDS that each configuration names, and may add the
# project's own sign-off scripts to SIGNOFF_SCRIPTS.
$(foreach level,$(LEVELS),$(eval LAYOUT_FINAL_$(level) ?= $(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds))

define signoff_rule
signoff-$(1): $(BUILD)/synth/$(1)/$(1).v $(LAYOUT_FINAL_$(1))
	$(SIGNOFF_RUN) signoff/$(1)$(GRADE_SUFFIX).toml $(if $(GRADE),--out $$(SIGNOFF_OUT)/$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level))))

signoff-$(TOP): $(addprefix signoff-,$(PARTITIONS))

signoff: $(addprefix signoff-,$(LEVELS)) $(SIGNOFF_SCRIPTS)

# PROJECT SIGN-OFF SCRIPTS
# Our own checks of what sign-off does not measure. They judge what is built
# and build nothing, so a missing input fails them. Each level is taken at its
# final layout where one exists, else at its placement, unless SCRIPTS_STAGE
# names the stage.
SCRIPTS_BUILD := $(BUILD)/signoff_scripts
SIGNOFF_OUT := $(BUILD)/signoff
script_stage = $(or $(SCRIPTS_STAGE),$(if $(wildcard $(BUILD)/$(1)/final.odb),final,placed))
script_netlist = $(SCRIPTS_BUILD)/netlists/$(1)/$(call script_stage,$(1)).v
script_def = $(BUILD)/$(1)/$(call script_stage,$(1)).def

# The router writes each level's netlist afresh from its database.
$(SCRIPTS_BUILD)/netlists/%.v: FORCE
	test -f $(BUILD)/$*.odb || { echo "$(BUILD)/$*.odb is missing" >&2; exit 1; }
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(BUILD)/$*.odb $@ > $(basename $@).tcl
	$(ROUTER) -exit -no_init $(basename $@).tcl > $(basename $@).log 2>&1

scan_shift_run = python3 tests/scan_shift.py $(1) $(2) --out $(or $(3),$(SCRIPTS_BUILD)/scan_shift/$(1)) --simulate "$(SIMULATE_NETLIST)"
SCAN_NETLISTS := $(foreach level,$(LEVELS),$(call script_netlist,$(level)))

scan-shift: $(SCAN_NETLISTS)
	status=0; \
	$(call scan_shift_run,swf_port_group,$(call script_netlist,swf_port_group)) || status=1; \
	$(call scan_shift_run,swf_planes,$(call script_netlist,swf_planes)) || status=1; \
	$(call scan_shift_run,swf_slice,$(SCAN_NETLISTS)) || status=1; \
	exit $$status

# Four-state runs on the RTL, the synthesized netlists and the netlists of the
# layouts.
synth_netlists = $(BUILD)/synth/swf_slice/swf_slice.v $(BUILD)/synth/swf_port_group/swf_port_group.v \
  $(BUILD)/synth/swf_planes/swf_planes.v
XCHECK_LAYOUT := $(call script_netlist,swf_slice) $(call script_netlist,swf_port_group) $(call script_netlist,swf_planes)

xcheck: $(XCHECK_LAYOUT)
	python3 tests/xcheck.py --out $(SCRIPTS_BUILD)/xcheck --simulate "$(SIMULATE_NETLIST)" --design designs/$(TOP).json \
	  --netlists synth $(synth_netlists) --netlists layout $(XCHECK_LAYOUT)

# Flat timing reads sign-off's netlist and parasitics of every level, or with
# FLAT_SOURCE=layout the router's own final netlist and parasitics.
FLAT_SOURCE ?= signoff
flat_netlist = $(if $(filter layout,$(FLAT_SOURCE)),$(SCRIPTS_BUILD)/netlists/$(1)/final.v,$(SIGNOFF_OUT)/$(1)/layout/final.v)
flat_spef = $(if $(filter layout,$(FLAT_SOURCE)),$(BUILD)/$(1)/final.spef,$(SIGNOFF_OUT)/$(1)/parasitics/{corner}.spef)
FLAT_INPUTS = $(foreach level,$(LEVELS),--netlist $(level)=$(call flat_netlist,$(level)) \
  --parasitics "$(level)=$(call flat_spef,$(level))" --layout $(level)=$(BUILD)/$(level)/final.def \
  $(if $(filter signoff,$(FLAT_SOURCE)),--report $(level)=$(SIGNOFF_OUT)/$(level)/report.json))
FLAT_TIMING = python3 tests/flat_timing.py --session "$(FLAT_TIMING_SESSION)" $(if $(wildcard signoff/pending),--pending signoff/pending) \
  $(if $(GRADE),--report-name flat_timing_$(GRADE))

flat-timing: $(if $(filter layout,$(FLAT_SOURCE)),$(foreach level,$(LEVELS),$(SCRIPTS_BUILD)/netlists/$(level)/final.v))
	$(FLAT_TIMING) --out $(SCRIPTS_BUILD)/flat_timing $(FLAT_INPUTS)

# Targets that sign-off does not measure, on each level's layout, the flat
# timing run and the sign-off reports.
check-targets:
	python3 tests/check_targets.py --platform $(PLATFORM_DIR) $(if $(wildcard signoff/pending),--pending signoff/pending) \
	  $(foreach level,$(LEVELS),--def $(level)=$(call script_def,$(level)) --report $(level)=$(SIGNOFF_OUT)/$(level)/report.json \
	    --final-netlist $(level)=$(call flat_netlist,$(level))) \
	  $(foreach level,$(PARTITIONS),--abstract $(level)=$(BUILD)/$(level)/abstract/$(level).lef) \
	  --flat-timing $(SCRIPTS_BUILD)/flat_timing

signoff-scripts:
	status=0; \
	for target in scan-shift xcheck flat-timing check-targets; do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "signoff-scripts: $$target failed"; }; \
	done; \
	exit $$status

# Within make signoff the scripts wait for every level's sign-off run.
signoff: signoff-scripts
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff-scripts: $(addprefix signoff-,$(LEVELS))
endif

# Each script fails on its bad input in tests/cases.
CASES := $(SCRIPTS_BUILD)/cases
# A case passes when its check exits with the failure that the case is made
# for, as the check itself reports it.
expect_failure = if $(1) > $(CASES)/$(strip $(2)).log 2>&1; then \
    echo "FAIL case $(strip $(2)): the check passed, log $(CASES)/$(strip $(2)).log"; exit 1; \
  elif grep -q '^FAIL $(strip $(3))' $(CASES)/$(strip $(2)).log; then \
    echo "PASS case $(strip $(2)): the check failed as it must"; grep '^FAIL $(strip $(3))' $(CASES)/$(strip $(2)).log; \
  else echo "FAIL case $(strip $(2)): no failure of $(strip $(3)), log $(CASES)/$(strip $(2)).log"; exit 1; fi

signoff-scripts-cases: $(SCRIPTS_BUILD)/netlists/swf_planes/placed.v $(SCRIPTS_BUILD)/netlists/swf_port_group/placed.v \
  $(SCRIPTS_BUILD)/netlists/swf_slice/placed.v
	mkdir -p $(CASES)/check_targets $(CASES)/check_floorplan/swf_slice
	sed -f tests/cases/check_floorplan_wrong_pin_side.sed flow/settings/swf_port_group.toml > $(CASES)/check_floorplan/wrong_pin_side.toml
	$(call expect_failure,python3 tests/check_floorplan.py --build $(BUILD) --platform $(PLATFORM_DIR) \
	  --settings swf_port_group=$(CASES)/check_floorplan/wrong_pin_side.toml swf_port_group,check_floorplan_wrong_pin_side,\
	  check_floorplan/swf_port_group/pin_sides)
	for level in $(PARTITIONS); do ln -sfn $(abspath $(BUILD))/$$level $(CASES)/check_floorplan/$$level; done
	sed -f tests/cases/check_floorplan_cut_partition_chain.sed $(BUILD)/swf_slice/placed.def > $(CASES)/check_floorplan/swf_slice/placed.def
	$(call expect_failure,python3 tests/check_floorplan.py --build $(CASES)/check_floorplan --platform $(PLATFORM_DIR) \
	  $(LEVELS),check_floorplan_cut_partition_chain,check_floorplan/swf_slice/chain_count)
	sed -f tests/cases/check_floorplan_ring_enable_on_scan_en.sed $(BUILD)/swf_slice/placed.def > $(CASES)/check_floorplan/swf_slice/placed.def
	$(call expect_failure,python3 tests/check_floorplan.py --build $(CASES)/check_floorplan --platform $(PLATFORM_DIR) \
	  $(LEVELS),check_floorplan_ring_enable_on_scan_en,check_floorplan/swf_slice/scan_enable_tree)
	sed -f tests/cases/scan_shift_open_chain.sed $< > $(CASES)/scan_shift_open_chain.v
	$(call expect_failure,$(call scan_shift_run,swf_planes,$(CASES)/scan_shift_open_chain.v,$(CASES)/scan_shift_open_chain),scan_shift_open_chain,\
	  scan_shift/swf_planes/chain_0)
	sed -f tests/cases/scan_shift_stuck_enable.sed $< > $(CASES)/scan_shift_stuck_enable.v
	$(call expect_failure,$(call scan_shift_run,swf_planes,$(CASES)/scan_shift_stuck_enable.v,$(CASES)/scan_shift_stuck_enable),\
	  scan_shift_stuck_enable,scan_shift/swf_planes/chain_0)
	sed -f tests/cases/xcheck_drain_without_reset.sed rtl/swf_egress.sv > $(CASES)/swf_egress.sv
	$(call expect_failure,python3 tests/xcheck.py --out $(CASES)/xcheck --simulate "$(SIMULATE_NETLIST)" \
	  --design designs/$(TOP).json --replace rtl/swf_egress.sv=$(CASES)/swf_egress.sv,xcheck_drain_without_reset,xcheck/rtl)
	$(call expect_failure,$(FLAT_TIMING) --out $(CASES)/flat_timing \
	  $(shell cat tests/cases/flat_timing_without_parasitics.args),flat_timing_without_parasitics,flat_timing/func/SS/annotation)
	sed -f tests/cases/check_targets_wide_channel.sed $(BUILD)/swf_slice/placed.def > $(CASES)/check_targets/swf_slice.def
	$(call expect_failure,python3 tests/check_targets.py --platform $(PLATFORM_DIR) \
	  $(foreach level,$(PARTITIONS),--def $(level)=$(BUILD)/$(level)/placed.def \
	    --abstract $(level)=$(BUILD)/$(level)/abstract/$(level).lef) \
	  --def swf_slice=$(CASES)/check_targets/swf_slice.def \
	  $(foreach level,$(LEVELS),--report $(level)=tests/cases/check_targets_ir/$(level).json),check_targets_wide_channel,\
	  check_targets/swf_slice/channels)
	$(call expect_failure,python3 tests/check_targets.py --platform $(PLATFORM_DIR) \
	  $(foreach level,$(PARTITIONS),--def $(level)=$(BUILD)/$(level)/placed.def \
	    --abstract $(level)=$(BUILD)/$(level)/abstract/$(level).lef) \
	  --def swf_slice=$(BUILD)/swf_slice/placed.def \
	  $(foreach level,$(LEVELS),--report $(level)=tests/cases/check_targets_ir/$(level).json),check_targets_ir_over,\
	  check_targets/ir_drop:)

FORCE:

.PHONY: scan-shift xcheck flat-timing check-targets signoff-scripts signoff-scripts-cases FORCE

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci.sh

# PROTOCOL MODEL
ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "model/murphi/model.mk is missing, so the protocol models cannot run" >&2
	@false
endif

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equivalence $(BUILD)/early $(BUILD)/bench

.PHONY: synth equivalence early bench signoff ci model clean $(addprefix synth-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) \
  $(foreach level,$(LEVELS),$(addsuffix -$(level),$(LAYOUT_STAGES)))

# REVISION B, HAND-OFF AND FURTHER SCRIPTS
# A grade takes the hand-off and the cell kinds. Revision B's ECO and the
# mutant survivors' runs belong to the base alone.
ifeq ($(GRADE),)
-include eco/eco.mk eco/revision_a1.mk eco/revision_a1_layout.mk tests/survivors.mk
endif
-include flow/handoff.mk tests/cell_kinds.mk

# THE GRADES
# make signoff builds and judges every grade after the base, each in its own
# make, whose sign-off runs take their turn with the base's.
ifeq ($(GRADE),)
grade-%-signoff:
	$(MAKE) --no-print-directory GRADE=$* signoff

signoff: $(foreach grade,$(GRADES),grade-$(grade)-signoff)
endif
