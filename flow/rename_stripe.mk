.PHONY: stripe stripe-synth stripe-floorplan stripe-pdn stripe-place stripe-report stripe-image stripe-check clean-stripe

STRIPE := rename_stripe
STRIPE_BUILD := build/$(STRIPE)
STRIPE_FLOW := flow/$(STRIPE)
STRIPE_RTL := rtl/rename_pkg.sv rtl/rename_stripe.sv
STRIPE_RTL_ALL := $(sort $(STRIPE_RTL) $(wildcard rtl/*.sv))
STRIPE_SDC := constraints/$(STRIPE)/func.sdc
STRIPE_SDC_ALL := $(wildcard constraints/$(STRIPE)/*.sdc)
STRIPE_MODES := func shift capture
STRIPE_CORNERS := ss ff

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
	@mkdir -p $(STRIPE_BUILD)/logs
	$(STRIPE_ENV) $(PNR_RUN) $(STRIPE_FLOW)/$(1).tcl > $(STRIPE_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -30 $(STRIPE_BUILD)/logs/$(2).log; exit 1; }
endef

stripe: stripe-report stripe-image stripe-check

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
$(STRIPE_BUILD)/3_place.odb $(STRIPE_BUILD)/3_place.def &: $(STRIPE_BUILD)/stamps/place
	$(call stripe_step,place,3_place)
stripe-place: $(STRIPE_BUILD)/3_place.odb

# timing of the placed stripe in every mode at both corners, one session each
STRIPE_REPORTS := $(foreach mode,$(STRIPE_MODES),$(foreach corner,$(STRIPE_CORNERS), \
	$(STRIPE_BUILD)/reports/3_place_$(mode)_$(corner).rpt))
$(STRIPE_BUILD)/reports/3_place_%.rpt: $(STRIPE_BUILD)/3_place.odb $(STRIPE_FLOW)/report.tcl $(STRIPE_LAYOUT_COMMON)
	@mkdir -p $(@D)
	$(STRIPE_ENV) STAGE=3_place MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR_RUN) $(STRIPE_FLOW)/report.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
stripe-report: $(STRIPE_REPORTS)
	@cat $(STRIPE_REPORTS:.rpt=.summary)

# picture and floorplan check
$(STRIPE_BUILD)/$(STRIPE).png: $(STRIPE_BUILD)/3_place.def $(STRIPE_FLOW)/image.tcl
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
	  $(STRIPE_BUILD)/reports $(STRIPE_BUILD)/logs
