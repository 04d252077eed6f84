# Cases: a bad input for each of the project's own checks, kept in
# tests/cases/<name>/ as a short script or patch that derives it from a built
# file into build/cases/<name>/. `make check-case-<name>` derives it and runs
# the check through its own make target with its input variable pointed at the
# bad input. A case passes only when the check fails and prints the failure
# line that the case expects, so that a missing file or a crash does not count.
# tests/cases/README.rst lists the cases.
#
# Each tests/cases/<name>/case.mk sets, for its name:
#   CASE_CHECK_<name>    the check's make target
#   CASE_VARS_<name>     variables given to it, which point it at the bad input
#   CASE_NEEDS_<name>    built files that the case derives from or the check reads
#   CASE_DERIVE_<name>   command that writes the bad input into $(CASES_OUT)/<name>
#   CASE_EXPECT_<name>   extended regular expression of the check's failure line
#   CASE_REASON_<name>   one more that must match, where the failure line does
#                        not name the reason itself
#   CASE_CONTROL_<name>  yes: the check also runs on the good input (CASE_GOOD_<name>
#                        as its variables), where that line must not appear
#   CASE_KEEP_<name>     files that make must not remake for the check (make -o)
#   CASE_READY_<name>    shell test that the check can take the input at all, with
#                        CASE_READY_MSG_<name> saying what is missing otherwise
#   CASE_GROUP_<name>    long and/or signoff, for the cases left out by default
#   CASE_TIME_<name>     run time, as measured or estimated
.PHONY: check-cases list-cases bench-sim

