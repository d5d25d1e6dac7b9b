PNR ?= laypnr
PNR_THREADS ?= 4
FLOW_TOOLS += $(PNR)
PLACE_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
LAYOUT_DIR ?= $(or $(BUILD_DIR),build/ror_top)
FLOW_NETLIST ?= $(LAYOUT_DIR)/synth/ror_top.v
FLOW_SDC ?= constraints/clocks_func.sdc
SRAM_LEF_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_LEFS = $(SRAM_LEF_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(SRAM_LEF_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# run-time copies of the SRAM views without their 0.04 ns pin transition limit, unless the
# including Makefile already makes them
ifndef SRAM_VIEWS
LIB_DIR = $(LAYOUT_DIR)/lib
SRAM_VIEWS = $(LIB_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $(LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
$(LIB_DIR)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
endif

# run-time copies of the SRAM abstracts with an antenna gate area on every input pin, so that the
# antenna check and repair see the nets into the SRAMs
SRAM_RUN_LEFS = $(LIB_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
$(LIB_DIR)/%.lef: $(SRAM_LEF_DIR)/%.lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

export PLATFORM_DIR FLOW_NETLIST FLOW_SDC
export FLOW_LIB_DIR = $(abspath $(LIB_DIR))

# Stages are redone when the content of their inputs changes, not their dates. Each stage keeps the
# hash of its inputs and rewrites it only when it differs; the placed stage hashes the floorplan's DEF.
FLOW_SDC_FILES ?= $(wildcard $(dir $(FLOW_SDC))*.sdc)
KIT_VIEWS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl $(SRAM_LEFS) $(SRAM_RUN_LEFS) \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC_FILES) $(SRAM_VIEWS) $(KIT_VIEWS) \
  $(addprefix flow/,settings.tcl regions.tcl floorplan.tcl scan_insert.tcl macros.tcl pdn.tcl pins.tcl pin_positions.txt)
PLACE_INPUTS = $(LAYOUT_DIR)/floorplan/ror_top.def $(FLOW_SDC_FILES) $(SRAM_VIEWS) $(KIT_VIEWS) \
  $(addprefix flow/,settings.tcl regions.tcl place.tcl scan_stitch.tcl scan_enable_tree.tcl)
ROUTE_ESTIMATE_INPUTS = $(LAYOUT_DIR)/place/ror_top.def $(FLOW_SDC_FILES) $(SRAM_VIEWS) $(KIT_VIEWS) \
  flow/settings.tcl flow/route_estimate.tcl

.PHONY: FORCE
FORCE:

$(LAYOUT_DIR)/floorplan/inputs.sha256: FORCE | $(FLOW_NETLIST) $(SRAM_VIEWS) $(SRAM_RUN_LEFS)
	@mkdir -p $(@D)
	@sha256sum $(FLOORPLAN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/place/inputs.sha256: FORCE | $(LAYOUT_DIR)/floorplan/ror_top.odb
	@mkdir -p $(@D)
	@sha256sum $(PLACE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/place/route_estimate.sha256: FORCE | $(LAYOUT_DIR)/place/ror_top.odb
	@sha256sum $(ROUTE_ESTIMATE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/floorplan/ror_top.odb: $(LAYOUT_DIR)/floorplan/inputs.sha256
	FLOW_RESULT_DIR=$(abspath $(@D)) $(PNR) -exit -threads $(PNR_THREADS) -log $(@D)/floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/place/ror_top.odb: $(LAYOUT_DIR)/place/inputs.sha256
	FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_FLOORPLAN=$(abspath $(LAYOUT_DIR)/floorplan/ror_top.odb) \
	  $(PNR) -exit -threads $(PLACE_THREADS) -log $(@D)/place.log flow/place.tcl

$(LAYOUT_DIR)/place/route_estimate.txt: $(LAYOUT_DIR)/place/route_estimate.sha256
	FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_PLACED=$(abspath $(LAYOUT_DIR)/place/ror_top.odb) \
	  $(PNR) -exit -threads $(PLACE_THREADS) -log $(@D)/route_estimate.log flow/route_estimate.tcl

.PHONY: floorplan place route_estimate check_floorplan layout_picture
floorplan: $(LAYOUT_DIR)/floorplan/ror_top.odb
place: $(LAYOUT_DIR)/place/ror_top.odb
route_estimate: $(LAYOUT_DIR)/place/route_estimate.txt

check_floorplan: $(LAYOUT_DIR)/place/ror_top.odb
	python3 scripts/check_floorplan.py --pending signoff/pending --def $(LAYOUT_DIR)/place/ror_top.def --settings flow/settings.tcl \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(SRAM_LEFS))

layout_picture: $(LAYOUT_DIR)/place/ror_top.odb
	python3 scripts/layout_picture.py --def $(LAYOUT_DIR)/place/ror_top.def --out $(LAYOUT_DIR)/place/ror_top.png
