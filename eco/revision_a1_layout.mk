A1 ?= $(BUILD)/a1
A1_LAYOUT := $(A1)/swf_slice
# Revision A's top, which revision A1 starts from
A1_START ?= $(LAYOUT_BUILD)/swf_slice
# Highest layer of the change, and the layers and vias above it that stay
A1_TOP_LAYER := M4
A1_HELD_LAYERS := M5,M6,M7,M8,M9,V4,V5,V6,V7,V8,V9
A1_ENABLE_PINS := *port_enable*/D
A1_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# Revision A's partitions are read where they stand, and never rebuilt from here.
A1_INPUTS := flow/load.tcl $(A1_LAYOUT)/settings.tcl $(ROUTER_HOOKS)

# START
# Revision A's final database, DEF and parasitics are copied whenever they
# differ from the copies, and revision A is never rebuilt from here: make
# signoff builds it first.
A1_START_FILES := $(addprefix $(A1_LAYOUT)/start.,odb def spef)

$(A1_START_FILES) &: A1_ALWAYS
	mkdir -p $(A1_LAYOUT)
	for kind in odb def spef; do \
	  test -f $(A1_START)/final.$$kind || { echo "revision A1: $(A1_START)/final.$$kind is missing" >&2; exit 1; }; \
	  cmp -s $(A1_START)/final.$$kind $(A1_LAYOUT)/start.$$kind || cp $(A1_START)/final.$$kind $(A1_LAYOUT)/start.$$kind; \
	done

A1_ALWAYS:
.PHONY: A1_ALWAYS

$(A1_LAYOUT)/settings.tcl: flow/settings/swf_slice.toml flow/settings.py
	mkdir -p $(@D)
	$(PYTHON) flow/settings.py $< $@

# SPARES
# The plan maps each node's change onto the nearest free spares, and the
# session rewires them and writes the patched DEF without the wiring of the
# nets that are routed anew.
A1_PLAN := $(addprefix $(A1_LAYOUT)/eco/,database.tsv patched.def route_nets.txt new_pins.txt spares_used.tsv nets_changed.tsv)

$(A1_PLAN) &: $(A1_LAYOUT)/start.odb eco/revision_a1.tcl eco/revision_a1.py $(A1_INPUTS)
	$(call layout_run,swf_slice,$(A1_LAYOUT),eco/revision_a1.tcl,A1_TOP_LAYER=$(A1_TOP_LAYER),revision_a1)

# HELD ROUTING
# A scratch session read from the patched DEF holds every other net as
# special wiring and routes the changed nets, and their wiring is spliced
# into revision A's DEF. The splice fails if a held layer changed.
# The second session routes the same nets again, and a branch whose wire met
# a held net in the first joins its reset net at the next nearest segment.
A1_ROUTE_VARIABLES = A1_TOP_LAYER=$(A1_TOP_LAYER) A1_ROUTE_DEF=$(A1_LAYOUT)/eco/patched.def \
  A1_ROUTE_NETS=$(A1_LAYOUT)/eco/route_nets.txt A1_NEW_PINS=$(A1_LAYOUT)/eco/new_pins.txt
$(A1_LAYOUT)/eco/routed_scratch.def $(A1_LAYOUT)/eco/routed_nets.txt $(A1_LAYOUT)/reports/a1_route.txt &: \
	  $(A1_LAYOUT)/eco/patched.def $(A1_LAYOUT)/eco/route_nets.txt $(A1_LAYOUT)/eco/new_pins.txt eco/revision_a1_route.tcl \
	  $(A1_INPUTS)
	rm -f $(A1_LAYOUT)/eco/junction_skip.txt
	$(call layout_run,swf_slice,$(A1_LAYOUT),eco/revision_a1_route.tcl,$(A1_ROUTE_VARIABLES) A1_ROUTE_FIRST=1,revision_a1_route)
	touch $(A1_LAYOUT)/eco/junction_skip.txt
	$(call layout_run,swf_slice,$(A1_LAYOUT),eco/revision_a1_route.tcl,$(A1_ROUTE_VARIABLES) \
	  A1_JUNCTION_SKIP=$(A1_LAYOUT)/eco/junction_skip.txt,revision_a1_route_second)
	cat $(A1_LAYOUT)/reports/a1_route.txt

