# Clock tree to final views

ROUTED_VIEWS := $(BUILD)/$(PARTITION)/views_routed
STAGE_COMMON = $(call SDC,$(1)) $(call SETTINGS,$(1)) flow/scripts/route_common.tcl $(PLATFORM_FILES) $(MACROS_$(1))

# Stage inputs
INPUTS_cts = $(BUILD)/$(1)/placed.odb $(call STAGE_COMMON,$(1)) flow/scripts/cts.tcl $(CELL_LISTS) \
  $(if $(filter $(TOP),$(1)),$(VIEWS)/$(PARTITION)_slow.latency)
INPUTS_route = $(BUILD)/$(1)/cts.odb $(call STAGE_COMMON,$(1)) flow/scripts/route.tcl $(PLATFORM_DIR)/fastroute.tcl \
  $(CELL_LISTS) $(SETUP_DIR)/cells_antenna.txt
INPUTS_eco = $(BUILD)/$(1)/routed.odb $(call STAGE_COMMON,$(1)) flow/scripts/eco.tcl $(wildcard flow/eco/$(1).tcl) \
  $(PLATFORM_DIR)/fastroute.tcl $(CELL_LISTS) $(SETUP_DIR)/cells_antenna.txt
INPUTS_finish = $(BUILD)/$(1)/eco.odb $(call STAGE_COMMON,$(1)) flow/scripts/finish.tcl $(FLOW_HOME)/util/def2stream.py \
  $(SETUP_DIR)/cells_fill.txt $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(if $(filter $(TOP),$(1)),$(BUILD)/$(PARTITION)/final.gds)
INPUTS_views = $(BUILD)/$(1)/final.odb $(call STAGE_COMMON,$(1)) flow/scripts/views.tcl

.PHONY: final views-$(PARTITION) $(foreach level,$(LEVELS),cts-$(level) route-$(level) eco-$(level) finish-$(level))

# Check the cells of a stage's database against the role lists
# $(1) level, $(2) database
define check_stage_cells
	@tclsh flow/scripts/check_cells.tcl $(2) -top $(1) -lists $(SETUP_DIR) -clocks "$(call CLOCK_PORTS,$(1))" \
	  $(if $(filter $(TOP),$(1)),-liberty $(VIEWS)/$(PARTITION)_slow.lib) > $(BUILD)/$(1)/logs/$(notdir $(2:.odb=))_cells.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/$(notdir $(2:.odb=))_cells.log; echo "$(1): cells outside their lists in $(2)"; exit 1; }
	@echo "$(1): every cell of $(2) in its role's list"
endef

define route_stages
cts-$(1): place-$(1)
	$$(call run_stage,$(1),cts,$(BUILD)/$(1)/cts.odb)
	$$(call check_stage_cells,$(1),$(BUILD)/$(1)/cts.odb)

route-$(1): cts-$(1)
	$$(call run_stage,$(1),route,$(BUILD)/$(1)/routed.odb)
	$$(call check_stage_cells,$(1),$(BUILD)/$(1)/grt.odb)
	$$(call check_stage_cells,$(1),$(BUILD)/$(1)/routed.odb)

eco-$(1): route-$(1)
	$$(call run_stage,$(1),eco,$(BUILD)/$(1)/eco.odb)
	$$(call check_stage_cells,$(1),$(BUILD)/$(1)/eco.odb)

finish-$(1): eco-$(1)
	$$(call run_stage,$(1),finish,$(BUILD)/$(1)/final.odb)
	$$(call check_stage_cells,$(1),$(BUILD)/$(1)/final.odb)
endef
$(foreach level,$(LEVELS),$(eval $(call route_stages,$(level))))

# The top's GDS holds the partition's
finish-$(TOP): finish-$(PARTITION)

