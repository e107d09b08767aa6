POPPY ?= poppy
LAYPNR ?= laypnr

# $(call four_state_sim,FILE_LIST,TOP,SEED): RTL from an unknown start
four_state_sim = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps

# $(call four_state_test,FILE_LIST,TOP,SEED,PLUSARGS,PARAMETERS): the same with plusargs and the top's
# parameters as NAME=VALUE
four_state_test = $(call four_state_sim,$(1),$(2),$(3)) $(addprefix -G ,$(5)) $(4)

# $(call netlist_sim,FILE_LIST,TOP): a netlist on the kit's cell models, without delays or timing checks
netlist_sim = $(POPPY) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps

# $(call timing_script,SCRIPT): a Tcl script in the timing tool, which ends when the script does
timing_script = $(LAYPNR) -exit $(1)
