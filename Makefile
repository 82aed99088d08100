# Captiva-BQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all libs synth lane-synth equivalence equivalence-placed clean FORCE

BUILD ?= build
TOP := captiva_bq

# Outlines: one set of scripts builds two layouts of the one design, each in a build folder of
# its own. OUTLINE=block (the default) is the block of releases 1.0 to 1.6, closed at the 1.2 GHz
# grade and signed off at both grades as captiva_bq and captiva_bq_1200; OUTLINE=compact is the
# compact derivative, synthesized, closed and signed off at the 1.067 GHz grade as
# captiva_bq_compact. flow/outline_OUTLINE.tcl holds each outline's settings, and the outline's
# pins, bump map, SRAM clock leads and power sources carry its suffix.
OUTLINE ?= block
OUTLINES := block compact
export FLOW_OUTLINE := $(OUTLINE)
OUTLINE_SETTINGS := flow/outline_$(OUTLINE).tcl
ifeq ($(OUTLINE),block)
LAYOUT_DIR := $(BUILD)
OUTLINE_SUFFIX :=
LAYOUT_GRADE := 1200
GRADES := 1067 1200
SIGNOFF_NAMES := $(TOP) $(TOP)_1200
else ifeq ($(OUTLINE),compact)
LAYOUT_DIR := $(BUILD)/compact
OUTLINE_SUFFIX := _compact
LAYOUT_GRADE := 1067
GRADES := 1067
SIGNOFF_NAMES := $(TOP)_compact
else
$(error OUTLINE is block or compact, not $(OUTLINE))
endif
# The layout's name, which its sign-off level and hand-off files carry
LAYOUT_NAME := $(TOP)$(OUTLINE_SUFFIX)
PIN_FILE := flow/pins$(OUTLINE_SUFFIX).csv
BUMP_FILE := flow/bumps$(OUTLINE_SUFFIX).csv
SRAM_LEAD_FILE := flow/sram_leads$(OUTLINE_SUFFIX).csv
SOURCES_FILE := signoff/$(LAYOUT_NAME).sources.toml

DESIGN_FILE := design.json
SIGNOFF_NAME := $(LAYOUT_NAME)

all: synth

# Design sources, as the design file lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
CLOCK_PORTS := clk apb_pclk
FUNC_SDC := constraints/captiva_bq_func.sdc
SDC_FILES := constraints/captiva_bq_grades.sdc constraints/captiva_bq_common.sdc constraints/captiva_bq_func.sdc \
	constraints/captiva_bq_shift.sdc

# Speed grades: the block's layout is closed at the 1.2 GHz grade and signed off at both, the
# compact derivative's at 1.067 GHz alone (the outlines above set LAYOUT_GRADE and GRADES).
# constraints/captiva_bq_grades.sdc gives each grade's period; SPEED_GRADE picks one.
export SPEED_GRADE := $(LAYOUT_GRADE)

# The layout scripts extract parasitics in OpenROAD, as sign-off does (flow/extract.tcl).
EXTRACTOR_VERSION := $(shell openroad -version 2>/dev/null)

# Kit views
# The kit is found under the flow installation
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef

# Threshold flavours that synthesis may mix (L, R, SL)
VT_MIX ?= L R SL

# $(call std_libs,CORNER): the standard cell Liberty of every flavour in VT_MIX
std_libs = $(foreach vt,$(VT_MIX),\
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
STD_LIBS_SS := $(call std_libs,SS)
STD_LIBS_TT := $(call std_libs,TT)
STD_LIBS_FF := $(call std_libs,FF)
CELL_LEFS := $(foreach vt,$(VT_MIX),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SRAM views, read from run-time copies without power
SRAM_TYPES := fakeram_256x128 fakeram7_256x32 fakeram7_64x256
SRAM_LIBS := $(SRAM_TYPES:%=$(BUILD)/libs/%.lib)
SRAM_LEFS := $(SRAM_TYPES:%=$(KIT_LEF_DIR)/%.lef)

# Thread counts, pinned
SYNTH_THREADS := 4
EQUIVALENCE_THREADS := 4
EQUIVALENCE_WALL_S := 3600

include tools/tools.mk

# Timing of a netlist with ideal clocks and no wires, by the open timer
# $(call netlist_timing,TOP,NETLIST,SDC,LIBS,REPORT)
netlist_timing = TIMING_TOP=$(1) TIMING_NETLIST=$(2) TIMING_SDC=$(3) TIMING_LIBS="$(4)" TIMING_REPORT=$(5) \
	sta -no_splash -exit scripts/netlist_timing.tcl

# Content stamps
# A stage depends on a stamp that is rewritten only when the content of its
# inputs or its settings change, so a touched file redoes nothing.
# $(call stamp,FILES,SETTINGS), as the recipe of a stamp target. The new digest goes to a file
# named by the shell's process, because both layouts' builds run side by side and can stamp a
# shared target at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "stamp: $@ changed"; fi
endef

FORCE:

# Synthesis, equivalence and SRAM views

# SRAM Liberty without internal power and leakage
libs: $(SRAM_LIBS)

$(BUILD)/libs/inputs.sha256: FORCE
	$(call stamp,scripts/strip_sram_power.py $(SRAM_TYPES:%=$(KIT_LIB_DIR)/%.lib))

$(SRAM_LIBS): $(BUILD)/libs/inputs.sha256
	@python3 scripts/strip_sram_power.py $(@D) $(KIT_LIB_DIR)/$(@F)

# Whole design at the slow corner
SYNTH_DIR := $(LAYOUT_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) $(SRAM_LIBS) tools/synth.tcl tools/tools.mk

synth: $(SYNTH_DIR)/count.txt $(SYNTH_DIR)/timing.txt

$(SYNTH_DIR)/inputs.sha256: FORCE $(RTL_FILES) | $(SRAM_LIBS)
	$(call stamp,$(SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(VT_MIX) $(STD_LIBS_SS) grade $(LAYOUT_GRADE))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@$(call synthesize,$(TOP),$(FUNC_SDC),$(SYNTH_DIR),$(RTL_FILES))

$(SYNTH_DIR)/count.txt: $(SYNTH_NETLIST) scripts/count_cells.py
	@python3 scripts/count_cells.py --max-slvt-percent 25 --liberty $(STD_LIBS_SS) $(SRAM_LIBS) -- $< | tee $@
	@$(call synthesis_summary,$(SYNTH_DIR)) | tee -a $@

$(SYNTH_DIR)/timing.txt: $(SYNTH_NETLIST) scripts/netlist_timing.tcl
	@$(call netlist_timing,$(TOP),$<,$(FUNC_SDC),$(STD_LIBS_SS) $(SRAM_LIBS),$@)

# One distance lane alone, at the slow corner and the core period
LANE_DIR := $(BUILD)/lane-synth
LANE_SDC := constraints/bq_lane.sdc
LANE_SDC_FILES := constraints/captiva_bq_grades.sdc $(LANE_SDC)
LANE_RTL := rtl/bq_pkg.sv rtl/bq_clock_gate.sv rtl/bq_lane.sv

lane-synth: $(LANE_DIR)/count.txt $(LANE_DIR)/timing.txt

$(LANE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(LANE_RTL) $(LANE_SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTHESIS_VERSION) $(VT_MIX) $(STD_LIBS_SS) grade $(SPEED_GRADE))

$(LANE_DIR)/bq_lane.v: $(LANE_DIR)/inputs.sha256
	@$(call synthesize,bq_lane,$(LANE_SDC),$(LANE_DIR),$(LANE_RTL))

$(LANE_DIR)/count.txt: $(LANE_DIR)/bq_lane.v scripts/count_cells.py
	@python3 scripts/count_cells.py --max-slvt-percent 25 --liberty $(STD_LIBS_SS) -- $< | tee $@
	@$(call synthesis_summary,$(LANE_DIR)) | tee -a $@

$(LANE_DIR)/timing.txt: $(LANE_DIR)/bq_lane.v scripts/netlist_timing.tcl
	@$(call netlist_timing,bq_lane,$<,$(LANE_SDC),$(STD_LIBS_SS),$@)

# Synthesized netlist against the RTL
EQ_DIR := $(LAYOUT_DIR)/equivalence/synth

equivalence: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha256: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(RTL_FILES) $(SRAM_LIBS) $(EQUIVALENCE_INPUTS),$(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION) $(STD_LIBS_SS))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	@$(call equivalence,$(TOP),$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(EQ_DIR))

# Design file of the 1.2 GHz grade, generated from design.json
.PHONY: design-grades design-grades-bad-input
GRADE_DESIGN := designs/captiva_bq_1200.json

design-grades:
	python3 scripts/grade_design.py --check --out $(GRADE_DESIGN)

# The check must refuse a grade design file whose core period was left at the other grade's.
design-grades-bad-input:
	@echo "design-grades-bad-input: expecting the check to fail"
	@mkdir -p $(BUILD)/checks/design_grades
	@sed 's/"period_ns": 0.833/"period_ns": 0.937/' $(GRADE_DESIGN) > $(BUILD)/checks/design_grades/captiva_bq_1200.json
	@if python3 scripts/grade_design.py --check --out $(BUILD)/checks/design_grades/captiva_bq_1200.json; then \
		echo "design-grades-bad-input: FAIL, the check passed a bad input"; exit 1; \
	else \
		echo "design-grades-bad-input: the check failed, as it must"; \
	fi

# Floorplan, placement and layout
.PHONY: floorplan place ci-flow bumps grid-estimate check-floorplan check-floorplan-bad check-floorplan-offchain-bad picture clean-pnr \
	cts route eco gds handoff views signoff-files route-picture readme-picture

PNR_DIR := $(LAYOUT_DIR)/pnr
PNR_RESULTS := $(PNR_DIR)/results
PNR_REPORTS := $(PNR_DIR)/reports
PNR_LOGS := $(PNR_DIR)/logs
PLACED_ODB := $(PNR_RESULTS)/4_place.odb
PLACED_DEF := $(PNR_RESULTS)/4_place.def
PLACED_NETLIST := $(PNR_RESULTS)/4_place.v
SCAN_CHAINS := $(PNR_RESULTS)/scan_chains.csv
# The clock step orders the chains again by clock arrival and writes the order that the layout keeps.
SCAN_CHAINS_FINAL := $(PNR_RESULTS)/scan_chains_final.csv
PLACED_PICTURE := $(PNR_DIR)/$(LAYOUT_NAME)_placed.png
PNR_COMMON := flow/settings.tcl $(OUTLINE_SETTINGS) flow/setup.tcl flow/extract.tcl $(SRAM_LEAD_FILE) $(SDC_FILES)
SHIFT_SDC := constraints/captiva_bq_shift.sdc
CTS_ODB := $(PNR_RESULTS)/5_cts.odb
ROUTE_ODB := $(PNR_RESULTS)/6_route.odb

# Final layout, as sign-off and the hand-off read it
ROUTE_DIR := $(LAYOUT_DIR)/route
ROUTED_DEF := $(ROUTE_DIR)/$(TOP).def
ROUTED_NETLIST := $(ROUTE_DIR)/$(TOP).v
FINAL_ODB := $(ROUTE_DIR)/$(TOP).odb
ROUTED_PICTURE := $(ROUTE_DIR)/$(LAYOUT_NAME)_routed.png

# $(call pnr_stage,SCRIPT,LOG): one stage of the flow in a fresh session of the router
pnr_stage = mkdir -p $(PNR_LOGS) && \
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	FLOW_RESULTS=$(PNR_RESULTS) FLOW_REPORTS=$(PNR_REPORTS) FLOW_ROUTE_DIR=$(ROUTE_DIR) \
	FLOW_CTS_OPTIONS='$(ROUTER_CTS_OPTIONS)' MACRO_LIB_DIR=$(BUILD)/libs $(ROUTER) $(1) 2>&1 | tee $(PNR_LOGS)/$(2).log

# Each stage saves its database and restarts only when its own script,
# the settings or the stage before it change.
floorplan: $(PNR_RESULTS)/3_grid.odb
place: $(PLACED_ODB) $(PLACED_PICTURE)

$(PNR_DIR)/floorplan.sha256: FORCE | $(SYNTH_NETLIST) $(SRAM_LIBS)
	$(call stamp,$(PNR_COMMON) flow/floorplan.tcl $(PIN_FILE) $(SYNTH_NETLIST),$(ROUTER_VERSION) grade $(LAYOUT_GRADE))

$(PNR_RESULTS)/1_floorplan.odb $(PNR_RESULTS)/1_floorplan.def &: $(PNR_DIR)/floorplan.sha256
	$(call pnr_stage,flow/floorplan.tcl,1_floorplan)

$(PNR_DIR)/scan_swap.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/scan_swap.tcl,$(ROUTER_VERSION))

$(PNR_RESULTS)/2_scan_swap.odb: $(PNR_RESULTS)/1_floorplan.odb $(PNR_DIR)/scan_swap.sha256
	$(call pnr_stage,flow/scan_swap.tcl,2_scan_swap)

$(PNR_DIR)/grid.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/pdn.tcl $(BUMP_FILE),$(ROUTER_VERSION))

$(PNR_RESULTS)/3_grid.odb: $(PNR_RESULTS)/2_scan_swap.odb $(PNR_DIR)/grid.sha256
	$(call pnr_stage,flow/pdn.tcl,3_grid)

$(PNR_DIR)/place.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/vt_recover.tcl,$(ROUTER_VERSION))

