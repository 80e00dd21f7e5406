# CHECK SIMULATIONS
# Runs of the simulator for the checks in checks/checks.mk. Every register
# starts at X. A netlist runs with the kit's cell models, whose timing checks
# -nospecify turns off.
CHECK_THREADS := 4
SIM_NETLIST_OPTIONS := -nospecify

# The simulator's own summary lines, which may follow the bench's last line
SIM_OWN_LINES := ^poppy: 

# $(1) file list, $(2) top, $(3) log, $(4) seed, $(5) plusargs
define check_simulation
$(SIM_EXE) sim -f $(1) --top $(2) --seed $(4) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  $(5) > $(3) 2>&1
endef

# $(1) file list, $(2) top, $(3) log, $(4) seed, $(5) plusargs, $(6) SAIF,
# $(7) instance, $(8) window start in ps, $(9) window end in ps.
# Activity is written for the instance from the start on, and the run is
# stopped at the end, which the simulator reports as a timeout with exit
# status 1. Only a run that reached that timeout counts.
define activity_window
status=0; \
$(SIM_EXE) sim -f $(1) --top $(2) --seed $(4) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --activity $(6) --activity-scope $(7) --activity-from $(8) -timeout $(9) \
  --status $(3).status --status-ended $(5) > $(3) 2>&1 || status=$$?; \
grep -q '^timeout ' $(3).status \
  || { echo "IDLE POWER FAIL: the run for $(6) ended early (exit $$status), see $(3)"; exit 1; }
endef

# One of a set of runs side by side, each with a single thread for its
# simulation and its build. $(1) file list, $(2) top, $(3) log, $(4) seed,
# $(5) plusargs.
PARALLEL_THREADS := 1

define parallel_simulation
$(SIM_EXE) sim -f $(1) --top $(2) --seed $(4) --threads $(PARALLEL_THREADS) --build-threads $(PARALLEL_THREADS) \
  $(5) > $(3) 2>&1
endef
