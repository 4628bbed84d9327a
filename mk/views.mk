# HAND-OFF VIEWS
# Every view is built from the routed and fixed database in $(BUILD)/final.
# A recipe that fails removes its half-written output, so a rerun starts
# again instead of handing over a stale file.
# The release's layout by default. The ECO's views are built by the same
# rules with FINAL and VIEWS given on make's command line (mk/eco.mk).
FINAL ?= $(BUILD)/final
VIEWS ?= $(BUILD)/views
VIEW_ENV = FINAL_DIR=$(FINAL) VIEWS_DIR=$(VIEWS)
VIEW_CORNERS := ss ff tt
LAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_logic.v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
    $(VIEWS)/func.sdc $(VIEWS)/shift_ss.sdc $(VIEWS)/shift_ff.sdc $(VIEWS)/fb_pin_order.txt $(VIEWS)/fb_pin_table.rst

.PHONY: views
views: $(VIEW_FILES)

# LAYOUT
$(VIEWS)/$(TOP).gds: $(FINAL)/$(TOP).def scripts/make_gds.py
	@mkdir -p $(@D) $(LOGS)
	$(PIN) $(LAYOUT_PYTHON) scripts/make_gds.py --top $(TOP) $< $@ > $(LOGS)/gds.log 2>&1 || { rm -f $@; exit 1; }

# ABSTRACT AND NETLISTS
# One session writes the abstract and the netlist without fill and taps,
# and holds the feedback pin order file to the final pins.
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_logic.v &: $(FINAL)/$(TOP).odb $(BUILD)/fb_pin_order.txt flow/abstract.tcl
	@mkdir -p $(@D) $(LOGS)
	$(VIEW_ENV) $(PNR) flow/abstract.tcl > $(LOGS)/abstract.log 2>&1 || { rm -f $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_logic.v; exit 1; }

$(VIEWS)/$(TOP).v: $(FINAL)/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

# TIMING MODELS AND PARASITICS
# The models are timed without the port drivers of the functional SDC, since
# the chip brings its own.
$(VIEWS)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# The kit's rules hold one process corner, so OpenROAD extracts the final DEF
# once and the SPEF of each corner is a copy of that extraction.
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
$(VIEW_SPEF) &: $(FINAL)/$(TOP).def flow/handoff_spef.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$(VIEW_ENV) BUILD=$(BUILD) $(PIN) $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit \
	    flow/handoff_spef.tcl > $(LOGS)/spef.log 2>&1 || { rm -f $(VIEW_SPEF); exit 1; }

# Each corner runs in a session of its own with only its own Liberty read,
# and the model carries the hand-off SPEF of that corner.
$(VIEWS)/$(TOP)_%.lib: $(FINAL)/$(TOP).odb $(VIEWS)/$(TOP)_%.spef $(VIEWS)/func_model.sdc flow/timing_model.tcl \
        $(MODEL_SETTINGS)
	@mkdir -p $(@D) $(LOGS)
	$(VIEW_ENV) CORNER=$* MODEL_SETTINGS=$(MODEL_SETTINGS) $(PNR) flow/timing_model.tcl > $(LOGS)/timing_model_$*.log 2>&1 || { rm -f $@; exit 1; }

# CONSTRAINTS AND PIN ORDER
# The hand-off SDC of each mode is written from the final layout with every
# tree propagated, so each port delay that counts from the mean clock arrival
# names its register clock pin and the file reads without the sign-off
# helper. OpenROAD writes it, because the router's own timer chose a
# clock-gated register for scan_clk, at which OpenSTA sees no rising edge
# under the shift case analysis, and every shift port path went untimed. The
# shift file holds scan_en at the SE pins of the scan flops and leaves the
# clock gates' SE pins free, because OpenSTA passes no rising edge through
# the kit's ICG once its SE pin is constant 1 (flow/handoff_sdc.tcl, make
# icg-case).
VIEW_LIBERTY = $(BUILD)/checks/lib
$(VIEWS)/%.sdc: constraints/%.sdc $(FINAL)/$(TOP).def $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_ff.spef \
        $(VIEW_LIBERTY)/unpacked flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(LOGS)
	$(VIEW_ENV) BUILD=$(BUILD) MODE=$* LIB_DIR=$(VIEW_LIBERTY) $(PIN) $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit \
	    flow/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$*.log 2>&1 || { rm -f $@; exit 1; }
