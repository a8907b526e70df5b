# SIMULATION
# $(call SIMULATE,FILE_LIST,TOP,PLUSARGS,PARAMETERS) compiles and runs a testbench at once, in four states;
# SIMULATE_RANDOM_START adds a random two-state start of the named modules with seed SEED.
SIMULATOR ?= poppy
SIMULATE = $(SIMULATOR) sim --threads 1 $(SIMULATE_THREAD_CAP) --timescale 1ps/1ps -F $(1) --top $(2) $(addprefix -G ,$(4)) $(3)
SIMULATE_RANDOM_START = $(call SIMULATE,$(1),$(2),$(3)) --two-state=random:$(4) $(addprefix --two-state-module ,$(5))

# SIMULATE_THREADS, where it is set, caps the threads of a whole run. The simulator compiles on every core
# unless capped, and its cap counts the threads beside the main one.
SIMULATE_THREADS ?=
SIMULATE_THREAD_CAP = $(if $(SIMULATE_THREADS),--build-threads $(shell n=$(SIMULATE_THREADS); echo $$((n > 1 ? n - 1 : 1))))