$(A1_LAYOUT)/eco/spliced.def: $(A1_LAYOUT)/start.def $(A1_LAYOUT)/eco/patched.def $(A1_LAYOUT)/eco/routed_scratch.def \
	  $(A1_LAYOUT)/eco/routed_nets.txt eco/held_route.py eco/layer_changes.py
	$(PYTHON) eco/held_route.py $(A1_LAYOUT)/start.def $(A1_LAYOUT)/eco/patched.def $(A1_LAYOUT)/eco/routed_scratch.def \
	  $(A1_LAYOUT)/eco/routed_nets.txt $@.new
	$(PYTHON) eco/layer_changes.py $(A1_LAYOUT)/start.def $@.new --lef $(A1_TECH_LEF) --hold $(A1_HELD_LAYERS)
	mv $@.new $@

# FINAL VIEWS
# The final DEF is written from the spliced one and must equal it.
$(A1_LAYOUT)/final.odb $(A1_LAYOUT)/final.def $(A1_LAYOUT)/final.spef $(A1_LAYOUT)/final.v &: $(A1_LAYOUT)/eco/spliced.def \
	  eco/revision_a1_finish.tcl $(A1_INPUTS)
	$(call layout_run,swf_slice,$(A1_LAYOUT),eco/revision_a1_finish.tcl,,revision_a1_finish)
	cmp $(A1_LAYOUT)/eco/spliced.def $(A1_LAYOUT)/final.def

$(A1_LAYOUT)/final.gds: $(A1_LAYOUT)/final.def flow/gds.py
	for file in $(partition_lefs) $(partition_gds); do test -f $$file || { echo "revision A1: $$file is missing" >&2; exit 1; }; done
	$(PYTHON) flow/gds.py $< $@ --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS) $(partition_lefs),--lef $(lef)) \
	  $(foreach gds,$(partition_gds) $(GDS_CELLS),--cells $(gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(A1_LAYOUT)/logs/gds.log 2>&1

# CHECKS
# Antennas, wiring faults and the router's rule check on the whole top, for
# revision A's layout and for revision A1's.
$(A1_LAYOUT)/reports/a1_checks_%.txt: $(A1_LAYOUT)/%.def eco/revision_a1_check.tcl $(A1_INPUTS)
	$(call layout_run,swf_slice,$(A1_LAYOUT),eco/revision_a1_check.tcl,A1_CHECK_NAME=$*,revision_a1_check_$*)

# Revision A1 may add no fault to revision A's counts.
$(A1_LAYOUT)/reports/a1_checks.txt: $(A1_LAYOUT)/reports/a1_checks_start.txt $(A1_LAYOUT)/reports/a1_checks_final.txt
	paste $^ | awk '{ print $$1, $$2, $$4; if ($$1 != $$3) { print "FAIL a1_checks: unmatched lines"; bad = 1 } \
	  else if ($$4 > $$2) { print "FAIL a1_checks/" $$1 ": " $$4 " in revision A1 against " $$2 " in revision A"; bad = 1 } } \
	  END { exit bad }' > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# Shapes changed on each layer against revision A, and the nets that hold them.
$(A1_LAYOUT)/eco/layer_changes.txt: $(A1_LAYOUT)/start.def $(A1_LAYOUT)/final.def eco/layer_changes.py
	$(PYTHON) eco/layer_changes.py $(A1_LAYOUT)/start.def $(A1_LAYOUT)/final.def --lef $(A1_TECH_LEF) \
	  --hold $(A1_HELD_LAYERS) --nets $(A1_LAYOUT)/eco/nets_layers.tsv > $@.new
	mv $@.new $@

# TIMING
# Each mode and corner as for revision A, and the enable registers' slack
# with the top's worst slacks before and after the change.
define a1_report_rule
$(A1_LAYOUT)/reports/final_$(1)_$(2).txt: $(A1_LAYOUT)/final.odb $(A1_LAYOUT)/final.spef constraints/swf_slice_$(1).sdc \
	  flow/report.tcl $(A1_INPUTS)
	$$(call layout_run,swf_slice,$(A1_LAYOUT),flow/report.tcl,CORNER=$(2) MODE=$(1) SDC=constraints/swf_slice_$(1).sdc,report_$(1)_$(2))
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call a1_report_rule,$(mode),$(corner)))))

