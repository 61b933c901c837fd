# Tool command lines

THREADS ?= 5

# Synthesis
SYNTH_VERSION = gatesyn --version
SYNTH = gatesyn --run-record $(RESULTS_DIR)/synth.run.json $(TOOLS_DIR)/synth.tcl
SYNTH_SCRIPTS = $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/synth_setup.tcl
UNIT_CELLS = gatesyn $(TOOLS_DIR)/unit_cells.tcl

# Place and route
PNR_VERSION = laypnr -version
PNR = laypnr -threads $(THREADS) -no_splash -exit
export PNR_SETTINGS_TCL = $(TOOLS_DIR)/pnr_settings.tcl

# Simulation
SIM_VERSION = poppy --version
SIM = poppy sim

# Equivalence
EQUIV_VERSION = eqcheck --version
EQUIV = $(TOOLS_DIR)/equivalence.sh
EQUIV_SCRIPTS = $(TOOLS_DIR)/equivalence.sh

.PHONY: print-versions
print-versions:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)

# Clock tree, routing and final stages
# These stages take eight threads whatever THREADS is set to.
ROUTE_THREADS = 8
PNR_ROUTE = laypnr -threads $(ROUTE_THREADS) -no_splash -exit
