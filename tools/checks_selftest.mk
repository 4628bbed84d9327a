# SIMULATOR RUNS ON THE CHECKS' BAD INPUTS
# tests/checks/run_bad_inputs.sh writes the bad inputs and calls these
# targets, which run the checks' own simulator commands on them.
BUILD ?= build
SELFTEST ?= $(BUILD)/selftest
SELFTEST_PIN ?= taskset -c 13-14
XPROP_SEED ?= 1

ifndef SIM_TOOL
include tools/tools.mk
endif
ifndef sim_result
include tools/checks_sim.mk
endif

.PHONY: selftest-scan-shift selftest-reset-xprop

# The bench files come from gen_scan_bench.py under $(SELFTEST)/scan_shift, or
# under CHECKS_DIR where one is given.
selftest-scan-shift: CHECKS = $(or $(CHECKS_DIR),$(SELFTEST)/scan_shift)
selftest-scan-shift:
	@rm -f $(CHECKS)/scan_shift.log $(CHECKS)/scan_shift.result
	-$(SELFTEST_PIN) $(SCAN_SHIFT_SIM) > $(CHECKS)/scan_shift.log 2>&1; echo "exit $$?" >> $(CHECKS)/scan_shift.log
	@{ $(call sim_result,$(CHECKS)/scan_shift.log); } > $(CHECKS)/scan_shift.result
	@cat $(CHECKS)/scan_shift.result

# The RTL list of the bad copy takes the place of rtl/files.f.
selftest-reset-xprop: CHECKS = $(SELFTEST)/reset_xprop
selftest-reset-xprop:
	@rm -f $(CHECKS)/reset_xprop.log $(CHECKS)/reset_xprop.result
	-$(SELFTEST_PIN) $(subst rtl/files.f,$(CHECKS)/files.f,$(call RESET_XPROP_SIM,$(XPROP_SEED))) \
	    > $(CHECKS)/reset_xprop.log 2>&1; echo "exit $$?" >> $(CHECKS)/reset_xprop.log
	@{ $(call sim_result,$(CHECKS)/reset_xprop.log); } | sed "s/\$$/ (seed $(XPROP_SEED))/" > $(CHECKS)/reset_xprop.result
	@cat $(CHECKS)/reset_xprop.result
