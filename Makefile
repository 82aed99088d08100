# Captiva-BQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all libs synth lane-synth equivalence equivalence-placed clean FORCE

BUILD ?= build
TOP := captiva_bq

# Layout that synthesis, the checks, the views and sign-off work on: the released
# base, or the metal-only change on it (LAYOUT=eco), whose files lie under $(BUILD)/eco
LAYOUT ?= base
ifeq ($(LAYOUT),eco)
ifneq ($(BUILD),build)
$(error LAYOUT=eco reads eco/design.json, which names its patched copies under build/eco)
endif
LAYOUT_DIR := $(BUILD)/eco
DESIGN_FILE := eco/design.json
SIGNOFF_NAME := $(TOP)_eco
else ifeq ($(LAYOUT),base)
LAYOUT_DIR := $(BUILD)
DESIGN_FILE := design.json
SIGNOFF_NAME := $(TOP)
else
$(error LAYOUT is base or eco, not $(LAYOUT))
endif

all: synth

# Design sources, as the design file lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
CLOCK_PORTS := clk apb_pclk
FUNC_SDC := constraints/captiva_bq_func.sdc
SDC_FILES := constraints/captiva_bq_common.sdc constraints/captiva_bq_func.sdc constraints/captiva_bq_shift.sdc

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
# $(call stamp,FILES,SETTINGS), as the recipe of a stamp target
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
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
	$(call stamp,$(SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(VT_MIX) $(STD_LIBS_SS))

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
LANE_RTL := rtl/bq_pkg.sv rtl/bq_clock_gate.sv rtl/bq_lane.sv

lane-synth: $(LANE_DIR)/count.txt $(LANE_DIR)/timing.txt

$(LANE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk,$(SYNTHESIS_VERSION) $(VT_MIX) $(STD_LIBS_SS))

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

# Floorplan, placement and layout
.PHONY: floorplan place ci-flow bumps grid-estimate check-floorplan check-floorplan-bad check-floorplan-offchain-bad picture clean-pnr \
	cts route eco gds handoff views signoff-files route-picture readme-picture

PNR_DIR := $(BUILD)/pnr
PNR_RESULTS := $(PNR_DIR)/results
PNR_REPORTS := $(PNR_DIR)/reports
PNR_LOGS := $(PNR_DIR)/logs
PLACED_ODB := $(PNR_RESULTS)/4_place.odb
PLACED_DEF := $(PNR_RESULTS)/4_place.def
PLACED_NETLIST := $(PNR_RESULTS)/4_place.v
SCAN_CHAINS := $(PNR_RESULTS)/scan_chains.csv
PLACED_PICTURE := $(PNR_DIR)/captiva_bq_placed.png
PNR_COMMON := flow/settings.tcl flow/setup.tcl flow/sram_leads.csv $(SDC_FILES)
SHIFT_SDC := constraints/captiva_bq_shift.sdc
CTS_ODB := $(PNR_RESULTS)/5_cts.odb
ROUTE_ODB := $(PNR_RESULTS)/6_route.odb

# Final layout, as sign-off and the hand-off read it
ROUTE_DIR := $(LAYOUT_DIR)/route
ROUTED_DEF := $(ROUTE_DIR)/$(TOP).def
ROUTED_NETLIST := $(ROUTE_DIR)/$(TOP).v
FINAL_ODB := $(ROUTE_DIR)/$(TOP).odb
ROUTED_PICTURE := $(ROUTE_DIR)/$(TOP)_routed.png

# $(call pnr_stage,SCRIPT,LOG): one stage of the flow in a fresh session of the router
pnr_stage = mkdir -p $(PNR_LOGS) && \
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	FLOW_RESULTS=$(PNR_RESULTS) FLOW_REPORTS=$(PNR_REPORTS) FLOW_ROUTE_DIR=$(ROUTE_DIR) \
	FLOW_CTS_OPTIONS='$(ROUTER_CTS_OPTIONS)' MACRO_LIB_DIR=$(BUILD)/libs $(ROUTER) $(1) 2>&1 | tee $(PNR_LOGS)/$(2).log

# Each stage saves its database and restarts only when its own script,
# the settings or the stage before it change.
floorplan: $(PNR_RESULTS)/3_grid.odb
place: $(PLACED_ODB) $(PLACED_PICTURE)

ifeq ($(LAYOUT),base)
$(PNR_DIR)/floorplan.sha256: FORCE | $(SYNTH_NETLIST) $(SRAM_LIBS)
	$(call stamp,$(PNR_COMMON) flow/floorplan.tcl $(SYNTH_NETLIST),$(ROUTER_VERSION))

$(PNR_RESULTS)/1_floorplan.odb $(PNR_RESULTS)/1_floorplan.def &: $(PNR_DIR)/floorplan.sha256
	$(call pnr_stage,flow/floorplan.tcl,1_floorplan)

$(PNR_DIR)/scan_swap.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/scan_swap.tcl,$(ROUTER_VERSION))

$(PNR_RESULTS)/2_scan_swap.odb: $(PNR_RESULTS)/1_floorplan.odb $(PNR_DIR)/scan_swap.sha256
	$(call pnr_stage,flow/scan_swap.tcl,2_scan_swap)

$(PNR_DIR)/grid.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/pdn.tcl flow/bumps.csv,$(ROUTER_VERSION))

