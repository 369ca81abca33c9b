# Simulator calls of the mutant probes
#
# They stay out of tools.mk, whose content every synthesis and layout stamp
# holds, so that a change here builds no layout again.

# The probe bench is built once into a program, which then runs from each
# start state.
# $(1) file list, $(2) top, $(3) build folder, $(4) log; the program is $(3)/probe
build_probe = $(SIMULATOR) verilate --binary --timing -Wno-fatal --x-initial unique -DFUNCTIONAL \
  -f $(1) --top-module $(2) --Mdir $(3) -o probe > $(4) 2>&1

# Every register, latch table and memory word at 0, at 1, or random from
# the seed by its name, so that two designs with the same names start alike.
# $(1) zero, ones or random, $(2) seed
probe_start = +verilator+rand+reset+$(if $(filter zero,$(1)),0,$(if $(filter ones,$(1)),1,2 +verilator+seed+$(2)))
