# Simulator and netlist writer for the DFT checks

# Four-state run of a file list: $(call DFT_SIM,LIST,TOP,SEED)
# Specify blocks stay off in RTL runs too, because the clock muxes and gates are the kit's cells.
DFT_SIM = $(SIM_EXE) sim --threads $(DFT_THREADS) --build-threads $(DFT_THREADS) -nospecify -f $(1) --top $(2) --seed $(3)

# Verilog netlist from a placed DEF
DFT_NETLIST_RUN = $(PNR_EXE) -exit -no_init -threads $(DFT_THREADS)
