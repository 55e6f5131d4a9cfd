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

include tools/tools.mk
-include flow/layout.mk
-include model/murphi/model.mk

# DESIGN FILES
# Each level's sources and clocks are read from its design file.
design_query = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(2)))' designs/$(1).json)
rtl_files = $(call design_query,$(1),design["files"])
clock_ports = $(call design_query,$(1),[clock["port"] for clock in design["clocks"]])

# The top keeps the partitions as black boxes, timed by their slow views once
# their layouts have written them.
BLACKBOXES_$(TOP) := $(PARTITIONS)
BLOCK_VIEWS_$(TOP) = $(wildcard $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level)_SS.lib))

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
LAYOUT_STAGES := floorplan grid scan global_place placed global_route
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),\
  $(eval $(stage)-$(level): $(BUILD)/$(level)/$(stage).odb)))

# EQUIVALENCE
# The synthesized netlist is checked unless EQUIVALENCE_NETLIST_<level> names
# a later one. A netlist with stitched chains also names its scan outputs in
# EQUIVALENCE_REMOVED_PORTS_<level>, since the RTL ties them low.
equivalence-%: $(BUILD)/synth/$$*/$$*.v $$(EQUIVALENCE_NETLIST_$$*)
	$(CHECK_EQUIVALENCE) --folder $(BUILD)/equivalence/$* --top $* \
	  --netlist $(or $(EQUIVALENCE_NETLIST_$*),$(BUILD)/synth/$*/$*.v) --stages $(BUILD)/synth/$*/stages \
	  $(addprefix --clock ,$(call clock_ports,$*)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS_$*)) $(call rtl_files,$*)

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
	$(SIGNOFF_RUN) signoff/$*.toml --early $(or $(EARLY_INPUT_$*),$(BUILD)/synth/$*/$*.v) --out $(BUILD)/early/$* \
	  $(EARLY_OPTIONS_$*)

early: $(addprefix early-,$(LEVELS))

# BENCH
bench:
	$(SIGNOFF_RUN) signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/bench

# SIGN-OFF
# Every level is rebuilt to its final layout and judged, the partitions first,
# since the top's check of levels reads their runs. The layout's make include
# builds the final DEF and GDS that each configuration names, and may add the
# project's own sign-off scripts to SIGNOFF_SCRIPTS.
$(foreach level,$(LEVELS),$(eval LAYOUT_FINAL_$(level) ?= $(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds))

define signoff_rule
signoff-$(1): $(BUILD)/synth/$(1)/$(1).v $(LAYOUT_FINAL_$(1))
	$(SIGNOFF_RUN) signoff/$(1).toml
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level))))

signoff-$(TOP): $(addprefix signoff-,$(PARTITIONS))

signoff: $(addprefix signoff-,$(LEVELS)) $(SIGNOFF_SCRIPTS)

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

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
