# HAND-OFF VIEWS
# Every view is built from the routed and fixed database in $(BUILD)/final.
# A recipe that fails removes its half-written output, so a rerun starts
# again instead of handing over a stale file.
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss ff tt
LAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_logic.v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
    $(VIEWS)/func.sdc $(VIEWS)/shift.sdc $(VIEWS)/fb_pin_order.txt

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
	$(PNR) flow/abstract.tcl > $(LOGS)/abstract.log 2>&1 || { rm -f $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_logic.v; exit 1; }

$(VIEWS)/$(TOP).v: $(FINAL)/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

# TIMING MODELS AND PARASITICS
# The models are timed without the port drivers of the functional SDC, since
# the chip brings its own.
$(VIEWS)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Each corner runs in a session of its own with only its own Liberty read.
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(FINAL)/$(TOP).odb $(VIEWS)/func_model.sdc flow/timing_model.tcl
	@mkdir -p $(@D) $(LOGS)
	CORNER=$* $(PNR) flow/timing_model.tcl > $(LOGS)/timing_model_$*.log 2>&1 || { rm -f $(VIEWS)/$(TOP)_$*.lib $(VIEWS)/$(TOP)_$*.spef; exit 1; }

# CONSTRAINTS AND PIN ORDER
# The committed SDC of each mode is the hand-off SDC as it stands.
$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/fb_pin_order.txt: $(BUILD)/fb_pin_order.txt $(VIEWS)/$(TOP).lef
	cp $< $@
