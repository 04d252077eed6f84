include tools/checks.mk

.PHONY: checks-tile scan-sim-tile x-sim-tile slvt-tile hold-buffers-tile chains-tile \
	chains-stripe scan-sim-stripe slvt-stripe x-sim-stripe flat-timing

CHECK_THREADS := 4
CHECKS := build/checks
CHECK_CELL_MODELS := $(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))

# inputs, the routed layouts unless given
TILE_CHECK_NETLIST ?= $(TILE_BUILD)/final.v
TILE_CHECK_LAYOUT ?= $(TILE_BUILD)/final.def
STRIPE_CHECK_NETLIST ?= $(STRIPE_BUILD)/final.v
STRIPE_CHECK_LAYOUT ?= $(STRIPE_BUILD)/final.def
SCAN_SIM_NETLIST ?= $(TILE_CHECK_NETLIST)
SCAN_EXPECT ?=
X_INPUT ?=

# Hold buffers are the buffers that the layout after hold repair has and
# the one before it lacks. Until the clock tree is built both are the
# placement.
HOLD_BEFORE ?= $(TILE_BUILD)/6_place.def
HOLD_AFTER ?= $(TILE_CHECK_LAYOUT)

FLAT_CORNERS := ss ff
FLAT_MODES := func shift capture
TILE_FINAL_NETLIST ?= $(TILE_BUILD)/final.v
STRIPE_FINAL_NETLIST ?= $(STRIPE_BUILD)/final.v
# parasitics as the sign-off run of each level extracted them
SIGNOFF_BUILD ?= build/signoff
tile_final_spef = $(SIGNOFF_BUILD)/rename_tile/parasitics/$(shell echo $(1) | tr a-z A-Z).spef
stripe_final_spef = $(SIGNOFF_BUILD)/rename_stripe/parasitics/$(shell echo $(1) | tr a-z A-Z).spef

# Fails, naming each file that is not there.
define require
	@missing=0; for file in $(1); do \
	  test -r $$file || { echo "FAIL  missing input: $$file"; missing=1; }; \
	done; test $$missing = 0
endef

# The kit models the RVT cells alone. LVT and SLVT cells have the same
# function, so the simulated copy of a netlist names the RVT twin. Fill and
# decap cells have no model and no pins, so the copy leaves them out.
define sim_copy
	sed -E -e '/^ *(FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$/d' \
	  -e 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

# Passes only on the simulator's exit status and the testbench's own verdict.
define sim_verdict
	@grep -v 'warning' $(1) | tail -25
	@grep -q '^$(2) PASS' $(1) || { echo "FAIL  no $(2) PASS in $(1)"; exit 1; }
endef

checks-tile: chains-tile scan-sim-tile x-sim-tile slvt-tile hold-buffers-tile

# scan chains, traced
chains-tile:
	$(call require,$(TILE_CHECK_NETLIST))
	@mkdir -p $(CHECKS)/tile
	python3 scripts/scan_chains.py $(TILE_CHECK_NETLIST) | tee $(CHECKS)/tile/chains.txt; exit $${PIPESTATUS[0]}

# scan shift
# The netlist is copied once, so that the chains are traced in exactly the
# netlist that is simulated while the layout moves on.
SCAN_RUN := $(CHECKS)/tile/scan
scan-sim-tile:
	$(call require,$(sort $(TILE_CHECK_NETLIST) $(SCAN_SIM_NETLIST)) $(CHECK_CELL_MODELS))
	@rm -rf $(SCAN_RUN) && mkdir -p $(SCAN_RUN)
	cp $(TILE_CHECK_NETLIST) $(SCAN_RUN)/traced.v
	python3 scripts/scan_chains.py $(SCAN_RUN)/traced.v --plusargs $(SCAN_RUN)/expected.args \
	  --order $(SCAN_RUN)/order.txt > $(SCAN_RUN)/chains.txt; status=$$?; cat $(SCAN_RUN)/chains.txt; exit $$status
	$(call sim_copy,$(if $(filter $(TILE_CHECK_NETLIST),$(SCAN_SIM_NETLIST)),$(SCAN_RUN)/traced.v,$(SCAN_SIM_NETLIST)),$(SCAN_RUN)/rename_tile.v)
	{ printf '%s\n' $(SCAN_EXPECT); cat $(SCAN_RUN)/expected.args; printf '%s\n' rtl/rename_pkg.sv $(CHECK_CELL_MODELS) \
	  $(SCAN_RUN)/rename_tile.v -I tb/scan tb/scan/rename_tile_scan_tb.sv; } > $(SCAN_RUN)/files.f
	$(call CHECK_SIM,$(SCAN_RUN)/files.f,rename_tile_scan_tb,$(SCAN_RUN)/sim.log) || { tail -25 $(SCAN_RUN)/sim.log; exit 1; }
	$(call sim_verdict,$(SCAN_RUN)/sim.log,SCAN)

