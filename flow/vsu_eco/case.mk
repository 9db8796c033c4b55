ECO_DIR ?= $(BUILD)/vsu_eco
ECO_CASE ?= tests/cases/eco_rehearsal
ECO_CONFIG := signoff/vsu_eco.toml
ECO_DESIGN := designs/vsu_eco.json
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_PATCHES := $(ECO_CASE)/rtl.patch $(ECO_CASE)/bench.patch
ECO_SOURCES := $(ECO_DIR)/sources.txt
ECO_UNPATCHED_DIR := $(ECO_DIR)/unpatched
ECO_SIGNOFF_FLAGS ?= --record

# the ECO build judged with the patched sources in place of the level's own
ECO_AS_LEVEL := LEVEL_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDE=$(ECO_DIR)/rtl

.PHONY: eco-rtl eco-synth eco-bench eco-equivalence eco-equivalence-negative eco-frozen-names eco-signoff eco-gds-layers

$(ECO_DIR)/sources.md5: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/* tb/*)) $(ECO_PATCHES))

# Copies of rtl/ and tb/ with the case's patches, built aside and moved in only
# when both patches apply without fuzz, so a stale copy never looks patched.
$(ECO_SOURCES): $(ECO_DIR)/sources.md5
	rm -rf $(ECO_DIR)/sources.next
	mkdir -p $(ECO_DIR)/sources.next
	cp -r rtl tb $(ECO_DIR)/sources.next/
	for patch_file in $(abspath $(ECO_PATCHES)); do \
	  patch -d $(ECO_DIR)/sources.next -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$patch_file || exit 1; \
	done
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mv $(ECO_DIR)/sources.next/rtl $(ECO_DIR)/sources.next/tb $(ECO_DIR)/
	rmdir $(ECO_DIR)/sources.next
	cd $(ECO_DIR) && md5sum $$(find rtl tb -type f | sort) > sources.txt

eco-rtl: $(ECO_SOURCES)

eco-synth: $(ECO_SOURCES)
	$(MAKE) synth $(ECO_AS_LEVEL)

eco-bench: $(ECO_SOURCES)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/vsu_eco-bench

# The ECO's final netlist against the patched RTL. The synthesis hints follow
# the patched synthesis while the netlist follows the base's, so the checker
# may end without an answer; the sign-off command's equiv and rtl checks judge
# this pair for eco-signoff.
eco-equivalence: eco-synth $(ECO_DIR)/6_final.v
	$(MAKE) equivalence $(ECO_AS_LEVEL) EQUIV_NETLIST=$(ECO_DIR)/6_final.v -o $(ECO_DIR)/6_final.v

# The same netlist against the unpatched RTL must be refuted, with the base's
# synthesis hints read in place; the inner make takes both netlists as built.
# Only a verdict of not equivalent passes: a crash, a refused input or no
# answer fails like a proof does.
eco-equivalence-negative: $(ECO_DIR)/6_final.v
	@rm -rf $(ECO_UNPATCHED_DIR)
	@mkdir -p $(ECO_UNPATCHED_DIR)
	@if $(MAKE) --no-print-directory equivalence LEVEL_DIR=$(ECO_UNPATCHED_DIR) RTL_FILES="$(BASE_RTL_FILES)" \
	    RTL_INCLUDE=rtl SYNTH_DIR=$(BUILD)/vsu/synth -o $(BUILD)/vsu/synth/$(TOP).v \
	    EQUIV_NETLIST=$(ECO_DIR)/6_final.v -o $(ECO_DIR)/6_final.v > $(ECO_UNPATCHED_DIR)/make.log 2>&1; then \
	  echo "FAIL eco_unpatched_equivalence: $(ECO_DIR)/6_final.v is proved equal to the unpatched RTL"; exit 1; \
	fi; \
	$(call EQUIV_REFUTED,$(ECO_UNPATCHED_DIR)) \
	  && echo "PASS eco_unpatched_equivalence: $(ECO_DIR)/6_final.v differs from the unpatched RTL" \
	  || { echo "FAIL eco_unpatched_equivalence: no verdict of not equivalent, see $(ECO_UNPATCHED_DIR)/make.log"; exit 1; }

# [frozen] except of the configuration must name exactly the spare flops that
# the ECO netlist clocks, since the stage picks them by distance
eco-frozen-names: $(ECO_DIR)/6_final.v
	@used=$$(awk '/^ *SDFH[^ ]* +spare_[a-z0-9]+_dff_[0-9]+ /{name = $$2} \
	    name != "" && match($$0, /\.CLK\([^)]*\)/){net = substr($$0, RSTART + 5, RLENGTH - 6); \
	    if (net !~ /^spare_/) print name; name = ""}' $(ECO_DIR)/6_final.v | sort | xargs); \
	listed=$$(python3 -c 'import sys, tomllib; print(" ".join(sorted(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"])))' \
	    $(ECO_CONFIG)); \
	if [ -z "$$used" ]; then \
	  echo "FAIL eco_frozen_names: $(ECO_DIR)/6_final.v clocks no spare flop"; exit 1; \
	elif [ "$$used" != "$$listed" ]; then \
	  echo "FAIL eco_frozen_names: the ECO clocks $$used, $(ECO_CONFIG) excepts $$listed"; exit 1; \
	else \
	  echo "PASS eco_frozen_names: $$listed"; \
	fi

# the whole sign-off of vsu_eco, then the project's checks of vsu on the ECO
# build; every step runs, and any failure fails the target
eco-signoff: eco-synth $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.gds $(ECO_DIR)/views.done
	status=0; \
	$(MAKE) eco-frozen-names || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff/vsu_eco || status=1; \
	$(MAKE) own-checks $(ECO_AS_LEVEL) FINAL_DEF=$(ECO_DIR)/6_final.def SCAN_NETLIST=$(ECO_DIR)/6_final.v \
	  STARTING_DEF=$(BUILD)/vsu/2_floorplan.def VIEWS=$(ECO_DIR)/views SPARE_FLAGS=--allow-used || status=1; \
	exit $$status

# the layers on which the ECO's final GDS differs from the base's, both merged
# with the cells' layouts: a metal-only change leaves M1 and every layer under
# it as they were
eco-gds-layers: scripts/gds_layer_diff.py $(ECO_DIR)/6_final.gds
	test -s $(VSU_LAYOUT)/6_final.gds || { echo "eco-gds-layers: $(VSU_LAYOUT) holds no final GDS"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --tech $(GDS_TECH) $(VSU_LAYOUT)/6_final.gds $(ECO_DIR)/6_final.gds \
	  > $(ECO_DIR)/gds_layers.txt.next
	mv $(ECO_DIR)/gds_layers.txt.next $(ECO_DIR)/gds_layers.txt
	cat $(ECO_DIR)/gds_layers.txt
