# ECO 1 on the signed-off layout. The edit is placed and routed on the finished database of the frozen
# flow, and the flow's own stages take it on in the ECO's build folder: the repair passes after
# routing, fill and checks, GDS, the clock report and the hand-off views.
ECO_EDIT_INPUTS = $(ROUTE_VIEWS) $(BUILD_DIR)/finish/ror_top.odb $(BUILD_DIR)/finish/ror_top.def $(FLOW_SDC_FILES) \
  $(SRAM_VIEWS) $(KIT_VIEWS) flow/settings.tcl flow/read_design.tcl flow/ring_pop_eco.tcl scripts/def_changes.py
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR) ECO_ROUTED=$(ECO_DIR)/edit/ror_top.odb

.PHONY: eco-route eco-finish eco-gds eco-clock-report eco-picture handoff frozen-handoff

$(ECO_DIR)/edit/inputs.sha256: FORCE | $(BUILD_DIR)/finish/ror_top.odb
	$(call stage_hash,$(ECO_EDIT_INPUTS))

$(ECO_DIR)/edit/ror_top.odb: $(ECO_DIR)/edit/inputs.sha256
	$(call timed,FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_ECO_START=$(abspath $(BUILD_DIR)/finish/ror_top.odb) \
	  $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/ring_pop_eco.log flow/ring_pop_eco.tcl > /dev/null \
	  && python3 scripts/def_changes.py $(BUILD_DIR)/finish/ror_top.def $(@D)/ror_top.def > $(@D)/changes.txt)
	head -12 $(@D)/changes.txt

# the edit, then the repair passes after routing on the whole design in every mode
eco-route: $(ECO_DIR)/edit/ror_top.odb
	$(ECO_MAKE) eco

eco-finish: eco-route
	$(ECO_MAKE) finish

eco-gds: eco-route
	$(ECO_MAKE) gds
	python3 scripts/def_changes.py $(BUILD_DIR)/finish/ror_top.def $(ECO_DIR)/finish/ror_top.def > $(ECO_DIR)/finish/changes.txt
	head -12 $(ECO_DIR)/finish/changes.txt

eco-clock-report: eco-gds
	$(ECO_MAKE) clock_report

eco-picture: eco-gds
	$(ECO_MAKE) routed_picture

# the hand-off views of the released layout, ECO 1, whose pin order is the frozen one, and those of
# the frozen layout
handoff: eco-gds
	mkdir -p $(ECO_DIR)/floorplan
	cp $(BUILD_DIR)/floorplan/pin_order.txt $(ECO_DIR)/floorplan/
	$(ECO_MAKE) views

frozen-handoff: gds
	$(MAKE) views
