# EQUIVALENCE
# The stitched netlist of the placement flow against the RTL, with the scan
# enable held off and the chain outputs taken off both sides. The checker
# refuses links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down.
EQUIV_DIR = $(BUILD)/equivalence
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach kind,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)))
EQUIV_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,\
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

equivalence: stitch
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) $(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),--lib $(lib)) -o $(EQUIV_DIR)/in/ref.v -f rtl/files.f > $(LOGS)/reference.log 2>&1
	python3 tools/eqcheck/strip_port.py scan_out $(BUILD)/scan_stitch/$(TOP).v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
	    tools/eqcheck/job.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml > $(abspath $(LOGS))/equivalence.log 2>&1
