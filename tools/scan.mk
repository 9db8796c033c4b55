SCAN_DIR := $(LEVEL_DIR)/scan
SCAN_NETLIST ?= $(LEVEL_DIR)/3_place.v
SCAN_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MACRO_MODELS := models/fakeram_256x64.sv models/fakeram7_256x32.sv models/fakeregfile_128x64.sv
SCAN_BENCH := tests/scan/vsu_scan_tb.sv

.PHONY: scan-shift

# the kit's cell models are RVT only, so the run-time copy also names each cell in LVT and SLVT
scan-shift:
	@test -s $(SCAN_NETLIST) || { echo "FAIL scan_shift: $(SCAN_NETLIST) is missing (make place)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/cell_models.py --models $(SCAN_CELL_MODELS) --out $(SCAN_DIR)/cells.v
	python3 tests/scan/chains.py --netlist $(SCAN_NETLIST) --top $(TOP) --out $(SCAN_DIR)/chains.svh
	$(SIMULATE) -nospecify --timescale 1ns/1ps +incdir+$(SCAN_DIR) --top vsu_scan_tb --seed 1 --threads 4 \
	  $(SCAN_DIR)/cells.v $(SCAN_CELL_MODELS)/empty.v $(SCAN_MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) \
	  > $(SCAN_DIR)/sim.log 2>&1 || { tail -n 15 $(SCAN_DIR)/sim.log; grep -q '^FAIL' $(SCAN_DIR)/sim.log || echo "FAIL scan_shift: the simulation did not finish"; exit 1; }
	@grep '^PASS scan_shift' $(SCAN_DIR)/sim.log || { echo "FAIL scan_shift: no verdict in $(SCAN_DIR)/sim.log"; exit 1; }
