ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/unit/ahb

SOURCES = \
	$(ROOT)/tests/unit/common/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/rtl/common/hif_clock_gate.sv \
	$(ROOT)/rtl/common/hif_sync.sv \
	$(ROOT)/tests/unit/common/AO22x1_ASAP7_75t_R.sv \
	$(ROOT)/tests/unit/common/INVx1_ASAP7_75t_R.sv \
	$(ROOT)/rtl/common/hif_reset_sync.sv \
	$(ROOT)/rtl/top/hif_ahb_slave.sv \
	ahb_register_stub.sv \
	hif_ahb_slave_tb.sv

.PHONY: test
test: $(BUILD)/Vhif_ahb_slave_tb
	$(BUILD)/Vhif_ahb_slave_tb +ack_delay=3 +verilator+rand+reset+2 +verilator+seed+7 | tee $(BUILD)/delay3.log
	grep -q "^TEST PASS" $(BUILD)/delay3.log
	$(BUILD)/Vhif_ahb_slave_tb +ack_delay=0 | tee $(BUILD)/delay0.log
	grep -q "^TEST PASS" $(BUILD)/delay0.log
	$(BUILD)/Vhif_ahb_slave_tb +ack_delay=63 +verilator+rand+reset+1 | tee $(BUILD)/delay63.log
	grep -q "^TEST PASS" $(BUILD)/delay63.log

$(BUILD)/Vhif_ahb_slave_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --assert \
		--top-module hif_ahb_slave_tb --Mdir $(BUILD) $(SOURCES)