$(PLACED_ODB) $(PLACED_DEF) $(PLACED_NETLIST) $(SCAN_CHAINS) &: $(PNR_RESULTS)/3_grid.odb $(PNR_DIR)/place.sha256
	$(call pnr_stage,flow/place.tcl,4_place)

# Pins of the compact derivative, spread by script from the block's along the edges of its own
# outline, in the block's order, on the same sides, layers and shapes
.PHONY: pins
pins:
	$(if $(OUTLINE_SUFFIX),,$(error pins: the block's pins stand as release 1.3 placed them))
	python3 scripts/spread_pins.py --to-outline $(OUTLINE_SETTINGS) --lef $(SRAM_LEFS) --out $(PIN_FILE)

# Bump map and power sources of the outline, from its settings
MAKE_BUMPS = python3 scripts/make_bumps.py

bumps:
	$(MAKE_BUMPS) --outline $(OUTLINE_SETTINGS) --bumps $(BUMP_FILE) --sources $(SOURCES_FILE)

# The bad input is the outline with a core 40 um narrower, which holds two columns of bumps, four a rail.
BUMPS_BAD_DIR := $(LAYOUT_DIR)/checks/bumps_bad
.PHONY: bumps-bad-input

bumps-bad-input:
	@echo "bumps-bad-input: expecting the bump script to fail on a core too small for six bumps a rail"
	@mkdir -p $(BUMPS_BAD_DIR)
	@awk '$$1 == "set" && $$2 == "core_width" {$$3 = $$3 - 40} {print}' $(OUTLINE_SETTINGS) > $(BUMPS_BAD_DIR)/outline.tcl
	@! cmp -s $(OUTLINE_SETTINGS) $(BUMPS_BAD_DIR)/outline.tcl
	@if $(MAKE_BUMPS) --outline $(BUMPS_BAD_DIR)/outline.tcl --bumps $(BUMPS_BAD_DIR)/bumps.csv \
		--sources $(BUMPS_BAD_DIR)/sources.toml > $(BUMPS_BAD_DIR)/make_bumps.log 2>&1; then \
		cat $(BUMPS_BAD_DIR)/make_bumps.log; echo "bumps-bad-input: FAIL, the script passed a bad input"; exit 1; \
	elif ! grep -q "^make_bumps: FAIL, 4 VDD bumps" $(BUMPS_BAD_DIR)/make_bumps.log; then \
		cat $(BUMPS_BAD_DIR)/make_bumps.log; echo "bumps-bad-input: FAIL, the script failed, but not on the count"; exit 1; \
	else \
		cat $(BUMPS_BAD_DIR)/make_bumps.log; echo "bumps-bad-input: the script failed on the count, as it must"; \
	fi

# Static drop of the placed grid at an assumed activity, for sizing the straps
grid-estimate: $(PLACED_ODB)
	$(call pnr_stage,flow/grid_estimate.tcl,grid_estimate)

# Layout picture of the placed design
$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ \
		openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(PNR_LOGS)/picture.log
	test -s $@

picture: $(PLACED_PICTURE)

# Congestion of the repaired global route, estimated from the router's guides against the kit's
# tracks, with the usage of the west strip, the centre column and the east side
CONGESTION_PICTURE := $(PNR_DIR)/$(LAYOUT_NAME)_congestion.png
.PHONY: congestion-picture

congestion-picture: $(PLACED_DEF)
	python3 scripts/congestion_picture.py --guide $(PNR_RESULTS)/6_global_repaired.guide --def $(PLACED_DEF) \
		--lef $(TECH_LEF) $(SRAM_LEFS) --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --columns \
		--out $(CONGESTION_PICTURE) 2>&1 | tee $(PNR_REPORTS)/congestion_picture.txt

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECKER = python3 scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
CHECK_FLOORPLAN = $(FLOORPLAN_CHECKER) --outline $(OUTLINE_SETTINGS) --bumps $(BUMP_FILE) --sources $(SOURCES_FILE)
.PHONY: check-floorplan-compact-bad check-floorplan-block-rule-bad

check-floorplan: $(PLACED_DEF) $(SCAN_CHAINS) $(PNR_RESULTS)/1_floorplan.def
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --floorplan-def $(PNR_RESULTS)/1_floorplan.def \
		--chains $(SCAN_CHAINS) | tee $(PNR_REPORTS)/check_floorplan.txt

# The block's cases are held to the block's outline whatever OUTLINE names.
CHECK_BLOCK_FLOORPLAN = $(FLOORPLAN_CHECKER) --outline flow/outline_block.tcl

# The check must fail on a layout with a flipped bank, a pin on the wrong edge and unbalanced chains.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad:
	@echo "check-floorplan-bad: expecting failures on $(BAD_CASE), under the block's outline"
	@if $(CHECK_BLOCK_FLOORPLAN) --def $(BAD_CASE)/placed.def --chains $(BAD_CASE)/scan_chains.csv \
		--bumps $(BAD_CASE)/bumps.csv --sources $(BAD_CASE)/sources.toml; then \
		echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	else \
		echo "check-floorplan-bad: the check failed, as it must"; \
	fi

# The check must fail on a functional flop off its chain, and report the spare flops apart.
OFFCHAIN_CASE := tests/cases/floorplan_offchain
check-floorplan-offchain-bad:
	@echo "check-floorplan-offchain-bad: expecting a failure on $(OFFCHAIN_CASE), under the block's outline"
	@if output=$$($(CHECK_BLOCK_FLOORPLAN) --def $(OFFCHAIN_CASE)/placed.def --chains $(OFFCHAIN_CASE)/scan_chains.csv \
		--bumps $(OFFCHAIN_CASE)/bumps.csv --sources $(OFFCHAIN_CASE)/sources.toml); then \
		echo "$$output"; echo "check-floorplan-offchain-bad: the check passed a bad layout"; exit 1; \
	fi; \
	echo "$$output"; \
	if ! grep -q '^check_floorplan: FAIL every flop scanned: .*u_collector\.count_q' <<< "$$output"; then \
		echo "check-floorplan-offchain-bad: the check failed, but not on the off-chain flop"; exit 1; \
	elif ! grep -q '^check_floorplan: NOTE spare flops: 2 .*spare_collector_1_flop_0, spare_sequencer_0_flop_0' <<< "$$output"; then \
		echo "check-floorplan-offchain-bad: the check did not report the spare flops apart"; exit 1; \
	else \
		echo "check-floorplan-offchain-bad: the check failed on the off-chain flop, as it must"; \
	fi

# The derivative's case, cut from its placement by the case's make_case.py, must fail on each planted
# fault and on nothing else, under the derivative's outline.
COMPACT_BAD_CASE := tests/cases/floorplan_bad_compact
COMPACT_BAD_ITEMS := outline,utilisation at synthesis,macro orientation,pin sides,bump map,chain balance
check-floorplan-compact-bad:
	@echo "check-floorplan-compact-bad: expecting failures on $(COMPACT_BAD_CASE), under the compact outline, on: $(COMPACT_BAD_ITEMS)"
	@if output=$$($(FLOORPLAN_CHECKER) --outline flow/outline_compact.tcl --def $(COMPACT_BAD_CASE)/placed.def \
		--floorplan-def $(COMPACT_BAD_CASE)/floorplan.def --chains $(COMPACT_BAD_CASE)/scan_chains.csv \
		--bumps $(COMPACT_BAD_CASE)/bumps.csv --sources $(COMPACT_BAD_CASE)/sources.toml); then \
		echo "$$output"; echo "check-floorplan-compact-bad: the check passed a bad layout"; exit 1; \
	fi; \
	echo "$$output"; \
	status=0; \
	IFS=, read -r -a items <<< "$(COMPACT_BAD_ITEMS)"; \
	for item in "$${items[@]}"; do \
		if ! grep -q "^check_floorplan: FAIL $$item:" <<< "$$output"; then \
			echo "check-floorplan-compact-bad: no failure on $$item"; status=1; \
		fi; \
	done; \
	failed=$$(sed -n 's/^check_floorplan: FAIL \([^:]*\):.*/\1/p' <<< "$$output"); \
	while read -r item; do \
		if [[ ",$(COMPACT_BAD_ITEMS)," != *",$$item,"* ]]; then \
			echo "check-floorplan-compact-bad: unexpected failure on $$item"; status=1; \
		fi; \
	done <<< "$$failed"; \
	if [ $$status -ne 0 ]; then \
		echo "check-floorplan-compact-bad: FAIL, the check did not fail on exactly the planted faults"; exit 1; \
	fi; \
	echo "check-floorplan-compact-bad: the check failed on each planted fault and nothing else, as it must"

# The block's outline and utilisation rules must reject the derivative's placed layout.
COMPACT_RESULTS := $(BUILD)/compact/pnr/results
check-floorplan-block-rule-bad: $(COMPACT_RESULTS)/4_place.def $(COMPACT_RESULTS)/scan_chains.csv $(COMPACT_RESULTS)/1_floorplan.def
	@echo "check-floorplan-block-rule-bad: expecting failures on outline and utilisation at synthesis, with the block's outline on $(COMPACT_RESULTS)/4_place.def"
	@if output=$$($(CHECK_BLOCK_FLOORPLAN) --def $(COMPACT_RESULTS)/4_place.def --floorplan-def $(COMPACT_RESULTS)/1_floorplan.def \
		--chains $(COMPACT_RESULTS)/scan_chains.csv --bumps flow/bumps_compact.csv \
		--sources signoff/captiva_bq_compact.sources.toml); then \
		echo "$$output"; echo "check-floorplan-block-rule-bad: the block's rule passed the derivative's layout"; exit 1; \
	fi; \
	grep -v '^check_floorplan: NOTE spare flops' <<< "$$output"; \
	if ! grep -q '^check_floorplan: FAIL outline: .*the block outline' <<< "$$output"; then \
		echo "check-floorplan-block-rule-bad: FAIL, no failure on the outline"; exit 1; \
	elif ! grep -q '^check_floorplan: FAIL utilisation at synthesis: .*the block outline' <<< "$$output"; then \
		echo "check-floorplan-block-rule-bad: FAIL, no failure on the utilisation at synthesis"; exit 1; \
	else \
		echo "check-floorplan-block-rule-bad: the block's rule failed the derivative's outline and utilisation, as it must"; \
	fi

# Clock tree, with timing repaired in both modes at the slow and fast corners
cts: $(CTS_ODB)

$(PNR_DIR)/cts.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/cts.tcl flow/scan_order.tcl flow/vt_recover.tcl,$(ROUTER_VERSION) $(ROUTER_CTS_OPTIONS))

$(CTS_ODB) $(SCAN_CHAINS_FINAL) &: $(PLACED_ODB) $(PNR_DIR)/cts.sha256
	$(call pnr_stage,flow/cts.tcl,5_cts)

# Global and detailed routing, fill and the routed database
route: $(ROUTE_ODB)

$(PNR_DIR)/route.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/route.tcl flow/decaps.tcl flow/vt_recover.tcl flow/clock_spread.tcl,$(ROUTER_VERSION) $(EXTRACTOR_VERSION))

$(ROUTE_ODB): $(CTS_ODB) $(PNR_DIR)/route.sha256
	$(call pnr_stage,flow/route.tcl,6_route)

# A trial of an outline stops at the global route, repaired, with its congestion reports.
.PHONY: global-route
global-route: $(CTS_ODB) $(PNR_DIR)/route.sha256
	export FLOW_GLOBAL_ONLY=1 && $(call pnr_stage,flow/route.tcl,6_global)

# The ECO on the routed database repairs what the extracted timing still misses, and writes the
# final layout, netlist and constraints; with nothing to repair it changes nothing.
eco: $(ROUTED_DEF)

$(PNR_DIR)/eco.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/eco.tcl flow/vt_recover.tcl flow/clock_spread.tcl,$(ROUTER_VERSION) $(EXTRACTOR_VERSION))

$(ROUTED_DEF) $(ROUTED_NETLIST) $(FINAL_ODB) &: $(ROUTE_ODB) $(PNR_DIR)/eco.sha256
	$(call pnr_stage,flow/eco.tcl,7_eco)

# Layout picture of the routed design
route-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(ROUTED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTED_DEF) PICTURE_PNG=$@ PICTURE_HIDDEN="M8 M9 V8 V9" \
		openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(PNR_LOGS)/route_picture.log
	test -s $@

