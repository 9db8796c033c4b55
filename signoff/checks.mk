# the scan shift runs through the routed netlist, hold buffers and all
SCAN_NETLIST ?= $(LEVEL_DIR)/6_final.v

include tools/scan.mk tools/xcheck.mk

OWN_CHECKS_DIR := $(LEVEL_DIR)/own_checks
OWN_CHECKS_SUMMARY := $(LEVEL_DIR)/own_checks.txt
# the project's own checks, per level
OWN_CHECKS_vsu := clock-report sram-input-lead vt-share utilization rule-report scan-shift reset-xcheck placement-check spare-check
OWN_CHECKS_vsu_x4 := clock-report sram-input-lead vt-share utilization rule-report scan-shift reset-xcheck placement-check
OWN_CHECKS ?= $(OWN_CHECKS_$(LEVEL))

# layouts judged; the starting utilization is that of the floorplan
FINAL_DEF ?= $(LEVEL_DIR)/6_final.def
STARTING_DEF ?= $(LEVEL_DIR)/2_floorplan.def
CLOCK_DEF ?= $(FINAL_DEF)
VT_DEF ?= $(FINAL_DEF)
RULES_DEF ?= $(FINAL_DEF)
RULE_REPORT ?= $(LEVEL_DIR)/rule_report.txt