# four states after reset
X_TILE_RUN := $(CHECKS)/tile/reset
x-sim-tile:
	$(call require,$(TILE_CHECK_NETLIST) $(CHECK_CELL_MODELS))
	@rm -rf $(X_TILE_RUN) && mkdir -p $(X_TILE_RUN)
	$(call sim_copy,$(TILE_CHECK_NETLIST),$(X_TILE_RUN)/rename_tile.v)
	printf '%s\n' $(if $(X_INPUT),+x_input=$(X_INPUT)) rtl/rename_pkg.sv $(CHECK_CELL_MODELS) \
	  $(X_TILE_RUN)/rename_tile.v -I tb/scan tb/scan/rename_tile_reset_tb.sv > $(X_TILE_RUN)/files.f
	$(call CHECK_SIM,$(X_TILE_RUN)/files.f,rename_tile_reset_tb,$(X_TILE_RUN)/sim.log) || { tail -25 $(X_TILE_RUN)/sim.log; exit 1; }
	$(call sim_verdict,$(X_TILE_RUN)/sim.log,RESET)

# The stripe runs as its synthesized netlist around eight copies of the tile
# netlist. STRIPE_X_SOURCE=rtl takes the stripe's RTL instead, tiles included.
STRIPE_X_SOURCE ?= netlist
X_STRIPE_RUN := $(CHECKS)/stripe/reset
STRIPE_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rename_stripe.json'))['files']))")
x-sim-stripe:
ifeq ($(STRIPE_X_SOURCE),rtl)
	$(call require,$(STRIPE_RTL_FILES))
	@rm -rf $(X_STRIPE_RUN) && mkdir -p $(X_STRIPE_RUN)
	printf '%s\n' $(if $(X_INPUT),+x_input=$(X_INPUT)) $(STRIPE_RTL_FILES) $(CHECK_CELL_MODELS) \
	  tb/scan/rename_stripe_reset_tb.sv > $(X_STRIPE_RUN)/files.f
else
	$(call require,$(STRIPE_CHECK_NETLIST) $(TILE_CHECK_NETLIST) $(CHECK_CELL_MODELS))
	@rm -rf $(X_STRIPE_RUN) && mkdir -p $(X_STRIPE_RUN)
	$(call sim_copy,$(TILE_CHECK_NETLIST),$(X_STRIPE_RUN)/rename_tile.v)
	$(call sim_copy,$(STRIPE_CHECK_NETLIST),$(X_STRIPE_RUN)/rename_stripe.v)
	printf '%s\n' $(if $(X_INPUT),+x_input=$(X_INPUT)) rtl/rename_pkg.sv $(CHECK_CELL_MODELS) \
	  $(X_STRIPE_RUN)/rename_tile.v $(X_STRIPE_RUN)/rename_stripe.v tb/scan/rename_stripe_reset_tb.sv > $(X_STRIPE_RUN)/files.f
endif
	$(call CHECK_SIM,$(X_STRIPE_RUN)/files.f,rename_stripe_reset_tb,$(X_STRIPE_RUN)/sim.log) || { tail -25 $(X_STRIPE_RUN)/sim.log; exit 1; }
	$(call sim_verdict,$(X_STRIPE_RUN)/sim.log,RESET)

# stripe scan chains, through the tile netlist
# The stripe's synthesized netlist chains the tiles directly, with no own
# flops and no lockup latch. STRIPE_UNSTITCHED=1 accepts that.
# STRIPE_SIM_NETLIST simulates another netlist against the chains traced in
# STRIPE_SCAN_NETLIST, such as one with a link cut.
STRIPE_SCAN_NETLIST ?= $(STRIPE_FINAL_NETLIST)
STRIPE_SIM_NETLIST ?= $(STRIPE_SCAN_NETLIST)
STRIPE_UNSTITCHED ?=
STRIPE_SCAN_EXPECT ?=
STRIPE_CHAINS_RUN := $(CHECKS)/stripe/scan/chains
STRIPE_SCAN_RUN := $(CHECKS)/stripe/scan/shift
stripe_chains = python3 scripts/stripe_scan_chains.py $(1) $(2) $(if $(STRIPE_UNSTITCHED),--unstitched) \
	--plusargs $(3)/expected.args --order $(3)/order.txt > $(3)/chains.txt; status=$$?; cat $(3)/chains.txt; exit $$status

