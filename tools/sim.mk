# simulators of the own checks
POPPY ?= poppy
VERILATOR ?= verilator
SIM_THREADS ?= 4
CHECKS_BUILD ?= $(BUILD)/checks

# Poppy: four states, compiled and run at once
FOURSTATE_SIM = $(POPPY) sim --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_NETLIST = -nospecify

# Verilator: two states from a random start, as the sign-off bench runs, with toggle counts
VERILATE = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 -j $(SIM_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --trace-saif --trace-underscore
VERILATED_RUN = +verilator+seed+1 +verilator+rand+reset+2

# sources
SIM_MODELS = models/hif_sram_fault_pkg.sv $(filter-out %_pkg.sv,$(wildcard models/*.sv))
SIM_CELLS = $(CHECKS_BUILD)/cells.v
ACTIVITY_BENCH = tb/hif_tb_pkg.sv tb/hif_ahb_master.sv tb/hif_sensor_driver.sv tb/hif_image_monitor.sv tb/hif_tb.sv \
  tests/activity/sram_enables.sv tests/activity/activity_top.sv

# four-state bench: $(call fourstate_run,DESIGN FILES,LOG)
fourstate_run = $(FOURSTATE_SIM) --top hif_fourstate_tb $(SIM_MODELS) $(SIM_CELLS) $(1) \
  tests/fourstate/hif_fourstate_tb.sv > $(2) 2>&1
fourstate_netlist_run = $(call fourstate_run,$(SIM_NETLIST) $(1),$(2))

# the main bench in four states: $(call activity_run,DESIGN FILES,TEST,WINDOW,LOG)
activity_run = $(FOURSTATE_SIM) --top activity_top $(SIM_MODELS) $(SIM_CELLS) $(1) $(ACTIVITY_BENCH) \
  +test=$(2) $(3) +period_ns=0.709 > $(4) 2>&1

# the main bench on netlists with toggle counts, built once: $(call activity_build,DESIGN FILES,SIM)
# and $(call activity_netlist_run,SIM,TEST,WINDOW,LOG)
activity_build = $(VERILATE) --top-module activity_top --Mdir $(abspath $(dir $(2)))/obj -o ../$(notdir $(2)) \
  tests/activity/netlist_trace.vlt $(abspath $(SIM_CELLS) $(SIM_MODELS) $(1) $(ACTIVITY_BENCH)) \
  > $(dir $(2))build.log 2>&1
activity_netlist_run = $(1) $(VERILATED_RUN) +test=$(2) $(3) +period_ns=0.709 > $(4) 2>&1

# scan shift of one level's netlist: $(call scan_run,BENCH,DESIGN FILES,LOG)
scan_run = $(FOURSTATE_SIM) $(SIM_NETLIST) --top $(1) $(SIM_MODELS) $(SIM_CELLS) $(2) tests/scan/scan_shift.sv \
  tests/scan/$(1).sv > $(3) 2>&1

# partition traces: the main bench with partition 0's ports recorded, $(call trace_run,PLUSARGS,TRACE,LOG)
TRACE_BENCH = tb/hif_tb_pkg.sv tb/hif_ahb_master.sv tb/hif_sensor_driver.sv tb/hif_image_monitor.sv tb/hif_tb.sv \
  tests/gen/partition_trace.sv
trace_run = $(FOURSTATE_SIM) --top partition_trace $(SIM_MODELS) $(SIM_CELLS) $(RTL_hif_top) $(TRACE_BENCH) \
  $(1) +trace=$(2) +period_ns=0.709 > $(3) 2>&1
