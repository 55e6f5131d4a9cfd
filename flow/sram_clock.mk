# SRAM CLOCK TRIAL
# The port group laid out with its SRAMs clocked ahead of the registers, each
# trial in a folder of its own. A trial is a name and its settings overrides,
# and the trial without a lead is the base on the same threads.
SRAM_CLOCK_BUILD := $(LAYOUT_BUILD)/sram_clock
SRAM_CLOCK_TRIALS ?= lead0 lead50 lead50_narrow
SRAM_CLOCK_SET_lead0 := --set clock.sram_lead=0
SRAM_CLOCK_SET_lead50 := --set clock.sram_lead=50

# The outline that keeps 56% with the clock lead's cells and taps (19,511 um2 with
# the SRAMs), on a core of 4,368 sites by 147.69 um.
SRAM_CLOCK_SET_lead50_narrow := --set clock.sram_lead=50 --set floorplan.width=238.056

# $(1) folder, $(2) settings overrides
define sram_clock_pins
$(1)/pins.tcl: $(call layout_netlist,swf_port_group) flow/settings/swf_port_group.toml flow/pins.py
	mkdir -p $$(@D)
	$(PYTHON) flow/pins.py flow/settings/swf_port_group.toml $$< $(PLATFORM_DIR)/openRoad/make_tracks.tcl $$@ \
	  $$(@D)/pin_order.csv $(2)
endef

$(foreach trial,$(SRAM_CLOCK_TRIALS),\
  $(eval $(call layout_stages,swf_port_group,$(SRAM_CLOCK_BUILD)/$(trial),$(SRAM_CLOCK_SET_$(trial)),\
    $(SRAM_CLOCK_BUILD)/$(trial)/pins.tcl flow/macros.tcl,cts))\
  $(eval $(call sram_clock_pins,$(SRAM_CLOCK_BUILD)/$(trial),$(SRAM_CLOCK_SET_$(trial)))))

.PHONY: sram-clock $(addprefix sram-clock-,$(SRAM_CLOCK_TRIALS))
$(foreach trial,$(SRAM_CLOCK_TRIALS),$(eval sram-clock-$(trial): $(SRAM_CLOCK_BUILD)/$(trial)/final.def \
  $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(SRAM_CLOCK_BUILD)/$(trial)/reports/final_$(mode)_$(corner).txt))))
sram-clock: $(addprefix sram-clock-,$(SRAM_CLOCK_TRIALS))
