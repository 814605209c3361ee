# Simulator command line of the testbench

# Build and run the bench once: $(call BENCH_SIM,FILE_LIST,PLUSARGS)
# Specify blocks stay off, because the clock gates and muxes of the RTL are the kit's cells.
BENCH_SIM = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads $(TB_THREADS) --build-threads $(TB_THREADS) \
  -f $(1) --top hiu_tb --seed $(TB_SEED) $(2)
