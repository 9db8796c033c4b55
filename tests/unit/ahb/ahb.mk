UNIT_AHB_DIR := build/unit/ahb
UNIT_AHB_SOURCES := \
  models/ICGx1_ASAP7_75t_R.sv \
  rtl/vsu_clock_gate.sv \
  rtl/vsu_sync.sv \
  rtl/vsu_reset_sync.sv \
  rtl/vsu_cdc_shadow.sv \
  rtl/vsu_ahb_regs.sv \
  tests/unit/ahb/tb_ahb.sv
UNIT_AHB_LANES := 2 4

.PHONY: unit-ahb

# the ID register carries the lane count, so the slave is built for each one from a copy of the package
unit-ahb:
	status=0; \
	for lanes in $(UNIT_AHB_LANES); do \
	  variant=lanes$$lanes; \
	  mkdir -p $(UNIT_AHB_DIR)/$$variant; \
	  package=$(UNIT_AHB_DIR)/$$variant/vsu_pkg.sv; \
	  sed -E "s/^( *localparam int LANES = )[0-9]+;/\1$$lanes;/" rtl/vsu_pkg.sv > $$package; \
	  grep -q "^ *localparam int LANES = $$lanes;" $$package || { echo "rtl/vsu_pkg.sv sets no LANES"; exit 1; }; \
	  verilator --binary --timing -Wno-fatal -j 4 --timescale 1ps/1ps --top-module tb_ahb \
	    -Mdir $(UNIT_AHB_DIR)/$$variant -o tb_ahb $$package $(UNIT_AHB_SOURCES) \
	    > $(UNIT_AHB_DIR)/$$variant.build.log 2>&1 || { cat $(UNIT_AHB_DIR)/$$variant.build.log; exit 1; }; \
	  echo "$$variant:"; \
	  $(UNIT_AHB_DIR)/$$variant/tb_ahb || status=1; \
	done; \
	exit $$status