# Small picture of the routed layout for the README, committed, with the register groups'
# clock gates of release 1.4 marked
# The README's picture marks the output head's registers (two entries, select copies) and the
# SLVT logic cells (decaps and fillers of that flavour left out).
PICTURE_MARK := u_output\.(odd_entry|even_entry|read_odd|read_taken|read_kept)\[.*
PICTURE_MARK_LABEL := output head register
PICTURE_MASTER_MARK := (?!DECAP|FILLER|TAPCELL).*_SL
PICTURE_MASTER_MARK_LABEL := SLVT cell

readme-picture: $(ROUTED_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(ROUTED_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
		--mark '$(PICTURE_MARK)' --mark-label '$(PICTURE_MARK_LABEL)' \
		--mark-master '$(PICTURE_MASTER_MARK)' --mark-master-label '$(PICTURE_MASTER_MARK_LABEL)' \
		--name $(LAYOUT_NAME) --out doc/images/$(LAYOUT_NAME)_routed.png --width-px 600 2>&1 | tee $(PNR_LOGS)/readme_picture.log
	test -s doc/images/$(LAYOUT_NAME)_routed.png

# GDS, merged with the kit's cell layouts
GDS_DIR := $(LAYOUT_DIR)/gds
FINAL_GDS := $(GDS_DIR)/$(LAYOUT_NAME).gds
CELL_GDS := $(foreach vt,$(VT_MIX),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

gds: $(FINAL_GDS)

$(GDS_DIR)/inputs.sha256: FORCE | $(ROUTED_DEF)
	$(call stamp,scripts/merge_gds.py $(ROUTED_DEF) $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(CELL_GDS),$(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)'))

$(FINAL_GDS): $(GDS_DIR)/inputs.sha256
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ROUTED_DEF) --tech $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --gds $(CELL_GDS) --empty 'fakeram.*' --out $@ \
		2>&1 | tee $(GDS_DIR)/merge_gds.log

# Hand-off views: GDS, LEF abstract, netlist, SPEF by corner, the bump map, the grid note and the
# scan chains, written once, and the Liberty by corner and constraints by mode of each speed grade
HANDOFF_DIR := $(LAYOUT_DIR)/handoff
VIEWS_CHECK_DIR := $(LAYOUT_DIR)/checks/views
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The block's 1.067 GHz grade keeps the file names of the releases before it, so that views can be
# compared with theirs, and the other grade's files carry the grade, as its sign-off level does.
# The compact derivative's files carry its layout's name.
HANDOFF_STEM_1067 := $(LAYOUT_NAME)
HANDOFF_STEM_1200 := $(TOP)_1200
grade_libs = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(HANDOFF_STEM_$(1))_%.lib)
grade_sdcs = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(HANDOFF_STEM_$(1))_%.sdc)

HANDOFF_LIBS := $(foreach grade,$(GRADES),$(call grade_libs,$(grade)))
HANDOFF_SDCS := $(foreach grade,$(GRADES),$(call grade_sdcs,$(grade)))
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(LAYOUT_NAME)_%.spef)
HANDOFF_FILES := $(HANDOFF_DIR)/$(LAYOUT_NAME).gds $(HANDOFF_DIR)/$(LAYOUT_NAME).lef $(HANDOFF_DIR)/$(LAYOUT_NAME).v \
	$(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_DIR)/$(LAYOUT_NAME)_bumps.csv $(HANDOFF_DIR)/grid.rst \
	$(HANDOFF_DIR)/$(LAYOUT_NAME)_scan_chains.csv

VIEWS_RESULTS := $(PNR_RESULTS)
VIEWS_REPORTS := $(PNR_REPORTS)

# $(call handoff_session,SCRIPT,CORNER,GRADE,LOG[,SETTINGS]): one view in a fresh session of the
# router, at one speed grade unless GRADE is empty
# The grade is set in the session's own environment, since the Makefile exports the layout's.
handoff_session = mkdir -p $(HANDOFF_DIR) && \
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_DEF=$(ROUTED_DEF) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(2) HANDOFF_TOP=$(TOP) \
	$(if $(3),SPEED_GRADE=$(3) HANDOFF_STEM=$(HANDOFF_STEM_$(3))) $(5) \
	FLOW_LIBS="$(STD_LIBS_$(2)) $(SRAM_LIBS)" FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	FLOW_RESULTS=$(VIEWS_RESULTS) FLOW_REPORTS=$(VIEWS_REPORTS) MACRO_LIB_DIR=$(BUILD)/libs \
	FLOW_VIEW_SETTINGS='$(ROUTER_VIEW_SETTINGS)' $(ROUTER) $(1) 2>&1 | tee $(HANDOFF_DIR)/$(4).log

views: $(HANDOFF_FILES) $(GRADES:%=$(VIEWS_CHECK_DIR)/%/check_views.txt)

# The views of both layouts, and so of all three configurations, built and checked side by side
handoff:
	@mkdir -p $(BUILD)
	@status=0; $(call side_by_side,handoff,$(MAKE) --no-print-directory views OUTLINE={},$(OUTLINES)); exit $$status

# Stamps: the abstract reads the layout alone, the constraints and timing models the SDC too
HANDOFF_LAYOUT := $(FINAL_ODB) flow/settings.tcl $(OUTLINE_SETTINGS) flow/setup.tcl $(SRAM_LEAD_FILE) $(ROUTER_VIEW_SETTINGS)

$(HANDOFF_DIR)/abstract.sha256: FORCE | $(FINAL_ODB)
	$(call stamp,$(HANDOFF_LAYOUT) flow/abstract.tcl,$(ROUTER_VERSION))

$(HANDOFF_DIR)/constraints.sha256: FORCE | $(FINAL_ODB)
	$(call stamp,$(HANDOFF_LAYOUT) $(SDC_FILES) flow/abstract.tcl flow/extract.tcl,$(ROUTER_VERSION) $(EXTRACTOR_VERSION) $(GRADES))

$(HANDOFF_DIR)/models.sha256: FORCE | $(FINAL_ODB)
	$(call stamp,$(HANDOFF_LAYOUT) $(SDC_FILES) flow/timing_model.tcl flow/extract.tcl,$(ROUTER_VERSION) $(EXTRACTOR_VERSION) $(GRADES))

$(HANDOFF_DIR)/$(LAYOUT_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LAYOUT_NAME).v: $(ROUTED_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LAYOUT_NAME).lef: $(HANDOFF_DIR)/abstract.sha256
	$(call handoff_session,flow/abstract.tcl,SS,,abstract,HANDOFF_LEF=$@)

# Each mode's constraints are written in a session of their own, as sign-off reads them.
$(call grade_sdcs,1067): $(HANDOFF_DIR)/$(HANDOFF_STEM_1067)_%.sdc: $(HANDOFF_DIR)/constraints.sha256
	$(call handoff_session,flow/abstract.tcl,SS,1067,constraints_1067_$*,HANDOFF_MODE=$*)

$(call grade_sdcs,1200): $(HANDOFF_DIR)/$(HANDOFF_STEM_1200)_%.sdc: $(HANDOFF_DIR)/constraints.sha256
	$(call handoff_session,flow/abstract.tcl,SS,1200,constraints_1200_$*,HANDOFF_MODE=$*)

# Each Liberty is written in a session of its own, one corner at one grade, since a session with
# several corners gives the fast view the slow corner's clock-to-output delays. Each session
# extracts the corner's parasitics, and the hand-off takes the SPEF of the 1.067 GHz session.
# The 1.2 GHz models have a rule of their own, which make takes before the pattern that their
# names also match.
$(HANDOFF_DIR)/$(LAYOUT_NAME)_%.lib $(HANDOFF_DIR)/$(LAYOUT_NAME)_%.spef: $(HANDOFF_DIR)/models.sha256
	$(call handoff_session,flow/timing_model.tcl,$*,1067,timing_model_1067_$*,HANDOFF_SPEF=$(HANDOFF_DIR)/$(LAYOUT_NAME)_$*.spef)

$(call grade_libs,1200): $(HANDOFF_DIR)/$(HANDOFF_STEM_1200)_%.lib: $(HANDOFF_DIR)/models.sha256
	$(call handoff_session,flow/timing_model.tcl,$*,1200,timing_model_1200_$*,HANDOFF_SPEF=$(VIEWS_RESULTS)/timing_model_1200_$*.spef)

# Bump map with each bump's square footprint, which the settings give once for all bumps
$(HANDOFF_DIR)/$(LAYOUT_NAME)_bumps.csv: $(BUMP_FILE) flow/settings.tcl
	@mkdir -p $(@D)
	footprint=$$(awk '$$1 == "set" && $$2 == "bump_footprint" {print $$3}' flow/settings.tcl); \
	test -n "$$footprint"; \
	{ echo "# Bump map of $(LAYOUT_NAME): rail, centre and footprint in um, from the die's lower left corner"; \
	  awk -F, -v size=$$footprint 'BEGIN {OFS = ","} /^#/ {next} $$1 == "bump" {print "bump", "rail", "x_um", "y_um", "width_um", "height_um"; next} {print $$1, $$2, $$3, $$4, size, size}' $(BUMP_FILE); \
	} > $@

# Scan chain order of the layout, as the clock step wrote it, for the tester's patterns
$(HANDOFF_DIR)/$(LAYOUT_NAME)_scan_chains.csv: $(SCAN_CHAINS_FINAL)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grid.rst: doc/grid.rst
	@mkdir -p $(@D)
	cp $< $@

# View check of each speed grade: the port arcs of each corner's view against the routed block's
# own timing at that corner and grade, the LEF's pin sides and supply pins, and each mode's
# constraints standing alone
.PHONY: views-case views-bad-input
CHECK_VIEWS = python3 scripts/check_views.py --top $(TOP) --threads 4 --liberty-SS $(STD_LIBS_SS) $(SRAM_LIBS) \
	--liberty-TT $(STD_LIBS_TT) $(SRAM_LIBS) --liberty-FF $(STD_LIBS_FF) $(SRAM_LIBS)

$(VIEWS_CHECK_DIR)/%/check_views.txt: $(HANDOFF_FILES) $(ROUTED_NETLIST) $(SDC_FILES) scripts/check_views.py \
	scripts/view_timing.tcl
	@mkdir -p $(@D)
	$(CHECK_VIEWS) --grade $* --stem $(HANDOFF_STEM_$*) --layout $(LAYOUT_NAME) --views $(HANDOFF_DIR) --netlist $(ROUTED_NETLIST) \
		--out $(@D) | tee $@

# A small hand-made block whose views agree with its timing at 0.937 ns, a copy of it whose
# fast-corner Liberty has one hold arc 3 ps above the block's, beyond the 2 ps that the check
# allows, and its views checked at the 1.2 GHz grade
.PHONY: views-grade-bad-input
VIEWS_CASE := tests/cases/views_pass
CHECK_VIEWS_CASE = python3 scripts/check_views.py --top $(TOP) --netlist $(VIEWS_CASE)/views/$(TOP).v \
	--common-sdc $(VIEWS_CASE)/common.sdc --func-sdc $(VIEWS_CASE)/func.sdc --shift-sdc $(VIEWS_CASE)/shift.sdc \
	--grid-note $(VIEWS_CASE)/views/grid.rst --block-timing $(VIEWS_CASE)/block

views-case:
	$(CHECK_VIEWS_CASE) --grade 1067 --views $(VIEWS_CASE)/views --out $(VIEWS_CHECK_DIR)/case

views-bad-input:
	@echo "views-bad-input: expecting the check to fail"
	@rm -rf $(VIEWS_CHECK_DIR)/bad_input
	@mkdir -p $(VIEWS_CHECK_DIR)/bad_input/views
	@cp $(VIEWS_CASE)/views/* $(VIEWS_CHECK_DIR)/bad_input/views/
	@cp tests/cases/views_shifted/$(TOP)_FF.lib $(VIEWS_CHECK_DIR)/bad_input/views/
	@if $(CHECK_VIEWS_CASE) --grade 1067 --views $(VIEWS_CHECK_DIR)/bad_input/views --out $(VIEWS_CHECK_DIR)/bad_input; then \
		echo "views-bad-input: FAIL, the check passed a bad input"; exit 1; \
	else \
		echo "views-bad-input: the check failed, as it must"; \
	fi

views-grade-bad-input:
	@echo "views-grade-bad-input: expecting the check to fail on the clock period"
	@rm -rf $(VIEWS_CHECK_DIR)/grade_bad_input
	@mkdir -p $(VIEWS_CHECK_DIR)/grade_bad_input
	@if $(CHECK_VIEWS_CASE) --grade 1200 --views $(VIEWS_CASE)/views --out $(VIEWS_CHECK_DIR)/grade_bad_input \
		> $(VIEWS_CHECK_DIR)/grade_bad_input/check_views.txt; then \
		cat $(VIEWS_CHECK_DIR)/grade_bad_input/check_views.txt; echo "views-grade-bad-input: FAIL, the check passed a bad input"; exit 1; \
	elif ! grep -q 'FAIL func SDC clock periods: clk at 937 ps' $(VIEWS_CHECK_DIR)/grade_bad_input/check_views.txt; then \
		cat $(VIEWS_CHECK_DIR)/grade_bad_input/check_views.txt; echo "views-grade-bad-input: FAIL, the check failed, but not on the period"; exit 1; \
	else \
		grep 'FAIL' $(VIEWS_CHECK_DIR)/grade_bad_input/check_views.txt; echo "views-grade-bad-input: the check failed on the period, as it must"; \
	fi

# The files that sign-off reads, by signoff/captiva_bq.toml
signoff-files: $(SYNTH_NETLIST) $(ROUTED_DEF) $(FINAL_GDS)
	@ls -l $^

# CI: synthesis through placement, then the floorplan check and the outline's bad cases
CI_FLOORPLAN_BAD_block := check-floorplan-bad check-floorplan-offchain-bad
CI_FLOORPLAN_BAD_compact := check-floorplan-compact-bad check-floorplan-block-rule-bad
ci-flow: $(SYNTH_DIR)/count.txt $(PLACED_ODB) check-floorplan $(CI_FLOORPLAN_BAD_$(OUTLINE))
	@grep -h -E '^(worst slack|tns|Design area)' $(PNR_REPORTS)/4_place_wns.rpt $(PNR_REPORTS)/4_place_tns.rpt \
		$(PNR_REPORTS)/4_place_area.rpt
	@echo "ci-flow: placed DEF $(PLACED_DEF), netlist $(PLACED_NETLIST)"

clean-pnr:
	rm -rf $(PNR_DIR) $(ROUTE_DIR) $(GDS_DIR) $(HANDOFF_DIR)

# End of floorplan, placement and layout

# Placed netlist, with scan stitched, against the RTL
# The placement block above sets PLACED_NETLIST and the rule that makes it.
EQ_PLACED_DIR := $(LAYOUT_DIR)/equivalence/placed

equivalence-placed: $(EQ_PLACED_DIR)/pass

$(EQ_PLACED_DIR)/inputs.sha256: FORCE | $(PLACED_NETLIST)
	$(call stamp,$(PLACED_NETLIST) $(RTL_FILES) $(SRAM_LIBS) $(EQUIVALENCE_INPUTS),$(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION) $(STD_LIBS_SS))

$(EQ_PLACED_DIR)/pass: $(EQ_PLACED_DIR)/inputs.sha256
	@$(call equivalence,$(TOP),$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(EQ_PLACED_DIR))

# Own sign-off checks
# These cover what the sign-off command does not measure. Each fails on a
# missing or unreadable input, and each *-bad-input target runs its check on
# an input that the check must refuse, failing if the check passes.
.PHONY: checks reset-xcheck reset-xcheck-netlist scan-shift clock-report ir-full-duty ir-full-duty-case slvt-share \
	reset-xcheck-bad-input scan-shift-bad-input clock-report-bad-input clock-report-lead-bad-input \
	ir-full-duty-bad-input check-spares check-spares-bad-input check-floorplan-final check-floorplan-final-bad-input

CHECKS_DIR := $(LAYOUT_DIR)/checks
SIGNOFF_OUT := $(BUILD)/signoff/$(SIGNOFF_NAME)
# A check that depends on a grade's power or design file takes SIGNOFF_NAME, and writes to a
# folder with the grade's suffix (none for captiva_bq and captiva_bq_compact, _1200 for
# captiva_bq_1200). Only the 1.2 GHz grade has a design file of its own.
GRADE_SUFFIX := $(patsubst $(LAYOUT_NAME)%,%,$(SIGNOFF_NAME))
GRADE_DESIGN_FILE := $(if $(GRADE_SUFFIX),designs/$(SIGNOFF_NAME).json,$(DESIGN_FILE))
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell

# The final layout once the router has written it, else the placed one
ROUTED_DEF ?= $(BUILD)/route/$(TOP).def
ROUTED_NETLIST ?= $(BUILD)/route/$(TOP).v
CHECK_DEF ?= $(if $(wildcard $(ROUTED_DEF)),$(ROUTED_DEF),$(PLACED_DEF))
CHECK_NETLIST ?= $(if $(wildcard $(ROUTED_NETLIST)),$(ROUTED_NETLIST),$(PLACED_NETLIST))

checks: design-grades reset-xcheck reset-xcheck-netlist scan-shift clock-report ir-full-duty slvt-share slvt-stages check-spares check-floorplan-final

# Four-state reset check, on the RTL and on the final netlist
RESET_XCHECK = CHECK_SIMULATE_RTL='$(CHECK_SIMULATE_RTL)' CHECK_SIMULATE_GATES='$(CHECK_SIMULATE_GATES)' \
	scripts/reset_xcheck --kit-models $(KIT_MODELS)

reset-xcheck:
	$(RESET_XCHECK) --design $(DESIGN_FILE) --out $(CHECKS_DIR)/reset_xcheck/rtl

reset-xcheck-netlist:
	$(RESET_XCHECK) --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/reset_xcheck/netlist

# The bad input is a top whose grp_valid register has no reset.
reset-xcheck-bad-input:
	@echo "reset-xcheck-bad-input: expecting the check to fail"
	@if $(RESET_XCHECK) --design tests/cases/reset_xcheck_bad/files.json --out $(CHECKS_DIR)/reset_xcheck/bad_input; then \
		echo "reset-xcheck-bad-input: FAIL, the check passed a bad input"; exit 1; \
	else \
		echo "reset-xcheck-bad-input: the check failed, as it must"; \
	fi

# Scan shift through every chain of the final netlist
SCAN_SHIFT = CHECK_SIMULATE_GATES='$(CHECK_SIMULATE_GATES)' scripts/scan_shift --kit-models $(KIT_MODELS) --chains $(SCAN_CHAINS_FINAL)

scan-shift:
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan_shift/netlist

# The bad input is a copy of the netlist with the scan input of one flop of chain 3 left open.
scan-shift-bad-input:
	@echo "scan-shift-bad-input: expecting the check to fail"
	@if $(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --cut 3 --out $(CHECKS_DIR)/scan_shift/bad_input; then \
		echo "scan-shift-bad-input: FAIL, the check passed a bad input"; exit 1; \
	else \
		echo "scan-shift-bad-input: the check failed, as it must"; \
	fi

# Clock tree report at each corner and mode
# A routed layout is read with the sign-off run's parasitics where they exist,
# else with its own extraction. A placed one has no tree, and its clock nets
# get parasitics estimated from placement.
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift
CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),clock-report-$(corner)-$(mode)))
CLOCK_ROUTED = $(filter $(ROUTED_DEF),$(CHECK_DEF))

# SRAM lead targets of the outline, judged at SS only
CLOCK_SRAM_LEADS ?= $(SRAM_LEAD_FILE)
CLOCK_LEAD_TOLERANCE_SS := 15

# $(call clock_report,CORNER,MODE,SDC,REPORT[,LEADS])
clock_report = mkdir -p $(dir $(4)) && \
	CLOCK_CORNER=$(1) CLOCK_MODE=$(2) CLOCK_SDC=$(3) CLOCK_REPORT=$(4) CLOCK_DEF=$(CHECK_DEF) \
	CLOCK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" CLOCK_LIBS="$(STD_LIBS_$(1)) $(SRAM_LIBS)" \
	CLOCK_TREE_BUILT=$(if $(CLOCK_ROUTED),1,0) CLOCK_SPEF=$(if $(CLOCK_ROUTED),$(wildcard $(SIGNOFF_OUT)/parasitics/$(1).spef)) \
	CLOCK_RCX=$(PLATFORM_DIR)/rcx_patterns.rules CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl \
	CLOCK_SRAM_LEADS=$(or $(5),$(CLOCK_SRAM_LEADS)) CLOCK_LEAD_TOLERANCE=$(CLOCK_LEAD_TOLERANCE_$(1)) \
	openroad -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(4:.txt=.log)

clock-report: $(CLOCK_RUNS)

$(CLOCK_RUNS): clock-report-%:
	$(call clock_report,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),constraints/$(TOP)_$(word 2,$(subst -, ,$*)).sdc,$(CHECKS_DIR)/clock_report/$*.txt)

# The bad input is the functional SDC with a clock path slew limit of 1 ps.
clock-report-bad-input:
	@echo "clock-report-bad-input: expecting the check to fail"
	@if $(call clock_report,SS,func,tests/cases/clock_report_bad/func_tight_slew.sdc,$(CHECKS_DIR)/clock_report/bad_input.txt); then \
		echo "clock-report-bad-input: FAIL, the check passed a bad input"; exit 1; \
	else \
		echo "clock-report-bad-input: the check failed, as it must"; \
	fi

# The bad input is a target file 60 ps short of the outline's for every SRAM, written from it.
CLOCK_BAD_LEADS := $(CHECKS_DIR)/clock_report/lead_bad_input.csv

clock-report-lead-bad-input:
	@echo "clock-report-lead-bad-input: expecting the check to fail"
	@mkdir -p $(dir $(CLOCK_BAD_LEADS))
	@awk -F, 'BEGIN {OFS = ","} /^#/ || $$1 == "instance" {print; next} {$$2 = $$2 - 60; print}' $(CLOCK_SRAM_LEADS) > $(CLOCK_BAD_LEADS)
	@test "$$(grep -c '^u_' $(CLOCK_BAD_LEADS))" = 10
	@if $(call clock_report,SS,func,constraints/$(TOP)_func.sdc,$(CHECKS_DIR)/clock_report/lead_bad_input.txt,$(CLOCK_BAD_LEADS)); then \
		echo "clock-report-lead-bad-input: FAIL, the check passed a bad input"; exit 1; \
	elif ! grep -q "SRAM clock leads miss their targets" $(CHECKS_DIR)/clock_report/lead_bad_input.log; then \
		echo "clock-report-lead-bad-input: FAIL, the check failed, but not on the leads"; exit 1; \
	else \
		echo "clock-report-lead-bad-input: the check failed, as it must"; \
	fi

# Static drop at 1.25 times peak draw, against the specification's 3% per rail
# The peak run's idle lane and bank cycles are filled in before the factor.
# Each node's drop is split by the power within one bump pitch (50 um) of it.
IR_FULL_DUTY = python3 scripts/ir_full_duty.py --limits signoff/$(SIGNOFF_NAME).limits.toml --liberty $(firstword $(STD_LIBS_SS)) \
	--limit-pct 3 --peak-factor 1.25 --window-um 50

ir-full-duty:
	$(IR_FULL_DUTY) --signoff-out $(SIGNOFF_OUT) --out $(CHECKS_DIR)/ir_full_duty$(GRADE_SUFFIX)

# A small hand-made sign-off output that passes, and one whose lanes go over 3% at 1.25 times peak
ir-full-duty-case:
	$(IR_FULL_DUTY) --signoff-out tests/cases/ir_full_duty_pass --out $(CHECKS_DIR)/ir_full_duty/case

ir-full-duty-bad-input:
	@echo "ir-full-duty-bad-input: expecting the check to fail"
	@if $(IR_FULL_DUTY) --signoff-out tests/cases/ir_full_duty_bad --out $(CHECKS_DIR)/ir_full_duty/bad_input; then \
		echo "ir-full-duty-bad-input: FAIL, the check passed a bad input"; exit 1; \
	else \
		echo "ir-full-duty-bad-input: the check failed, as it must"; \
	fi

# SLVT share of the final netlist's instances, at most the specification's 25%
slvt-share:
	python3 scripts/count_cells.py --max-slvt-percent 25 --liberty $(STD_LIBS_SS) $(SRAM_LIBS) -- $(CHECK_NETLIST)

# SLVT share at every stage of the flow: synthesis, placement, clock tree, global route, detailed
# route and the ECO, each at most SLVT_STAGES_MAX percent of the standard cells. The databases
# after placement are written out as netlists first. The bad input is the same netlists held to 1%.
SLVT_STAGES_MAX := 25
SLVT_STAGES_DIR := $(CHECKS_DIR)/slvt_stages
SLVT_STAGE_DBS := 5_cts 6_global 6_route 7_eco
.PHONY: slvt-stages slvt-stages-bad-input

$(SLVT_STAGES_DIR)/%.v: $(PNR_RESULTS)/%.odb scripts/stage_netlist.tcl
	@mkdir -p $(@D)
	STAGE_ODB=$< STAGE_NETLIST=$@ $(ROUTER) scripts/stage_netlist.tcl > $(SLVT_STAGES_DIR)/$*.log 2>&1 || \
		{ tail -5 $(SLVT_STAGES_DIR)/$*.log; rm -f $@; exit 1; }

# $(call slvt_stages,LIMIT): the count of every stage against LIMIT percent, one line each
slvt_stages = status=0; \
	for netlist in $(SYNTH_NETLIST) $(PLACED_NETLIST) $(SLVT_STAGE_DBS:%=$(SLVT_STAGES_DIR)/%.v) $(ROUTED_NETLIST); do \
	  python3 scripts/count_cells.py --max-slvt-percent $(1) -- $$netlist > $(SLVT_STAGES_DIR)/count.txt 2>&1 || status=1; \
	  echo "slvt-stages: $$netlist: $$(grep -E '^(standard cells|SLVT cells|SLVT share)' $(SLVT_STAGES_DIR)/count.txt | tr -s ' ' | tr '\n' ';') $$(tail -1 $(SLVT_STAGES_DIR)/count.txt)"; \
	done; exit $$status

slvt-stages: $(SLVT_STAGE_DBS:%=$(SLVT_STAGES_DIR)/%.v) | $(SYNTH_NETLIST) $(PLACED_NETLIST) $(ROUTED_NETLIST)
	@$(call slvt_stages,$(SLVT_STAGES_MAX))

slvt-stages-bad-input: $(SLVT_STAGE_DBS:%=$(SLVT_STAGES_DIR)/%.v) | $(SYNTH_NETLIST) $(PLACED_NETLIST) $(ROUTED_NETLIST)
	@echo "slvt-stages-bad-input: expecting the check to fail with a limit of 1%"
	@if ( $(call slvt_stages,1) ) > $(SLVT_STAGES_DIR)/bad_input.txt; then \
		cat $(SLVT_STAGES_DIR)/bad_input.txt; echo "slvt-stages-bad-input: FAIL, the check passed a bad input"; exit 1; \
	else \
		grep -c "FAIL" $(SLVT_STAGES_DIR)/bad_input.txt | sed 's/^/slvt-stages-bad-input: stages over the limit: /'; \
		echo "slvt-stages-bad-input: the check failed, as it must"; \
	fi

# Spare cells of the routed layout against placement, the flow's settings and the chains
CHECK_SPARES = python3 scripts/check_spares.py --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --placed-def $(PLACED_DEF)
SPARES_DIR := $(CHECKS_DIR)/spares

# On a metal-only change, the check reads the patch list and holds each listed pin's old net to
# the base's routed DEF (SPARES_PATCH and SPARES_BASE_DEF).
SPARES_PATCH ?=
SPARES_BASE_DEF ?=
SPARES_PATCH_ARGS = $(if $(SPARES_PATCH),--base-def $(SPARES_BASE_DEF) --patch $(SPARES_PATCH))
SPARES_MUTATE_ARGS = $(if $(SPARES_PATCH),--patch $(SPARES_PATCH))

check-spares:
	@mkdir -p $(SPARES_DIR)
	$(CHECK_SPARES) --def $(ROUTED_DEF) --chains $(SCAN_CHAINS_FINAL) $(SPARES_PATCH_ARGS) | tee $(SPARES_DIR)/check_spares.txt

# $(call spares_bad,KIND,ITEM): the check on a copy of the routed layout with one fault of
# KIND must fail, and on ITEM. The copy of the DEF is removed once it has been read.
define spares_bad
	@echo "check-spares-bad-input: expecting the check to fail on $(2) ($(1))"
	@python3 tests/cases/spares_bad/mutate.py --kind $(1) --def $(ROUTED_DEF) --chains $(SCAN_CHAINS_FINAL) \
		$(SPARES_MUTATE_ARGS) --out $(SPARES_DIR)/bad_$(1)
	@if $(CHECK_SPARES) --def $(SPARES_DIR)/bad_$(1)/$(notdir $(ROUTED_DEF)) $(SPARES_PATCH_ARGS) \
		--chains $(SPARES_DIR)/bad_$(1)/$(notdir $(SCAN_CHAINS_FINAL)) > $(SPARES_DIR)/bad_$(1)/check_spares.txt; then \
		echo "check-spares-bad-input: FAIL, the check passed the $(1) input"; exit 1; \
	elif ! grep "^check_spares: FAIL $(2):" $(SPARES_DIR)/bad_$(1)/check_spares.txt; then \
		echo "check-spares-bad-input: FAIL, the check failed the $(1) input, but not on $(2)"; exit 1; \
	else \
		echo "check-spares-bad-input: the check failed on $(2), as it must"; \
	fi
	@rm -f $(SPARES_DIR)/bad_$(1)/$(notdir $(ROUTED_DEF))
endef

# The bad inputs are one spare moved by a site, one spare in another flavour, one spare gate input
# on VSS and one spare flop in chain 0. On the change these fall on spares that the patch uses, and
# a fifth puts the first spare input that the patch rewires back on its tie net.
check-spares-bad-input:
	$(call spares_bad,moved,placement kept)
	$(call spares_bad,flavour,spare flavour)
	$(call spares_bad,rail,tie-offs)
	$(call spares_bad,chain,off the chains)
	$(if $(SPARES_PATCH),$(call spares_bad,patch_tied,patch applied))

# The check with a patch list, on a copy of this layout with one spare input rewired, must
# pass, and fail on the patch once that input is back on its tie net.
SPARES_PATCH_DIR := $(SPARES_DIR)/patch
.PHONY: check-spares-patch check-spares-patch-bad-input

check-spares-patch:
	@mkdir -p $(SPARES_PATCH_DIR)
	python3 tests/cases/spares_patch/make_patch.py --def $(ROUTED_DEF) --out $(SPARES_PATCH_DIR)
	$(CHECK_SPARES) --def $(SPARES_PATCH_DIR)/$(notdir $(ROUTED_DEF)) --chains $(SCAN_CHAINS_FINAL) \
		--base-def $(ROUTED_DEF) --patch $(SPARES_PATCH_DIR)/patch.csv | tee $(SPARES_PATCH_DIR)/check_spares.txt

check-spares-patch-bad-input: check-spares-patch
	@echo "check-spares-patch-bad-input: expecting the check to fail on patch applied"
	@python3 tests/cases/spares_bad/mutate.py --kind patch_tied --def $(SPARES_PATCH_DIR)/$(notdir $(ROUTED_DEF)) \
		--chains $(SCAN_CHAINS_FINAL) --patch $(SPARES_PATCH_DIR)/patch.csv --out $(SPARES_PATCH_DIR)/bad
	@if $(CHECK_SPARES) --def $(SPARES_PATCH_DIR)/bad/$(notdir $(ROUTED_DEF)) --chains $(SPARES_PATCH_DIR)/bad/$(notdir $(SCAN_CHAINS_FINAL)) \
		--base-def $(ROUTED_DEF) --patch $(SPARES_PATCH_DIR)/patch.csv > $(SPARES_PATCH_DIR)/bad/check_spares.txt; then \
		echo "check-spares-patch-bad-input: FAIL, the check passed the bad input"; exit 1; \
	elif ! grep "^check_spares: FAIL patch applied:" $(SPARES_PATCH_DIR)/bad/check_spares.txt; then \
		echo "check-spares-patch-bad-input: FAIL, the check failed, but not on patch applied"; exit 1; \
	else \
		echo "check-spares-patch-bad-input: the check failed on patch applied, as it must"; \
	fi
	@rm -f $(SPARES_PATCH_DIR)/$(notdir $(ROUTED_DEF)) $(SPARES_PATCH_DIR)/bad/$(notdir $(ROUTED_DEF))

# Floorplan and scan targets on the final layout, with the chain order of the clock step
FLOORPLAN_FINAL_DIR := $(CHECKS_DIR)/floorplan_final

check-floorplan-final:
	@mkdir -p $(FLOORPLAN_FINAL_DIR)
	$(CHECK_FLOORPLAN) --def $(ROUTED_DEF) --floorplan-def $(PNR_RESULTS)/1_floorplan.def \
		--chains $(SCAN_CHAINS_FINAL) | tee $(FLOORPLAN_FINAL_DIR)/check_floorplan.txt

# The bad input is the placement's chain order, which the final layout no longer keeps.
check-floorplan-final-bad-input:
	@echo "check-floorplan-final-bad-input: expecting the check to fail on the chain order"
	@mkdir -p $(FLOORPLAN_FINAL_DIR)
	@if $(CHECK_FLOORPLAN) --def $(ROUTED_DEF) --chains $(SCAN_CHAINS) > $(FLOORPLAN_FINAL_DIR)/bad_input.txt; then \
		echo "check-floorplan-final-bad-input: FAIL, the check passed a bad input"; exit 1; \
	elif ! grep '^check_floorplan: FAIL chain order:' $(FLOORPLAN_FINAL_DIR)/bad_input.txt; then \
		cat $(FLOORPLAN_FINAL_DIR)/bad_input.txt; \
		echo "check-floorplan-final-bad-input: FAIL, the check failed, but not on the chain order"; exit 1; \
	else \
		echo "check-floorplan-final-bad-input: the check failed on the chain order, as it must"; \
	fi

# Rebuild comparison
# Two clean builds of one commit must write the same routed DEF. Set COMPARE_A
# and COMPARE_B to the two files.
.PHONY: compare-layouts compare-layouts-bad-input
COMPARE_LAYOUTS = python3 scripts/compare_layouts.py
COMPARE_DIR := $(LAYOUT_DIR)/compare_layouts
COMPARE_A ?=
COMPARE_B ?=

compare-layouts:
	$(if $(and $(COMPARE_A),$(COMPARE_B)),,$(error compare-layouts: set COMPARE_A and COMPARE_B to the two routed DEFs))
	@mkdir -p $(COMPARE_DIR)
	$(COMPARE_LAYOUTS) $(COMPARE_A) $(COMPARE_B) | tee $(COMPARE_DIR)/compare.txt

# The bad input is the routed DEF with one standard cell moved east by one site.
compare-layouts-bad-input:
	@echo "compare-layouts-bad-input: expecting the comparison to fail"
	@test -s $(ROUTED_DEF) || { echo "compare-layouts-bad-input: FAIL, no routed DEF $(ROUTED_DEF)"; exit 1; }
	@mkdir -p $(COMPARE_DIR)
	@python3 tests/cases/compare_layouts_bad/move_cell.py $(ROUTED_DEF) $(COMPARE_DIR)/moved.def | tee $(COMPARE_DIR)/moved.txt
	@cell=$$(sed -n 's/^move_cell: moved \([^ ]*\) .*/\1/p' $(COMPARE_DIR)/moved.txt); \
	test -n "$$cell"; \
	if $(COMPARE_LAYOUTS) $(ROUTED_DEF) $(COMPARE_DIR)/moved.def > $(COMPARE_DIR)/bad_input.txt; then \
		cat $(COMPARE_DIR)/bad_input.txt; echo "compare-layouts-bad-input: FAIL, the comparison passed a bad input"; exit 1; \
	fi; \
	cat $(COMPARE_DIR)/bad_input.txt; \
	rm -f $(COMPARE_DIR)/moved.def; \
	if ! grep -qF "FIRST DIFFERENCE in COMPONENTS, component $$cell (" $(COMPARE_DIR)/bad_input.txt; then \
		echo "compare-layouts-bad-input: FAIL, the comparison failed, but not on $$cell"; exit 1; \
	else \
		echo "compare-layouts-bad-input: the comparison failed on $$cell, as it must"; \
	fi

# End of own sign-off checks

# Worst setup path by class at a stage of the flow, in the functional mode at SS, with each
# class's shortfall against the 25 ps margin and each SRAM's lead and read and write slack
.PHONY: speed-classes
CLASSES_STAGE ?= 6_global
CLASSES_PARASITICS ?= global_routing
CLASSES_SPEF ?=
CLASSES_DIR ?= $(PNR_REPORTS)/classes_$(CLASSES_STAGE)

speed-classes:
	@mkdir -p $(CLASSES_DIR)
	CLASSES_ODB=$(PNR_RESULTS)/$(CLASSES_STAGE).odb CLASSES_OUT=$(CLASSES_DIR) CLASSES_PARASITICS=$(CLASSES_PARASITICS) \
		CLASSES_SPEF=$(CLASSES_SPEF) \
		FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) MACRO_LIB_DIR=$(BUILD)/libs FLOW_RESULTS=$(PNR_RESULTS) \
		FLOW_REPORTS=$(CLASSES_DIR) FLOW_ROUTE_DIR=$(ROUTE_DIR) \
		$(ROUTER) scripts/speed_classes.tcl 2>&1 | tee $(CLASSES_DIR)/speed_classes.log