chains-stripe:
	$(call require,$(STRIPE_SCAN_NETLIST) $(TILE_CHECK_NETLIST))
	@rm -rf $(STRIPE_CHAINS_RUN) && mkdir -p $(STRIPE_CHAINS_RUN)
	$(call stripe_chains,$(STRIPE_SCAN_NETLIST),$(TILE_CHECK_NETLIST),$(STRIPE_CHAINS_RUN))

# stripe scan shift, entered from the pins
scan-sim-stripe:
	$(call require,$(sort $(STRIPE_SCAN_NETLIST) $(STRIPE_SIM_NETLIST)) $(TILE_CHECK_NETLIST) $(CHECK_CELL_MODELS))
	@rm -rf $(STRIPE_SCAN_RUN) && mkdir -p $(STRIPE_SCAN_RUN)
	cp $(STRIPE_SCAN_NETLIST) $(STRIPE_SCAN_RUN)/traced_stripe.v
	cp $(TILE_CHECK_NETLIST) $(STRIPE_SCAN_RUN)/traced_tile.v
	$(call stripe_chains,$(STRIPE_SCAN_RUN)/traced_stripe.v,$(STRIPE_SCAN_RUN)/traced_tile.v,$(STRIPE_SCAN_RUN))
	$(call sim_copy,$(STRIPE_SCAN_RUN)/traced_tile.v,$(STRIPE_SCAN_RUN)/rename_tile.v)
	$(call sim_copy,$(if $(filter $(STRIPE_SCAN_NETLIST),$(STRIPE_SIM_NETLIST)),$(STRIPE_SCAN_RUN)/traced_stripe.v,$(STRIPE_SIM_NETLIST)),$(STRIPE_SCAN_RUN)/rename_stripe.v)
	{ printf '%s\n' $(STRIPE_SCAN_EXPECT); cat $(STRIPE_SCAN_RUN)/expected.args; printf '%s\n' rtl/rename_pkg.sv $(CHECK_CELL_MODELS) \
	  $(STRIPE_SCAN_RUN)/rename_tile.v $(STRIPE_SCAN_RUN)/rename_stripe.v tb/scan/rename_stripe_scan_tb.sv; } > $(STRIPE_SCAN_RUN)/files.f
	start=$$(date +%s); $(call CHECK_SIM,$(STRIPE_SCAN_RUN)/files.f,rename_stripe_scan_tb,$(STRIPE_SCAN_RUN)/sim.log) \
	  || { tail -25 $(STRIPE_SCAN_RUN)/sim.log; exit 1; }; echo "simulation: $$(($$(date +%s) - start)) s"
	$(call sim_verdict,$(STRIPE_SCAN_RUN)/sim.log,SCAN)

# threshold flavours
slvt-tile:
	$(call require,$(TILE_CHECK_LAYOUT) $(CELL_LEFS))
	python3 scripts/vt_share.py rename_tile $(TILE_CHECK_LAYOUT) --lef $(CELL_LEFS)

slvt-stripe:
	$(call require,$(STRIPE_CHECK_LAYOUT) $(CELL_LEFS))
	python3 scripts/vt_share.py rename_stripe $(STRIPE_CHECK_LAYOUT) --macro rename_tile --lef $(CELL_LEFS)

# hold buffers
hold-buffers-tile:
	$(call require,$(HOLD_BEFORE) $(HOLD_AFTER) $(CELL_LEFS))
	python3 scripts/hold_buffers.py $(HOLD_BEFORE) $(HOLD_AFTER) --lef $(CELL_LEFS)

# flat timing of the routed stripe, one session a mode and corner
FLAT_RUN := $(CHECKS)/stripe/flat
FLAT_INPUTS := $(STRIPE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) \
	$(foreach corner,$(FLAT_CORNERS),$(call stripe_final_spef,$(corner)) $(call tile_final_spef,$(corner)))
