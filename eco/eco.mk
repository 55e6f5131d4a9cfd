REVB := $(BUILD)/revb
# Revision A's levels, which revision B starts from and keeps
REVB_BASE ?= $(BUILD)
REVB_PATCHES := $(sort $(wildcard eco/revision_b_*.patch))
REVB_PATCHED_FILES := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(REVB_PATCHES) | sort -u)
REVB_FOLDERS := $(sort rtl $(foreach file,$(REVB_PATCHED_FILES),$(firstword $(subst /, ,$(file)))))

# PATCHED SOURCES
# Each folder that a patch names is copied afresh and every patch applied to
# the copy, so the committed sources stay those of revision A.
$(REVB)/sources.txt: $(REVB_PATCHES) $(shell find $(REVB_FOLDERS) -type f)
	rm -rf $(addprefix $(REVB)/,$(REVB_FOLDERS))
	mkdir -p $(REVB)
	cp -r $(REVB_FOLDERS) $(REVB)/
	for patch in $(REVB_PATCHES); do patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(REVB) < $$patch || exit 1; done
	printf '%s\n' $(REVB_PATCHED_FILES) > $@

# DESIGN FILES
# Generated from the committed ones, so that the two revisions can never list
# different sources, clocks or benches.
$(REVB)/designs/%.json: designs/%.json eco/revision_b_design.py $(REVB)/sources.txt
	python3 eco/revision_b_design.py $< $@ --folder $(REVB) $(addprefix --patch ,$(REVB_PATCHES))

# The patched constraints of each mode, with revision B's port budgets.
REVB_SDC_func := $(REVB)/constraints/swf_planes_func.sdc
REVB_SDC_shift := $(REVB)/constraints/swf_planes_shift.sdc

$(REVB_SDC_func) $(REVB_SDC_shift): $(REVB)/sources.txt
	test -f $@

revb_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# SYNTHESIS
# The revision-B planes are synthesized by the same script, for their register
# names and as the reference of the equivalence check.
$(REVB)/synth/swf_planes/swf_planes.v: $(REVB)/designs/swf_planes.json $(REVB_SDC_func) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIZE) swf_planes $(@D) $(REVB_SDC_func) $(SYNTHESIS_THREADS) "" "" \
	  $(call revb_files,$<) 2>&1 | tee $(@D)/synth.log

synth-revb: $(REVB)/synth/swf_planes/swf_planes.v
	cat $(REVB)/synth/swf_planes/counts.txt

.PHONY: synth-revb

# ECO ON THE ROUTED PLANES
# The change is made on a copy of revision A's final database, with its fill,
# so that every count is taken against what revision A ships. The copy is
# taken whenever revision A's database differs from it, and revision A is
# never rebuilt from here: make signoff builds it first.
REVB_START ?= $(REVB_BASE)/swf_planes
REVB_PLANES ?= $(REVB)/swf_planes
REVB_LAYOUT_INPUTS := flow/load.tcl $(ROUTER_HOOKS) $(REVB_SDC_func)

$(REVB_PLANES)/start.odb $(REVB_PLANES)/start_scan_chains.txt &: REVB_ALWAYS
	test -f $(REVB_START)/final.odb || { echo "revision B: $(REVB_START)/final.odb is missing" >&2; exit 1; }
	mkdir -p $(@D)
	cmp -s $(REVB_START)/final.odb $(REVB_PLANES)/start.odb || cp $(REVB_START)/final.odb $(REVB_PLANES)/start.odb
	cmp -s $(REVB_START)/scan_chains.txt $(REVB_PLANES)/start_scan_chains.txt || \
	  cp $(REVB_START)/scan_chains.txt $(REVB_PLANES)/start_scan_chains.txt

REVB_ALWAYS:
.PHONY: REVB_ALWAYS

$(REVB_PLANES)/settings.tcl: flow/settings/swf_planes.toml flow/settings.py
	mkdir -p $(@D)
	$(PYTHON) flow/settings.py $< $@

