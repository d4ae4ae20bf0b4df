# BACKEND INPUTS
BACKEND_DIR ?= build/backend
PNR_DIR ?= build/pnr
APPROVED_CELLS ?= flow/approved_cells.txt
BACKEND_THREADS := 8
# ROUTE_DIAGNOSTIC=1 carries a congested placement on to sign-off (backend_settings.tcl).
ROUTE_DIAGNOSTIC ?= 0
# ECO_ROUTE (full, held or kept) and ECO_HELD_WIRES (clock or all) choose the
# ECO round's route (flow/scripts/eco.tcl, eco_keep.tcl); unset, the
# scripts' defaults hold. Both are part of the round's stamp.
ECO_ROUTE ?=
ECO_HELD_WIRES ?=

BACKEND_SCRIPTS := flow/scripts
BACKEND_SETTINGS := flow/settings.tcl flow/backend_settings.tcl $(APPROVED_CELLS)
BACKEND_SDC := $(wildcard constraints/*.sdc)
BACKEND_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
BACKEND_LIBS := $(foreach sram,$(BACKEND_SRAMS),$(PNR_DIR)/lib/$(sram).lib)
BACKEND_LEFS := $(foreach sram,$(BACKEND_SRAMS),$(BACKEND_DIR)/lef/$(sram).lef)
VIEW_NAME := apatite_tts

BACKEND_ENV := PNR_DIR=$(abspath $(PNR_DIR)) BACKEND_DIR=$(abspath $(BACKEND_DIR)) \
  APPROVED_CELLS=$(abspath $(APPROVED_CELLS)) BACKEND_THREADS=$(BACKEND_THREADS) \
  ROUTE_DIAGNOSTIC=$(ROUTE_DIAGNOSTIC)
BACKEND_OPENROAD := openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit

# A stage's stamp holds the md5 of its inputs and is rewritten only when one
# of them changes, so a stage reruns on new content and never on a new date.
# ROUTE_DIAGNOSTIC is part of every stamp, and a stage's own settings, given
# as the argument, of its own.
define backend_stamp
	@mkdir -p $(@D) $(BACKEND_DIR)/logs
	@md5sum $(filter-out backend-force,$^) > $@.new
	@echo "ROUTE_DIAGNOSTIC=$(ROUTE_DIAGNOSTIC)$(if $(1), $(1))" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One stage script, with its environment and log name. The run time goes to
# logs/times.txt. On failure the log's end is shown and the target removed,
# since the script may have written it before a later step failed.
define backend_run
	@echo "backend: $(3)"
	@mkdir -p $(BACKEND_DIR)/logs
	@/usr/bin/time -f "$(3): %e s" -a -o $(BACKEND_DIR)/logs/times.txt \
	  env $(1) $(BACKEND_ENV) $(BACKEND_OPENROAD) $(BACKEND_SCRIPTS)/$(2) > $(BACKEND_DIR)/logs/$(3).log 2>&1 \
	  || (tail -30 $(BACKEND_DIR)/logs/$(3).log; rm -f $@; exit 1)
endef

# Every checkpoint holds only approved cells.
define backend_check_cells
	@env CHECK_DESIGN=$(abspath $(1)) APPROVED_CELLS=$(abspath $(APPROVED_CELLS)) \
	  $(BACKEND_OPENROAD) flow/check_cells.tcl > $(BACKEND_DIR)/logs/$(2)_cells.log 2>&1 \
	  || (tail -20 $(BACKEND_DIR)/logs/$(2)_cells.log; rm -f $@; exit 1)
	@tail -1 $(BACKEND_DIR)/logs/$(2)_cells.log
endef

.PHONY: backend-force backend-cts backend-route backend-final backend-eco backend-views backend-clock
backend-force:

# SRAM ANTENNA VALUES
# Run-time copy of each SRAM LEF with a gate area on every input pin, since
# the kit's LEFs have no antenna values and the checker would pass any net.
SRAM_ANTENNA_GATE_AREA := 0.06
$(BACKEND_DIR)/lef/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA $(SRAM_ANTENNA_GATE_AREA) ;/' $< > $@

# CLOCK TREE
$(BACKEND_DIR)/4_cts.md5: $(PNR_DIR)/3_3_place.odb $(BACKEND_SCRIPTS)/cts.tcl $(BACKEND_SDC) $(BACKEND_SETTINGS) $(BACKEND_LIBS) backend-force
	$(backend_stamp)
$(BACKEND_DIR)/4_cts.odb: $(BACKEND_DIR)/4_cts.md5
	$(call backend_run,CTS_STEP=build,cts.tcl,4_cts)
	$(call backend_run,CTS_STEP=report,cts.tcl,4_cts_report)
	$(call backend_check_cells,$@,4_cts)

# ROUTING
$(BACKEND_DIR)/5_1_global_route.md5: $(BACKEND_DIR)/4_cts.odb $(BACKEND_SCRIPTS)/route.tcl $(BACKEND_SDC) $(BACKEND_SETTINGS) $(BACKEND_LEFS) backend-force
	$(backend_stamp)
$(BACKEND_DIR)/5_1_global_route.odb: $(BACKEND_DIR)/5_1_global_route.md5
	$(call backend_run,ROUTE_STEP=global,route.tcl,5_1_global_route)
	$(call backend_run,ROUTE_STEP=global_report,route.tcl,5_1_global_route_report)
	$(call backend_check_cells,$@,5_1_global_route)

# Detailed routing runs at a thread count of its own, pinned as well.
DETAILED_ROUTE_THREADS := 14
$(BACKEND_DIR)/5_2_route.md5: $(BACKEND_DIR)/5_1_global_route.odb $(BACKEND_SCRIPTS)/detailed_route.tcl $(BACKEND_SETTINGS) backend-force
	$(backend_stamp)
$(BACKEND_DIR)/5_2_route.odb: $(BACKEND_DIR)/5_2_route.md5
	$(call backend_run,DETAILED_ROUTE_THREADS=$(DETAILED_ROUTE_THREADS),detailed_route.tcl,5_2_route)
	$(call backend_run,REPORT_STAGE=5_2_route,stage_report.tcl,5_2_route_report)
	$(call backend_check_cells,$@,5_2_route)

# FILL AND GDS
$(BACKEND_DIR)/6_final.md5: $(BACKEND_DIR)/5_2_route.odb $(BACKEND_SCRIPTS)/finish.tcl $(BACKEND_SETTINGS) $(BACKEND_LEFS) backend-force
	$(backend_stamp)
$(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/6_final.gds &: $(BACKEND_DIR)/6_final.md5
	$(call backend_run,,finish.tcl,6_final)
	$(call backend_check_cells,$(BACKEND_DIR)/6_final.odb,6_final)

# ECO
# A scripted round on the filled database: repair, incremental routing, then
# fill and GDS again. With nothing to repair the database passes unchanged.
# ECO_SPEF_DIR names sign-off's parasitics when a sign-off run has left them.
$(BACKEND_DIR)/7_eco.md5: $(BACKEND_DIR)/6_final.odb $(BACKEND_SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS)/eco_keep.tcl \
  $(BACKEND_SCRIPTS)/eco_held_route.tcl $(BACKEND_SCRIPTS)/eco_held_key.tcl $(BACKEND_SCRIPTS)/eco_wires.tcl $(BACKEND_SCRIPTS)/finish.tcl $(BACKEND_SDC) $(BACKEND_SETTINGS) backend-force
	$(call backend_stamp,ECO_ROUTE=$(ECO_ROUTE) ECO_HELD_WIRES=$(ECO_HELD_WIRES))
$(BACKEND_DIR)/7_eco.odb $(BACKEND_DIR)/7_eco.gds &: $(BACKEND_DIR)/7_eco.md5
	$(call backend_run,DETAILED_ROUTE_THREADS=$(DETAILED_ROUTE_THREADS) $(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR))) \
	  $(if $(ECO_ROUTE),ECO_ROUTE=$(ECO_ROUTE)) $(if $(ECO_HELD_WIRES),ECO_HELD_WIRES=$(ECO_HELD_WIRES)),eco.tcl,7_eco_route)
	$(call backend_run,FINISH_DB=$(abspath $(BACKEND_DIR)/7_eco_route.odb) FINISH_NAME=7_eco,finish.tcl,7_eco)
	$(call backend_run,ECO_STEP=report,eco.tcl,7_eco_report)
	$(call backend_check_cells,$(BACKEND_DIR)/7_eco.odb,7_eco)

# CLOCK REPORTS
# Insertion delay and skew at the port registers and the SRAM clock pins at
# ss, tt and ff, one corner per session.
.PRECIOUS: $(BACKEND_DIR)/reports/%_clock.md5
$(BACKEND_DIR)/reports/%_clock.md5: $(BACKEND_DIR)/%.odb $(BACKEND_SCRIPTS)/clock_report.tcl $(BACKEND_SDC) $(BACKEND_SETTINGS) backend-force
	$(backend_stamp)
$(BACKEND_DIR)/reports/%_clock.rpt: $(BACKEND_DIR)/reports/%_clock.md5
	$(call backend_run,CLOCK_CORNER=ss_100C_1v60 CLOCK_DB=$(abspath $(BACKEND_DIR)/$*.odb),clock_report.tcl,$*_clock_ss)
	$(call backend_run,CLOCK_CORNER=tt_025C_1v80 CLOCK_DB=$(abspath $(BACKEND_DIR)/$*.odb),clock_report.tcl,$*_clock_tt)
	$(call backend_run,CLOCK_CORNER=ff_n40C_1v95 CLOCK_DB=$(abspath $(BACKEND_DIR)/$*.odb),clock_report.tcl,$*_clock_ff)
	cat $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(BACKEND_DIR)/reports/$*_clock_$(corner).rpt) > $@

# HAND-OFF VIEWS
# Abstract and netlists first, then a session for each mode's SDC and one
# for each corner and mode's Liberty models. The func session of a corner
# writes its SPEF, which the shift session reads. The GDS is the ECO stage's.
VIEW_DIR := $(BACKEND_DIR)/views
VIEW_MODES := func shift capture
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),_$(corner) _shift_$(corner))
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(VIEW_NAME),.lef .v _power.v .gds _model.sdc _shift_model.sdc _chip.sdc \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) \
  $(foreach model,$(VIEW_MODELS),$(model).lib $(model)_early.lib))
$(VIEW_DIR)/views.md5: $(BACKEND_DIR)/7_eco.odb $(BACKEND_SCRIPTS)/views.tcl flow/view_settings.tcl flow/view_chip.sdc $(BACKEND_SDC) $(BACKEND_SETTINGS) backend-force
	$(backend_stamp)
$(VIEW_FILES) &: $(VIEW_DIR)/views.md5 $(BACKEND_DIR)/7_eco.gds
	$(call backend_run,VIEW_STEP=abstract,views.tcl,views)
	$(call backend_run,VIEW_STEP=func,views.tcl,views_func)
	$(call backend_run,VIEW_STEP=shift,views.tcl,views_shift)
	$(call backend_run,VIEW_STEP=capture,views.tcl,views_capture)
	$(call backend_run,VIEW_STEP=ss_100C_1v60,views.tcl,views_ss)
	$(call backend_run,VIEW_STEP=tt_025C_1v80,views.tcl,views_tt)
	$(call backend_run,VIEW_STEP=ff_n40C_1v95,views.tcl,views_ff)
	$(call backend_run,VIEW_STEP=shift_ss_100C_1v60,views.tcl,views_shift_ss)
	$(call backend_run,VIEW_STEP=shift_tt_025C_1v80,views.tcl,views_shift_tt)
	$(call backend_run,VIEW_STEP=shift_ff_n40C_1v95,views.tcl,views_shift_ff)
	cp flow/view_chip.sdc $(VIEW_DIR)/$(VIEW_NAME)_chip.sdc
	cp $(BACKEND_DIR)/7_eco.gds $(VIEW_DIR)/$(VIEW_NAME).gds

# VIEW TIMING
# Worst slack at each port group, from the routed block and from a top built
# on the timing models, as a table in the view folder for each mode at ss
# and ff. Each block and each top has a session of its own. A model that
# reads more slack than the block fails the target.
define view_timing
	$(call backend_run,VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_TIMING_STEP=block,views_timing.tcl,views_timing_block_$(3))
	$(call backend_run,VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_TIMING_STEP=top,views_timing.tcl,views_timing_top_$(3))
endef
.PHONY: views-timing
views-timing:
	$(call view_timing,func,ss_100C_1v60,ss)
	$(call view_timing,shift,ss_100C_1v60,shift_ss)
	$(call view_timing,func,ff_n40C_1v95,ff)
	$(call view_timing,shift,ff_n40C_1v95,shift_ff)
	@cat $(foreach table,ss_100C_1v60 shift_ss_100C_1v60 ff_n40C_1v95 shift_ff_n40C_1v95,$(VIEW_DIR)/$(VIEW_NAME)_timing_$(table).txt)

backend-cts: $(BACKEND_DIR)/4_cts.odb
backend-route: $(BACKEND_DIR)/5_2_route.odb
backend-final: $(BACKEND_DIR)/6_final.odb
backend-eco: $(BACKEND_DIR)/7_eco.odb
backend-views: $(VIEW_FILES)
backend-clock: $(BACKEND_DIR)/reports/4_cts_clock.rpt $(BACKEND_DIR)/reports/7_eco_clock.rpt