# Worst setup and hold paths of the final layout by unit, the SRAM clock arrivals,
# the hold buffer census and the difference to sign-off. Each mode runs in a session
# of its own, because the port delays that count from a reference pin can't be set
# twice on one port.
CLOSURE_DIR := $(LAYOUT_DIR)/closure
CLOSURE_CORNERS := SS TT FF
CLOSURE_MODES := func shift
CLOSURE_THREADS := 4
CLOSURE_NETLIST ?= $(ROUTED_NETLIST)
CLOSURE_DEF ?= $(ROUTED_DEF)
CLOSURE_SPEF ?= $(HANDOFF_DIR)/$(LAYOUT_NAME)_%.spef
CLOSURE_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
CLOSURE_SETUP_BELOW := 25
CLOSURE_HOLD_BELOW := 14
CLOSURE_SRAM_LEADS ?= $(SRAM_LEAD_FILE)
CLOSURE_RUNS := $(foreach corner,$(CLOSURE_CORNERS),$(foreach mode,$(CLOSURE_MODES),closure-report-$(mode)-$(corner)))
closure_mode = $(word 1,$(subst -, ,$*))
closure_corner = $(word 2,$(subst -, ,$*))

# The census of the hold buffers needs no parasitics, and whether a path is timed is the
# same at every corner. The timer confirms the census of a sample of the buffers.
CLOSURE_HOLD_CELLS := hold*
CLOSURE_HOLD_CORNER := FF
CLOSURE_HOLD_SAMPLE := 100
CLOSURE_CENSUS_RUNS := $(CLOSURE_MODES:%=closure-hold-census-%)
HOLD_CENSUS_BAD_DIR := $(CLOSURE_DIR)/hold_census_bad
.PHONY: closure-report $(CLOSURE_RUNS) $(CLOSURE_CENSUS_RUNS) closure-hold-census-bad-input

