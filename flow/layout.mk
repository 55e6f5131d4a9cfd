PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_BUILD ?= build
LAYOUT_THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
ROUTER_HOOKS ?= tools/layout_hooks.tcl
REPAIR_CORNERS := SS FF
REPORT_CORNERS := SS FF
REPORT_MODES := func shift
CORNERS_ABSTRACT := SS TT FF
PICTURE_WIDTH ?= 800
PLANES_STUDY_HEIGHTS ?= 7.584 60.024 75.024 90.024
PARTITION_LEVELS := swf_port_group swf_planes
# A grade's changes to the levels' settings
GRADE_SETTINGS := $(if $(GRADE),flow/settings/grade_$(GRADE).toml)

layout_netlist = $(or $(LAYOUT_NETLIST_$(1)),$(LAYOUT_BUILD)/synth/$(1)/$(1).v)
layout_sdc = $(or $(LAYOUT_SDC_$(1)),constraints/$(1)_func.sdc)
partition_lefs = $(foreach level,$(PARTITION_LEVELS),$(LAYOUT_BUILD)/$(level)/abstract/$(level).lef)
partition_libs = $(foreach level,$(PARTITION_LEVELS),$(LAYOUT_BUILD)/$(level)/abstract/$(level)_CORNER.lib)
partition_views = $(partition_lefs) $(foreach corner,$(CORNERS_ABSTRACT),$(subst CORNER,$(corner),$(partition_libs)))
partition_gds = $(foreach level,$(PARTITION_LEVELS),$(LAYOUT_BUILD)/$(level)/final.gds)
partition_chains = $(foreach level,$(PARTITION_LEVELS),$(LAYOUT_BUILD)/$(level)/scan_chains.txt)
is_top = $(filter swf_slice,$(1))

# Inputs of every stage of a level: $(1) level, $(2) folder
layout_common = flow/load.tcl $(2)/settings.tcl $(call layout_sdc,$(1)) $(ROUTER_HOOKS) \
  $(if $(call is_top,$(1)),$(partition_views))

# CONTENT STAMPS
# Each stage depends on a stamp that holds the hashes of its inputs. The stamp
# is rewritten only when a hash changes, so a stage is redone when the content
# of an input changes, and not when only its date does.
.PHONY: FORCE
FORCE:

