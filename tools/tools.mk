# Tool commands for the Makefile

# Versions, which every stage stamp includes
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
ROUTER_VERSION := $(shell laypnr --version 2>/dev/null)
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# Synthesis
SYNTH_SCRIPT ?= tools/synth.tcl

# $(call synthesize,TOP,SDC,OUTPUT_DIR,RTL): netlist OUTPUT_DIR/TOP.v, reports beside it
synthesize = mkdir -p $(3) && \
	SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_DIR=$(3) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_RTL="$(4)" SYNTH_STD_LIBS="$(STD_LIBS_SS)" SYNTH_SRAM_LIBS="$(SRAM_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
	gatesyn $(SYNTH_SCRIPT) 2>&1 | tee $(3)/synth.log

# $(call synthesis_summary,OUTPUT_DIR): slack by the layout estimate, then by ideal clocks
synthesis_summary = { grep -h -E 'FLOW-04[0-2]' $(1)/synth.log; grep -h -E '^(cells|area|worst slack|total negative slack)' $(1)/results.txt; }

# Equivalence of a netlist with the RTL
EQUIVALENCE_INPUTS := tools/eqcheck.tcl tools/eqcheck_job.yaml
# $(call equivalence,TOP,NETLIST,STAGES_DIR,OUTPUT_DIR): OUTPUT_DIR/pass on a proof
equivalence = mkdir -p $(4) && \
	EQ_TOP=$(1) EQ_NETLIST=$(2) EQ_STAGES=$(3) EQ_DIR=$(4) EQ_THREADS=$(EQUIVALENCE_THREADS) \
	EQ_RTL="$(RTL_FILES)" EQ_CLOCKS="$(CLOCK_PORTS)" EQ_LIBS="$(STD_LIBS_SS) $(SRAM_LIBS)" EQ_WALL_S=$(EQUIVALENCE_WALL_S) \
	tclsh tools/eqcheck.tcl 2>&1 | tee $(4)/eqcheck.log

# Simulation
SIMULATOR := poppy sim
VERILATE := poppy verilate

# Place and route
ROUTER := laypnr -no_splash -exit

# Hand-off views: flow/abstract.tcl and flow/timing_model.tcl source this file
ROUTER_VIEW_SETTINGS := tools/view_settings.tcl

# Reset and scan shift checks
# scripts/reset_xcheck and scripts/scan_shift fill in {files} and {top}. A netlist runs
# without path delays and timing checks, since its cells are simulated without delays.
CHECK_SIMULATE_RTL := poppy sim -f {files} --top {top} --seed 1
CHECK_SIMULATE_GATES := poppy sim -nospecify -f {files} --top {top} --seed 1

# Gate-level runs of the power census
# scripts/power_census.py fills in {files}, {top} and {plusargs}, and for the second run of a test
# {saif}, {scope}, {from_ps} and {to_ps}: that run stops at the window's end and writes the toggles
# of the block's nets from the window's start, in ticks of the bench's 1 ps precision.
CENSUS_SIMULATE_GATES := poppy sim -nospecify -f {files} --top {top} --seed 1 --threads 4 {plusargs}
CENSUS_SIMULATE_WINDOW := --activity {saif} --activity-scope {scope} --activity-from {from_ps} -timeout {to_ps}

# Router options for the layout scripts
# flow/cts.tcl appends these to clock_tree_synthesis. The router's tree builder spends
# skew on timing unless it is bounded; the bound is in ps and includes its reserve for routing.
# It also takes the SDC's clock path slew limit as the aim of its leaves unless given one, so
# the leaves keep the libraries' 37.5 ps.
ROUTER_CTS_OPTIONS := -max_skew 30 -max_slew 37.5
