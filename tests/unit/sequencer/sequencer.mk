UNIT_SEQUENCER_DIR := build/unit/sequencer
UNIT_SEQUENCER_SOURCES := \
  models/ICGx1_ASAP7_75t_R.sv \
  rtl/vsu_clock_gate.sv \
  rtl/vsu_sequencer_stream.sv \
  rtl/vsu_sequencer.sv \
  rtl/vsu_stream_buf.sv \
  rtl/vsu_mask_buf.sv \
  rtl/vsu_mask_pipe.sv \
  rtl/vsu_wr_gather.sv \
  rtl/vsu_wr_buf.sv \
  rtl/vsu_sram_256x64.sv \
  rtl/vsu_sram_256x32.sv \
  rtl/vsu_sram_128x64.sv \
  models/fakeram_256x64.sv \
  models/fakeram7_256x32.sv \
  models/fakeregfile_128x64.sv \
  tests/unit/sequencer/vsu_sequencer_tb.sv
UNIT_SEQUENCER_SEEDS := 1 2
UNIT_SEQUENCER_LANES := 2 4

.PHONY: unit-sequencer

# built and run for each lane count from a copy of the package, and a failing variant fails the target
unit-sequencer:
	status=0; \
	for lanes in $(UNIT_SEQUENCER_LANES); do \
	  variant=lanes$$lanes; \
	  mkdir -p $(UNIT_SEQUENCER_DIR)/$$variant; \
	  package=$(UNIT_SEQUENCER_DIR)/$$variant/vsu_pkg.sv; \
	  sed -E "s/^( *localparam int LANES = )[0-9]+;/\1$$lanes;/" rtl/vsu_pkg.sv > $$package; \
	  grep -q "^ *localparam int LANES = $$lanes;" $$package || { echo "rtl/vsu_pkg.sv sets no LANES"; exit 1; }; \
	  verilator --binary --timing -Wno-fatal -j 4 --top-module vsu_sequencer_tb \
	    -Mdir $(UNIT_SEQUENCER_DIR)/$$variant -o vsu_sequencer_tb $$package $(UNIT_SEQUENCER_SOURCES) \
	    > $(UNIT_SEQUENCER_DIR)/$$variant.build.log 2>&1 || { cat $(UNIT_SEQUENCER_DIR)/$$variant.build.log; exit 1; }; \
	  for seed in $(UNIT_SEQUENCER_SEEDS); do \
	    echo "$$variant, seed $$seed:"; \
	    $(UNIT_SEQUENCER_DIR)/$$variant/vsu_sequencer_tb +seed=$$seed +verilator+quiet || status=1; \
	  done; \
	done; \
	exit $$status
