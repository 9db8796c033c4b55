UNIT_RD_PORT_DIR := build/unit/rd_port
UNIT_RD_PORT_SOURCES := \
  rtl/vsu_pkg.sv \
  models/ICGx1_ASAP7_75t_R.sv \
  rtl/vsu_clock_gate.sv \
  rtl/vsu_fifo.sv \
  rtl/vsu_rd_streamer_burst.sv \
  rtl/vsu_rd_streamer.sv \
  rtl/vsu_mask_streamer.sv \
  rtl/vsu_axi_rd_port.sv \
  tests/unit/rd_port/tb_rd_port.sv

.PHONY: unit-rd-port
unit-rd-port:
	mkdir -p $(UNIT_RD_PORT_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ps/1ps --top-module tb_rd_port \
	  -Mdir $(UNIT_RD_PORT_DIR) -o tb_rd_port $(UNIT_RD_PORT_SOURCES) > $(UNIT_RD_PORT_DIR)/build.log 2>&1 || (cat $(UNIT_RD_PORT_DIR)/build.log; exit 1)
	$(UNIT_RD_PORT_DIR)/tb_rd_port
