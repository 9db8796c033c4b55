UNIT_DESC_QUEUE_DIR := build/unit/desc_queue
UNIT_DESC_QUEUE_SOURCES := \
  rtl/vsu_pkg.sv \
  models/ICGx1_ASAP7_75t_R.sv \
  rtl/vsu_clock_gate.sv \
  rtl/vsu_reset_sync.sv \
  rtl/vsu_desc_queue.sv \
  tests/unit/desc_queue/tb_desc_queue.sv

.PHONY: unit-desc-queue
unit-desc-queue:
	mkdir -p $(UNIT_DESC_QUEUE_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ps/1ps --top-module tb_desc_queue \
	  -Mdir $(UNIT_DESC_QUEUE_DIR) -o tb_desc_queue $(UNIT_DESC_QUEUE_SOURCES) > $(UNIT_DESC_QUEUE_DIR)/build.log 2>&1 || (cat $(UNIT_DESC_QUEUE_DIR)/build.log; exit 1)
	$(UNIT_DESC_QUEUE_DIR)/tb_desc_queue
