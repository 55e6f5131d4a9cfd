# HAND-OFF
# The views that chip integration takes, one folder a revision. Revision B is
# the revision-A top and port groups with the revision-B planes, whose ECO
# keeps every file name of the planes' layout folder. Revision A1 is its own
# top with the revision-A partitions, and HANDOFF_A1_TOP names the folder of
# its layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_REVISIONS := A $(if $(GRADE),,B A1)
HANDOFF_A1_TOP ?= $(BUILD)/a1/swf_slice
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := swf_port_group swf_planes swf_slice
PIN_ORDERS := doc/pin_orders

handoff_layout_A_swf_port_group := $(BUILD)/swf_port_group
handoff_layout_A_swf_planes := $(BUILD)/swf_planes
handoff_layout_A_swf_slice := $(BUILD)/swf_slice
handoff_layout_B_swf_port_group := $(BUILD)/swf_port_group
handoff_layout_B_swf_planes := $(or $(REVB_PLANES),$(BUILD)/revb/swf_planes)
handoff_layout_B_swf_slice := $(BUILD)/swf_slice
handoff_layout_A1_swf_port_group := $(BUILD)/swf_port_group
handoff_layout_A1_swf_planes := $(BUILD)/swf_planes
handoff_layout_A1_swf_slice := $(HANDOFF_A1_TOP)

handoff_lefs = $(foreach level,$(PARTITION_LEVELS),$(handoff_layout_$(1)_$(level))/abstract/$(level).lef)
handoff_libs = $(foreach level,$(PARTITION_LEVELS),$(handoff_layout_$(1)_$(level))/abstract/$(level)_CORNER.lib)
handoff_views = $(call handoff_lefs,$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(call handoff_libs,$(1))))
handoff_top = $(handoff_layout_$(1)_swf_slice)

# SESSIONS
$(HANDOFF_WORK)/settings/%.tcl: flow/settings/%.toml flow/settings.py $(GRADE_SETTINGS)
	mkdir -p $(@D)
	$(PYTHON) flow/settings.py $< $@ $(if $(GRADE_SETTINGS),--grade $(GRADE_SETTINGS))

# One session of the router on the top with a revision's partition views:
# $(1) revision, $(2) work folder, $(3) log name, $(4) script, $(5) variables
define handoff_run
	mkdir -p $(2)
	env LEVEL=swf_slice BUILD_DIR=$(2) SETTINGS_TCL=$(HANDOFF_WORK)/settings/swf_slice.tcl FLOW_DIR=flow \
	  ROUTER_HOOKS=$(ROUTER_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARTITION_LEFS="$(call handoff_lefs,$(1))" PARTITION_LIBS="$(call handoff_libs,$(1))" \
	  HANDOFF_DATABASE=$(call handoff_top,$(1))/final.odb HANDOFF_PARASITICS=$(call handoff_top,$(1))/final.spef $(5) \
	  $(ROUTER) -exit -no_init -threads $(HANDOFF_THREADS) -log $(2)/$(3).log $(4) > $(2)/$(3).out 2>&1 \
	  || { tail -n 20 $(2)/$(3).log; exit 1; }
endef

# PARTITIONS
# Each partition's views are the ones its layout wrote and the top was built
# on. One extraction serves every corner, since the kit has one set of
# extraction rules, so each corner's SPEF is a link to the same file.
# $(1) revision, $(2) level
define handoff_partition
$(HANDOFF)/$(1)/$(2).gds: $(handoff_layout_$(1)_$(2))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2).lef: $(handoff_layout_$(1)_$(2))/abstract/$(2).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(2)_$(corner).lib: $(handoff_layout_$(1)_$(2))/abstract/$(2)_$(corner).lib
	mkdir -p $$(@D)
	cp $$< $$@
)
endef

# Every level's routed database goes with it, as DEF and in the router's own
# form. $(1) revision, $(2) level
define handoff_level
$(foreach kind,v def odb,
$(HANDOFF)/$(1)/$(2).$(kind): $(handoff_layout_$(1)_$(2))/final.$(kind)
	mkdir -p $$(@D)
	cp $$< $$@
)