# $(call hold_census,MODE,NETLIST,OUT): the hold buffer census of one mode, in OUT/hold_MODE
hold_census = CLOSURE_TOP=$(TOP) CLOSURE_MODE=$(1) CLOSURE_LIBS="$(STD_LIBS_$(CLOSURE_HOLD_CORNER)) $(SRAM_LIBS)" \
	CLOSURE_NETLIST=$(2) CLOSURE_SDC=constraints/$(TOP)_$(1).sdc CLOSURE_HOLD_CELLS='$(CLOSURE_HOLD_CELLS)' \
	CLOSURE_HOLD_SAMPLE=$(CLOSURE_HOLD_SAMPLE) CLOSURE_OUT=$(3) \
	sta -threads $(CLOSURE_THREADS) -no_splash -exit scripts/hold_census.tcl

closure-report: $(CLOSURE_RUNS) $(CLOSURE_CENSUS_RUNS)
	python3 scripts/closure_classes.py --runs $(CLOSURE_DIR) --modes $(CLOSURE_MODES) --corners $(CLOSURE_CORNERS) \
		--signoff $(CLOSURE_SIGNOFF) --def $(CLOSURE_DEF) $(if $(CLOSURE_SRAM_LEADS),--leads $(CLOSURE_SRAM_LEADS)) \
		--hold-census func shift --hold-cells '$(CLOSURE_HOLD_CELLS)' --out $(CLOSURE_DIR)/tables.rst

