# The back end of vsu_x4: the scripts of vsu on its own build folder, which
# layout.mk sets, with its own clock tree, routing, trunk and ECO scripts.
SHIFT_SDC ?= constraints/vsu_shift.sdc
GDS_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS ?= $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeram* fakeregfile*
KLAYOUT_PYTHON ?= python3

BACKEND_ENV = $(LAYOUT_ENV) SHIFT_SDC=$(abspath $(SHIFT_SDC))
BACKEND_SCRIPTS = $(LAYOUT_SCRIPTS) flow/vsu/scenes.tcl $(FUNC_SDC) $(SHIFT_SDC) \
  $(wildcard constraints/vsu_clocks.sdc constraints/vsu_ports.sdc)

.PHONY: cts route eco final

cts: $(VSU_LAYOUT)/4_cts.def

route: $(VSU_LAYOUT)/5_route.def $(VSU_LAYOUT)/5_route.png

eco: $(VSU_LAYOUT)/6_eco.def

final: $(VSU_LAYOUT)/6_final.def $(VSU_LAYOUT)/6_final.v $(VSU_LAYOUT)/6_final.gds $(VSU_LAYOUT)/6_final.png

# clock trees, then repair at both corners with the port budgets of the tree
$(VSU_LAYOUT)/4_cts.def: flow/vsu_x4/clock.tcl $(BACKEND_SCRIPTS) $(KIT_DIR)/clock_rules.tcl $(VSU_LAYOUT)/3_place.def
	rm -f $@
	$(BACKEND_ENV) $(LAYOUT) -exit $< 2>&1 | tee $(VSU_LAYOUT)/4_cts.log
	test -s $@

# global route, repair, detailed route
$(VSU_LAYOUT)/5_route.def: flow/vsu_x4/route.tcl flow/vsu_x4/trunks.tcl flow/vsu/trunks.tcl flow/vsu/trunk_retry.tcl scripts/rule_report.py $(BACKEND_SCRIPTS) $(VSU_LAYOUT)/4_cts.def
	rm -f $@
	$(BACKEND_ENV) $(LAYOUT) -exit $< 2>&1 | tee $(VSU_LAYOUT)/5_route.log
	test -s $@

# repair rounds on the extracted routes
$(VSU_LAYOUT)/6_eco.def: flow/vsu_x4/eco.tcl flow/vsu/sram_clock_lead.tcl flow/vsu_x4/trunks.tcl flow/vsu/trunks.tcl $(BACKEND_SCRIPTS) $(VSU_LAYOUT)/5_route.def
	rm -f $@
	$(BACKEND_ENV) $(LAYOUT) -exit $< 2>&1 | tee $(VSU_LAYOUT)/6_eco.log
	test -s $@

# fill, final views and parasitics
$(VSU_LAYOUT)/6_final.def $(VSU_LAYOUT)/6_final.v $(VSU_LAYOUT)/6_final.spef &: flow/vsu/finish.tcl $(BACKEND_SCRIPTS) $(VSU_LAYOUT)/6_eco.def
	rm -f $(VSU_LAYOUT)/6_final.def $(VSU_LAYOUT)/6_final.v $(VSU_LAYOUT)/6_final.spef
	$(BACKEND_ENV) $(LAYOUT) -exit $< 2>&1 | tee $(VSU_LAYOUT)/6_final.log
	test -s $(VSU_LAYOUT)/6_final.def && test -s $(VSU_LAYOUT)/6_final.v

# the SRAMs have no drawn view and stay as their LEF abstracts
$(VSU_LAYOUT)/6_final.gds: flow/vsu/gds.py $(VSU_LAYOUT)/6_final.def $(CELL_GDS) $(GDS_TECH)
	rm -f $@
	$(KLAYOUT_PYTHON) $< --def $(VSU_LAYOUT)/6_final.def --tech $(GDS_TECH) \
	  --lef $(wildcard $(KIT_DIR)/*.lef) --gds $(CELL_GDS) --allow-empty $(GDS_ALLOW_EMPTY) \
	  --out $@ 2>&1 | tee $(VSU_LAYOUT)/6_final_gds.log
	test -s $@

$(VSU_LAYOUT)/5_route.png $(VSU_LAYOUT)/6_final.png: $(VSU_LAYOUT)/%.png: flow/lib/picture.tcl $(VSU_LAYOUT)/%.def
	rm -f $@
	$(LAYOUT_ENV) STAGE=$* QT_QPA_PLATFORM=offscreen $(PICTURE) -exit $< 2>&1 | tee $(VSU_LAYOUT)/$*_picture.log
	test -s $@

include flow/vsu/views.mk
