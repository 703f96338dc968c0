# hand-off views of both levels from their final layouts
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_RUN ?= local
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)$(shell git diff --quiet HEAD -- || echo -dirty)
STA ?= sta

# The fresh sessions must give each mode's signed-off slack, and the
# partition's view at the top the flat timing of its boundary.
HANDOFF_SLACK_PS = 3
HANDOFF_PORT_PS = 0.5
HANDOFF_BOUNDARY_PS = 10
HANDOFF_FLAT_DIR = $(HANDOFF_DIR)/flat
TIMER = $(STA) -no_splash -exit
STD_LIBS_slow = $(STD_LIBS_SLOW)
STD_LIBS_typical = $(STD_LIBS_TYPICAL)
STD_LIBS_fast = $(STD_LIBS_FAST)

# libraries of a level at a corner, the partition's by its hand-off view
handoff_libs = $(STD_LIBS_$(2)) $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib) \
  $(if $(filter hif_top,$(1)),$(HANDOFF_DIR)/hif_partition/hif_partition_$(2).lib)
handoff_partition_libs = $(if $(filter hif_top,$(1)),$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/hif_partition/hif_partition_$(corner).lib))
# The top has no Liberty view, because a model written from its ports
# leaves out the derate of its own clock insertion and its port exceptions.
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef \
  $(if $(filter hif_partition,$(1)),$(foreach corner,$(CORNERS),_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS = $(foreach level,$(LEVELS),$(call handoff_views,$(level)))

.PHONY: handoff handoff-check
handoff: $(HANDOFF_DIR)/manifest.tsv

# files as the flow wrote them
$(HANDOFF_DIR)/%.gds:
	@mkdir -p $(@D)
	cp $(BUILD)/$(notdir $*)/final.gds $@
$(HANDOFF_DIR)/%.v:
	@mkdir -p $(@D)
	cp $(BUILD)/$(notdir $*)/final.v $@
$(HANDOFF_DIR)/hif_partition/hif_partition.lef: $(BUILD)/hif_partition/abstract.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/hif_partition/hif_partition_%.lib: $(BUILD)/hif_partition/hif_partition_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(foreach level,$(LEVELS),$(eval $(HANDOFF_DIR)/$(level)/$(level).gds: $(BUILD)/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval $(HANDOFF_DIR)/$(level)/$(level).v: $(BUILD)/$(level)/final.v))

# Parasitics are extracted as the sign-off extracts them. The header's date
# is emptied because the extraction writes the time of day into it, and the
# same DEF must give the same file.
$(HANDOFF_DIR)/%.spef: flow/handoff/extract.tcl
	@mkdir -p $(@D)
	@echo "handoff: parasitics of $(notdir $*)"
	@$(call level_env,$(notdir $*)) DEF_FILE=$(BUILD)/$(notdir $*)/final.def SPEF_FILE=$@ \
	  $(CHECK_RUN) flow/handoff/extract.tcl > $(@:.spef=.spef.log) 2>&1 || (tail -5 $(@:.spef=.spef.log); rm -f $@; exit 1)
	@sed -i '1,10s/^\*DATE ".*"$$/*DATE ""/' $@
$(foreach level,$(LEVELS),$(eval $(HANDOFF_DIR)/$(level)/$(level).spef: $(BUILD)/$(level)/final.def))

# the top's abstract for the chip floorplan
$(HANDOFF_DIR)/hif_top/hif_top.lef: $(BUILD)/hif_top/final.def flow/handoff/abstract.tcl
	@mkdir -p $(@D)
	@echo "handoff: abstract of hif_top"
	@$(call level_env,hif_top) LEF_OUT=$@ $(PNR) -log $(@D)/abstract.log flow/handoff/abstract.tcl > /dev/null \
	  || (tail -5 $(@D)/abstract.log; exit 1)

# Each mode and corner is timed with the project's constraints, which are
# then written out with the port delays in numbers.
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/timing/$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef \
    $(call handoff_partition_libs,$(1)) flow/handoff/timing.tcl constraints/$(1)_$(2).sdc
	@mkdir -p $$(@D)
	@echo "handoff: constraints of $(1), $(2) mode, $(3) corner"
	@LEVEL=$(1) LIBS="$(call handoff_libs,$(1),$(3))" NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC=constraints/$(1)_$(2).sdc RAW_SDC=$$(@:.txt=.raw.sdc) \
	  TIMING_OUT=$$@ $(TIMER) flow/handoff/timing.tcl > $$(@:.txt=.log) 2>&1 || (tail -5 $$(@:.txt=.log); exit 1)

$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_DIR)/$(1)/timing/$(2)_$(3).txt flow/handoff/sdc_numbers.py
	@python3 flow/handoff/sdc_numbers.py $$(<:.txt=.raw.sdc) $$(<:.txt=.raw.sdc).arrivals $$@ \
	  --title "$(1), $(2) mode, $(3) corner: constraints/$(1)_$(2).sdc as timed on the final layout"

# the fresh session: hand-off netlist, parasitics and constraints, the kit's libraries
$(HANDOFF_DIR)/check/$(1)_$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
    $(HANDOFF_DIR)/$(1)/$(1).spef $(call handoff_partition_libs,$(1)) flow/handoff/timing.tcl
	@mkdir -p $$(@D)
	@echo "handoff-check: $(1), $(2) mode, $(3) corner"
	@LEVEL=$(1) LIBS="$(call handoff_libs,$(1),$(3))" NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC=$$< TIMING_OUT=$$@ \
	  $(TIMER) flow/handoff/timing.tcl > $$(@:.txt=.log) 2>&1 || (tail -5 $$(@:.txt=.log); exit 1)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# manifest
handoff_mode = $(strip $(foreach mode,$(HANDOFF_MODES),$(if $(findstring _$(mode)_,$(notdir $(1))),$(mode))))
handoff_source = $(strip $(if $(filter %.spef,$(1)),$(BUILD)/$(2)/final.def,\
  $(if $(filter %.sdc,$(1)),constraints/$(2)_$(call handoff_mode,$(1)).sdc,\
  $(if $(filter hif_partition/hif_partition.lef,$(1:$(HANDOFF_DIR)/%=%)),$(BUILD)/hif_partition/abstract.lef,\
  $(if $(filter hif_partition/%.lib,$(1:$(HANDOFF_DIR)/%=%)),$(BUILD)/hif_partition/$(notdir $(1)),\
  $(if $(filter %.lef,$(1)),$(BUILD)/$(2)/final.odb,\
  $(BUILD)/$(2)/final$(suffix $(1))))))))

$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_VIEWS) flow/handoff/manifest.py
	@python3 flow/handoff/manifest.py --root $(HANDOFF_DIR) --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) --output $@ \
	  $(foreach level,$(LEVELS),$(foreach view,$(call handoff_views,$(level)),$(view)=$(call handoff_source,$(view),$(level))))

