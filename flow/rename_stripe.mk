.PHONY: stripe stripe-synth stripe-floorplan stripe-pdn stripe-place stripe-cts stripe-test-hold stripe-route stripe-gds stripe-report \
	stripe-image stripe-check clean-stripe

STRIPE := rename_stripe
STRIPE_BUILD := build/$(STRIPE)
STRIPE_FLOW := flow/$(STRIPE)
STRIPE_RTL := rtl/rename_pkg.sv rtl/rename_stripe.sv
STRIPE_RTL_ALL := $(sort $(STRIPE_RTL) $(wildcard rtl/*.sv))
STRIPE_SDC := constraints/$(STRIPE)/func.sdc
STRIPE_SDC_ALL := $(wildcard constraints/$(STRIPE)/*.sdc)
STRIPE_MODES := func shift capture
STRIPE_CORNERS := ss ff
stripe_reports = $(foreach mode,$(STRIPE_MODES),$(foreach corner,$(STRIPE_CORNERS), \
	$(STRIPE_BUILD)/reports/$(1)_$(mode)_$(corner).rpt))

# The tile comes in as its abstract: LEF for the layout and Liberty for each corner.
STRIPE_TILE_VIEWS ?= build/rename_tile/views
STRIPE_TILE_LEF := $(STRIPE_TILE_VIEWS)/rename_tile.lef
STRIPE_TILE_SS_LIB := $(STRIPE_TILE_VIEWS)/rename_tile_ss.lib
STRIPE_TILE_FF_LIB := $(STRIPE_TILE_VIEWS)/rename_tile_ff.lib
STRIPE_TILE := $(STRIPE_TILE_LEF) $(STRIPE_TILE_SS_LIB) $(STRIPE_TILE_FF_LIB)
STRIPE_ENV = TILE_LEF=$(STRIPE_TILE_LEF) TILE_SS_LIB=$(STRIPE_TILE_SS_LIB) TILE_FF_LIB=$(STRIPE_TILE_FF_LIB)
STRIPE_LAYOUT_COMMON := $(STRIPE_FLOW)/settings.tcl $(STRIPE_SDC_ALL) $(STRIPE_TILE)

# Each stage's database is redone only when the content of its inputs or its command changes: the stamp holds
# their hashes, is rewritten only then, and is the stage's one prerequisite.
define stripe_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define stripe_step
	@mkdir -p $(STRIPE_BUILD)/logs $(STRIPE_BUILD)/reports
	$(STRIPE_ENV) $(PNR_RUN) $(STRIPE_FLOW)/$(1).tcl > $(STRIPE_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -30 $(STRIPE_BUILD)/logs/$(2).log; exit 1; }
endef

stripe: stripe-report stripe-cts stripe-route stripe-gds stripe-image stripe-check

# synthesis, with the tile as a black box timed by its slow view
STRIPE_SYNTH_ENV = SYNTH_TOP=$(STRIPE) \
	SYNTH_FILES='$(STRIPE_RTL)' \
	SYNTH_LIBRARY_DIRS=rtl \
	SYNTH_BLACKBOXES=rename_tile \
	SYNTH_SDC=$(STRIPE_SDC) \
	SYNTH_SDC_DIRS=/opt/signoff \
	SYNTH_LIBS='$(SS_LIBS) $(STRIPE_TILE_SS_LIB)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(STRIPE_TILE_LEF)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$(STRIPE_BUILD)/synth/synth.v

$(STRIPE_BUILD)/stamps/synth: $(STRIPE_RTL_ALL) $(STRIPE_SDC_ALL) $(STRIPE_TILE) $(SYNTH_SCRIPT) FORCE
	$(call stripe_stamp,$(SYNTH_RUN) $(STRIPE_SYNTH_ENV))

$(STRIPE_BUILD)/synth/synth.v: $(STRIPE_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(STRIPE_SYNTH_ENV) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_results.txt

stripe-synth: $(STRIPE_BUILD)/synth/synth.v

# floorplan, power grid and placement
$(STRIPE_BUILD)/stamps/floorplan: $(STRIPE_BUILD)/synth/synth.v $(STRIPE_FLOW)/floorplan.tcl $(STRIPE_LAYOUT_COMMON) FORCE
	$(call stripe_stamp,$(PNR_RUN))
$(STRIPE_BUILD)/1_floorplan.odb: $(STRIPE_BUILD)/stamps/floorplan
	$(call stripe_step,floorplan,1_floorplan)
stripe-floorplan: $(STRIPE_BUILD)/1_floorplan.odb

$(STRIPE_BUILD)/stamps/pdn: $(STRIPE_BUILD)/1_floorplan.odb $(STRIPE_FLOW)/pdn.tcl $(STRIPE_LAYOUT_COMMON) FORCE
	$(call stripe_stamp,$(PNR_RUN))
$(STRIPE_BUILD)/2_pdn.odb $(STRIPE_BUILD)/bumps.toml &: $(STRIPE_BUILD)/stamps/pdn
	$(call stripe_step,pdn,2_pdn)
stripe-pdn: $(STRIPE_BUILD)/2_pdn.odb

$(STRIPE_BUILD)/stamps/place: $(STRIPE_BUILD)/2_pdn.odb $(STRIPE_FLOW)/place.tcl $(STRIPE_LAYOUT_COMMON) FORCE
	$(call stripe_stamp,$(PNR_RUN))
$(STRIPE_BUILD)/3_place.odb $(STRIPE_BUILD)/3_place.def $(STRIPE_BUILD)/3_place.v &: $(STRIPE_BUILD)/stamps/place
	$(call stripe_step,place,3_place)
stripe-place: $(STRIPE_BUILD)/3_place.odb

# clock tree and repair
$(STRIPE_BUILD)/stamps/cts: $(STRIPE_BUILD)/3_place.odb $(STRIPE_FLOW)/cts.tcl $(STRIPE_LAYOUT_COMMON) FORCE
	$(call stripe_stamp,$(PNR_RUN) $(CTS_ARGS) $(HOLD_ARGS) $(NET_LAYERS))
$(STRIPE_BUILD)/4_cts.odb: $(STRIPE_BUILD)/stamps/cts
	$(call stripe_step,cts,4_cts)
stripe-cts: $(call stripe_reports,4_cts)
	@cat $(patsubst %.rpt,%.summary,$^)

# hold in the test modes
$(STRIPE_BUILD)/stamps/test_hold: $(STRIPE_BUILD)/4_cts.odb $(STRIPE_FLOW)/test_hold.tcl $(STRIPE_LAYOUT_COMMON) FORCE
	$(call stripe_stamp,$(PNR_RUN) $(HOLD_ARGS))
$(STRIPE_BUILD)/5_test_hold.odb: $(STRIPE_BUILD)/stamps/test_hold
	$(call stripe_step,test_hold,5_test_hold)
stripe-test-hold: $(call stripe_reports,5_test_hold)
	@cat $(patsubst %.rpt,%.summary,$^)

# routing, and the final database, DEF and netlist, written before any extraction
$(STRIPE_BUILD)/stamps/route: $(STRIPE_BUILD)/5_test_hold.odb $(STRIPE_FLOW)/route.tcl $(STRIPE_LAYOUT_COMMON) FORCE
	$(call stripe_stamp,$(PNR_RUN) $(HOLD_ARGS))
$(STRIPE_BUILD)/6_route.odb: $(STRIPE_BUILD)/stamps/route
	$(call stripe_step,route,6_route)

# hold repair on the extracted routed wires, as a stage of its own
$(STRIPE_BUILD)/stamps/eco: $(STRIPE_BUILD)/6_route.odb $(STRIPE_FLOW)/eco.tcl $(STRIPE_LAYOUT_COMMON) FORCE
	$(call stripe_stamp,$(PNR_RUN) $(HOLD_ARGS))
$(STRIPE_BUILD)/6_eco.odb: $(STRIPE_BUILD)/stamps/eco
	$(call stripe_step,eco,6_eco)

STRIPE_FINAL := $(addprefix $(STRIPE_BUILD)/final,.odb .def .v)
$(STRIPE_FINAL) &: $(STRIPE_BUILD)/6_eco.odb $(STRIPE_FLOW)/finish.tcl $(STRIPE_LAYOUT_COMMON)
	$(call stripe_step,finish,7_finish)
stripe-route: $(STRIPE_FINAL) $(call stripe_reports,final)
	@cat $(patsubst %.rpt,%.summary,$(call stripe_reports,final))

# stream-out, with the kit's cells and the tile's own GDS merged in
STRIPE_TILE_GDS ?= build/rename_tile/final.gds
$(STRIPE_BUILD)/final.gds: $(STRIPE_BUILD)/final.def $(STRIPE_FLOW)/gds.py $(STRIPE_TILE_LEF) $(STRIPE_TILE_GDS)
	@mkdir -p $(STRIPE_BUILD)/logs
	$(STRIPE_ENV) TILE_GDS=$(STRIPE_TILE_GDS) $(KLAYOUT_RUN) $(STRIPE_FLOW)/gds.py > $(STRIPE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(STRIPE_BUILD)/logs/gds.log; exit 1; }
	@tail -2 $(STRIPE_BUILD)/logs/gds.log
stripe-gds: $(STRIPE_BUILD)/final.gds

# timing of each stage in every mode at both corners, one session each
define stripe_report
$(STRIPE_BUILD)/reports/$(1)_%.rpt: $(STRIPE_BUILD)/$(1).odb $(STRIPE_FLOW)/report.tcl $(STRIPE_LAYOUT_COMMON)
	@mkdir -p $$(@D)
	$(STRIPE_ENV) STAGE=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  $(PNR_RUN) $(STRIPE_FLOW)/report.tcl > $$@ 2>&1 || { tail -30 $$@; exit 1; }
endef
$(foreach stage,3_place 4_cts 5_test_hold final,$(eval $(call stripe_report,$(stage))))

STRIPE_REPORTS := $(call stripe_reports,3_place)
stripe-report: $(STRIPE_REPORTS)
	@cat $(STRIPE_REPORTS:.rpt=.summary)

# picture and floorplan check
$(STRIPE_BUILD)/$(STRIPE).png: $(STRIPE_BUILD)/final.def $(STRIPE_FLOW)/image.tcl
	$(STRIPE_ENV) $(OPENROAD_RUN) $(STRIPE_FLOW)/image.tcl > $(STRIPE_BUILD)/logs/image.log 2>&1 \
	  || { tail -20 $(STRIPE_BUILD)/logs/image.log; exit 1; }
stripe-image: $(STRIPE_BUILD)/$(STRIPE).png

STRIPE_CHECK_STAGE ?= 3_place
stripe-check: $(STRIPE_BUILD)/$(STRIPE_CHECK_STAGE).odb
	@mkdir -p $(STRIPE_BUILD)/reports
	$(STRIPE_ENV) CHECK_STAGE=$(STRIPE_CHECK_STAGE) $(PNR_RUN) $(STRIPE_FLOW)/check.tcl 2>&1 \
	  | tee $(STRIPE_BUILD)/reports/check_$(STRIPE_CHECK_STAGE).txt; exit $${PIPESTATUS[0]}

clean-stripe:
	rm -rf $(STRIPE_BUILD)/stamps $(STRIPE_BUILD)/synth $(STRIPE_BUILD)/*.odb $(STRIPE_BUILD)/*.def \
	  $(STRIPE_BUILD)/final.v $(STRIPE_BUILD)/final.gds $(STRIPE_BUILD)/reports $(STRIPE_BUILD)/logs

# The sign-off configurations hold the bump array's feed points, which the
# power grid step writes.
.PHONY: bump-sources
bump-sources: $(STRIPE_BUILD)/bumps.toml
	python3 scripts/bump_sources.py $< signoff/rename_stripe.toml signoff/rename_stripe_shift.toml
