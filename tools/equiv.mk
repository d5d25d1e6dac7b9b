# equivalence proofs of the last netlist of each flow
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_FINAL_DIR := $(BUILD_DIR)/equiv_final
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
FINAL_NETLIST ?= $(BUILD_DIR)/finish/$(TOP).v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
SCAN_OUTPUTS := scan_out
EQUIV_WALL_S ?= 3600

.PHONY: equivalence equivalence-final

# references from the RTL, with every port for the synthesized netlist, and without the scan outputs
# for the stitched one
$(EQUIV_DIR)/ref.v: $(SYNTH_DIR)/inputs.sha256 $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(TOP) --lib $(CELL_LIB_SLOW) $(SRAM_VIEWS:%=--lib %) --threads $(THREADS) \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES)

$(EQUIV_FINAL_DIR)/ref.v: $(SYNTH_DIR)/inputs.sha256 $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(TOP) --lib $(CELL_LIB_SLOW) $(SRAM_VIEWS:%=--lib %) --threads $(THREADS) \
	  $(SCAN_OUTPUTS:%=--remove-port %) --findings $(@D)/findings.txt -o $@ $(RTL_FILES)

# a port left in the copy of the netlist, in its header or as an output
port_declaration = ^ *(output (\[[0-9]+:0\] )?)?($(subst $(space),|,$(1))) *[,;)]

# One proof: folder, reference, netlist, and the outputs that the copy of the netlist loses.
# The checker refuses linked paths and inputs in its own folder, so it runs in the real folder with
# copies one level below. Where the reference holds x (reads past the end of an array), the netlist
# may give any value there. scan_en and test_mode are held at 0 for the whole proof, because the
# scan flops and the gated scan outputs of a stitched netlist differ from the RTL once either rises.
define equiv_proof
rm -rf $(1)/job
mkdir -p $(1)/job/in
cp $(2) $(1)/job/in/ref.v
cp $(2).boxes $(1)/job/in/ref.v.boxes
cp $(CELL_LIB_SLOW) $(SRAM_VIEWS) $(1)/job/in/
$(if $(4),sed -E $(foreach port,$(4),-e 's/^( *)output (\[[0-9]+:0\] )?$(port);/\1wire \2$(port);/' -e '/^ *$(port),$$/d') $(3),cat $(3)) \
  > $(1)/job/in/$(TOP).v
$(if $(4),! grep -E '$(call port_declaration,$(4))' $(1)/job/in/$(TOP).v)
cp -r $(EQUIV_HINTS) $(1)/job/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/$(TOP).v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(addprefix in/,$(notdir $(CELL_LIB_SLOW) $(SRAM_VIEWS))))]" \
  "mode: replace" \
  "golden_x: $(if $(shell grep -s '^x ' $(dir $(2))findings.txt),dont_care,free)" \
  "coarse_cells: true" \
  "clock: [clk_smp, clk_core, clk_cfg, scan_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "reset: {rst_smp_n: 0, rst_core_n: 0, rst_cfg_n: 0}" \
  "reset_cycles: 4" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_WALL_S)" \
  "report_json: report.json" \
  "log_file: equiv.log" > $(1)/job/job.yaml
cd $$(realpath $(1)/job) && $(EQCHECK) --config job.yaml
endef

# synthesized netlist against the RTL
equivalence: $(SYNTH_NETLIST) $(EQUIV_DIR)/ref.v
	$(call equiv_proof,$(EQUIV_DIR),$(EQUIV_DIR)/ref.v,$(SYNTH_NETLIST))

# last netlist of the flow against the RTL, guided by the stages of synthesis
equivalence-final: $(SYNTH_DIR)/$(TOP).v $(EQUIV_FINAL_DIR)/ref.v
	@test -f $(FINAL_NETLIST) || { echo "equivalence-final: no netlist $(FINAL_NETLIST)" >&2; exit 1; }
	$(call equiv_proof,$(EQUIV_FINAL_DIR),$(EQUIV_FINAL_DIR)/ref.v,$(FINAL_NETLIST),$(SCAN_OUTPUTS))
