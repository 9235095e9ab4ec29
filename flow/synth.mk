# Technology set-up and synthesis

BUILD ?= build
include flow/designs.mk
SYNTH_THREADS ?= 4
SETUP_DIR := $(abspath $(BUILD)/setup)
SETUP_PLATFORM := $(SETUP_DIR)/platform
SETUP_LISTS := $(foreach role,logic clock hold tie fill decap antenna macro,$(SETUP_DIR)/cells_$(role).txt)

.PHONY: setup synth $(foreach level,$(LEVELS),synth-$(level))

# Fail a recipe when any command of its pipes fails
SYNTH_NETLISTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
$(SETUP_DIR)/cells_logic.txt $(SYNTH_NETLISTS): SHELL := /bin/bash
$(SETUP_DIR)/cells_logic.txt $(SYNTH_NETLISTS): .SHELLFLAGS := -o pipefail -c

# Generate the platform and the cell lists from the installed kit, with every level's macros by their LEF names
setup: $(SETUP_DIR)/cells_logic.txt

$(SETUP_DIR)/cells_logic.txt: flow/setup/setup.tcl flow/designs.mk
	@mkdir -p $(SETUP_DIR)
	tclsh flow/setup/setup.tcl $(SETUP_DIR) $(basename $(notdir $(filter %.lef,$(foreach level,$(LEVELS),$(MACROS_$(level)))))) \
	  | tee $(SETUP_DIR)/setup.log

$(filter-out $(SETUP_DIR)/cells_logic.txt,$(SETUP_LISTS)): $(SETUP_DIR)/cells_logic.txt

# Run ORFS synthesis for one level in build/LEVEL, its steps in order even under make -j
ORFS_SYNTH = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(SYNTH_LEVEL)/config.mk) \
  WORK_HOME=$(abspath $(BUILD)/$(SYNTH_LEVEL)) \
  PLATFORM_DIR=$(SETUP_PLATFORM) \
  NUM_CORES=$(SYNTH_THREADS)

# Synthesize one level in build/LEVEL, then keep its netlist, constraints and cell counts there
# $(1) level, $(2) further prerequisites, $(3) ORFS goals after Yosys, $(4) Liberty of hardened blocks
define synth_level
$(BUILD)/$(1)/synth.v: SYNTH_LEVEL = $(1)
$(BUILD)/$(1)/synth.v: flow/$(1)/config.mk constraints/$(1).func.sdc flow/synth/canonicalize.tcl \
    flow/synth/count_cells.tcl flow/scripts/check_cells.tcl $(SETUP_LISTS) $(wildcard rtl/*.sv) $(VERILOG_FILES) $(2)
	@mkdir -p $(BUILD)/$(1)
	$$(ORFS_SYNTH) clean_synth
	$$(ORFS_SYNTH) do-yosys-canonicalize do-yosys $(3) | tee $(BUILD)/$(1)/synth.log
	cp $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/synth.v
	cp $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc $(BUILD)/$(1)/synth.sdc
	tclsh flow/synth/count_cells.tcl $(BUILD)/$(1)/synth.v $(SETUP_DIR) | tee $(BUILD)/$(1)/synth_cells.txt
	tclsh flow/scripts/check_cells.tcl $(BUILD)/$(1)/synth.v -top $(1) -lists $(SETUP_DIR) -clocks "$$(call CLOCK_PORTS,$(1))" \
	  $(if $(4),-liberty "$(4)")
endef

# Read the partition's netlist into OpenROAD too, which reads the SDC there. The top is synthesized with the partition
# as a black box, which OpenROAD cannot read without its views, so it stops after Yosys: a second make in a finished
# build folder, where the views exist, once synthesized the top again with the partition's Liberty and changed its
# port order, so that every stage of the top ran again.
$(eval $(call synth_level,$(PARTITION),,do-1_synth))
$(eval $(call synth_level,$(TOP),,,))

$(foreach level,$(LEVELS),synth-$(level)): synth-%: $(BUILD)/%/synth.v
synth: $(foreach level,$(LEVELS),synth-$(level))
