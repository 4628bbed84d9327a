TOP := deneb_dpd
BUILD ?= build
ROT_CELLS ?= 2
SIGNOFF_JOBS ?= 4
LOGS = $(BUILD)/logs

include tools/tools.mk

# ENVIRONMENT
# Every recipe takes these from make, so a stage needs nothing from the
# caller's shell beyond the command that the README gives. The export comes
# after the defaults, since exporting an unset variable defines it empty.
FLOW_HOME ?= /opt/orfs/flow
export BUILD THREADS FLOW_HOME

RTL := $(shell cat rtl/files.f)
FLOW_COMMON := flow/common.tcl constraints/func.sdc

.PHONY: check-selftest all synth floorplan scan_swap pdn place stitch repair ci function signoff check-floorplan early equivalence picture picture-final clean FORCE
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

include mk/backend.mk
include mk/views.mk
include mk/checks.mk
include mk/eco.mk
include tests/chip/chip.mk

# CHECKS
# CI runs the bench, coverage and mutant checks of sign-off, then the flow
# through global placement and stitching, the floorplan check, the early
# sign-off on that DEF and the equivalence check. Each step is counted so
# that one failure does not hide the others.
CI_STEPS = function check-floorplan early equivalence
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/function

# SIGN-OFF
# Release 1.0 is rebuilt, then the release 1.1 ECO on its final database,
# with the hand-off views of both layouts. The two sign-off configurations
# run one after the other, since a run holds some 15 GB, with the release
# bars, so that an open item fails, and each compares its main figures with
# runs/signoff.csv. After a change that moves them, SIGNOFF_FLAGS=--record
# writes the figures instead, and the file is committed. The own checks of
# both layouts run beside them on CPUs of their own, and the view and chip
# checks of both sets of views follow. Every step runs to its end, and the
# verdict fails where any of them failed, for either layout.
SIGNOFF_CONFIGS = $(TOP) $(TOP)_eco
SIGNOFF_FLAGS ?= --release
SIGNOFF_STEPS = $(BUILD)/signoff/steps.txt
signoff_step = $(2) > $(BUILD)/signoff/$(1).log 2>&1; status=$$?; echo "$(1) $$status" >> $(SIGNOFF_STEPS); \
    tail -n 3 $(BUILD)/signoff/$(1).log

signoff: gds views eco-gds eco-views
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_STEPS)
	@$(MAKE) --no-print-directory check-results > $(BUILD)/signoff/check_results.log 2>&1 & \
	$(MAKE) --no-print-directory eco-check-results > $(BUILD)/signoff/eco_check_results.log 2>&1 & \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config; \
	    echo "$$config $$?" >> $(SIGNOFF_STEPS); \
	done; \
	wait
	@$(call signoff_step,checks,$(PYTHON) scripts/pending_rows.py --results $(CHECKS) --pending $(PENDING) --prefix $(TOP)_ --strict)
	@$(call signoff_step,eco_checks,$(PYTHON) scripts/pending_rows.py --results $(ECO_CHECKS) --pending $(PENDING) --prefix $(TOP)_eco_ --strict)
	@$(call signoff_step,views_check,$(MAKE) --no-print-directory views-check)
	@$(call signoff_step,chip_check,$(MAKE) --no-print-directory chip-check)
	@$(call signoff_step,eco_views_check,$(MAKE) --no-print-directory eco-views-check)
	@$(call signoff_step,eco_chip_check,$(MAKE) --no-print-directory eco-chip-check)
	$(PYTHON) scripts/signoff_verdict.py --steps $(SIGNOFF_STEPS) \
	    $(foreach config,$(SIGNOFF_CONFIGS),--report $(config)=$(BUILD)/signoff/$(config)/report.json)

check-floorplan: stitch
	python3 scripts/check_floorplan.py --build $(BUILD) --def $(BUILD)/scan_stitch/$(TOP).def

early: stitch
	signoff run signoff/$(TOP).toml --early $(BUILD)/scan_stitch/$(TOP).def --out $(BUILD)/early

# Each own check run once on a bad input made for it, to show that it fails.
check-selftest:
	tests/checks/run_bad_inputs.sh

# PICTURE
picture: repair
	DEF=$(BUILD)/repair/$(TOP).def IMAGE=doc/layout_place.png python3 scripts/layout_picture.py

picture-final: final
	DEF=$(BUILD)/final/$(TOP).def IMAGE=doc/layout.png python3 scripts/layout_picture.py

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/pdn $(BUILD)/place \
	    $(BUILD)/scan_stitch $(BUILD)/repair $(EQUIV_DIR) $(BUILD)/early $(LOGS)

FORCE:
