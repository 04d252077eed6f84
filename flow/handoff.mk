.PHONY: handoff handoff-tile handoff-stripe stripe-views handoff-pictures handoff-pin-check handoff-model-check

HANDOFF := build/handoff
SIGNOFF_BUILD ?= build/signoff
SIGNOFF_SHIFT_BUILD ?= build/signoff_shift
SUPPLY_VOLTAGE := 0.7

handoff: handoff-tile handoff-stripe

# files that each sign-off run must have read as they are now
# The stripe's runs read the tile's flow views too. The GDS is left out: each
# stream of the same DEF differs in its time stamps alone, so its hash changes.
HANDOFF_TILE_READ := $(TILE_BUILD)/final.def $(addprefix constraints/$(TILE)/,func.sdc shift.sdc capture.sdc)
HANDOFF_STRIPE_READ := $(STRIPE_BUILD)/final.def $(TILE_VIEWS) $(addprefix constraints/$(STRIPE)/,func.sdc shift.sdc capture.sdc)
upper = $(shell echo $(1) | tr a-z A-Z)

# tile timing models
# The flow's views, which the stripe's layout and sign-off read, come from
# the flow's own extraction. The hand-off's are written again, one session a
# corner, from the sign-off run's parasitics, whose capacitance is lower on
# some nets.
HANDOFF_TILE_VIEW_DIR := $(TILE_BUILD)/handoff_views
$(HANDOFF_TILE_VIEW_DIR)/$(TILE)_%.lib: $(SIGNOFF_BUILD)/$(TILE)/report.json $(HANDOFF_TILE_READ) $(TILE_VIEWS) $(TILE_FLOW)/views.tcl
	@mkdir -p $(@D) $(TILE_BUILD)/logs
	@$(call handoff_source,$(SIGNOFF_BUILD)/$(TILE),$(HANDOFF_TILE_READ),parasitics,parasitics/$(call upper,$*).spef)
	CORNER=$* VIEWS=$(@D) PARASITICS=$(SIGNOFF_BUILD)/$(TILE)/parasitics/$(call upper,$*).spef \
	  $(PNR_RUN) $(TILE_FLOW)/views.tcl > $(TILE_BUILD)/logs/handoff_views_$*.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/handoff_views_$*.log; exit 1; }
$(HANDOFF_TILE_VIEW_DIR)/$(TILE).lef: $(HANDOFF_TILE_VIEW_DIR)/$(TILE)_ss.lib

# stripe abstract and timing models
# One session a mode and corner, as for the tile, from constraints without the
# driving cell, which the model would count into every arc from a clock port,
# and from the sign-off run's parasitics with the tile's hand-off models.
# The functional mode has a model at each corner, and the test modes at SS and
# FF, for the chip's own scan timing.
STRIPE_VIEW_DIR := $(STRIPE_BUILD)/views
STRIPE_VIEW_SDC := $(patsubst constraints/$(STRIPE)/%,$(STRIPE_VIEW_DIR)/constraints/%,$(STRIPE_SDC_ALL))
STRIPE_VIEW_SESSIONS := func_ss func_tt func_ff shift_ss shift_ff capture_ss capture_ff
stripe_view_lib = $(STRIPE_VIEW_DIR)/$(STRIPE)$(if $(filter func,$(1)),,_$(1))_$(2).lib
STRIPE_VIEW_LIBS := $(foreach session,$(STRIPE_VIEW_SESSIONS),$(call stripe_view_lib,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))))

$(STRIPE_VIEW_DIR)/constraints/%.sdc: constraints/$(STRIPE)/%.sdc
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' -e 's|^set constraints constraints/$(STRIPE)$$|set constraints $(@D)|' $< > $@

define stripe_view
$(call stripe_view_lib,$(1),$(2)) $(if $(filter func_ss,$(1)_$(2)),$(STRIPE_VIEW_DIR)/$(STRIPE).lef) &: $(STRIPE_BUILD)/final.odb \
  $(STRIPE_VIEW_SDC) $(STRIPE_FLOW)/views.tcl $(STRIPE_FLOW)/settings.tcl $(HANDOFF_TILE_VIEW_DIR)/rename_tile_$(2).lib \
  $(SIGNOFF_BUILD)/$(STRIPE)/report.json $(HANDOFF_STRIPE_READ)
	@mkdir -p $(STRIPE_BUILD)/logs
	@$$(call handoff_source,$(SIGNOFF_BUILD)/$(STRIPE),$(HANDOFF_STRIPE_READ),parasitics,parasitics/$(call upper,$(2)).spef)
	$(STRIPE_ENV) TILE_LIB=$(HANDOFF_TILE_VIEW_DIR)/rename_tile_$(2).lib MODE=$(1) CORNER=$(2) VIEWS=$(STRIPE_VIEW_DIR) \
	  PARASITICS=$(SIGNOFF_BUILD)/$(STRIPE)/parasitics/$(call upper,$(2)).spef \
	  $(PNR_RUN) $(STRIPE_FLOW)/views.tcl > $(STRIPE_BUILD)/logs/views_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(STRIPE_BUILD)/logs/views_$(1)_$(2).log; exit 1; }
