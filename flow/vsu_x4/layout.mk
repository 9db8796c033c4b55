# The four-lane derivative vsu_x4: the stages of vsu in a build folder of its
# own, with its own floorplan and grid; the other stages run the scripts of vsu.
# Its placement script is a copy of the placement of release 1.1, kept apart
# because vsu's own placement gains spare cells in release 1.3.
LAYOUT ?= openroad
PICTURE ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR ?= build/kit
NETLIST ?= $(or $(SYNTH_NETLIST),build/vsu/synth/vsu.v)
FUNC_SDC ?= $(or $(SDC_FUNC),constraints/vsu_func.sdc)
THREADS ?= 6
BUILD ?= build

VSU_LAYOUT = $(BUILD)/vsu_x4
LAYOUT_SCRIPTS = flow/lib/flow.tcl flow/vsu/setup.tcl
LAYOUT_ENV = FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(VSU_LAYOUT) KIT_DIR=$(abspath $(KIT_DIR)) \
  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(abspath $(NETLIST)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
  THREADS=$(THREADS)

.PHONY: floorplan place check-layout

floorplan: $(VSU_LAYOUT)/2_floorplan.def

place: $(VSU_LAYOUT)/3_place.def $(VSU_LAYOUT)/3_place.v $(VSU_LAYOUT)/3_place.png

$(VSU_LAYOUT)/2_floorplan.def: flow/vsu_x4/floorplan.tcl flow/vsu_x4/power.tcl flow/vsu/scan.tcl $(LAYOUT_SCRIPTS) \
    $(NETLIST) $(FUNC_SDC) $(KIT_DIR)/padded_masters.txt $(KIT_DIR)/reserved_tracks.tcl
	mkdir -p $(VSU_LAYOUT)
	rm -f $@
	$(LAYOUT_ENV) $(LAYOUT) -exit $< 2>&1 | tee $(VSU_LAYOUT)/2_floorplan.log
	test -s $@

$(VSU_LAYOUT)/3_place.def $(VSU_LAYOUT)/3_place.v &: flow/vsu_x4/place.tcl flow/vsu/scan.tcl $(LAYOUT_SCRIPTS) $(VSU_LAYOUT)/2_floorplan.def
	rm -f $@
	$(LAYOUT_ENV) $(LAYOUT) -exit $< 2>&1 | tee $(VSU_LAYOUT)/3_place.log
	test -s $@

$(VSU_LAYOUT)/3_place.png: flow/lib/picture.tcl $(VSU_LAYOUT)/3_place.def
	rm -f $@
	$(LAYOUT_ENV) STAGE=3_place QT_QPA_PLATFORM=offscreen $(PICTURE) -exit $< 2>&1 | tee $(VSU_LAYOUT)/3_place_picture.log
	test -s $@

check-layout: $(VSU_LAYOUT)/3_place.def
	python3 scripts/check_layout.py --def $< --lef-dir $(KIT_DIR) --padded $(KIT_DIR)/padded_masters.txt --setup flow/vsu/setup.tcl --floorplan flow/vsu_x4/floorplan.tcl --rtl rtl --outline 479.628 122.04