# $(1) stamp, $(2) inputs
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# One session of the router: $(1) level, $(2) folder, $(3) script, $(4) extra variables, $(5) log name
define layout_run
	@$(if $(ROUTER),,$(error ROUTER is not set: tools/tools.mk names the router command))
	mkdir -p $(2)/logs
	env LEVEL=$(1) BUILD_DIR=$(2) SETTINGS_TCL=$(2)/settings.tcl FLOW_DIR=flow ROUTER_HOOKS=$(ROUTER_HOOKS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(call layout_netlist,$(1)) SDC=$(call layout_sdc,$(1)) \
	  $(if $(call is_top,$(1)),PARTITION_LEFS="$(partition_lefs)" PARTITION_LIBS="$(partition_libs)" \
	    PARTITION_CHAINS="$(partition_chains)") $(4) \
	  /usr/bin/time -f '%e s, %M kB' -o $(2)/logs/$(or $(5),$(basename $(notdir $(3)))).time \
	  $(ROUTER) -exit -no_init -threads $(LAYOUT_THREADS) -log $(2)/logs/$(or $(5),$(basename $(notdir $(3)))).log $(3)
endef

# STAGES OF ONE LEVEL
# $(1) level, $(2) folder, $(3) settings overrides, $(4) the level's own inputs of
# the floorplan, $(5) the stage that global routing starts from
define layout_stages
$(2)/settings.tcl: flow/settings/$(1).toml flow/settings.py $(GRADE_SETTINGS)
	mkdir -p $(2)
	$(PYTHON) flow/settings.py $$< $$@ $(3) $(if $(GRADE_SETTINGS),--grade $(GRADE_SETTINGS))

$(eval $(call stamp_rule,$(2)/stamps/floorplan.sha,$(call layout_netlist,$(1)) $(4) $(call layout_common,$(1),$(2)) \
  flow/floorplan.tcl))
$(2)/floorplan.odb: $(2)/stamps/floorplan.sha
	$$(call layout_run,$(1),$(2),flow/floorplan.tcl)

$(eval $(call stamp_rule,$(2)/stamps/grid.sha,$(2)/floorplan.odb $(call layout_common,$(1),$(2)) flow/power.tcl))
$(2)/grid.odb: $(2)/stamps/grid.sha
	$$(call layout_run,$(1),$(2),flow/power.tcl)

$(eval $(call stamp_rule,$(2)/stamps/scan.sha,$(2)/grid.odb $(call layout_common,$(1),$(2)) flow/scan_swap.tcl))
$(2)/scan.odb: $(2)/stamps/scan.sha
	$$(call layout_run,$(1),$(2),flow/scan_swap.tcl)

$(eval $(call stamp_rule,$(2)/stamps/global_place.sha,$(2)/scan.odb $(call layout_common,$(1),$(2)) \
  flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl $(if $(call is_top,$(1)),flow/payload_place.tcl $(partition_chains))))
$(2)/global_place.odb: $(2)/stamps/global_place.sha
	$$(call layout_run,$(1),$(2),flow/global_place.tcl)

$(eval $(call stamp_rule,$(2)/stamps/placed.sha,$(2)/global_place.odb $(call layout_common,$(1),$(2)) flow/detail_place.tcl))
$(2)/placed.odb: $(2)/stamps/placed.sha
	$$(call layout_run,$(1),$(2),flow/detail_place.tcl)

$(eval $(call stamp_rule,$(2)/stamps/cts.sha,$(2)/placed.odb $(call layout_common,$(1),$(2)) flow/cts.tcl))
$(2)/cts.odb: $(2)/stamps/cts.sha
	$$(call layout_run,$(1),$(2),flow/cts.tcl,CORNERS="$(REPAIR_CORNERS)")

$(eval $(call stamp_rule,$(2)/stamps/global_route.sha,$(2)/$(5).odb $(call layout_common,$(1),$(2)) flow/global_route.tcl))
$(2)/global_route.odb: $(2)/stamps/global_route.sha
	$$(call layout_run,$(1),$(2),flow/global_route.tcl,CORNERS="$(REPAIR_CORNERS)" ROUTE_FROM=$(5))

$(eval $(call stamp_rule,$(2)/stamps/routed.sha,$(2)/global_route.odb $(call layout_common,$(1),$(2)) flow/detail_route.tcl))
$(2)/routed.odb: $(2)/stamps/routed.sha
	$$(call layout_run,$(1),$(2),flow/detail_route.tcl,CORNERS="$(REPAIR_CORNERS)")

$(eval $(call stamp_rule,$(2)/stamps/eco.sha,$(2)/routed.odb $(call layout_common,$(1),$(2)) flow/eco.tcl))
$(2)/eco.odb: $(2)/stamps/eco.sha
	$$(call layout_run,$(1),$(2),flow/eco.tcl,CORNERS="$(REPAIR_CORNERS)")

$(eval $(call stamp_rule,$(2)/stamps/final.sha,$(2)/eco.odb $(call layout_common,$(1),$(2)) flow/finish.tcl))
$(2)/final.odb $(2)/final.def $(2)/final.spef &: $(2)/stamps/final.sha
	$$(call layout_run,$(1),$(2),flow/finish.tcl)

$(eval $(call stamp_rule,$(2)/stamps/gds.sha,$(2)/final.def flow/gds.py $(if $(call is_top,$(1)),$(partition_lefs) $(partition_gds))))
$(2)/final.gds: $(2)/stamps/gds.sha
	$(PYTHON) flow/gds.py $(2)/final.def $$@ --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(foreach lef,$(GDS_LEFS) $(if $(call is_top,$(1)),$(partition_lefs)),--lef $$(lef)) \
	  $$(foreach gds,$(if $(call is_top,$(1)),$(partition_gds)) $(GDS_CELLS),--cells $$(gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(2)/logs/gds.log 2>&1

# Timing of the final layout, one session for each mode and corner.
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),
$(eval $(call stamp_rule,$(2)/stamps/report_$(mode)_$(corner).sha,$(2)/final.odb $(2)/final.spef \
  constraints/$(1)_$(mode).sdc $(call layout_common,$(1),$(2)) flow/report.tcl))
$(2)/reports/final_$(mode)_$(corner).txt: $(2)/stamps/report_$(mode)_$(corner).sha
	$$(call layout_run,$(1),$(2),flow/report.tcl,CORNER=$(corner) MODE=$(mode) SDC=constraints/$(1)_$(mode).sdc,report_$(mode)_$(corner))
))

