TOP := deneb_dpd
BUILD ?= build
ROT_CELLS ?= 2
LOGS = $(BUILD)/logs

include tools/tools.mk

RTL := $(shell cat rtl/files.f)
FLOW_COMMON := flow/common.tcl constraints/func.sdc

.PHONY: all synth floorplan scan_swap pdn place stitch repair ci check-floorplan early equivalence picture clean FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not their dates: the
# stamp is rewritten only when the hash differs.
define stamp
$(BUILD)/$(1)/inputs.sha: $(3) FORCE
	@mkdir -p $$(@D) $(LOGS)
	@{ echo '$(2)'; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
$(eval $(call stamp,synth,ROT_CELLS=$(ROT_CELLS),rtl/files.f $(RTL) tools/synth.tcl constraints/func.sdc))
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(SYNTH) $(BUILD)/synth rtl/files.f $(TOP) > $(LOGS)/synth.log 2>&1
synth: $(BUILD)/synth/$(TOP).v

# LAYOUT STAGES
$(eval $(call stamp,floorplan,,$(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(FLOW_COMMON)))
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	NETLIST=$(BUILD)/synth/$(TOP).v $(PNR) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1
floorplan: $(BUILD)/floorplan/$(TOP).odb

$(eval $(call stamp,scan_swap,,$(BUILD)/floorplan/$(TOP).odb flow/scan_swap.tcl $(FLOW_COMMON)))
$(BUILD)/scan_swap/$(TOP).odb: $(BUILD)/scan_swap/inputs.sha
	$(PNR) flow/scan_swap.tcl > $(LOGS)/scan_swap.log 2>&1
scan_swap: $(BUILD)/scan_swap/$(TOP).odb

$(eval $(call stamp,pdn,,$(BUILD)/scan_swap/$(TOP).odb flow/pdn.tcl $(FLOW_COMMON)))
$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	$(PNR) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1
pdn: $(BUILD)/pdn/$(TOP).odb

$(eval $(call stamp,place,,$(BUILD)/pdn/$(TOP).odb flow/place.tcl $(FLOW_COMMON)))
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(PNR) flow/place.tcl > $(LOGS)/place.log 2>&1

$(eval $(call stamp,scan_stitch,,$(BUILD)/place/$(TOP).odb flow/scan_stitch.tcl $(FLOW_COMMON)))
$(BUILD)/scan_stitch/$(TOP).odb: $(BUILD)/scan_stitch/inputs.sha
	$(PNR) flow/scan_stitch.tcl > $(LOGS)/scan_stitch.log 2>&1
stitch: $(BUILD)/scan_stitch/$(TOP).odb

$(eval $(call stamp,repair,,$(BUILD)/scan_stitch/$(TOP).odb flow/repair.tcl $(FLOW_COMMON)))
$(BUILD)/repair/$(TOP).odb: $(BUILD)/repair/inputs.sha
	$(PNR) flow/repair.tcl > $(LOGS)/repair.log 2>&1
repair: $(BUILD)/repair/$(TOP).odb
place: repair

# CHECKS
# CI runs the flow through global placement and stitching, the floorplan
# check, the early sign-off on that DEF and the equivalence check.
ci: check-floorplan early equivalence

check-floorplan: stitch
	python3 scripts/check_floorplan.py --build $(BUILD) --def $(BUILD)/scan_stitch/$(TOP).def

early: stitch
	signoff run signoff/$(TOP).toml --early $(BUILD)/scan_stitch/$(TOP).def --out $(BUILD)/early

# PICTURE
picture: repair
	DEF=$(BUILD)/repair/$(TOP).def IMAGE=doc/layout_place.png python3 scripts/layout_picture.py

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/pdn $(BUILD)/place \
	    $(BUILD)/scan_stitch $(BUILD)/repair $(EQUIV_DIR) $(BUILD)/early $(LOGS)

FORCE:
