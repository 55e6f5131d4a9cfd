PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_BUILD ?= build
LAYOUT_THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
CORNERS_ABSTRACT := SS TT FF
PLANES_STUDY_HEIGHTS ?= 7.584 60.024 75.024 90.024

layout_netlist = $(or $(LAYOUT_NETLIST_$(1)),$(LAYOUT_BUILD)/synth/$(1)/$(1).v)
layout_sdc = $(or $(LAYOUT_SDC_$(1)),constraints/$(1)_func.sdc)
partition_lefs = $(foreach level,swf_port_group swf_planes,$(LAYOUT_BUILD)/$(level)/abstract/$(level).lef)
partition_libs = $(foreach level,swf_port_group swf_planes,$(LAYOUT_BUILD)/$(level)/abstract/$(level)_CORNER.lib)

# One stage of the router: $(1) level, $(2) folder, $(3) script, $(4) extra variables, $(5) log name
define layout_run
	@$(if $(ROUTER),,$(error ROUTER is not set: tools/tools.mk names the router command))
	mkdir -p $(2)/logs
	env LEVEL=$(1) BUILD_DIR=$(2) SETTINGS_TCL=$(2)/settings.tcl FLOW_DIR=flow \
	  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(call layout_netlist,$(1)) SDC=$(call layout_sdc,$(1)) $(4) \
	  /usr/bin/time -f '%e s, %M kB' -o $(2)/logs/$(or $(5),$(basename $(notdir $(3)))).time \
	  $(ROUTER) -exit -no_init -threads $(LAYOUT_THREADS) -log $(2)/logs/$(or $(5),$(basename $(notdir $(3)))).log $(3)
endef

# STAGES OF ONE LEVEL: $(1) level, $(2) folder, $(3) settings overrides, $(4) inputs of the floorplan
define layout_stages
$(2)/settings.tcl: flow/settings/$(1).toml flow/settings.py
	mkdir -p $(2)
	$(PYTHON) flow/settings.py $$< $$@ $(3)

$(2)/floorplan.odb: $(call layout_netlist,$(1)) $(2)/settings.tcl $(4) flow/load.tcl flow/floorplan.tcl flow/macros.tcl \
	  flow/midline.tcl flow/partitions.tcl flow/top_pins.tcl
	$$(call layout_run,$(1),$(2),flow/floorplan.tcl,$(if $(filter swf_slice,$(1)),PARTITION_LEFS="$$(partition_lefs)" PARTITION_LIBS="$$(partition_libs)"))

$(2)/grid.odb: $(2)/floorplan.odb flow/power.tcl
	$$(call layout_run,$(1),$(2),flow/power.tcl,$(if $(filter swf_slice,$(1)),PARTITION_LEFS="$$(partition_lefs)" PARTITION_LIBS="$$(partition_libs)"))

$(2)/scan.odb: $(2)/grid.odb flow/scan_swap.tcl
	$$(call layout_run,$(1),$(2),flow/scan_swap.tcl,$(if $(filter swf_slice,$(1)),PARTITION_LEFS="$$(partition_lefs)" PARTITION_LIBS="$$(partition_libs)"))

$(2)/global_place.odb: $(2)/scan.odb $(call layout_sdc,$(1)) flow/global_place.tcl flow/scan_stitch.tcl
	$$(call layout_run,$(1),$(2),flow/global_place.tcl,$(if $(filter swf_slice,$(1)),PARTITION_LEFS="$$(partition_lefs)" PARTITION_LIBS="$$(partition_libs)"))

$(2)/placed.odb: $(2)/global_place.odb flow/detail_place.tcl
	$$(call layout_run,$(1),$(2),flow/detail_place.tcl,$(if $(filter swf_slice,$(1)),PARTITION_LEFS="$$(partition_lefs)" PARTITION_LIBS="$$(partition_libs)"))

