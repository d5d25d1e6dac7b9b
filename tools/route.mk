ROUTE_THREADS ?= 8
PYTHON_EXE ?= python3
KIT_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
GDS_TECH = $(PLATFORM_DIR)/sky130hd.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
ROUTE_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre /opt/signoff/sdc.tcl

# Each stage hashes the content of its inputs, the database of the stage before included, and runs
# again only when that hash changes. The stage's run time goes to runtime.txt beside its results, and
# a stage that fails removes its database, so that the next call runs it again.
CTS_INPUTS = $(ROUTE_VIEWS) $(LAYOUT_DIR)/place/ror_top.def $(FLOW_SDC_FILES) $(SRAM_VIEWS) $(KIT_VIEWS) flow/settings.tcl flow/cts.tcl
REPAIR_INPUTS = $(ROUTE_VIEWS) $(LAYOUT_DIR)/cts/ror_top.odb $(FLOW_SDC_FILES) $(SRAM_VIEWS) $(KIT_VIEWS) flow/settings.tcl flow/read_design.tcl flow/repair.tcl
ROUTE_INPUTS = $(ROUTE_VIEWS) $(LAYOUT_DIR)/repair/ror_top.odb $(FLOW_SDC_FILES) $(SRAM_VIEWS) $(KIT_VIEWS) flow/settings.tcl flow/read_design.tcl flow/route.tcl
ECO_INPUTS = $(ROUTE_VIEWS) $(LAYOUT_DIR)/route/ror_top.odb $(FLOW_SDC_FILES) $(SRAM_VIEWS) $(KIT_VIEWS) flow/settings.tcl flow/read_design.tcl \
  flow/eco.tcl tools/eco_repair.tcl
FINISH_INPUTS = $(ROUTE_VIEWS) $(LAYOUT_DIR)/eco/ror_top.odb $(FLOW_SDC_FILES) $(SRAM_VIEWS) $(KIT_VIEWS) flow/settings.tcl flow/read_design.tcl flow/finish.tcl
GDS_INPUTS = $(LAYOUT_DIR)/finish/ror_top.def $(GDS_TECH) $(GDS_LEFS) $(KIT_GDS) scripts/gds_merge.py
CLOCK_REPORT_INPUTS = $(ROUTE_VIEWS) $(LAYOUT_DIR)/finish/ror_top.odb $(FLOW_SDC_FILES) $(SRAM_VIEWS) $(KIT_VIEWS) flow/settings.tcl \
  scripts/clock_report.tcl

define stage_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@start=$$(date +%s); $(1) || { rm -f $@; exit 1; }; echo "$$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
endef

$(LAYOUT_DIR)/cts/inputs.sha256: FORCE | $(LAYOUT_DIR)/place/ror_top.odb
	$(call stage_hash,$(CTS_INPUTS))

$(LAYOUT_DIR)/repair/inputs.sha256: FORCE | $(LAYOUT_DIR)/cts/ror_top.odb
	$(call stage_hash,$(REPAIR_INPUTS))