HANDOFF_CHECKS = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(HANDOFF_DIR)/check/$(level)_$(mode)_$(corner).txt)))
handoff_flat_env = FLAT_MODE=func FLAT_CORNER=$(1) FLAT_DIR=$(HANDOFF_FLAT_DIR) PARTITIONS="$(FLAT_PARTITIONS)" \
  TOP_NETLIST=$(HANDOFF_DIR)/hif_top/hif_top.v TOP_SPEF=$(HANDOFF_DIR)/hif_top/hif_top.spef \
  PARTITION_NETLIST=$(HANDOFF_DIR)/hif_partition/hif_partition.v PARTITION_SPEF=$(HANDOFF_DIR)/hif_partition/hif_partition.spef \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(foreach m,$(FLAT_MACROS),$(LEF_DIR)/$(m).lef)" \
  STD_LIBS="$(FLAT_LIBS_$(1))" MACRO_LIBS="$(foreach m,$(FLAT_MACROS),$(LIB_DIR)/$(m).lib)" \
  SDC_FILE=constraints/hif_top_func.sdc BOUNDARY_PATHS=1

$(HANDOFF_FLAT_DIR)/func_%.txt: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v $(HANDOFF_DIR)/$(level)/$(level).spef) \
    scripts/checks/flat_timing.tcl
	@mkdir -p $(@D)
	@echo "handoff-check: flat timing, $*"
	@$(call handoff_flat_env,$*) timeout $(FLAT_TIMEOUT) $(PNR) scripts/checks/flat_timing.tcl > $(@D)/func_$*.log 2>&1 \
	  || (tail -3 $(@D)/func_$*.log; exit 1)

handoff-check: $(HANDOFF_CHECKS) $(HANDOFF_FLAT_DIR)/func_slow.txt $(HANDOFF_FLAT_DIR)/func_fast.txt flow/handoff/compare.py
	@python3 flow/handoff/compare.py --handoff $(HANDOFF_DIR) --reports $(REPORTS) --flat $(HANDOFF_FLAT_DIR) \
	  --levels $(LEVELS) --modes $(HANDOFF_MODES) --slack-ps $(HANDOFF_SLACK_PS) --port-ps $(HANDOFF_PORT_PS) \
	  --boundary-ps $(HANDOFF_BOUNDARY_PS) > $(HANDOFF_DIR)/check/summary.txt; \
	  status=$$?; cat $(HANDOFF_DIR)/check/summary.txt; exit $$status

# A repeated run is held to the manifest of the run it repeats, file by file,
# e.g. make handoff-compare HANDOFF_REFERENCE=release/manifest.tsv
ifneq ($(filter handoff-compare,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_REFERENCE),)
$(error handoff-compare: HANDOFF_REFERENCE must name the reference manifest)
endif
endif

.PHONY: handoff-compare
handoff-compare: $(HANDOFF_DIR)/manifest.tsv flow/handoff/manifest_compare.py
	@python3 flow/handoff/manifest_compare.py $< $(HANDOFF_REFERENCE)
