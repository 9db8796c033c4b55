UNIT_STREAM_BUF_DIR := build/unit/vsu_stream_buf
UNIT_STREAM_BUF_SOURCES := \
  models/ICGx1_ASAP7_75t_R.sv \
  rtl/vsu_clock_gate.sv \
  rtl/vsu_stream_buf.sv \
  rtl/vsu_sram_256x64.sv \
  models/fakeram_256x64.sv \
  tests/unit/vsu_stream_buf/vsu_stream_buf_tb.sv
UNIT_STREAM_BUF_LANES := 2 4

.PHONY: unit-vsu_stream_buf

# built and run for each lane count from a copy of the package, and a failing variant fails the target
unit-vsu_stream_buf:
	status=0; \
	for lanes in $(UNIT_STREAM_BUF_LANES); do \
	  variant=lanes$$lanes; \
	  mkdir -p $(UNIT_STREAM_BUF_DIR)/$$variant; \
	  package=$(UNIT_STREAM_BUF_DIR)/$$variant/vsu_pkg.sv; \
	  sed -E "s/^( *localparam int LANES = )[0-9]+;/\1$$lanes;/" rtl/vsu_pkg.sv > $$package; \
	  grep -q "^ *localparam int LANES = $$lanes;" $$package || { echo "rtl/vsu_pkg.sv sets no LANES"; exit 1; }; \
	  verilator --binary --timing -Wno-fatal -j 4 --top-module vsu_stream_buf_tb \
	    -Mdir $(UNIT_STREAM_BUF_DIR)/$$variant -o vsu_stream_buf_tb $$package $(UNIT_STREAM_BUF_SOURCES) \
	    > $(UNIT_STREAM_BUF_DIR)/$$variant.build.log 2>&1 || { cat $(UNIT_STREAM_BUF_DIR)/$$variant.build.log; exit 1; }; \
	  echo "$$variant:"; \
	  $(UNIT_STREAM_BUF_DIR)/$$variant/vsu_stream_buf_tb || status=1; \
	done; \
	exit $$status