$(PNR_RESULTS)/3_grid.odb: $(PNR_RESULTS)/2_scan_swap.odb $(PNR_DIR)/grid.sha256
	$(call pnr_stage,flow/pdn.tcl,3_grid)

$(PNR_DIR)/place.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl,$(ROUTER_VERSION))

$(PLACED_ODB) $(PLACED_DEF) $(PLACED_NETLIST) $(SCAN_CHAINS) &: $(PNR_RESULTS)/3_grid.odb $(PNR_DIR)/place.sha256
	$(call pnr_stage,flow/place.tcl,4_place)
endif

# Bump map and power sources, from the settings
bumps:
	python3 scripts/make_bumps.py

# Static drop of the placed grid at an assumed activity, for sizing the straps
grid-estimate: $(PLACED_ODB)
	$(call pnr_stage,flow/grid_estimate.tcl,grid_estimate)

# Layout picture of the placed design
$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ \
		openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(PNR_LOGS)/picture.log
	test -s $@

picture: $(PLACED_PICTURE)

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

check-floorplan: $(PLACED_DEF) $(SCAN_CHAINS) $(PNR_RESULTS)/1_floorplan.def
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --floorplan-def $(PNR_RESULTS)/1_floorplan.def \
		--chains $(SCAN_CHAINS) | tee $(PNR_REPORTS)/check_floorplan.txt

# The check must fail on a layout with a flipped bank, a pin on the wrong edge and unbalanced chains.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad:
	@echo "check-floorplan-bad: expecting failures on $(BAD_CASE)"
	@if $(CHECK_FLOORPLAN) --def $(BAD_CASE)/placed.def --chains $(BAD_CASE)/scan_chains.csv \
		--bumps $(BAD_CASE)/bumps.csv --sources $(BAD_CASE)/sources.toml; then \
		echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	else \
		echo "check-floorplan-bad: the check failed, as it must"; \
	fi

# The check must fail on a functional flop off its chain, and report the spare flops apart.
OFFCHAIN_CASE := tests/cases/floorplan_offchain
check-floorplan-offchain-bad:
	@echo "check-floorplan-offchain-bad: expecting a failure on $(OFFCHAIN_CASE)"
	@if output=$$($(CHECK_FLOORPLAN) --def $(OFFCHAIN_CASE)/placed.def --chains $(OFFCHAIN_CASE)/scan_chains.csv \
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

# The stages from the floorplan to the routed layout build the base alone.
ifeq ($(LAYOUT),base)
# Clock tree, with timing repaired in both modes at the slow and fast corners
cts: $(CTS_ODB)

$(PNR_DIR)/cts.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/cts.tcl,$(ROUTER_VERSION) $(ROUTER_CTS_OPTIONS))

$(CTS_ODB): $(PLACED_ODB) $(PNR_DIR)/cts.sha256
	$(call pnr_stage,flow/cts.tcl,5_cts)

# Global and detailed routing, fill and the routed database
route: $(ROUTE_ODB)

$(PNR_DIR)/route.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/route.tcl flow/decaps.tcl,$(ROUTER_VERSION))

$(ROUTE_ODB): $(CTS_ODB) $(PNR_DIR)/route.sha256
	$(call pnr_stage,flow/route.tcl,6_route)

# The ECO on the routed database repairs what the extracted timing still misses, and writes the
# final layout, netlist and constraints; with nothing to repair it changes nothing.
eco: $(ROUTED_DEF)

$(PNR_DIR)/eco.sha256: FORCE
	$(call stamp,$(PNR_COMMON) flow/eco.tcl,$(ROUTER_VERSION))

$(ROUTED_DEF) $(ROUTED_NETLIST) $(FINAL_ODB) &: $(ROUTE_ODB) $(PNR_DIR)/eco.sha256
	$(call pnr_stage,flow/eco.tcl,7_eco)
endif

# Layout picture of the routed design
route-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(ROUTED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTED_DEF) PICTURE_PNG=$@ PICTURE_HIDDEN="M8 M9 V8 V9" \
		openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(PNR_LOGS)/route_picture.log
	test -s $@

# Small picture of the routed layout for the README, committed
readme-picture: $(ROUTED_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(ROUTED_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
		$(if $(filter eco,$(LAYOUT)),--patch $(ECO_PATCH)) \
		--out doc/images/captiva_bq_routed.png --width-px 600 2>&1 | tee $(PNR_LOGS)/readme_picture.log
	test -s doc/images/captiva_bq_routed.png

# GDS, merged with the kit's cell layouts
GDS_DIR := $(LAYOUT_DIR)/gds
FINAL_GDS := $(GDS_DIR)/$(TOP).gds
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

# Hand-off views: GDS, LEF abstract, netlist, constraints by mode, Liberty and SPEF by corner,
# the bump map and the grid note
HANDOFF_DIR := $(LAYOUT_DIR)/handoff
VIEWS_CHECK_DIR := $(LAYOUT_DIR)/checks/views
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib)
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.spef)
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(TOP)_%.sdc)
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
	$(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_DIR)/$(TOP)_bumps.csv $(HANDOFF_DIR)/grid.rst

# The view sessions' own files go with the layout's
VIEWS_RESULTS := $(if $(filter eco,$(LAYOUT)),$(LAYOUT_DIR)/views/results,$(PNR_RESULTS))
VIEWS_REPORTS := $(if $(filter eco,$(LAYOUT)),$(LAYOUT_DIR)/views/reports,$(PNR_REPORTS))