$(2)/pictures/%.png: $(2)/%.odb flow/picture.tcl
	mkdir -p $$(@D)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(2)/$$*.def PICTURE_PNG=$$@ \
	  PICTURE_MARKERS=$$(wildcard $(2)/reports/congestion.rpt) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PARTITION_LEFS="$(if $(call is_top,$(1)),$(partition_lefs))" \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(2)/logs/picture_$$*.log 2>&1

$(2)/pictures/congestion.png: $(2)/global_route.odb flow/congestion_map.py
	mkdir -p $$(@D)
	$(PYTHON) flow/congestion_map.py $(2)/global_route.def $(2)/reports/congestion.rpt $$@
endef

# CELL LAYOUTS
# The SRAM has no layout in the kit, so it stays an empty cell in the GDS.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram7_64x256

# PARTITION PINS AND VIEWS
$(LAYOUT_BUILD)/swf_port_group/pins.tcl: $(call layout_netlist,swf_port_group) flow/settings/swf_port_group.toml flow/pins.py
	mkdir -p $(@D)
	$(PYTHON) flow/pins.py flow/settings/swf_port_group.toml $< $(PLATFORM_DIR)/openRoad/make_tracks.tcl $@ $(@D)/pin_order.csv

define planes_pins
$(1)/pins.tcl: $(call layout_netlist,swf_planes) flow/settings/swf_planes.toml flow/pins.py \
	  $(LAYOUT_BUILD)/swf_port_group/pins.tcl flow/settings/swf_slice.toml
	mkdir -p $$(@D)
	$(PYTHON) flow/pins.py flow/settings/swf_planes.toml $$< $(PLATFORM_DIR)/openRoad/make_tracks.tcl $$@ $$(@D)/pin_order.csv \
	  $(2) --follow flow/settings/swf_port_group.toml $(LAYOUT_BUILD)/swf_port_group/pin_order.csv flow/settings/swf_slice.toml
endef

# The stitching of each level writes its chains' lengths, which the top's
# stitching reads to share its own registers.
$(foreach level,$(PARTITION_LEVELS),$(eval $(LAYOUT_BUILD)/$(level)/scan_chains.txt: $(LAYOUT_BUILD)/$(level)/global_place.odb ; @test -f $$@))

# Each corner's view is written in a session with that corner alone, since
# with several loaded the fast view takes the slow clock-to-output.
define partition_views_rule
$(eval $(call stamp_rule,$(LAYOUT_BUILD)/$(1)/stamps/abstract.sha,$(LAYOUT_BUILD)/$(1)/final.odb $(LAYOUT_BUILD)/$(1)/final.spef \
  $(call layout_common,$(1),$(LAYOUT_BUILD)/$(1)) flow/abstract.tcl))
$(LAYOUT_BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(CORNERS_ABSTRACT),$(LAYOUT_BUILD)/$(1)/abstract/$(1)_$(corner).lib) &: \
	  $(LAYOUT_BUILD)/$(1)/stamps/abstract.sha
	$(foreach corner,$(CORNERS_ABSTRACT),$$(call layout_run,$(1),$(LAYOUT_BUILD)/$(1),flow/abstract.tcl,CORNER=$(corner),abstract_$(corner))
	)
endef

$(eval $(call layout_stages,swf_port_group,$(LAYOUT_BUILD)/swf_port_group,,$(LAYOUT_BUILD)/swf_port_group/pins.tcl flow/macros.tcl,cts))
$(eval $(call layout_stages,swf_planes,$(LAYOUT_BUILD)/swf_planes,,$(LAYOUT_BUILD)/swf_planes/pins.tcl,cts))
$(eval $(call layout_stages,swf_slice,$(LAYOUT_BUILD)/swf_slice,,flow/partitions.tcl flow/top_pins.tcl,cts))
$(eval $(call planes_pins,$(LAYOUT_BUILD)/swf_planes,))
$(foreach level,$(PARTITION_LEVELS),$(eval $(call partition_views_rule,$(level))))

