ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/unit/macros

SOURCES = \
	$(ROOT)/models/hif_sram_fault_pkg.sv \
	$(ROOT)/models/fakeram7_256x256.sv \
	$(ROOT)/models/fakeram_256x128.sv \
	$(ROOT)/models/fakeram7_128x64.sv \
	$(ROOT)/models/fakeregfile_128x64.sv \
	$(ROOT)/models/fakeregfile_64x64.sv \
	$(ROOT)/rtl/macros/hif_tm_bank.sv \
	$(ROOT)/rtl/macros/hif_sum_bank.sv \
	$(ROOT)/rtl/macros/hif_coef_ram.sv \
	$(ROOT)/rtl/macros/hif_delay_ram_128.sv \
	$(ROOT)/rtl/macros/hif_delay_ram_64.sv \
	single_port_check.sv \
	two_port_check.sv \
	macros_tb.sv

MBIST_SOURCES = \
	$(ROOT)/tests/unit/common/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/rtl/common/hif_clock_gate.sv \
	$(ROOT)/models/hif_sram_fault_pkg.sv \
	$(ROOT)/models/fakeram7_256x256.sv \
	$(ROOT)/rtl/macros/hif_tm_bank.sv \
	$(ROOT)/rtl/top/hif_mbist.sv \
	mbist_tb.sv

.PHONY: test
test: $(BUILD)/Vmacros_tb $(BUILD)/mbist/Vmbist_tb
	$(BUILD)/Vmacros_tb +verilator+rand+reset+2 +verilator+seed+3 | tee $(BUILD)/macros.log
	grep -q "^TEST PASS" $(BUILD)/macros.log
	$(BUILD)/mbist/Vmbist_tb +verilator+rand+reset+2 +verilator+seed+5 | tee $(BUILD)/mbist.log
	grep -q "^TEST PASS" $(BUILD)/mbist.log

$(BUILD)/Vmacros_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style --assert \
		--top-module macros_tb --Mdir $(BUILD) $(SOURCES)

$(BUILD)/mbist/Vmbist_tb: $(MBIST_SOURCES)
	mkdir -p $(BUILD)/mbist
	verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style --assert \
		--top-module mbist_tb --Mdir $(BUILD)/mbist $(MBIST_SOURCES)
