# OWN SIGN-OFF CHECKS
# Each check writes a result file, PASS or FAIL with its figure. A failed
# check still leaves its result, so every check runs and the pending list
# names each miss. Every check runs again at each call, and a missing input
# fails inside the check, so no result outlives the layout that it measured.
OPENROAD ?= openroad
PYTHON ?= python3
CHECKS_CPUS ?= 8-11
CHECKS_PIN = taskset -c $(CHECKS_CPUS)
CHECKS = $(BUILD)/checks
FINAL_DEF = $(BUILD)/final/$(TOP).def
FINAL_NETLIST = $(BUILD)/final/$(TOP).v
FLOORPLAN_DEF = $(BUILD)/floorplan/$(TOP).def
SCAN_CHAINS = $(BUILD)/scan_chains.txt
# A SPEF written by sign-off for this layout can stand in for extraction.
SPEF ?=
# Placement estimates serve only to try the scripts on a layout without wires.
PARASITICS ?= extract
PENDING ?= signoff/pending
LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TIMING_ENV = DEF=$(FINAL_DEF) SDC=constraints/func.sdc LIB_DIR=$(CHECKS)/lib OUT=$(CHECKS) SPEF=$(SPEF) PARASITICS=$(PARASITICS)
CHECK_RESULTS = $(addprefix $(CHECKS)/,$(addsuffix .result,lane_table clock_report vt_share outline m7_reserve scan_shift reset_xprop))

include tools/checks_sim.mk

.PHONY: checks checks-clean $(CHECK_RESULTS)
checks: $(CHECK_RESULTS)
	$(PYTHON) scripts/pending_rows.py --results $(CHECKS) --pending $(PENDING) --strict

checks-clean:
	rm -f $(CHECKS)/*.result $(CHECKS)/*.log

# LIBERTY
# openroad reads the kit's gzipped Liberty slowly, so the checks read
# unpacked copies.
$(CHECKS)/lib/unpacked:
	@mkdir -p $(@D)
	for file in $(foreach vt,LVT SLVT,$(foreach corner,SS FF,$(wildcard $(LIBERTY)/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib*))); do \
	    case $$file in *.gz) gunzip -c $$file > $(@D)/$$(basename $$file .gz) ;; *) cp $$file $(@D)/ ;; esac; \
	done
	touch $@

# TIMING OF THE LANES AND TREES
$(CHECKS)/lane_table.result: $(CHECKS)/lib/unpacked
	@rm -f $@
	-$(TIMING_ENV) $(CHECKS_PIN) $(OPENROAD) -exit -no_init scripts/lane_table.tcl > $(CHECKS)/lane_table.log 2>&1
	@grep -h '^PASS\|^FAIL' $(CHECKS)/lane_table.log || true

$(CHECKS)/clock_report.result: $(CHECKS)/lib/unpacked
	@rm -f $@ $(CHECKS)/fb_clk_tree.result $(CHECKS)/clk_core_tree.result
	-$(TIMING_ENV) $(CHECKS_PIN) $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(CHECKS)/clock_report.log 2>&1
	@grep -h '^PASS\|^FAIL' $(CHECKS)/clock_report.log || true
	@cat $(CHECKS)/fb_clk_tree.result $(CHECKS)/clk_core_tree.result > $@ 2>/dev/null || echo "FAIL clock report did not finish" > $@

# LAYOUT FIGURES
$(CHECKS)/vt_share.result:
	@mkdir -p $(@D)
	@rm -f $@
	-$(PYTHON) scripts/vt_share.py --def $(FINAL_DEF) --result $@

$(CHECKS)/outline.result:
	@mkdir -p $(@D)
	@rm -f $@
	-$(PYTHON) scripts/outline_check.py --floorplan $(FLOORPLAN_DEF) --final $(FINAL_DEF) --result $@

$(CHECKS)/m7_reserve.result:
	@mkdir -p $(@D)
	@rm -f $@
	-$(PYTHON) scripts/m7_reserve_check.py --def $(FINAL_DEF) --result $@

# SIMULATIONS
$(CHECKS)/scan_shift.result:
	@mkdir -p $(@D)
	@rm -f $@ $(CHECKS)/scan/files.f
	-$(PYTHON) tests/scan/gen_scan_bench.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS)/scan \
	    > $(CHECKS)/scan_shift.log 2>&1
	-test -f $(CHECKS)/scan/files.f && $(CHECKS_PIN) $(SCAN_SHIFT_SIM) >> $(CHECKS)/scan_shift.log 2>&1; \
	    echo "exit $$?" >> $(CHECKS)/scan_shift.log
	@if test -f $(CHECKS)/scan/files.f; then { $(call sim_result,$(CHECKS)/scan_shift.log); }; \
	    else echo "FAIL cannot build the bench: $$(grep -v "^exit" $(CHECKS)/scan_shift.log | tail -1)"; fi > $@
	@cat $@

$(CHECKS)/reset_xprop.result:
	@mkdir -p $(@D)
	@rm -f $@ $(CHECKS)/reset_xprop_*.log
	-for seed in $(XPROP_SEEDS); do \
	    $(CHECKS_PIN) $(call RESET_XPROP_SIM,$$seed) > $(CHECKS)/reset_xprop_$$seed.log 2>&1; \
	    echo "exit $$?" >> $(CHECKS)/reset_xprop_$$seed.log; \
	done
	@for seed in $(XPROP_SEEDS); do \
	    { $(call sim_result,$(CHECKS)/reset_xprop_$$seed.log); } | sed "s/\$$/ (seed $$seed)/"; \
	done | sort | head -1 > $@
	@cat $@
