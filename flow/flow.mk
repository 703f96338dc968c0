LEVELS := hif_partition hif_top
BUILD ?= build

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := LVT RVT SLVT
STD_GROUPS := SEQ INVBUF SIMPLE AO OA
std_lib = $(firstword $(filter-out %_250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_2*.lib*)))
std_libs = $(foreach vt,$(VTS),$(foreach group,$(STD_GROUPS),$(call std_lib,$(group),$(vt),$(1))))
STD_LIBS := $(call std_libs,SS)
STD_LIBS_SLOW := $(STD_LIBS)
STD_LIBS_TYPICAL := $(call std_libs,TT)
STD_LIBS_FAST := $(call std_libs,FF)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The register files' M4 obstruction leaves a gap between the pins and the
# body, into which the router puts min-area patches that break the
# end-of-line rules against the body. Run-time copies close the gap, as the
# memories' own views do.
MACRO_VIEWS := $(BUILD)/macros
macro_lef = $(if $(filter fakeregfile_%,$(1)),$(MACRO_VIEWS)/$(1).lef,$(LEF_DIR)/$(1).lef)

$(MACRO_VIEWS)/fakeregfile_%.lef: $(LEF_DIR)/fakeregfile_%.lef
	@mkdir -p $(@D)
	@sed -e 's/^\(    RECT \)0\.1 0 /\10 0 /' $< > $@
	@grep -q '^    RECT 0 0 ' $@ || (echo "macro view $@: obstruction not found"; rm -f $@; exit 1)

# macros of each level
MACROS_hif_partition := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64
MACROS_hif_top := fakeram7_256x256
CORNERS := slow typical fast
PARTITION_LIBS := $(foreach corner,$(CORNERS),$(BUILD)/hif_partition/hif_partition_$(corner).lib)
PARTITION_VIEWS := $(BUILD)/hif_partition/abstract.lef $(PARTITION_LIBS)
EXTRA_LEFS_hif_top = $(BUILD)/hif_partition/abstract.lef
EXTRA_LIBS_hif_top = $(wildcard $(BUILD)/hif_partition/hif_partition_slow.lib)
macro_libs = $(if $(filter hif_top,$(1)),$(wildcard $(BUILD)/hif_partition/hif_partition_$(2).lib)) \
  $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)
BLACKBOXES_hif_top := hif_partition