$(CLOSURE_RUNS): closure-report-%: $(SRAM_LIBS)
	@mkdir -p $(CLOSURE_DIR)
	CLOSURE_TOP=$(TOP) CLOSURE_MODE=$(closure_mode) CLOSURE_CORNER=$(closure_corner) \
		CLOSURE_LIBS="$(STD_LIBS_$(closure_corner)) $(SRAM_LIBS)" CLOSURE_NETLIST=$(CLOSURE_NETLIST) \
		CLOSURE_SPEF=$(subst %,$(closure_corner),$(CLOSURE_SPEF)) CLOSURE_SDC=constraints/$(TOP)_$(closure_mode).sdc \
		CLOSURE_SETUP_BELOW=$(CLOSURE_SETUP_BELOW) CLOSURE_HOLD_BELOW=$(CLOSURE_HOLD_BELOW) \
		CLOSURE_OUT=$(CLOSURE_DIR) sta -threads $(CLOSURE_THREADS) -no_splash -exit scripts/closure_report.tcl 2>&1 | tee $(CLOSURE_DIR)/$*.log

$(CLOSURE_CENSUS_RUNS): closure-hold-census-%: $(SRAM_LIBS)
	@mkdir -p $(CLOSURE_DIR)
	$(call hold_census,$*,$(CLOSURE_NETLIST),$(CLOSURE_DIR)) 2>&1 | tee $(CLOSURE_DIR)/hold-census-$*.log

# The bad input is the routed netlist with the output of one hold buffer moved onto a net without loads.
closure-hold-census-bad-input: $(SRAM_LIBS)
	@echo "closure-hold-census-bad-input: expecting the census to fail"
	@test -s $(CLOSURE_NETLIST) || { echo "closure-hold-census-bad-input: FAIL, no routed netlist $(CLOSURE_NETLIST)"; exit 1; }
	@rm -rf $(HOLD_CENSUS_BAD_DIR)
	@mkdir -p $(HOLD_CENSUS_BAD_DIR)
	@python3 tests/cases/hold_census_bad/cut_output.py $(CLOSURE_NETLIST) $(HOLD_CENSUS_BAD_DIR)/$(TOP).v | tee $(HOLD_CENSUS_BAD_DIR)/cut.txt
	@buffer=$$(sed -n 's/^cut_output: cut \([^ ]*\) .*/\1/p' $(HOLD_CENSUS_BAD_DIR)/cut.txt); \
	test -n "$$buffer"; \
	if $(call hold_census,func,$(HOLD_CENSUS_BAD_DIR)/$(TOP).v,$(HOLD_CENSUS_BAD_DIR)) > $(HOLD_CENSUS_BAD_DIR)/census.log 2>&1; then \
		echo "closure-hold-census-bad-input: FAIL, the census passed a bad input"; exit 1; \
	elif ! grep -qF "hold_census: FAIL, $$buffer drives nothing" $(HOLD_CENSUS_BAD_DIR)/census.log; then \
		tail -5 $(HOLD_CENSUS_BAD_DIR)/census.log; \
		echo "closure-hold-census-bad-input: FAIL, the census failed, but not on $$buffer"; exit 1; \
	else \
		grep -F "hold_census: FAIL" $(HOLD_CENSUS_BAD_DIR)/census.log; \
		echo "closure-hold-census-bad-input: the census failed on $$buffer, as it must"; \
	fi
	@rm -f $(HOLD_CENSUS_BAD_DIR)/$(TOP).v

# Power census
# Peak power of the routed layout by class, from sign-off's power by instance, with the same split
# for the sustained workload, whose activity comes from the bench run on the routed netlist. The
# timer runs again on sign-off's activity and must come within CENSUS_TOLERANCE_PCT of its total, and
# the bench's peak run on the routed netlist within CENSUS_PATH_TOLERANCE_PCT.
CENSUS_DIR := $(LAYOUT_DIR)/power_census$(GRADE_SUFFIX)
CENSUS_NETLIST ?= $(CLOSURE_NETLIST)
CENSUS_SIGNOFF ?= $(SIGNOFF_OUT)
CENSUS_TESTS := peak workload
CENSUS_THREADS := 4
CENSUS_TOLERANCE_PCT := 0.1
CENSUS_PATH_TOLERANCE_PCT := 0.5
CENSUS_BAD_DIR := $(CENSUS_DIR)/bad_input
POWER_CENSUS = CENSUS_SIMULATE_GATES='$(CENSUS_SIMULATE_GATES)' CENSUS_SIMULATE_WINDOW='$(CENSUS_SIMULATE_WINDOW)' \
	python3 scripts/power_census.py --limits signoff/$(SIGNOFF_NAME).limits.toml --signoff-config signoff/$(SIGNOFF_NAME).toml \
	--netlist $(CENSUS_NETLIST) --liberty $(STD_LIBS_SS) --sram-liberty $(SRAM_LIBS) --hold-census $(CLOSURE_DIR) \
	--design $(GRADE_DESIGN_FILE) --packages $(filter %_pkg.sv,$(RTL_FILES)) --kit-models $(KIT_MODELS) \
	--clock-ports $(CLOCK_PORTS) --tolerance-pct $(CENSUS_TOLERANCE_PCT) --path-tolerance-pct $(CENSUS_PATH_TOLERANCE_PCT) --timer 'sta -threads $(CENSUS_THREADS) -no_splash -exit'
.PHONY: power-census power-census-bad-input

power-census: $(CLOSURE_CENSUS_RUNS) $(SRAM_LIBS)
	@mkdir -p $(CENSUS_DIR)
	$(POWER_CENSUS) --signoff-out $(CENSUS_SIGNOFF) --tests $(CENSUS_TESTS) --out $(CENSUS_DIR) 2>&1 | tee $(CENSUS_DIR)/census.log

# The bad input is sign-off's output with its table of power by instance cut short at a line.
power-census-bad-input: $(SRAM_LIBS)
	@echo "power-census-bad-input: expecting the census to fail"
	@test -s $(CENSUS_SIGNOFF)/power/instances.tsv || { echo "power-census-bad-input: FAIL, no sign-off table $(CENSUS_SIGNOFF)/power/instances.tsv"; exit 1; }
	@rm -rf $(CENSUS_BAD_DIR)
	@python3 tests/cases/power_census_bad/cut_table.py $(CENSUS_SIGNOFF) $(CENSUS_BAD_DIR)/signoff | tee $(CENSUS_BAD_DIR).txt
	@if $(POWER_CENSUS) --signoff-out $(CENSUS_BAD_DIR)/signoff --tests --out $(CENSUS_BAD_DIR)/census > $(CENSUS_BAD_DIR)/census.log 2>&1; then \
		echo "power-census-bad-input: FAIL, the census passed a bad input"; exit 1; \
	elif ! grep -q "^power_census: FAIL, agreement:" $(CENSUS_BAD_DIR)/census.log; then \
		tail -5 $(CENSUS_BAD_DIR)/census.log; \
		echo "power-census-bad-input: FAIL, the census failed, but not on the agreement with sign-off"; exit 1; \
	else \
		grep "^power_census: FAIL" $(CENSUS_BAD_DIR)/census.log; \
		echo "power-census-bad-input: the census failed on the agreement with sign-off, as it must"; \
	fi

clean:
	rm -rf $(BUILD)/libs $(SYNTH_DIR) $(LANE_DIR) $(BUILD)/equivalence

# Protocol models, outside CI
.PHONY: model
model:
	bash scripts/install_deps.sh --model
	$(MAKE) -C model/murphi MODEL_BUILD=$(abspath $(BUILD))/model

