SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := vsu
BUILD := build
THREADS := 6

# the level: vsu, release 1.0 with two lanes, or its four-lane derivative
# vsu_x4; both build the top module vsu from the same sources, each in a
# build folder, a flow folder and a configuration of its own
LEVEL ?= vsu
LEVELS := vsu vsu_x4
ifneq ($(words $(filter $(LEVELS),$(LEVEL))),1)
$(error LEVEL takes one of: $(LEVELS))
endif
LEVEL_DIR := $(BUILD)/$(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
DESIGN_JSON := $(if $(filter vsu,$(LEVEL)),design.json,designs/$(LEVEL).json)
ifeq ($(LEVEL),vsu_x4)
ifneq ($(filter-out 4,$(LANES)),)
$(error vsu_x4 has four lanes)
endif
LANES := 4
endif

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_DIR := $(BUILD)/kit
TECH_LEF := $(KIT_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(KIT_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(KIT_DIR)/fakeram_256x64.lef $(KIT_DIR)/fakeram7_256x32.lef $(KIT_DIR)/fakeregfile_128x64.lef
KIT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
KIT_RULES := $(KIT_DIR)/padded_masters.txt $(KIT_DIR)/reserved_tracks.tcl $(KIT_DIR)/clock_rules.tcl
KIT_OUTPUTS := $(KIT_LEFS) $(KIT_RULES)

# slow corner libraries; RVT comes first and alone gives the flops and clock gates
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_128x64.lib

# design sources
RTL_INCLUDE := rtl
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
endif

# a level or a trial at another lane count builds from a copy of the package
# with LANES changed, in place of rtl/vsu_pkg.sv; the design description of
# vsu_x4 names that copy
ifdef LANES
ifneq ($(filter-out 2 4,$(LANES)),)
$(error LANES takes 2 or 4)
endif
LANES_PACKAGE := $(LEVEL_DIR)/lanes/vsu_pkg.sv
RTL_FILES := $(patsubst rtl/vsu_pkg.sv,$(LANES_PACKAGE),$(RTL_FILES))
endif

SDC_FUNC := constraints/vsu_func.sdc
SDC_SHIFT := constraints/vsu_shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

SYNTH_DIR := $(LEVEL_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# A stage's inputs.md5 lists the sums of its input files and its settings. It is rewritten only
# when that list changes, so a stage that depends on it reruns for new content and not for new dates.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) && printf '%s\n' '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "$@: inputs changed"; fi
endef

.PHONY: all kit synth equivalence floorplan place early lock bench test test-level signoff units model-selftest FORCE
all: synth

include tools/tools.mk
include flow/$(LEVEL)/layout.mk
-include flow/$(LEVEL)/backend.mk
include model/model.mk
include signoff/checks.mk
include $(wildcard tests/unit/*/*.mk)

PLACED_DEF ?= $(LEVEL_DIR)/3_place.def
PLACED_NETLIST ?= $(LEVEL_DIR)/3_place.v

# kit with the yield rules
$(KIT_DIR)/inputs.md5: FORCE
	$(call content_stamp,flow/kit/make_kit.py $(addprefix $(PLATFORM_DIR)/lef/,$(notdir $(KIT_LEFS))))

$(KIT_OUTPUTS) &: $(KIT_DIR)/inputs.md5
	python3 flow/kit/make_kit.py --platform $(PLATFORM_DIR) --out $(KIT_DIR)

kit: $(KIT_OUTPUTS)

ifdef LANES
$(LANES_PACKAGE): FORCE
	@mkdir -p $(@D)
	@sed -E 's/^( *localparam int LANES = )[0-9]+;/\1$(LANES);/' rtl/vsu_pkg.sv > $@.next
	@grep -q '^ *localparam int LANES = $(LANES);' $@.next || { echo "rtl/vsu_pkg.sv sets no LANES"; exit 1; }
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "$@: LANES = $(LANES)"; fi

$(SYNTH_DIR)/inputs.md5: $(LANES_PACKAGE)
endif

synth: $(SYNTH_NETLIST)

equivalence: $(EQUIV_DIR)/verdict.txt

ifeq ($(wildcard flow/$(LEVEL)/layout.mk),)
floorplan place:
	@echo "flow/$(LEVEL)/layout.mk is missing, so there is no layout stage"
	@exit 1
endif

# sign-off
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

lock:
	signoff lock

bench: $(LANES_PACKAGE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(LEVEL)-bench

# unit benches and the reference model
UNIT_TARGETS := unit-lane unit-vsu_stream_buf unit-vsu_wr_buf unit-sequencer unit-rd-port unit-wr-planner unit-cpl unit-ahb unit-desc-queue

units: $(UNIT_TARGETS)

model-selftest:
	python3 model/vsu_model.py selftest

# what CI runs on every landing, for each level; the unit benches run at the
# default level, and the pipe latency probe, built from the whole design, at both
test: model-selftest units
	$(MAKE) LEVEL=vsu_x4 unit-pipe-latency
	$(MAKE) LEVEL=vsu test-level
	$(MAKE) LEVEL=vsu_x4 test-level

test-level: $(LANES_PACKAGE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(LEVEL)-ci
	$(MAKE) kit synth place check-layout early placement-check-placed
	$(MAKE) equivalence EQUIV_NETLIST=$(PLACED_NETLIST)

# Each level stays as released: the rebuilt final DEF and netlist of each
# level carry the sums of its release 1.4 layout (vsu: route-err-g, vsu_x4:
# route-err-d), and any difference fails. A sums file is written once, from
# its release's layout. The sums of the earlier releases (vsu 1.0 and 1.3,
# vsu_x4 1.1) stay as a record.
RELEASE_SUMS_vsu := runs/vsu_release_1.4.sha256
RELEASE_SUMS_vsu_x4 := runs/vsu_x4_release_1.4.sha256
RELEASE_NAME_vsu := release 1.4
RELEASE_NAME_vsu_x4 := release 1.4
RELEASE_SUMS ?= $(RELEASE_SUMS_$(LEVEL))

.PHONY: release-sums
release-sums:
	@test -s $(RELEASE_SUMS) || { echo "FAIL release_sums: $(RELEASE_SUMS) is missing"; exit 1; }
	@if (cd $(LEVEL_DIR) && sha256sum --check --strict $(abspath $(RELEASE_SUMS))); then \
	  echo "PASS release_sums: 6_final.def and 6_final.v of $(LEVEL) equal those of $(RELEASE_NAME_$(LEVEL))"; \
	else \
	  echo "FAIL release_sums: the rebuilt $(LEVEL) differs from $(RELEASE_NAME_$(LEVEL))"; exit 1; \
	fi

# the whole chain to GDS and the views, then the sign-off command and the
# project's own checks; all run, and any one's failure fails the target.
# SIGNOFF_FLAGS=--release runs the release bars in place of recording the
# figures: every check, and the figures compared with runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?= --record

signoff: kit synth final
	status=0; \
	$(MAKE) release-sums || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) equivalence EQUIV_NETLIST=$(LEVEL_DIR)/6_final.v || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks FINAL_DEF=$(LEVEL_DIR)/6_final.def || status=1; \
	exit $$status
