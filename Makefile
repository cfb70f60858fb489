# -----------------------------------------------------------------------------
# Makefile : flow targets of pertuis_nuc
# -----------------------------------------------------------------------------
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include flow/settings.mk

DESIGN_JSON   ?= design.json
BUILD         ?= build
DESIGN_TOP    := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
DESIGN_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FUNC      := constraints/pertuis_nuc_func.sdc
SDC_SHIFT     := constraints/pertuis_nuc_shift.sdc
SIGNOFF_TOML  := signoff/pertuis_nuc.toml

SYNTH_DIR     := $(BUILD)/synth
SCAN_DIR      := $(BUILD)/scan
FLOORPLAN_DIR := $(BUILD)/floorplan
GRID_DIR      := $(BUILD)/grid
PLACE_DIR     := $(BUILD)/place
CTS_DIR       := $(BUILD)/cts
CHECK_DIR     := $(BUILD)/checks
STAMP_DIR     := $(BUILD)/stamps

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SCAN_DB       := $(SCAN_DIR)/$(DESIGN_TOP).odb
FLOORPLAN_DB  := $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb
GRID_DB       := $(GRID_DIR)/$(DESIGN_TOP).odb
PLACE_DB      := $(PLACE_DIR)/$(DESIGN_TOP).odb
CTS_DB        := $(CTS_DIR)/$(DESIGN_TOP).odb

export

# Each run records its time and peak memory beside its log
TIMED         = /usr/bin/time -v -o $(@D)/time.log
OPENROAD      = QT_QPA_PLATFORM=offscreen $(TIMED) openroad -no_init -no_splash -exit

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage runs again when the content of its inputs or settings changes. Its
# stamp is rewritten only then, so the date of the stamp moves with the
# content and not with the dates of the inputs.
# $(call stamp,NAME,FILES,VARIABLES)
define stamp
$(STAMP_DIR)/$(1).md5: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@{ md5sum $(2) && echo '$(foreach variable,$(3),$(variable)=$($(variable)))'; } \
	  | md5sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

.PHONY: FORCE
FORCE:

PLATFORM_SETTINGS := THREADS TECH_LEF CELL_LEFS MACRO_LEFS LIB_LOGIC LIB_SEQ LIB_CLOCK \
                     LIB_RTL_CELLS LIB_MACROS MIN_ROUTING_LAYER MIN_CLOCK_LAYER \
                     MAX_ROUTING_LAYER ROUTING_ADJUSTMENT

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_SETTINGS := DESIGN_TOP NUM_LANES LIB_LOGIC LIB_SEQ LIB_RTL_CELLS LIB_MACROS \
                  DONT_USE_CELLS ADDER_PREFIX_MAP CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS \
                  ABC_DELAY_PS ABC_DRIVER_CELL ABC_LOAD_FF TIE_HIGH_CELL TIE_LOW_CELL \
                  PASS_BUFFER_CELL
