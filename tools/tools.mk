# synthesis, layout, simulation and equivalence, and the open tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad

comma := ,
space := $() $()

# every layout and synthesis run uses this many threads, so runs repeat exactly
THREADS ?= 8

# synthesis, with tools/synth.tcl reading SYNTH_* from the environment
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# reference netlist for equivalence
# $(call SYNTH_REFERENCE,top,libraries,library dirs,removed ports,files,output)
SYNTH_REFERENCE = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix -y ,$(3)) \
	$(addprefix --remove-port ,$(4)) -o $(6) $(5)

# layout, one Tcl script a session in OpenROAD's commands
PNR_RUN = $(PNR) -exit

# pictures from a DEF, in OpenROAD's own session
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit

# equivalence job file
# $(call EQUIV_JOB,reference,boxes,netlist,top,libraries,stages,clocks,constants,resets,job file)
define EQUIV_JOB
	{ echo "input_paths:"; \
	  echo "  - ['$(1)', '$(2)']"; \
	  echo "  - ['$(3)', '$(2)']"; \
	  echo "verilog_design1_top: '$(4)'"; \
	  echo "verilog_design2_top: '$(4)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(5)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(7)))]"; \
	  echo "constants: {$(8)}"; \
	  echo "reset: {$(9)}"; \
	  echo "reset_cycles: 2"; \
	  echo "hints: ['$(6)']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3000"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(10)
endef
EQUIV_RUN = $(EQUIV) --config

# tool versions, for the README
TOOL_VERSIONS = for tool in "$(SYNTH) --version" "$(PNR) -version" "$(EQUIV) --version" "$(SIM) --version"; do $$tool 2>&1 | head -1; done

# clock tree options beyond OpenROAD's; the skew bound keeps the tree builder
# from spending skew on data paths
CTS_ARGS ?= -max_skew 20
export CTS_ARGS

# hold repair options beyond OpenROAD's; with this one the repair pads only the
# ends under its margin, and not those that meet it narrowly
HOLD_ARGS ?= -hold_missed_only
export HOLD_ARGS

# setup repair on a routed database, which moves no cell of its own accord
ECO_ARGS ?= -skip_cell_moves
export ECO_ARGS

# the command that keeps given nets to a range of routing layers, which
# OpenROAD lacks; the stripe's clock trunk uses it when it is set
NET_LAYERS ?= set_net_routing -layers
export NET_LAYERS

# pictures that need the layout viewer, with it drawn off screen
OPENROAD_VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui
