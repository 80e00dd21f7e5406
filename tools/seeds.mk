# SEED REGRESSION
# The bench in the team's simulator as make sim runs it, compiled on every
# run, and in Verilator as sign-off builds it, once for all runs.
SEED_SIMULATORS := poppy verilator
VERILATOR_EXE := verilator
BENCH_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"].get("timescale", "1ns/1ps"))')

# A run of poppy takes the threads of make sim and keeps one more busy
# beside those that --threads allows, so at SIM_THREADS = 1 each of its runs
# counts as two jobs.
SEED_RUN_THREADS.poppy := $(shell echo $$(( $(SIM_THREADS) + 1 )))
SEED_RUN_THREADS.verilator := 1

# Lines that the simulators print after the bench's last line
SEED_OWN_LINES.poppy := ^poppy: 
SEED_OWN_LINES.verilator := ^- 

# $(1) folder, $(2) file list, $(3) build threads. poppy compiles on every
# run, so its build step records the version alone.
define seed_build.poppy
$(SIM_EXE) --version > $(1)/build.log 2>&1
endef

define seed_build.verilator
$(VERILATOR_EXE) --binary --timing --timescale $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(3) --top-module $(BENCH_TOP) \
  -f $(2) --Mdir $(1)/obj -o bench > $(1)/build.log 2>&1
endef

# $(1) folder, $(2) file list, $(3) seed, $(4) plusargs. Each expands to a
# single command, which the caller bounds in time and redirects.
define seed_run.poppy
$(SIM_EXE) sim -f $(2) --top $(BENCH_TOP) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4)
endef

# Every register and memory without an initial value starts from a draw of
# the seed, as in sign-off's gate-level runs, where its bench runs start
# from zeros.
define seed_run.verilator
$(1)/obj/bench +verilator+seed+$(3) +verilator+rand+reset+2 $(4)
endef
