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
  flow/clock_match.tcl flow/extract_spef.tcl flow/eco_scan_enable.tcl flow/eco.tcl tools/eco_repair.tcl tools/route.mk
FINISH_INPUTS = $(ROUTE_VIEWS) $(LAYOUT_DIR)/eco/ror_top.odb $(FLOW_SDC_FILES) $(SRAM_VIEWS) $(KIT_VIEWS) flow/settings.tcl flow/read_design.tcl flow/finish.tcl
GDS_INPUTS = $(LAYOUT_DIR)/finish/ror_top.def $(GDS_TECH) $(GDS_LEFS) $(KIT_GDS) scripts/gds_merge.py
CLOCK_REPORT_INPUTS = $(ROUTE_VIEWS) $(LAYOUT_DIR)/finish/ror_top.odb $(LAYOUT_DIR)/finish/ror_top.def $(FLOW_SDC_FILES) \
  $(SRAM_VIEWS) $(KIT_VIEWS) flow/settings.tcl flow/extract_spef.tcl scripts/clock_report.tcl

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

# The clock branches are matched again on the extracted routes first, then the scan enable tree's
# wide nets split, then repair on the extracted routes, one pass after
# the other, each on the database of the one before. Hold, slew and load are repaired in every mode
# at both corners, then hold in every mode at the fast corner alone, as sign-off times it, and last
# slew, load and setup in func at both corners.
ECO_MODES = shift capture func
FAST_HOLD_MODES = shift capture func
LAST_ECO_MODES = func
export FLOW_REPAIR_HOOK = $(abspath tools/eco_repair.tcl)
ECO_PASS = FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_ECO_INPUT=$$input FLOW_ECO_MODE=$$mode \
  FLOW_SDC=$(dir $(FLOW_SDC))clocks_$$mode.sdc
$(LAYOUT_DIR)/eco/ror_top.odb: $(LAYOUT_DIR)/eco/inputs.sha256
	$(call timed,(FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_ECO_INPUT=$(abspath $(LAYOUT_DIR)/route/ror_top.odb) \
	  $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/clock_match.log flow/clock_match.tcl || exit 1; \
	  FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_ECO_INPUT=$(abspath $(@D))/ror_top_clock.odb \
	  $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/eco_scan_en.log flow/eco_scan_enable.tcl || exit 1; \
	  input=$(abspath $(@D))/ror_top_scan_en.odb; for mode in $(ECO_MODES); do \
	  $(ECO_PASS) $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/eco_$$mode.log flow/eco.tcl || exit 1; \
	  input=$(abspath $(@D))/ror_top_$$mode.odb; done; \
	  for mode in $(FAST_HOLD_MODES); do \
	  $(ECO_PASS) FLOW_ECO_FAST=1 $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/eco_fast_$$mode.log flow/eco.tcl || exit 1; \
	  input=$(abspath $(@D))/ror_top_fast_$$mode.odb; done; \
	  for mode in $(LAST_ECO_MODES); do \
	  $(ECO_PASS) FLOW_ECO_LAST=1 $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/eco_last_$$mode.log flow/eco.tcl || exit 1; \
	  input=$(abspath $(@D))/ror_top_last_$$mode.odb; done; cp $$input $@))

$(LAYOUT_DIR)/finish/ror_top.odb: $(LAYOUT_DIR)/finish/inputs.sha256
	$(call timed,FLOW_RESULT_DIR=$(abspath $(@D)) FLOW_ROUTED=$(abspath $(LAYOUT_DIR)/eco/ror_top.odb) \
	  $(PNR) -exit -threads $(ROUTE_THREADS) -log $(@D)/finish.log flow/finish.tcl)

$(LAYOUT_DIR)/finish/ror_top.gds: $(LAYOUT_DIR)/finish/gds_inputs.sha256
	$(PYTHON_EXE) scripts/gds_merge.py --def $(LAYOUT_DIR)/finish/ror_top.def --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --out $@

