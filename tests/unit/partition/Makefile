ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/unit/partition

VERILATOR_FLAGS = --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style --assert

DETECT_SOURCES = \
	$(ROOT)/tests/unit/common/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/models/hif_sram_fault_pkg.sv \
	$(ROOT)/models/fakeram_256x128.sv \
	$(ROOT)/rtl/common/hif_clock_gate.sv \
	$(ROOT)/rtl/macros/hif_sum_bank.sv \
	$(ROOT)/rtl/partition/hif_detect_lane.sv \
	$(ROOT)/rtl/partition/hif_detect_drain.sv \
	$(ROOT)/rtl/partition/hif_detect.sv \
	tb_hif_detect.sv

PARTITION_SOURCES = \
	$(ROOT)/tests/unit/common/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/models/hif_sram_fault_pkg.sv \
	$(ROOT)/models/fakeram_256x128.sv \
	$(ROOT)/models/fakeram7_128x64.sv \
	$(ROOT)/models/fakeregfile_128x64.sv \
	$(ROOT)/models/fakeregfile_64x64.sv \
	$(ROOT)/rtl/common/hif_clock_gate.sv \
	$(ROOT)/rtl/macros/hif_sum_bank.sv \
	$(ROOT)/rtl/macros/hif_coef_ram.sv \
	$(ROOT)/rtl/macros/hif_delay_ram_128.sv \
	$(ROOT)/rtl/macros/hif_delay_ram_64.sv \
	$(sort $(wildcard $(ROOT)/rtl/partition/*.sv)) \
	tb_hif_partition.sv

.PHONY: test
test: $(BUILD)/detect/Vtb_hif_detect $(BUILD)/partition/Vtb_hif_partition
	$(BUILD)/detect/Vtb_hif_detect +verilator+rand+reset+2 +verilator+seed+7 | tee $(BUILD)/detect.log
	grep -q "^1 passed, 0 failed" $(BUILD)/detect.log
	$(BUILD)/partition/Vtb_hif_partition +verilator+rand+reset+2 +verilator+seed+11 | tee $(BUILD)/partition.log
	grep -q "^1 passed, 0 failed" $(BUILD)/partition.log

$(BUILD)/detect/Vtb_hif_detect: $(DETECT_SOURCES)
	mkdir -p $(BUILD)/detect
	verilator $(VERILATOR_FLAGS) --top-module tb_hif_detect --Mdir $(BUILD)/detect $(DETECT_SOURCES)

$(BUILD)/partition/Vtb_hif_partition: $(PARTITION_SOURCES)
	mkdir -p $(BUILD)/partition
	verilator $(VERILATOR_FLAGS) --top-module tb_hif_partition --Mdir $(BUILD)/partition $(PARTITION_SOURCES)