$(eval $(call stamp,synth,$(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl,$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.md5
	@mkdir -p $(@D)
	$(TIMED) yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
SCAN_SETTINGS := $(PLATFORM_SETTINGS) SCAN_EXCLUDE
$(eval $(call stamp,scan,$(SYNTH_NETLIST) flow/scan.tcl flow/platform.tcl,$(SCAN_SETTINGS)))

$(SCAN_DB): $(STAMP_DIR)/scan.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/scan.log flow/scan.tcl > /dev/null

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
PIN_SETTINGS       := STREAM_PINS_LOW STREAM_PINS_HIGH SOUTH_PINS_LOW SOUTH_PINS_HIGH \
                      CLOCK_PIN_CORNER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
FLOORPLAN_SETTINGS := $(PLATFORM_SETTINGS) $(PIN_SETTINGS) PLACE_SITE CORE_UTILIZATION \
                      CORE_ASPECT CORE_MARGIN EAST_CHANNEL INNER_CHANNEL BACK_CHANNEL \
                      EDGE_STANDOFF CHANNEL_LIMIT
$(eval $(call stamp,floorplan,$(SCAN_DB) flow/floorplan.tcl flow/pins.tcl flow/platform.tcl,$(FLOORPLAN_SETTINGS)))

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null

# -----------------------------------------------------------------------------
# Taps and power grid
# -----------------------------------------------------------------------------
GRID_SETTINGS := $(PLATFORM_SETTINGS) MACRO_NAMES TAP_CELL TAP_DISTANCE MACRO_ROW_HALO_X \
                 MACRO_ROW_HALO_Y ROW_MIN_WIDTH MACRO_GRID_HALO V6_CUT_PITCH V8_CUT_PITCH \
                 $(foreach layer,M5 M6 M7 M8 M9,$(foreach item,WIDTH SPACING PITCH OFFSET,$(layer)_STRAP_$(item)))
$(eval $(call stamp,grid,$(FLOORPLAN_DB) flow/grid.tcl flow/platform.tcl,$(GRID_SETTINGS)))

$(GRID_DB): $(STAMP_DIR)/grid.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/grid.log flow/grid.tcl > /dev/null

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
PLACE_SETTINGS := $(PLATFORM_SETTINGS) $(PIN_SETTINGS) DONT_USE_CELLS PLACE_DONT_USE SCAN_CHAINS \
                  SCAN_APB_CHAIN SCAN_OUT_BUFFER PLACE_DENSITY PLACE_ROUTABILITY SLEW_MARGIN \
                  CAP_MARGIN PLACE_REPAIR_TIMING PLACE_REPAIR_PASSES IMAGE_RESOLUTION
$(eval $(call stamp,place,$(GRID_DB) $(SDC_FUNC) flow/place.tcl flow/stitch.tcl flow/pins.tcl flow/platform.tcl,$(PLACE_SETTINGS)))

$(PLACE_DB): $(STAMP_DIR)/place.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/place.log flow/place.tcl > /dev/null

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
CTS_SETTINGS := $(PLATFORM_SETTINGS) LIB_FAST DONT_USE_CELLS PLACE_DONT_USE SLEW_MARGIN \
                CAP_MARGIN IMAGE_RESOLUTION CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
                CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_NDR CTS_REPAIR_PASSES \
                CTS_SETUP_MARGIN CTS_HOLD_MARGIN
$(eval $(call stamp,cts,$(PLACE_DB) $(SDC_FUNC) flow/cts.tcl flow/corners.tcl flow/platform.tcl,$(CTS_SETTINGS)))

$(CTS_DB): $(STAMP_DIR)/cts.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/cts.log flow/cts.tcl > /dev/null

# -----------------------------------------------------------------------------
# Stage targets
# -----------------------------------------------------------------------------
.PHONY: synth scan floorplan grid place cts
synth:     $(SYNTH_NETLIST)
scan:      $(SCAN_DB)
floorplan: $(FLOORPLAN_DB)
grid:      $(GRID_DB)
place:     $(PLACE_DB)
cts:       $(CTS_DB)

# -----------------------------------------------------------------------------
# Flow checks for CI
# -----------------------------------------------------------------------------
# Constraints, legality and supplies, then the floorplan and scan targets, then
# sign-off's early run on the placed database
.PHONY: ci-flow check-design check-floorplan signoff-early
ci-flow: check-design check-floorplan signoff-early

check-design: $(PLACE_DB)
	@mkdir -p $(CHECK_DIR)
	for mode in func shift; do \
	  CHECK_MODE=$$mode openroad -no_init -no_splash -exit -log $(CHECK_DIR)/design_$$mode.log \
	    scripts/check_design.tcl > /dev/null || { tail -20 $(CHECK_DIR)/design_$$mode.log; exit 1; }; \
	done

check-floorplan: $(PLACE_DB)
	@mkdir -p $(CHECK_DIR)
	openroad -no_init -no_splash -exit -log $(CHECK_DIR)/floorplan.log \
	  scripts/check_floorplan.tcl > /dev/null || { tail -20 $(CHECK_DIR)/floorplan.log; exit 1; }

signoff-early: $(PLACE_DB)
	signoff run $(SIGNOFF_TOML) --early $(PLACE_DB) --out $(BUILD)/flow_early

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------
# The bench, coverage and mutants on the RTL, by the sign-off command, and the
# project's four-state reset simulation
SIGNOFF_CORES ?= 8

.PHONY: function xcheck model-check ci
function:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(BUILD)/function

xcheck:
	scripts/xcheck.sh

model-check:
	python3 model/nuc_model.py selftest

# The README's test command
ci: function xcheck model-check ci-flow

# -----------------------------------------------------------------------------
# Cleaning
# -----------------------------------------------------------------------------
.PHONY: clean-flow
clean-flow:
	rm -rf $(SYNTH_DIR) $(SCAN_DIR) $(FLOORPLAN_DIR) $(GRID_DIR) $(PLACE_DIR) \
	  $(CHECK_DIR) $(STAMP_DIR) $(BUILD)/flow_early
