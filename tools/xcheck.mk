XCHECK_DIR := $(LEVEL_DIR)/xcheck
XCHECK_RTL_FILES ?= $(RTL_FILES)
XCHECK_MODELS := models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x64.sv models/fakeram7_256x32.sv models/fakeregfile_128x64.sv
XCHECK_BENCH := tests/xcheck/vsu_xcheck_tb.sv

.PHONY: reset-xcheck

# four states from time zero, so a register without a reset shows as x at the outputs
reset-xcheck: $(LANES_PACKAGE)
	@mkdir -p $(XCHECK_DIR)
	$(SIMULATE) --timescale 1ns/1ps -I $(RTL_INCLUDE) -y $(RTL_INCLUDE) +libext+.sv --top vsu_xcheck_tb --seed 1 --threads 4 \
	  $(XCHECK_MODELS) $(XCHECK_RTL_FILES) $(XCHECK_BENCH) \
	  > $(XCHECK_DIR)/sim.log 2>&1 || { tail -n 20 $(XCHECK_DIR)/sim.log; grep -q '^FAIL' $(XCHECK_DIR)/sim.log || echo "FAIL reset_xcheck: the simulation did not finish"; exit 1; }
	@grep '^PASS reset_xcheck' $(XCHECK_DIR)/sim.log || { echo "FAIL reset_xcheck: no verdict in $(XCHECK_DIR)/sim.log"; exit 1; }