# $(call handoff_session,SCRIPT,CORNER,LOG): one view in a fresh session of the router
handoff_session = mkdir -p $(HANDOFF_DIR) && \
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(2) HANDOFF_TOP=$(TOP) \
	FLOW_LIBS="$(STD_LIBS_$(2)) $(SRAM_LIBS)" FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	FLOW_RESULTS=$(VIEWS_RESULTS) FLOW_REPORTS=$(VIEWS_REPORTS) MACRO_LIB_DIR=$(BUILD)/libs \
	FLOW_VIEW_SETTINGS='$(ROUTER_VIEW_SETTINGS)' $(ROUTER) $(1) 2>&1 | tee $(HANDOFF_DIR)/$(3).log

# views builds and checks the views of the layout that LAYOUT names, and handoff those of the
# latest release, the metal-only change of release 1.3, in build/eco/handoff.
views: $(HANDOFF_FILES) $(VIEWS_CHECK_DIR)/check_views.txt

handoff:
	@$(MAKE) --no-print-directory LAYOUT=eco views

$(HANDOFF_DIR)/inputs.sha256: FORCE | $(FINAL_ODB)
	$(call stamp,$(FINAL_ODB) $(PNR_COMMON) flow/abstract.tcl flow/timing_model.tcl $(ROUTER_VIEW_SETTINGS),$(ROUTER_VERSION))

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(ROUTED_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SDCS) &: $(HANDOFF_DIR)/inputs.sha256
	$(call handoff_session,flow/abstract.tcl,SS,abstract)

# Each corner is written in a session of its own, since a session with several corners
# gives the fast view the slow corner's clock-to-output delays.
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DIR)/inputs.sha256
	$(call handoff_session,flow/timing_model.tcl,$*,timing_model_$*)

# Bump map with each bump's square footprint, which the settings give once for all bumps
$(HANDOFF_DIR)/$(TOP)_bumps.csv: flow/bumps.csv flow/settings.tcl
	@mkdir -p $(@D)
	footprint=$$(awk '$$1 == "set" && $$2 == "bump_footprint" {print $$3}' flow/settings.tcl); \
	test -n "$$footprint"; \
	{ echo "# Bump map of $(TOP): rail, centre and footprint in um, from the die's lower left corner"; \
	  awk -F, -v size=$$footprint 'BEGIN {OFS = ","} /^#/ {next} $$1 == "bump" {print "bump", "rail", "x_um", "y_um", "width_um", "height_um"; next} {print $$1, $$2, $$3, $$4, size, size}' flow/bumps.csv; \
	} > $@

$(HANDOFF_DIR)/grid.rst: doc/grid.rst
	@mkdir -p $(@D)
	cp $< $@

# View check: the port arcs of each corner's view against the routed block's own timing at that
# corner, the LEF's pin sides and supply pins, and each mode's constraints standing alone
.PHONY: views-case views-bad-input
CHECK_VIEWS = python3 scripts/check_views.py --top $(TOP) --threads 4 --liberty-SS $(STD_LIBS_SS) $(SRAM_LIBS) \
	--liberty-TT $(STD_LIBS_TT) $(SRAM_LIBS) --liberty-FF $(STD_LIBS_FF) $(SRAM_LIBS)

$(VIEWS_CHECK_DIR)/check_views.txt: $(HANDOFF_FILES) $(ROUTED_NETLIST) $(SDC_FILES) scripts/check_views.py \
	scripts/view_timing.tcl
	@mkdir -p $(@D)
	$(CHECK_VIEWS) --views $(HANDOFF_DIR) --netlist $(ROUTED_NETLIST) --out $(@D) | tee $@

# A small hand-made block whose views agree with its timing, and a copy of it whose fast-corner
# Liberty has one hold arc 3 ps above the block's, beyond the 2 ps that the check allows
VIEWS_CASE := tests/cases/views_pass
CHECK_VIEWS_CASE = python3 scripts/check_views.py --top $(TOP) --netlist $(VIEWS_CASE)/views/$(TOP).v \
	--common-sdc $(VIEWS_CASE)/common.sdc --func-sdc $(VIEWS_CASE)/func.sdc --shift-sdc $(VIEWS_CASE)/shift.sdc \
	--grid-note $(VIEWS_CASE)/views/grid.rst --block-timing $(VIEWS_CASE)/block

views-case:
	$(CHECK_VIEWS_CASE) --views $(VIEWS_CASE)/views --out $(VIEWS_CHECK_DIR)/case