$(HANDOFF)/$(1)/$(2)_SS.spef $(HANDOFF)/$(1)/$(2)_TT.spef $(HANDOFF)/$(1)/$(2)_FF.spef &: $(handoff_layout_$(1)_$(2))/final.spef
	mkdir -p $$(@D)
	cp $$< $(HANDOFF)/$(1)/$(2)_SS.spef
	ln -f $(HANDOFF)/$(1)/$(2)_SS.spef $(HANDOFF)/$(1)/$(2)_TT.spef
	ln -f $(HANDOFF)/$(1)/$(2)_SS.spef $(HANDOFF)/$(1)/$(2)_FF.spef

$(HANDOFF)/$(1)/$(2)_pins.csv: $(handoff_layout_$(1)_$(2))/final.def $(PIN_ORDERS)/$(2).csv flow/pin_orders.py
	$(PYTHON) flow/pin_orders.py $(2) $$< $$@.new --compare $(PIN_ORDERS)/$(2).csv
	mv $$@.new $$@
endef

# SLICE VIEWS
# The slice's LEF and timing views are written from the top's final database
# with the revision's partition views loaded, one session a corner, and then
# every view of the revision is held to its LEF's pins and clocks.
HANDOFF_CLOCK_OF := ring_clk=ring_in_* ring_clk=ring_out_* ring_clk=ring_rst_n ring_clk=scan_en_ring \
  ring_clk=scan_in[20] ring_clk=scan_out[20]
HANDOFF_ASYNCHRONOUS := rst_n ring_rst_n
HANDOFF_SLICE_INPUTS = $(call handoff_top,$(1))/final.odb $(call handoff_top,$(1))/final.spef constraints/swf_slice_func.sdc \
  flow/load.tcl $(HANDOFF_WORK)/settings/swf_slice.tcl $(ROUTER_HOOKS) $(call handoff_views,$(1))

# $(1) revision, $(2) level, $(3) clocks, $(4) ports of other clocks, $(5) asynchronous inputs
arcs_check = env ARCS_LEVEL=$(2) ARCS_LEF=$(HANDOFF)/$(1)/$(2).lef \
  ARCS_LIBERTY="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib)" ARCS_CLOCKS="$(3)" \
  ARCS_CLOCK_OF="$(4)" ARCS_ASYNCHRONOUS="$(5)" ARCS_SUMMARY=$(HANDOFF_WORK)/$(1)/arcs_$(2).tsv \
  $(ROUTER) -exit -no_init flow/handoff_arcs.tcl

# $(1) revision
define handoff_slice
$(HANDOFF)/$(1)/swf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/swf_slice_$(corner).lib) &: \
	  $(call HANDOFF_SLICE_INPUTS,$(1)) flow/handoff_views.tcl
	$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_run,$(1),$(HANDOFF_WORK)/$(1)/views_$(corner),views,flow/handoff_views.tcl,\
	  SDC=constraints/swf_slice_func.sdc CORNER=$(corner) HANDOFF_OUTPUT=$(HANDOFF)/$(1))
	)

$(HANDOFF_WORK)/$(1)/arcs.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(1)/$(level).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(level)_$(corner).lib)) flow/handoff_arcs.tcl
	mkdir -p $$(@D)
	{ $(call arcs_check,$(1),swf_port_group,clk) && $(call arcs_check,$(1),swf_planes,clk) && \
	  $(call arcs_check,$(1),swf_slice,clk ring_clk,$(HANDOFF_CLOCK_OF),$(HANDOFF_ASYNCHRONOUS)); } > $$@.new \
	  || { cat $$@.new; exit 1; }
	cat $$@.new
	mv $$@.new $$@
endef

