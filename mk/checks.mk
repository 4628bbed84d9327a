# OWN SIGN-OFF CHECKS
# Each check writes a result file, PASS or FAIL with its figure. A failed
# check still leaves its result, so every check runs and the pending list
# names each miss. Every check runs again at each call, and a missing input
# fails inside the check, so no result outlives the layout that it measured.
OPENROAD ?= openroad
PYTHON ?= python3
CHECKS_CPUS ?= 8-11
CHECKS_PIN = taskset -c $(CHECKS_CPUS)
CHECKS ?= $(BUILD)/checks
FINAL_DEF ?= $(BUILD)/final/$(TOP).def
FINAL_NETLIST ?= $(BUILD)/final/$(TOP).v
START_DEF = $(BUILD)/pdn/$(TOP).def
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
# A SPEF written by sign-off for this layout can stand in for extraction.
SPEF ?=
# Placement estimates serve only to try the scripts on a layout without wires.
PARASITICS ?= extract
PENDING ?= signoff/pending
LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TIMING_ENV = DEF=$(FINAL_DEF) SDC=constraints/func.sdc LIB_DIR=$(CHECKS)/lib OUT=$(CHECKS) SPEF=$(SPEF) PARASITICS=$(PARASITICS)
CHECK_RESULTS = $(addprefix $(CHECKS)/,$(addsuffix .result,lane_table clock_report vt_share outline m7_reserve scan_shift reset_xprop gate_sim ir_estimate))

include tools/checks_sim.mk
include mk/ir.mk

# The results alone, for the ECO layout or for two layouts side by side:
# the pending list is written once the results of both are in.
CHECK_PREFIX ?= $(TOP)_
.PHONY: checks check-results checks-clean $(CHECK_RESULTS)
check-results: $(CHECK_RESULTS)

checks: $(CHECK_RESULTS)
	$(PYTHON) scripts/pending_rows.py --results $(CHECKS) --pending $(PENDING) --prefix $(CHECK_PREFIX) --strict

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

# TIMING RECORD
# A report of the worst paths by clock, port group and crossing for the run
# records. It is not one of the checks above and writes no pending row.
.PHONY: timing-record
timing-record: $(CHECKS)/lib/unpacked
	@rm -f $(CHECKS)/timing_record.result $(CHECKS)/timing_record.rst
	$(TIMING_ENV) $(CHECKS_PIN) $(OPENROAD) -exit -no_init scripts/timing_record.tcl > $(CHECKS)/timing_record.log 2>&1
	@cat $(CHECKS)/timing_record.result

# LAYOUT FIGURES
$(CHECKS)/vt_share.result:
	@mkdir -p $(@D)
	@rm -f $@
	-$(PYTHON) scripts/vt_share.py --def $(FINAL_DEF) --result $@

$(CHECKS)/outline.result:
	@mkdir -p $(@D)
	@rm -f $@
	-$(PYTHON) scripts/outline_check.py --start $(START_DEF) --final $(FINAL_DEF) --result $@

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

# GATE-LEVEL BENCH
# The bench's computing runs on the synthesized and the final netlist. The
# cell models are those that the scan bench writes. In the final netlist
# scan_out comes from the last flop of each chain, so those runs leave it out
# of the check for unknown outputs.
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
$(CHECKS)/gate_sim.result: $(CHECKS)/scan_shift.result
	@mkdir -p $(CHECKS)/gate_sim
	@rm -f $@ $(CHECKS)/gate_sim/*.log $(CHECKS)/gate_sim/*.line
	ls $(CHECKS)/scan/cells/*.v > $(CHECKS)/gate_sim/cells.f
	-for test in $(GATE_SIM_TESTS); do \
	    $(CHECKS_PIN) $(call GATE_SIM,$$test,$(SYNTH_NETLIST)) > $(CHECKS)/gate_sim/$$test.synth.log 2>&1; \
	    echo "exit $$?" >> $(CHECKS)/gate_sim/$$test.synth.log; \
	    $(CHECKS_PIN) $(call GATE_SIM,$$test,$(FINAL_NETLIST),+scan_out_free) > $(CHECKS)/gate_sim/$$test.final.log 2>&1; \
	    echo "exit $$?" >> $(CHECKS)/gate_sim/$$test.final.log; \
	done
	@for log in $(CHECKS)/gate_sim/*.log; do \
	    run=$$(basename $$log .log); \
	    if grep -q '^exit 0$$' $$log && grep -q '^BENCH PASS' $$log; then echo "PASS $$run"; \
	    else echo "FAIL $$run: $$(grep -m1 -h '^ERROR\|^%Error\|error:' $$log || echo 'no verdict')"; fi; \
	done > $(CHECKS)/gate_sim/runs.txt
	@runs=$$(grep -c . $(CHECKS)/gate_sim/runs.txt); expected=$$(( 2 * $(words $(GATE_SIM_TESTS)) )); \
	if [ "$$runs" -eq "$$expected" ] && ! grep -q '^FAIL' $(CHECKS)/gate_sim/runs.txt; then \
	    echo "PASS bench on both netlists, $$runs runs" > $@; \
	else echo "FAIL $$(grep -c '^FAIL' $(CHECKS)/gate_sim/runs.txt) of $$runs runs (of $$expected): $$(grep -m1 '^FAIL' $(CHECKS)/gate_sim/runs.txt)" > $@; fi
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

# QR COLUMN PARITY
# Stands in for the mutant that sign-off leaves undecided on the release 1.1
# RTL (signoff/pending). Every run of the bench, with a checker bound into
# the QR array that fails when rotation cell 0 is valid with an odd column.
# A run's plusargs are joined by commas in the list.
DESIGN_JSON ?= design.json
QR_PARITY_RUNS ?= $(shell $(PYTHON) -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")

.PHONY: qr-parity
qr-parity:
	@mkdir -p $(CHECKS)/qr_parity
	@rm -f $(CHECKS)/qr_parity/*.log $(CHECKS)/qr_parity.result
	-for run in $(QR_PARITY_RUNS); do \
	    name=$$(echo $$run | tr -d '+' | tr '=,' '_-'); \
	    $(CHECKS_PIN) $(call QR_PARITY_SIM,$$(echo $$run | tr ',' ' ')) > $(CHECKS)/qr_parity/$$name.log 2>&1; \
	    echo "exit $$?" >> $(CHECKS)/qr_parity/$$name.log; \
	done
	@runs=0; failed=0; first=; \
	for log in $(CHECKS)/qr_parity/*.log; do \
	    runs=$$((runs + 1)); \
	    if grep -q 'QR PARITY' $$log || ! grep -q '^exit 0$$' $$log || ! grep -q '^BENCH PASS' $$log; then \
	        failed=$$((failed + 1)); \
	        [ -n "$$first" ] || first="$$(basename $$log .log): $$(grep -m1 -o 'QR PARITY.*\|BENCH FAIL.*\|^ERROR.*' $$log || echo 'no verdict')"; \
	    fi; \
	done; \
	if [ $$runs -eq $(words $(QR_PARITY_RUNS)) ] && [ $$failed -eq 0 ]; then \
	    echo "PASS $$runs bench runs, rotation cell 0 never valid with an odd column" > $(CHECKS)/qr_parity.result; \
	else echo "FAIL $$failed of $$runs runs (of $(words $(QR_PARITY_RUNS))), first $$first" > $(CHECKS)/qr_parity.result; fi
	@cat $(CHECKS)/qr_parity.result; grep -q '^PASS' $(CHECKS)/qr_parity.result
