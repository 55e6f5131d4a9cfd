# PLANES BAND WITH CROSSED LINKS
# Every variant has a folder of its own with the planes and the top built on
# them, and takes its band height, its crossed links (slice port:plane) and
# where their pins go.
BAND_PINS := $(LAYOUT_BUILD)/band_pins
BAND_PINS_INPUTS := $(BAND_PINS)/inputs
BAND_PINS_LINKS := 3:0,3:1,3:2,4:0,4:1,4:2,11:0,11:1,11:2,12:0,12:1,12:2

# VARIANTS
BAND_PINS_VARIANTS := base48 cross12_48 base54 cross12_54 base60 cross12_60 base66 cross8_66 cross12_66 \
  cross12_69 base72 cross12_72 cross12_72r cross12_75 base78 cross12_78 base84
$(foreach height,48 54 60 66 72 78 84,$(eval band_pins_height_base$(height) := $(height).024))
$(foreach height,48 54 60 66 69 72 75 78,$(eval band_pins_height_cross12_$(height) := $(height).024)\
  $(eval band_pins_cross_cross12_$(height) := $(BAND_PINS_LINKS)))
band_pins_height_cross12_72r := 72.294
band_pins_cross_cross12_72r := $(BAND_PINS_LINKS)
band_pins_height_cross8_66 := 66.024
band_pins_cross_cross8_66 := 3:2,3:3,4:2,4:3,11:2,11:3,12:2,12:3
band_pins_at_cross8_66 := mirror

# INPUTS
# Netlists and port group views are copied once from the main build, so that
# no variant ever remakes or stamps a file of the main build.
BAND_PINS_COPIES := $(LAYOUT_BUILD)/synth/swf_planes/swf_planes.v $(LAYOUT_BUILD)/synth/swf_slice/swf_slice.v \
  $(LAYOUT_BUILD)/swf_port_group/pin_order.csv $(LAYOUT_BUILD)/swf_port_group/scan_chains.txt \
  $(LAYOUT_BUILD)/swf_port_group/abstract/swf_port_group.lef \
  $(foreach corner,$(CORNERS_ABSTRACT),$(LAYOUT_BUILD)/swf_port_group/abstract/swf_port_group_$(corner).lib)
$(foreach file,$(BAND_PINS_COPIES),$(eval $(BAND_PINS_INPUTS)/$(notdir $(file)): ; mkdir -p $$(@D) && cp $(file) $$@))

$(BAND_PINS)/%: LAYOUT_NETLIST_swf_planes = $(BAND_PINS_INPUTS)/swf_planes.v
$(BAND_PINS)/%: LAYOUT_NETLIST_swf_slice = $(BAND_PINS_INPUTS)/swf_slice.v

# PLANES OF ONE VARIANT
# $(1) folder, $(2) band height, $(3) crossed links, $(4) where their pins go
define band_pins_planes
$(1)/pins.tcl: $(BAND_PINS_INPUTS)/swf_planes.v $(BAND_PINS_INPUTS)/pin_order.csv flow/pins.py \
	  flow/settings/swf_planes.toml flow/settings/swf_port_group.toml flow/settings/swf_slice.toml
	mkdir -p $$(@D)
	$(PYTHON) flow/pins.py flow/settings/swf_planes.toml $$< $(PLATFORM_DIR)/openRoad/make_tracks.tcl $$@ $$(@D)/pin_order.csv \
	  --set floorplan.height=$(2) $(if $(3),--cross $(3) --cross-at $(or $(strip $(4)),midline)) \
	  --follow flow/settings/swf_port_group.toml $(BAND_PINS_INPUTS)/pin_order.csv flow/settings/swf_slice.toml

$(eval $(call layout_stages,swf_planes,$(1),--set floorplan.height=$(2),$(1)/pins.tcl,cts))

$(1)/scan_chains.txt: $(1)/global_place.odb ; @test -f $$@

$(eval $(call stamp_rule,$(1)/stamps/abstract.sha,$(1)/final.odb $(1)/final.spef \
  $(call layout_common,swf_planes,$(1)) flow/abstract.tcl))