# PLANES BAND STUDY
# The planes placed and routed globally at each band height, each in a folder of its own.
$(foreach height,$(PLANES_STUDY_HEIGHTS),\
  $(eval $(call layout_stages,swf_planes,$(LAYOUT_BUILD)/planes_study/h$(height),--set floorplan.height=$(height),\
    $(LAYOUT_BUILD)/planes_study/h$(height)/pins.tcl,placed))\
  $(eval $(call planes_pins,$(LAYOUT_BUILD)/planes_study/h$(height),--set floorplan.height=$(height))))

# PATHS BY CLASS
# Worst setup and hold of each class of paths at a stage, with the level's
# SLVT share: make CLASS_STAGES="placed final" class-paths.
CLASS_STAGES ?= placed final
define class_paths_rule
$(LAYOUT_BUILD)/$(1)/reports/classes_$(2)_SS.tsv: $(LAYOUT_BUILD)/$(1)/$(2).odb flow/class_paths.tcl
	$$(call layout_run,$(1),$(LAYOUT_BUILD)/$(1),flow/class_paths.tcl,CORNER=SS CLASS_STAGE=$(2),classes_$(2))
endef
$(foreach level,swf_port_group swf_planes swf_slice,$(foreach stage,placed final,$(eval $(call class_paths_rule,$(level),$(stage)))))

class-paths: $(foreach level,swf_port_group swf_planes swf_slice,$(foreach stage,$(CLASS_STAGES),\
  $(LAYOUT_BUILD)/$(level)/reports/classes_$(stage)_SS.tsv))
	$(foreach file,$^,echo "== $(file)" && cat $(file) &&) true

.PHONY: class-paths

# SUPPLY BUMPS
# Sign-off feeds the top's grid at bumps on M9, which this file places.
$(LAYOUT_BUILD)/swf_slice/power_sources.toml: $(LAYOUT_BUILD)/swf_slice/final.def flow/power_sources.py
	$(PYTHON) flow/power_sources.py $< $@

# The top's configuration includes a committed copy, which must equal the one
# written from the final DEF. 'make power-sources' updates the copy.
POWER_SOURCES_COPY := signoff/swf_slice_power.toml
.PHONY: power-sources check-power-sources
power-sources: $(LAYOUT_BUILD)/swf_slice/power_sources.toml
	cp $< $(POWER_SOURCES_COPY)

check-power-sources: $(LAYOUT_BUILD)/swf_slice/power_sources.toml
	@cmp -s $< $(POWER_SOURCES_COPY) || { echo "FAIL power sources: $(POWER_SOURCES_COPY) differs from $<, so run make power-sources" >&2; exit 1; }
	@echo "PASS power sources: $(POWER_SOURCES_COPY) equals the bumps of the final DEF"

LAYOUT_FINAL_swf_slice := $(LAYOUT_BUILD)/swf_slice/final.def $(LAYOUT_BUILD)/swf_slice/final.gds check-power-sources

# TARGETS
LAYOUT_LEVELS := swf_port_group swf_planes swf_slice
LAYOUT_PLACED := $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/placed.odb)
LAYOUT_PICTURES := $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/pictures/final.png)
layout_reports = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(LAYOUT_BUILD)/$(1)/reports/final_$(mode)_$(corner).txt))

.PHONY: layout-placed layout-views layout-pictures planes-study check-floorplan $(addprefix layout-,$(LAYOUT_LEVELS))
layout-placed: $(LAYOUT_PLACED)
layout-views: $(partition_views)
layout-pictures: $(LAYOUT_PICTURES)
$(foreach level,$(LAYOUT_LEVELS),$(eval layout-$(level): $(LAYOUT_BUILD)/$(level)/final.gds $(call layout_reports,$(level)) \
  $(LAYOUT_BUILD)/$(level)/pictures/final.png \
  $(if $(call is_top,$(level)),$(LAYOUT_BUILD)/$(level)/power_sources.toml,$(LAYOUT_BUILD)/$(level)/abstract/$(level).lef)))
planes-study: $(foreach height,$(PLANES_STUDY_HEIGHTS),$(foreach picture,global_route congestion,\
  $(LAYOUT_BUILD)/planes_study/h$(height)/pictures/$(picture).png))

check-floorplan: $(LAYOUT_PLACED)
	$(PYTHON) tests/check_floorplan.py --build $(LAYOUT_BUILD) --platform $(PLATFORM_DIR) \
	  $(if $(wildcard signoff/pending),--pending signoff/pending) swf_port_group swf_planes swf_slice