# SLICE GDS
# Revision A's and A1's are their layouts' own. Revision B's is streamed from
# the same top DEF with the revision-B planes, as the layout streams revision
# A's.
$(HANDOFF)/A/swf_slice.gds: $(call handoff_top,A)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/A1/swf_slice.gds: $(call handoff_top,A1)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/B/swf_slice.gds: $(call handoff_top,B)/final.def flow/gds.py $(call handoff_lefs,B) \
	  $(foreach level,$(PARTITION_LEVELS),$(handoff_layout_B_$(level))/final.gds)
	mkdir -p $(@D) $(HANDOFF_WORK)/B
	$(PYTHON) flow/gds.py $< $@ --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS) $(call handoff_lefs,B),--lef $(lef)) \
	  $(foreach level,$(PARTITION_LEVELS),--cells $(handoff_layout_B_$(level))/final.gds) \
	  $(foreach gds,$(GDS_CELLS),--cells $(gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(HANDOFF_WORK)/B/gds.log 2>&1

# STANDALONE SDC
# The chip team has no sign-off procedures, so their calls are resolved in a
# session on the layout, written out by the resolver and read back in a
# second session, which must time exactly as the level's own SDC.
# $(1) revision, $(2) mode
define handoff_sdc
$(HANDOFF_WORK)/$(1)/sdc/swf_slice_$(2).values: $(call HANDOFF_SLICE_INPUTS,$(1)) constraints/swf_slice_$(2).sdc flow/handoff_sdc.tcl
	$$(call handoff_run,$(1),$$(@D),values_$(2),flow/handoff_sdc.tcl,SDC=constraints/swf_slice_$(2).sdc \
	  CORNERS="$(HANDOFF_CORNERS)" HANDOFF_OUTPUT=$$@)

$(HANDOFF)/$(1)/swf_slice_$(2).sdc: $(HANDOFF_WORK)/$(1)/sdc/swf_slice_$(2).values flow/handoff_sdc.py
	mkdir -p $$(@D)
	$(PYTHON) flow/handoff_sdc.py write constraints/swf_slice_$(2).sdc $$< $$@.new --name swf_slice_$(2) \
	  --environment CORE_PERIOD_PS
	$$(call handoff_run,$(1),$(HANDOFF_WORK)/$(1)/sdc,standalone_$(2),flow/handoff_sdc.tcl,SDC=constraints/swf_slice_$(2).sdc \
	  CORNERS="$(HANDOFF_CORNERS)" HANDOFF_STANDALONE=$$@.new HANDOFF_OUTPUT=$(HANDOFF_WORK)/$(1)/sdc/swf_slice_$(2).standalone)
	$(PYTHON) flow/handoff_sdc.py compare swf_slice_$(2) $$< $(HANDOFF_WORK)/$(1)/sdc/swf_slice_$(2).standalone
	mv $$@.new $$@
endef

# SHAPES INSIDE THE DIE
# No shape of a level's abstract, DEF or GDS may stand outside its die, where
# an abutting block or the chip's rule check would meet it. The DEF is read
# with the kit's LEFs and, at the top, the revision's partition abstracts; the
# GDS is held to the DEF's die. $(1) revision
handoff_die_shapes_lefs = $(GDS_LEFS) $(if $(filter swf_slice,$(2)),$(foreach level,$(PARTITION_LEVELS),$(HANDOFF)/$(1)/$(level).lef))
die_shapes_check = $(PYTHON) flow/die_shapes.py $(2) --abstract $(3).lef --def $(3).def \
  $(foreach lef,$(call handoff_die_shapes_lefs,$(1),$(2)),--lef $(lef)) --gds $(3).gds

define handoff_die_shapes
$(HANDOFF_WORK)/$(1)/die_shapes.txt: $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(1)/$(level),.lef .def .gds)) \
	  flow/die_shapes.py
	mkdir -p $$(@D)
	status=0; { $(foreach level,$(HANDOFF_LEVELS),$(call die_shapes_check,$(1),$(level),$(HANDOFF)/$(1)/$(level)) || status=1;) } \
	  > $$@.new 2>&1; cat $$@.new; test $$$$status = 0
	mv $$@.new $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_die_shapes,$(revision))))

# REVISION FOLDERS
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(1)/$(level),.gds .def .odb .lef .v _pins.csv \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/swf_slice_$(mode).sdc) \
  $(HANDOFF)/$(1)/swf_slice_power.toml $(HANDOFF)/$(1)/integration.rst

# $(1) revision
define handoff_revision
$(HANDOFF)/$(1)/swf_slice_power.toml: $(POWER_SOURCES_COPY)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/integration.rst: doc/integration.rst
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/SHA256SUMS: $(call HANDOFF_FILES,$(1)) $(HANDOFF_WORK)/$(1)/arcs.txt $(HANDOFF_WORK)/$(1)/die_shapes.txt
	cd $(HANDOFF)/$(1) && sha256sum $(notdir $(call HANDOFF_FILES,$(1))) > SHA256SUMS

handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS
	@echo "handoff $(1): $(HANDOFF)/$(1), $(words $(call HANDOFF_FILES,$(1))) files"
endef

$(foreach revision,$(HANDOFF_REVISIONS),\
  $(foreach level,$(PARTITION_LEVELS),$(eval $(call handoff_partition,$(revision),$(level))))\
  $(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level))))\
  $(eval $(call handoff_slice,$(revision)))\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(revision),$(mode))))\
  $(eval $(call handoff_revision,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# PIN ORDERS
# The committed pin orders are written from revision A's final DEFs.
# Revisions B and A1 change no pin, and a grade keeps the base's pins, so the
# same copies must equal their layouts too.
pin-orders: $(foreach level,$(HANDOFF_LEVELS),$(handoff_layout_A_$(level))/final.def)
	$(foreach level,$(HANDOFF_LEVELS),$(PYTHON) flow/pin_orders.py $(level) $(handoff_layout_A_$(level))/final.def \
	  $(PIN_ORDERS)/$(level).csv &&) true

# $(1) revision
define check_pin_orders
check-pin-orders-$(1): $(foreach level,$(HANDOFF_LEVELS),$(handoff_layout_$(1)_$(level))/final.def)
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(PYTHON) flow/pin_orders.py $(level) $(handoff_layout_$(1)_$(level))/final.def \
	  $(HANDOFF_WORK)/pin_orders/$(1)/$(level).csv --compare $(PIN_ORDERS)/$(level).csv || status=1;) \
	exit $$$$status
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call check_pin_orders,$(revision))))

check-pin-orders: $(addprefix check-pin-orders-,$(HANDOFF_REVISIONS))

# BAD INPUTS
# Each hand-off check fails on its case in tests/cases, on revision A's files.
handoff-cases: CASES := $(HANDOFF_WORK)/cases
handoff-cases: $(handoff_layout_A_swf_port_group)/final.def $(HANDOFF_WORK)/A/sdc/swf_slice_func.values \
	  $(HANDOFF)/A/swf_slice_func.sdc $(HANDOFF_WORK)/A/arcs.txt $(HANDOFF_WORK)/A/die_shapes.txt \
	  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/A/$(level).v $(HANDOFF)/A/$(level)_SS.spef)
	mkdir -p $(CASES)
	sed -f tests/cases/handoff_pin_orders_swapped.sed $< > $(CASES)/handoff_pin_orders_swapped.def
	$(call expect_failure,$(PYTHON) flow/pin_orders.py swf_port_group $(CASES)/handoff_pin_orders_swapped.def \
	  $(CASES)/handoff_pin_orders_swapped.csv --compare $(PIN_ORDERS)/swf_port_group.csv,handoff_pin_orders_swapped,pin_orders/swf_port_group)
	for case in handoff_sdc_unknown_variable handoff_sdc_other_source handoff_sdc_corner_mean handoff_sdc_helper_not_read; do \
	  sed -f tests/cases/$$case.sed constraints/swf_slice_func.sdc > $(CASES)/$$case.sdc || exit 1; \
	  $(call expect_failure,$(PYTHON) flow/handoff_sdc.py write $(CASES)/$$case.sdc $(HANDOFF_WORK)/A/sdc/swf_slice_func.values \
	    $(CASES)/$$case.written.sdc --name swf_slice_func,$$case,handoff_sdc/swf_slice_func:); \
	done
	sed -f tests/cases/handoff_sdc_budget_changed.sed $(HANDOFF)/A/swf_slice_func.sdc > $(CASES)/handoff_sdc_budget_changed.sdc
	$(call handoff_run,A,$(CASES)/sdc,budget_changed,flow/handoff_sdc.tcl,SDC=constraints/swf_slice_func.sdc \
	  CORNERS="$(HANDOFF_CORNERS)" HANDOFF_STANDALONE=$(CASES)/handoff_sdc_budget_changed.sdc \
	  HANDOFF_OUTPUT=$(CASES)/sdc/budget_changed.standalone)
	$(call expect_failure,$(PYTHON) flow/handoff_sdc.py compare swf_slice_func $(HANDOFF_WORK)/A/sdc/swf_slice_func.values \
	  $(CASES)/sdc/budget_changed.standalone,handoff_sdc_budget_changed,handoff_sdc/swf_slice_func_same)
	mkdir -p $(CASES)/arcs
	sed -f tests/cases/handoff_arcs_lost_setup.sed $(HANDOFF)/A/swf_slice_SS.lib > $(CASES)/arcs/swf_slice_SS.lib
	$(call expect_failure,env ARCS_LEVEL=swf_slice ARCS_LEF=$(HANDOFF)/A/swf_slice.lef ARCS_LIBERTY=$(CASES)/arcs/swf_slice_SS.lib \
	  ARCS_CLOCKS="clk ring_clk" ARCS_CLOCK_OF="$(HANDOFF_CLOCK_OF)" ARCS_ASYNCHRONOUS="$(HANDOFF_ASYNCHRONOUS)" \
	  ARCS_SUMMARY=$(CASES)/arcs/summary.tsv $(ROUTER) -exit -no_init flow/handoff_arcs.tcl,handoff_arcs_lost_setup,\
	  handoff_arcs/swf_slice_SS)
	$(call expect_failure,$(FLAT_TIMING) --out $(CASES)/flat_timing_priority --jobs 1 --sdc "$(HANDOFF)/A/{top}_{mode}.sdc" \
	  $(shell cat tests/cases/flat_timing_priority_on_revision_a.args) \
	  $(foreach level,$(HANDOFF_LEVELS),--netlist $(level)=$(HANDOFF)/A/$(level).v \
	    --parasitics "$(level)=$(HANDOFF)/A/$(level)_{corner}.spef"),flat_timing_priority_on_revision_a,flat_timing/func/SS/priority_path)
	mkdir -p $(CASES)/die_shapes
	sed -f tests/cases/handoff_die_shapes_small_size.sed $(HANDOFF)/A/swf_port_group.lef > $(CASES)/die_shapes/small_size.lef
	$(call expect_failure,$(PYTHON) flow/die_shapes.py swf_port_group --abstract $(CASES)/die_shapes/small_size.lef,\
	  handoff_die_shapes_small_size,die_shapes/swf_port_group/lef)
	sed -f tests/cases/handoff_die_shapes_moved_die.sed $(HANDOFF)/A/swf_port_group.def > $(CASES)/die_shapes/moved_die.def
	$(call expect_failure,$(PYTHON) flow/die_shapes.py swf_port_group --def $(CASES)/die_shapes/moved_die.def \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)),handoff_die_shapes_moved_die,die_shapes/swf_port_group/def)