# Testbench runs in the simulator, as the design file lists them
.PHONY: bench
BENCH_DIR := $(LAYOUT_DIR)/bench
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(RTL_FILES) sim/macros/*.v $(KIT_CELL_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@python3 -c 'import json; [print(a) for a in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr '= ' '-_'); \
	  echo "bench: $$plusargs"; \
	  $(SIMULATOR) -f $(BENCH_DIR)/files.f --top captiva_bq_tb --seed 1 $$plusargs +period_ns=0.937 > $(BENCH_DIR)/$$name.log 2>&1 || { tail -20 $(BENCH_DIR)/$$name.log; echo "bench: $$plusargs FAILED"; exit 1; }; \
	  tail -1 $(BENCH_DIR)/$$name.log; \
	done

# Share of the clk edges that each register group's and SRAM's clock gate passes, in the
# windows of the peak and workload runs, from a probe that wraps the testbench. It fails when an
# SRAM gate passes an edge outside the cycles that its rule allows, or holds back an access.
.PHONY: gate-duty gate-duty-bad-input gate-duty-run
GATE_DUTY_DIR := $(LAYOUT_DIR)/gate_duty
GATE_DUTY_RUNS := peak workload

checks: gate-duty

# $(call gate_duty,RTL,DIR): the probe's runs on the RTL files given
define gate_duty
	@mkdir -p $(2)
	@printf '%s\n' $(1) sim/macros/*.v $(KIT_CELL_MODELS) $(BENCH_FILES) sim/gate_duty.sv > $(2)/files.f
	@for run in $(GATE_DUTY_RUNS); do \
	  echo "gate-duty: +test=$$run"; \
	  log=$(2)/$$run.log; \
	  $(SIMULATOR) -f $(2)/files.f --top bq_gate_duty --seed 1 +test=$$run +period_ns=0.937 > $$log 2>&1 || \
	    { tail -20 $$log; echo "gate-duty: FAIL, +test=$$run did not run"; exit 1; }; \
	  grep -q '^BENCH PASS' $$log || { tail -20 $$log; echo "gate-duty: FAIL, +test=$$run did not pass"; exit 1; }; \
	  grep -q '^gate_duty: window' $$log || { grep '^gate_duty' $$log; echo "gate-duty: FAIL, no duty from +test=$$run"; exit 1; }; \
	  grep '^gate_duty:' $$log; \
	  if grep -q '^gate_duty: FAIL' $$log; then echo "gate-duty: FAIL, +test=$$run"; exit 1; fi; \
	done
endef

gate-duty: $(RTL_FILES) $(BENCH_FILES) sim/gate_duty.sv
	$(call gate_duty,$(RTL_FILES),$(GATE_DUTY_DIR))

gate-duty-run:
	$(call gate_duty,$(RUN_RTL),$(RUN_DIR))

# The bad input is the top with the sequencer's clock enable of bank 2 stuck at one, which
# opens that bank's gate in every grouping cycle. Only its power changes, so every bench run
# passes, and the probe must fail on bank 2 alone.
GATE_DUTY_BAD := tests/cases/bank_gate_bad
GATE_DUTY_BAD_DIR := $(GATE_DUTY_DIR)/bad_input

gate-duty-bad-input:
	@echo "gate-duty-bad-input: expecting the probe to fail on u_bank2"
	@rm -rf $(GATE_DUTY_BAD_DIR)
	@mkdir -p $(GATE_DUTY_DIR)
	@if $(MAKE) --no-print-directory -s gate-duty-run RUN_RTL="$(patsubst rtl/captiva_bq.sv,$(GATE_DUTY_BAD)/captiva_bq.sv,$(RTL_FILES))" \
		RUN_DIR=$(GATE_DUTY_BAD_DIR) > $(GATE_DUTY_BAD_DIR).txt 2>&1; then \
		cat $(GATE_DUTY_BAD_DIR).txt; echo "gate-duty-bad-input: FAIL, the probe passed a bad input"; exit 1; \
	elif ! grep -q '^gate_duty: FAIL u_bank2.u_clock_gate passed [0-9]* edges outside its rule' $(GATE_DUTY_BAD_DIR).txt || \
		[ "$$(grep -c '^gate_duty: FAIL' $(GATE_DUTY_BAD_DIR).txt)" != 1 ]; then \
		cat $(GATE_DUTY_BAD_DIR).txt; echo "gate-duty-bad-input: FAIL, the probe failed, but not on u_bank2 alone"; exit 1; \
	else \
		grep '^gate_duty: FAIL' $(GATE_DUTY_BAD_DIR).txt; echo "gate-duty-bad-input: the probe failed on u_bank2, as it must"; \
	fi

# Table contests of the sequencer in the workload, peak and review runs, from a probe that
# wraps the testbench: in every cycle each table goes to the youngest query asking for it, first
# cells ahead of second cells, and the winner reads unless the rules bar it.
.PHONY: table-contest table-contest-bad-input table-contest-run
TABLE_CONTEST_DIR := $(LAYOUT_DIR)/table_contest
TABLE_CONTEST_RUNS := workload peak review

checks: table-contest

# $(call table_contest,RTL,DIR): the probe's runs on the RTL files given
define table_contest
	@mkdir -p $(2)
	@printf '%s\n' $(1) sim/macros/*.v $(KIT_CELL_MODELS) $(BENCH_FILES) sim/table_contest.sv > $(2)/files.f
	@for run in $(TABLE_CONTEST_RUNS); do \
	  echo "table-contest: +test=$$run"; \
	  log=$(2)/$$run.log; \
	  $(SIMULATOR) -f $(2)/files.f --top bq_table_contest --seed 1 +test=$$run +period_ns=0.937 > $$log 2>&1 || \
	    { tail -20 $$log; echo "table-contest: FAIL, +test=$$run did not run"; exit 1; }; \
	  grep -q '^BENCH PASS' $$log || { tail -20 $$log; echo "table-contest: FAIL, +test=$$run did not pass"; exit 1; }; \
	  grep -q '^table_contest: [0-9]* cycles judged' $$log || { tail -20 $$log; echo "table-contest: FAIL, no contests from +test=$$run"; exit 1; }; \
	  grep '^table_contest:' $$log; \
	  if grep -q '^table_contest: FAIL' $$log; then echo "table-contest: FAIL, +test=$$run"; exit 1; fi; \
	done
endef

table-contest: $(RTL_FILES) $(BENCH_FILES) sim/table_contest.sv
	$(call table_contest,$(RTL_FILES),$(TABLE_CONTEST_DIR))

table-contest-run:
	$(call table_contest,$(RUN_RTL),$(RUN_DIR))

# The bad input is the sequencer whose context 1 never wins table 1 for its second cell. It
# only slows the workload, from 5,396 to 5,410 cycles, so every bench run passes.
TABLE_CONTEST_BAD := tests/cases/second_grant_bad
TABLE_CONTEST_BAD_DIR := $(TABLE_CONTEST_DIR)/bad_input

table-contest-bad-input:
	@echo "table-contest-bad-input: expecting the probe to fail"
	@rm -rf $(TABLE_CONTEST_BAD_DIR)
	@mkdir -p $(TABLE_CONTEST_DIR)
	@if $(MAKE) --no-print-directory -s table-contest-run RUN_RTL="$(patsubst rtl/bq_sequencer.sv,$(TABLE_CONTEST_BAD)/bq_sequencer.sv,$(RTL_FILES))" \
		RUN_DIR=$(TABLE_CONTEST_BAD_DIR) > $(TABLE_CONTEST_BAD_DIR).txt 2>&1; then \
		cat $(TABLE_CONTEST_BAD_DIR).txt; echo "table-contest-bad-input: FAIL, the probe passed a bad input"; exit 1; \
	elif ! grep -q '^table_contest: FAIL, [0-9]* cycles against the contest rules' $(TABLE_CONTEST_BAD_DIR).txt; then \
		cat $(TABLE_CONTEST_BAD_DIR).txt; echo "table-contest-bad-input: FAIL, the probe failed, but not on the contests"; exit 1; \
	else \
		grep '^table_contest: FAIL' $(TABLE_CONTEST_BAD_DIR).txt; echo "table-contest-bad-input: the probe failed on the contests, as it must"; \
	fi

# Counter proof
# POINTS_DROPPED and PARITY_DROPS stop at all ones, clear when a configuration takes effect
# and at a core reset, and hold without an event; the other three counters still wrap.
COUNTER_PROOF_DIR := $(CHECKS_DIR)/counter_proof

checks: counter-proof

counter-proof:
	formal/run_counters.sh rtl/bq_config_sync.sv $(COUNTER_PROOF_DIR)/rtl

# The release 1.2 counters wrap and ignore a configuration taking effect, so the proof must
# end on a counterexample (exit 1). An error or an undecided proof (exit 2) fails the target.
counter-proof-bad-input:
	@status=0; formal/run_counters.sh tests/cases/counters_1.2/bq_config_sync.sv $(COUNTER_PROOF_DIR)/release-1.2 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "counter-proof-bad-input: FAIL, expected a counterexample on the release 1.2 counters, got exit $$status"; exit 1; \
	fi; \
	echo "counter-proof-bad-input: the release 1.2 counters fail the proof, as it must"

# Clock gate proofs
# Every register group gate opens in a core reset and on exactly the enable of the
# gating table, every gate takes scan_en as test enable, and each gated unit keeps
# the registers of the same unit clocked on every edge.
.PHONY: gate-proof gate-proof-bad-input
GATE_PROOF_DIR := $(CHECKS_DIR)/gate_proof

checks: gate-proof

gate-proof:
	formal/run_gates.sh $(GATE_PROOF_DIR)/rtl

# Binning without the core reset in its gate's enable must end on a counterexample
# (exit 1). An error or an undecided proof (exit 2) fails the target.
gate-proof-bad-input:
	@status=0; formal/run_gates.sh $(GATE_PROOF_DIR)/reset-bad tests/cases/gate_reset_bad/bq_binning.sv || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "gate-proof-bad-input: FAIL, expected a counterexample on binning without its reset term, got exit $$status"; exit 1; \
	fi; \
	echo "gate-proof-bad-input: binning without its reset term fails the proof, as it must"

# Metal-only changes on the released layers
# A change in metal alone starts from the release's layout as a checkout of the release commit
# rebuilds it, held to the digests that the release's record run gave. The checks below then
# hold the change to that base: the masks layer by layer, every clock pin, the spares and the
# views. doc/integration.rst (Metal-only changes) gives the order.
# These are the digests of the layouts that this commit builds, which its record run rebuilds; a
# release's own stand at its commit (release 1.7: runs/base-1.7.sha256 at e6c39f4).
BASE_DIGESTS_block := runs/base-1.8.sha256
BASE_DIGESTS_compact := runs/base-compact-1.8.sha256
BASE_DIGESTS ?= $(BASE_DIGESTS_$(OUTLINE))
METAL_DIR := $(CHECKS_DIR)/metal_only
.PHONY: base-digests base-digests-bad-input clock-pins clock-pins-compare clock-pins-bad-input \
	views-against-release views-against-release-bad-input lef-against-1.3 lef-against-1.3-bad-input \
	compare-gds compare-gds-bad-input

# The routed DEF and database of this build against the release's digests
base-digests:
	@test -s $(BASE_DIGESTS) || { echo "base-digests: FAIL, no digest file $(BASE_DIGESTS)"; exit 1; }
	@cd $(ROUTE_DIR) && sha256sum --check --strict $(abspath $(BASE_DIGESTS)) || \
		{ echo "base-digests: FAIL, the layout in $(ROUTE_DIR) differs from $(BASE_DIGESTS)"; exit 1; }
	@echo "base-digests: the layout in $(ROUTE_DIR) has the digests of $(BASE_DIGESTS)"

# The bad input is this build's own digests with the DEF's changed in its last character.
base-digests-bad-input:
	@echo "base-digests-bad-input: expecting the check to fail"
	@mkdir -p $(METAL_DIR)
	@cd $(ROUTE_DIR) && sha256sum $(TOP).def $(TOP).odb | \
		awk 'NR == 1 {$$1 = substr($$1, 1, 63) (substr($$1, 64, 1) == "0" ? "1" : "0")} {print $$1 "  " $$2}' \
		> $(abspath $(METAL_DIR))/bad_digests.sha256
	@if $(MAKE) --no-print-directory base-digests BASE_DIGESTS=$(METAL_DIR)/bad_digests.sha256 > $(METAL_DIR)/bad_digests.log 2>&1; then \
		cat $(METAL_DIR)/bad_digests.log; echo "base-digests-bad-input: FAIL, the check passed a bad input"; exit 1; \
	elif ! grep -q "$(TOP).def: FAILED" $(METAL_DIR)/bad_digests.log; then \
		cat $(METAL_DIR)/bad_digests.log; echo "base-digests-bad-input: FAIL, the check failed, but not on the DEF"; exit 1; \
	else \
		echo "base-digests-bad-input: the check failed on the DEF, as it must"; \
	fi

# Clock pins of a change against the base
# Each layout is extracted here with the kit's rules and never read with the sign-off
# parasitics, so that a move comes from the layout and not from two different extractions.
# The SRAM leads are reported but not judged, because sign-off judges them on its own
# parasitics, and this comparison holds every SRAM clock pin to the tolerance anyway.
# CLOCK_PINS_BASE names the base's tables, which clock-pins writes in the base's checkout.
CLOCK_PINS_DIR := $(METAL_DIR)/clock_pins
CLOCK_PINS_BASE ?=
CLOCK_PINS_TOLERANCE_PS := 0.5
CLOCK_PINS_JOBS := 4
CLOCK_PINS_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(corner)-$(mode)))
CLOCK_PINS_INPUTS := scripts/clock_report.tcl $(SDC_FILES) $(SRAM_LIBS) $(CLOCK_SRAM_LEADS) $(PLATFORM_DIR)/rcx_patterns.rules
CLOCK_PINS_TABLES := $(CLOCK_PINS_RUNS:%=$(CLOCK_PINS_DIR)/layout/%.csv)
COMPARE_CLOCK_PINS = python3 scripts/compare_clock_pins.py --tolerance-ps $(CLOCK_PINS_TOLERANCE_PS)

# $(call clock_pins,DEF,DIR,CORNER-MODE): the clock report of one corner and mode on one
# thread, with its pin table DIR/CORNER-MODE.csv; the log is shown only when it fails
define clock_pins
	@echo "clock-pins: $(3) of $(1) started"
	@mkdir -p $(2)
	@CLOCK_CORNER=$(word 1,$(subst -, ,$(3))) CLOCK_MODE=$(word 2,$(subst -, ,$(3))) \
		CLOCK_SDC=constraints/$(TOP)_$(word 2,$(subst -, ,$(3))).sdc CLOCK_REPORT=$(2)/$(3).txt CLOCK_DEF=$(1) \
		CLOCK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" CLOCK_LIBS="$(STD_LIBS_$(word 1,$(subst -, ,$(3)))) $(SRAM_LIBS)" \
		CLOCK_TREE_BUILT=1 CLOCK_SPEF= CLOCK_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
		CLOCK_SRAM_LEADS=$(CLOCK_SRAM_LEADS) CLOCK_PINS=$(2)/$(3).csv \
		openroad -threads 1 -no_splash -exit scripts/clock_report.tcl > $(2)/$(3).log 2>&1 || \
		{ grep '^clock_report:' $(2)/$(3).log; echo "clock-pins: FAIL, $(3) of $(1), log in $(2)/$(3).log"; exit 1; }
	@grep -h '^clock_report: \(clock pin table\|PASS\)' $(2)/$(3).log
endef

# The tables' stamp takes the content of the DEF, so a rebuilt but equal layout redoes nothing.
$(CLOCK_PINS_DIR)/layout/inputs.sha256: FORCE
	$(call stamp,$(ROUTED_DEF) $(CLOCK_PINS_INPUTS),$(STD_LIBS_SS) $(STD_LIBS_TT) $(STD_LIBS_FF) $(shell openroad -version))

$(CLOCK_PINS_TABLES): $(CLOCK_PINS_DIR)/layout/%.csv: $(CLOCK_PINS_DIR)/layout/inputs.sha256
	$(call clock_pins,$(ROUTED_DEF),$(@D),$*)

# Run four reports at a time, unless an outer make already shares out its jobs.
clock_pins_make = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	$(if $(findstring --jobserver,$(MAKEFLAGS)),,-j $(CLOCK_PINS_JOBS))

# Every clock pin's arrival and slew at each corner and mode of this layout
clock-pins:
	@test -s $(ROUTED_DEF) || { echo "clock-pins: FAIL, no routed DEF $(ROUTED_DEF)"; exit 1; }
	@$(clock_pins_make) $(CLOCK_PINS_TABLES)

# This layout's tables against the base's
clock-pins-compare: clock-pins
	$(if $(CLOCK_PINS_BASE),,$(error clock-pins-compare: set CLOCK_PINS_BASE to the base's clock pin tables))
	$(COMPARE_CLOCK_PINS) --base $(CLOCK_PINS_BASE) --changed $(CLOCK_PINS_DIR)/layout | tee $(CLOCK_PINS_DIR)/compare.txt

# The bad input is this layout's tables with the rising slew of one pin 1 ps higher at SS in func.
clock-pins-bad-input: clock-pins
	@echo "clock-pins-bad-input: expecting the comparison to fail"
	@rm -rf $(CLOCK_PINS_DIR)/bad_input
	@python3 tests/cases/clock_pins_bad/shift_slew.py $(CLOCK_PINS_DIR)/layout $(CLOCK_PINS_DIR)/bad_input \
		--run SS-func --shift-ps 1 | tee $(CLOCK_PINS_DIR)/bad_input.txt
	@pin=$$(sed -n 's/^shift_slew: shifted \([^ ]*\) .*/\1/p' $(CLOCK_PINS_DIR)/bad_input.txt); \
	test -n "$$pin"; \
	if $(COMPARE_CLOCK_PINS) --base $(CLOCK_PINS_DIR)/layout --changed $(CLOCK_PINS_DIR)/bad_input > $(CLOCK_PINS_DIR)/bad_input_compare.txt; then \
		cat $(CLOCK_PINS_DIR)/bad_input_compare.txt; echo "clock-pins-bad-input: FAIL, the comparison passed a bad input"; exit 1; \
	fi; \
	cat $(CLOCK_PINS_DIR)/bad_input_compare.txt; \
	if ! grep -F "SS-func: $$pin (" $(CLOCK_PINS_DIR)/bad_input_compare.txt | grep -F "rise_slew_ps moved" > /dev/null; then \
		echo "clock-pins-bad-input: FAIL, the comparison failed, but not on $$pin"; exit 1; \
	else \
		echo "clock-pins-bad-input: the comparison failed on $$pin, as it must"; \
	fi

