# PLANES BAND WITH REGIONS
# The planes laid out at each band height in a folder of its own, with the
# regions of flow/planes_regions.tcl:
# - hHEIGHT: every last-stage element held in a stripe across the midline
# - slabs_hHEIGHT: each plane in a slab of its own
# - straps_hHEIGHT: the stripes, and no cells under the M5 straps
# - plain_hHEIGHT: no regions, for comparison
# Heights are multiples of 2.16 um, which keeps the band's edges on both the
# row grid and the M4 and M5 grid. A folder's settings are written once, so a
# changed override here needs its settings.tcl removed.
BAND_REGIONS_HEIGHTS ?= 75.6 77.76 82.08
BAND_SLABS_HEIGHTS ?= 66.96
BAND_STRAPS_HEIGHTS ?= 73.44 77.76 82.08 84.24
BAND_PLAIN_HEIGHTS ?= 66.96 77.76
BAND_REGIONS_LAYOUTS ?= straps_h77.76
BAND_REGIONS_BUILD := $(LAYOUT_BUILD)/band_regions
band_stripes := --set regions.last_stage=true
band_slabs := --set regions.planes=true
band_straps := --set regions.last_stage=true --set regions.strap_keepout=0.3 --set regions.strap_span=490.0

# $(1) folder, $(2) height, $(3) region settings
define band_regions_layout
$(eval $(call layout_stages,swf_planes,$(1),--set floorplan.height=$(2) $(3),$(1)/pins.tcl,cts))
$(eval $(call planes_pins,$(1),--set floorplan.height=$(2)))
$(if $(3),$(eval $(call stamp_rule,$(1)/stamps/regions.sha,flow/planes_regions.tcl)))
$(if $(3),$(eval $(1)/global_place.odb: $(1)/stamps/regions.sha))
endef

band_regions_folders := $(foreach height,$(BAND_REGIONS_HEIGHTS),$(BAND_REGIONS_BUILD)/h$(height)) \
  $(foreach height,$(BAND_SLABS_HEIGHTS),$(BAND_REGIONS_BUILD)/slabs_h$(height)) \
  $(foreach height,$(BAND_STRAPS_HEIGHTS),$(BAND_REGIONS_BUILD)/straps_h$(height)) \
  $(foreach height,$(BAND_PLAIN_HEIGHTS),$(BAND_REGIONS_BUILD)/plain_h$(height))
$(foreach height,$(BAND_REGIONS_HEIGHTS),$(eval $(call band_regions_layout,$(BAND_REGIONS_BUILD)/h$(height),$(height),$(band_stripes))))
$(foreach height,$(BAND_SLABS_HEIGHTS),$(eval $(call band_regions_layout,$(BAND_REGIONS_BUILD)/slabs_h$(height),$(height),$(band_slabs))))
$(foreach height,$(BAND_STRAPS_HEIGHTS),$(eval $(call band_regions_layout,$(BAND_REGIONS_BUILD)/straps_h$(height),$(height),$(band_straps))))
$(foreach height,$(BAND_PLAIN_HEIGHTS),$(eval $(call band_regions_layout,$(BAND_REGIONS_BUILD)/plain_h$(height),$(height),)))

# Global route of every folder with its congestion map and picture, and the
# whole layout of the chosen folders with their timing reports
.PHONY: band-regions-routed band-regions-layout
band-regions-routed: $(foreach folder,$(band_regions_folders),$(folder)/pictures/global_route.png $(folder)/pictures/congestion.png)
band-regions-layout: $(foreach folder,$(addprefix $(BAND_REGIONS_BUILD)/,$(BAND_REGIONS_LAYOUTS)),$(folder)/final.odb \
  $(folder)/pictures/final.png \
  $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(folder)/reports/final_$(mode)_$(corner).txt)))
