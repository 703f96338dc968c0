LEVELS := hif_partition hif_top
BUILD ?= build

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := LVT RVT SLVT
STD_GROUPS := SEQ INVBUF SIMPLE AO OA
std_lib = $(firstword $(filter-out %_250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)_SS_nldm_2*.lib*)))
STD_LIBS := $(foreach vt,$(VTS),$(foreach group,$(STD_GROUPS),$(call std_lib,$(group),$(vt))))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# macros of each level
MACROS_hif_partition := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64
MACROS_hif_top := fakeram7_256x256
PARTITION_VIEWS := $(BUILD)/hif_partition/abstract.lef $(BUILD)/hif_partition/hif_partition_slow.lib
EXTRA_LEFS_hif_top = $(BUILD)/hif_partition/abstract.lef
EXTRA_LIBS_hif_top = $(wildcard $(BUILD)/hif_partition/hif_partition_slow.lib)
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
  MACRO_LEFS="$(foreach m,$(MACROS_$(1)),$(LEF_DIR)/$(m).lef) $(EXTRA_LEFS_$(1))" \
  STD_LIBS="$(STD_LIBS)" MACRO_LIBS="$(EXTRA_LIBS_$(1)) $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)" \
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

# floorplan, scan flops, placement
$(BUILD)/%/floorplan.def: $(BUILD)/%/synth.v $$(EXTRA_LEFS_$$*) flow/lib/floorplan.tcl flow/lib/common.tcl \
    flow/%/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl
	@echo floorplan $*
	@$(call level_env,$*) $(PNR) -log $(@D)/floorplan.log flow/lib/floorplan.tcl > /dev/null || (tail -5 $(@D)/floorplan.log; exit 1)

$(BUILD)/%/scan.def: $(BUILD)/%/floorplan.def flow/lib/scan.tcl
	@echo scan $*
	@$(call level_env,$*) $(PNR) -log $(@D)/scan.log flow/lib/scan.tcl > /dev/null || (tail -5 $(@D)/scan.log; exit 1)

$(BUILD)/%/placed.def: $(BUILD)/%/scan.def flow/lib/place.tcl flow/%/place.tcl flow/%/clock.tcl flow/%/eco.tcl
	@echo place $*
	@$(call level_env,$*) $(PNR) -log $(@D)/place.log flow/lib/place.tcl > /dev/null || (tail -5 $(@D)/place.log; exit 1)

# the partition's views for the top, from its placed database
$(PARTITION_VIEWS): $(BUILD)/hif_partition/placed.def flow/lib/views.tcl
	@echo views hif_partition
	@$(call level_env,hif_partition) $(PNR) -log $(BUILD)/hif_partition/views.log flow/lib/views.tcl > /dev/null || (tail -5 $(BUILD)/hif_partition/views.log; exit 1)

# pictures and the floorplan check
doc/images/%_placed.png: $(BUILD)/%/placed.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	@echo picture $*
	@$(call level_env,$*) IMAGE=$@ IMAGE_WIDTH=480 DEF_FILE=$< $(PICTURE) flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1

$(foreach level,$(LEVELS),$(eval check-floorplan-$(level): $(BUILD)/$(level)/placed.def ; \
	@$(call level_env,$(level)) DEF_FILE=$$< $(CHECK_RUN) scripts/check_floorplan.tcl))
