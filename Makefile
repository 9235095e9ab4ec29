# Saola-OOT build

.DEFAULT_GOAL := help

include flow/synth.mk
include flow/stages.mk
include flow/route.mk
include flow/generic.mk

.PHONY: help ci

help:
	@echo "Saola-OOT targets (build folder $(BUILD))"
	@echo ""
	@echo "  setup                       technology set-up and cell lists in $(SETUP_DIR)"
	@echo "  synth-oot_subsector         synthesize the partition"
	@echo "  synth-oot_trigger           synthesize the top on the partition's views"
	@echo "  floorplan-LEVEL             floorplan, macros, blockages and pins"
	@echo "  scan-LEVEL                  scan flops in place of flip-flops"
	@echo "  pdn-LEVEL                   power grid"
	@echo "  place-LEVEL                 placement, scan stitching, repair and reports"
	@echo "  abstract-oot_subsector      partition LEF and Liberty views at slow, fast and typ"
	@echo "  place                       both levels in order, partition first"
	@echo "  cts-LEVEL                   clock tree, setup and hold repair"
	@echo "  route-LEVEL                 global route, repair, antennas and detailed route"
	@echo "  finish-LEVEL                fill, final database, DEF, netlist, GDS and picture"
	@echo "  views-oot_subsector         partition LEF and Liberty views from the routed layout"
	@echo "  final                       both levels to GDS, the top on the routed partition's views"
	@echo "  check-floorplan-LEVEL       floorplan and scan check of the placed level"
	@echo "  test-floorplan-LEVEL        the check on the bad cases in tests/cases/floorplan_*, which must fail"
	@echo "  check-scan-LEVEL            scan shift and capture simulation of the level's final netlist"
	@echo "  check-antenna               antenna check of both levels' GDS, the top read flat across the partitions' edges"
	@echo "  signoff-LEVEL               signoff run on the level's layout; SIGNOFF_ARGS=--record renews runs/signoff.csv"
	@echo "  signoff                     everything to GDS, then signoff run at both levels and the own checks"
	@echo "  check-correlation-LEVEL     RC correlation and the endpoint rule of the level's routed build"
	@echo "  check-generic               fail where a generic stage script names this design"
	@echo "  ci-flow                     the partition through placement, its check and its bad case"
	@echo "  ci                          the checks that run on every landing"
	@echo ""
	@echo "LEVEL is oot_subsector or oot_trigger. A stage runs again only when the hash of its inputs changes."
	@echo "SKIP_SYNTH=1 starts from the netlist already in the build folder; BUILD=DIR moves the build folder."

# Checks on every landing
SIGNOFF_CI_CHECKS = lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 8

.PHONY: ci ci-model ci-xcheck ci-scan ci-early ci-antenna check-antenna check-cells-cases $(foreach level,$(LEVELS),ci-signoff-$(level) ci-early-$(level))

CI_STEPS = ci-model ci-xcheck ci-antenna check-cells-cases test-generic ci-signoff-$(PARTITION) ci-signoff-$(TOP) ci-flow ci-scan ci-early-$(PARTITION) \
  ci-early-$(TOP)
ci: $(CI_STEPS)

print-ci-steps:
	@echo $(filter-out print-ci-steps,$(CI_STEPS))

# Test the reference model, and see it fail on a planted error
ci-model:
	python3 tests/model/test_model.py
	@mkdir -p $(BUILD)
	python3 tests/model/test_model.py --bad > $(BUILD)/model_bad.log 2>&1; test $$? -eq 1
	grep -q "^model tests: [0-9]* FAILED" $(BUILD)/model_bad.log
	@echo "ci: the model tests fail on the planted error, as they must"

# Simulate power-up in four states and measure the read-to-write bound
ci-xcheck:
	XCHECK_DIR=$(BUILD)/xcheck tests/xcheck/run.sh

# The antenna check on its cases: a gate with a diode beside it passes, one without or with a diode joined only
# through Metal3 fails
ci-antenna:
	ANTENNA_DIR=$(BUILD)/antenna tests/antenna/run.sh --cases

# The cell check on its cases: a good netlist passes and a bad one fails on its four cells
check-cells-cases: $(SETUP_LISTS)
	tclsh flow/scripts/check_cells.tcl tests/cases/cells_good.v -top cells_good -lists $(SETUP_DIR) -clocks "clk_core clk_link"
	tclsh flow/scripts/check_cells.tcl tests/cases/cells_bad.v -top cells_bad -lists $(SETUP_DIR) -clocks clk_core \
	  > $(SETUP_DIR)/cells_bad.log 2>&1; test $$? -eq 1
	grep -q "FAIL: 4 instances use a cell outside their role's list" $(SETUP_DIR)/cells_bad.log
	@echo "check_cells: the bad case fails on its four cells, as it must"

