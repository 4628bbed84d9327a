# BACK END
# Clock tree, global route, detailed route and fill, each from the database of
# the stage before, with the same content stamps as the placement stages.
$(eval $(call stamp,cts,,$(BUILD)/repair/$(TOP).odb flow/cts.tcl $(FLOW_COMMON)))
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(PNR) flow/cts.tcl > $(LOGS)/cts.log 2>&1
cts: $(BUILD)/cts/$(TOP).odb

$(eval $(call stamp,groute,,$(BUILD)/cts/$(TOP).odb flow/groute.tcl $(FLOW_COMMON)))
$(BUILD)/groute/$(TOP).odb: $(BUILD)/groute/inputs.sha
	$(PNR) flow/groute.tcl > $(LOGS)/groute.log 2>&1
groute: $(BUILD)/groute/$(TOP).odb

$(eval $(call stamp,droute,,$(BUILD)/groute/$(TOP).odb flow/droute.tcl $(FLOW_COMMON)))
$(BUILD)/droute/$(TOP).odb: $(BUILD)/droute/inputs.sha
	$(PNR) flow/droute.tcl > $(LOGS)/droute.log 2>&1
droute: $(BUILD)/droute/$(TOP).odb

# The timing ECO stages fix what the routed database still misses, first in
# functional mode and then the hold of shift mode; each passes the database
# through when nothing is left. `make eco` is the release 1.1 ECO
# (mk/eco.mk); the first of these stages is `make repair-eco`.
$(eval $(call stamp,eco,,$(BUILD)/droute/$(TOP).odb flow/eco.tcl $(FLOW_COMMON)))
$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha
	$(PNR) flow/eco.tcl > $(LOGS)/eco.log 2>&1
repair-eco: $(BUILD)/eco/$(TOP).odb

$(eval $(call stamp,final,,$(BUILD)/eco/$(TOP).odb flow/eco_shift.tcl constraints/shift.sdc $(FLOW_COMMON)))
$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha
	$(PNR) flow/eco_shift.tcl > $(LOGS)/eco_shift.log 2>&1
final: $(BUILD)/final/$(TOP).odb

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb scripts/make_gds.py
	$(PYTHON) scripts/make_gds.py $(BUILD)/final/$(TOP).def $@ > $(LOGS)/gds.log 2>&1
gds: $(BUILD)/final/$(TOP).gds

.PHONY: cts groute droute repair-eco final gds
