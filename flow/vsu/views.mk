VIEWS = $(VSU_LAYOUT)/views
VIEW_CORNERS ?= SS TT FF
VIEW_MODES = func shift
VIEW_SCRIPTS = flow/lib/flow.tcl $(FUNC_SDC) $(SHIFT_SDC) $(wildcard constraints/vsu_clocks.sdc constraints/vsu_ports.sdc)
VIEW_FILES = $(VIEWS)/vsu.lef $(VIEWS)/vsu.gds $(VIEWS)/vsu.v $(VIEWS)/vsu.spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vsu_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/vsu_$(mode).sdc)
READBACK = $(VIEWS)/readback
READBACK_CORNERS ?= SS FF

.PHONY: views views-readback

# abstract with the reserved tracks left open for chip routing
$(VIEWS)/vsu.abstract.lef $(VIEWS)/reserved_tracks.txt &: flow/vsu/abstract.tcl flow/lib/flow.tcl \
    $(KIT_DIR)/reserved_tracks.tcl $(VSU_LAYOUT)/6_final.def
	mkdir -p $(VIEWS)
	$(LAYOUT_ENV) $(LAYOUT) -exit $< 2>&1 | tee $(VIEWS)/abstract.log
	test -s $(VIEWS)/vsu.abstract.lef && test -s $(VIEWS)/reserved_tracks.txt

$(VIEWS)/vsu.lef: scripts/open_reserved_tracks.py $(VIEWS)/vsu.abstract.lef $(VIEWS)/reserved_tracks.txt
	python3 $< $(VIEWS)/vsu.abstract.lef $(VIEWS)/reserved_tracks.txt $@

# timing model of a corner, each in a session of its own, from the functional
# constraints without the port drivers
$(VIEWS)/vsu_%.lib $(VIEWS)/vsu_%.figures: flow/vsu/views.tcl $(VIEW_SCRIPTS) $(VSU_LAYOUT)/6_final.def \
    $(VSU_LAYOUT)/6_final.spef | $(KIT_OUTPUTS)
	mkdir -p $(VIEWS)
	$(LAYOUT_ENV) LIB_CORNER=$* VIEW_MODEL=1 VIEW_SDC=$(abspath $(FUNC_SDC)) $(LAYOUT) -exit $< 2>&1 | tee $(VIEWS)/views_$*.log
	test -s $(VIEWS)/vsu_$*.lib && test -s $(VIEWS)/vsu_$*.figures

# constraints of each mode as signed off, drivers included, with the port
# budgets' reference pins written out
$(VIEWS)/vsu_%.sdc: constraints/vsu_%.sdc flow/vsu/views.tcl $(VIEW_SCRIPTS) $(VSU_LAYOUT)/6_final.def \
    $(VSU_LAYOUT)/6_final.spef | $(KIT_OUTPUTS)
	mkdir -p $(VIEWS)
	$(LAYOUT_ENV) LIB_CORNER=SS VIEW_SDC=$(abspath $<) $(LAYOUT) -exit flow/vsu/views.tcl 2>&1 | tee $(VIEWS)/views_$*.log
	test -s $@

$(VIEWS)/vsu.v: $(VSU_LAYOUT)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/vsu.gds: $(VSU_LAYOUT)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# one extraction serves every corner, because the kit has one set of RC rules
$(VIEWS)/vsu.spef: $(VSU_LAYOUT)/6_final.spef
	mkdir -p $(VIEWS)
	cp $< $@

# the rule report stands beside the views and fails the target while any of
# its counts is not 0
views: $(VIEW_FILES) | $(KIT_OUTPUTS)
	python3 scripts/rule_report.py --def $(VSU_LAYOUT)/6_final.def --lef $(KIT_LEFS) \
	  --padded $(KIT_DIR)/padded_masters.txt --report $(VIEWS)/rule_report.txt

# the views read as the chip would take them
READBACK_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))))) $(MACRO_LIBS)
READBACK_PORTS = core_clk axi_rd0_rdata[17] core_clk axi_rd1_rvalid core_clk axi_wr_awready core_clk axi_wr_wready \
  core_clk axi_rd0_araddr[10] core_clk axi_wr_wdata[200] core_clk axi_wr_wvalid \
  core_clk desc_data[100] core_clk desc_valid core_clk cpl_ready core_clk desc_ready core_clk cpl_status[1] \
  fabric_clk ahb_haddr[3] fabric_clk ahb_hwdata[0] fabric_clk ahb_hready fabric_clk fabric_rst_n \
  fabric_clk ahb_hrdata[7] fabric_clk ahb_hreadyout
READBACK_ENV = NETLIST=$(VIEWS)/vsu.v SPEF=$(VIEWS)/vsu.spef WORK=$(READBACK) PORTS="$(READBACK_PORTS)"

views-readback: $(VIEW_FILES) $(foreach corner,$(READBACK_CORNERS),$(VIEWS)/vsu_$(corner).lib)
	mkdir -p $(READBACK)
	python3 scripts/layout_readback.py --lef $(VIEWS)/vsu.lef --gds $(VIEWS)/vsu.gds --tracks $(VIEWS)/reserved_tracks.txt \
	  --tech $(GDS_TECH) | tee $(READBACK)/layout.txt
	for corner in $(READBACK_CORNERS); do \
	  libraries="$(subst _SS_,_$${corner}_,$(READBACK_LIBS))"; \
	  $(READBACK_ENV) CORNER=$$corner LIBERTY="$$libraries" sta -no_init -no_splash -exit scripts/model_readback.tcl \
	    > $(READBACK)/flat_$$corner.log 2>&1 || exit 1; \
	  $(READBACK_ENV) CORNER=$$corner MODEL=$(VIEWS)/vsu_$$corner.lib sta -no_init -no_splash -exit scripts/model_readback.tcl \
	    2>&1 | tee $(READBACK)/model_$$corner.log || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  NETLIST=$(VIEWS)/vsu.v SDC=$(VIEWS)/vsu_$$mode.sdc LIBERTY="$(READBACK_LIBS)" \
	    sta -no_init -no_splash -exit scripts/sdc_readback.tcl 2>&1 | tee $(READBACK)/sdc_$$mode.log || exit 1; \
	done