# Views against a release's: the same LEF abstract, and each corner's Liberty model with the
# same arcs, whose largest changes are reported. RELEASE_HANDOFF_DIR names the release's views.
COMPARE_VIEWS = python3 scripts/compare_views.py --top $(LAYOUT_NAME)
RELEASE_HANDOFF_DIR ?=

views-against-release: $(HANDOFF_FILES)
	$(if $(RELEASE_HANDOFF_DIR),,$(error views-against-release: set RELEASE_HANDOFF_DIR to the release's hand-off views))
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(COMPARE_VIEWS) --base $(RELEASE_HANDOFF_DIR) --changed $(HANDOFF_DIR) | tee $(VIEWS_CHECK_DIR)/against_release.txt

# The bad input is this build's views with one line of the abstract changed.
views-against-release-bad-input: $(HANDOFF_FILES)
	@echo "views-against-release-bad-input: expecting the comparison to fail"
	@rm -rf $(VIEWS_CHECK_DIR)/against_release_bad
	@mkdir -p $(VIEWS_CHECK_DIR)/against_release_bad
	@cp $(HANDOFF_DIR)/$(LAYOUT_NAME).lef $(HANDOFF_DIR)/$(LAYOUT_NAME)_*.lib $(VIEWS_CHECK_DIR)/against_release_bad/
	@sed -i '0,/^  SIZE /s/^  SIZE \([0-9.]*\) /  SIZE 1\1 /' $(VIEWS_CHECK_DIR)/against_release_bad/$(LAYOUT_NAME).lef
	@if $(COMPARE_VIEWS) --base $(HANDOFF_DIR) --changed $(VIEWS_CHECK_DIR)/against_release_bad > $(VIEWS_CHECK_DIR)/against_release_bad/compare.txt; then \
		cat $(VIEWS_CHECK_DIR)/against_release_bad/compare.txt; echo "views-against-release-bad-input: FAIL, the comparison passed a bad input"; exit 1; \
	elif ! grep -q "FAIL, the LEF abstracts differ" $(VIEWS_CHECK_DIR)/against_release_bad/compare.txt; then \
		cat $(VIEWS_CHECK_DIR)/against_release_bad/compare.txt; echo "views-against-release-bad-input: FAIL, the comparison failed, but not on the abstract"; exit 1; \
	else \
		cat $(VIEWS_CHECK_DIR)/against_release_bad/compare.txt; echo "views-against-release-bad-input: the comparison failed on the abstract, as it must"; \
	fi
	@rm -f $(VIEWS_CHECK_DIR)/against_release_bad/*.lib

# The LEF abstract must be release 1.3's, so that the NPU's floorplan of the block stays as it is.
# runs/lef-1.3.sha256 holds the digest of the abstract that a build of the 1.3 release commit gives.
LEF_1_3_DIGEST := runs/lef-1.3.sha256

# $(call lef_against,LEF): the LEF's digest against release 1.3's
lef_against = test -s $(LEF_1_3_DIGEST) && test -s $(1) && \
	expected=$$(awk '{print $$1}' $(LEF_1_3_DIGEST)) && actual=$$(sha256sum < $(1) | awk '{print $$1}') && \
	if [ "$$actual" = "$$expected" ]; then echo "lef-against-1.3: $(1) equals release 1.3's abstract ($$expected)"; \
	else echo "lef-against-1.3: FAIL, $(1) has digest $$actual, release 1.3's abstract $$expected"; false; fi

lef-against-1.3: $(HANDOFF_DIR)/$(LAYOUT_NAME).lef
	@$(call lef_against,$<)

# The bad input is the abstract with its size changed.
lef-against-1.3-bad-input: $(HANDOFF_DIR)/$(LAYOUT_NAME).lef
	@echo "lef-against-1.3-bad-input: expecting the comparison to fail"
	@mkdir -p $(METAL_DIR)
	@sed '0,/^  SIZE /s/^  SIZE \([0-9.]*\) /  SIZE 1\1 /' $< > $(METAL_DIR)/lef_bad.lef
	@! cmp -s $< $(METAL_DIR)/lef_bad.lef
	@if ($(call lef_against,$(METAL_DIR)/lef_bad.lef)); then \
		echo "lef-against-1.3-bad-input: FAIL, the comparison passed a bad input"; exit 1; \
	else \
		echo "lef-against-1.3-bad-input: the comparison failed, as it must"; \
	fi

# The masks of a change against the base's, layer by layer
# Any change below M1 fails; GDS_ALLOWED_LAYERS names the other layers that the change may
# alter, and a change of any layer outside it fails as well.
COMPARE_GDS_THREADS ?= 4
COMPARE_GDS = $(PYTHON_EXE) scripts/compare_gds.py --tech $(KLAYOUT_TECH) --top $(TOP) --threads $(COMPARE_GDS_THREADS)
COMPARE_GDS_DIR := $(METAL_DIR)/compare_gds
COMPARE_GDS_BAD_DIR := $(COMPARE_GDS_DIR)/bad
GDS_BASE ?=
GDS_CHANGED ?= $(FINAL_GDS)
GDS_ALLOWED_LAYERS ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

compare-gds:
	$(if $(GDS_BASE),,$(error compare-gds: set GDS_BASE to the base's GDS))
	@mkdir -p $(COMPARE_GDS_DIR)
	$(COMPARE_GDS) --base $(GDS_BASE) --changed $(GDS_CHANGED) \
		$(if $(GDS_ALLOWED_LAYERS),--allowed-layers "$(GDS_ALLOWED_LAYERS)") \
		--out $(COMPARE_GDS_DIR)/compare_gds.txt 2>&1 | tee $(COMPARE_GDS_DIR)/compare_gds.log

# $(call compare_gds_bad,KIND): the comparison of this build's GDS with a copy that has one
# fault of KIND must fail, on exactly the base layers that mutate.py names. The copy
# is removed once it has been compared, because each one is as large as the GDS.
define compare_gds_bad
	@echo "compare-gds-bad-input: expecting the comparison to fail on the $(1) input"
	@mkdir -p $(COMPARE_GDS_BAD_DIR)
	@$(PYTHON_EXE) tests/cases/compare_gds_bad/mutate.py --kind $(1) --gds $(FINAL_GDS) --top $(TOP) \
		--out $(COMPARE_GDS_BAD_DIR)/$(1).gds | tee $(COMPARE_GDS_BAD_DIR)/$(1)_mutate.log \
		|| { rm -f $(COMPARE_GDS_BAD_DIR)/$(1).gds; exit 1; }
	@status=0; \
	$(COMPARE_GDS) --base $(FINAL_GDS) --changed $(COMPARE_GDS_BAD_DIR)/$(1).gds \
		--out $(COMPARE_GDS_BAD_DIR)/$(1).txt > $(COMPARE_GDS_BAD_DIR)/$(1).log 2>&1 || status=$$?; \
	rm -f $(COMPARE_GDS_BAD_DIR)/$(1).gds; \
	grep "^compare_gds: FAIL" $(COMPARE_GDS_BAD_DIR)/$(1).log || true; \
	expected=$$(sed -n 's/^compare_gds_bad: expected base layers: //p' $(COMPARE_GDS_BAD_DIR)/$(1)_mutate.log); \
	failed=$$(sed -n 's/^compare_gds: failed base layers: //p' $(COMPARE_GDS_BAD_DIR)/$(1).log); \
	if [ $$status -eq 0 ]; then \
		echo "compare-gds-bad-input: FAIL, the comparison passed the $(1) input"; exit 1; \
	elif [ -z "$$expected" ] || [ "$$failed" != "$$expected" ]; then \
		echo "compare-gds-bad-input: FAIL, the $(1) input failed on base layers '$$failed', not on '$$expected'"; exit 1; \
	else \
		echo "compare-gds-bad-input: the comparison failed on $$failed, as it must"; \
	fi
endef

# The bad inputs are one rectangle added on Active and one logic cell moved one site east.
compare-gds-bad-input:
	@test -s $(FINAL_GDS) || { echo "compare-gds-bad-input: FAIL, no GDS $(FINAL_GDS)"; exit 1; }
	$(call compare_gds_bad,shape)
	$(call compare_gds_bad,moved)

# Whole sign-off: from a clean checkout, both layouts to GDS and their views, built side by side
# at their pinned thread counts; the three configurations signed off two at a time (the block's
# 1.067 GHz grade beside the compact derivative, then the block's 1.2 GHz grade); then each
# layout's own checks and their bad inputs, side by side, with the checks that hold the sources
# alone in the block's run. A failure of one step does
# not stop the next, so one run shows every miss. Each layout's logs stand in build/.
.PHONY: signoff signoff-level signoff-layout level-checks
SIGNOFF_FLAGS ?=
ALL_SIGNOFF_NAMES := $(TOP) $(TOP)_1200 $(TOP)_compact
# Two sign-off runs at a time: three side by side took more than the build machine's 47 GB, and
# the kernel stopped two of them.
SIGNOFF_FIRST := $(TOP) $(TOP)_compact
SIGNOFF_SECOND := $(TOP)_1200
# The checks that depend on a grade's power run again for every grade but the layout's first.
GRADE_CHECKS := ir-full-duty
LEVEL_FILES := signoff-files
# Checks of the layout that OUTLINE names (those of make checks that read a layout), and their bad inputs
LAYOUT_CHECKS := reset-xcheck-netlist scan-shift clock-report ir-full-duty slvt-share slvt-stages check-spares \
	check-floorplan-final
LAYOUT_BAD_INPUTS := scan-shift-bad-input clock-report-bad-input clock-report-lead-bad-input \
	compare-layouts-bad-input check-spares-bad-input closure-hold-census-bad-input check-floorplan-final-bad-input \
	views-against-release-bad-input base-digests-bad-input clock-pins-bad-input compare-gds-bad-input \
	check-spares-patch-bad-input slvt-stages-bad-input
# The block's run takes make checks whole, with the checks of the sources and of hand-made cases,
# which need no layout; the derivative's takes its layout's checks.
# Both hold their layout to its release's digests (make base-digests).
LEVEL_CHECKS_block := checks base-digests reset-xcheck-bad-input ir-full-duty-bad-input views-bad-input \
	counter-proof-bad-input gate-proof-bad-input lef-against-1.3 lef-against-1.3-bad-input \
	design-grades-bad-input views-grade-bad-input gate-duty-bad-input table-contest-bad-input bumps-bad-input \
	$(LAYOUT_BAD_INPUTS)
LEVEL_CHECKS_compact := $(LAYOUT_CHECKS) base-digests $(LAYOUT_BAD_INPUTS) check-floorplan-compact-bad check-floorplan-block-rule-bad
LEVEL_CHECKS := $(LEVEL_CHECKS_$(OUTLINE))

signoff: signoff-level

# One layout's files and views, for OUTLINE
signoff-layout: $(LEVEL_FILES) views

# One layout's own checks, for OUTLINE, each run whatever the others gave
level-checks:
	@status=0; \
	for target in $(LEVEL_CHECKS); do \
	  echo "signoff: make $$target OUTLINE=$(OUTLINE)"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target of $(OUTLINE) FAILED"; status=1; }; \
	done; \
	for name in $(filter-out $(LAYOUT_NAME),$(SIGNOFF_NAMES)); do \
	  for target in $(GRADE_CHECKS); do \
	    echo "signoff: make $$target SIGNOFF_NAME=$$name"; \
	    $(MAKE) --no-print-directory $$target SIGNOFF_NAME=$$name || { echo "signoff: $$target of $$name FAILED"; status=1; }; \
	  done; \
	done; \
	exit $$status

# $(call side_by_side,LOG-STEM,COMMAND with {} for each item,ITEMS): the commands at once, each
# with its log and status in build/, then every log in turn and the verdict of each
define side_by_side
for item in $(3); do \
	  ( cmd='$(2)'; eval "$${cmd//\{\}/$$item}" > $(BUILD)/$(1)_$$item.log 2>&1; echo $$? > $(BUILD)/$(1)_$$item.status ) & \
	done; wait; \
	for item in $(3); do \
	  echo "===== $(1) $$item: exit $$(cat $(BUILD)/$(1)_$$item.status)"; cat $(BUILD)/$(1)_$$item.log; \
	  [ "$$(cat $(BUILD)/$(1)_$$item.status)" = 0 ] || status=1; \
	done
endef

signoff-level:
	@mkdir -p $(BUILD)
	@status=0; \
	$(MAKE) --no-print-directory libs || status=1; \
	$(call side_by_side,signoff_layout,$(MAKE) --no-print-directory signoff-layout OUTLINE={},$(OUTLINES)); \
	$(call side_by_side,signoff,signoff run signoff/{}.toml $(SIGNOFF_FLAGS),$(SIGNOFF_FIRST)); \
	$(call side_by_side,signoff,signoff run signoff/{}.toml $(SIGNOFF_FLAGS),$(SIGNOFF_SECOND)); \
	$(call side_by_side,level_checks,$(MAKE) --no-print-directory level-checks OUTLINE={},$(OUTLINES)); \
	if [[ " $(SIGNOFF_FLAGS) " == *" --record "* ]]; then \
	  for name in $(ALL_SIGNOFF_NAMES); do \
	    grep -q "^$$name," runs/signoff.csv || { echo "signoff: runs/signoff.csv holds no row of $$name"; status=1; }; \
	  done; \
	fi; \
	for name in $(ALL_SIGNOFF_NAMES); do echo "$$name: $$(tail -1 $(BUILD)/signoff_$$name.log)"; done; \
	exit $$status