# sources: packages first, then the level's own folder, the partition's
# module declared at the top as a black box
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv rtl/macros/*.sv))
rtl_files = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
RTL_hif_partition = $(call rtl_files,$(RTL_COMMON) $(sort $(wildcard rtl/partition/*.sv)))
RTL_hif_top = $(call rtl_files,$(RTL_COMMON) $(sort $(wildcard rtl/partition/*.sv rtl/top/*.sv)))

# functional constraints, which source the sign-off helper
SDC_HELPER_DIR ?= /opt/signoff
sdc_for = constraints/$(1)_func.sdc

level_env = LEVEL=$(1) TOP=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(CURDIR)/flow \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(foreach m,$(MACROS_$(1)),$(call macro_lef,$(m))) $(EXTRA_LEFS_$(1))" \
  STD_LIBS="$(STD_LIBS)" MACRO_LIBS="$(EXTRA_LIBS_$(1)) $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)" \
  STD_LIBS_SLOW="$(STD_LIBS_SLOW)" STD_LIBS_TYPICAL="$(STD_LIBS_TYPICAL)" STD_LIBS_FAST="$(STD_LIBS_FAST)" \
  MACRO_LIBS_SLOW="$(call macro_libs,$(1),slow)" MACRO_LIBS_TYPICAL="$(call macro_libs,$(1),typical)" \
  MACRO_LIBS_FAST="$(call macro_libs,$(1),fast)" SHIFT_SDC_FILE=constraints/$(1)_shift.sdc \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  DONT_USE="$(DONT_USE)" SDC_FILE=$(call sdc_for,$(1)) THREADS=$(PNR_THREADS) TOOL_HOOKS=$(PNR_HOOKS) SDC_HELPER_DIR=$(SDC_HELPER_DIR)

.PHONY: synth floorplan scan place pictures check-floorplan $(foreach s,synth floorplan scan place picture check-floorplan,$(addprefix $(s)-,$(LEVELS)))
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
scan: $(addprefix scan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
pictures: $(addprefix picture-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/floorplan.def))
$(foreach level,$(LEVELS),$(eval scan-$(level): $(BUILD)/$(level)/scan.def))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/placed.def))
$(foreach level,$(LEVELS),$(eval picture-$(level): doc/images/$(level)_placed.png))
$(foreach level,$(LEVELS),$(eval picture-routed-$(level): doc/images/$(level)_routed.png))

# synthesis
.SECONDEXPANSION:
$(BUILD)/%/synth.v: $$(RTL_$$*) $$(call sdc_for,$$*) tools/synth.tcl
	@mkdir -p $(@D)
	@echo synth $*
	@$(call level_env,$*) SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_THREADS=$(PNR_THREADS) \
	  SYNTH_SDC=$(call sdc_for,$*) SYNTH_FILES="$(RTL_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@$(call level_env,$*) $(CHECK_RUN) flow/lib/count_cells.tcl > $(@D)/count.log 2>&1
	@cat $(@D)/synth_units.rpt

# the top's cell count reads the partition's abstract
$(BUILD)/hif_top/synth.v: $(PARTITION_VIEWS)
$(BUILD)/hif_partition/synth.v: $(foreach m,$(filter fakeregfile_%,$(MACROS_hif_partition)),$(MACRO_VIEWS)/$(m).lef)

# floorplan, scan flops, placement
$(BUILD)/%/floorplan.def: $(BUILD)/%/synth.v $$(EXTRA_LEFS_$$*) $$(foreach m,$$(MACROS_$$*),$$(call macro_lef,$$(m))) \
    flow/lib/floorplan.tcl flow/lib/common.tcl \
    flow/%/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl
	@echo floorplan $*
	@$(call level_env,$*) $(PNR) -log $(@D)/floorplan.log flow/lib/floorplan.tcl > /dev/null || (tail -5 $(@D)/floorplan.log; exit 1)

$(BUILD)/%/scan.def: $(BUILD)/%/floorplan.def flow/lib/scan.tcl
	@echo scan $*
	@$(call level_env,$*) $(PNR) -log $(@D)/scan.log flow/lib/scan.tcl > /dev/null || (tail -5 $(@D)/scan.log; exit 1)

$(BUILD)/%/placed.def: $(BUILD)/%/scan.def flow/lib/place.tcl flow/lib/stitch.tcl flow/lib/root_gate.tcl \
    flow/lib/common.tcl flow/%/setup.tcl flow/%/place.tcl flow/%/clock.tcl
	@echo place $*
	@$(call level_env,$*) $(PNR) -log $(@D)/place.log flow/lib/place.tcl > /dev/null || (tail -5 $(@D)/place.log; exit 1)

# pictures and the floorplan check
doc/images/%_placed.png: $(BUILD)/%/placed.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	@echo picture $*
	@$(call level_env,$*) IMAGE=$@ IMAGE_WIDTH=480 DEF_FILE=$< $(PICTURE) flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1

$(foreach level,$(LEVELS),$(eval check-floorplan-$(level): $(BUILD)/$(level)/placed.def $(BUILD)/$(level)/floorplan.def ; \
	@$(call level_env,$(level)) DEF_FILE=$$< START_DEF=$(BUILD)/$(level)/floorplan.def $(CHECK_RUN) scripts/check_floorplan.tcl))

# a script of one's own in a level's layout environment, e.g.
# make script-hif_partition SCRIPT=scripts/clock_report.tcl
$(foreach level,$(LEVELS),$(eval script-$(level): ; @$$(call level_env,$(level)) $$(PNR) $$(SCRIPT)))

# clock tree, routing and final views
.PHONY: views bumps $(foreach s,cts grt route eco final gds picture-routed,$(addprefix $(s)-,$(LEVELS)))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/cts.def))
$(foreach level,$(LEVELS),$(eval grt-$(level): $(BUILD)/$(level)/grt.def))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/routed.def))
$(foreach level,$(LEVELS),$(eval eco-$(level): $(BUILD)/$(level)/eco.def))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/final.def))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/final.gds))

STAGE_DEPS := flow/lib/common.tcl flow/%/setup.tcl flow/%/clock.tcl

$(BUILD)/%/cts.def: $(BUILD)/%/placed.def flow/lib/cts.tcl flow/lib/shift.tcl scripts/clock_report.tcl $(STAGE_DEPS)
	@echo cts $*
	@$(call level_env,$*) $(PNR) -log $(@D)/cts.log flow/lib/cts.tcl > /dev/null || (tail -5 $(@D)/cts.log; exit 1)
	@$(call level_env,$*) SHIFT_STAGE=cts $(PNR) -log $(@D)/cts_shift.log flow/lib/shift.tcl > /dev/null || (tail -5 $(@D)/cts_shift.log; exit 1)
	@cat $(@D)/cts_metrics.txt $(@D)/cts_shift_metrics.txt

$(BUILD)/%/grt.def: $(BUILD)/%/cts.def flow/lib/grt.tcl
	@echo grt $*
	@$(call level_env,$*) $(PNR) -log $(@D)/grt.log flow/lib/grt.tcl > /dev/null || (tail -5 $(@D)/grt.log; exit 1)
	@cat $(@D)/grt_metrics.txt

# detailed routing and the routed ECO take the router's thread count
$(BUILD)/%/routed.def: $(BUILD)/%/grt.def flow/lib/route.tcl
	@echo route $*
	@$(call level_env,$*) $(PNR_ROUTE) -log $(@D)/route.log flow/lib/route.tcl > /dev/null || (tail -5 $(@D)/route.log; exit 1)
	@cat $(@D)/route_metrics.txt

# The routed repair runs a round for each mode, the first from the routed
# layout. The top repeats both: the second functional round takes back
# shift-mode hold buffers that cost functional setup, and the second shift
# round mends the few shift holds that this leaves.
ECO_ROUNDS_hif_partition = func shift
ECO_ROUNDS_hif_top = func shift func_final shift_final

$(BUILD)/%/eco.def: $(BUILD)/%/routed.def flow/lib/eco.tcl flow/%/eco.tcl
	@echo eco $*
	@from=routed; for round in $(ECO_ROUNDS_$*); do \
	  $(call level_env,$*) ECO_MODE=$${round%_final} ECO_ROUND=$$round ECO_FROM=$$from \
	    $(PNR_ROUTE) -log $(@D)/eco_$$round.log flow/lib/eco.tcl > /dev/null || (tail -5 $(@D)/eco_$$round.log; exit 1); \
	  cat $(@D)/eco_$${round}_metrics.txt; from=eco; done

$(BUILD)/%/final.def: $(BUILD)/%/eco.def flow/lib/final.tcl
	@echo final $*
	@$(call level_env,$*) $(PNR) -log $(@D)/final.log flow/lib/final.tcl > /dev/null || (tail -5 $(@D)/final.log; exit 1)
	@cat $(@D)/final_metrics.txt

# GDS from the final DEF, with the kit's cell layouts and, at the top, the
# partition's; the memories ship without a layout and stay empty
PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_hif_partition := $(CELL_GDS)
GDS_hif_top := $(CELL_GDS) $(BUILD)/hif_partition/final.gds
GDS_ARGS_hif_partition := --pins-drawn
GDS_EMPTY := 'fakeram*' 'fakeregfile*'

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/lib/gds.py $$(GDS_$$*)
	@echo gds $*
	@$(PYTHON_EXE) flow/lib/gds.py $< $@ $* --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(foreach m,$(MACROS_$*),$(call macro_lef,$(m))) $(EXTRA_LEFS_$*) \
	  --gds $(GDS_$*) --empty $(GDS_EMPTY) $(GDS_ARGS_$*) > $(@D)/gds.log 2>&1 || (tail -5 $(@D)/gds.log; exit 1)
	@tail -1 $(@D)/gds.log

# the partition's views for the top, each corner in a session of its own
$(BUILD)/hif_partition/abstract.lef: $(BUILD)/hif_partition/hif_partition_slow.lib
$(BUILD)/hif_partition/hif_partition_%.lib: $(BUILD)/hif_partition/final.def flow/lib/views.tcl
	@echo views hif_partition $*
	@$(call level_env,hif_partition) VIEW_CORNER=$* $(PNR) -log $(BUILD)/hif_partition/views_$*.log flow/lib/views.tcl > /dev/null || (tail -5 $(BUILD)/hif_partition/views_$*.log; exit 1)

views: $(PARTITION_VIEWS)

# the top's supply feed points for static IR, at the bump sites over the M9 grid
bumps: signoff/hif_top.bumps.toml
signoff/hif_top.bumps.toml: $(BUILD)/hif_top/final.def scripts/bump_map.py
	@python3 scripts/bump_map.py $< $@

doc/images/%_routed.png: $(BUILD)/%/final.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	@echo picture $* routed
	@$(call level_env,$*) IMAGE=$@ IMAGE_WIDTH=320 DEF_FILE=$< $(PICTURE) flow/lib/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1
	@convert $@ -colors 16 PNG8:$@