define a1_slack_rule
$(A1_LAYOUT)/reports/enable_slack_$(1)_$(2).txt: $(A1_LAYOUT)/$(1).odb $(A1_LAYOUT)/$(1).spef eco/revision_a1_slack.tcl \
	  constraints/swf_slice_func.sdc $(A1_INPUTS)
	$$(call layout_run,swf_slice,$(A1_LAYOUT),eco/revision_a1_slack.tcl,CORNER=$(2) A1_SLACK_STAGE=$(1) \
	  A1_ENABLE_PINS='$(A1_ENABLE_PINS)',enable_slack_$(1)_$(2))
endef
$(foreach stage,start final,$(foreach corner,$(REPORT_CORNERS),$(eval $(call a1_slack_rule,$(stage),$(corner)))))

A1_SLACKS := $(foreach corner,$(REPORT_CORNERS),$(foreach stage,start final,$(A1_LAYOUT)/reports/enable_slack_$(stage)_$(corner).txt))

$(A1_LAYOUT)/reports/enable_slack.txt: $(A1_SLACKS)
	{ printf '%-10s %-8s %s\n' stage corner figures; \
	  $(foreach corner,$(REPORT_CORNERS),$(foreach stage,start final,\
	    printf '%-10s %-8s %s\n' $(stage) $(corner) "$$(grep '_ps ' $(A1_LAYOUT)/reports/enable_slack_$(stage)_$(corner).txt | tr '\n' ' ')";)) \
	} > $@.new
	mv $@.new $@

# PICTURES
# The changed nets alone over the cells, at the change and over the die. The
# GUI does not pass on the exit status of a script, so the pictures are
# looked for.
A1_PICTURES := $(A1_LAYOUT)/pictures/a1_change.png $(A1_LAYOUT)/pictures/a1_die.png
A1_PICTURE_WIDTH ?= 1600

$(A1_PICTURES) &: $(A1_LAYOUT)/final.def $(A1_LAYOUT)/eco/routed_nets.txt $(A1_LAYOUT)/eco/spares_used.tsv \
	  eco/revision_a1_picture.tcl
	mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(A1_LAYOUT)/final.def) \
	  PICTURE_PNG=$(abspath $(A1_LAYOUT)/pictures/a1_die.png) PICTURE_ZOOM_PNG=$(abspath $(A1_LAYOUT)/pictures/a1_change.png) \
	  PICTURE_NETS=$(abspath $(A1_LAYOUT)/eco/routed_nets.txt) PICTURE_CELLS=$(abspath $(A1_LAYOUT)/eco/spares_used.tsv) \
	  PICTURE_WIDTH=$(A1_PICTURE_WIDTH) PARTITION_LEFS="$(abspath $(partition_lefs))" \
	  $(OPENROAD) -gui -no_init -no_splash eco/revision_a1_picture.tcl > $(A1_LAYOUT)/logs/picture.log 2>&1
	grep '^picture: ' $(A1_LAYOUT)/logs/picture.log
	test -f $(A1_LAYOUT)/pictures/a1_change.png && test -f $(A1_LAYOUT)/pictures/a1_die.png

# TARGETS
A1_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(A1_LAYOUT)/reports/final_$(mode)_$(corner).txt))

layout-a1: $(A1_LAYOUT)/final.gds $(A1_LAYOUT)/final.v $(A1_REPORTS) $(A1_LAYOUT)/reports/a1_checks.txt $(A1_LAYOUT)/eco/layer_changes.txt \
	  $(A1_LAYOUT)/reports/enable_slack.txt $(A1_PICTURES)
	cat $(A1_LAYOUT)/eco/spares_used.tsv $(A1_LAYOUT)/reports/a1_route.txt $(A1_LAYOUT)/eco/layer_changes.txt
	cat $(A1_LAYOUT)/reports/a1_checks.txt
	for report in $(A1_REPORTS); do echo "$$report: $$(tr '\n' ' ' < $$report)"; done
	cat $(A1_LAYOUT)/reports/enable_slack.txt

.PHONY: layout-a1

# BAD INPUTS
# The layer check must refuse an A1 DEF with an M5 wire of a held net gone,
# the splice a patched DEF whose cells differ from the start's, and the plan
# a database whose spare ties are all wired on M5, so that no spare is free.
A1_LAYOUT_CASES := $(A1)/layout_cases

