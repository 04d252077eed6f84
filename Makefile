include tools/tools.mk

SHELL := /bin/bash

.DEFAULT_GOAL := tile
.DELETE_ON_ERROR:
.PHONY: FORCE tile synth floorplan scan-swap pdn global-place scan-stitch place cts route gds \
	tile-image tile-check tile-views ci-flow eq-tile tool-versions clean-tile

# platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := RVT LVT SLVT
corner_libs = $(foreach vt,$(FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS := $(strip $(call corner_libs,SS))
FF_LIBS := $(strip $(call corner_libs,FF))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# Small cells are kept out for routing, as the platform does. DFFHQx4 has no
# scan twin, and scan flops and clock gates come only from the scan step and
# the RTL's own instances.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export PLATFORM_DIR SS_LIBS FF_LIBS TECH_LEF CELL_LEFS DONT_USE THREADS

# tile sources
TILE := rename_tile
TILE_BUILD := build/$(TILE)
TILE_RTL := rtl/rename_pkg.sv rtl/rename_tile.sv
TILE_RTL_DIRS := rtl
TILE_RTL_ALL := $(sort $(TILE_RTL) $(wildcard $(addsuffix /*.sv,$(TILE_RTL_DIRS))))
TILE_SDC := constraints/$(TILE)/func.sdc
TILE_SDC_ALL := $(wildcard constraints/$(TILE)/*.sdc)
TILE_FLOW := flow/$(TILE)
LAYOUT_COMMON := $(TILE_FLOW)/settings.tcl $(TILE_SDC_ALL)

# Each stage's database is redone only when the content of its inputs or its
# settings changes. The stamp holds their hashes and is rewritten only then,
# and the stage depends on its stamp alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs a layout script of the flow.
define layout_step
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(PNR_RUN) $(TILE_FLOW)/$(1).tcl > $(TILE_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(TILE_BUILD)/logs/$(2).log; exit 1; }
endef

# Timing at SS and FF, area and checks of a stage's database, in one mode.
define mode_report
$(TILE_BUILD)/reports/%_$(1).summary: $(TILE_BUILD)/%.odb $(TILE_FLOW)/report.tcl $(LAYOUT_COMMON)
	@mkdir -p $$(@D)
	STAGE=$$* MODE=$(1) $(PNR_RUN) $(TILE_FLOW)/report.tcl > $$(@:.summary=.rpt) 2>&1 || { tail -30 $$(@:.summary=.rpt); exit 1; }
	@cat $$@
endef
$(foreach mode,func shift capture,$(eval $(call mode_report,$(mode))))

TILE_STAGES := 1_floorplan 2_scan_swap 3_pdn 4_global_place 5_scan_stitch 6_place
TILE_REPORTS := $(foreach stage,$(TILE_STAGES),$(TILE_BUILD)/reports/$(stage)_func.summary) \
	$(TILE_BUILD)/reports/6_place_shift.summary $(TILE_BUILD)/reports/6_place_capture.summary

tile: place cts route gds tile-image tile-check tile-views

# synthesis
# The sources are copied first, so that the equivalence check reads exactly
# the RTL that was synthesized while the sources move on.
TILE_SNAPSHOT := $(TILE_BUILD)/synth/rtl
SYNTH_ENV = SYNTH_TOP=$(TILE) \
	SYNTH_FILES='$(addprefix $(TILE_SNAPSHOT)/,$(notdir $(TILE_RTL)))' \
	SYNTH_LIBRARY_DIRS=$(TILE_SNAPSHOT) \
	SYNTH_SDC=$(TILE_SDC) \
	SYNTH_SDC_DIRS=/opt/signoff \
	SYNTH_LIBS='$(SS_LIBS)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_STAGES=$(TILE_BUILD)/synth/stages \
	SYNTH_NETLIST=$(TILE_BUILD)/synth/synth.v

$(TILE_BUILD)/stamps/synth: $(TILE_RTL_ALL) $(TILE_SDC_ALL) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(SYNTH_RUN) $(SYNTH_ENV))

$(TILE_BUILD)/synth/synth.v: $(TILE_BUILD)/stamps/synth
	@mkdir -p $(@D)
	rm -rf $(TILE_SNAPSHOT) && mkdir -p $(TILE_SNAPSHOT) && cp $(TILE_RTL_ALL) $(TILE_SNAPSHOT)
	$(SYNTH_ENV) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cp $(@D)/synth_results.txt $(TILE_BUILD)/cells.txt
	@cat $(TILE_BUILD)/cells.txt

synth: $(TILE_BUILD)/synth/synth.v

# cells of each unit, synthesized on its own as the top, for the plan's
# breakdown of the tile
TILE_UNITS := rename_capture rename_compare rename_alias_table rename_read rename_allocate \
	rename_checkpoint rename_output rename_free_list rename_share_count rename_bus_stage
UNIT_BUILD := build/units
$(UNIT_BUILD)/%/synth.v: $(TILE_RTL_ALL) $(TILE_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_FILES='rtl/rename_pkg.sv rtl/$*.sv' SYNTH_LIBRARY_DIRS=rtl SYNTH_SDC=$(TILE_SDC) \
	  SYNTH_SDC_DIRS=/opt/signoff SYNTH_LIBS='$(SS_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
	  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=$(THREADS) SYNTH_NETLIST=$@ \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: unit-cells
unit-cells: $(foreach unit,$(TILE_UNITS),$(UNIT_BUILD)/$(unit)/synth.v) $(TILE_BUILD)/synth/synth.v
	@printf '%-20s %8s %10s\n' unit cells area_um2
	@for unit in $(TILE_UNITS); do \
	  awk -v unit=$$unit '$$1 == "cells" { cells = $$2 } $$1 == "area" { area = $$2 } \
	    END { printf "%-20s %8d %10.1f\n", unit, cells, area }' $(UNIT_BUILD)/$$unit/synth_results.txt; \
	done
	@awk '$$1 == "cells" { cells = $$2 } $$1 == "area" { area = $$2 } \
	  END { printf "%-20s %8d %10.1f\n", "tile (flat)", cells, area }' $(TILE_BUILD)/synth/synth_results.txt

# floorplan, scan flops, power grid, placement and scan chains
$(TILE_BUILD)/stamps/floorplan: $(TILE_BUILD)/synth/synth.v $(TILE_FLOW)/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(TILE_BUILD)/1_floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	$(call layout_step,floorplan,1_floorplan)
floorplan: $(TILE_BUILD)/1_floorplan.odb $(TILE_BUILD)/reports/1_floorplan_func.summary

$(TILE_BUILD)/stamps/scan_swap: $(TILE_BUILD)/1_floorplan.odb $(TILE_FLOW)/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(TILE_BUILD)/2_scan_swap.odb: $(TILE_BUILD)/stamps/scan_swap
	$(call layout_step,scan_swap,2_scan_swap)
scan-swap: $(TILE_BUILD)/2_scan_swap.odb $(TILE_BUILD)/reports/2_scan_swap_func.summary

$(TILE_BUILD)/stamps/pdn: $(TILE_BUILD)/2_scan_swap.odb $(TILE_FLOW)/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/stamps/pdn
	$(call layout_step,pdn,3_pdn)
pdn: $(TILE_BUILD)/3_pdn.odb $(TILE_BUILD)/reports/3_pdn_func.summary

$(TILE_BUILD)/stamps/global_place: $(TILE_BUILD)/3_pdn.odb $(TILE_FLOW)/global_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(TILE_BUILD)/4_global_place.odb: $(TILE_BUILD)/stamps/global_place
	$(call layout_step,global_place,4_global_place)
global-place: $(TILE_BUILD)/4_global_place.odb $(TILE_BUILD)/reports/4_global_place_func.summary

$(TILE_BUILD)/stamps/scan_stitch: $(TILE_BUILD)/4_global_place.odb $(TILE_FLOW)/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(TILE_BUILD)/5_scan_stitch.odb: $(TILE_BUILD)/stamps/scan_stitch
	$(call layout_step,scan_stitch,5_scan_stitch)
scan-stitch: $(TILE_BUILD)/5_scan_stitch.odb $(TILE_BUILD)/reports/5_scan_stitch_func.summary

$(TILE_BUILD)/stamps/place: $(TILE_BUILD)/5_scan_stitch.odb $(TILE_FLOW)/place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(TILE_BUILD)/6_place.odb: $(TILE_BUILD)/stamps/place
	$(call layout_step,place,6_place)
place: $(TILE_BUILD)/6_place.odb $(TILE_REPORTS)

# clock tree, routing and stream-out
$(TILE_BUILD)/stamps/cts: $(TILE_BUILD)/6_place.odb $(TILE_FLOW)/cts.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(PNR_RUN) $(CTS_ARGS))
$(TILE_BUILD)/7_cts.odb: $(TILE_BUILD)/stamps/cts
	$(call layout_step,cts,7_cts)
cts: $(TILE_BUILD)/7_cts.odb $(foreach mode,func shift capture,$(TILE_BUILD)/reports/7_cts_$(mode).summary)

$(TILE_BUILD)/stamps/route: $(TILE_BUILD)/7_cts.odb $(TILE_FLOW)/route.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(PNR_RUN))
$(TILE_BUILD)/8_route.odb: $(TILE_BUILD)/stamps/route
	$(call layout_step,route,8_route)

# the last repair, on the extracted wires of the routed database
$(TILE_BUILD)/stamps/eco: $(TILE_BUILD)/8_route.odb $(TILE_FLOW)/eco.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(PNR_RUN) $(ECO_ARGS))
$(TILE_BUILD)/8_eco.odb: $(TILE_BUILD)/stamps/eco
	$(call layout_step,eco,8_eco)

# The final database, DEF and netlist are written before any extraction.
TILE_FINAL := $(addprefix $(TILE_BUILD)/final,.odb .def .v)
$(TILE_FINAL) &: $(TILE_BUILD)/8_eco.odb $(TILE_FLOW)/finish.tcl $(LAYOUT_COMMON)
	$(call layout_step,finish,9_finish)
route: $(TILE_FINAL) $(foreach mode,func shift capture,$(TILE_BUILD)/reports/final_$(mode).summary)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.def $(TILE_FLOW)/gds.py
	@mkdir -p $(TILE_BUILD)/logs
	$(KLAYOUT_RUN) $(TILE_FLOW)/gds.py > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/gds.log; exit 1; }
gds: $(TILE_BUILD)/final.gds

KLAYOUT ?= klayout
KLAYOUT_RUN = $(KLAYOUT) -zz -r

# picture, floorplan and scan check, abstract
$(TILE_BUILD)/rename_tile.png: $(TILE_BUILD)/final.def $(TILE_FLOW)/image.tcl
	@mkdir -p $(TILE_BUILD)/logs
	$(OPENROAD_VIEWER_RUN) $(TILE_FLOW)/image.tcl > $(TILE_BUILD)/logs/image.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/image.log; exit 1; }
tile-image: $(TILE_BUILD)/rename_tile.png

CHECK_STAGE ?= final
tile-check: $(TILE_BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(TILE_BUILD)/reports
	CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) $(TILE_FLOW)/check.tcl 2>&1 | tee $(TILE_BUILD)/reports/check_$(CHECK_STAGE).txt; \
	  exit $${PIPESTATUS[0]}

TT_LIBS := $(strip $(call corner_libs,TT))
export TT_LIBS
TILE_VIEWS := $(addprefix $(TILE_BUILD)/views/$(TILE),.lef _ss.lib _tt.lib _ff.lib)
$(TILE_VIEWS) &: $(TILE_BUILD)/final.odb $(TILE_SDC_ALL) $(TILE_FLOW)/views.tcl
	@mkdir -p $(TILE_BUILD)/views $(TILE_BUILD)/logs
	sed '/set_driving_cell/d' $(TILE_SDC) > $(TILE_BUILD)/views/func.sdc
	for corner in ss tt ff; do \
	  CORNER=$$corner $(PNR_RUN) $(TILE_FLOW)/views.tcl > $(TILE_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
tile-views: $(TILE_VIEWS)

# the CI flow, through placement, held to its constraints, supplies and
# floorplan
ci-flow: $(TILE_BUILD)/6_place.odb
	@mkdir -p $(TILE_BUILD)/reports
	STAGE=6_place MODE=func STRICT=1 $(PNR_RUN) $(TILE_FLOW)/report.tcl > $(TILE_BUILD)/reports/ci_flow.rpt 2>&1 \
	  || { tail -30 $(TILE_BUILD)/reports/ci_flow.rpt; exit 1; }
	$(MAKE) tile-check CHECK_STAGE=6_place

# equivalence of the stitched netlist with the synthesized RTL, from reset,
# with scan_en held low, run in the real folder behind the build link
TILE_EQ := $(TILE_BUILD)/eq
$(TILE_EQ)/passed: $(TILE_BUILD)/5_scan_stitch.odb
	@mkdir -p $(TILE_EQ)/reference
	rm -rf $(TILE_EQ)/stages && cp -r $(TILE_BUILD)/synth/stages $(TILE_EQ)/stages
	$(call SYNTH_REFERENCE,$(TILE),$(SS_LIBS),$(TILE_SNAPSHOT),scan_out,$(addprefix $(TILE_SNAPSHOT)/,$(notdir $(TILE_RTL))),$(TILE_EQ)/reference/$(TILE).v) \
	  > $(TILE_EQ)/reference.log 2>&1 || { tail -20 $(TILE_EQ)/reference.log; exit 1; }
	$(call EQUIV_JOB,reference/$(TILE).v,reference/$(TILE).v.boxes,netlist/$(TILE).v,$(TILE),$(SS_LIBS),stages,clk,scan_en: 0,rst_n: 0$(comma) bus_rst_n: 0,$(TILE_EQ)/job.yaml)
	cd "$$(realpath $(TILE_EQ))" && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@
eq-tile: $(TILE_EQ)/passed

tool-versions:
	@$(TOOL_VERSIONS)

clean-tile:
	rm -rf $(TILE_BUILD)

-include flow/rename_stripe.mk

# continuous integration: function, coverage, mutants and the lock at both
# levels, the tile's flow through placement with its floorplan check, the
# equivalence proof of the stitched netlist, the stripe's floorplan check,
# and the early constraint check of both levels. The two levels' function
# checks and the layout part run side by side, at 4 cores for each sign-off
# call and the pinned threads for the layout.
SIGNOFF ?= signoff
CI_OUT := build/ci
CI_JOBS ?= 4
.PHONY: ci ci-all ci-function ci-function-tile ci-function-stripe ci-layout ci-early ci-stripe

ci:
	$(MAKE) -j3 ci-all

ci-all: ci-function-tile ci-function-stripe ci-layout

ci-function: ci-function-tile ci-function-stripe

ci-function-tile:
	$(SIGNOFF) run signoff/rename_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	  --out $(CI_OUT)/tile_function

ci-function-stripe:
	$(SIGNOFF) run signoff/rename_stripe.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	  --out $(CI_OUT)/stripe_function

# one after the other, since they share the tile's build
ci-layout:
	$(MAKE) -j1 ci-flow
	$(MAKE) -j1 eq-tile
	$(MAKE) -j1 ci-stripe
	$(MAKE) -j1 ci-early

# The stripe's chains are stitched at placement, and its constraints bound
# chain hops that the synthesized netlist does not have yet.
ci-early: $(TILE_BUILD)/5_scan_stitch.odb $(STRIPE_BUILD)/3_place.def
	$(SIGNOFF) run signoff/rename_tile.toml --early $(TILE_BUILD)/5_scan_stitch.def --out $(CI_OUT)/tile_early
	$(SIGNOFF) run signoff/rename_stripe.toml --early $(STRIPE_BUILD)/3_place.def --out $(CI_OUT)/stripe_early

ci-stripe: tile-views
	$(MAKE) stripe-place stripe-check
-include scripts/checks.mk
# bad inputs for the own checks, make check-cases (tests/cases/README.rst)
-include scripts/cases.mk

# sign-off of both levels from the sources, at make -j. The stripe's whole
# run waits for the tile's, since its levels and power checks read the
# tile's own run. The scan-shift power configurations, the own checks and
# the timed scan_en simulation run beside them, the last on the flow's own
# extraction so that it need not wait for the sign-off's parasitics. Flat
# timing on those parasitics, the hand-off views and their checks against
# the layout come last.
# SIGNOFF_FLAGS=--release gives both whole runs the release bars. A whole
# run's exit status is kept, so that the stripe's run follows a failed
# tile's, and the target fails on it before the hand-off.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-tile signoff-tile-shift signoff-tile-checks signoff-stripe signoff-stripe-shift \
	signoff-stripe-checks signoff-scan-en
signoff: signoff-tile signoff-tile-shift signoff-tile-checks signoff-stripe signoff-stripe-shift signoff-stripe-checks \
  signoff-scan-en
	$(MAKE) flat-timing
	@status=0; for level in $(TILE) $(STRIPE); do \
	  code=$$(cat build/signoff/$$level.status); echo "$$level: sign-off exit status $$code"; test "$$code" = 0 || status=1; \
	done; test $$status = 0
	$(MAKE) handoff
	$(MAKE) handoff-pin-check PIN_CHECK_LEVEL=$(TILE)
	$(MAKE) handoff-pin-check handoff-model-check

signoff-tile: tile
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/rename_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > build/signoff/$(TILE).status

signoff-tile-shift: tile
	$(SIGNOFF) run signoff/rename_tile_shift.toml --only design,bench,power,ir -j 4 --out build/signoff_shift/rename_tile

signoff-tile-checks: tile
	$(MAKE) checks-tile

signoff-stripe: signoff-tile stripe
	$(SIGNOFF) run signoff/rename_stripe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > build/signoff/$(STRIPE).status

signoff-stripe-shift: signoff-tile stripe
	$(SIGNOFF) run signoff/rename_stripe_shift.toml --only design,bench,power,ir -j 4 --out build/signoff_shift/rename_stripe

signoff-stripe-checks: stripe
	$(MAKE) chains-stripe scan-sim-stripe slvt-stripe x-sim-stripe

signoff-scan-en: stripe
	$(MAKE) -j2 scan-en-sim-stripe SCAN_EN_PARASITICS=extracted
include flow/handoff.mk