# Views of the routed partition, one corner a session, copied over the placement views that the top reads. Each
# session is stamped by its SPEF, since the placement views' stamps carry the Liberty files' names. The placement
# views come first, so that in a clean build they cannot overwrite the copy later in the same make.
views-$(PARTITION): finish-$(PARTITION) abstract-$(PARTITION)
	$(call run_stage,$(PARTITION),views,$(BUILD)/$(PARTITION)/views_slow.spef,CORNER=slow,_slow)
	$(call run_stage,$(PARTITION),views,$(BUILD)/$(PARTITION)/views_fast.spef,CORNER=fast,_fast)
	$(call run_stage,$(PARTITION),views,$(BUILD)/$(PARTITION)/views_typ.spef,CORNER=typ,_typ)
	@mkdir -p $(VIEWS)
	cp -p $(ROUTED_VIEWS)/$(PARTITION).lef $(ROUTED_VIEWS)/$(PARTITION)_slow.lib $(ROUTED_VIEWS)/$(PARTITION)_fast.lib \
	  $(ROUTED_VIEWS)/$(PARTITION)_typ.lib $(ROUTED_VIEWS)/$(PARTITION)_slow.latency \
	  $(ROUTED_VIEWS)/$(PARTITION)_fast.latency $(ROUTED_VIEWS)/$(PARTITION)_typ.latency $(VIEWS)/

# Place the top on the routed partition's views whenever a later stage of the top is asked for. The placement views
# that abstract-$(PARTITION) writes are then replaced before the top's floorplan reads them. TOP_KEEP_VIEWS=1
# takes the top's later stages on the views already in the build folder instead, without building the partition's
# routed views first: to try the top before the partition is routed, or while the partition is built again.
TOP_KEEP_VIEWS ?=
ifeq ($(TOP_KEEP_VIEWS),)
ifneq ($(filter cts-$(TOP) route-$(TOP) eco-$(TOP) finish-$(TOP) final signoff handoff,$(MAKECMDGOALS)),)
floorplan-$(TOP): views-$(PARTITION)
endif
endif

final: finish-$(PARTITION) views-$(PARTITION) finish-$(TOP)

# Views of the routed top for chip integration, one corner a session. The top's constraints give every input a
# driving cell, which write_timing_model would count into every arc, so the views read a copy without that line.
TOP_VIEWS_SDC := $(BUILD)/$(TOP)/views.sdc
views-$(TOP): finish-$(TOP)
	@test $$(grep -c '^set_driving_cell ' $(call SDC,$(TOP))) -eq 1 || { echo "$(TOP) views: expected one set_driving_cell line"; exit 1; }
	grep -v '^set_driving_cell ' $(call SDC,$(TOP)) > $(TOP_VIEWS_SDC).new
	cmp -s $(TOP_VIEWS_SDC).new $(TOP_VIEWS_SDC) && rm $(TOP_VIEWS_SDC).new || mv $(TOP_VIEWS_SDC).new $(TOP_VIEWS_SDC)
	$(call run_stage,$(TOP),views,$(BUILD)/$(TOP)/views_slow.spef,CORNER=slow SDC_FILE=$(TOP_VIEWS_SDC),_slow)
	$(call run_stage,$(TOP),views,$(BUILD)/$(TOP)/views_fast.spef,CORNER=fast SDC_FILE=$(TOP_VIEWS_SDC),_fast)
	$(call run_stage,$(TOP),views,$(BUILD)/$(TOP)/views_typ.spef,CORNER=typ SDC_FILE=$(TOP_VIEWS_SDC),_typ)

