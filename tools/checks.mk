# Netlist simulation in four states from unknown registers, on the kit's cell
# models with their timing blocks off.
# $(call CHECK_SIM,file list,top,log)
CHECK_SIM = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(3) 2>&1

# a layout or timing script in OpenROAD's commands
CHECK_PNR_RUN = $(PNR) -threads $(CHECK_THREADS) -exit

# The same netlist simulation from a random state of every register, with
# and without the cell delays of an SDF file a scope.
# $(call CHECK_START_SIM,file list,top,log,seed)
CHECK_START_SIM = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify -initreg random:$(4) \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(3) 2>&1
# $(call CHECK_TIMED_SIM,file list,top,log,seed,scope=SDF ...,violations)
CHECK_TIMED_SIM = $(SIM) sim -f $(1) --top $(2) --seed 1 -initreg random:$(4) --timescale-override 1ns/1ps -sdf_port_wires \
	$(foreach file,$(5),-sdf max:$(2).$(file)) -tchk_report $(6) \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(3) 2>&1

# A level's bench for one set of plusargs, and the simulator's message for
# an assertion that fails.
# $(call CHECK_BENCH_SIM,file list,top,timescale,plusargs,log)
CHECK_BENCH_SIM = $(SIM) sim -f $(1) --top $(2) --timescale $(3) --seed 1 $(4) \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(5) 2>&1
SIM_ASSERTION_FAILED = ProcAssertFail