$(REVB_PLANES)/final.odb $(REVB_PLANES)/final.def $(REVB_PLANES)/final.spef $(REVB_PLANES)/final.v \
  $(REVB_PLANES)/scan_chains.txt &: $(REVB_PLANES)/start.odb $(REVB_PLANES)/start_scan_chains.txt \
	  $(REVB_PLANES)/settings.tcl $(REVB)/synth/swf_planes/swf_planes.v eco/revision_b.tcl eco/revision_b.py $(REVB_LAYOUT_INPUTS)
	$(call layout_run,swf_planes,$(REVB_PLANES),eco/revision_b.tcl,CORNERS="$(REPAIR_CORNERS)" SDC=$(REVB_SDC_func) \
	  REVB_REGISTERS=$(REVB)/synth/swf_planes/registers.tsv,revision_b)
	cat $(REVB_PLANES)/eco/counts.txt

$(REVB_PLANES)/final.gds: $(REVB_PLANES)/final.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@ --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--cells $(gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(REVB_PLANES)/logs/gds.log 2>&1

# Timing of the ECO'd layout, a session for each mode and corner, as for revision A.
define revb_report_rule
$(REVB_PLANES)/reports/final_$(1)_$(2).txt: $(REVB_PLANES)/final.odb $(REVB_PLANES)/final.spef $(REVB_SDC_$(1)) flow/report.tcl
	$$(call layout_run,swf_planes,$(REVB_PLANES),flow/report.tcl,CORNER=$(2) MODE=$(1) SDC=$(REVB_SDC_$(1)),report_$(1)_$(2))
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call revb_report_rule,$(mode),$(corner)))))

# Views, each corner in a session of its own.
REVB_VIEWS := $(REVB_PLANES)/abstract/swf_planes.lef $(foreach corner,$(CORNERS_ABSTRACT),$(REVB_PLANES)/abstract/swf_planes_$(corner).lib)
define revb_views_rule
$(REVB_VIEWS) &: $(REVB_PLANES)/final.odb $(REVB_PLANES)/final.spef $(REVB_SDC_func) flow/abstract.tcl
	$(foreach corner,$(CORNERS_ABSTRACT),$$(call layout_run,swf_planes,$(REVB_PLANES),flow/abstract.tcl,CORNER=$(corner) SDC=$(REVB_SDC_func),abstract_$(corner))
	)
endef
$(eval $(revb_views_rule))

REVB_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REVB_PLANES)/reports/final_$(mode)_$(corner).txt))

layout-revb: $(REVB_PLANES)/final.gds $(REVB_VIEWS) $(REVB_REPORTS)
	for report in $(REVB_REPORTS); do echo "$$report: $$(tr '\n' ' ' < $$report)"; done
	cat $(REVB_PLANES)/eco/counts.txt

.PHONY: layout-revb

# EQUIVALENCE
# The ECO'd netlist against the patched RTL, with scan_en at 0 and the
# stitched scan outputs taken off both.
equivalence-revb: $(REVB_PLANES)/final.v $(REVB)/synth/swf_planes/swf_planes.v $(REVB)/designs/swf_planes.json
	$(CHECK_EQUIVALENCE) --folder $(REVB)/equivalence/swf_planes --top swf_planes --netlist $(REVB_PLANES)/final.v \
	  --stages $(REVB)/synth/swf_planes/stages --clock clk --remove-port scan_out \
	  $(call revb_files,$(REVB)/designs/swf_planes.json)