endef
$(foreach session,$(STRIPE_VIEW_SESSIONS),$(eval $(call stripe_view,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

stripe-views: $(STRIPE_VIEW_LIBS) $(STRIPE_VIEW_DIR)/$(STRIPE).lef

# sign-off runs
# The parasitics and the IR results come from the sign-off runs that `make
# signoff` leaves, which are too long to start from here. A run is taken only
# if it read the layout and the constraints as they are now.
define missing_run
	@echo "FAIL  $@ is missing: the hand-off takes the parasitics and IR results of the sign-off runs, so run make signoff first"
	@exit 1
endef
$(SIGNOFF_BUILD)/%/report.json:
	$(missing_run)
$(SIGNOFF_SHIFT_BUILD)/%/report.json:
	$(missing_run)

handoff_source = python3 scripts/handoff_source.py $(1) $(2) --checks $(3) --needs $(4) $(5)

# $(call handoff_level,level,build folder,views folder,Liberty names,files that the runs must have read,
#   abstract of the hardened blocks inside, for the IR maps,further conditions on the IR runs)
define handoff_level
HANDOFF_$(1)_FILES := $(addprefix $(HANDOFF)/$(1)/,layout/$(1).odb layout/$(1).def layout/$(1).gds layout/$(1).lef \
	$(addprefix lib/,$(addsuffix .lib,$(4))) netlist/$(1).v netlist/$(1)_supplies.v \
	spef/$(1)_ss.spef spef/$(1)_tt.spef spef/$(1)_ff.spef \
	$(addprefix sdc/,$(wildcard constraints/$(1)/*.sdc)) ir/func.txt ir/func.png ir/shift.txt ir/shift.png)

# layout
$(HANDOFF)/$(1)/layout/$(1).%: $(2)/final.%
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/layout/$(1).lef: $(3)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

# timing models
$(HANDOFF)/$(1)/lib/%.lib: $(3)/%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# netlists
$(HANDOFF)/$(1)/netlist/$(1).v: $(2)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/netlist/$(1)_supplies.v: $(2)/final.odb scripts/supply_netlist.tcl
	@mkdir -p $$(@D)
	DATABASE=$(2)/final.odb NETLIST=$$@ $(PNR_RUN) scripts/supply_netlist.tcl > $(HANDOFF)/$(1)/supply_netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/supply_netlist.log; exit 1; }
	rm $(HANDOFF)/$(1)/supply_netlist.log

# parasitics of the sign-off run, one rule set at every corner in ASAP7
$(HANDOFF)/$(1)/spef/$(1)_%.spef: $(SIGNOFF_BUILD)/$(1)/report.json $(5)
	@mkdir -p $$(@D)
	@$(call handoff_source,$(SIGNOFF_BUILD)/$(1),$(5),parasitics,parasitics/$$(shell echo $$* | tr a-z A-Z).spef)
	cp $(SIGNOFF_BUILD)/$(1)/parasitics/$$(shell echo $$* | tr a-z A-Z).spef $$@

# constraints as signed off, with the files they source, read from sdc/
$(HANDOFF)/$(1)/sdc/%.sdc: %.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# IR drop, functional and scan shift
$(HANDOFF)/$(1)/ir/func.txt $(HANDOFF)/$(1)/ir/func.png &: $(SIGNOFF_BUILD)/$(1)/report.json $(5) scripts/ir_map.py
	@mkdir -p $$(@D)
	@$(call handoff_source,$(SIGNOFF_BUILD)/$(1),$(5),power ir,ir/VDD.voltage.csv ir/VSS.voltage.csv,$(7))
	IR_TITLE="$(1), functional" IR_DIR=$(SIGNOFF_BUILD)/$(1)/ir IR_REPORT=$(SIGNOFF_BUILD)/$(1)/report.json IR_DEF=$(2)/final.def IR_MACRO_LEF="$(6)" \
	  IR_SUPPLY_V=$(SUPPLY_VOLTAGE) IR_OUT=$(HANDOFF)/$(1)/ir/func \
	  IR_GENERATOR="scripts/ir_map.py, make handoff" $(KLAYOUT_RUN) scripts/ir_map.py
$(HANDOFF)/$(1)/ir/shift.txt $(HANDOFF)/$(1)/ir/shift.png &: $(SIGNOFF_SHIFT_BUILD)/$(1)/report.json $(5) scripts/ir_map.py
	@mkdir -p $$(@D)
	@$(call handoff_source,$(SIGNOFF_SHIFT_BUILD)/$(1),$(5),power ir,ir/VDD.voltage.csv ir/VSS.voltage.csv,$(7))
	IR_TITLE="$(1), scan shift" IR_DIR=$(SIGNOFF_SHIFT_BUILD)/$(1)/ir IR_REPORT=$(SIGNOFF_SHIFT_BUILD)/$(1)/report.json IR_DEF=$(2)/final.def IR_MACRO_LEF="$(6)" \
	  IR_SUPPLY_V=$(SUPPLY_VOLTAGE) IR_OUT=$(HANDOFF)/$(1)/ir/shift \
	  IR_GENERATOR="scripts/ir_map.py, make handoff" $(KLAYOUT_RUN) scripts/ir_map.py

$(HANDOFF)/$(1)/MANIFEST.rst: $$(HANDOFF_$(1)_FILES) scripts/handoff_manifest.py flow/handoff.mk
	python3 scripts/handoff_manifest.py $(1) $(HANDOFF)/$(1) $$(patsubst $(HANDOFF)/$(1)/%,%,$$(HANDOFF_$(1)_FILES)) \
	  --database $(2)/final.odb --config signoff/$(1).toml --signoff $(SIGNOFF_BUILD)/$(1) \
	  --shift $(SIGNOFF_SHIFT_BUILD)/$(1) $$(HANDOFF_$(1)_NOTES)
endef

$(eval $(call handoff_level,$(TILE),$(TILE_BUILD),$(HANDOFF_TILE_VIEW_DIR),$(TILE)_ss $(TILE)_tt $(TILE)_ff,$(HANDOFF_TILE_READ),))
$(eval $(call handoff_level,$(STRIPE),$(STRIPE_BUILD),$(STRIPE_VIEW_DIR),$(notdir $(basename $(STRIPE_VIEW_LIBS))),$(HANDOFF_STRIPE_READ),$(TILE_BUILD)/views/$(TILE).lef,--positive macro_power_mw))

HANDOFF_NOTES = --note "The parasitics are those that the sign-off run extracted, with its via resistance, from the \
platform's one rule set, so the three corners' files are equal. The Liberty models of both levels are written from the \
same parasitics, the stripe's with the tile's models inside. The constraints source the sign-off command's helper /opt/signoff/sdc.tcl \
for at_mean_arrival, which counts each port budget from the mean clock arrival at the registers. The Liberty models' delay \
arcs carry no derate, and their setup and hold arcs carry the constraints' 5%, so a level's instance takes the same 5% \
cell derate (set_timing_derate -cell_delay) as its constraints give every cell."
HANDOFF_$(TILE)_NOTES = $(HANDOFF_NOTES) --note "The tile has no model of its test modes. Every port of the tile ends \
inside the stripe, so chip integration times scan only at the stripe's ports, with the stripe's shift and capture models. \
The tile's own test-mode timing is part of the stripe's sign-off and of its flat timing."
HANDOFF_$(STRIPE)_NOTES = $(HANDOFF_NOTES) --note "The shift and capture models (SS and FF) time the test ports \
against tck, from which the stripe makes its four scan phases. Each arc counts from a rising edge of tck through the \
divider, and the model cannot say at which tck edge each phase rises (phase k rises k periods after phase 0). They size \
the chip's paths to and from the stripe in test mode, and the stripe's shift and capture constraints in sdc/ give the \
phases' own edges. The tile's views are in the tile's hand-off."

handoff-tile: $(HANDOFF)/$(TILE)/MANIFEST.rst
handoff-stripe: $(HANDOFF)/$(STRIPE)/MANIFEST.rst

# the IR maps for the documents
HANDOFF_PICTURES := $(foreach level,$(TILE) $(STRIPE),$(foreach configuration,func shift,doc/ir_$(level)_$(configuration).png))
handoff-pictures: $(HANDOFF_PICTURES)
doc/ir_%_func.png: $(HANDOFF)/%/ir/func.png
	cp $< $@
doc/ir_%_shift.png: $(HANDOFF)/%/ir/shift.png
	cp $< $@

# stripe abstract against its GDS
# The abstract placed alone at the origin must have every pin where the GDS
# has it, on the same layer. PIN_CHECK_LEF takes another abstract, and
# PIN_CHECK_LEVEL the tile.
PIN_CHECK_LEVEL ?= $(STRIPE)
PIN_CHECK_LEF ?= $(HANDOFF)/$(PIN_CHECK_LEVEL)/layout/$(PIN_CHECK_LEVEL).lef
PIN_CHECK_GDS ?= $(HANDOFF)/$(PIN_CHECK_LEVEL)/layout/$(PIN_CHECK_LEVEL).gds
handoff-pin-check:
	$(call require,$(PIN_CHECK_LEF) $(PIN_CHECK_GDS))
	PIN_LEF=$(PIN_CHECK_LEF) PIN_GDS=$(PIN_CHECK_GDS) PIN_CELL=$(PIN_CHECK_LEVEL) PIN_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(KLAYOUT_RUN) scripts/pin_check.py

# stripe timing model against flat timing
# Each port's setup and hold slack from the model is compared with flat
# timing of both netlists on the sign-off runs' parasitics, from which the
# models are written, at SS and FF.
MODEL_RUN := $(CHECKS)/stripe/model
MODEL_CHECK_CORNERS := ss ff
MODEL_CHECK_VIEWS ?= $(STRIPE_VIEW_DIR)
MODEL_PERIODS := --period core_clk=1176 --period apb_clk=10000
MODEL_PERCENT := 1
MODEL_INPUTS := $(STRIPE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) \
	$(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_VIEWS)/$(STRIPE)_$(corner).lib \
	  $(call stripe_final_spef,$(corner)) $(call tile_final_spef,$(corner)))
model_timing = CONTEXT=$(1) CORNER=$(2) LIBS="$$libs" CHECK_THREADS=$(CHECK_THREADS) \
	MODEL_LIB=$(MODEL_CHECK_VIEWS)/$(STRIPE)_$(2).lib WRAPPER=$(MODEL_RUN)/wrapper.v \
	TILE_NETLIST=$(TILE_FINAL_NETLIST) STRIPE_NETLIST=$(STRIPE_FINAL_NETLIST) TILE_SPEF=$(3) STRIPE_SPEF=$(4) \
	RESULT=$(MODEL_RUN)/$(5).tsv $(CHECK_PNR_RUN) scripts/model_timing.tcl > $(MODEL_RUN)/$(5).log 2>&1 \
	|| { tail -5 $(MODEL_RUN)/$(5).log; exit 1; }

handoff-model-check: $(STRIPE_VIEW_LIBS)
	$(call require,$(MODEL_INPUTS))
	@rm -rf $(MODEL_RUN) && mkdir -p $(MODEL_RUN)
	python3 scripts/model_wrapper.py $(STRIPE_FINAL_NETLIST) $(STRIPE) $(STRIPE)_model $(MODEL_RUN)/wrapper.v
	@for corner in $(MODEL_CHECK_CORNERS); do \
	  libs="$(SS_LIBS)"; test $$corner = ff && libs="$(FF_LIBS)"; \
	  echo "port timing, $$corner: model, flat on the sign-off parasitics"; \
	  $(call model_timing,model,$$corner,,,model_$$corner); \
	  $(call model_timing,flat,$$corner,$(SIGNOFF_BUILD)/$(TILE)/parasitics/$${corner^^}.spef,$(SIGNOFF_BUILD)/$(STRIPE)/parasitics/$${corner^^}.spef,signoff_$$corner); \
	done
	@status=0; for corner in $(MODEL_CHECK_CORNERS); do \
	  python3 scripts/model_compare.py $(MODEL_RUN)/signoff_$$corner.tsv $(MODEL_RUN)/model_$$corner.tsv --corner "$$corner, flat on the sign-off parasitics" \
	    --percent $(MODEL_PERCENT) $(MODEL_PERIODS) | tee $(MODEL_RUN)/signoff_$$corner.txt; test $${PIPESTATUS[0]} = 0 || status=1; \
	done; test $$status = 0
