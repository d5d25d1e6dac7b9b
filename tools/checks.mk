POPPY ?= poppy
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_SEED ?= 1

# kit cells and SRAMs as libraries, with the cells' functional models and no timing
CHECK_MODELS := -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -v ,$(CELL_MODELS) $(SRAM_MODELS))
CHECK_SIM := $(POPPY) sim --timescale 1ns/1ps --seed $(CHECK_SEED) --threads $(THREADS) $(CHECK_MODELS)

# four-state reset check, on the RTL unless XPROP_NETLIST names a netlist
XPROP_NETLIST ?=
XPROP_LOG := $(CHECKS_DIR)/xprop_$(if $(XPROP_NETLIST),gates,rtl).log

# shift through every chain of the stitched netlist
SCAN_NETLIST ?= $(BUILD_DIR)/place/$(TOP).v
SCAN_CHAIN_LIST ?= $(wildcard $(dir $(SCAN_NETLIST))scan_chains.txt)

# clock controller sweep, four-state, then two-state from a random start
CLOCK_SIM_FILES := rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_ctrl.sv tb/clock_ctrl_tb.sv
CLOCK_SIM_LOG := $(CHECKS_DIR)/clock_ctrl.log

.PHONY: xprop scan-shift clock-sim reset-phase model-eval

xprop:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_SIM) $(if $(XPROP_NETLIST),-nospecify $(XPROP_NETLIST),$(RTL_FILES)) tests/xprop_tb.sv \
	  --top xprop_tb > $(XPROP_LOG) 2>&1; status=$$?; \
	  grep -E '^(ERROR|xprop:|XPROP)' $(XPROP_LOG) | tail -25; \
	  test $$status -eq 0 && ! grep -q '^ERROR' $(XPROP_LOG) && grep -qx 'XPROP PASS' $(XPROP_LOG)

scan-shift:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)" >&2; exit 1; }
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(if $(SCAN_CHAIN_LIST),--chain-list $(SCAN_CHAIN_LIST)) \
	  --plusargs $(CHECKS_DIR)/scan_lengths.f --report $(CHECKS_DIR)/scan_order.txt
	$(CHECK_SIM) -nospecify $(SCAN_NETLIST) tests/scan_shift_tb.sv -f $(CHECKS_DIR)/scan_lengths.f \
	  --top scan_shift_tb > $(CHECKS_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|scan:|SCAN)' $(CHECKS_DIR)/scan_shift.log | tail -25; \
	  test $$status -eq 0 && ! grep -q '^ERROR' $(CHECKS_DIR)/scan_shift.log && grep -qx 'SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift.log

clock-sim:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_SIM) $(CLOCK_SIM_FILES) --top clock_ctrl_tb > $(CLOCK_SIM_LOG) 2>&1; status=$$?; \
	  grep -E '^(ERROR|FATAL|clock_ctrl)|ns, clk_' $(CLOCK_SIM_LOG) | tail -25; \
	  test $$status -eq 0 && ! grep -qE '^(ERROR|FATAL)' $(CLOCK_SIM_LOG) && grep -qx 'clock_ctrl sweep PASSED' $(CLOCK_SIM_LOG)
	BUILD_DIR=$(CHECKS_DIR)/clock_ctrl_verilator scripts/run_clock_ctrl_sim.sh

# reset of one domain at many phases of the other clock: no flop that the other domain samples may
# change off its own clock edge, and no such flop left unknown by the reset reaches the reading logic
reset-phase:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_SIM) $(RTL_FILES) tests/reset_phase_tb.sv --top reset_phase_tb > $(CHECKS_DIR)/reset_phase.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|phase:|PHASE)' $(CHECKS_DIR)/reset_phase.log | tail -25; \
	  test $$status -eq 0 && ! grep -q '^ERROR' $(CHECKS_DIR)/reset_phase.log && grep -qx 'PHASE PASS' $(CHECKS_DIR)/reset_phase.log

# model evaluator alone, every channel loaded, with its segment copies reused after activation
MODEL_EVAL_FILES = $(filter %/ror_pkg.sv %/clock_gate.sv %/model_eval.sv,$(RTL_FILES)) tests/model_eval_tb.sv

model-eval:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_SIM) $(MODEL_EVAL_FILES) --top model_eval_tb > $(CHECKS_DIR)/model_eval.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|round |MODEL)' $(CHECKS_DIR)/model_eval.log | tail -25; \
	  test $$status -eq 0 && ! grep -q '^ERROR' $(CHECKS_DIR)/model_eval.log && grep -qx 'MODEL EVAL PASS' $(CHECKS_DIR)/model_eval.log
