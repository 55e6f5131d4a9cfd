# CELL COUNTS BY KIND
# Each level's final DEF is read where it stands, and never rebuilt from here.
CELL_KINDS_BUILD ?= $(BUILD)
CELL_KINDS_KIT_LEFS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_KINDS_LEFS = $(CELL_KINDS_KIT_LEFS) $(foreach level,$(PARTITIONS),$(CELL_KINDS_BUILD)/$(level)/abstract/$(level).lef)
cell_kinds = python3 tests/cell_kinds.py $(addprefix --lef ,$(1))

cell-kinds:
	mkdir -p $(SCRIPTS_BUILD)
	$(call cell_kinds,$(CELL_KINDS_LEFS)) $(foreach level,$(LEVELS),--level $(level)=$(CELL_KINDS_BUILD)/$(level)/final.def) \
	  --out $(SCRIPTS_BUILD)/cell_kinds.rst

# The case's DEF places a two-bit flop of the kit, whose registers a count by
# cell would miss.
cell-kinds-cases:
	mkdir -p $(CASES)
	$(call expect_failure,$(call cell_kinds,$(CELL_KINDS_KIT_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_DFFHQNV2X.lef) \
	  --level swf_port_group=tests/cases/cell_kinds_unknown_master_def.txt,cell_kinds_unknown_master,cell_kinds/swf_port_group/masters)

# The second case's spare cluster holds a NAND2 in the AND2's place.
	$(call expect_failure,$(call cell_kinds,$(CELL_KINDS_KIT_LEFS)) \
	  --level swf_port_group=tests/cases/cell_kinds_spare_family_def.txt,cell_kinds_spare_family,cell_kinds/swf_port_group/names)

.PHONY: cell-kinds cell-kinds-cases
