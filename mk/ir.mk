# STATIC IR DROP ESTIMATE
# Sign-off's own drop analysis cannot run on this machine, so this estimate
# at the typical corner stands in for it and says so in its result.
IR_SOURCES ?= $(BUILD)/power_sources.toml

.PHONY: $(CHECKS)/ir_estimate.result $(CHECKS)/ir_estimate_gate.result

$(CHECKS)/lib/unpacked_tt:
	@mkdir -p $(@D)
	for file in $(foreach vt,LVT SLVT,$(wildcard $(LIBERTY)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)); do \
	    case $$file in *.gz) gunzip -c $$file > $(@D)/$$(basename $$file .gz) ;; *) cp $$file $(@D)/ ;; esac; \
	done
	touch $@

# WORKLOAD ACTIVITY
# The RTL workload run dumps the device over 2 us in the middle of the first
# fold (13.5 us to 143.7 us of the run), where the error and basis unit and
# the QR array both run. The activity script maps the dump onto the final
# netlist's registers and fails under a 90% match.
ACTIVITY_DIR = $(CHECKS)/activity
ACTIVITY = $(ACTIVITY_DIR)/workload_activity.tcl
WORKLOAD_WINDOW = +dump_from_ns=60000 +dump_length_ns=2000

$(CHECKS)/ir_estimate.result: $(CHECKS)/lib/unpacked_tt
	@mkdir -p $(ACTIVITY_DIR)
	@rm -f $@ $(CHECKS)/ir_estimate.log $(ACTIVITY) $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_DIR)/activity.result
	-$(CHECKS_PIN) $(call WORKLOAD_SIM,$(ACTIVITY_DIR)/workload.vcd,$(WORKLOAD_WINDOW)) > $(ACTIVITY_DIR)/workload_sim.log 2>&1; \
	    echo "exit $$?" >> $(ACTIVITY_DIR)/workload_sim.log
	-$(CHECKS_PIN) $(PYTHON) scripts/workload_activity.py --vcd $(ACTIVITY_DIR)/workload.vcd --netlist $(FINAL_NETLIST) \
	    --log $(ACTIVITY_DIR)/workload_sim.log --out $(ACTIVITY) --result $(ACTIVITY_DIR)/activity.result > $(ACTIVITY_DIR)/activity.log 2>&1
	-test -f $(ACTIVITY) && $(TIMING_ENV) SOURCES=$(IR_SOURCES) ACTIVITY=$(ACTIVITY) $(CHECKS_PIN) $(OPENROAD) -exit -no_init \
	    scripts/ir_estimate.tcl > $(CHECKS)/ir_estimate.log 2>&1
	@test -f $@ || cp $(ACTIVITY_DIR)/activity.result $@ 2>/dev/null || \
	    if test -f $(ACTIVITY); then echo "FAIL IR estimate did not finish: $$(grep -m1 -s 'ERROR\|Error' $(CHECKS)/ir_estimate.log || echo 'no result')"; \
	    else echo "FAIL no workload activity: $$(tail -1 $(ACTIVITY_DIR)/activity.log)"; fi > $@
	@cat $@

# GATE-LEVEL ACTIVITY
# The same window of the workload run on the final netlist, four-state and
# without delays, dumps every net and cell pin, so the second estimate reads
# each net's own density where the first propagates register densities
# through the logic. A zero-delay run has no glitches, so this figure is low
# by their share. The cell models are those of the scan bench, as in the
# gate-level bench.
GATE_ACTIVITY_DIR = $(CHECKS)/gate_activity
GATE_VCD = $(GATE_ACTIVITY_DIR)/workload_gate.vcd

$(CHECKS)/ir_estimate_gate.result: $(CHECKS)/lib/unpacked_tt $(CHECKS)/scan_shift.result
	@mkdir -p $(GATE_ACTIVITY_DIR)
	@rm -f $@ $(GATE_VCD) $(GATE_ACTIVITY_DIR)/*.log $(GATE_ACTIVITY_DIR)/*.result
	-ls $(CHECKS)/scan/cells/*.v > $(GATE_ACTIVITY_DIR)/cells.f
	-$(CHECKS_PIN) $(call WORKLOAD_GATE_SIM,$(FINAL_NETLIST),$(GATE_VCD),$(WORKLOAD_WINDOW)) \
	    > $(GATE_ACTIVITY_DIR)/workload_gate_sim.log 2>&1; echo "exit $$?" >> $(GATE_ACTIVITY_DIR)/workload_gate_sim.log
	-log=$(GATE_ACTIVITY_DIR)/workload_gate_sim.log; \
	if grep -q '^exit 0$$' $$log && grep -q '^DUMP off at' $$log && ! grep -q '^ERROR' $$log && test -s $(GATE_VCD); then \
	    $(TIMING_ENV) OUT=$(GATE_ACTIVITY_DIR) SOURCES=$(IR_SOURCES) VCD=$(GATE_VCD) $(CHECKS_PIN) $(OPENROAD) -exit -no_init \
	        scripts/ir_estimate.tcl > $(GATE_ACTIVITY_DIR)/ir_estimate_gate.log 2>&1; \
	else echo "FAIL no gate-level dump: $$(grep -m1 '^ERROR\|error:\|^exit [1-9]' $$log || echo 'no DUMP off line'), see $$log" \
	    > $(GATE_ACTIVITY_DIR)/ir_estimate_gate.result; fi
	@cp $(GATE_ACTIVITY_DIR)/ir_estimate_gate.result $@ 2>/dev/null || \
	    echo "FAIL gate-level IR estimate did not finish: $$(grep -m1 -s 'ERROR\|Error' $(GATE_ACTIVITY_DIR)/ir_estimate_gate.log || echo 'no result')" > $@
	@cat $@
