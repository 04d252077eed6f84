.PHONY: pin-map

# pin map of the stripe for chip integration, from its final layout
PIN_MAP_LAYOUT ?= $(STRIPE_BUILD)/final.def
PIN_MAP_OUT ?= doc/stripe_pins.rst
pin-map:
	$(call require,$(PIN_MAP_LAYOUT))
	python3 scripts/pin_map.py $(PIN_MAP_LAYOUT) -o $(PIN_MAP_OUT)

# clock arrival at every register of the routed stripe, flat, at SS and FF,
# one session a mode and corner
.PHONY: clock-figures
CLOCK_FIGURES_RUN := $(CHECKS)/stripe/clocks
CLOCK_FIGURES_MODES := func shift
clock-figures:
	$(call require,$(FLAT_INPUTS))
	@rm -rf $(CLOCK_FIGURES_RUN) && mkdir -p $(CLOCK_FIGURES_RUN)
	@status=0; for mode in $(CLOCK_FIGURES_MODES); do for corner in $(FLAT_CORNERS); do \
	  libs="$(SS_LIBS)"; test $$corner = ff && libs="$(FF_LIBS)"; \
	  log=$(CLOCK_FIGURES_RUN)/$${mode}_$$corner.log; \
	  echo "clock arrival: $$mode, $$corner, log $$log"; \
	  MODE=$$mode CORNER=$$corner LIBS="$$libs" CHECK_THREADS=$(CHECK_THREADS) \
	    TILE_NETLIST=$(TILE_FINAL_NETLIST) TILE_SPEF=$(SIGNOFF_BUILD)/rename_tile/parasitics/$${corner^^}.spef \
	    STRIPE_NETLIST=$(STRIPE_FINAL_NETLIST) STRIPE_SPEF=$(SIGNOFF_BUILD)/rename_stripe/parasitics/$${corner^^}.spef \
	    $(CHECK_PNR_RUN) scripts/stripe_clock_figures.tcl > $$log 2>&1 || status=1; \
	  grep -q '^arrival ' $$log || { tail -5 $$log; status=1; }; \
	done; done; \
	echo "mode     corner  clock        registers   count  min     mean    max     skew   offset (ps)"; \
	grep -h '^arrival ' $(CLOCK_FIGURES_RUN)/*.log | \
	  awk '{ printf "%-8s %-7s %-12s %-10s %6s  %6s  %6s  %6s  %5s  %6s\n", $$2, $$3, $$4, $$5, $$6, $$8, $$10, $$12, $$14, $$16 }'; \
	test $$status = 0