# Hand-off constraints of the top, each mode at each corner, with the port budgets in plain numbers, so that they
# read without the sign-off installation. The slow and fast wires are the finish stage's, the typical ones the views
# stage's. Alone, handoff-sdc takes the routed top already in the build folder. Under make handoff it waits for
# views-$(TOP), which writes the typical SPEF.
HANDOFF_SDC_DIR := $(BUILD)/$(TOP)/handoff
HANDOFF_MODES := func scan_shift
HANDOFF_CORNERS := slow fast typ
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(TOP).$(mode).$(corner).sdc))
HANDOFF_SPEF = $(BUILD)/$(TOP)/$(if $(filter typ,$(1)),views_typ,final_$(1)).spef
INPUTS_handoff_sdc = $(BUILD)/$(TOP)/final.odb $(call HANDOFF_SPEF,$(2)) constraints/$(TOP).$(1).sdc \
  flow/scripts/handoff_sdc.tcl $(call SETTINGS,$(TOP)) $(PLATFORM_FILES) $(MACROS_$(TOP))

# Write one mode's constraints at one corner
# $(1) mode, $(2) corner
define write_handoff_sdc
	@for file in $(call INPUTS_handoff_sdc,$(1),$(2)); do test -f $$file || { echo "$(TOP) handoff-sdc: missing input $$file"; exit 1; }; done
	@echo "$(TOP) handoff-sdc: writing $(HANDOFF_SDC_DIR)/$(TOP).$(1).$(2).sdc, log in $(HANDOFF_SDC_DIR)/logs/$(1)_$(2).log"
	@env $(call STAGE_ENV,$(TOP)) CORNER=$(2) MODE=$(1) SDC_FILE=constraints/$(TOP).$(1).sdc \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/logs/$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_SDC_DIR)/logs/$(1)_$(2).log; echo "$(TOP) handoff-sdc: $(1) $(2) FAILED"; exit 1; }
	@grep -h ' arrives at ' $(HANDOFF_SDC_DIR)/logs/$(1)_$(2).log | sed 's/^/$(TOP) handoff-sdc: $(1) $(2): /'

endef

.PHONY: handoff-sdc check-handoff-sdc
ifneq ($(filter handoff signoff signoff-$(TOP),$(MAKECMDGOALS)),)
handoff-sdc: views-$(TOP)
endif
handoff-sdc:
	@mkdir -p $(HANDOFF_SDC_DIR)/logs
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call write_handoff_sdc,$(mode),$(corner))))

# Time every hand-off file in sta against the block's own constraints, then a copy with one budget moved, which
# must fail
check-handoff-sdc: handoff-sdc
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  tests/handoff/check_sdc.sh $$mode $$corner || exit 1; \
	done; done
	@tests/handoff/check_bad.sh func slow

# Hand-off views of both levels: GDS, LEF, Liberty at each corner, netlists, SPEF and the constraints
HANDOFF := $(BUILD)/handoff
.PHONY: handoff views-$(TOP)
handoff: final views-$(TOP) handoff-sdc
	@mkdir -p $(HANDOFF)
	$(foreach level,$(LEVELS),cp -p $(BUILD)/$(level)/final.gds $(HANDOFF)/$(level).gds;)
	$(foreach level,$(LEVELS),cp -p $(BUILD)/$(level)/views_routed/$(level).lef $(HANDOFF)/;)
	$(foreach level,$(LEVELS),$(foreach corner,slow fast typ,\
	  cp -p $(BUILD)/$(level)/views_routed/$(level)_$(corner).lib $(HANDOFF)/;))
	$(foreach level,$(LEVELS),cp -p $(BUILD)/$(level)/final.v $(HANDOFF)/$(level).v;)
	$(foreach level,$(LEVELS),$(foreach corner,slow fast,cp -p $(BUILD)/$(level)/final_$(corner).spef \
	  $(HANDOFF)/$(level)_$(corner).spef;) cp -p $(BUILD)/$(level)/views_typ.spef $(HANDOFF)/$(level)_typ.spef;)
	$(foreach level,$(LEVELS),cp -p constraints/$(level).func.sdc constraints/$(level).scan_shift.sdc $(HANDOFF)/;)
	cp -p $(HANDOFF_SDCS) $(HANDOFF)/
	@echo "handoff: views in $(HANDOFF)"
	@ls -l $(HANDOFF)

