# oot_trigger flow settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Design
export DESIGN_NAME = oot_trigger
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/setup/platform
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/, \
  oot_pkg.sv clock_gate.sv sync_2ff.sv reset_sync.sv hit_memory.sv link_receiver.sv \
  ring_monitor.sv time_shift.sv road_matcher.sv line_fit.sv oot_subsector.sv crossing_buffer.sv \
  crossing_timer.sv axi_regfile.sv beta_vote.sv ghost_cancel.sv crossing_assign.sv \
  frame_builder.sv oot_trigger.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/oot_trigger.func.sdc

# Crossing buffer, and the hit memory, which the partition's RTL names although only its ports are read
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(SRAM_VIEWS)/lef/$(memory).lef)
export ADDITIONAL_GDS = $(foreach memory,$(MEMORIES),$(SRAM_VIEWS)/gds/$(memory).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach memory,$(MEMORIES),$(SRAM_VIEWS)/lib/$(memory)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach memory,$(MEMORIES),$(SRAM_VIEWS)/lib/$(memory)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach memory,$(MEMORIES),$(SRAM_VIEWS)/lib/$(memory)_typ_1p20V_25C.lib)

# Synthesize the hardened partition as a black box, whether or not its views exist, so that the top's netlist and its
# port order do not depend on what an earlier run left in the build folder. The stages after synthesis read the
# partition's abstract and timing views themselves.
export SYNTH_BLACKBOXES = oot_subsector
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners: setup at slow, hold at slow and fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis. The area script gives the faster logic on this kit, and the floorplan removes ABC's buffers.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth/canonicalize.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8316.7
export REMOVE_ABC_BUFFERS = 1

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