# TOP GDS
# The top's layout is revision A's, streamed again with the revision-B planes.
$(REVB)/swf_slice/final.gds: $(REVB_PLANES)/final.gds $(REVB_VIEWS) flow/gds.py REVB_ALWAYS
	test -f $(REVB_BASE)/swf_slice/final.def || { echo "revision B: $(REVB_BASE)/swf_slice/final.def is missing" >&2; exit 1; }
	mkdir -p $(@D)/logs
	$(PYTHON) flow/gds.py $(REVB_BASE)/swf_slice/final.def $@.new --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS) $(REVB_BASE)/swf_port_group/abstract/swf_port_group.lef $(REVB_PLANES)/abstract/swf_planes.lef,--lef $(lef)) \
	  $(foreach gds,$(REVB_BASE)/swf_port_group/final.gds $(REVB_PLANES)/final.gds $(GDS_CELLS),--cells $(gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(@D)/logs/gds.log 2>&1
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ROUTING CHANGES
# Which nets the ECO routed again and which others the router moved, from the
# start and final DEFs (eco/route_changes.py).
$(REVB_PLANES)/eco/route_changes.txt: $(REVB_START)/final.def $(REVB_PLANES)/final.def eco/route_changes.py
	$(PYTHON) eco/route_changes.py $(REVB_START)/final.def $(REVB_PLANES)/final.def \
	  --list $(REVB_PLANES)/eco/route_changes_untouched.txt > $@.new
	mv $@.new $@

eco-route-changes: $(REVB_PLANES)/eco/route_changes.txt
	cat $<

.PHONY: eco-route-changes

# SIGN-OFF
# Revision B's runs have a folder tree of their own, so that the top's check
# of levels finds the planes' revision-B run beside it. The port groups are
# revision A's, and the top's configuration names their run.
REVB_SIGNOFF := $(BUILD)/signoff_revb

signoff-revb-planes: $(REVB)/synth/swf_planes/swf_planes.v $(REVB)/designs/swf_planes.json $(REVB_SDC_func) $(REVB_SDC_shift) \
	  $(REVB_PLANES)/final.def $(REVB_PLANES)/final.gds
	$(SIGNOFF_RUN) signoff/swf_planes_revb.toml --out $(REVB_SIGNOFF)/swf_planes -D revb=$(REVB) -D start=$(REVB_START)/final.def

signoff-revb-slice: signoff-revb-planes $(REVB)/designs/swf_slice.json $(REVB)/swf_slice/final.gds $(REVB_VIEWS)
	$(SIGNOFF_RUN) signoff/swf_slice_revb.toml --out $(REVB_SIGNOFF)/swf_slice -D revb=$(REVB)

signoff-revb: signoff-revb-slice

# Within make signoff revision A is built and judged first, since revision B
# starts from its databases and the top's run reads the port groups' run.
signoff: signoff-revb
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(REVB_PLANES)/start.odb: signoff-swf_planes
$(REVB)/swf_slice/final.gds: signoff-swf_slice
signoff-revb-slice: signoff-swf_port_group signoff-swf_slice
endif

.PHONY: equivalence-revb signoff-revb signoff-revb-planes signoff-revb-slice

# FLAT TIMING
# Revision A's port groups and top with the revision-B planes, each netlist
# written by the router from its final database. The forward half's reserve
# was kept for this revision and is spent, so no reserve is asked of it.
REVB_FLAT := $(REVB)/flat_timing

$(REVB_FLAT)/netlists/%.v: $(REVB_BASE)/%/final.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(basename $@).tcl
	$(ROUTER) -exit -no_init $(basename $@).tcl > $(basename $@).log 2>&1

REVB_FLAT_INPUTS = $(foreach level,swf_port_group swf_slice,--netlist $(level)=$(REVB_FLAT)/netlists/$(level).v \
    --parasitics $(level)=$(REVB_BASE)/$(level)/final.spef --layout $(level)=$(REVB_BASE)/$(level)/final.def) \
  --netlist swf_planes=$(REVB_PLANES)/final.v --parasitics swf_planes=$(REVB_PLANES)/final.spef \
  --layout swf_planes=$(REVB_PLANES)/final.def

flat-timing-revb: $(REVB_FLAT)/netlists/swf_port_group.v $(REVB_FLAT)/netlists/swf_slice.v $(REVB_PLANES)/final.v \
	  $(REVB_PLANES)/final.spef
	$(FLAT_TIMING) --out $(REVB_FLAT) --reserve-ps 0 --priority-registers 4 $(REVB_FLAT_INPUTS)

# The same on sign-off's own netlists and extraction of each level's run.
REVB_FLAT_SIGNOFF := $(REVB)/flat_timing_signoff
revb_signoff_run_swf_port_group := $(SIGNOFF_OUT)/swf_port_group
revb_signoff_run_swf_planes := $(REVB_SIGNOFF)/swf_planes
revb_signoff_run_swf_slice := $(REVB_SIGNOFF)/swf_slice
revb_layout_swf_port_group := $(REVB_BASE)/swf_port_group/final.def
revb_layout_swf_planes := $(REVB_PLANES)/final.def
revb_layout_swf_slice := $(REVB_BASE)/swf_slice/final.def

flat-timing-revb-signoff:
	$(FLAT_TIMING) --out $(REVB_FLAT_SIGNOFF) --reserve-ps 0 --priority-registers 4 \
	  $(foreach level,$(LEVELS),--netlist $(level)=$(revb_signoff_run_$(level))/layout/final.v \
	    --parasitics "$(level)=$(revb_signoff_run_$(level))/parasitics/{corner}.spef" \
	    --layout $(level)=$(revb_layout_$(level)) --report $(level)=$(revb_signoff_run_$(level))/report.json)

# Within make signoff both follow revision B's sign-off runs.
signoff: flat-timing-revb flat-timing-revb-signoff
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
flat-timing-revb flat-timing-revb-signoff: signoff-revb-slice
endif

.PHONY: flat-timing-revb flat-timing-revb-signoff

# SCAN SHIFT AND FOUR-STATE RUNS
# Every chain of the revision-B planes, and of the slice through them, shifts
# a pattern, so each planes chain and each top chain through the planes is one
# flop longer than in revision A. The four-state run takes the patched RTL
# and the netlists of the revision-B slice.
REVB_NETLISTS := $(REVB_FLAT)/netlists/swf_slice.v $(REVB_FLAT)/netlists/swf_port_group.v $(REVB_PLANES)/final.v

scan-shift-revb: $(REVB_NETLISTS)
	status=0; \
	$(call scan_shift_run,swf_planes,$(REVB_PLANES)/final.v,$(REVB)/scan_shift/swf_planes) || status=1; \
	$(call scan_shift_run,swf_slice,$(REVB_NETLISTS),$(REVB)/scan_shift/swf_slice) || status=1; \
	exit $$status

xcheck-revb: $(REVB_NETLISTS) $(REVB)/designs/swf_slice.json
	python3 tests/xcheck.py --out $(REVB)/xcheck --simulate "$(SIMULATE_NETLIST)" --design $(REVB)/designs/swf_slice.json \
	  --netlists layout $(REVB_NETLISTS)

signoff: scan-shift-revb xcheck-revb
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
scan-shift-revb xcheck-revb: signoff-revb-slice
endif

.PHONY: scan-shift-revb xcheck-revb

# BAD INPUT OF THE PLAN'S CHECKS
# A route register of the ECO's own netlist dump is hung on the reset port,
# and the planning script must refuse the database, since the model no longer agrees
# with it.
REVB_CASES := $(REVB)/cases
REVB_LIBERTY := $(foreach flavor,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(flavor)_SS_nldm_*.lib*))))