# insertion delay and skew of each domain in func at ss, tt and ff and in shift at ss, against the
# specification's limits at ss, on OpenROAD's extraction of the finished DEF at each corner, as the
# sign-off extracts it; every session runs, and the target fails if any of them misses
CLOCK_RUNS = func:ss shift:ss func:tt func:ff
CLOCK_RULES = ss:max tt:nom ff:min
$(LAYOUT_DIR)/finish/clock_report.txt: $(LAYOUT_DIR)/finish/clock_inputs.sha256
	@for pair in $(CLOCK_RULES); do corner=$${pair%:*}; \
	  EXTRACT_DEF=$(abspath $(LAYOUT_DIR)/finish/ror_top.def) EXTRACT_SPEF=$(abspath $(@D))/clock_$$corner.spef \
	  EXTRACT_RULES=$${pair#*:} FLOW_RESULT_DIR=$(abspath $(@D)) openroad -exit -no_splash -log $(@D)/clock_extract_$$corner.log \
	  flow/extract_spef.tcl > /dev/null & done; wait
	@status=0; for run in $(CLOCK_RUNS); do mode=$${run%:*}; corner=$${run#*:}; \
	  echo "clock report: $$mode at $$corner"; \
	  test -s $(@D)/clock_$$corner.spef || { echo "clock report: no extraction at $$corner"; status=1; continue; }; \
	  CLOCK_REPORT_SPEF=$(abspath $(@D))/clock_$$corner.spef \
	  CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT=$(abspath $(@D))/clock_$${mode}_$$corner.txt \
	  CLOCK_REPORT_DOMAINS=$(abspath $(@D))/clock_domains.txt CLOCK_REPORT_DB=$(abspath $(LAYOUT_DIR)/finish/ror_top.odb) \
	  FLOW_RESULT_DIR=$(abspath $(@D)) $(PNR) -exit -threads $(PNR_THREADS) -log $(@D)/clock_report_$${mode}_$$corner.log \
	  scripts/clock_report.tcl > /dev/null || { status=1; grep -h '^Error' $(@D)/clock_report_$${mode}_$$corner.log; }; done; \
	{ echo "# mode corner clock sinks earliest_ns mean_ns latest_ns insertion_limit skew_ns skew_limit earliest latest"; \
	  for run in $(CLOCK_RUNS); do cat $(@D)/clock_$${run%:*}_$${run#*:}.txt; done; } > $@.new; \
	cut -c1-90 $@.new; [ $$status -eq 0 ] && mv $@.new $@

# the same report at ss in func and shift on the sign-off's own extraction, read from the folder of
# its last whole run, since the flow's extraction reads the trunks a little faster
SIGNOFF_SPEF ?= build/signoff/$(TOP)/parasitics/ss_100C_1v60.spef
SIGNOFF_CLOCK_DIR = $(LAYOUT_DIR)/finish/signoff_clock
clock_report_signoff:
	@test -s $(SIGNOFF_SPEF) || { echo "clock report: no sign-off SPEF $(SIGNOFF_SPEF)"; exit 1; }
	@test -s $(LAYOUT_DIR)/finish/ror_top.odb || { echo "clock report: no finished layout"; exit 1; }
	@mkdir -p $(SIGNOFF_CLOCK_DIR); rm -f $(SIGNOFF_CLOCK_DIR)/*.txt; status=0; for mode in func shift; do \
	  echo "clock report: $$mode at ss on $(SIGNOFF_SPEF)"; \
	  CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_CORNER=ss CLOCK_REPORT=$(abspath $(SIGNOFF_CLOCK_DIR))/clock_$${mode}_ss.txt \
	  CLOCK_REPORT_DOMAINS=$(abspath $(SIGNOFF_CLOCK_DIR))/clock_domains.txt CLOCK_REPORT_DB=$(abspath $(LAYOUT_DIR)/finish/ror_top.odb) \
	  CLOCK_REPORT_SPEF=$(abspath $(SIGNOFF_SPEF)) FLOW_RESULT_DIR=$(abspath $(SIGNOFF_CLOCK_DIR)) \
	  $(PNR) -exit -threads $(PNR_THREADS) -log $(SIGNOFF_CLOCK_DIR)/clock_report_$${mode}_ss.log \
	  scripts/clock_report.tcl > /dev/null || { status=1; grep -h '^Error' $(SIGNOFF_CLOCK_DIR)/clock_report_$${mode}_ss.log; }; done; \
	{ echo "# mode corner clock sinks earliest_ns mean_ns latest_ns insertion_limit skew_ns skew_limit earliest latest"; \
	  cat $(SIGNOFF_CLOCK_DIR)/clock_func_ss.txt $(SIGNOFF_CLOCK_DIR)/clock_shift_ss.txt; } > $(SIGNOFF_CLOCK_DIR)/clock_report.txt || status=1; \
	cut -c1-90 $(SIGNOFF_CLOCK_DIR)/clock_report.txt; exit $$status

.PHONY: cts repair route eco finish gds clock_report clock_report_signoff routed_picture handoff handoff-readback handoff-ports
cts: $(LAYOUT_DIR)/cts/ror_top.odb
repair: $(LAYOUT_DIR)/repair/ror_top.odb
route: $(LAYOUT_DIR)/route/ror_top.odb
eco: $(LAYOUT_DIR)/eco/ror_top.odb
finish: $(LAYOUT_DIR)/finish/ror_top.odb
gds: $(LAYOUT_DIR)/finish/ror_top.gds
clock_report: $(LAYOUT_DIR)/finish/clock_report.txt

routed_picture: $(LAYOUT_DIR)/finish/ror_top.odb
	python3 scripts/layout_picture.py --def $(LAYOUT_DIR)/finish/ror_top.def --out $(LAYOUT_DIR)/finish/ror_top.png

# Hand-off views: GDS, abstract, parasitics and a Liberty view for each corner, the constraints of
# each mode at each corner with the port delays resolved on the routed layout, the final netlist and
# the pin order.
# Every corner and every mode is a session of its own. The parasitics come first, because the
# constraints are written on them, and the Liberty views from the written functional constraints.
HANDOFF_DIR = $(LAYOUT_DIR)/handoff
HANDOFF_WORK_DIR = $(LAYOUT_DIR)/handoff_work
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift capture
READBACK_CORNERS = ss ff
HANDOFF_ENV = FLOW_FINISHED=$(abspath $(LAYOUT_DIR)/finish/ror_top.odb) FLOW_HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  FLOW_HANDOFF_WORK=$(abspath $(HANDOFF_WORK_DIR))

handoff: $(LAYOUT_DIR)/finish/ror_top.gds
	mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_WORK_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) FLOW_RESULT_DIR=$(abspath $(HANDOFF_DIR)) FLOW_HANDOFF_CORNER=$$corner \
	  $(PNR) -exit -threads $(PNR_THREADS) -log $(HANDOFF_WORK_DIR)/handoff_$$corner.log flow/handoff.tcl || exit 1; done
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) FLOW_RESULT_DIR=$(abspath $(HANDOFF_DIR)) FLOW_HANDOFF_MODE=$$mode FLOW_HANDOFF_CORNER=$$corner \
	  $(PNR) -exit -threads $(PNR_THREADS) -log $(HANDOFF_WORK_DIR)/sdc_$${mode}_$$corner.log flow/handoff_sdc.tcl || exit 1; done; done
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) FLOW_RESULT_DIR=$(abspath $(HANDOFF_DIR)) FLOW_HANDOFF_CORNER=$$corner \
	  $(PNR) -exit -threads $(PNR_THREADS) -log $(HANDOFF_WORK_DIR)/liberty_$$corner.log flow/handoff_liberty.tcl || exit 1; done
	cp $(LAYOUT_DIR)/finish/ror_top.gds $(LAYOUT_DIR)/finish/ror_top.v $(LAYOUT_DIR)/floorplan/pin_order.txt $(HANDOFF_DIR)/
	$(MAKE) handoff-readback handoff-ports

# Each delivered constraint file is read back with the delivered netlist, parasitics and the kit's
# Liberty alone, and its worst setup and hold slack must equal the block's own, which the session
# that wrote the file timed from the routed database and the mode's constraints on the same
# parasitics. Every mode and corner runs, then the target fails if any of them differed.
handoff-readback:
	mkdir -p $(HANDOFF_WORK_DIR)
	rm -f $(HANDOFF_WORK_DIR)/readback_*.txt
	status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(READBACK_CORNERS); do \
	  $(HANDOFF_ENV) FLOW_RESULT_DIR=$(abspath $(HANDOFF_WORK_DIR)) FLOW_HANDOFF_MODE=$$mode FLOW_HANDOFF_CORNER=$$corner \
	  $(PNR) -exit -threads $(PNR_THREADS) -log $(HANDOFF_WORK_DIR)/readback_$${mode}_$$corner.log flow/handoff_readback.tcl || status=1; \
	done; done; \
	cat $(HANDOFF_WORK_DIR)/readback_*.txt > $(HANDOFF_WORK_DIR)/readback.txt; \
	exit $$status

# port timing of the Liberty views against the flat design, for the record
handoff-ports:
	mkdir -p $(HANDOFF_WORK_DIR)
	for corner in $(HANDOFF_CORNERS); do for view in flat model; do \
	  $(HANDOFF_ENV) FLOW_RESULT_DIR=$(abspath $(HANDOFF_WORK_DIR)) FLOW_HANDOFF_CORNER=$$corner FLOW_PORTS_VIEW=$$view \
	  $(PNR) -exit -threads $(PNR_THREADS) -log $(HANDOFF_WORK_DIR)/ports_$${view}_$$corner.log flow/handoff_ports.tcl || exit 1; \
	done; done
