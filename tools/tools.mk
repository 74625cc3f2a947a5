# Tools of the flow, included by the Makefile; versions in tools/README.rst

# Synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHL* DLL*
SYNTH_ENV = DESIGN_NAME=$(DESIGN) NUM_BANKS=$(NUM_BANKS) \
	SYNTH_OUT_DIR=$(abspath $(SYNTH_DIR)) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIB_FILES="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL_FILES="$(SYNTH_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR)
SYNTH_CMD = env $(SYNTH_ENV) gatesyn tools/synth.tcl
SYNTH_KEY_FILES = tools/synth.tcl tools/tools.mk

# Layout: the stock flow runs its steps and our hooks in the router's shell
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE)
LAYOUT_RUN = $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit
# Last line of the global router's congestion summary in its log
ROUTE_SUMMARY_END = Tightest area

# Equivalence of the placed netlist with the RTL
EQUIV_CMD = tools/equivalence.sh