$(1)/abstract/swf_planes.lef $(foreach corner,$(CORNERS_ABSTRACT),$(1)/abstract/swf_planes_$(corner).lib) &: $(1)/stamps/abstract.sha
	$(foreach corner,$(CORNERS_ABSTRACT),$$(call layout_run,swf_planes,$(1),flow/abstract.tcl,CORNER=$(corner),abstract_$(corner))
	)
endef

# TOP OF ONE VARIANT
# The top's stages name the partitions' views when they are defined, and again
# when their sessions run, so the views are set for both.
# $(1) variant folder
define band_pins_views
partition_lefs := $(BAND_PINS_INPUTS)/swf_port_group.lef $(1)/swf_planes/abstract/swf_planes.lef
partition_libs := $(BAND_PINS_INPUTS)/swf_port_group_CORNER.lib $(1)/swf_planes/abstract/swf_planes_CORNER.lib
partition_chains := $(BAND_PINS_INPUTS)/scan_chains.txt $(1)/swf_planes/scan_chains.txt
partition_gds :=
endef

define band_pins_top
$(eval $(call band_pins_views,$(1)))
$(eval $(call layout_stages,swf_slice,$(1)/swf_slice,,flow/partitions.tcl flow/top_pins.tcl,cts))
$(1)/swf_slice/%: partition_lefs = $(partition_lefs)
$(1)/swf_slice/%: partition_libs = $(partition_libs)
$(1)/swf_slice/%: partition_chains = $(partition_chains)
endef

band_pins_held := LAYOUT_NETLIST_swf_planes LAYOUT_NETLIST_swf_slice partition_lefs partition_libs partition_chains partition_gds
$(foreach name,$(band_pins_held),$(eval band_pins_flavor_$(name) := $(flavor $(name)))$(eval band_pins_saved_$(name) := $$(value $(name))))
LAYOUT_NETLIST_swf_planes := $(BAND_PINS_INPUTS)/swf_planes.v
LAYOUT_NETLIST_swf_slice := $(BAND_PINS_INPUTS)/swf_slice.v

$(foreach variant,$(BAND_PINS_VARIANTS),\
  $(eval $(call band_pins_planes,$(BAND_PINS)/$(variant)/swf_planes,$(band_pins_height_$(variant)),$(band_pins_cross_$(variant)),\
    $(band_pins_at_$(variant))))\
  $(eval $(call band_pins_top,$(BAND_PINS)/$(variant))))

# The main build's definitions come back for every rule after this point.
$(foreach name,$(band_pins_held),$(if $(filter undefined,$(band_pins_flavor_$(name))),$(eval undefine $(name)),\
  $(eval $(name) = $(band_pins_saved_$(name)))))

# TARGETS
# band-pins-route-V: the planes routed globally, with the congestion map
# band-pins-routed-V: the planes after detailed routing
# band-pins-top-V: the top routed globally on the variant's planes, with its picture
# band-pins-V: both levels routed, with their timing reports
band_pins_reports = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(1)/reports/final_$(mode)_$(corner).txt))
.PHONY: $(foreach variant,$(BAND_PINS_VARIANTS),band-pins-route-$(variant) band-pins-routed-$(variant) \
  band-pins-top-$(variant) band-pins-$(variant))
$(foreach variant,$(BAND_PINS_VARIANTS),\
  $(eval band-pins-route-$(variant): $(BAND_PINS)/$(variant)/swf_planes/pictures/congestion.png)\
  $(eval band-pins-routed-$(variant): $(BAND_PINS)/$(variant)/swf_planes/routed.odb)\
  $(eval band-pins-top-$(variant): $(BAND_PINS)/$(variant)/swf_slice/pictures/global_route.png)\
  $(eval band-pins-$(variant): $(call band_pins_reports,$(BAND_PINS)/$(variant)/swf_planes) \
    $(call band_pins_reports,$(BAND_PINS)/$(variant)/swf_slice)))