flat-timing:
	$(call require,$(FLAT_INPUTS))
	@rm -rf $(FLAT_RUN) && mkdir -p $(FLAT_RUN)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  libs="$(SS_LIBS)"; test $$corner = ff && libs="$(FF_LIBS)"; \
	  log=$(FLAT_RUN)/$${mode}_$$corner.log; \
	  echo "flat timing: $$mode, $$corner, log $$log"; \
	  MODE=$$mode CORNER=$$corner LIBS="$$libs" CHECK_THREADS=$(CHECK_THREADS) \
	    TILE_NETLIST=$(TILE_FINAL_NETLIST) TILE_SPEF=$(SIGNOFF_BUILD)/rename_tile/parasitics/$${corner^^}.spef \
	    STRIPE_NETLIST=$(STRIPE_FINAL_NETLIST) STRIPE_SPEF=$(SIGNOFF_BUILD)/rename_stripe/parasitics/$${corner^^}.spef \
	    $(CHECK_PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -q '^result ' $$log || { tail -5 $$log; status=1; }; \
	done; done; \
	echo "mode     corner  setup WNS  setup TNS  hold WNS  hold TNS (ps)"; \
	grep -h '^result ' $(FLAT_RUN)/*.log | awk '{ printf "%-8s %-7s %9s  %9s  %8s  %8s\n", $$2, $$3, $$5, $$6, $$8, $$9 }'; \
	grep -h '^FAIL' $(FLAT_RUN)/*.log; \
	test $$status = 0

# Timed shift and capture of the routed stripe under the tester rule for
# scan_en, on each corner's delays from each level's own parasitics. ASAP7
# has one set of extraction rules, so the sign-off writes one SPEF under
# every corner's name and the corners differ in their Liberty alone. Every
# timed run must give the zero-delay run's scan_out from the capture on.
# SCAN_EN_TESTER=together changes scan_en with scan_in and never stops tck,
# which the rule forbids, and must fail.
SCAN_EN_RUN := $(CHECKS)/stripe/scan_en
SCAN_EN_CORNER ?=
SCAN_EN_CORNERS ?= $(or $(SCAN_EN_CORNER),ss ff)
SCAN_EN_TESTER ?= rule
SCAN_EN_UNLOAD ?=
SCAN_EN_START ?= 3
SCAN_EN_TB := rename_stripe_scan_en_tb
scan_en_libs = $(call corner_libs,$(shell echo $(1) | tr a-z A-Z))
scan_en_tile_view = $(TILE_BUILD)/views/rename_tile_$(1).lib

# SCAN_EN_PARASITICS=extracted reads the flow's own extraction of the final
# databases in place of the sign-off runs' parasitics. It leaves out the via
# resistance that the sign-off sets.
SCAN_EN_PARASITICS ?= signoff
SCAN_EN_EXTRACTED := $(CHECKS)/stripe/extracted
ifeq ($(SCAN_EN_PARASITICS),extracted)
scan_en_tile_spef = $(SCAN_EN_EXTRACTED)/rename_tile.spef
scan_en_stripe_spef = $(SCAN_EN_EXTRACTED)/rename_stripe.spef
SCAN_EN_EXTRACTION := $(scan_en_tile_spef) $(scan_en_stripe_spef)
else
scan_en_tile_spef = $(call tile_final_spef,$(1))
scan_en_stripe_spef = $(call stripe_final_spef,$(1))
SCAN_EN_EXTRACTION :=
endif
scan_en_inputs = $(call scan_en_stripe_spef,$(1)) $(call scan_en_tile_spef,$(1)) $(call scan_en_tile_view,$(1)) $(call scan_en_libs,$(1))

define scan_en_extraction
$(SCAN_EN_EXTRACTED)/$(1).spef: $(2)/final.odb scripts/extract_spef.tcl
	@mkdir -p $$(@D)
	DATABASE=$$< SPEF=$$@.part $$(CHECK_PNR_RUN) scripts/extract_spef.tcl > $$(@D)/$(1).log 2>&1 || { tail -5 $$(@D)/$(1).log; exit 1; }
	mv $$@.part $$@
endef
$(eval $(call scan_en_extraction,rename_tile,$(TILE_BUILD)))
$(eval $(call scan_en_extraction,rename_stripe,$(STRIPE_BUILD)))

# The kit models the RVT cells alone, as for the netlists, and the stripe's
# file drops the tile's own timing model, which the tile's file replaces.
define scan_en_sdf_copy
	awk '/^ \(CELL$$/ { cell = $$0; next } \
	  cell != "" && /^  \(CELLTYPE / { type = $$0; next } \
	  cell != "" { skip = type ~ /"rename_tile"/ && $$0 !~ /^  \(INSTANCE\)$$/; \
	    if (!skip) print cell "\n" type "\n" $$0; cell = ""; next } \
	  skip { if (/^ \)$$/) skip = 0; next } \
	  { print }' $(1) | sed -E 's/(CELLTYPE "[A-Za-z0-9]+_ASAP7_75t_)(SL|L)"/\1R"/' > $(2)
endef

# Fails unless the SDF was written at the voltage of the corner's Liberty.
define scan_en_sdf_voltage
	@volts=$$(zcat -f $(firstword $(2)) | sed -n 's/^ *nom_voltage *: *\([0-9.]*\).*/\1/p' | head -1); \
	written=$$(sed -n 's/^ *(VOLTAGE \([0-9.]*\):.*/\1/p' $(1) | head -1); \
	awk -v lib="$$volts" -v sdf="$$written" 'BEGIN { exit !(lib != "" && sdf != "" && lib + 0 == sdf + 0) }' \
	  || { echo "FAIL  $(1) written at '$$written' V, the Liberty of its corner is at '$$volts' V"; exit 1; }; \
	echo "info  $(1) written at $$written V, as $(notdir $(firstword $(2)))"
endef

# The unload runs 32 periods past the longest chain, so that every
# register's capture reaches scan_out and the unload's own bits follow it.
.PHONY: scan-en-sim-stripe scan-en-zero-stripe $(SCAN_EN_CORNERS:%=scan-en-sim-stripe-%)
scan-en-sim-stripe: $(SCAN_EN_CORNERS:%=scan-en-sim-stripe-%)
	@echo "PASS  scan_en under the tester rule: timed runs at $(SCAN_EN_CORNERS) equal to zero delay, logs $(SCAN_EN_RUN)/*/timed.log"

scan-en-zero-stripe: $(SCAN_EN_EXTRACTION)
	$(call require,$(STRIPE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(CHECK_CELL_MODELS) \
	  $(foreach corner,$(SCAN_EN_CORNERS),$(call scan_en_inputs,$(corner))))
	@rm -rf $(SCAN_EN_RUN) && mkdir -p $(SCAN_EN_RUN)
	cp $(STRIPE_FINAL_NETLIST) $(SCAN_EN_RUN)/traced_stripe.v
	cp $(TILE_FINAL_NETLIST) $(SCAN_EN_RUN)/traced_tile.v
	$(call stripe_chains,$(SCAN_EN_RUN)/traced_stripe.v,$(SCAN_EN_RUN)/traced_tile.v,$(SCAN_EN_RUN))
	$(call sim_copy,$(SCAN_EN_RUN)/traced_tile.v,$(SCAN_EN_RUN)/rename_tile.v)
	$(call sim_copy,$(SCAN_EN_RUN)/traced_stripe.v,$(SCAN_EN_RUN)/rename_stripe.v)

# one full load, one capture and an unload, without delays
	load=$$(sed -n 's/^+length[0-9]*=//p' $(SCAN_EN_RUN)/expected.args | sort -n | tail -1); test -n "$$load" || exit 1; \
	unload=$(or $(SCAN_EN_UNLOAD),$$((load + 32))); \
	{ printf '%s\n' +load=$$load +unload=$$unload; cat $(SCAN_EN_RUN)/expected.args; } > $(SCAN_EN_RUN)/shift.args; \
	echo "load $$load periods, unload $$unload"
	{ cat $(SCAN_EN_RUN)/shift.args; printf '%s\n' +tester=rule +stream=$(SCAN_EN_RUN)/zero.txt \
	  rtl/rename_pkg.sv $(CHECK_CELL_MODELS) $(SCAN_EN_RUN)/rename_tile.v $(SCAN_EN_RUN)/rename_stripe.v \
	  tb/scan/$(SCAN_EN_TB).sv; } > $(SCAN_EN_RUN)/zero.f
	start=$$(date +%s); $(call CHECK_START_SIM,$(SCAN_EN_RUN)/zero.f,$(SCAN_EN_TB),$(SCAN_EN_RUN)/zero.log,$(SCAN_EN_START)) \
	  || { tail -25 $(SCAN_EN_RUN)/zero.log; exit 1; }; echo "zero-delay simulation: $$(($$(date +%s) - start)) s"
	$(call sim_verdict,$(SCAN_EN_RUN)/zero.log,SCAN_EN)

# delays, one session a level, and the same shift timed
$(SCAN_EN_CORNERS:%=scan-en-sim-stripe-%): scan-en-sim-stripe-%: scan-en-zero-stripe
	@rm -rf $(SCAN_EN_RUN)/$* && mkdir -p $(SCAN_EN_RUN)/$*
	LEVEL=rename_tile CORNER=$* LIBS="$(call scan_en_libs,$*)" CHECK_THREADS=$(CHECK_THREADS) \
	  NETLIST=$(SCAN_EN_RUN)/traced_tile.v SPEF=$(call scan_en_tile_spef,$*) SDF=$(SCAN_EN_RUN)/$*/tile_written.sdf \
	  $(CHECK_PNR_RUN) scripts/scan_sdf.tcl > $(SCAN_EN_RUN)/$*/sdf_tile.log 2>&1 || { tail -5 $(SCAN_EN_RUN)/$*/sdf_tile.log; exit 1; }
	LEVEL=rename_stripe CORNER=$* LIBS="$(call scan_en_libs,$*)" MACRO_LIBS=$(call scan_en_tile_view,$*) CHECK_THREADS=$(CHECK_THREADS) \
	  NETLIST=$(SCAN_EN_RUN)/traced_stripe.v SPEF=$(call scan_en_stripe_spef,$*) SDF=$(SCAN_EN_RUN)/$*/stripe_written.sdf \
	  $(CHECK_PNR_RUN) scripts/scan_sdf.tcl > $(SCAN_EN_RUN)/$*/sdf_stripe.log 2>&1 || { tail -5 $(SCAN_EN_RUN)/$*/sdf_stripe.log; exit 1; }
	$(call scan_en_sdf_voltage,$(SCAN_EN_RUN)/$*/tile_written.sdf,$(call scan_en_libs,$*))
	$(call scan_en_sdf_voltage,$(SCAN_EN_RUN)/$*/stripe_written.sdf,$(call scan_en_libs,$*))
	$(call scan_en_sdf_copy,$(SCAN_EN_RUN)/$*/tile_written.sdf,$(SCAN_EN_RUN)/$*/rename_tile.sdf)
	$(call scan_en_sdf_copy,$(SCAN_EN_RUN)/$*/stripe_written.sdf,$(SCAN_EN_RUN)/$*/rename_stripe.sdf)
	rm $(SCAN_EN_RUN)/$*/tile_written.sdf $(SCAN_EN_RUN)/$*/stripe_written.sdf
	{ cat $(SCAN_EN_RUN)/shift.args; printf '%s\n' +tester=$(SCAN_EN_TESTER) +stream=$(SCAN_EN_RUN)/$*/timed.txt \
	  +reference=$(SCAN_EN_RUN)/zero.txt rtl/rename_pkg.sv $(CHECK_CELL_MODELS) $(SCAN_EN_RUN)/rename_tile.v \
	  $(SCAN_EN_RUN)/rename_stripe.v tb/scan/$(SCAN_EN_TB).sv; } > $(SCAN_EN_RUN)/$*/timed.f
	start=$$(date +%s); $(call CHECK_TIMED_SIM,$(SCAN_EN_RUN)/$*/timed.f,$(SCAN_EN_TB),$(SCAN_EN_RUN)/$*/timed.log,$(SCAN_EN_START), \
	  dut=$(SCAN_EN_RUN)/$*/rename_stripe.sdf $(foreach tile,0 1 2 3 4 5 6 7,dut.u_tile$(tile)=$(SCAN_EN_RUN)/$*/rename_tile.sdf), \
	  $(SCAN_EN_RUN)/$*/violations.txt) || { grep -v '^\[sdf\]' $(SCAN_EN_RUN)/$*/timed.log | tail -25; exit 1; }; \
	  echo "timed simulation, $* corner, tester $(SCAN_EN_TESTER): $$(($$(date +%s) - start)) s"
	$(call sim_verdict,$(SCAN_EN_RUN)/$*/timed.log,SCAN_EN)

include scripts/integration.mk
