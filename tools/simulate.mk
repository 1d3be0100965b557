# SIMULATION
# poppy compiles and runs in one call, in four states, and exits 1 on $error.
# Netlists run from X with the kit's cell models and their specify blocks off.
SIM_TOOL ?= poppy
SIM_SEED ?= 1

# $(call simulate,SOURCES,LIBRARIES,TOP,INCLUDE_DIR)
simulate = TMPDIR=/tmp $(SIM_TOOL) sim --threads $(THREADS) --seed $(SIM_SEED) \
    $(addprefix -v ,$(2)) $(if $(4),+incdir+$(4)) --top $(3) $(1)
simulate_netlist = $(call simulate,$(1),$(2),$(3),$(4)) -nospecify