.PHONY: handoff pin-orders check-pin-orders handoff-cases $(addprefix handoff-,$(HANDOFF_REVISIONS)) \
  $(addprefix check-pin-orders-,$(HANDOFF_REVISIONS))

# FLAT TIMING OF THE HAND-OFF
# The handed-over netlists, parasitics and standalone SDCs, read as the
# integration notes say, time the slice flat, with the dispatch loop's slack
# of the revision and, in revision B, the slack from its priority registers.
# Revision B spends the forward half's reserve, so none is asked of it, as in
# its own flat timing.
handoff_flat_options_B := --priority-registers 4 --reserve-ps 0

define handoff_flat
handoff-timing-$(1): $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(1)/$(level).v $(HANDOFF)/$(1)/$(level)_SS.spef) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/swf_slice_$(mode).sdc)
	$(FLAT_TIMING) --out $(HANDOFF_WORK)/$(1)/flat_timing --jobs 1 --sdc "$(HANDOFF)/$(1)/{top}_{mode}.sdc" $(handoff_flat_options_$(1)) \
	  $(if $(GRADE),--report-name handoff_flat_timing_$(GRADE)) \
	  $(foreach level,$(HANDOFF_LEVELS),--netlist $(level)=$(HANDOFF)/$(1)/$(level).v \
	    --parasitics "$(level)=$(HANDOFF)/$(1)/$(level)_{corner}.spef")
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_flat,$(revision))))

.PHONY: $(addprefix handoff-timing-,$(HANDOFF_REVISIONS))

# Within make signoff the committed pin orders are held to both revisions'
# final layouts, once those are built.
signoff: check-pin-orders
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
check-pin-orders-A: signoff-swf_slice
check-pin-orders-B: signoff-revb-slice
check-pin-orders-A1: signoff-a1
endif
