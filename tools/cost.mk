POPPY ?= poppy

# $(call compiled_bench,OBJ_DIR,TOP,FILES,JOBS): the testbench compiled two-state, with the options that
# sign-off builds it with
compiled_bench = $(POPPY) verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --cc --main --exe --build \
	-j $(4) --Mdir $(1) --prefix Vbench --top-module $(2) -o bench $(3)

# $(call compiled_run,OBJ_DIR,PLUSARGS): one run of it from seed 1
compiled_run = $(1)/bench +verilator+seed+1 $(2)
