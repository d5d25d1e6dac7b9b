PNR ?= laypnr
PNR_THREADS ?= 4
PLACE_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
LAYOUT_DIR ?= $(or $(BUILD_DIR),build/ror_top)
FLOW_NETLIST ?= $(LAYOUT_DIR)/synth/ror_top.v
FLOW_SDC ?= constraints/clocks_func.sdc
FLOW_SCRIPTS = $(wildcard flow/*.tcl)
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

export PLATFORM_DIR FLOW_NETLIST FLOW_SDC
export FLOW_LIB_DIR = $(abspath $(LIB_DIR))

$(LAYOUT_DIR)/floorplan/ror_top.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SCRIPTS) $(SRAM_VIEWS)
	mkdir -p $(@D)
	FLOW_RESULT_DIR=$(abspath $(@D)) $(PNR) -exit -threads $(PNR_THREADS) -log $(@D)/floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/place/ror_top.odb: $(LAYOUT_DIR)/floorplan/ror_top.odb $(FLOW_SCRIPTS)
	mkdir -p $(@D)
	FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_FLOORPLAN=$(abspath $<) \
	  $(PNR) -exit -threads $(PLACE_THREADS) -log $(@D)/place.log flow/place.tcl

$(LAYOUT_DIR)/place/route_estimate.txt: $(LAYOUT_DIR)/place/ror_top.odb
	FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_PLACED=$(abspath $<) \
	  $(PNR) -exit -threads $(PLACE_THREADS) -log $(@D)/route_estimate.log flow/route_estimate.tcl

.PHONY: floorplan place route_estimate check_floorplan layout_picture
floorplan: $(LAYOUT_DIR)/floorplan/ror_top.odb
place: $(LAYOUT_DIR)/place/ror_top.odb
route_estimate: $(LAYOUT_DIR)/place/route_estimate.txt

check_floorplan: $(LAYOUT_DIR)/place/ror_top.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/place/ror_top.def --settings flow/settings.tcl \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(SRAM_LEFS))

layout_picture: $(LAYOUT_DIR)/place/ror_top.odb
	python3 scripts/layout_picture.py --def $(LAYOUT_DIR)/place/ror_top.def --out $(LAYOUT_DIR)/place/ror_top.png