$(LAYOUT_DIR)/route/inputs.sha256: FORCE | $(LAYOUT_DIR)/repair/ror_top.odb
	$(call stage_hash,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/eco/inputs.sha256: FORCE | $(LAYOUT_DIR)/route/ror_top.odb
	$(call stage_hash,$(ECO_INPUTS))

$(LAYOUT_DIR)/finish/inputs.sha256: FORCE | $(LAYOUT_DIR)/eco/ror_top.odb
	$(call stage_hash,$(FINISH_INPUTS))

$(LAYOUT_DIR)/finish/gds_inputs.sha256: FORCE | $(LAYOUT_DIR)/finish/ror_top.odb
	$(call stage_hash,$(GDS_INPUTS))

$(LAYOUT_DIR)/finish/clock_inputs.sha256: FORCE | $(LAYOUT_DIR)/finish/ror_top.odb
	$(call stage_hash,$(CLOCK_REPORT_INPUTS))

$(LAYOUT_DIR)/cts/ror_top.odb: $(LAYOUT_DIR)/cts/inputs.sha256
	$(call timed,FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_PLACED=$(abspath $(LAYOUT_DIR)/place/ror_top.odb) \
	  $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/cts.log flow/cts.tcl)

$(LAYOUT_DIR)/repair/ror_top.odb: $(LAYOUT_DIR)/repair/inputs.sha256
	$(call timed,FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_CTS=$(abspath $(LAYOUT_DIR)/cts/ror_top.odb) \
	  $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/repair.log flow/repair.tcl)

$(LAYOUT_DIR)/route/ror_top.odb: $(LAYOUT_DIR)/route/inputs.sha256
	$(call timed,FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_REPAIRED=$(abspath $(LAYOUT_DIR)/repair/ror_top.odb) \
	  $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/route.log flow/route.tcl)

# Repair on the extracted routes, one mode after the other, each on the database of the one before.
# Hold is repaired in every mode, slew and load in func; then hold in shift again at the fast corner
# alone, as sign-off times it.
ECO_MODES = shift capture func
FAST_HOLD_MODES = shift
export FLOW_REPAIR_HOOK = $(abspath tools/eco_repair.tcl)
$(LAYOUT_DIR)/eco/ror_top.odb: $(LAYOUT_DIR)/eco/inputs.sha256
	$(call timed,(input=$(abspath $(LAYOUT_DIR)/route/ror_top.odb); for mode in $(ECO_MODES); do \
	  FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_ECO_INPUT=$$input FLOW_ECO_MODE=$$mode FLOW_SDC=$(dir $(FLOW_SDC))clocks_$$mode.sdc \
	  $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/eco_$$mode.log flow/eco.tcl || exit 1; \
	  input=$(abspath $(@D))/ror_top_$$mode.odb; done; \
	  for mode in $(FAST_HOLD_MODES); do \
	  FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_ECO_INPUT=$$input FLOW_ECO_MODE=$$mode FLOW_ECO_FAST=1 FLOW_SDC=$(dir $(FLOW_SDC))clocks_$$mode.sdc \
	  $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/eco_fast_$$mode.log flow/eco.tcl || exit 1; \
	  input=$(abspath $(@D))/ror_top_fast_$$mode.odb; done; cp $$input $@))

$(LAYOUT_DIR)/finish/ror_top.odb: $(LAYOUT_DIR)/finish/inputs.sha256
	$(call timed,FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_ROUTED=$(abspath $(LAYOUT_DIR)/eco/ror_top.odb) \
	  $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/finish.log flow/finish.tcl)

$(LAYOUT_DIR)/finish/ror_top.gds: $(LAYOUT_DIR)/finish/gds_inputs.sha256
	$(PYTHON_EXE) scripts/gds_merge.py --def $(LAYOUT_DIR)/finish/ror_top.def --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --out $@

# insertion delay and skew of each domain at the slow corner, against the specification's limits
$(LAYOUT_DIR)/finish/clock_report.txt: $(LAYOUT_DIR)/finish/clock_inputs.sha256
	CLOCK_REPORT=$(abspath $@).new CLOCK_REPORT_DB=$(abspath $(LAYOUT_DIR)/finish/ror_top.odb) FLOW_RESULT_DIR=$(abspath $(@D)) \
	  $(PNR) -exit -threads $(PNR_THREADS) -log $(@D)/clock_report.log scripts/clock_report.tcl
	mv $@.new $@

.PHONY: cts repair route eco finish gds clock_report routed_picture handoff
cts: $(LAYOUT_DIR)/cts/ror_top.odb
repair: $(LAYOUT_DIR)/repair/ror_top.odb
route: $(LAYOUT_DIR)/route/ror_top.odb
eco: $(LAYOUT_DIR)/eco/ror_top.odb
finish: $(LAYOUT_DIR)/finish/ror_top.odb
gds: $(LAYOUT_DIR)/finish/ror_top.gds
clock_report: $(LAYOUT_DIR)/finish/clock_report.txt

routed_picture: $(LAYOUT_DIR)/finish/ror_top.odb
	python3 scripts/layout_picture.py --def $(LAYOUT_DIR)/finish/ror_top.def --out $(LAYOUT_DIR)/finish/ror_top.png

# Hand-off views: GDS, abstract, a Liberty view and parasitics for each corner (one session each),
# the final netlist, the constraints of the three modes and the pin order.
HANDOFF_DIR = $(LAYOUT_DIR)/handoff
handoff: $(LAYOUT_DIR)/finish/ror_top.gds
	mkdir -p $(HANDOFF_DIR)/sdc
	for corner in ss tt ff; do \
	  FLOW_RESULT_DIR=$(abspath $(HANDOFF_DIR)) FLOW_FINISHED=$(abspath $(LAYOUT_DIR)/finish/ror_top.odb) FLOW_HANDOFF_CORNER=$$corner \
	  $(PNR) -exit -threads $(PNR_THREADS) -log $(HANDOFF_DIR)/handoff_$$corner.log flow/handoff.tcl || exit 1; done
	cp $(LAYOUT_DIR)/finish/ror_top.gds $(LAYOUT_DIR)/finish/ror_top.v $(LAYOUT_DIR)/floorplan/pin_order.txt $(HANDOFF_DIR)/
	cp constraints/*.sdc $(HANDOFF_DIR)/sdc/

