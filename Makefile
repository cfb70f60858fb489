# -----------------------------------------------------------------------------
# Makefile : flow targets of pertuis_nuc
# -----------------------------------------------------------------------------
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# Installed flow and process kits
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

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
GROUTE_DIR    := $(BUILD)/groute
ROUTE_DIR     := $(BUILD)/route
ECO_DIR       := $(BUILD)/eco
RECOVER_DIR   := $(BUILD)/recover
FINAL_DIR     := $(BUILD)/final
CHECK_DIR     := $(BUILD)/checks
STAMP_DIR     := $(BUILD)/stamps

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SCAN_DB       := $(SCAN_DIR)/$(DESIGN_TOP).odb
FLOORPLAN_DB  := $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb
GRID_DB       := $(GRID_DIR)/$(DESIGN_TOP).odb
PLACE_DB      := $(PLACE_DIR)/$(DESIGN_TOP).odb
CTS_DB        := $(CTS_DIR)/$(DESIGN_TOP).odb
GROUTE_DB     := $(GROUTE_DIR)/$(DESIGN_TOP).odb
ROUTE_DB      := $(ROUTE_DIR)/$(DESIGN_TOP).odb
ECO_DB        := $(ECO_DIR)/$(DESIGN_TOP).odb
RECOVER_DB    := $(RECOVER_DIR)/$(DESIGN_TOP).odb
FINAL_DB      := $(FINAL_DIR)/$(DESIGN_TOP).odb
FINAL_GDS     := $(FINAL_DIR)/$(DESIGN_TOP).gds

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

PLATFORM_SETTINGS := THREADS TECH_LEF CELL_LEFS MACRO_LEFS LIB_LOGIC LIB_SEQ LIB_CLOCK LIB_GATES LIB_RECOVER \
                     LIB_RTL_CELLS LIB_MACROS MIN_ROUTING_LAYER MIN_CLOCK_LAYER \
                     MAX_ROUTING_LAYER ROUTING_ADJUSTMENT

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_SETTINGS := DESIGN_TOP NUM_LANES LIB_LOGIC LIB_SEQ LIB_RTL_CELLS LIB_MACROS \
                  DONT_USE_CELLS ADDER_PREFIX_MAP CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS RESET_GATE_UNITS \
                  ABC_DELAY_PS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF TIE_HIGH_CELL TIE_LOW_CELL \
                  PASS_BUFFER_CELL
$(eval $(call stamp,synth,$(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl flow/reset_gate_map.v,$(SYNTH_SETTINGS)))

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
                      CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN EAST_CHANNEL INNER_CHANNEL BACK_CHANNEL \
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
$(eval $(call stamp,place,$(GRID_DB) $(SDC_FUNC) flow/place.tcl flow/mirror.tcl flow/mirror_session.tcl flow/stitch.tcl flow/pins.tcl flow/platform.tcl,$(PLACE_SETTINGS)))

$(PLACE_DB): $(STAMP_DIR)/place.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/place.log flow/place.tcl > /dev/null

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Every CTS_ setting of flow/settings.mk. A sub-make also sees the parent's
# exported CTS_SETTINGS, which must not enter the stamp.
CTS_VARIABLES := $(sort $(filter-out CTS_SETTINGS CTS_VARIABLES,$(filter CTS_%,$(.VARIABLES))))
CTS_SETTINGS := $(PLATFORM_SETTINGS) LIB_FAST DONT_USE_CELLS PLACE_DONT_USE SLEW_MARGIN \
                CAP_MARGIN IMAGE_RESOLUTION $(CTS_VARIABLES) \
                SCAN_CHAINS SCAN_APB_CHAIN RESTITCH_BIN
$(eval $(call stamp,cts,$(PLACE_DB) $(SDC_FUNC) flow/cts.tcl flow/mirror.tcl flow/mirror_session.tcl flow/clock_tree.tcl flow/restitch.tcl flow/corners.tcl flow/platform.tcl,$(CTS_SETTINGS)))

$(CTS_DB): $(STAMP_DIR)/cts.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/cts.log flow/cts.tcl > /dev/null

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
GROUTE_SETTINGS := $(PLATFORM_SETTINGS) LIB_FAST DONT_USE_CELLS PLACE_DONT_USE SLEW_MARGIN \
                   CAP_MARGIN ROUTE_GLOBAL_PASSES ROUTE_REPAIR_PASSES ROUTE_HOLD_MARGIN \
                   CTS_HOLD_BUFFERS ROUTE_DISPLACEMENT ROUTE_SETUP_LIMIT ROUTE_CLOCK_PADS \
                   $(sort $(filter CTS_PAD_%,$(.VARIABLES)))
$(eval $(call stamp,groute,$(CTS_DB) $(SDC_FUNC) flow/groute.tcl flow/clock_tree.tcl flow/corners.tcl flow/platform.tcl,$(GROUTE_SETTINGS)))

$(GROUTE_DB): $(STAMP_DIR)/groute.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/groute.log flow/groute.tcl > /dev/null

ROUTE_SETTINGS := $(PLATFORM_SETTINGS) LIB_FAST ROUTE_END_ITERATION
$(eval $(call stamp,route,$(GROUTE_DB) $(SDC_FUNC) flow/route.tcl flow/corners.tcl flow/platform.tcl,$(ROUTE_SETTINGS)))

$(ROUTE_DB): $(STAMP_DIR)/route.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/route.log flow/route.tcl > /dev/null

# -----------------------------------------------------------------------------
# Timing ECO on the routed database
# -----------------------------------------------------------------------------
ECO_SETTINGS := $(PLATFORM_SETTINGS) LIB_FAST DONT_USE_CELLS PLACE_DONT_USE RCX_RULES \
                FILL_CELLS ECO_ENABLE ECO_NEIGHBOUR ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_REPAIR_PASSES ECO_ROUTE_ATTEMPTS ECO_ROUTE_ALL ECO_PADDING CTS_HOLD_BUFFERS \
                ROUTE_DISPLACEMENT ROUTE_GLOBAL_PASSES ROUTE_END_ITERATION \
                $(sort $(filter CTS_PAD_%,$(.VARIABLES)))
$(eval $(call stamp,eco,$(ROUTE_DB) $(SDC_FUNC) flow/eco.tcl flow/extract.tcl flow/clock_tree.tcl flow/corners.tcl flow/platform.tcl,$(ECO_SETTINGS)))

$(ECO_DB): $(STAMP_DIR)/eco.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/eco.log flow/eco.tcl > /dev/null

# -----------------------------------------------------------------------------
# Leakage recovery on the routed database
# -----------------------------------------------------------------------------
RECOVER_SETTINGS := $(PLATFORM_SETTINGS) RCX_RULES FILL_CELLS RECOVER_FROM_VT RECOVER_TO_VT \
                    RECOVER_SETUP_MARGIN RECOVER_KEEP RECOVER_FLOPS RECOVER_FLOP_FROM_VT \
                    RECOVER_FLOP_TO_VT
$(eval $(call stamp,recover,$(ECO_DB) $(SDC_FUNC) flow/recover.tcl flow/extract.tcl flow/corners.tcl flow/platform.tcl,$(RECOVER_SETTINGS)))

$(RECOVER_DB): $(STAMP_DIR)/recover.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/recover.log flow/recover.tcl > /dev/null

# -----------------------------------------------------------------------------
# Final database and hand-off views
# -----------------------------------------------------------------------------
# Netlist, DEF, LEF abstract and a SPEF for each corner beside the database
FINAL_SETTINGS := $(PLATFORM_SETTINGS) LIB_FAST FILL_CELLS TAP_CELL RCX_RULES IMAGE_RESOLUTION
$(eval $(call stamp,final,$(RECOVER_DB) $(SDC_FUNC) flow/final.tcl flow/corners.tcl flow/platform.tcl,$(FINAL_SETTINGS)))

$(FINAL_DB): $(STAMP_DIR)/final.md5
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/final.log flow/final.tcl > /dev/null

# The cells are streamed from the kit's GDS and kept as instances. The LEF
# paths of the layer map count from the folder of the DEF.
GDS_SETTINGS := TECH_LEF CELL_LEFS MACRO_LEFS KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY
$(eval $(call stamp,gds,$(FINAL_DB),$(GDS_SETTINGS)))

$(FINAL_GDS): $(STAMP_DIR)/gds.md5
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -v -o $(@D)/gds_time.log \
	  klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(@D)/$(DESIGN_TOP).def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Stage targets
# -----------------------------------------------------------------------------
.PHONY: synth scan floorplan grid place cts groute route eco recover final gds handoff
synth:     $(SYNTH_NETLIST)
scan:      $(SCAN_DB)
floorplan: $(FLOORPLAN_DB)
grid:      $(GRID_DB)
place:     $(PLACE_DB)
cts:       $(CTS_DB)
groute:    $(GROUTE_DB)
route:     $(ROUTE_DB)
eco:       $(ECO_DB)
recover:   $(RECOVER_DB)
final:     $(FINAL_DB)
gds:       $(FINAL_GDS)
handoff:   $(FINAL_GDS)

# -----------------------------------------------------------------------------
# Flow checks for CI
# -----------------------------------------------------------------------------
# Constraints, legality and supplies, then the floorplan and scan targets, then
# sign-off's early run on the placed database
.PHONY: ci-flow check-design check-floorplan signoff-early check-clock-tree clock-tree-map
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

# Insertion delay and skew at SS in functional mode, and the slew of every
# clock-tree pin at each corner and mode, on the extracted final layout. The
# kit has one set of extraction rules, so TT reads the SS parasitics. Every
# session runs past a failure of another.
CLOCK_TREE_MODES   := func shift
CLOCK_TREE_CORNERS := ss tt ff
clock_tree_spef     = $(FINAL_DIR)/$(DESIGN_TOP)_$(if $(filter tt,$(1)),ss,$(1)).spef

# Mean clock arrival and the worst port hold paths of the final layout, one
# corner a session: figures for the integration notes, judged by no one
.PHONY: boundary-report
boundary-report: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	status=0; \
	$(foreach corner,ss tt ff, \
	  log=$(CHECK_DIR)/boundary_$(corner).log; \
	  REPORT_CORNER=$(corner) openroad -no_init -no_splash -exit scripts/boundary_report.tcl > $$log 2>&1; \
	  grep -q "^DONE" $$log || { status=1; echo "$(corner): no report"; tail -5 $$log; }; \
	  sed -n '/^MEAN/p; /^LATENCY/,/^DONE/p' $$log | grep -v "^$$\|^DONE\|^Endpoint\|^----\|^ *Delay" ;) \
	exit $$status

check-clock-tree: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	status=0; \
	$(foreach mode,$(CLOCK_TREE_MODES),$(foreach corner,$(CLOCK_TREE_CORNERS), \
	  log=$(CHECK_DIR)/clock_tree_$(mode)_$(corner).log; \
	  CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_SPEF=$(call clock_tree_spef,$(corner)) \
	    openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl > $$log 2>&1 \
	    && grep -q "^PASS" $$log || status=1; \
	  grep -E "^(FIGURE clock_slew|FAIL|PASS)" $$log | sed "s/^/$(mode) $(corner): /"; \
	  grep -q -E "^(FAIL|PASS)" $$log || { status=1; echo "$(mode) $(corner): no verdict"; tail -5 $$log; };)) \
	exit $$status

# Picture of the core_clk tree over the floorplan, by level
clock-tree-map: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	openroad -python -no_init -no_splash -exit scripts/clock_tree_map.py $(FINAL_DB) \
	  $(CHECK_DIR)/clock_tree_map.png

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------
# The bench, coverage and mutants on the RTL, by the sign-off command, and the
# project's four-state reset simulation
SIGNOFF_CORES ?= 8

.PHONY: function xcheck model-check formal pass-rule ci
function:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(BUILD)/function

xcheck:
	scripts/xcheck.sh

model-check:
	python3 model/nuc_model.py selftest
	python3 model/nuc_model.py holdtest

# Proof that surviving mutant 98 changes no output, under the one-pass rule
# of the control (run record "Mutant 98"), and that rule asserted on the
# bench's stimuli. Each runs past a failure of the other.
formal:
	status=0; \
	tests/formal/mutant_98/run.sh || status=1; \
	$(MAKE) --no-print-directory pass-rule || status=1; \
	exit $$status

# The one-pass rule on every bench run of the RTL, and seen to fail once on a
# run that breaks it
pass-rule:
	tests/pass_rule/run.sh

# The README's test command
ci: function revb-function xcheck model-check ci-flow

# The whole sign-off: every stage to GDS, the sign-off command, and the
# project's own checks on the final database, then the same for revision B's
# functional ECO on that database. Every check runs past a failure of
# another, and the target fails if any of them failed.
.PHONY: signoff
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/$(DESIGN_TOP) || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan xcheck formal check-clock-tree clock-tree-map check-views targets STAGE=final || status=1; \
	$(MAKE) --no-print-directory revb-signoff || status=1; \
	exit $$status

# The release bars on the layout that make signoff built. The command
# compares its figures with runs/signoff.csv, which a release run may not
# write, so it runs apart from the recording run.
.PHONY: release
release:
	status=0; \
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/release || status=1; \
	$(MAKE) --no-print-directory revb-release || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Project target checks
# -----------------------------------------------------------------------------
# Each check reads the layout of STAGE, the final one unless told otherwise
# (make targets STAGE=place), and make -k runs every check past a failure. The
# final stage writes its own netlist, and an earlier one gets a netlist
# written from its database. The chain record is written at placement and
# again by the clock-tree stage, which reorders each chain by clock arrival. Every corner's SPEF holds the same parasitics, and
# without one the power check estimates them.
STAGE          ?= final
TARGET_DB      ?= $(BUILD)/$(STAGE)/$(DESIGN_TOP).odb
TARGET_SPEF    ?= $(wildcard $(BUILD)/$(STAGE)/$(DESIGN_TOP)_ss.spef)
TARGET_CHAINS  ?= $(if $(filter place,$(STAGE)),$(PLACE_DIR),$(CTS_DIR))/scan_chains.rpt
TARGET_DIR     := $(BUILD)/targets/$(STAGE)
TARGET_NETLIST ?= $(if $(filter final,$(STAGE)),$(BUILD)/final,$(TARGET_DIR))/$(DESIGN_TOP).v
TARGET_THREADS := 2

.PHONY: targets check-vt-share check-gated-flops check-scan-shift check-power-ratios power-breakdown
targets: check-vt-share check-gated-flops check-scan-shift check-power-ratios

$(TARGET_DIR)/$(DESIGN_TOP).v: $(TARGET_DB)
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@ openroad -no_init -no_splash -exit -log $(@D)/netlist.log \
	  scripts/scan_shift/write_netlist.tcl > /dev/null

check-vt-share: $(TARGET_DB)
	@mkdir -p $(TARGET_DIR)
	CHECK_DB=$< openroad -no_init -no_splash -exit -log $(TARGET_DIR)/vt_share.log \
	  scripts/check_vt_share.tcl > /dev/null && grep -E "^(FIGURE|PASS)" $(TARGET_DIR)/vt_share.log \
	  || { tail -20 $(TARGET_DIR)/vt_share.log; exit 1; }

check-gated-flops: $(TARGET_DB)
	@mkdir -p $(TARGET_DIR)
	THREADS=$(TARGET_THREADS) CHECK_DB=$< openroad -no_init -no_splash -exit -log $(TARGET_DIR)/gated_flops.log \
	  scripts/check_gated_flops.tcl > /dev/null && grep -E "^(FIGURE|PASS)" $(TARGET_DIR)/gated_flops.log \
	  || { tail -20 $(TARGET_DIR)/gated_flops.log; exit 1; }

check-scan-shift: $(TARGET_NETLIST) $(TARGET_CHAINS)
	scripts/scan_shift/run.sh $(TARGET_NETLIST) $(TARGET_CHAINS) $(TARGET_DIR)/scan_shift

check-power-ratios: $(TARGET_NETLIST) $(TARGET_DB)
	THREADS=$(TARGET_THREADS) scripts/power_ratios/run.sh $(TARGET_NETLIST) $(TARGET_DB) \
	  $(TARGET_DIR)/power $(TARGET_SPEF)

# Power of one window by cell class, from the activity of the check above:
# make power-breakdown STAGE=final WINDOW=idle
WINDOW ?= idle
power-breakdown: $(TARGET_DB)
	POWER_DB=$< POWER_SDC=$(SDC_FUNC) POWER_SPEF=$(TARGET_SPEF) \
	  POWER_SAIF=$(TARGET_DIR)/power/$(WINDOW).saif \
	  openroad -no_init -no_splash -exit -log $(TARGET_DIR)/power/breakdown_$(WINDOW).log \
	  scripts/power_ratios/breakdown.tcl > /dev/null \
	  && sed -n '/^window/,$$p' $(TARGET_DIR)/power/breakdown_$(WINDOW).log

# -----------------------------------------------------------------------------
# Cleaning
# -----------------------------------------------------------------------------
.PHONY: clean-flow
clean-flow:
	rm -rf $(SYNTH_DIR) $(SCAN_DIR) $(FLOORPLAN_DIR) $(GRID_DIR) $(PLACE_DIR) \
	  $(CTS_DIR) $(ROUTE_DIR) $(RECOVER_DIR) $(FINAL_DIR) $(CHECK_DIR) $(STAMP_DIR) $(BUILD)/flow_early
include flow/handoff.mk
include eco/revb/revb.mk
