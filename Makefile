TOP := ror_top
BUILD_DIR := build/$(TOP)
THREADS ?= 4

# sources
RTL_FILES ?= rtl/ror_pkg.sv $(filter-out rtl/ror_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TOP := ror_tb
BENCH_SOURCES := $(filter-out tb/clock_ctrl_tb.sv,$(sort $(wildcard tb/*.sv)))
BENCH_FILES ?= $(filter %_pkg.sv,$(BENCH_SOURCES)) $(filter-out %_pkg.sv,$(BENCH_SOURCES))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# kit
KIT_DIR := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB_SLOW := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_MODELS := $(KIT_DIR)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_DIR)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
TECH_LEF := $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SRAM_NAMES := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_MODELS := $(SRAM_NAMES:%=$(KIT_DIR)/sky130_sram_macros/verilog/%.v)
LIB_DIR := $(BUILD_DIR)/lib
SRAM_VIEWS := $(SRAM_NAMES:%=$(LIB_DIR)/%_TT_1p8V_25C.lib)
SIGNOFF_DIR := /opt/signoff
FLOW_SDC := constraints/clocks_func.sdc

.PHONY: all ci check function-signoff early early-placed outline signoff frozen-signoff eco-src eco-function-signoff

# ECO 1, an AXI read of RING_POP removes nothing. The frozen design's RTL and bench stay as they are, and
# the patches in eco/ are applied to a copy in the ECO's build folder.
ECO := ror_top_eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
all: synth

# synthesis, layout and the project's own checks
include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/checks.mk
include tools/equiv.mk
include tools/eco.mk

ci:
	scripts/ci.sh

check:
	signoff validate signoff/$(TOP).toml
	signoff lock

function-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS)

eco-src:
	@mkdir -p $(ECO_DIR)
	copy=$$(mktemp -d $(ECO_DIR)/src.XXXXXX) && cp -r rtl tb $$copy/ && \
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $$copy < $$patch || exit 1; done && \
	if diff -r -q $$copy $(ECO_SRC) > /dev/null 2>&1; then rm -rf $$copy; \
	else rm -rf $(ECO_SRC) && mv $$copy $(ECO_SRC) && echo "eco-src: $(ECO_SRC) written"; fi

eco-function-signoff: eco-src
	signoff run signoff/$(ECO).toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# constraints on the synthesized netlist, and on the placed layout
early: $(SYNTH_DIR)/$(TOP).v
	signoff run signoff/$(TOP).toml --early $< -j $(THREADS)

early-placed: place
	signoff run signoff/$(TOP).toml --early $(LAYOUT_DIR)/place/$(TOP).def -j $(THREADS)

# the die outline that the routed standard-cell area gives at the target utilization and aspect ratio
outline: $(LAYOUT_DIR)/finish/ror_top.odb
	python3 scripts/derive_outline.py --def $(LAYOUT_DIR)/finish/ror_top.def --settings flow/settings.tcl \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(SRAM_LEFS))

# The released design is ECO 1 on the signed-off layout. Every stage of the frozen flow and the ECO
# to the ECO's GDS, its whole sign-off, recorded in runs/signoff.csv, and the project's own checks of
# what the sign-off does not judge: scan shift through the ECO netlist, the four-state reset and
# reset-phase checks on the patched RTL, the clock controller, the floorplan and scan targets on the
# placed database that the ECO keeps, the ECO's clock report and its routed slack. The own checks all
# run, and the target fails if any of them does.
ECO_CHECKS = $(MAKE) --no-print-directory CHECKS_DIR=$(ECO_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)" \
  SCAN_NETLIST=$(ECO_DIR)/finish/$(TOP).v SCAN_CHAIN_LIST=$(BUILD_DIR)/place/scan_chains.txt
.PHONY: eco-scan-shift eco-xprop eco-reset-phase
eco-scan-shift eco-xprop eco-reset-phase: eco-src
	$(ECO_CHECKS) $(@:eco-%=%)

signoff: eco-gds eco-synth
	status=0; \
	signoff run signoff/$(ECO).toml --record -j $(THREADS) || status=1; \
	$(ECO_CHECKS) -k scan-shift xprop reset-phase clock-sim || status=1; \
	$(MAKE) --no-print-directory -k check_floorplan eco-clock-report || status=1; \
	python3 scripts/check_routed_slack.py $(ECO_DIR)/finish/timing.txt --pending signoff/pending || status=1; \
	exit $$status

# the frozen design's sign-off and own checks, as the e0ee5ec layout was signed off
frozen-signoff: gds
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) || status=1; \
	$(MAKE) -k scan-shift xprop reset-phase clock-sim check_floorplan clock_report || status=1; \
	python3 scripts/check_routed_slack.py $(LAYOUT_DIR)/finish/timing.txt --pending signoff/pending || status=1; \
	exit $$status
