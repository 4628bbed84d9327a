# RELEASE 1.1 ECO
# The frozen rtl/ and tb/ rebuild the released database, so the change of
# release 1.1 stays as patches in eco/. They are applied to a fresh copy
# whenever a patch or a frozen source changes, and a hunk that does not
# apply exactly stops the build. The marker file lists the hashes of the
# patched RTL, so that synthesis of the copy reruns when its content
# changes and not for a change of the bench alone.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_TREES = rtl tb model tests/unit/apb
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/applied: $(ECO_PATCHES) $(shell find $(ECO_TREES) -type f -not -name '*.pyc')
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	for tree in $(ECO_TREES); do \
	    mkdir -p $(ECO_SRC)/$$(dirname $$tree) && cp -r $$tree $(ECO_SRC)/$$tree || exit 1; \
	done
	for file in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$file || exit 1; \
	done
	find $(ECO_SRC)/rtl -type f | LC_ALL=C sort | xargs sha256sum > $@

.PHONY: eco-src eco-function
eco-src: $(ECO_SRC)/applied

eco-function: eco-src
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench -j $(THREADS) --out $(ECO_DIR)/function

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis script reads the patched copy through a file list
# of its own, so the released netlist in $(BUILD)/synth stays as it is.
$(ECO_SRC)/files.f: $(ECO_SRC)/applied rtl/files.f
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $@

$(eval $(call stamp,eco/synth,ROT_CELLS=$(ROT_CELLS),$(ECO_SRC)/files.f $(ECO_SRC)/applied tools/synth.tcl constraints/func.sdc))
$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.sha
	$(SYNTH) $(ECO_DIR)/synth $(ECO_SRC)/files.f $(TOP) > $(LOGS)/eco_synth.log 2>&1

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/$(TOP).v

# PATCH
# The changed cones are found by comparing the two synthesized netlists, and
# gates still in the released layout are reused where their logic matches.
ECO_SCOPE ?= u_apb.
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v $(BUILD)/final/$(TOP).v scripts/eco_cones.py
	$(PIN) $(PYTHON) scripts/eco_cones.py --released $(BUILD)/synth/$(TOP).v --released-registers $(BUILD)/synth/registers.tsv \
	    --patched $(ECO_DIR)/synth/$(TOP).v --patched-registers $(ECO_DIR)/synth/registers.tsv \
	    --layout $(BUILD)/final/$(TOP).v $(foreach scope,$(ECO_SCOPE),--scope $(scope)) \
	    --changed $(ECO_DIR)/changed.txt --out $@ > $(LOGS)/eco_patch.log 2>&1 || { cat $(LOGS)/eco_patch.log; rm -f $@; exit 1; }

# LAYOUT
# One stage on the released database. It writes its own scan chain list
# beside the released one.
$(ECO_DIR)/final/$(TOP).odb: $(ECO_DIR)/patch.tcl $(BUILD)/final/$(TOP).odb $(BUILD)/scan_chains.txt flow/eco_fault.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	$(PNR) flow/eco_fault.tcl > $(LOGS)/eco_fault.log 2>&1

$(ECO_DIR)/final/$(TOP).gds: $(ECO_DIR)/final/$(TOP).odb scripts/make_gds.py
	$(PIN) $(LAYOUT_PYTHON) scripts/make_gds.py --top $(TOP) $(ECO_DIR)/final/$(TOP).def $@ > $(LOGS)/eco_gds.log 2>&1 || { rm -f $@; exit 1; }

.PHONY: eco eco-patch eco-layout eco-gds eco-fault
eco-patch: $(ECO_DIR)/patch.tcl
eco-layout: $(ECO_DIR)/final/$(TOP).odb
eco-gds: $(ECO_DIR)/final/$(TOP).gds
eco: eco-gds
eco-fault: eco

# FROZEN EXCEPTIONS
# The ECO configuration lists the stage's removed cells and new registers as
# exceptions of its frozen check. After a new released layout this rewrites
# the list, and the configuration is committed.
eco-except: $(ECO_DIR)/final/$(TOP).odb
	$(PYTHON) scripts/eco_except.py --list $(ECO_DIR)/final/frozen_except.txt --config signoff/$(TOP)_eco.toml
.PHONY: eco-except

# TIMING BY MODE
# Each mode's own constraints on the ECO layout, with the stage's extraction.
eco-timing: $(ECO_DIR)/final/$(TOP).odb
	for mode in func shift; do \
	    DB=$(ECO_DIR)/final/$(TOP).odb SPEF=$(ECO_DIR)/final/$(TOP).spef MODE=$$mode $(PNR) scripts/mode_slack.tcl \
	        > $(ECO_DIR)/final/timing_$$mode.txt 2>&1 || exit 1; \
	    grep "^$$mode setup" $(ECO_DIR)/final/timing_$$mode.txt || exit 1; \
	done
.PHONY: eco-timing

# VIEWS AND CHECKS OF THE ECO LAYOUT
# The rules of the release's views and own checks, run again by make with
# the ECO's layout, netlists, scan chains and patched sources, each result
# in a folder of its own under $(ECO_DIR). The gate-level bench adds the
# patch's fault run. The pending rows of the ECO layout carry their own key.
ECO_VIEWS = $(ECO_DIR)/views
ECO_CHECKS = $(ECO_DIR)/checks
ECO_SIGNOFF_RUN = $(BUILD)/signoff/$(TOP)_eco
# The ECO's own checks take other CPUs than the release's, so that both can
# run at once.
ECO_CHECKS_CPUS ?= 12-14
ECO_VARS = FINAL=$(ECO_DIR)/final VIEWS=$(ECO_VIEWS) LOGS=$(ECO_DIR)/logs \
    CHECKS=$(ECO_CHECKS) FINAL_DEF=$(ECO_DIR)/final/$(TOP).def FINAL_NETLIST=$(ECO_DIR)/final/$(TOP).v \
    SYNTH_NETLIST=$(ECO_DIR)/synth/$(TOP).v SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt \
    RTL_LIST=$(ECO_SRC)/files.f SRC_DIR=$(ECO_SRC) CHECK_PREFIX=$(TOP)_eco_ CHECKS_CPUS=$(ECO_CHECKS_CPUS) \
    GATE_SIM_TESTS="$(GATE_SIM_TESTS) fault" \
    SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) VIEW_CHECK=$(ECO_CHECKS)/views CHIP_CHECK=$(ECO_CHECKS)/chip

.PHONY: eco-views eco-check-results eco-checks eco-views-check eco-chip-check eco-qr-parity
eco-views: eco-gds $(VIEW_LIBERTY)/unpacked
	$(MAKE) --no-print-directory views $(ECO_VARS)

eco-check-results: eco-gds $(ECO_SRC)/files.f
	$(MAKE) --no-print-directory check-results $(ECO_VARS)

eco-checks: eco-gds $(ECO_SRC)/files.f
	$(MAKE) --no-print-directory checks $(ECO_VARS)

eco-views-check: $(VIEW_LIBERTY)/unpacked
	$(MAKE) --no-print-directory views-check $(ECO_VARS)

eco-chip-check: $(VIEW_LIBERTY)/unpacked
	$(MAKE) --no-print-directory chip-check $(ECO_VARS)

eco-qr-parity: $(ECO_SRC)/files.f
	$(MAKE) --no-print-directory qr-parity $(ECO_VARS) DESIGN_JSON=design_eco.json