# Sign-off's function checks of each level on the RTL
$(foreach level,$(LEVELS),ci-signoff-$(level)):
	signoff run signoff/$(@:ci-signoff-%=%).toml -j $(SIGNOFF_CORES) --only $(SIGNOFF_CI_CHECKS) \
	  --out $(BUILD)/signoff/$@

# Shift and capture through every chain of the placed partition, and see broken chains fail
ci-scan: ci-flow
	SCAN_DIR=$(BUILD)/scan/$(PARTITION) tests/scan/run.sh $(PARTITION) $(BUILD)/$(PARTITION)/placed.v
	SCAN_DIR=$(BUILD)/scan/$(PARTITION) tests/scan/check_bad.sh $(PARTITION) $(BUILD)/$(PARTITION)/placed.v

# Shift and capture through every chain of a level's final netlist, the top with the partition's
$(foreach level,$(LEVELS),check-scan-$(level)):
	SCAN_DIR=$(BUILD)/scan/$(@:check-scan-%=%) tests/scan/run.sh $(@:check-scan-%=%) $(BUILD)/$(@:check-scan-%=%)/final.v \
	  $(if $(filter check-scan-$(TOP),$@),$(BUILD)/$(PARTITION)/final.v)

# Sign-off's early checks: the partition on its placed database, the top on its netlist
ci-early: ci-early-$(PARTITION) ci-early-$(TOP)

ci-early-$(PARTITION): ci-flow
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_CORES) --early $(BUILD)/$(PARTITION)/placed.odb \
	  --out $(BUILD)/signoff/ci-early-$(PARTITION)

ci-early-$(TOP): abstract-$(PARTITION) synth-$(TOP)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --early $(BUILD)/$(TOP)/synth.v --out $(BUILD)/signoff/ci-early-$(TOP)

# Rebuild every level to GDS, then run the sign-off command and the project's own checks on it. The parts are
# independent once the layouts exist: 'make -j4 signoff' runs them side by side. The floorplan checks and their bad
# cases read each level's placed database of this build, since the sign-off command checks no keep-out, pin side
# or partition stack. SIGNOFF_ARGS=--record renews runs/signoff.csv from this build.
SIGNOFF_ARGS ?=
SIGNOFF_PARTS = $(foreach level,$(LEVELS),signoff-$(level) check-scan-$(level) check-antenna-$(level) \
  check-correlation-$(level) check-floorplan-$(level) test-floorplan-$(level)) check-xcheck check-flat
.PHONY: signoff check-xcheck check-flat $(SIGNOFF_PARTS) $(foreach level,$(LEVELS),check-correlation-$(level))
signoff: $(SIGNOFF_PARTS)
	@echo "signoff: sign-off and the own checks passed at both levels"
$(SIGNOFF_PARTS): final

# The top's LVS takes each partition as a black box only once the partition's own sign-off has passed. Sign-off
# holds the committed hand-off views to the built ones, so the top's are written first.
signoff-$(TOP): signoff-$(PARTITION) views-$(TOP) handoff-sdc

$(foreach level,$(LEVELS),signoff-$(level)):
	signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(@:signoff-%=%)

check-xcheck:
	XCHECK_DIR=$(BUILD)/xcheck tests/xcheck/run.sh

check-flat:
	FLAT_DIR=$(BUILD)/flat tests/flat/run.sh

# RC correlation and the endpoint rule on each level's stage databases, against the routed layout's extraction
$(foreach level,$(LEVELS),check-correlation-$(level)):
	@mkdir -p $(BUILD)/$(@:check-correlation-%=%)/logs
	env $(call STAGE_ENV,$(@:check-correlation-%=%)) $(OPENROAD) -no_init -no_splash -exit flow/scripts/correlate.tcl \
	  > $(BUILD)/$(@:check-correlation-%=%)/logs/correlation.log 2>&1 \
	  || { tail -n 60 $(BUILD)/$(@:check-correlation-%=%)/logs/correlation.log; exit 1; }
	@cat $(BUILD)/$(@:check-correlation-%=%)/reports/correlation.rpt

# Antenna check of each level's GDS, the top's with the partitions read flat (sign-off reads them through abstracts)
$(foreach level,$(LEVELS),check-antenna-$(level)):
	ANTENNA_DIR=$(BUILD)/antenna/$(@:check-antenna-%=%) tests/antenna/run.sh $(BUILD)/$(@:check-antenna-%=%)/final.gds \
	  $(@:check-antenna-%=%)

# Antenna check of both levels' GDS, without rebuilding them
check-antenna: check-antenna-$(PARTITION) check-antenna-$(TOP)