CASES_DIR := tests/cases
CASES_OUT := build/cases
CASE_NAMES := $(sort $(patsubst $(CASES_DIR)/%/case.mk,%,$(wildcard $(CASES_DIR)/*/case.mk)))
# the placements that the floorplan check cases derive from, and the
# abstracts and streams that the pin check cases do; the stripe's abstract
# is written by its views, which read the sign-off runs
TILE_CASE_DB ?= $(TILE_BUILD)/6_place.odb
STRIPE_CASE_DB ?= $(STRIPE_BUILD)/3_place.odb
CASE_TILE_LEF ?= $(TILE_BUILD)/views/rename_tile.lef
CASE_TILE_GDS ?= $(TILE_BUILD)/final.gds
CASE_STRIPE_LEF ?= $(STRIPE_VIEW_DIR)/rename_stripe.lef
CASE_STRIPE_GDS ?= $(STRIPE_BUILD)/final.gds
include $(CASE_NAMES:%=$(CASES_DIR)/%/case.mk)

# The default list leaves out the long case (the timed scan_en simulation,
# hours) and those that read the runs of `make signoff`; CASES_LONG=1 and
# CASES_SIGNOFF=1 add them, and CASES names cases outright.
CASES_LONG ?=
CASES_SIGNOFF ?=
case_selected = $(if $(and $(if $(filter long,$(CASE_GROUP_$(1))),$(CASES_LONG),x),$(if $(filter signoff,$(CASE_GROUP_$(1))),$(CASES_SIGNOFF),x)),$(1))
CASES ?= $(foreach case,$(CASE_NAMES),$(call case_selected,$(case)))

# $(call case_make,case,run folder,variables): the check's own target, at the
# own checks' threads, with its run folders under the case's folder
case_make = $(MAKE) --no-print-directory $(addprefix -o ,$(CASE_KEEP_$(1))) $(CASE_CHECK_$(1)) \
	THREADS=$(CHECK_THREADS) CHECKS=$(CASES_OUT)/$(1)/$(2)/checks $(3)

check-case-%: FORCE
	@test -n "$(CASE_CHECK_$*)" || { echo "case $*: no such case in $(CASES_DIR)"; exit 2; }
	@rm -rf $(CASES_OUT)/$* && mkdir -p $(CASES_OUT)/$*
	@out=$(CASES_OUT)/$*; start=$$(date +%s); \
	say() { echo "case $*: $$1 ($$(( $$(date +%s) - start )) s)" | tee $$out/result; }; \
	missing=; for file in $(sort $(CASE_NEEDS_$*)); do test -r $$file || missing="$$missing $$file"; done; \
	if test -n "$$missing"; then say "could not run, built input missing:$$missing"; exit 2; fi; \
	$(if $(strip $(CASE_READY_$*)),if ! { $(CASE_READY_$*); }; then say "could not run: $(CASE_READY_MSG_$*)"; exit 2; fi;) \
	{ $(CASE_DERIVE_$*); } > $$out/derive.log 2>&1 \
	  || { tail -5 $$out/derive.log; say "could not run, the bad input was not derived (see $$out/derive.log)"; exit 2; }; \
	$(call case_make,$*,case,$(CASE_VARS_$*)) > $$out/check.log 2>&1; status=$$?; \
	line=$$(grep -E -m1 -e '$(CASE_EXPECT_$*)' $$out/check.log); \
	if test -n '$(CASE_REASON_$*)' && ! grep -E -q -e '$(CASE_REASON_$*)' $$out/check.log; then line=; fi; \
	if test $$status = 0; then say "expected failure NOT seen: the check passed (see $$out/check.log)"; exit 1; fi; \
	if test -z "$$line"; then \
	  other=$$(grep -E -m1 'FAIL|ERROR|Error' $$out/check.log); \
	  say "expected failure NOT seen: the check failed otherwise: $${other:-exit status $$status} (see $$out/check.log)"; exit 1; fi; \
	if test '$(CASE_CONTROL_$*)' = yes; then \
	  $(call case_make,$*,control,$(CASE_GOOD_$*)) > $$out/control.log 2>&1; \
	  if grep -E -q -e '$(CASE_EXPECT_$*)' $$out/control.log; then \
	    say "NOT valid: the good input fails with the same line (see $$out/control.log): $$line"; exit 1; fi; \
	  say "expected failure seen, and not on the good input: $$line"; \
	else \
	  say "expected failure seen: $$line"; \
	fi

list-cases:
	@$(foreach case,$(CASE_NAMES),printf '%-26s %-22s %-14s %s\n' '$(case)' '$(firstword $(CASE_CHECK_$(case)))' \
	  '$(or $(CASE_GROUP_$(case)),default)' '$(CASE_TIME_$(case))';)

check-cases:
	@mkdir -p $(CASES_OUT)
	@echo "cases: $(strip $(CASES))"
	@failed=0; for case in $(CASES); do \
	  $(MAKE) --no-print-directory check-case-$$case 2>> $(CASES_OUT)/check-cases.err || failed=$$((failed + 1)); \
	done; \
	total=$$(echo $(CASES) | wc -w); \
	if test $$failed = 0; then echo "PASS  all $$total cases failed their checks as expected"; \
	else echo "FAIL  $$failed of $$total cases did not fail as expected or could not run"; exit 1; fi

# The bench of a level as its design file gives it (sources, bench files, top,
# timescale), for one set of plusargs, in the simulator of the own checks
# with the kit's cell models for the RTL's own cell instances. The sign-off's
# bench check runs it otherwise, and it has no make target of its own.
# BENCH_REPLACE names files that stand in for the source or bench file of the
# same name, such as a broken copy. The run passes on the bench's own
# BENCH PASS line, with no assertion of the RTL reported failed and the
# simulator's exit status 0.
BENCH_LEVEL ?= $(TILE)
BENCH_ARGS ?= +test=workload
BENCH_REPLACE ?=
BENCH_RUN = $(CHECKS)/bench/$(BENCH_LEVEL)
bench-sim:
	$(call require,designs/$(BENCH_LEVEL).json $(BENCH_REPLACE) $(CHECK_CELL_MODELS))
	@rm -rf $(BENCH_RUN) && mkdir -p $(BENCH_RUN)
	python3 $(CASES_DIR)/lib/bench_files.py designs/$(BENCH_LEVEL).json --replace $(BENCH_REPLACE) \
	  --models $(CHECK_CELL_MODELS) --out $(BENCH_RUN)
	$(call CHECK_BENCH_SIM,$(BENCH_RUN)/files.f,$$(cat $(BENCH_RUN)/top),$$(cat $(BENCH_RUN)/timescale),$(BENCH_ARGS),$(BENCH_RUN)/sim.log); \
	  echo "$$? $$(grep -c '$(SIM_ASSERTION_FAILED)' $(BENCH_RUN)/sim.log)" > $(BENCH_RUN)/status
	@read status reports < $(BENCH_RUN)/status; echo "info  simulator exit status $$status, $$reports assertion reports of the RTL"
	@grep -v 'warning' $(BENCH_RUN)/sim.log | tail -15
	@read status reports < $(BENCH_RUN)/status; test "$$reports" = 0 \
	  || { echo "FAIL  $$reports assertions of the RTL reported failed in $(BENCH_RUN)/sim.log, at" \
	    $$(grep '$(SIM_ASSERTION_FAILED)' $(BENCH_RUN)/sim.log | grep -o '[A-Za-z0-9_]*\.sv:[0-9]*' | sort | uniq -c \
	      | awk '{ printf "%s%s (%d)", sep, $$2, $$1; sep = ", " }'); exit 1; }
	@grep -q '^BENCH PASS' $(BENCH_RUN)/sim.log || { echo "FAIL  no BENCH PASS in $(BENCH_RUN)/sim.log"; exit 1; }
	@read status reports < $(BENCH_RUN)/status; test "$$status" = 0 || { echo "FAIL  simulator exit status $$status"; exit 1; }
