# synthesis
GATESYN ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH = $(GATESYN) $(SYNTH_SCRIPT)

# layout (takes OpenROAD's Tcl)
LAYPNR ?= laypnr
PNR_THREADS ?= 4
PNR = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit
PNR_HOOKS ?= $(CURDIR)/tools/hooks

# pictures and own checks
OPENROAD ?= openroad
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit
CHECK_RUN = $(OPENROAD) -no_splash -exit

# simulation, equivalence and sign-off
POPPY ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