# The shift SDC comes once for each corner, so that its reference pins are
# the registers that sign-off picks at that corner.
$(VIEWS)/shift_%.sdc: constraints/shift.sdc $(FINAL)/$(TOP).def $(VIEWS)/$(TOP)_%.spef \
        $(VIEW_LIBERTY)/unpacked flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(LOGS)
	$(VIEW_ENV) BUILD=$(BUILD) MODE=shift CORNER=$* LIB_DIR=$(VIEW_LIBERTY) $(PIN) $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit \
	    flow/handoff_sdc.tcl > $(LOGS)/handoff_sdc_shift_$*.log 2>&1 || { rm -f $@; exit 1; }

$(VIEWS)/fb_pin_order.txt: $(BUILD)/fb_pin_order.txt $(VIEWS)/$(TOP).lef
	cp $< $@

# doc/integration.rst holds a copy of this table.
$(VIEWS)/fb_pin_table.rst: $(FINAL)/$(TOP).def scripts/fb_pin_table.py
	@mkdir -p $(@D)
	python3 scripts/fb_pin_table.py --def $< --out $@ || { rm -f $@; exit 1; }

.PHONY: fb-pin-table
fb-pin-table: $(VIEWS)/fb_pin_table.rst

# VIEW CHECK
# The netlist, SPEF and hand-off SDC are timed in fresh OpenROAD sessions with
# the kit's Liberty (and LEF to link), one session per mode and corner, and
# held to the sign-off run of the same layout. The check does not build the
# views, so a missing view fails inside it.
SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)
VIEW_CHECK ?= $(BUILD)/checks/views
VIEW_TOLERANCE ?= 2.0
VIEW_SESSIONS := func_ss func_ff shift_ss shift_ff

.PHONY: views-check
views-check: $(VIEW_LIBERTY)/unpacked
	@mkdir -p $(VIEW_CHECK)
	@rm -f $(VIEW_CHECK)/views_check.result $(VIEW_CHECK)/*.tsv $(VIEW_CHECK)/*.paths
	-python3 scripts/views_check.py endpoints --views $(VIEWS) --signoff $(SIGNOFF_RUN) --out $(VIEW_CHECK)
	-for session in $(VIEW_SESSIONS); do \
	    VIEWS=$(VIEWS) MODE=$${session%_*} CORNER=$${session#*_} OUT=$(VIEW_CHECK) PATHS=$(VIEW_CHECK)/$$session.paths \
	        LIB_DIR=$(VIEW_LIBERTY) $(PIN) timeout 1800 $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit \
	        scripts/views_timing.tcl \
	        > $(VIEW_CHECK)/$$session.log 2>&1; \
	done
	python3 scripts/views_check.py compare --views $(VIEWS) --signoff $(SIGNOFF_RUN) --out $(VIEW_CHECK) \
	    --tolerance $(VIEW_TOLERANCE) > /dev/null || { head -1 $(VIEW_CHECK)/views_check.result; exit 1; }
	@head -1 $(VIEW_CHECK)/views_check.result

# CLOCK GATE UNDER CASE ANALYSIS
# One kit clock gate and one flop, timed with SE free, held at 1 and free
# again. The test passes while the timer passes no rising edge through the
# gate under the case, the reason for the SE-pin case of the hand-off shift
# SDC. ICG_CASE=none leaves the case out, and the test must then fail.
ICG_CASE ?= 1

.PHONY: icg-case
icg-case:
	@mkdir -p $(VIEW_CHECK)
	@rm -f $(VIEW_CHECK)/icg_case.result
	-SE_CASE=$(ICG_CASE) OUT=$(VIEW_CHECK) $(PIN) timeout 300 $(OPENROAD) -no_splash -no_init -threads 1 -exit \
	    tests/views/icg_case.tcl > $(VIEW_CHECK)/icg_case.log 2>&1
	@test -f $(VIEW_CHECK)/icg_case.result || \
	    echo "FAIL icg case: the session wrote no verdict ($(VIEW_CHECK)/icg_case.log)" > $(VIEW_CHECK)/icg_case.result
	@cat $(VIEW_CHECK)/icg_case.result
	@grep -q '^PASS' $(VIEW_CHECK)/icg_case.result
