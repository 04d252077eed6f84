# Netlist simulation in four states from unknown registers, on the kit's cell
# models with their timing blocks off.
# $(call CHECK_SIM,file list,top,log)
CHECK_SIM = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(3) 2>&1

# a layout or timing script in OpenROAD's commands
CHECK_PNR_RUN = $(PNR) -threads $(CHECK_THREADS) -exit
