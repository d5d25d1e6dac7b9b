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

.PHONY: all ci check function-signoff early early-placed outline signoff release-1.1-synth equivalence-1.1

all: synth

# synthesis, layout and the project's own checks
include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/checks.mk
include tools/equiv.mk

ci:
	scripts/ci.sh

check:
	signoff validate signoff/$(TOP).toml
	signoff lock

function-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# Release 1.1's function, synthesized by the same script from the RTL of the commit that folded it
# into rtl/, and the sign-off's equivalence check of the last netlist against it, which takes the
# clock gates of a later release as enables. The clone must hold that commit. It proves release 1.2
# (run it at 027748d); the restart mends of release 1.3 change the function at the ports, so it is
# part of neither the sign-off target nor CI.
RELEASE_1_1_COMMIT := 9874003
RELEASE_1_1_DIR := build/release_1_1
RELEASE_1_1_RTL = $(addprefix $(RELEASE_1_1_DIR)/src/,$(filter %/ror_pkg.sv,$(RELEASE_1_1_FILES)) \
  $(filter-out %/ror_pkg.sv,$(RELEASE_1_1_FILES)))
RELEASE_1_1_FILES = $(shell git ls-tree --name-only $(RELEASE_1_1_COMMIT) rtl/)

$(RELEASE_1_1_DIR)/src/rtl.sha256:
	rm -rf $(RELEASE_1_1_DIR)/src && mkdir -p $(RELEASE_1_1_DIR)/src
	git archive $(RELEASE_1_1_COMMIT) rtl | tar -x -C $(RELEASE_1_1_DIR)/src
	cd $(RELEASE_1_1_DIR)/src && sha256sum rtl/*.sv > rtl.sha256

release-1.1-synth: $(RELEASE_1_1_DIR)/src/rtl.sha256
	test -n "$(RELEASE_1_1_FILES)"
	$(MAKE) --no-print-directory BUILD_DIR=$(RELEASE_1_1_DIR) RTL_FILES="$(RELEASE_1_1_RTL)" $(RELEASE_1_1_DIR)/synth/$(TOP).v

equivalence-1.1: release-1.1-synth
	signoff run signoff/$(TOP).toml --only equiv -D synthesis=release_1_1 -j $(THREADS) --out build/signoff/ror_top_release_1_1

# constraints on the synthesized netlist, and on the placed layout
early: $(SYNTH_DIR)/$(TOP).v
	signoff run signoff/$(TOP).toml --early $< -j $(THREADS)

early-placed: place
	signoff run signoff/$(TOP).toml --early $(LAYOUT_DIR)/place/$(TOP).def -j $(THREADS)

# the die outline that the routed standard-cell area gives at the target utilization and aspect ratio
outline: $(LAYOUT_DIR)/finish/ror_top.odb
	python3 scripts/derive_outline.py --def $(LAYOUT_DIR)/finish/ror_top.def --settings flow/settings.tcl \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(SRAM_LEFS))

# Every stage of the flow to the GDS, the whole sign-off, recorded in runs/signoff.csv, and the
# project's own checks of what the sign-off does not judge: scan shift through the last netlist, the
# four-state reset and reset-phase checks, the model evaluator alone, the clock controller, the
# floorplan and scan targets, the clock report on the flow's extraction and on the sign-off's own,
# and the routed slack. The own checks all run, and the target fails if any of them does.
signoff: gds
	status=0; \
	signoff run signoff/$(TOP).toml --record -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory -k scan-shift xprop reset-phase model-eval clock-sim check_floorplan || status=1; \
	scripts/listed.sh clock_tree $(MAKE) --no-print-directory clock_report || status=1; \
	$(MAKE) --no-print-directory clock_report_signoff || status=1; \
	python3 scripts/check_routed_slack.py $(LAYOUT_DIR)/finish/timing.txt --pending signoff/pending || status=1; \
	exit $$status