CLOCK_ENV = FLOW_DIR=$(CURDIR)/flow KIT_DIR=$(abspath $(KIT_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) \
  FUNC_SDC=$(abspath $(SDC_FUNC)) THREADS=$(THREADS) CLOCK_DEF=$(abspath $(CLOCK_DEF))

define require
	@test -s $(1) || { echo "FAIL $(2): $(1) is missing, so the $(3) stage has not been built"; exit 1; }
endef

.PHONY: own-checks clock-report vt-share utilization rule-report placement-check placement-check-placed

clock-report: | $(KIT_OUTPUTS)
	$(call require,$(CLOCK_DEF),clock_tree,routed layout)
	@mkdir -p $(OWN_CHECKS_DIR)
	@$(CLOCK_ENV) $(LAYOUT) -exit scripts/clock_report.tcl > $(OWN_CHECKS_DIR)/clock_tree.log 2>&1; \
	status=$$?; \
	grep -E '^(core_clk:|latency|without the OCV|(PASS|FAIL) clock_)' $(OWN_CHECKS_DIR)/clock_tree.log \
	  || { echo "FAIL clock_tree: no verdict, $$(grep -m 1 -E '^(\[ERROR|Error)' $(OWN_CHECKS_DIR)/clock_tree.log)"; status=1; }; \
	exit $$status

# a measurement, not an own check: the latency at SS of the registers behind
# the lanes' clock gates against that of the ungated registers beside them
.PHONY: gated-latency

gated-latency: | $(KIT_OUTPUTS)
	$(call require,$(CLOCK_DEF),gated_latency,routed layout)
	@mkdir -p $(OWN_CHECKS_DIR)
	@$(CLOCK_ENV) $(LAYOUT) -exit scripts/gated_latency.tcl > $(OWN_CHECKS_DIR)/gated_latency.log 2>&1; \
	status=$$?; \
	grep -E '^(core_clk:|latency|difference|without the OCV|FAIL gated_latency)' $(OWN_CHECKS_DIR)/gated_latency.log \
	  || { echo "FAIL gated_latency: no figures, $$(grep -m 1 -E '^(\[ERROR|Error)' $(OWN_CHECKS_DIR)/gated_latency.log)"; status=1; }; \
	exit $$status

# Every register that launches into an SRAM input pin, against the window
# that the clock report holds the register mean to. A tolerance in ps given as
# SRAM_LEAD_TOLERANCE_PS narrows the window, to see the check fail.
.PHONY: sram-input-lead

sram-input-lead: | $(KIT_OUTPUTS)
	$(call require,$(CLOCK_DEF),sram_input_lead,routed layout)
	@mkdir -p $(OWN_CHECKS_DIR)
	@$(CLOCK_ENV) $(if $(SRAM_LEAD_TOLERANCE_PS),SRAM_LEAD_TOLERANCE_PS=$(SRAM_LEAD_TOLERANCE_PS)) \
	  $(LAYOUT) -exit scripts/sram_input_lead.tcl > $(OWN_CHECKS_DIR)/sram_input_lead.log 2>&1; \
	status=$$?; \
	grep -E '^(core_clk:|SRAM clock|lead|  lead|  and)' $(OWN_CHECKS_DIR)/sram_input_lead.log; \
	grep -E '^(PASS|FAIL) sram_input_lead:' $(OWN_CHECKS_DIR)/sram_input_lead.log \
	  || { echo "FAIL sram_input_lead: no verdict, $$(grep -m 1 -E '^(\[ERROR|Error)' $(OWN_CHECKS_DIR)/sram_input_lead.log)"; status=1; }; \
	exit $$status

vt-share:
	$(call require,$(VT_DEF),slvt_share,routed layout)
	python3 scripts/vt_share.py --def $(VT_DEF)

utilization: | $(KIT_OUTPUTS)
	$(call require,$(STARTING_DEF),utilization,floorplan)
	python3 scripts/utilization.py --def $(STARTING_DEF) --lef $(KIT_LEFS) --padded $(KIT_DIR)/padded_masters.txt

rule-report: | $(KIT_OUTPUTS)
	$(call require,$(RULES_DEF),rule_report,routed layout)
	python3 scripts/rule_report.py --def $(RULES_DEF) --lef $(KIT_LEFS) --padded $(KIT_DIR)/padded_masters.txt --report $(RULE_REPORT)

# a metal-only ECO takes spares on purpose, so its run sets SPARE_FLAGS=--allow-used
SPARE_DEF ?= $(FINAL_DEF)
SPARE_FLAGS ?=

.PHONY: spare-check

spare-check: | $(KIT_OUTPUTS)
	$(call require,$(SPARE_DEF),spare_cells,routed layout)
	python3 scripts/spare_check.py --def $(SPARE_DEF) --lef $(KIT_LEFS) --mix flow/vsu/spare_mix.txt $(SPARE_FLAGS)

# Copies of either level go into a chip in N only, with the origin on the grid
# below. It puts every signal pin and reserved track on the platform's tracks
# (0.576 by 0.192 um) and the block on the chip's sites and rows (0.054 by 0.270 um).
PLACEMENT_GRID_NM ?= 1728 8640
PLACEMENT_ORIENTATIONS ?= N
PLACEMENT_CHECK = python3 scripts/placement_check.py --tech-lef $(TECH_LEF) \
  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  --grid $(PLACEMENT_GRID_NM) --orientations $(PLACEMENT_ORIENTATIONS)

placement-check: | $(KIT_OUTPUTS)
	$(call require,$(VIEWS)/vsu.lef,placement_grid,views)
	$(PLACEMENT_CHECK) --lef $(VIEWS)/vsu.lef --reserved $(VIEWS)/reserved_tracks.txt

views-readback: placement-check

# Pins and reserved tracks are fixed at the floorplan, so the same check runs
# on an abstract of the placed layout, written by the views' own script.
PLACED_ABSTRACT = $(VSU_LAYOUT)/placed_abstract

$(PLACED_ABSTRACT)/views/vsu.lef: flow/vsu/abstract.tcl scripts/open_reserved_tracks.py \
    $(VSU_LAYOUT)/3_place.def | $(KIT_OUTPUTS)
	mkdir -p $(PLACED_ABSTRACT)/views
	ln -sfn $(abspath $(VSU_LAYOUT)/3_place.def) $(PLACED_ABSTRACT)/6_final.def
	$(LAYOUT_ENV) BUILD_DIR=$(CURDIR)/$(PLACED_ABSTRACT) $(LAYOUT) -exit flow/vsu/abstract.tcl \
	  > $(PLACED_ABSTRACT)/abstract.log 2>&1 || { tail -n 20 $(PLACED_ABSTRACT)/abstract.log; exit 1; }
	python3 scripts/open_reserved_tracks.py $(PLACED_ABSTRACT)/views/vsu.abstract.lef \
	  $(PLACED_ABSTRACT)/views/reserved_tracks.txt $@

placement-check-placed: $(PLACED_ABSTRACT)/views/vsu.lef
	$(PLACEMENT_CHECK) --lef $< --reserved $(PLACED_ABSTRACT)/views/reserved_tracks.txt

# every check runs, failed or not, and the table keeps each verdict line
own-checks:
	@test -n "$(OWN_CHECKS)" || { echo "FAIL own_checks: no list of own checks for $(LEVEL)"; exit 1; }
	@mkdir -p $(OWN_CHECKS_DIR)
	@failed=0; \
	printf '%-16s %-8s %-18s %s\n' target verdict check figure > $(OWN_CHECKS_SUMMARY).next; \
	for target in $(OWN_CHECKS); do \
	  log=$(OWN_CHECKS_DIR)/$$target.log; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target > $$log 2>&1; \
	  status=$$?; \
	  verdicts=$$(grep -E '^(PASS|FAIL) [a-z_]+:' $$log); \
	  if [ -z "$$verdicts" ]; then \
	    verdicts="FAIL $$target: stopped without a verdict, see $$log"; \
	  fi; \
	  if [ $$status -ne 0 ]; then \
	    failed=1; \
	    if ! grep -q '^FAIL' <<< "$$verdicts"; then \
	      verdicts="$$verdicts"$$'\n'"FAIL $$target: exit status $$status, see $$log"; \
	    fi; \
	  fi; \
	  while read -r verdict check figure; do \
	    printf '%-16s %-8s %-18s %s\n' $$target $$verdict $${check%:} "$$figure"; \
	  done <<< "$$verdicts" >> $(OWN_CHECKS_SUMMARY).next; \
	done; \
	mv $(OWN_CHECKS_SUMMARY).next $(OWN_CHECKS_SUMMARY); \
	cat $(OWN_CHECKS_SUMMARY); \
	exit $$failed