revb-cases:
	test -f $(REVB_PLANES)/eco/database.tsv || { echo "revision B: run the ECO first, for $(REVB_PLANES)/eco/database.tsv" >&2; exit 1; }
	mkdir -p $(REVB_CASES)
	sed -f tests/cases/revision_b_route_on_reset.sed $(REVB_PLANES)/eco/database.tsv > $(REVB_CASES)/route_on_reset.tsv
	if python3 eco/revision_b.py $(REVB_CASES)/route_on_reset.tsv $(REVB_CASES)/plan.txt \
	    --registers $(REVB)/synth/swf_planes/registers.tsv --chains $(REVB_PLANES)/start_scan_chains.txt \
	    --chains-out $(REVB_CASES)/scan_chains.txt $(addprefix --liberty ,$(REVB_LIBERTY)) > $(REVB_CASES)/route_on_reset.log 2>&1; then \
	  echo "FAIL case revision_b_route_on_reset: the plan was accepted, log $(REVB_CASES)/route_on_reset.log"; exit 1; \
	elif grep -q '^FAIL revision_b/model' $(REVB_CASES)/route_on_reset.log; then \
	  echo "PASS case revision_b_route_on_reset: the planning script refused the database as it must"; grep '^FAIL' $(REVB_CASES)/route_on_reset.log; \
	else echo "FAIL case revision_b_route_on_reset: no model failure, log $(REVB_CASES)/route_on_reset.log"; exit 1; fi

.PHONY: revb-cases
