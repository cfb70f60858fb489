# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of the final database
# -----------------------------------------------------------------------------
HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_GDS      := $(HANDOFF_DIR)/$(DESIGN_TOP).gds
HANDOFF_LEF      := $(HANDOFF_DIR)/$(DESIGN_TOP).lef
HANDOFF_NETLIST  := $(HANDOFF_DIR)/$(DESIGN_TOP).v
HANDOFF_PHYSICAL := $(HANDOFF_DIR)/$(DESIGN_TOP)_physical.v
HANDOFF_SDCS     := $(foreach mode,func shift,$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc)
HANDOFF_SPEFS    := $(foreach corner,ss ff,$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef)
HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_EARLY    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner)_early.lib)

.PHONY: handoff views check-views
handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) $(HANDOFF_SDCS) \
         $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_EARLY)

# The sign-off run holds the committed views equal to these, so it needs them
signoff: handoff

# -----------------------------------------------------------------------------
# Layout, abstract and netlists
# -----------------------------------------------------------------------------
$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) &: $(FINAL_DB) flow/abstract.tcl flow/platform.tcl
	@mkdir -p $(@D)
	THREADS=$(HANDOFF_THREADS) QT_QPA_PLATFORM=offscreen /usr/bin/time -v -o $(HANDOFF_DIR)/abstract_time.log \
	  openroad -no_init -no_splash -exit -log $(HANDOFF_DIR)/abstract.log flow/abstract.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
# The chip's own clock tree drives the clock pins, so the boundary SDC keeps
# the driving cell on the data inputs only. The rule fails if the line that
# sets it has changed form.
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: constraints/$(DESIGN_TOP)_%.sdc
	@mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@.new
	@[ "$$(grep -c -- '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $@.new)" = 1 ] \
	  && [ "$$(grep -c '^set_driving_cell' $@.new)" = 1 ] \
	  || { echo "$<: no single set_driving_cell on [all_inputs]"; rm $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(DESIGN_TOP)_$*.spef $@

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------
# One session for each corner, with that corner's SPEF, writes the late and
# the early model
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%_early.lib: $(FINAL_DB) $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc flow/timing_model.tcl \
                                    flow/corners.tcl flow/platform.tcl
	THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc \
	  HANDOFF_SPEF=$(FINAL_DIR)/$(DESIGN_TOP)_$(HANDOFF_SPEF_$*).spef \
	  QT_QPA_PLATFORM=offscreen /usr/bin/time -v -o $(HANDOFF_DIR)/$(DESIGN_TOP)_$*_time.log \
	  openroad -no_init -no_splash -exit -log $(HANDOFF_DIR)/$(DESIGN_TOP)_$*.log flow/timing_model.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/$(DESIGN_TOP)_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------
# The sign-off command holds views/ equal to the views built here
views: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_EARLY)
	@mkdir -p views
	cp $^ views/

# -----------------------------------------------------------------------------
# Views against the block
# -----------------------------------------------------------------------------
# Fill in the GDS, the abstract's pins and blockages against the database, and
# each model against flat timing of the netlist at its corner. Every check
# runs past a failure of another.
check-views: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) \
             $(HANDOFF_EARLY)
	status=0; \
	python3 scripts/check_views_gds.py $(HANDOFF_GDS) $(FINAL_DIR)/$(DESIGN_TOP).def \
	  > $(HANDOFF_DIR)/check_gds.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)" $(HANDOFF_DIR)/check_gds.log || status=1; \
	CHECK_LEF=$(HANDOFF_LEF) openroad -no_init -no_splash -exit -log $(HANDOFF_DIR)/check_lef.log \
	  scripts/check_views_lef.tcl > /dev/null || status=1; \
	grep -E "^(PASS|FAIL)" $(HANDOFF_DIR)/check_lef.log || status=1; \
	$(foreach corner,$(HANDOFF_CORNERS),\
	THREADS=$(HANDOFF_THREADS) CHECK_CORNER=$(corner) CHECK_MODEL=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib \
	  CHECK_EARLY_MODEL=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner)_early.lib \
	  CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(HANDOFF_SPEF_$(corner)).spef \
	  sta -no_init -no_splash -exit scripts/check_views_timing.tcl > $(HANDOFF_DIR)/check_$(corner).log 2>&1 \
	  || status=1; \
	grep -E "^(PASS|FAIL)" $(HANDOFF_DIR)/check_$(corner).log || status=1; ) \
	exit $$status