$(2)/global_route.odb: $(2)/placed.odb flow/global_route.tcl
	$$(call layout_run,$(1),$(2),flow/global_route.tcl,$(if $(filter swf_slice,$(1)),PARTITION_LEFS="$$(partition_lefs)" PARTITION_LIBS="$$(partition_libs)"))

$(2)/pictures/%.png: $(2)/%.odb flow/picture.tcl
	mkdir -p $$(@D)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(2)/$$*.def PICTURE_PNG=$$@ \
	  PICTURE_MARKERS=$$(wildcard $(2)/reports/congestion.rpt) \
	  PARTITION_LEFS="$(if $(filter swf_slice,$(1)),$$(partition_lefs))" \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(2)/logs/picture_$$*.log 2>&1

$(2)/pictures/congestion.png: $(2)/global_route.odb flow/congestion_map.py
	mkdir -p $$(@D)
	$(PYTHON) flow/congestion_map.py $(2)/global_route.def $(2)/reports/congestion.rpt $$@
endef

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

define partition_views
$(LAYOUT_BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(CORNERS_ABSTRACT),$(LAYOUT_BUILD)/$(1)/abstract/$(1)_$(corner).lib) &: \
	  $(LAYOUT_BUILD)/$(1)/placed.odb flow/abstract.tcl
	$(foreach corner,$(CORNERS_ABSTRACT),$$(call layout_run,$(1),$(LAYOUT_BUILD)/$(1),flow/abstract.tcl,CORNER=$(corner),abstract_$(corner))
	)
endef

$(eval $(call layout_stages,swf_port_group,$(LAYOUT_BUILD)/swf_port_group,,$(LAYOUT_BUILD)/swf_port_group/pins.tcl))
$(eval $(call layout_stages,swf_planes,$(LAYOUT_BUILD)/swf_planes,,$(LAYOUT_BUILD)/swf_planes/pins.tcl))
$(eval $(call layout_stages,swf_slice,$(LAYOUT_BUILD)/swf_slice,,$(partition_lefs) $(subst CORNER,SS,$(partition_libs))))
$(eval $(call planes_pins,$(LAYOUT_BUILD)/swf_planes,))
$(eval $(call partition_views,swf_port_group))
$(eval $(call partition_views,swf_planes))

# PLANES BAND STUDY
# The planes placed and routed globally at each band height, each in a folder of its own.
$(foreach height,$(PLANES_STUDY_HEIGHTS),\
  $(eval $(call layout_stages,swf_planes,$(LAYOUT_BUILD)/planes_study/h$(height),--set floorplan.height=$(height),$(LAYOUT_BUILD)/planes_study/h$(height)/pins.tcl))\
  $(eval $(call planes_pins,$(LAYOUT_BUILD)/planes_study/h$(height),--set floorplan.height=$(height))))

# TARGETS
LAYOUT_PLACED := $(foreach level,swf_port_group swf_planes swf_slice,$(LAYOUT_BUILD)/$(level)/placed.odb)
LAYOUT_PICTURES := $(foreach level,swf_port_group swf_planes swf_slice,$(LAYOUT_BUILD)/$(level)/pictures/placed.png)

.PHONY: layout-placed layout-views layout-pictures planes-study check-floorplan
layout-placed: $(LAYOUT_PLACED)
layout-views: $(partition_lefs)
layout-pictures: $(LAYOUT_PICTURES)
planes-study: $(foreach height,$(PLANES_STUDY_HEIGHTS),$(foreach picture,global_route congestion,\
  $(LAYOUT_BUILD)/planes_study/h$(height)/pictures/$(picture).png))

check-floorplan: $(LAYOUT_PLACED)
	$(PYTHON) tests/check_floorplan.py --build $(LAYOUT_BUILD) --platform $(PLATFORM_DIR) \
	  $(if $(wildcard signoff/pending),--pending signoff/pending) swf_port_group swf_planes swf_slice
