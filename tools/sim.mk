# SIMULATION
SIM_EXE ?= poppy
SIM_THREADS ?= 4
# Specify blocks are turned off, so the kit's cell models switch at once, and a netlist starts from X in all
# four states. $(2) may name several tops, such as a bench and a monitor beside it.
run_sim = $(SIM_EXE) sim -f $(1) $(addprefix --top ,$(2)) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1 \
  $(addprefix +incdir+,$(3))
