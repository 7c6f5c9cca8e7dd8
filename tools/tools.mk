# TOOLS
# The only place where the tools are named. The Makefile and the flow scripts use these variables.

THREADS ?= 8

# SYNTHESIS
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD     = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The router reads OpenROAD's command set; pictures are drawn by openroad itself, which reads the DEF.
PNR          := laypnr
PNR_HOOKS    := tools/router.tcl
PNR_CMD       = $(PNR) -exit -no_splash
export ROUTER_HOOKS := $(PNR_HOOKS)
VIEWER_CMD    = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# SIMULATION
SIM          := poppy
SIM_CMD       = $(SIM) sim -nospecify
SIM_THREADS   = --threads $(1) --build-threads $(1)

# EQUIVALENCE
EQUIV        := eqcheck
EQUIV_CMD     = $(EQUIV) --config

# STATIC TIMING AND CHECKS
STA_CMD       = openroad -exit -no_splash