a1-layout-cases: $(A1_LAYOUT)/final.def $(A1_LAYOUT)/eco/patched.def $(A1_LAYOUT)/eco/database.tsv
	mkdir -p $(A1_LAYOUT_CASES) $(CASES)
	sed -f tests/cases/revision_a1_held_layer_moved.sed $(A1_LAYOUT)/final.def > $(A1_LAYOUT_CASES)/held_layer_moved.def
	$(call expect_failure,$(PYTHON) eco/layer_changes.py $(A1_LAYOUT)/start.def $(A1_LAYOUT_CASES)/held_layer_moved.def \
	  --lef $(A1_TECH_LEF) --hold $(A1_HELD_LAYERS),revision_a1_held_layer_moved,layer_changes/M5)
	sed -f tests/cases/revision_a1_patched_cell_moved.sed $(A1_LAYOUT)/eco/patched.def > $(A1_LAYOUT_CASES)/patched_cell_moved.def
	$(call expect_failure,$(PYTHON) eco/held_route.py $(A1_LAYOUT)/start.def $(A1_LAYOUT_CASES)/patched_cell_moved.def \
	  $(A1_LAYOUT)/eco/routed_scratch.def $(A1_LAYOUT)/eco/routed_nets.txt $(A1_LAYOUT_CASES)/patched_cell_moved_spliced.def,\
	  revision_a1_patched_cell_moved,held_route)
	sed -f tests/cases/revision_a1_tie_on_m5.sed $(A1_LAYOUT)/eco/database.tsv > $(A1_LAYOUT_CASES)/tie_on_m5.tsv
	$(call expect_failure,$(PYTHON) eco/revision_a1.py $(A1_LAYOUT_CASES)/tie_on_m5.tsv --plan $(A1_LAYOUT_CASES)/plan.txt \
	  --spares-used $(A1_LAYOUT_CASES)/spares_used.tsv --nets-changed $(A1_LAYOUT_CASES)/nets_changed.tsv --top-layer $(A1_TOP_LAYER),\
	  revision_a1_tie_on_m5,revision_a1/plan)

.PHONY: a1-layout-cases

# SIGN-OFF
# Revision A1's own run, with its synthesis from the patched RTL, once the
# layout's own checks have passed. Within make signoff revision A is built and
# judged first, since A1 starts from its top.
signoff-a1: $(A1_LAYOUT)/final.def $(A1_LAYOUT)/final.gds $(A1_LAYOUT)/reports/a1_checks.txt $(A1_LAYOUT)/eco/layer_changes.txt \
	  $(A1)/synth/swf_slice/swf_slice.v $(A1)/designs/swf_slice.json signoff/swf_slice_a1.toml
	$(SIGNOFF_RUN) signoff/swf_slice_a1.toml --out $(BUILD)/signoff_a1/swf_slice -D a1=$(A1)

signoff: signoff-a1
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(A1_START_FILES): signoff-swf_slice
signoff-a1: signoff-swf_port_group signoff-swf_planes signoff-swf_slice
endif

.PHONY: signoff-a1

# FLAT TIMING
# Revision A's partitions with A1's top, on sign-off's netlist and extraction
# of each level's run. A1 keeps revision A's planes, so the forward half's
# reserve is asked as for revision A.
A1_FLAT_SIGNOFF := $(A1)/flat_timing_signoff
a1_signoff_run_swf_port_group := $(SIGNOFF_OUT)/swf_port_group
a1_signoff_run_swf_planes := $(SIGNOFF_OUT)/swf_planes
a1_signoff_run_swf_slice := $(BUILD)/signoff_a1/swf_slice
a1_layout_swf_port_group := $(LAYOUT_BUILD)/swf_port_group/final.def
a1_layout_swf_planes := $(LAYOUT_BUILD)/swf_planes/final.def
a1_layout_swf_slice := $(A1_LAYOUT)/final.def

flat-timing-a1:
	$(FLAT_TIMING) --out $(A1_FLAT_SIGNOFF) --report-name flat_timing_a1 \
	  $(foreach level,$(LEVELS),--netlist $(level)=$(a1_signoff_run_$(level))/layout/final.v \
	    --parasitics "$(level)=$(a1_signoff_run_$(level))/parasitics/{corner}.spef" \
	    --layout $(level)=$(a1_layout_$(level)) --report $(level)=$(a1_signoff_run_$(level))/report.json)

signoff: flat-timing-a1
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
flat-timing-a1: signoff-a1
endif

.PHONY: flat-timing-a1