views-bad-input:
	@echo "views-bad-input: expecting the check to fail"
	@rm -rf $(VIEWS_CHECK_DIR)/bad_input
	@mkdir -p $(VIEWS_CHECK_DIR)/bad_input/views
	@cp $(VIEWS_CASE)/views/* $(VIEWS_CHECK_DIR)/bad_input/views/
	@cp tests/cases/views_shifted/$(TOP)_FF.lib $(VIEWS_CHECK_DIR)/bad_input/views/
	@if $(CHECK_VIEWS_CASE) --views $(VIEWS_CHECK_DIR)/bad_input/views --out $(VIEWS_CHECK_DIR)/bad_input; then \
		echo "views-bad-input: FAIL, the check passed a bad input"; exit 1; \
	else \
		echo "views-bad-input: the check failed, as it must"; \
	fi

# The files that sign-off reads, by signoff/captiva_bq.toml
signoff-files: $(SYNTH_NETLIST) $(ROUTED_DEF) $(FINAL_GDS)
	@ls -l $^

# CI: synthesis through placement, then the floorplan check
ci-flow: $(SYNTH_DIR)/count.txt $(PLACED_ODB) check-floorplan check-floorplan-bad check-floorplan-offchain-bad
	@grep -h -E '^(worst slack|tns|Design area)' $(PNR_REPORTS)/4_place_wns.rpt $(PNR_REPORTS)/4_place_tns.rpt \
		$(PNR_REPORTS)/4_place_area.rpt
	@echo "ci-flow: placed DEF $(PLACED_DEF), netlist $(PLACED_NETLIST)"

clean-pnr:
	rm -rf $(PNR_DIR) $(ROUTE_DIR) $(GDS_DIR) $(HANDOFF_DIR)

# End of floorplan, placement and layout

# Placed netlist, with scan stitched, against the RTL
# The placement block above sets PLACED_NETLIST and the rule that makes it.
EQ_PLACED_DIR := $(BUILD)/equivalence/placed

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
	ir-full-duty-bad-input check-spares check-spares-bad-input

CHECKS_DIR := $(LAYOUT_DIR)/checks
SIGNOFF_OUT := $(BUILD)/signoff/$(SIGNOFF_NAME)
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell

# The final layout once the router has written it, else the placed one
ROUTED_DEF ?= $(BUILD)/route/$(TOP).def
ROUTED_NETLIST ?= $(BUILD)/route/$(TOP).v
CHECK_DEF ?= $(if $(wildcard $(ROUTED_DEF)),$(ROUTED_DEF),$(PLACED_DEF))
CHECK_NETLIST ?= $(if $(wildcard $(ROUTED_NETLIST)),$(ROUTED_NETLIST),$(PLACED_NETLIST))

checks: reset-xcheck reset-xcheck-netlist scan-shift clock-report ir-full-duty slvt-share check-spares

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
SCAN_SHIFT = CHECK_SIMULATE_GATES='$(CHECK_SIMULATE_GATES)' scripts/scan_shift --kit-models $(KIT_MODELS) --chains $(SCAN_CHAINS)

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

# SRAM lead targets, judged at SS only
CLOCK_SRAM_LEADS ?= flow/sram_leads.csv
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

# The bad input is a target file 60 ps short of the flow's for every SRAM.
clock-report-lead-bad-input:
	@echo "clock-report-lead-bad-input: expecting the check to fail"
	@if $(call clock_report,SS,func,constraints/$(TOP)_func.sdc,$(CHECKS_DIR)/clock_report/lead_bad_input.txt,tests/cases/clock_report_bad_lead/leads.csv); then \
		echo "clock-report-lead-bad-input: FAIL, the check passed a bad input"; exit 1; \
	elif ! grep -q "SRAM clock leads miss their targets" $(CHECKS_DIR)/clock_report/lead_bad_input.log; then \
		echo "clock-report-lead-bad-input: FAIL, the check failed, but not on the leads"; exit 1; \
	else \
		echo "clock-report-lead-bad-input: the check failed, as it must"; \
	fi

# Static drop at 1.25 times peak draw, against the specification's 3% per rail
# The peak run's idle lane and bank cycles are filled in before the factor.
# Each node's drop is split by the power within one bump pitch (50 um) of it.
IR_FULL_DUTY = python3 scripts/ir_full_duty.py --limits signoff/captiva_bq.limits.toml --liberty $(firstword $(STD_LIBS_SS)) \
	--limit-pct 3 --peak-factor 1.25 --window-um 50

ir-full-duty:
	$(IR_FULL_DUTY) --signoff-out $(SIGNOFF_OUT) --out $(CHECKS_DIR)/ir_full_duty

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

# Spare cells of the routed layout against placement, the flow's settings and the chains
CHECK_SPARES = python3 scripts/check_spares.py --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --placed-def $(PLACED_DEF)
SPARES_DIR := $(CHECKS_DIR)/spares

# On the change, the check reads the patch list and holds each listed pin's old net to the base.
SPARES_PATCH_ARGS = $(if $(filter eco,$(LAYOUT)),--base-def $(BASE_ROUTED_DEF) --patch $(ECO_PATCH))
SPARES_MUTATE_ARGS = $(if $(filter eco,$(LAYOUT)),--patch $(ECO_PATCH))

check-spares:
	@mkdir -p $(SPARES_DIR)
	$(CHECK_SPARES) --def $(ROUTED_DEF) --chains $(SCAN_CHAINS) $(SPARES_PATCH_ARGS) | tee $(SPARES_DIR)/check_spares.txt

# $(call spares_bad,KIND,ITEM): the check on a copy of the routed layout with one fault of
# KIND must fail, and on ITEM. The copy of the DEF is removed once it has been read.
define spares_bad
	@echo "check-spares-bad-input: expecting the check to fail on $(2) ($(1))"
	@python3 tests/cases/spares_bad/mutate.py --kind $(1) --def $(ROUTED_DEF) --chains $(SCAN_CHAINS) \
		$(SPARES_MUTATE_ARGS) --out $(SPARES_DIR)/bad_$(1)
	@if $(CHECK_SPARES) --def $(SPARES_DIR)/bad_$(1)/$(notdir $(ROUTED_DEF)) $(SPARES_PATCH_ARGS) \
		--chains $(SPARES_DIR)/bad_$(1)/$(notdir $(SCAN_CHAINS)) > $(SPARES_DIR)/bad_$(1)/check_spares.txt; then \
		echo "check-spares-bad-input: FAIL, the check passed the $(1) input"; exit 1; \
	elif ! grep "^check_spares: FAIL $(2):" $(SPARES_DIR)/bad_$(1)/check_spares.txt; then \
		echo "check-spares-bad-input: FAIL, the check failed the $(1) input, but not on $(2)"; exit 1; \
	else \
		echo "check-spares-bad-input: the check failed on $(2), as it must"; \
	fi
	@rm -f $(SPARES_DIR)/bad_$(1)/$(notdir $(ROUTED_DEF))
endef

# The bad inputs are one spare moved by a site, one spare gate input on VSS and one spare flop in
# chain 0. On the change these fall on spares that the patch uses, and a fourth puts the first
# spare input that the patch rewires back on its tie net.
check-spares-bad-input:
	$(call spares_bad,moved,placement kept)
	$(call spares_bad,rail,tie-offs)
	$(call spares_bad,chain,off the chains)
	$(if $(filter eco,$(LAYOUT)),$(call spares_bad,patch_tied,patch applied))

# Rebuild comparison
# Two clean builds of one commit must write the same routed DEF. Set COMPARE_A
# and COMPARE_B to the two files.
.PHONY: compare-layouts compare-layouts-bad-input
COMPARE_LAYOUTS = python3 scripts/compare_layouts.py
COMPARE_DIR := $(BUILD)/compare_layouts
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
CLOSURE_SPEF ?= $(HANDOFF_DIR)/$(TOP)_%.spef
CLOSURE_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
CLOSURE_SETUP_BELOW := 25
CLOSURE_HOLD_BELOW := 14
CLOSURE_SRAM_LEADS ?= flow/sram_leads.csv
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

# Metal-only change on the released base (release 1.3)
# The RTL and testbench changes are patches that make applies to copies under
# $(BUILD)/eco. The layout change rewires spare cells of the rebuilt base,
# routes only the nets whose pins change, and holds every other wire.
# make LAYOUT=eco builds and checks it; the base rules above stay as released.
ECO_DIR := $(BUILD)/eco
BASE_ROUTED_DEF := $(BUILD)/route/$(TOP).def
BASE_ROUTED_NETLIST := $(BUILD)/route/$(TOP).v
BASE_FINAL_ODB := $(BUILD)/route/$(TOP).odb
BASE_GDS := $(BUILD)/gds/$(TOP).gds
ECO_BASE_DIGESTS := runs/base-1.2.sha256
ECO_PATCH := eco/patch.csv
ECO_LAYOUT_DIR := $(ECO_DIR)/layout

# The patch routes on M2 to M6, keeps a halo round every clock wire, and uses 8 threads.
ECO_LAYERS := M2-M6
ECO_CLOCK_HALO_UM := 0.1
ECO_THREADS := 8

.PHONY: eco-sources eco-base eco-patch-list eco-layout eco-formal eco-formal-bad-input

ifeq ($(LAYOUT),eco)
# Patched copies of the RTL and the testbench
$(ECO_DIR)/sources.sha256: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*) eco/rtl.patch eco/tb.patch)

$(RTL_FILES) $(BENCH_FILES) &: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch < eco/tb.patch
	touch $(RTL_FILES) $(BENCH_FILES)

eco-sources: $(RTL_FILES) $(BENCH_FILES)

# The base is the release's layout as this checkout rebuilds it, never a stored one. It must
# have the digests that a clean build of the release gave, or the change stops here.
$(ECO_DIR)/base.sha256: FORCE
	@$(MAKE) --no-print-directory LAYOUT=base eco gds
	@echo "eco: checking the rebuilt base against $(ECO_BASE_DIGESTS)"
	@cd $(dir $(BASE_ROUTED_DEF)) && sha256sum --check --strict $(abspath $(ECO_BASE_DIGESTS)) || \
		{ echo "eco: FAIL, the rebuilt base differs from the release's digests"; exit 1; }
	$(call stamp,$(BASE_ROUTED_DEF) $(BASE_FINAL_ODB) $(BASE_ROUTED_NETLIST) $(BASE_GDS))

eco-base: $(ECO_DIR)/base.sha256

# The patch list, derived again from the base and held to the committed one
$(ECO_DIR)/patch/patch.csv: $(ECO_DIR)/base.sha256 eco/derive_patch.py $(ECO_PATCH)
	@mkdir -p $(@D)
	python3 eco/derive_patch.py --netlist $(BASE_ROUTED_NETLIST) --def $(BASE_ROUTED_DEF) \
		--liberty $(STD_LIBS_SS) --out $@.new | tee $(@D)/derive_patch.log
	@cmp -s $@.new $(ECO_PATCH) || { diff $(ECO_PATCH) $@.new | head -20; \
		echo "eco: FAIL, $(ECO_PATCH) is not the list that eco/derive_patch.py derives from the base"; exit 1; }
	mv $@.new $@

eco-patch-list: $(ECO_DIR)/patch/patch.csv

# Rewire the spares and route the changed nets, with every other net held
$(ECO_DIR)/layout.sha256: FORCE
	$(call stamp,eco/route_patch.tcl eco/patch_rows.tcl,$(ROUTER_VERSION) $(ECO_LAYERS) $(ECO_CLOCK_HALO_UM) $(ECO_THREADS))

$(ECO_LAYOUT_DIR)/routed_scratch.def $(ECO_LAYOUT_DIR)/changed_nets.txt &: $(ECO_DIR)/patch/patch.csv $(ECO_DIR)/layout.sha256
	@mkdir -p $(ECO_LAYOUT_DIR)
	ECO_BASE_ODB=$(BASE_FINAL_ODB) ECO_PATCH=$(ECO_DIR)/patch/patch.csv ECO_OUT=$(ECO_LAYOUT_DIR) \
		ECO_LAYERS=$(ECO_LAYERS) ECO_CLOCK_HALO=$(ECO_CLOCK_HALO_UM) ECO_THREADS=$(ECO_THREADS) \
		$(ROUTER) eco/route_patch.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/route_patch.log

# The patched DEF is the base's, with the changed nets' entries from the routing session
$(ROUTED_DEF): $(ECO_LAYOUT_DIR)/routed_scratch.def eco/splice_def.py
	@mkdir -p $(@D)
	python3 eco/splice_def.py --base $(BASE_ROUTED_DEF) --routed $< --changed $(ECO_LAYOUT_DIR)/changed_nets.txt \
		--out $@ | tee $(ECO_LAYOUT_DIR)/splice_def.log

# The patched database is the base's with the list's rewiring and the changed nets' wires,
# and must write the patched DEF again exactly
$(FINAL_ODB) $(ROUTED_NETLIST) &: $(ROUTED_DEF) eco/finish.tcl eco/patch_rows.tcl
	ECO_BASE_ODB=$(BASE_FINAL_ODB) ECO_PATCH=$(ECO_DIR)/patch/patch.csv ECO_DEF=$(ROUTED_DEF) \
		ECO_CHANGED_NETS=$(ECO_LAYOUT_DIR)/changed_nets.txt ECO_ODB=$(FINAL_ODB) ECO_NETLIST=$(ROUTED_NETLIST) \
		ECO_CHECK_DEF=$(ECO_LAYOUT_DIR)/database_check.def $(ROUTER) eco/finish.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/finish.log

eco: $(ROUTED_DEF) $(FINAL_ODB) $(ROUTED_NETLIST)

# The patched counters' proof joins the change's own checks
checks: eco-formal

# Clock pins of the metal-only change against the base
# Both layouts are extracted here with the kit's rules and never read with the sign-off
# parasitics, so that a move comes from the layout and not from two different extractions.
# The SRAM leads are reported but not judged, because the sign-off check judges them on the
# sign-off parasitics, and this comparison holds every SRAM clock pin to the tolerance anyway.
ECO_CLOCK_DIR := $(ECO_DIR)/clock
ECO_CLOCK_TOLERANCE_PS := 0.5
ECO_CLOCK_JOBS := 4
ECO_CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(corner)-$(mode)))
ECO_CLOCK_INPUTS := scripts/clock_report.tcl $(SDC_FILES) $(SRAM_LIBS) $(CLOCK_SRAM_LEADS) $(PLATFORM_DIR)/rcx_patterns.rules
ECO_CLOCK_BASE := $(ECO_CLOCK_RUNS:%=$(ECO_CLOCK_DIR)/base/%.csv)
ECO_CLOCK_PATCHED := $(ECO_CLOCK_RUNS:%=$(ECO_CLOCK_DIR)/patched/%.csv)
COMPARE_CLOCK_PINS = python3 scripts/compare_clock_pins.py --tolerance-ps $(ECO_CLOCK_TOLERANCE_PS)

.PHONY: eco-clock-compare clock-pins-bad-input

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

# Each layout's stamp takes the content of its DEF, so a rebuilt but equal layout redoes nothing.
$(ECO_CLOCK_DIR)/base/inputs.sha256: FORCE
	$(call stamp,$(BASE_ROUTED_DEF) $(ECO_CLOCK_INPUTS),$(STD_LIBS_SS) $(STD_LIBS_TT) $(STD_LIBS_FF) $(shell openroad -version))

$(ECO_CLOCK_DIR)/patched/inputs.sha256: FORCE
	$(call stamp,$(ROUTED_DEF) $(ECO_CLOCK_INPUTS),$(STD_LIBS_SS) $(STD_LIBS_TT) $(STD_LIBS_FF) $(shell openroad -version))

$(ECO_CLOCK_BASE): $(ECO_CLOCK_DIR)/base/%.csv: $(ECO_CLOCK_DIR)/base/inputs.sha256
	$(call clock_pins,$(BASE_ROUTED_DEF),$(@D),$*)

$(ECO_CLOCK_PATCHED): $(ECO_CLOCK_DIR)/patched/%.csv: $(ECO_CLOCK_DIR)/patched/inputs.sha256
	$(call clock_pins,$(ROUTED_DEF),$(@D),$*)

# Run four reports at a time, unless an outer make already shares out its jobs.
eco_clock_make = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	$(if $(findstring --jobserver,$(MAKEFLAGS)),,-j $(ECO_CLOCK_JOBS))

# Every clock pin's arrival and slew at each corner and mode, patched against base
eco-clock-compare:
	@test -s $(BASE_ROUTED_DEF) || { echo "eco-clock-compare: FAIL, no base DEF $(BASE_ROUTED_DEF)"; exit 1; }
	@test -s $(ROUTED_DEF) || { echo "eco-clock-compare: FAIL, no patched DEF $(ROUTED_DEF)"; exit 1; }
	@$(eco_clock_make) $(ECO_CLOCK_BASE) $(ECO_CLOCK_PATCHED)
	$(COMPARE_CLOCK_PINS) --base $(ECO_CLOCK_DIR)/base --changed $(ECO_CLOCK_DIR)/patched | tee $(ECO_CLOCK_DIR)/compare.txt

# The bad input is the base's tables with the rising slew of one pin 1 ps higher at SS in func.
clock-pins-bad-input:
	@echo "clock-pins-bad-input: expecting the comparison to fail"
	@test -s $(BASE_ROUTED_DEF) || { echo "clock-pins-bad-input: FAIL, no base DEF $(BASE_ROUTED_DEF)"; exit 1; }
	@$(eco_clock_make) $(ECO_CLOCK_BASE)
	@rm -rf $(ECO_CLOCK_DIR)/bad_input
	@python3 tests/cases/clock_pins_bad/shift_slew.py $(ECO_CLOCK_DIR)/base $(ECO_CLOCK_DIR)/bad_input \
		--run SS-func --shift-ps 1 | tee $(ECO_CLOCK_DIR)/bad_input.txt
	@pin=$$(sed -n 's/^shift_slew: shifted \([^ ]*\) .*/\1/p' $(ECO_CLOCK_DIR)/bad_input.txt); \
	test -n "$$pin"; \
	if $(COMPARE_CLOCK_PINS) --base $(ECO_CLOCK_DIR)/base --changed $(ECO_CLOCK_DIR)/bad_input > $(ECO_CLOCK_DIR)/bad_input_compare.txt; then \
		cat $(ECO_CLOCK_DIR)/bad_input_compare.txt; echo "clock-pins-bad-input: FAIL, the comparison passed a bad input"; exit 1; \
	fi; \
	cat $(ECO_CLOCK_DIR)/bad_input_compare.txt; \
	if ! grep -F "SS-func: $$pin (" $(ECO_CLOCK_DIR)/bad_input_compare.txt | grep -F "rise_slew_ps moved" > /dev/null; then \
		echo "clock-pins-bad-input: FAIL, the comparison failed, but not on $$pin"; exit 1; \
	else \
		echo "clock-pins-bad-input: the comparison failed on $$pin, as it must"; \
	fi

