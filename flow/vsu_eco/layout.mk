ECO_DIR ?= $(BUILD)/vsu_eco
ECO_CASE ?= tests/cases/eco_rehearsal
ECO_BASE ?= $(VSU_LAYOUT)
ECO_CHANGES = $(ECO_CASE)/change.txt
ECO_SCRIPTS = flow/vsu_eco/changes.tcl flow/vsu/trunks.tcl $(BACKEND_SCRIPTS)
ECO_ENV = $(BACKEND_ENV) BUILD_DIR=$(abspath $(ECO_DIR)) BASE_DIR=$(abspath $(ECO_BASE)) \
  CHANGE_LIST=$(abspath $(ECO_CHANGES))
ECO_FINAL = $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef
ECO_MOVED = $(ECO_DIR)/moved
ECO_MOVED_OUT ?= $(BUILD)/signoff/vsu_eco-moved
ECO_SIGNOFF_CONFIG ?= signoff/vsu_eco.toml

.PHONY: eco-layout eco-final eco-views eco-frozen-moved

# the views' own rules run in a second make that takes the ECO's folder for
# the layout, and there these rules stay out
ifndef ECO_VIEWS_PASS

eco-layout: $(ECO_DIR)/6_eco.def

eco-final: $(ECO_FINAL) $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.png

eco-views: $(ECO_DIR)/views.done

# The base has rules of its own and is never rebuilt from here, so it is no
# prerequisite; its sums stand in for it.
$(ECO_DIR)/base.md5: FORCE
	@test -s $(ECO_BASE)/6_final.def -a -s $(ECO_BASE)/6_final.spef || \
	  { echo "eco: $(ECO_BASE) holds no final layout (6_final.def and 6_final.spef); the ECO rules never build the base"; exit 1; }
	$(call content_stamp,$(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.spef,base $(abspath $(ECO_BASE)))

# spares rewired, touched nets routed, hold checked
$(ECO_DIR)/6_eco.def: flow/vsu_eco/eco.tcl $(ECO_SCRIPTS) $(ECO_CHANGES) $(ECO_DIR)/base.md5
	rm -f $@ $(ECO_DIR)/eco_report.txt
	$(ECO_ENV) $(LAYOUT) -exit $< 2>&1 | tee $(ECO_DIR)/6_eco.log
	test -s $@ && test -s $(ECO_DIR)/eco_report.txt

# the base's finish, GDS and picture on the ECO's folder; the router's check
# after fill must come out empty
$(ECO_FINAL) &: flow/vsu/finish.tcl $(BACKEND_SCRIPTS) $(ECO_DIR)/6_eco.def
	rm -f $(ECO_FINAL)
	$(ECO_ENV) $(LAYOUT) -exit $< 2>&1 | tee $(ECO_DIR)/6_final.log
	test -s $(ECO_DIR)/6_final.def && test -s $(ECO_DIR)/6_final.v && test -s $(ECO_DIR)/6_final.spef
	test -f $(ECO_DIR)/6_final_drc.rpt && ! grep -q '^violation type' $(ECO_DIR)/6_final_drc.rpt

$(ECO_DIR)/6_final.gds: flow/vsu/gds.py $(ECO_DIR)/6_final.def $(CELL_GDS) $(GDS_TECH)
	rm -f $@
	$(KLAYOUT_PYTHON) $< --def $(ECO_DIR)/6_final.def --tech $(GDS_TECH) \
	  --lef $(wildcard $(KIT_DIR)/*.lef) --gds $(CELL_GDS) --allow-empty $(GDS_ALLOW_EMPTY) \
	  --out $@ 2>&1 | tee $(ECO_DIR)/6_final_gds.log
	test -s $@

$(ECO_DIR)/6_final.png: flow/lib/picture.tcl $(ECO_DIR)/6_final.def
	rm -f $@
	$(LAYOUT_ENV) BUILD_DIR=$(abspath $(ECO_DIR)) STAGE=6_final QT_QPA_PLATFORM=offscreen $(PICTURE) -exit $< 2>&1 \
	  | tee $(ECO_DIR)/6_final_picture.log
	test -s $@

# The views' rules take the ECO's folder as the layout's, relative to here as
# they expect. Its final files count as made, so that the second make cannot
# reach back to the base's stages, and the views are cleared whenever they change.
ECO_VIEWS_LAYOUT = $(shell realpath -m --relative-to=$(CURDIR) $(ECO_DIR))

$(ECO_DIR)/views.done: $(ECO_FINAL) $(ECO_DIR)/6_final.gds
	rm -rf $(ECO_DIR)/views $@
	$(MAKE) views ECO_VIEWS_PASS=1 VSU_LAYOUT=$(ECO_VIEWS_LAYOUT) -o $(KIT_DIR)/inputs.md5 \
	  $(foreach file,$(notdir $^),-o $(ECO_VIEWS_LAYOUT)/$(file))
	touch $@

# frozen check on a copy of the ECO's final layout with one cell moved by a
# site; it passes only when the check refuses the copy. Not part of CI
$(ECO_MOVED)/6_final.def: flow/vsu_eco/move_cell.py $(ECO_DIR)/6_final.def
	mkdir -p $(@D)
	python3 $< --def $(ECO_DIR)/6_final.def --out $@
	for file in 6_final.v 6_final.spef 6_final.gds; do ln -sf $(abspath $(ECO_DIR))/$$file $(@D)/$$file; done

eco-frozen-moved: $(ECO_MOVED)/6_final.def flow/vsu_eco/moved_verdict.py
	signoff run $(ECO_SIGNOFF_CONFIG) --only frozen -D layout=$(ECO_MOVED) --out $(ECO_MOVED_OUT); \
	  status=$$?; test $$status -le 1 || exit $$status
	python3 flow/vsu_eco/moved_verdict.py --report $(ECO_MOVED_OUT)/report.json

endif