# FURTHER LAYOUT RULES
# Planes band attempts and port-group clock trials, each in a make include of its own.
-include flow/band_regions.mk flow/band_pins.mk flow/sram_clock.mk

# README PICTURE
# The top's final picture at half width, which the README shows.
$(LAYOUT_BUILD)/swf_slice/pictures/final_small.png: $(LAYOUT_BUILD)/swf_slice/final.odb flow/picture.tcl
	mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_BUILD)/swf_slice/final.def PICTURE_PNG=$@ \
	  PICTURE_MARKERS=$(wildcard $(LAYOUT_BUILD)/swf_slice/reports/congestion.rpt) PICTURE_WIDTH=400 \
	  PARTITION_LEFS="$(partition_lefs)" \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(LAYOUT_BUILD)/swf_slice/logs/picture_final_small.log 2>&1

# PAYLOAD STAGE MAP
# The top's payload registers (dispatch side blue, deliver side orange) and
# hold buffers (red) over the partitions, whole and at the die's centre.
PAYLOAD_CENTRE := --window 150,150,350,255
PAYLOAD_MAPS := $(LAYOUT_BUILD)/swf_slice/pictures/payload_stage.png $(LAYOUT_BUILD)/swf_slice/pictures/payload_stage_centre.png
payload_map = python3 flow/instance_map.py $(LAYOUT_BUILD)/swf_slice/final.def $(1) $(foreach lef,$(partition_lefs),--lef $(lef)) \
  --instances 'u_payload_stage\.dispatch=80,200,255' --instances 'u_payload_stage\.deliver=255,170,40' \
  --instances '^hold=255,60,60' --width 1000 $(2)
$(PAYLOAD_MAPS) &: $(LAYOUT_BUILD)/swf_slice/final.def flow/instance_map.py flow/congestion_map.py
	mkdir -p $(LAYOUT_BUILD)/swf_slice/pictures
	$(call payload_map,$(LAYOUT_BUILD)/swf_slice/pictures/payload_stage.png)
	$(call payload_map,$(LAYOUT_BUILD)/swf_slice/pictures/payload_stage_centre.png,$(PAYLOAD_CENTRE))

payload-maps: $(PAYLOAD_MAPS)

readme-picture: $(LAYOUT_BUILD)/swf_slice/pictures/final_small.png
	cp $< runs/pictures/swf_slice_final_small.png

.PHONY: readme-picture payload-maps

# SPARE CELLS
# Each level's cells in grey, without fill, taps and decaps, with its spare
# clusters in red, and the spares' inventory of every level.
spare_lefs = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(if $(call is_top,$(1)),$(partition_lefs))
define spare_map_rule
$(LAYOUT_BUILD)/$(1)/pictures/spares.png: $(LAYOUT_BUILD)/$(1)/final.def flow/instance_map.py flow/congestion_map.py
	mkdir -p $$(@D)
	python3 flow/instance_map.py $$< $$@ $$(foreach lef,$$(call spare_lefs,$(1)),--lef $$(lef)) \
	  --instances '^(?!spare_|FILLER_|DECAP_|TAP_|PHY_)=90,90,110' --instances '^spare_\d+_tie$$$$=255,60,60,4' --width 800
endef
$(foreach level,swf_port_group swf_planes swf_slice,$(eval $(call spare_map_rule,$(level))))

SPARE_MAPS := $(foreach level,swf_port_group swf_planes swf_slice,$(LAYOUT_BUILD)/$(level)/pictures/spares.png)
SPARE_INVENTORY := $(LAYOUT_BUILD)/signoff_scripts/spares.rst
$(SPARE_INVENTORY): $(foreach level,swf_port_group swf_planes swf_slice,$(LAYOUT_BUILD)/$(level)/final.def) flow/spares_inventory.py
	mkdir -p $(@D)
	python3 flow/spares_inventory.py $(foreach level,swf_port_group swf_planes swf_slice,\
	  --level $(level)=$(LAYOUT_BUILD)/$(level)/final.def=$(LAYOUT_BUILD)/$(level)/reports/spares.tsv) \
	  $(foreach lef,$(GDS_LEFS) $(partition_lefs),--lef $(lef)) --out $@

spare-maps: $(SPARE_MAPS)
spares-inventory: $(SPARE_INVENTORY)
	cat $<

.PHONY: spare-maps spares-inventory