# The change's views against the base's: the same LEF abstract, and each corner's Liberty model
# with the same arcs, whose largest change is reported
COMPARE_VIEWS = python3 scripts/compare_views.py --top $(TOP)
BASE_HANDOFF_DIR := $(BUILD)/handoff

views-against-base: $(HANDOFF_FILES)
	@test -s $(BASE_HANDOFF_DIR)/$(TOP).lef || { echo "views-against-base: FAIL, no base views in $(BASE_HANDOFF_DIR)"; exit 1; }
	$(COMPARE_VIEWS) --base $(BASE_HANDOFF_DIR) --changed $(HANDOFF_DIR) | tee $(VIEWS_CHECK_DIR)/against_base.txt

# The bad input is the base's views with one line of the abstract changed.
views-against-base-bad-input:
	@echo "views-against-base-bad-input: expecting the comparison to fail"
	@rm -rf $(VIEWS_CHECK_DIR)/against_base_bad
	@mkdir -p $(VIEWS_CHECK_DIR)/against_base_bad
	@cp $(BASE_HANDOFF_DIR)/$(TOP).lef $(BASE_HANDOFF_DIR)/$(TOP)_*.lib $(VIEWS_CHECK_DIR)/against_base_bad/
	@sed -i '0,/^  SIZE /s/^  SIZE \([0-9.]*\) /  SIZE 1\1 /' $(VIEWS_CHECK_DIR)/against_base_bad/$(TOP).lef
	@if $(COMPARE_VIEWS) --base $(BASE_HANDOFF_DIR) --changed $(VIEWS_CHECK_DIR)/against_base_bad > $(VIEWS_CHECK_DIR)/against_base_bad/compare.txt; then \
		cat $(VIEWS_CHECK_DIR)/against_base_bad/compare.txt; echo "views-against-base-bad-input: FAIL, the comparison passed a bad input"; exit 1; \
	elif ! grep -q "FAIL, the LEF abstracts differ" $(VIEWS_CHECK_DIR)/against_base_bad/compare.txt; then \
		cat $(VIEWS_CHECK_DIR)/against_base_bad/compare.txt; echo "views-against-base-bad-input: FAIL, the comparison failed, but not on the abstract"; exit 1; \
	else \
		cat $(VIEWS_CHECK_DIR)/against_base_bad/compare.txt; echo "views-against-base-bad-input: the comparison failed on the abstract, as it must"; \
	fi
	@rm -f $(VIEWS_CHECK_DIR)/against_base_bad/*.lib

# The masks of the change against the base's, layer by layer
# GDS comparison of a metal-only change
# Compares the released GDS with the changed one layer by layer. Any change
# below M1 fails; set GDS_ALLOWED_LAYERS (such as "M2 V2 M3") to fail on a
# change of any other layer as well.
.PHONY: compare-gds compare-gds-bad-input
COMPARE_GDS_THREADS ?= 4
COMPARE_GDS = $(PYTHON_EXE) scripts/compare_gds.py --tech $(KLAYOUT_TECH) --top $(TOP) --threads $(COMPARE_GDS_THREADS)
COMPARE_GDS_DIR := $(ECO_DIR)/compare_gds
COMPARE_GDS_BAD_DIR := $(COMPARE_GDS_DIR)/bad
GDS_BASE ?= $(BASE_GDS)
GDS_CHANGED ?= $(FINAL_GDS)
# The patch may change M1 to M6 and the vias between them (doc/plan.rst, Metal-only changes).
GDS_ALLOWED_LAYERS ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

compare-gds:
	@mkdir -p $(COMPARE_GDS_DIR)
	$(COMPARE_GDS) --base $(GDS_BASE) --changed $(GDS_CHANGED) \
		$(if $(GDS_ALLOWED_LAYERS),--allowed-layers "$(GDS_ALLOWED_LAYERS)") \
		--out $(COMPARE_GDS_DIR)/compare_gds.txt 2>&1 | tee $(COMPARE_GDS_DIR)/compare_gds.log

# $(call compare_gds_bad,KIND): the comparison of the base GDS with a copy that has one
# fault of KIND must fail, on exactly the base layers that mutate.py names. The copy
# is removed once it has been compared, because each one is as large as the GDS.
define compare_gds_bad
	@echo "compare-gds-bad-input: expecting the comparison to fail on the $(1) input"
	@mkdir -p $(COMPARE_GDS_BAD_DIR)
	@$(PYTHON_EXE) tests/cases/compare_gds_bad/mutate.py --kind $(1) --gds $(GDS_BASE) --top $(TOP) \
		--out $(COMPARE_GDS_BAD_DIR)/$(1).gds | tee $(COMPARE_GDS_BAD_DIR)/$(1)_mutate.log \
		|| { rm -f $(COMPARE_GDS_BAD_DIR)/$(1).gds; exit 1; }
	@status=0; \
	$(COMPARE_GDS) --base $(GDS_BASE) --changed $(COMPARE_GDS_BAD_DIR)/$(1).gds \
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
	@test -s $(GDS_BASE) || { echo "compare-gds-bad-input: FAIL, no GDS $(GDS_BASE)"; exit 1; }
	$(call compare_gds_bad,shape)
	$(call compare_gds_bad,moved)

# The change's layout stage ends with the clock pins held to the base
eco-layout: eco
	@$(MAKE) --no-print-directory LAYOUT=eco eco-clock-compare
endif

# Proof of the patched counters: stop at all ones, clear when a configuration takes effect
# and at a core reset, hold without an event, and the other three counters still wrap
ECO_FORMAL_DIR := $(ECO_DIR)/formal

eco-formal:
	@$(MAKE) --no-print-directory LAYOUT=eco eco-sources
	eco/formal/run.sh $(ECO_DIR)/rtl $(ECO_FORMAL_DIR)/patched

# The release 1.2 counters wrap and ignore a configuration taking effect, so the proof must
# end on a counterexample (exit 1). An error or an undecided proof (exit 2) fails the target.
eco-formal-bad-input:
	@status=0; eco/formal/run.sh rtl $(ECO_FORMAL_DIR)/release-1.2 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "eco-formal-bad-input: FAIL, expected a counterexample on rtl/, got exit $$status"; exit 1; \
	fi; \
	echo "eco-formal-bad-input: the release 1.2 RTL fails the proof, as it must"

# Whole sign-off: the released base, then the change on it, each from a clean
# checkout to GDS, the sign-off command, then the project's own checks and their
# bad inputs. A failure of one step does not stop the next, so one run shows
# every miss; only a change whose layout stage fails is not signed off.
.PHONY: signoff signoff-level
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_LOG := $(LAYOUT_DIR)/signoff.log
LEVEL_FILES := signoff-files
LEVEL_CHECKS := checks reset-xcheck-bad-input scan-shift-bad-input clock-report-bad-input \
	clock-report-lead-bad-input ir-full-duty-bad-input views-bad-input compare-layouts-bad-input check-spares-bad-input \
	closure-hold-census-bad-input
ECO_CHECKS := eco-formal-bad-input clock-pins-bad-input views-against-base views-against-base-bad-input \
	compare-gds compare-gds-bad-input
ifeq ($(LAYOUT),eco)
LEVEL_FILES := eco-layout signoff-files
LEVEL_CHECKS += $(ECO_CHECKS)
endif

signoff:
	@status=0; \
	$(MAKE) --no-print-directory LAYOUT=base signoff-level || status=1; \
	$(MAKE) --no-print-directory LAYOUT=eco signoff-level || status=1; \
	tail -1 $(BUILD)/signoff.log; \
	tail -1 $(ECO_DIR)/signoff.log; \
	exit $$status

signoff-level:
	@status=0; \
	$(MAKE) $(LEVEL_FILES) views || status=1; \
	if [ $$status -ne 0 ] && [ "$(LAYOUT)" = eco ]; then \
		echo "signoff: the change's layout stage failed, so $(SIGNOFF_CONFIG) is not run" | tee $(SIGNOFF_LOG); exit 1; \
	fi; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG) || status=1; \
	for target in $(LEVEL_CHECKS); do \
	  echo "signoff: make LAYOUT=$(LAYOUT) $$target"; \
	  $(MAKE) $$target || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	tail -1 $(SIGNOFF_LOG); \
	exit $$status
