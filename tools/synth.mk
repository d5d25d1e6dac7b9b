GATESYN ?= gatesyn
EQCHECK ?= eqcheck
# the commands that CI checks for
FLOW_TOOLS += $(GATESYN) $(EQCHECK) $(POPPY)
POPPY ?= poppy

SYNTH_DIR := $(BUILD_DIR)/synth
SIM_DIR := $(BUILD_DIR)/sim
SYNTH_SDC := constraints/clocks_func.sdc
comma := ,
space := $(empty) $(empty)
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(CELL_LIB_SLOW) $(SRAM_VIEWS) $(TECH_LEF)

.PHONY: synth sim sim-gates
.PHONY: FORCE
FORCE:

# run-time SRAM views without the 0.04 ns pin slew limit, which no driver meets
$(LIB_DIR)/%_TT_1p8V_25C.lib: $(KIT_DIR)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# Stages are redone when the content of their inputs changes, not their dates. The new hash goes to a
# file of its own process, because steps that run side by side check the same stamp.
$(SYNTH_DIR)/inputs.sha256: FORCE | $(SRAM_VIEWS)
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# synthesis runs on a fixed thread count, whatever THREADS the checks take, so that every build maps alike
SYNTH_THREADS = 4
SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_CELL_LIB=$(CELL_LIB_SLOW) \
	SYNTH_SRAM_LIBS="$(SRAM_VIEWS)" SYNTH_TECH_LEF=$(TECH_LEF)

synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/units/unit_cells.txt

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256 $(SRAM_VIEWS)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-4]\]' $(SYNTH_DIR)/synth.log

# a second run with the units kept apart, for their cell counts
$(SYNTH_DIR)/units/unit_cells.txt: $(SYNTH_DIR)/inputs.sha256 $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_OUT=$(@D) SYNTH_BY_UNIT=1 $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	cat $@

# four-state simulation of the testbench on the RTL, and on the synthesized netlist
SIM_MODELS := -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -v ,$(CELL_MODELS) $(SRAM_MODELS))
SIM_TEST ?= workload

sim:
	@mkdir -p $(SIM_DIR)
	$(POPPY) sim --timescale 1ns/1ps --threads $(THREADS) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  --top $(BENCH_TOP) +test=$(SIM_TEST) > $(SIM_DIR)/rtl.log 2>&1; status=$$?; tail -5 $(SIM_DIR)/rtl.log; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(SIM_DIR)/rtl.log

sim-gates: $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(SIM_DIR)
	$(POPPY) sim --timescale 1ns/1ps --threads $(THREADS) -nospecify $(SIM_MODELS) $< $(BENCH_FILES) \
	  --top $(BENCH_TOP) +test=$(SIM_TEST) > $(SIM_DIR)/gates.log 2>&1; status=$$?; tail -5 $(SIM_DIR)/gates.log; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(SIM_DIR)/gates.log
