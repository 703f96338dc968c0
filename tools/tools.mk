# synthesis
GATESYN ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH = $(GATESYN) $(SYNTH_SCRIPT)

# layout (takes OpenROAD's Tcl)
LAYPNR ?= laypnr
PNR_THREADS ?= 4
PNR = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit
ROUTE_THREADS ?= 8
PNR_ROUTE = $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit
PNR_HOOKS ?= $(CURDIR)/tools/hooks

# pictures and own checks
OPENROAD ?= openroad
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit
CHECK_RUN = $(OPENROAD) -no_splash -exit

# simulation, equivalence and sign-off
POPPY ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

# functional-mode equivalence of a level's final netlist (gatesyn's
# reference, eqcheck's proof); only exit 0 passes
EQUIV_CLOCKS_hif_partition := clk_core
EQUIV_CLOCKS_hif_top := clk_core hclk
equiv-%:
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equiv.sh $* $(BUILD)/$* "$(RTL_$*)" \
	  "$(STD_LIBS)" "$(call macro_libs,$*,slow)" "$(MACROS_$*) $(BLACKBOXES_$*)" $(EQUIV_CLOCKS_$*)
