SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIV_TOOL := eqcheck

LAYOUT := $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS)
SIMULATE := $(SIMULATOR) sim

TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIMULATOR) --version; $(EQUIV_TOOL) --version)

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS = $(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_FILES) $(SLOW_LIBS) $(MACRO_LIBS) $(KIT_LEFS) $(PLATFORM_DIR)/setRC.tcl

$(SYNTH_DIR)/inputs.md5: FORCE | $(KIT_OUTPUTS)
	$(call content_stamp,$(SYNTH_INPUTS),$(shell $(SYNTH_TOOL) --version) threads $(THREADS) top $(TOP) sdc $(SDC_FUNC))

$(SYNTH_NETLIST) $(SYNTH_DIR)/counts.txt &: $(SYNTH_DIR)/inputs.md5
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	DESIGN_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_SDC=$(SDC_FUNC) \
	RTL_INCLUDE=$(RTL_INCLUDE) RTL_FILES="$(RTL_FILES)" \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.txt

# cells by unit, from a second run that keeps every module but optimizes across
# them, which gives the flat run's cells with the path of their module
UNITS_DIR := $(LEVEL_DIR)/units

.PHONY: unit-counts
unit-counts: $(UNITS_DIR)/unit_counts.txt

$(UNITS_DIR)/unit_counts.txt: tools/unit_counts.tcl $(SYNTH_DIR)/inputs.md5
	mkdir -p $(UNITS_DIR)
	DESIGN_TOP=$(TOP) UNITS_DIR=$(UNITS_DIR) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_SDC=$(SDC_FUNC) \
	RTL_INCLUDE=$(RTL_INCLUDE) RTL_FILES="$(RTL_FILES)" \
	$(SYNTH_TOOL) tools/unit_counts.tcl > $(UNITS_DIR)/units.log 2>&1 || { tail -n 30 $(UNITS_DIR)/units.log; exit 1; }
	cat $@

# equivalence of the flow's last netlist with the RTL, in functional mode
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(LEVEL_DIR)/eqcheck
EQUIV_CLOCKS := core_clk fabric_clk
EQUIV_SCAN_ENABLE := scan_en
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_SCAN_CELL := SDFH
EQUIV_BUDGET_S := 3600
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
empty :=
space := $(empty) $(empty)
comma := ,
quoted = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

$(LEVEL_DIR)/eqcheck.md5: FORCE | $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(call content_stamp,$(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_LIBS) $(SYNTH_DIR)/hints/hints.lec tools/tools.mk tools/strip_ports.py,$(shell $(SYNTH_TOOL) --version; $(EQUIV_TOOL) --version))

# true when the equivalence run of a level folder ended with a verdict of not
# equivalent, as its report's exit code gives it
EQUIV_REFUTED = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1])).get("exit_code") != 1)' $(1)/eqcheck/report.json

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved build folder with its inputs one folder below. A netlist with scan flops is compared
# with scan_en held low and without the scan outputs, which the RTL ties low.
$(EQUIV_DIR)/verdict.txt: $(LEVEL_DIR)/eqcheck.md5
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL"
	@set -e; \
	work=$$(realpath $(EQUIV_DIR)); \
	if grep -q '$(EQUIV_SCAN_CELL)' $(EQUIV_NETLIST); then scan=1; else scan=0; fi; \
	remove=""; \
	if [ $$scan = 1 ]; then remove="$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS))"; fi; \
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -I $(RTL_INCLUDE) $$remove \
	  -o $$work/in/ref.v --findings $$work/in/ref.findings $(RTL_FILES) > $$work/ref.log 2>&1 \
	  || { cat $$work/ref.log; exit 1; }; \
	if [ $$scan = 1 ]; then \
	  python3 tools/strip_ports.py $(EQUIV_NETLIST) $$work/in/netlist.v $(TOP) $(EQUIV_SCAN_OUTPUTS); \
	else \
	  cp $(EQUIV_NETLIST) $$work/in/netlist.v; \
	fi; \
	cp -r $(SYNTH_DIR)/hints $$work/in/hints; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(call quoted,$(abspath $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  if [ $$scan = 1 ]; then echo "constants: {$(EQUIV_SCAN_ENABLE): 0}"; fi; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$work/job.yaml; \
	cd $$work && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }; \
	grep 'Verdict' run.log | tee verdict.txt
